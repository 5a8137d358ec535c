// ----------------------------------------------------------------------------
// vmc_chip_tb.sv : self-checking top-level testbench of vmc_chip
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module vmc_chip_tb;
  import vmc_ref_pkg::*;
  import vmc_scoreboard::*;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       core_clk  = 1'b0;
  logic       port_clk  = 1'b0;
  logic       tck       = 1'b0;
  logic       rst_n     = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic       tms;
  logic       tdi;
  logic       trst_n;
  logic       tdo;
  logic       err_irq;

  logic [7:0] pa_req_data;
  logic       pa_req_frame;
  logic [7:0] pa_rsp_data;
  logic       pa_rsp_frame;
  logic       pa_rdy;
  logic [7:0] pb_req_data;
  logic       pb_req_frame;
  logic [7:0] pb_rsp_data;
  logic       pb_rsp_frame;
  logic       pb_rdy;
  logic [7:0] pc_req_data;
  logic       pc_req_frame;
  logic [7:0] pc_rsp_data;
  logic       pc_rsp_frame;
  logic       pc_rdy;

  vmc_chip dut (
    .pa_req_data  (pa_req_data),
    .pa_req_frame (pa_req_frame),
    .pa_rsp_data  (pa_rsp_data),
    .pa_rsp_frame (pa_rsp_frame),
    .pa_rdy       (pa_rdy),
    .pb_req_data  (pb_req_data),
    .pb_req_frame (pb_req_frame),
    .pb_rsp_data  (pb_rsp_data),
    .pb_rsp_frame (pb_rsp_frame),
    .pb_rdy       (pb_rdy),
    .pc_req_data  (pc_req_data),
    .pc_req_frame (pc_req_frame),
    .pc_rsp_data  (pc_rsp_data),
    .pc_rsp_frame (pc_rsp_frame),
    .pc_rdy       (pc_rdy),
    .core_clk     (core_clk),
    .port_clk     (port_clk),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .err_irq      (err_irq)
  );

  vmc_port_agent #(.NAME("A")) port_a (
    .port_clk  (port_clk),
    .req_data  (pa_req_data),
    .req_frame (pa_req_frame),
    .rsp_data  (pa_rsp_data),
    .rsp_frame (pa_rsp_frame),
    .rdy       (pa_rdy)
  );

  vmc_port_agent #(.NAME("B")) port_b (
    .port_clk  (port_clk),
    .req_data  (pb_req_data),
    .req_frame (pb_req_frame),
    .rsp_data  (pb_rsp_data),
    .rsp_frame (pb_rsp_frame),
    .rdy       (pb_rdy)
  );

  vmc_port_agent #(.NAME("C")) port_c (
    .port_clk  (port_clk),
    .req_data  (pc_req_data),
    .req_frame (pc_req_frame),
    .rsp_data  (pc_rsp_data),
    .rsp_frame (pc_rsp_frame),
    .rdy       (pc_rdy)
  );

  vmc_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period_ns  = 8.333;
  real core_phase_ns   = 1.0;
  real port_phase_ns   = 3.0;
  real port_period_set = 25.0;
  real tck_period_ns   = 50.0;
  bit  tck_running     = 1;

  initial begin
    #(0.5);
    #(core_phase_ns);
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  // The period is taken at the rising edge, before any agent schedules its sample point.
  initial begin
    #(0.5);
    #(port_phase_ns);
    forever begin
      port_period_ns = port_period_set;
      port_clk = 1'b1;
      #(port_period_ns / 2.0);
      port_clk = 1'b0;
      #(port_period_ns / 2.0);
    end
  end

  initial begin
    #(0.5);
    #(7.0);
    forever begin
      if (tck_running) tck = 1'b1;
      #(tck_period_ns / 2.0);
      tck = 1'b0;
      #(tck_period_ns / 2.0);
    end
  end

  // ==========================================================================
  // Cycle counters
  // ==========================================================================
  localparam int EDGE_HISTORY = 8192;
  longint core_at_port_edge [EDGE_HISTORY];

  always @(posedge core_clk) core_cycle++;

  always @(posedge port_clk) begin
    port_cycle++;
    core_at_port_edge[port_cycle % EDGE_HISTORY] = core_cycle;
  end

  function automatic longint core_cycle_at(longint cycle);
    return core_at_port_edge[cycle % EDGE_HISTORY];
  endfunction

  // ==========================================================================
  // Chip-level pin checks
  // ==========================================================================
  bit irq_must_stay_low = 0;

  initial begin
    forever begin
      @(posedge port_clk);
      #(port_period_ns - 0.1);
      if (pins_checked) begin
        if (!(pa_rdy === pb_rdy && pb_rdy === pc_rdy)) fail($sformatf("rdy pins differ: %b %b %b", pa_rdy, pb_rdy, pc_rdy));
        if (err_irq !== 1'b0 && err_irq !== 1'b1) fail("err_irq is unknown");
        if (irq_must_stay_low && err_irq === 1'b1) fail("err_irq rose with no enabled STATUS event");
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  function automatic int write_frame(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables);
    int     tag;
    frame_t frame;
    tag   = new_frame();
    frame = frames[tag];
    frame.bytes[0] = write_command(byte_enables);
    frame.bytes[1] = address[15:8];
    frame.bytes[2] = address[7:0];
    frame.bytes[3] = data[7:0];
    frame.bytes[4] = data[15:8];
    frame.bytes[5] = data[23:16];
    frame.bytes[6] = data[31:24];
    frame.length   = 7;
    frames[tag]    = frame;
    return tag;
  endfunction

  function automatic int read_frame(logic [15:0] address);
    int     tag;
    frame_t frame;
    tag   = new_frame();
    frame = frames[tag];
    frame.bytes[0] = read_command();
    frame.bytes[1] = address[15:8];
    frame.bytes[2] = address[7:0];
    frame.length   = 3;
    frame.awaits_response = 1;
    frames[tag]    = frame;
    return tag;
  endfunction

  // adds one allowed response
  function automatic int answer(int tag, logic [7:0] status, logic [31:0] data);
    frame_t frame;
    frame = frames[tag];
    if (frame.expect_count < ALTERNATIVES) begin
      frame.expect_status[frame.expect_count] = status;
      frame.expect_data[frame.expect_count]   = data;
      frame.expect_count++;
    end
    frames[tag] = frame;
    return tag;
  endfunction

  // ==========================================================================
  // Agents
  // ==========================================================================
  function automatic void push(int copy, int tag, longint at = 0);
    slot_t slot;
    slot.tag        = tag;
    slot.not_before = at;
    case (copy)
      0:       port_a.enqueue(slot);
      1:       port_b.enqueue(slot);
      default: port_c.enqueue(slot);
    endcase
  endfunction

  // A failed copy still sends every frame; its reads are answered 0x08.
  logic [2:0] copies_failed = 3'b000;

  function automatic void push_all(int tag, longint at = 0);
    int refused;
    for (int copy = 0; copy < 3; copy++) begin
      if (copies_failed[copy] && frames[tag].awaits_response) begin
        refused = copy_of(tag);
        frames[refused].expect_count = 0;
        void'(answer(refused, RSP_DROPPED, 32'h0));
        push(copy, refused, at);
      end else begin
        push(copy, tag, at);
      end
    end
  endfunction

  task automatic flush_all();
    port_a.flush();
    port_b.flush();
    port_c.flush();
  endtask

  function automatic bit all_quiet();
    return port_a.quiet() && port_b.quiet() && port_c.quiet();
  endfunction

  function automatic bit has_response(int copy, int tag);
    case (copy)
      0:       return port_a.has_response(tag);
      1:       return port_b.has_response(tag);
      default: return port_c.has_response(tag);
    endcase
  endfunction

  function automatic response_t response_on(int copy, int tag);
    case (copy)
      0:       return port_a.response(tag);
      1:       return port_b.response(tag);
      default: return port_c.response(tag);
    endcase
  endfunction

  function automatic bit accepted_on(int copy, int tag);
    case (copy)
      0:       return port_a.was_accepted(tag);
      1:       return port_b.was_accepted(tag);
      default: return port_c.was_accepted(tag);
    endcase
  endfunction

  function automatic longint start_on(int copy, int tag);
    case (copy)
      0:       return port_a.start_cycle(tag);
      1:       return port_b.start_cycle(tag);
      default: return port_c.start_cycle(tag);
    endcase
  endfunction

  function automatic int holdoff_total();
    return port_a.holdoff + port_b.holdoff + port_c.holdoff;
  endfunction

  function automatic int worst_latency();
    int worst;
    worst = port_a.worst_latency;
    if (port_b.worst_latency > worst) worst = port_b.worst_latency;
    if (port_c.worst_latency > worst) worst = port_c.worst_latency;
    return worst;
  endfunction

  function automatic void clear_latency();
    port_a.worst_latency = 0;
    port_b.worst_latency = 0;
    port_c.worst_latency = 0;
    port_a.best_latency  = 1000;
    port_b.best_latency  = 1000;
    port_c.best_latency  = 1000;
  endfunction

  function automatic int best_latency();
    int best;
    best = port_a.best_latency;
    if (port_b.best_latency < best) best = port_b.best_latency;
    if (port_c.best_latency < best) best = port_c.best_latency;
    return best;
  endfunction

  function automatic bit ready_now();
    return port_a.ready_sampled;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge port_clk);
  endtask

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (!all_quiet()) begin
      @(posedge port_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d port cycles", limit));
        flush_all();
      end
    end
  endtask

  task automatic wait_response(int copy, int tag, int limit = 600);
    int waited;
    waited = 0;
    while (!has_response(copy, tag)) begin
      @(posedge port_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no response on port %s", copy == 0 ? "A" : copy == 1 ? "B" : "C"));
        return;
      end
    end
  endtask

  // next cycle at which every agent is free to start a timed sequence
  task automatic timing_base(output longint base);
    wait_quiet();
    base = port_cycle + 4;
  endtask

  // ==========================================================================
  // Expected STATUS
  // ==========================================================================
  logic [31:0] status_expected = 32'h0;
  logic [31:0] status_maybe    = 32'h0;
  bit          scrub_may_fix [WORDS];

  // SKEW returns to its reset value whenever rdy falls, and the voter forgets failed copies
  function automatic void link_went_down();
    reg_skew      = SKEW_RESET;
    copies_failed = 3'b000;
  endfunction

  function automatic void expect_status_bit(int index);
    status_expected[index] = 1'b1;
  endfunction

  function automatic void allow_status_bit(int index);
    status_maybe[index] = 1'b1;
  endfunction

  function automatic logic irq_expected(logic [31:0] status);
    return |(status & reg_irq_en);
  endfunction

  // ==========================================================================
  // Model updates
  // ==========================================================================
  function automatic void model_write(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables);
    access_t flags;
    int      a;
    a = word_index(address);
    if (byte_enables != 4'b1111 && byte_enables != 4'b0000 && !memory_known[a]) fail($sformatf("bench writes part of unknown word %03h", a));
    flags = memory_write(address, data, byte_enables, inject_armed(), inject_mask());
    if (byte_enables == 4'b1111) begin
      scrub_may_fix[a] = inject_armed() && rs_decode(memory_word[a]).kind == DECODE_CORRECTED;
      reg_einj_check[31] = 1'b0;
    end else if (byte_enables != 4'b0000 && flags.done) begin
      scrub_may_fix[a] = 0;
    end
    if (flags.corrected) expect_status_bit(ST_CORRECTED);
    if (flags.uncorrectable) expect_status_bit(ST_UNCORRECTABLE);
    if (flags.rmw_abort) expect_status_bit(ST_RMW_ABORT);
  endfunction

  function automatic int memory_read_frame(logic [15:0] address);
    int      frame;
    decode_t word;
    int      a;
    a = word_index(address);
    if (!memory_known[a]) fail($sformatf("bench reads unknown word %03h", a));
    word  = memory_read(address);
    frame = answer(read_frame(address), decode_status(word.kind), word.data);
    if (word.kind == DECODE_CORRECTED && scrub_may_fix[a]) begin
      void'(answer(frame, RSP_CLEAN, word.data));
      allow_status_bit(ST_CORRECTED);
    end else if (word.kind == DECODE_CORRECTED) begin
      expect_status_bit(ST_CORRECTED);
    end else if (word.kind == DECODE_UNCORRECTABLE) begin
      expect_status_bit(ST_UNCORRECTABLE);
    end
    return frame;
  endfunction

  // ==========================================================================
  // One position through the model's vote
  // ==========================================================================
  // Copy x sends tags[x] in step with the others, or nothing for tag 0. The model's vote gives
  // the STATUS flags, the memory effect and each read's answer.
  function automatic vote_t send_position(int tags [3], logic [2:0] active = 3'b111, longint at = 0);
    entry_t      heads [3];
    logic [2:0]  present;
    vote_t       vote;
    decode_t     word;
    for (int x = 0; x < 3; x++) begin
      present[x] = (tags[x] != 0);
      heads[x]   = present[x] ? frame_entry(frames[tags[x]].bytes, frames[tags[x]].length) : '0;
    end
    vote = vote_position(heads, present, active);
    for (int x = 0; x < 3; x++) begin
      if (vote.disagree[x]) expect_status_bit(ST_DISAGREE + x);
      if (vote.late[x]) expect_status_bit(ST_LATE + x);
    end
    if (vote.vote_fail) expect_status_bit(ST_VOTE_FAIL);
    if (vote.voted && vote.result.command[7:6] == OPCODE_WRITE && !vote.result.address[15]) begin
      model_write(vote.result.address, vote.result.data, vote.result.command[3:0]);
    end
    for (int x = 0; x < 3; x++) begin
      if (!present[x]) continue;
      frames[tags[x]].awaits_response = vote.answered[x] || vote.refused[x];
      frames[tags[x]].expect_count    = 0;
      if (vote.answered[x]) begin
        word = memory_read(vote.result.address);
        void'(answer(tags[x], decode_status(word.kind), word.data));
        if (word.kind == DECODE_CORRECTED) expect_status_bit(ST_CORRECTED);
        if (word.kind == DECODE_UNCORRECTABLE) expect_status_bit(ST_UNCORRECTABLE);
      end
      if (vote.refused[x]) void'(answer(tags[x], RSP_DROPPED, 32'h0));
      push(x, tags[x], at);
    end
    return vote;
  endfunction

  // ==========================================================================
  // Voted accesses
  // ==========================================================================
  task automatic mem_write(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables = 4'b1111);
    model_write(address, data, byte_enables);
    push_all(write_frame(address, data, byte_enables));
  endtask

  task automatic mem_read(logic [15:0] address);
    push_all(memory_read_frame(address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] byte_enables = 4'b1111);
    logic [31:0] cleared;
    register_write(address, data, byte_enables);
    if (address == REG_STATUS) begin
      cleared = merge_bytes(32'h0, data, byte_enables);
      status_expected &= ~cleared;
      status_maybe    &= ~cleared;
    end
    push_all(write_frame(address, data, byte_enables));
  endtask

  // Register reads go through one serving process, so that their code is built once.
  logic [15:0] read_address  = 16'h0;
  logic [31:0] read_value    = 32'h0;
  int          read_requests = 0;
  int          read_served   = 0;

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    read_address = address;
    read_requests++;
    wait (read_served == read_requests);
    value = read_value;
  endtask

  initial begin : register_reader
    int        frame;
    response_t seen;
    forever begin
      wait (read_served != read_requests);
      frame = read_frame(read_address);
      push_all(frame);
      for (int copy = 0; copy < 3; copy++) if (!copies_failed[copy]) wait_response(copy, frame);
      read_value = response_on(copies_failed[0] ? 1 : 0, frame).data;
      for (int copy = 0; copy < 3; copy++) begin
        if (copies_failed[copy]) continue;
        seen = has_response(copy, frame) ? response_on(copy, frame) : '0;
        if (seen.status !== RSP_REGISTER || seen.data !== read_value) begin
          fail($sformatf("register %04h read %02h %08h on port %0d, expected status 11 and %08h", read_address, seen.status, seen.data, copy, read_value));
        end
      end
      read_served++;
    end
  end

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    check_equal(name, value, expected);
  endtask

  // Checks STATUS against the bits the bench expects and the irq level against it.
  task automatic status_check(string when);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (((value ^ status_expected) & ~status_maybe) !== 32'h0) begin
      fail($sformatf("STATUS %s is %08h, expected %08h (may also hold %08h)", when, value, status_expected, status_maybe));
    end
    if (err_irq !== irq_expected(value)) fail($sformatf("err_irq is %b with STATUS %08h and IRQ_EN %08h %s", err_irq, value, reg_irq_en, when));
    status_expected = value;
    status_maybe    = 32'h0;
  endtask

  task automatic status_clear();
    reg_write(REG_STATUS, STATUS_MASK);
  endtask

  task automatic registers_check(string when);
    reg_check(REG_ID,         ID_VALUE,       {"ID ", when});
    reg_check(REG_CTRL,       reg_ctrl,       {"CTRL ", when});
    reg_check(REG_INTERVAL,   reg_interval,   {"INTERVAL ", when});
    reg_check(REG_SKEW,       reg_skew,       {"SKEW ", when});
    reg_check(REG_IRQ_EN,     reg_irq_en,     {"IRQ_EN ", when});
    reg_check(REG_EINJ_DATA,  reg_einj_data,  {"EINJ_DATA ", when});
    reg_check(REG_EINJ_CHECK, reg_einj_check, {"EINJ_CHECK ", when});
  endtask

  task automatic statistics_check(string when);
    reg_check(REG_CNT_CORRECTED,     saturate16(count_corrected),     {"CNT_CORRECTED ", when});
    reg_check(REG_CNT_UNCORRECTABLE, saturate16(count_uncorrectable), {"CNT_UNCORRECTABLE ", when});
    reg_check(REG_CNT_REPEAT,        saturate16(count_repeat),        {"CNT_REPEAT ", when});
    reg_check(REG_LOG_STATE,         log_state_value(),               {"LOG_STATE ", when});
    for (int i = 0; i < LOG_SLOTS; i++) begin
      reg_check(REG_LOG0 + 16'(i), log_slot_value(i), $sformatf("LOG%0d %s", i, when));
    end
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  // TAP scans go through one serving process, so that their code is built once.
  bit          scan_instruction = 0;
  logic [31:0] scan_value       = 32'h0;
  int          scan_length      = 0;
  int          scan_pause       = -1;
  logic [31:0] scan_captured    = 32'h0;
  int          scan_requests    = 0;
  int          scan_served      = 0;

  initial begin : tap_scanner
    forever begin
      wait (scan_served != scan_requests);
      tap.scan(scan_instruction, scan_value, scan_length, scan_pause, scan_captured);
      if (scan_instruction && !tap.aborted && scan_captured[3:0] !== IR_CAPTURE) begin
        fail($sformatf("IR capture %04b, expected %04b", scan_captured[3:0], IR_CAPTURE));
      end
      scan_served++;
    end
  end

  task automatic tap_scan(input bit instruction, input logic [31:0] value, input int length, output logic [31:0] captured,
                          input int pause_at = -1);
    scan_instruction = instruction;
    scan_value       = value;
    scan_length      = length;
    scan_pause       = pause_at;
    scan_requests++;
    wait (scan_served == scan_requests);
    captured = scan_captured;
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [31:0] ignored;
    tap_scan(1, {28'h0, instruction}, 4, ignored);
  endtask

  task automatic tap_data(input logic [31:0] value, input int length, output logic [31:0] captured);
    tap_scan(0, value, length, captured);
  endtask

  task automatic mbist_status(output logic [31:0] status);
    tap_instruction(IR_MBIST_STATUS);
    tap_data(32'h0, 32, status);
  endtask

  task automatic domain_reset(logic [1:0] request);
    logic [31:0] ignored;
    tap_instruction(IR_DOMAIN_RESET);
    tap_data({30'h0, request}, 2, ignored);
  endtask

  // ==========================================================================
  // Ready
  // ==========================================================================
  task automatic wait_ready(bit level, int limit, string what);
    int waited;
    waited = 0;
    while (ready_now() !== level) begin
      @(posedge port_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rdy not %0d within %0d port cycles %s", level, limit, what));
        return;
      end
    end
  endtask

  task automatic hold_ready_low(int cycles, string what);
    repeat (cycles) begin
      @(posedge port_clk);
      if (ready_now() !== 1'b0) begin
        fail($sformatf("rdy rose while %s was held", what));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Power-on reset, with a register read in the first ready cycle
  // ==========================================================================
  task automatic power_on();
    int     first;
    longint release_cycle;
    ready_fall_allowed = 1;
    rst_n = 1'b0;
    registers_reset();
    scrub_reset();
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    wait_cycles(3);
    pins_checked = 1;
    tap.assert_trst(3);
    tap.tdo_checked = 1;
    wait_cycles(4);

    first = answer(read_frame(REG_ID), RSP_REGISTER, ID_VALUE);
    push_all(first);
    @(posedge port_clk);
    #(1.0);
    rst_n = 1'b1;
    release_cycle = port_cycle;
    wait_ready(1'b1, 41, "after rst_n");
    if (port_a.ready_rise_cycle - release_cycle > 40) fail("rdy rose later than 40 port cycles after rst_n");
    ready_fall_allowed = 0;
    wait_quiet();
    for (int copy = 0; copy < 3; copy++) begin
      if (start_on(copy, first) != port_a.ready_rise_cycle) fail("first read after rst_n did not start in the first ready cycle");
    end
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================
  longint mbist_fall_cycle;

  task automatic mbist_start(bit inject, int macro, int row);
    logic [31:0] ignored;
    int          falls;
    ready_fall_allowed = 1;
    falls = port_a.ready_falls;
    tap_instruction(IR_MBIST_CTRL);
    tap_data({16'h0, 2'b00, row[8:0], macro[2:0], inject, 1'b1}, 16, ignored);
    for (int waited = 0; port_a.ready_falls == falls; waited++) begin
      @(posedge port_clk);
      if (waited > 60) begin
        fail("rdy did not fall within 60 port cycles of MBIST start");
        return;
      end
    end
    mbist_fall_cycle = port_a.ready_fall_cycle;
    link_went_down();
  endtask

  task automatic mbist_finish(input bit inject, input int macro, input int row, output int core_cycles);
    logic [31:0] status;
    int          rises;
    rises = port_a.ready_rises;
    mbist_status(status);
    if (!(status[22] === 1'b1 && status[0] === 1'b0)) fail($sformatf("MBIST_STATUS %08h while running: RUNNING must be 1 and DONE 0", status));
    for (int waited = 0; port_a.ready_rises == rises; waited++) begin
      @(posedge port_clk);
      if (waited > 2600) begin
        fail("rdy did not rise within 2600 port cycles of MBIST start");
        core_cycles = 0;
        return;
      end
    end
    core_cycles = int'(core_cycle_at(port_a.ready_rise_cycle) - core_cycle_at(mbist_fall_cycle));
    if (core_cycles > 6000 || core_cycles < 5120) fail($sformatf("MBIST kept rdy low for %0d core cycles, March C- takes 5120", core_cycles));
    ready_fall_allowed = 0;
    for (int poll = 0; poll < 4; poll++) begin
      tap_data(32'h0, 32, status);
      if (status[0] === 1'b1) break;
    end
    check_equal("MBIST_STATUS DONE, FAIL, RUNNING", {29'h0, status[22], status[1:0]}, {29'h0, 1'b0, inject, 1'b1});
    check_equal("MBIST_STATUS FAIL_MASK", {24'h0, status[9:2]}, inject ? 32'(1 << macro) : 32'h0);
    if (inject) begin
      check_equal("MBIST_STATUS FIRST_MACRO", {29'h0, status[12:10]}, 32'(macro));
      check_equal("MBIST_STATUS FIRST_ADDR", {23'h0, status[21:13]}, 32'(row));
    end
    memory_after_mbist();
    for (int a = 0; a < WORDS; a++) scrub_may_fix[a] = 0;
  endtask

  task automatic mbist_run(input bit inject, input int macro, input int row, output int core_cycles);
    mbist_start(inject, macro, row);
    mbist_finish(inject, macro, row, core_cycles);
  endtask

  task automatic mbist_init();
    int ignored;
    mbist_run(0, 0, 0, ignored);
  endtask

  // ==========================================================================
  // Vector check of the model
  // ==========================================================================
  localparam int VECTOR_SPACE = 1024;
  logic [119:0] rs_vectors [VECTOR_SPACE];
  int           vector_count = 0;

  function automatic void load_vectors();
    for (int i = 0; i < VECTOR_SPACE; i++) rs_vectors[i] = '0;
    $readmemh("tests/cases/rs_vectors.hex", rs_vectors);
    vector_count = int'(rs_vectors[0][31:0]);
    if (vector_count < 100 || vector_count >= VECTOR_SPACE) fail($sformatf("rs_vectors.hex holds %0d vectors", vector_count));
  endfunction

  function automatic logic [31:0] vector_data(int i);
    return rs_vectors[i + 1][119:88];
  endfunction

  function automatic logic [47:0] vector_mask(int i);
    return rs_vectors[i + 1][87:40];
  endfunction

  function automatic logic [7:0] vector_status(int i);
    return rs_vectors[i + 1][39:32];
  endfunction

  function automatic logic [31:0] vector_result(int i);
    return rs_vectors[i + 1][31:0];
  endfunction

  function automatic void check_model_vectors();
    decode_t word;
    for (int i = 0; i < vector_count; i++) begin
      word = rs_decode(rs_encode(vector_data(i)) ^ vector_mask(i));
      if (decode_status(word.kind) !== vector_status(i) || word.data !== vector_result(i)) begin
        fail($sformatf("model disagrees with vector %0d: %02h %08h against %02h %08h", i,
                       decode_status(word.kind), word.data, vector_status(i), vector_result(i)));
      end
    end
  endfunction

  // Hand-worked positions against the model's vote
  function automatic void expect_model_vote(string what, entry_t a, entry_t b, entry_t c, logic [2:0] present,
                                            logic [2:0] active, logic voted, logic [2:0] disagree, logic fail_flag,
                                            logic [2:0] late, logic [2:0] answered, logic [2:0] refused);
    vote_t vote;
    vote = vote_position('{a, b, c}, present, active);
    if (vote.voted !== voted || vote.disagree !== disagree || vote.vote_fail !== fail_flag || vote.late !== late ||
        vote.answered !== answered || vote.refused !== refused) begin
      fail($sformatf("model vote, %s: voted %b disagree %b fail %b late %b answered %b refused %b", what,
                     vote.voted, vote.disagree, vote.vote_fail, vote.late, vote.answered, vote.refused));
    end
  endfunction

  function automatic void check_model_votes();
    entry_t write, other, upset, bad, read, read_b, read_c, bad_read;
    write    = '{1'b1, 8'h8F, 16'h0104, 32'h1234_5678};
    other    = '{1'b1, 8'h8F, 16'h0108, 32'h0000_0000};
    upset    = '{1'b1, 8'h8F, 16'h0114, 32'h1234_5678};
    bad      = '{1'b0, 8'h8F, 16'h0104, 32'h0};
    read     = '{1'b1, 8'h40, 16'h0001, 32'h0};
    read_b   = '{1'b1, 8'h40, 16'h0002, 32'h0};
    read_c   = '{1'b1, 8'h40, 16'h0004, 32'h0};
    bad_read = '{1'b0, 8'h40, 16'h0001, 32'h0};
    expect_model_vote("three equal",         write, write, write, 3'b111, 3'b111, 1, 3'b000, 0, 3'b000, 3'b000, 3'b000);
    expect_model_vote("upset on A",          upset, write, write, 3'b111, 3'b111, 1, 3'b001, 0, 3'b000, 3'b000, 3'b000);
    expect_model_vote("mixed majority",      write, other, upset, 3'b111, 3'b111, 1, 3'b110, 0, 3'b000, 3'b000, 3'b000);
    expect_model_vote("malformed C",         write, write, bad,   3'b111, 3'b111, 1, 3'b100, 0, 3'b000, 3'b000, 3'b000);
    expect_model_vote("all malformed",       bad,   bad,   bad,   3'b111, 3'b111, 0, 3'b000, 1, 3'b000, 3'b000, 3'b000);
    expect_model_vote("two malformed alike", bad,   bad,   write, 3'b111, 3'b111, 0, 3'b100, 1, 3'b000, 3'b000, 3'b000);
    expect_model_vote("two at the limit",    write, write, bad,   3'b011, 3'b111, 1, 3'b000, 0, 3'b100, 3'b000, 3'b000);
    expect_model_vote("two differ at limit", write, upset, bad,   3'b011, 3'b111, 0, 3'b000, 1, 3'b100, 3'b000, 3'b000);
    expect_model_vote("stray on B",          bad,   write, bad,   3'b010, 3'b111, 0, 3'b010, 1, 3'b000, 3'b000, 3'b000);
    expect_model_vote("C failed",            write, write, upset, 3'b111, 3'b011, 1, 3'b000, 0, 3'b000, 3'b000, 3'b000);
    expect_model_vote("one active",          write, write, write, 3'b111, 3'b001, 0, 3'b000, 1, 3'b000, 3'b000, 3'b000);
    expect_model_vote("read in step",        read,  read,  read,  3'b111, 3'b111, 1, 3'b000, 0, 3'b000, 3'b111, 3'b000);
    expect_model_vote("malformed read on C", read,  read,  bad_read, 3'b111, 3'b111, 1, 3'b100, 0, 3'b000, 3'b011, 3'b100);
    expect_model_vote("three writes differ", '{1'b1, 8'h8F, 16'h0101, 32'h5}, '{1'b1, 8'h8F, 16'h0102, 32'h5}, '{1'b1, 8'h8F, 16'h0104, 32'h5},
                      3'b111, 3'b111, 0, 3'b000, 1, 3'b000, 3'b000, 3'b000);
    expect_model_vote("three reads differ",  read,  read_b, read_c, 3'b111, 3'b111, 0, 3'b000, 1, 3'b000, 3'b000, 3'b111);
    expect_model_vote("late read at limit",  read,  read,  bad,   3'b011, 3'b111, 1, 3'b000, 0, 3'b100, 3'b011, 3'b000);
  endfunction

`include "vmc_chip_tests.svh"
`include "vmc_corner_tests.svh"

  // ==========================================================================
  // Run
  // ==========================================================================
  real         watchdog_us = 2000.0;
  bit          test_started  = 0;
  bit          test_finished = 0;
  int unsigned seed        = 1;

  initial begin
    real period_argument;
    if ($value$plusargs("period_ns=%f", period_argument)) core_period_ns = period_argument;
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    void'(random_word());
    core_phase_ns  = real'(random_range(0, 8000)) / 1000.0;
    drive_delay_ns = 2.0 + real'(random_range(0, 9000)) / 1000.0;
    port_a.seed_noise(random_word());
    port_b.seed_noise(random_word());
    port_c.seed_noise(random_word());
    memory_forget();
    registers_reset();
    scrub_reset();
    for (int a = 0; a < WORDS; a++) scrub_may_fix[a] = 0;
    load_vectors();
    check_model_vectors();
    check_model_votes();
    $display("bench: test %s seed %0d core period %0.3f ns drive delay %0.2f ns", test_name, seed, core_period_ns, drive_delay_ns);
    test_started = 1;
    wait (test_finished);
    run_release_tests();
    run_errata_tests();
    wait_cycles(4);
    $display("bench: %s done at %0.1f us, %0d port cycles", test_name, $realtime / 1000.0, port_cycle);
    $display("bench: frames accepted %0d %0d %0d, refused %0d %0d %0d, responses %0d %0d %0d",
             port_a.frames_accepted, port_b.frames_accepted, port_c.frames_accepted,
             port_a.frames_refused, port_b.frames_refused, port_c.frames_refused,
             port_a.responses, port_b.responses, port_c.responses);
    if (errors != 0) begin
      finish_failed();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

  initial begin
    #(1.0);
    if ($test$plusargs("watchdog_us=")) void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    finish_failed();
  end

`include "vmc_eco_tests.svh"
`include "vmc_errata_tests.svh"

endmodule
