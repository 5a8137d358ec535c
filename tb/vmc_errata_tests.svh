// ----------------------------------------------------------------------------
// vmc_errata_tests.svh : release 1.2 errata, voter cases and TAP request timing
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_errata_tests();
    case (test_name)
      "frames": test_identical_malformed();
      "skew":   test_leading_copy();
      "resets": test_tap_update_timing();
      default:  ;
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
