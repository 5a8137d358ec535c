// ----------------------------------------------------------------------------
// vmc_errata_tests.svh : errata, voter cases, TAP timing and flag order
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_errata_tests();
    case (test_name)
      "frames": begin
        test_identical_malformed();
        test_short_malformed_after_disagreement();
      end
      "registers":     test_status_order();
      "skew":          test_leading_copy();
      "resets":        test_tap_update_timing();
      "mbist_traffic": test_flags_at_link_drop();
      default:         ;
    endcase
  endtask

  // ==========================================================================
  // Common checks
  // ==========================================================================
  function automatic string copy_name(int copy);
    return (copy == 0) ? "A" : (copy == 1) ? "B" : "C";
  endfunction

  function automatic string port_list(logic [2:0] copies);
    case (copies)
      3'b001:  return "port A";
      3'b010:  return "port B";
      3'b100:  return "port C";
      3'b011:  return "ports A and B";
      3'b101:  return "ports A and C";
      3'b110:  return "ports B and C";
      default: return "ports A, B and C";
    endcase
  endfunction

  // ports that answered a read otherwise than expected
  task automatic answers_check(input int tag, input string what, output logic [2:0] wrong);
    response_t seen;
    string     first;
    first = "";
    wrong = 3'b000;
    for (int copy = 0; copy < 3; copy++) begin
      seen = has_response(copy, tag) ? response_on(copy, tag) : '0;
      if (has_response(copy, tag) && seen.status === frames[tag].expect_status[0] && seen.data === frames[tag].expect_data[0]) continue;
      wrong[copy] = 1'b1;
      if (first == "") first = has_response(copy, tag) ? $sformatf("%02h %08h", seen.status, seen.data) : "nothing";
    end
    if (wrong != 3'b000) begin
      fail($sformatf("read of %02h%02h %s answered %s on %s, expected %02h %08h", frames[tag].bytes[1], frames[tag].bytes[2],
                     what, first, port_list(wrong), frames[tag].expect_status[0], frames[tag].expect_data[0]));
    end
  endtask

  // ==========================================================================
  // The same malformed frame from every copy
  // ==========================================================================
  // Copies that agree are not at fault: each vote drops the request with VOTE_FAIL alone.
  task automatic test_identical_malformed();
    int          short_write;
    int          repeated;
    int          read;
    longint      start;
    logic [2:0]  wrong;
    string       what;

    what = "after two identical malformed frames";
    fill_words(16'h0000, 4);
    reg_check(REG_SKEW, SKEW_RESET, "SKEW before identical malformed frames");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE before identical malformed frames");
    status_clear();
    wait_quiet();

    // full write to word 1, a byte short
    short_write = new_frame();
    frames[short_write].bytes[0] = write_command(4'b1111);
    frames[short_write].bytes[1] = 8'h00;
    frames[short_write].bytes[2] = 8'h01;
    frames[short_write].bytes[3] = 8'h11;
    frames[short_write].bytes[4] = 8'h22;
    frames[short_write].bytes[5] = 8'h33;
    frames[short_write].length   = 6;
    repeated = copy_of(short_write);

    // twice in step, then word 2
    timing_base(start);
    push_all(short_write, start);
    push_all(repeated, start + 7);
    mem_write(16'h0002, 32'h0000_CAFE);
    read = memory_read_frame(16'h0002);
    push_all(read);
    wait_quiet();
    expect_status_bit(ST_VOTE_FAIL);
    answers_check(read, what, wrong);

    // With every copy shut out only a port reset restores the voter. STATUS survives it and
    // shows which copies were flagged.
    if (wrong == 3'b111) port_reset_cycle(16'h0003, what);
    status_check(what);
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE ", what});
    check_words(16'h0000, 4);
    status_check("after identical malformed frames");
  endtask

  // ==========================================================================
  // Short malformed frames behind frames that differ
  // ==========================================================================
  localparam logic [15:0] SHORT_SERVICE_BASE = 16'h0010;

  int short_cases = 0;

  typedef logic [15:0] read_addresses_t [3];

  function automatic read_addresses_t odd_read(int x, logic [15:0] odd, logic [15:0] others);
    read_addresses_t reads;
    foreach (reads[copy]) reads[copy] = (copy == x) ? odd : others;
    return reads;
  endfunction

  // bytes in sending order from the top of sent
  function automatic int malformed_frame(logic [31:0] sent, int length);
    int tag;
    tag = new_frame();
    for (int i = 0; i < length; i++) frames[tag].bytes[i] = sent[31 - 8 * i -: 8];
    frames[tag].length = length;
    return tag;
  endfunction

  function automatic string frame_text(int tag);
    string text;
    text = $sformatf("%02h", frames[tag].bytes[0]);
    for (int i = 1; i < frames[tag].length; i++) text = {text, $sformatf(" %02h", frames[tag].bytes[i])};
    return text;
  endfunction

  // Copy x sends first[x] in step with the others, then every copy sends the same malformed frame
  // in one cycle. The malformed vote flags VOTE_FAIL alone, whatever the copies sent before, so a
  // copy outvoted on the first position is not flagged twice in a row and stays active.
  task automatic malformed_behind(int first [3], string first_text, logic [31:0] sent, int length);
    logic [15:0] address;
    int          malformed;
    int          read;
    vote_t       vote;
    longint      start;
    logic [2:0]  wrong;
    logic [31:0] vote_state;
    string       what;

    // clean start, a word of its own
    address = SHORT_SERVICE_BASE + 16'(short_cases);
    short_cases++;
    status_clear();
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE before a short malformed frame");

    // frames that differ
    timing_base(start);
    vote = send_position(first, 3'b111, start);
    malformed = malformed_frame(sent, length);
    if (vote.disagree != 3'b000) begin
      what = $sformatf("after frame %s, with %s outvoted on %s", frame_text(malformed), port_list(vote.disagree), first_text);
    end else begin
      what = $sformatf("after frame %s, with %s dropped", frame_text(malformed), first_text);
    end

    // the same frame from every copy
    timing_base(start);
    vote = send_position('{malformed, malformed, malformed}, 3'b111, start);
    if (!vote.vote_fail || vote.disagree != 3'b000) fail({"model flags a copy ", what});

    // a write and a read on every port
    mem_write(address, random_word());
    read = memory_read_frame(address);
    push_all(read);
    wait_quiet();
    answers_check(read, what, wrong);

    // Register reads skip a port answered 0x08, because the voter has cut it out. With every port
    // cut out only a port reset brings them back, and STATUS survives it.
    copies_failed = wrong;
    if (wrong == 3'b111) port_reset_cycle(address, what);
    status_check(what);
    reg_read(REG_VOTE_STATE, vote_state);
    check_equal({"VOTE_STATE ", what}, vote_state, 32'h0);
    if (copies_failed != 3'b000 || vote_state != 32'h0) port_reset_cycle(address, what);
  endtask

  task automatic malformed_behind_reads(logic [15:0] reads [3], logic [31:0] sent, int length);
    int tags [3];
    foreach (tags[x]) tags[x] = read_frame(reads[x]);
    malformed_behind(tags, $sformatf("reads of %04h %04h %04h", reads[0], reads[1], reads[2]), sent, length);
  endtask

  // Copy x writes word 2 and the others word 1, with data whose bitwise majority is 0. The vote
  // drops the writes and flags no copy, so a flag at the malformed vote shows in STATUS directly
  // and not only through FAILED.
  task automatic malformed_behind_writes(int x, logic [31:0] sent, int length);
    int          tags [3];
    logic [31:0] data [3];
    logic [15:0] addresses [3];
    data = '{32'h1111_1111, 32'h2222_2222, 32'h4444_4444};
    foreach (tags[copy]) begin
      addresses[copy] = (copy == x) ? 16'h0002 : 16'h0001;
      tags[copy]      = write_frame(addresses[copy], data[copy], 4'b1111);
    end
    malformed_behind(tags, $sformatf("writes to %04h %04h %04h", addresses[0], addresses[1], addresses[2]), sent, length);
  endtask

  task automatic test_short_malformed_after_disagreement();
    logic [31:0] short_sent [4];
    int          short_length [4];

    fill_words(16'h0000, 4);
    mem_write(16'h0102, random_word());
    wait_quiet();
    reg_check(REG_SKEW, SKEW_RESET, "SKEW before short malformed frames");

    // 80, 40, 80 00 and 40 00, each copy outvoted in turn
    short_sent   = '{32'h8000_0000, 32'h4000_0000, 32'h8000_0000, 32'h4000_0000};
    short_length = '{1, 1, 2, 2};
    foreach (short_sent[f]) begin
      for (int x = 0; x < 3; x++) malformed_behind_reads(odd_read(x, 16'h0001, 16'h0002), short_sent[f], short_length[f]);
    end

    // Reads that differ in the high address byte alone, so that a one-byte frame also shows
    // whether byte 1 of the previous frame is cleared.
    for (int f = 0; f < 2; f++) begin
      for (int x = 0; x < 3; x++) malformed_behind_reads(odd_read(x, 16'h0102, 16'h0002), short_sent[f], short_length[f]);
    end

    // three different reads, the majority word 3 is one copy's
    malformed_behind_reads('{16'h0001, 16'h0002, 16'h0003}, 32'h8000_0000, 1);
    malformed_behind_reads('{16'h0002, 16'h0003, 16'h0001}, 32'h8000_0000, 1);
    malformed_behind_reads('{16'h0003, 16'h0001, 16'h0002}, 32'h8000_0000, 1);
    malformed_behind_reads('{16'h0001, 16'h0002, 16'h0003}, 32'h4000_0000, 2);

    // dropped writes, no copy outvoted
    foreach (short_sent[f]) begin
      for (int x = 0; x < 3; x++) malformed_behind_writes(x, short_sent[f], short_length[f]);
    end

    // three-byte write and overlong read, which carry the address
    for (int x = 0; x < 3; x++) begin
      malformed_behind_reads(odd_read(x, 16'h0001, 16'h0002), 32'h8000_0500, 3);
      malformed_behind_reads(odd_read(x, 16'h0001, 16'h0002), 32'h4000_0500, 4);
    end

    status_check("after short malformed frames");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after short malformed frames");
    note($sformatf("%0d malformed frames voted behind frames that differ", short_cases));
  endtask

  // ==========================================================================
  // A copy ahead of the others within the skew limit
  // ==========================================================================
  localparam int          LEAD_WRITES = DEPTH - 1;
  localparam logic [15:0] LEAD_BASE   = 16'h0700;

  // Copy x's back-to-back writes and read fill its buffer while its first position still waits,
  // within SKEW_LIMIT, for the other two.
  task automatic leading_copy_case(input int x, input int lead, input logic [15:0] base, output bit kept);
    longint      start;
    int          frame;
    int          read;
    logic [31:0] data;
    logic [2:0]  wrong;
    string       what;

    what = $sformatf("with copy %s %0d port cycles ahead", copy_name(x), lead);
    status_clear();
    timing_base(start);
    for (int i = 0; i < LEAD_WRITES; i++) begin
      data  = random_word();
      frame = write_frame(base + 16'(i), data, 4'b1111);
      model_write(base + 16'(i), data, 4'b1111);
      for (int copy = 0; copy < 3; copy++) push(copy, frame, start + longint'(8 * i + (copy == x ? 0 : lead)));
    end
    read = memory_read_frame(base);
    for (int copy = 0; copy < 3; copy++) push(copy, read, start + longint'(8 * LEAD_WRITES + (copy == x ? 0 : lead)));
    wait_quiet();
    answers_check(read, what, wrong);

    // A copy answered 0x08 has been cut out. The register reads below then skip it, so that
    // STATUS and VOTE_STATE still show what happened.
    kept = (wrong == 3'b000);
    copies_failed = wrong;
    status_check(what);
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE ", what});
    if (kept) check_words(base, LEAD_WRITES);
  endtask

  task automatic test_leading_copy();
    bit kept;

    reg_write(REG_SKEW, SKEW_RESET);
    wait_quiet();

    // B, A and C at 117, then B at SKEW_LIMIT - 1
    leading_copy_case(1, SKEW_RESET - 3, LEAD_BASE, kept);
    if (kept) leading_copy_case(0, SKEW_RESET - 3, LEAD_BASE + 16'h0010, kept);
    if (kept) leading_copy_case(2, SKEW_RESET - 3, LEAD_BASE + 16'h0020, kept);
    if (kept) leading_copy_case(1, SKEW_RESET - 1, LEAD_BASE + 16'h0030, kept);
    if (kept) status_check("after the leading copies");
  endtask

  // ==========================================================================
  // TAP requests timed from Update-DR
  // ==========================================================================
  // The data register takes its value on the falling tck edge in Update-DR, so the count of port
  // cycles starts there and not at the rising edge that leaves the state.
  localparam int TAP_REQUEST_LIMIT = 6;

  // port clock edges to all three rdy low
  function automatic int ready_fall_after_update();
    longint fell;
    fell = port_a.ready_fall_cycle;
    if (port_b.ready_fall_cycle > fell) fell = port_b.ready_fall_cycle;
    if (port_c.ready_fall_cycle > fell) fell = port_c.ready_fall_cycle;
    return int'(fell - tap.update_fall_cycle);
  endfunction

  task automatic tap_request_check(string request, string at);
    int delay;
    delay = ready_fall_after_update();
    if (delay < 1 || delay > TAP_REQUEST_LIMIT) begin
      fail($sformatf("pX_rdy fell %0d port cycles after Update-DR of %s %s, limit %0d", delay, request, at, TAP_REQUEST_LIMIT));
    end else begin
      note($sformatf("rdy fell %0d port cycles after Update-DR of %s %s", delay, request, at));
    end
  endtask

  // at a falling edge, keeping the phase
  task automatic set_tck_period(real period);
    @(negedge tck);
    tck_period_ns = period;
  endtask

  task automatic tap_request_case(real period);
    logic [31:0] ignored;
    int          falls;
    int          cycles;
    string       at;

    at = $sformatf("with tck at %0.0f ns", period);
    wait_quiet();
    set_tck_period(period);

    // port reset request
    ready_fall_allowed = 1;
    falls = port_a.ready_falls;
    tap_instruction(IR_DOMAIN_RESET);
    tap_data(32'h2, 2, ignored);
    wait_ready(1'b0, 60, {"after DOMAIN_RESET 10 ", at});
    link_went_down();
    flush_all();
    if (port_a.ready_falls != falls + 1) fail({"rdy did not fall once for DOMAIN_RESET 10 ", at});
    tap_request_check("DOMAIN_RESET", at);
    tap_data(32'h0, 2, ignored);
    wait_ready(1'b1, 120, {"after DOMAIN_RESET 00 ", at});
    ready_fall_allowed = 0;

    // MBIST start and run
    mbist_start(0, 0, 0);
    tap_request_check("MBIST_CTRL START", at);
    mbist_finish(0, 0, 0, cycles);
  endtask

  task automatic test_tap_update_timing();
    real periods [3];
    real usual;

    // 20 MHz, then tck slower than the limit
    usual   = tck_period_ns;
    periods = '{50.0, 300.0, 1000.0};
    foreach (periods[p]) tap_request_case(periods[p]);
    set_tck_period(usual);
    mem_write(16'h0010, 32'h1357_9BDF);
    mem_read(16'h0010);
    wait_quiet();
    status_check("after the TAP request timing");
  endtask

  // ==========================================================================
  // Voter flags against a STATUS write or read voted in the same burst
  // ==========================================================================
  localparam int          ORDER_SETTLE    = 40;
  localparam int          ORDER_LAG       = 100;
  localparam int          ORDER_POSITIONS = 13;
  localparam int          ORDER_CTRL      = 8;
  localparam int          ORDER_ACCESS    = 11;
  localparam logic [15:0] ORDER_BASE      = 16'h0010;
  localparam logic [15:0] ORDER_RMW_BASE  = 16'h0030;

  // STATUS flags: DISAGREE alone, DISAGREE with FAILED, VOTE_FAIL
  localparam logic [31:0] FLAGS_A_OUTVOTED = 32'h0000_0001;
  localparam logic [31:0] FLAGS_A_FAILED   = 32'h0000_0041;
  localparam logic [31:0] FLAGS_C_FAILED   = 32'h0000_0104;
  localparam logic [31:0] FLAGS_VOTE_FAIL  = 32'h0000_0200;

  typedef struct packed {
    int     copy;
    int     tag;
    longint at;
  } timed_frame_t;

  timed_frame_t timed_frames [$];

  function automatic void push_timed(int copy, int tag, longint at);
    timed_frame_t item;
    item.copy = copy;
    item.tag  = tag;
    item.at   = at;
    timed_frames.push_back(item);
    push(copy, tag, at);
  endfunction

  function automatic void timed_starts_check(longint start, string what);
    longint started;
    foreach (timed_frames[i]) begin
      started = start_on(timed_frames[i].copy, timed_frames[i].tag);
      if (started != timed_frames[i].at) begin
        fail($sformatf("frame %s on port %s started at t+%0d, scheduled for t+%0d, %s", frame_text(timed_frames[i].tag),
                       copy_name(timed_frames[i].copy), started - start, timed_frames[i].at - start, what));
      end
    end
    timed_frames.delete();
  endfunction

  // err_irq watch
  bit     irq_watched    = 0;
  longint irq_rise_cycle = -1;
  longint irq_fall_cycle = -1;

  // err_irq is registered on core_clk, so it is sampled half a core cycle after each edge.
  initial begin : irq_watch
    forever begin
      wait (irq_watched);
      @(negedge core_clk);
      if (!irq_watched) continue;
      if (err_irq === 1'b1 && irq_rise_cycle < 0) irq_rise_cycle = port_cycle;
      if (err_irq !== 1'b1 && irq_rise_cycle >= 0 && irq_fall_cycle < 0) irq_fall_cycle = port_cycle;
    end
  end

  function automatic void irq_watch_start();
    irq_watched    = 1;
    irq_rise_cycle = -1;
    irq_fall_cycle = -1;
  endfunction

  // A fall after a rise is reported alone, since err_irq is then also low at the check.
  task automatic irq_held_check(longint start, logic [31:0] expected, string what);
    irq_watched = 0;
    if (irq_fall_cycle >= 0) begin
      fail($sformatf("err_irq rose at t+%0d and fell at t+%0d %s, expected it to stay high", irq_rise_cycle - start,
                     irq_fall_cycle - start, what));
    end else if (err_irq !== irq_expected(expected)) begin
      fail($sformatf("err_irq is %b %s, expected %b with STATUS %08h and IRQ_EN %08h", err_irq, what, irq_expected(expected),
                     expected, reg_irq_en));
    end
  endtask

  // answer to a STATUS read sent in a timed case, on the copies in reading
  task automatic timed_read_check(int tag, logic [2:0] reading, logic [31:0] expected, string what);
    response_t  seen;
    logic [2:0] wrong;
    string      first;
    wrong = 3'b000;
    first = "";
    for (int copy = 0; copy < 3; copy++) begin
      if (!reading[copy]) continue;
      seen = has_response(copy, tag) ? response_on(copy, tag) : '0;
      if (has_response(copy, tag) && seen.status === RSP_REGISTER && seen.data === expected) continue;
      wrong[copy] = 1'b1;
      if (first == "") first = has_response(copy, tag) ? $sformatf("%02h %08h", seen.status, seen.data) : "nothing";
    end
    if (wrong != 3'b000) begin
      fail($sformatf("STATUS read %s answered %s on %s, expected %02h %08h", what, first, port_list(wrong), RSP_REGISTER,
                     expected));
    end
  endtask

  function automatic string access_text(bit read_access);
    if (read_access) return "read";
    return "write";
  endfunction

  task automatic order_clean_start(string what);
    status_clear();
    wait_quiet();
    status_check({"before ", what});
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE before ", what});
  endtask

  // STATUS and VOTE_STATE once the case has settled, and err_irq since the watch began
  task automatic order_result_check(longint start, logic [31:0] expected, logic [2:0] failed, string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    check_equal({"STATUS ", what}, value, expected);
    reg_check(REG_VOTE_STATE, {29'h0, failed}, {"VOTE_STATE ", what});
    irq_held_check(start, expected, what);
  endtask

  // Back to three copies in step with STATUS clear. The failed copy rejoins by the in-step
  // RESYNC write.
  task automatic order_restore(int x, logic [15:0] address, string what);
    status_clear();
    resync_in_step(x, address, what);
    status_check({"after the resync ", what});
  endtask

  // B and C send a byte write to word 0 at t and the STATUS access at t+8. A sends lone 3A bytes at
  // t+12 and t+14, so it is outvoted at both positions and fails at the second, the access's own.
  task automatic status_order_own_vote(bit read_access);
    int          partial;
    int          access;
    longint      start;
    logic [31:0] expected;
    string       what;

    what = {"with a STATUS ", access_text(read_access), " voted as A fails"};
    order_clean_start(what);

    // frames
    partial = write_frame(16'h0000, 32'h0000_0055, 4'b0001);
    access  = read_access ? read_frame(REG_STATUS) : write_frame(REG_STATUS, 32'h0000_03FF, 4'b1111);
    timing_base(start);
    irq_watch_start();
    for (int copy = 1; copy < 3; copy++) begin
      push_timed(copy, partial, start);
      push_timed(copy, access, start + 8);
    end
    push_timed(0, malformed_frame(32'h3A00_0000, 1), start + 12);
    push_timed(0, malformed_frame(32'h3A00_0000, 1), start + 14);
    model_write(16'h0000, 32'h0000_0055, 4'b0001);
    wait_quiet();
    wait_cycles(ORDER_SETTLE);
    timed_starts_check(start, what);
    copies_failed[0] = 1;

    // The write leaves the flags of its own vote. The read returns only those of the vote before.
    expected = FLAGS_A_FAILED;
    if (read_access) timed_read_check(access, 3'b110, FLAGS_A_OUTVOTED, what);
    order_result_check(start, expected, 3'b001, what);
    status_expected = expected;

    order_restore(0, 16'h0000, what);
    check_words(16'h0000, 1);
  endtask

  // C lags by 20 and fails at the byte write, the second position. A and B's STATUS access and
  // their differing writes to word 5 are then voted in consecutive port cycles, the latter dropped.
  task automatic status_order_later_vote(bit read_access);
    int          first;
    int          partial;
    int          access;
    int          lagging_first;
    int          lagging_partial;
    longint      start;
    logic [31:0] expected;
    string       what;

    what = {"with a STATUS ", access_text(read_access), " voted before a dropped write"};
    order_clean_start(what);

    // frames
    first           = write_frame(16'h0001, 32'h0000_1111, 4'b1111);
    partial         = write_frame(16'h0002, 32'h0000_2222, 4'b0001);
    access          = read_access ? read_frame(REG_STATUS) : write_frame(REG_STATUS, 32'hFFFF_FFFF, 4'b1111);
    lagging_first   = write_frame(16'h0001, 32'h0000_1110, 4'b1111);
    lagging_partial = write_frame(16'h0002, 32'h0000_2223, 4'b0001);
    timing_base(start);
    for (int copy = 0; copy < 2; copy++) begin
      push_timed(copy, first, start);
      push_timed(copy, partial, start + 8);
      push_timed(copy, access, start + 16);
    end
    push_timed(0, write_frame(16'h0005, 32'h0000_5551, 4'b1111), start + 24);
    push_timed(1, write_frame(16'h0005, 32'h0000_5552, 4'b1111), start + 24);
    push_timed(2, lagging_first, start + 20);
    push_timed(2, lagging_partial, start + 28);
    model_write(16'h0001, 32'h0000_1111, 4'b1111);
    model_write(16'h0002, 32'h0000_2222, 4'b0001);
    wait_quiet();

    // FAILED C may light err_irq before the write clears it, so the watch starts once the votes
    // are over.
    wait_cycles(ORDER_SETTLE);
    timed_starts_check(start, what);
    copies_failed[2] = 1;
    irq_watch_start();
    expected = read_access ? (FLAGS_C_FAILED | FLAGS_VOTE_FAIL) : FLAGS_VOTE_FAIL;
    if (read_access) timed_read_check(access, 3'b011, FLAGS_C_FAILED, what);
    order_result_check(start, expected, 3'b100, what);
    status_expected = expected;

    order_restore(2, 16'h0000, what);
    check_words(16'h0000, 8);
  endtask

  // A and B send ORDER_POSITIONS frames back to back, C its copies of the first two ORDER_LAG
  // cycles later with other data, and fails at the second. The rest of A and B's frames are then
  // voted in consecutive port cycles: full writes, a CTRL write, a byte write, the STATUS access
  // and one write on which A and B differ. A second dropped write would set VOTE_FAIL again after
  // the access and hide a clear of the first one's flag.
  task automatic status_order_long_burst(bit read_access);
    int          frame;
    int          access;
    longint      start;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  enables;
    logic [31:0] expected;
    string       what;

    what = $sformatf("with a STATUS %s behind %0d votes in a burst, C %0d behind", access_text(read_access), ORDER_ACCESS - 2,
                     ORDER_LAG);
    fill_words(ORDER_BASE, ORDER_POSITIONS);
    order_clean_start(what);

    // frames
    timing_base(start);
    for (int i = 0; i < ORDER_POSITIONS; i++) begin
      address = ORDER_BASE + 16'(i);
      data    = random_word();
      enables = (i == 1) ? 4'b0010 : (i == ORDER_ACCESS - 1) ? 4'b0100 : 4'b1111;
      if (i == ORDER_CTRL) begin
        register_write(REG_CTRL, reg_ctrl, 4'b1111);
        frame = write_frame(REG_CTRL, reg_ctrl, 4'b1111);
      end else if (i == ORDER_ACCESS) begin
        frame  = read_access ? read_frame(REG_STATUS) : write_frame(REG_STATUS, 32'hFFFF_FFFF, 4'b1111);
        access = frame;
      end else if (i > ORDER_ACCESS) begin
        frame = write_frame(address, data, 4'b1111);
        push_timed(1, write_frame(address, ~data, 4'b1111), start + longint'(8 * i));
      end else begin
        frame = write_frame(address, data, enables);
        model_write(address, data, enables);
      end
      push_timed(0, frame, start + longint'(8 * i));
      if (i <= ORDER_ACCESS) push_timed(1, frame, start + longint'(8 * i));
      if (i < 2) push_timed(2, write_frame(address, data ^ 32'h0000_0100, enables), start + longint'(ORDER_LAG + 8 * i));
    end
    wait_quiet();
    wait_cycles(ORDER_SETTLE);
    timed_starts_check(start, what);
    copies_failed[2] = 1;
    irq_watch_start();
    expected = read_access ? (FLAGS_C_FAILED | FLAGS_VOTE_FAIL) : FLAGS_VOTE_FAIL;
    if (read_access) timed_read_check(access, 3'b011, FLAGS_C_FAILED, what);
    order_result_check(start, expected, 3'b100, what);
    status_expected = expected;

    order_restore(2, ORDER_BASE, what);
    registers_check(what);
    check_words(ORDER_BASE, ORDER_POSITIONS);
  endtask

  // C lags ORDER_LAG cycles with other data on its first two frames and fails at the second. A and
  // B's next five frames are then voted in consecutive port cycles: two byte writes and a full
  // write to word 2, a write to word 3 on which they differ, and the STATUS access. The second byte
  // write and the full write each wait at the head for the RMW before them, so the dropped write's
  // entry and the access queue up behind and leave the head register in consecutive core cycles.
  // The second byte write is there so that the access is queued with cycles to spare when the head
  // frees. No vote follows the access, so a write of all ones leaves STATUS at 0.
  task automatic status_order_behind_rmw(bit read_access);
    int          frame;
    int          access;
    longint      start;
    logic [15:0] address;
    logic [15:0] shared;
    logic [31:0] data;
    logic [3:0]  enables;
    logic [31:0] expected;
    string       what;

    what = $sformatf("with a STATUS %s queued behind a dropped write and two RMWs, C %0d behind", access_text(read_access),
                     ORDER_LAG);
    fill_words(ORDER_RMW_BASE, 4);
    order_clean_start(what);

    // C outvoted twice
    timing_base(start);
    for (int i = 0; i < 2; i++) begin
      address = ORDER_RMW_BASE + 16'(i);
      data    = random_word();
      frame   = write_frame(address, data, 4'b1111);
      model_write(address, data, 4'b1111);
      push_timed(0, frame, start + longint'(8 * i));
      push_timed(1, frame, start + longint'(8 * i));
      push_timed(2, write_frame(address, data ^ 32'h0000_0100, 4'b1111), start + longint'(ORDER_LAG + 8 * i));
    end

    // two byte writes and a full write to one word
    shared = ORDER_RMW_BASE + 16'h2;
    for (int i = 2; i < 5; i++) begin
      enables = (i == 2) ? 4'b0100 : (i == 3) ? 4'b0001 : 4'b1111;
      data    = random_word();
      frame   = write_frame(shared, data, enables);
      model_write(shared, data, enables);
      push_timed(0, frame, start + longint'(8 * i));
      push_timed(1, frame, start + longint'(8 * i));
    end

    // dropped write, then the access
    data = random_word();
    push_timed(0, write_frame(shared + 16'h1, data, 4'b1111), start + 40);
    push_timed(1, write_frame(shared + 16'h1, ~data, 4'b1111), start + 40);
    access = read_access ? read_frame(REG_STATUS) : write_frame(REG_STATUS, 32'hFFFF_FFFF, 4'b1111);
    push_timed(0, access, start + 48);
    push_timed(1, access, start + 48);
    wait_quiet();
    wait_cycles(ORDER_SETTLE);
    timed_starts_check(start, what);
    copies_failed[2] = 1;

    irq_watch_start();
    expected = read_access ? (FLAGS_C_FAILED | FLAGS_VOTE_FAIL) : 32'h0;
    if (read_access) timed_read_check(access, 3'b011, FLAGS_C_FAILED | FLAGS_VOTE_FAIL, what);
    order_result_check(start, expected, 3'b100, what);
    status_expected = expected;

    order_restore(2, ORDER_RMW_BASE, what);
    check_words(ORDER_RMW_BASE, 4);
  endtask

  task automatic test_status_order();
    reg_write(REG_SKEW, SKEW_RESET);
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    fill_words(16'h0000, 8);
    reg_check(REG_SKEW, SKEW_RESET, "SKEW before the STATUS order cases");
    reg_check(REG_IRQ_EN, IRQ_EN_RESET, "IRQ_EN before the STATUS order cases");

    for (int read_access = 0; read_access < 2; read_access++) status_order_own_vote(read_access[0]);
    for (int read_access = 0; read_access < 2; read_access++) status_order_later_vote(read_access[0]);
    for (int read_access = 0; read_access < 2; read_access++) status_order_long_burst(read_access[0]);
    for (int read_access = 0; read_access < 2; read_access++) status_order_behind_rmw(read_access[0]);
    status_check("after the STATUS order cases");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after the STATUS order cases");
  endtask

  // ==========================================================================
  // Voter flags of requests abandoned at a link drop
  // ==========================================================================
  localparam int          DROP_EDGES      = 80;
  localparam int          DROP_VOTE_DELAY = 2;
  localparam int          DROP_LAG        = 100;
  localparam int          DROP_FLAGGED    = 8;
  localparam logic [15:0] DROP_BASE       = 16'h0500;
  localparam logic [31:0] DROP_UPSET      = 32'h0000_0100;

  // port cycles from the aligning tck edge to the rdy fall
  longint drop_lead = 0;

  int drop_count    = 0;
  int drop_required = 0;
  int drop_allowed  = 0;

  task automatic drop_align(output longint aligned);
    wait_quiet();
    tap_instruction(IR_MBIST_CTRL);
    @(negedge tck);
    aligned = port_cycle;
  endtask

  // START a fixed number of tck edges after the aligning one, so that the fall comes drop_lead
  // cycles after it
  task automatic drop_start(output longint fell);
    logic [31:0] ignored;
    int          falls;
    ready_fall_allowed = 1;
    falls = port_a.ready_falls;
    repeat (DROP_EDGES) @(negedge tck);
    tap_data(32'h0000_0001, 16, ignored);
    for (int waited = 0; port_a.ready_falls == falls; waited++) begin
      @(posedge port_clk);
      if (waited > 60) begin
        fail("rdy did not fall within 60 port cycles of MBIST start");
        break;
      end
    end
    fell = port_a.ready_fall_cycle;
    mbist_fall_cycle = fell;
    drop_count++;
    link_went_down();
    flush_all();
  endtask

  // frames due before the fall started on time
  task automatic drop_starts_check(longint aligned, longint fell, string what);
    timed_frame_t due [$];
    foreach (timed_frames[i]) if (timed_frames[i].at < fell) due.push_back(timed_frames[i]);
    timed_frames = due;
    timed_starts_check(aligned, what);
  endtask

  function automatic void drop_flag(int index, bit required);
    if (required) begin
      expect_status_bit(index);
      drop_required++;
    end else begin
      allow_status_bit(index);
      drop_allowed++;
    end
  endfunction

  task automatic drop_result_check(string what);
    int cycles;
    mbist_finish(0, 0, 0, cycles);
    status_check(what);
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE ", what});
  endtask

  task automatic drop_calibrate();
    longint aligned;
    longint fell;
    status_clear();
    drop_align(aligned);
    drop_start(fell);
    drop_lead = fell - aligned;
    drop_result_check("after an MBIST run with no traffic");
  endtask

  // All three copies write one word, A with other data, the last byte ahead cycles before the
  // predicted fall. A frame is voted two cycles after its last byte and the voter is held from
  // the cycle rdy falls, so a frame ending one or two cycles before the fall may go unvoted, and
  // one ending in the cycle of the fall is ignored whole.
  task automatic drop_upset_case(int ahead);
    int          good;
    int          upset;
    longint      aligned;
    longint      fell;
    longint      last_byte;
    int          ended;
    logic [31:0] data;
    string       what;

    status_clear();
    drop_align(aligned);

    // frames
    data      = random_word();
    good      = write_frame(DROP_BASE, data, 4'b1111);
    upset     = write_frame(DROP_BASE, data ^ DROP_UPSET, 4'b1111);
    last_byte = aligned + drop_lead - longint'(ahead);
    push_timed(0, upset, last_byte - 6);
    push_timed(1, good, last_byte - 6);
    push_timed(2, good, last_byte - 6);

    // link drop
    drop_start(fell);
    ended = int'(fell - last_byte);
    what  = $sformatf("with copy A's upset write ending %0d port cycles before rdy fell", ended);
    drop_starts_check(aligned, fell, what);

    // expected flags
    if (ended > 0) drop_flag(ST_DISAGREE, ended > DROP_VOTE_DELAY);
    drop_result_check(what);
  endtask

  // A and B write DEPTH words back to back, and C its first two DROP_LAG cycles later with other
  // data, so that C fails at the second position. A and B's waiting positions are then voted one
  // per port cycle, up to the fall, and A and B differ on position DROP_FLAGGED. Once MBIST is
  // requested the core takes no more requests, so the last votes before the fall are still in
  // the head register and the request FIFO when the link drops.
  task automatic drop_burst_case(int ahead);
    int          frame;
    longint      aligned;
    longint      fell;
    longint      start;
    longint      flagged_vote;
    int          voted;
    logic [31:0] data;
    string       what;

    status_clear();
    drop_align(aligned);

    // C's second write ends DROP_LAG + 14 cycles after start and fails C at its vote. The
    // waiting positions follow one per cycle.
    flagged_vote = aligned + drop_lead - longint'(ahead);
    start        = flagged_vote - longint'(DROP_LAG + 14 + DROP_VOTE_DELAY + DROP_FLAGGED - 1);
    for (int i = 0; i < DEPTH; i++) begin
      data  = random_word();
      frame = write_frame(DROP_BASE + 16'(i), data, 4'b1111);
      push_timed(0, frame, start + longint'(8 * i));
      if (i == DROP_FLAGGED) frame = write_frame(DROP_BASE + 16'(i), ~data, 4'b1111);
      push_timed(1, frame, start + longint'(8 * i));
      if (i < 2) push_timed(2, write_frame(DROP_BASE + 16'(i), data ^ DROP_UPSET, 4'b1111), start + longint'(DROP_LAG + 8 * i));
    end

    // link drop
    drop_start(fell);
    voted = int'(fell - flagged_vote);
    what  = $sformatf("with a vote failure %0d port cycles before rdy fell, in a burst behind C failing", voted);
    drop_starts_check(aligned, fell, what);

    // The burst's timing is derived from the frames and not measured, so the flag of a position
    // due in the cycle of the fall or later is allowed rather than required.
    expect_status_bit(ST_DISAGREE + 2);
    expect_status_bit(ST_FAILED + 2);
    drop_flag(ST_VOTE_FAIL, voted > 0);
    drop_result_check(what);
  endtask

  task automatic test_flags_at_link_drop();
    status_clear();
    wait_quiet();
    status_check("before the link drop cases");
    drop_calibrate();

    for (int ahead = 0; ahead <= 7; ahead++) drop_upset_case(ahead);
    for (int ahead = 0; ahead <= 6; ahead++) drop_burst_case(ahead);

    check_words(DROP_BASE, DEPTH);
    status_check("after the link drop cases");
    note($sformatf("%0d link drops %0d port cycles after the aligning tck edge, %0d flags required, %0d allowed",
                   drop_count, drop_lead, drop_required, drop_allowed));
  endtask
