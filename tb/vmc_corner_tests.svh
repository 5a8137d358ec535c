// ----------------------------------------------------------------------------
// vmc_corner_tests.svh : read bursts and MBIST cut short by rst_n
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Reads that do not wait for their responses
  // ==========================================================================
  localparam int          BURST_READS = 16;
  localparam int          LONG_BURST  = 2 * BURST_READS;
  localparam logic [15:0] BURST_BASE  = 16'h0700;

  logic [31:0] burst_data [BURST_READS];

  // Collects the response frames of one port where the agents sample them.
  task automatic burst_collect(input int copy, input int reads, input int limit, output int count,
                               output logic [7:0] status [LONG_BURST], output logic [31:0] data [LONG_BURST]);
    logic [7:0] bytes [5];
    logic       frame_pin;
    logic [7:0] data_pins;
    int         run;
    count = 0;
    run   = 0;
    for (int waited = 0; waited < limit && count < reads; waited++) begin
      @(posedge port_clk);
      #(port_period_ns - 0.1);
      case (copy)
        0: begin
          frame_pin = pa_rsp_frame;
          data_pins = pa_rsp_data;
        end
        1: begin
          frame_pin = pb_rsp_frame;
          data_pins = pb_rsp_data;
        end
        default: begin
          frame_pin = pc_rsp_frame;
          data_pins = pc_rsp_data;
        end
      endcase
      if (frame_pin !== 1'b1) begin
        if (run != 0 && run != 5) fail($sformatf("port %0d: response frame of %0d bytes in a read burst", copy, run));
        run = 0;
        continue;
      end
      if (run < 5) bytes[run] = data_pins;
      run++;
      if (run == 5) begin
        status[count] = bytes[0];
        data[count]   = {bytes[4], bytes[3], bytes[2], bytes[1]};
        count++;
      end
    end
  endtask

  task automatic burst_check(int copy, int reads);
    logic [7:0]  status [LONG_BURST];
    logic [31:0] data [LONG_BURST];
    int          count;
    burst_collect(copy, reads, 40 * reads, count, status, data);
    if (count != reads) begin
      fail($sformatf("port %0d: %0d responses to a burst of %0d reads", copy, count, reads));
      return;
    end
    for (int i = 0; i < reads; i++) begin
      if (status[i] !== RSP_CLEAN || data[i] !== burst_data[i % BURST_READS]) begin
        fail($sformatf("port %0d: read %0d of a burst answered %02h %08h, expected %02h %08h", copy, i, status[i], data[i],
                       RSP_CLEAN, burst_data[i % BURST_READS]));
      end
    end
  endtask

  // The copies break the one-read rule and send their reads back to back. Responses then take six
  // port cycles each against four for a read, so the response FIFO fills and must hold the core
  // off. Only the order and content of the responses are specified, not their timing.
  task automatic read_burst(int reads, string what);
    int frame;

    // the agents' monitors expect one read at a time, so they stand aside
    pins_checked = 0;
    for (int i = 0; i < reads; i++) begin
      frame = read_frame(BURST_BASE + 16'(i % BURST_READS));
      frames[frame].awaits_response = 0;
      push_all(frame);
    end
    fork
      burst_check(0, reads);
      burst_check(1, reads);
      burst_check(2, reads);
    join
    wait_quiet();
    wait_cycles(2);
    pins_checked = 1;

    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE ", what});
    status_check(what);
  endtask

  task automatic test_read_burst();
    for (int i = 0; i < BURST_READS; i++) begin
      burst_data[i] = random_word();
      mem_write(BURST_BASE + 16'(i), burst_data[i]);
    end
    wait_quiet();
    read_burst(BURST_READS, "after a read burst");

    // Heads past SKEW_LIMIT while the request FIFO is full must wait for room, not leave unvoted.
    // Each word is read twice: the response side soaks up the first 16 reads or so, and only from
    // about the 28th does the request FIFO stay full long enough for a head to reach 8 cycles.
    reg_write(REG_SKEW, 32'd8);
    reg_check(REG_SKEW, reg_skew, "SKEW before a long read burst");
    read_burst(LONG_BURST, "after a long read burst at SKEW 8");
    reg_write(REG_SKEW, SKEW_RESET);

    check_words(BURST_BASE, BURST_READS);
    status_check("after the read bursts");
  endtask

  // ==========================================================================
  // MBIST cut short by rst_n
  // ==========================================================================
  // Element 0 writes one row per core cycle, upwards from row 0, from MARCH_START core cycles after
  // rdy falls. rst_n falls at ABORT_ROW, in the low half of the core clock, after the macros have
  // taken the previous row and before they take the current one.
  localparam int MARCH_START  = 6;
  localparam int ABORT_ROW    = 40;
  localparam int ABORT_WINDOW = 6;
  localparam int ABORT_WORDS  = 2 * ABORT_WINDOW + 1;
  localparam int ABORT_BANK   = 2;

  function automatic logic [15:0] abort_address(int i);
    return 16'(4 * (ABORT_ROW - ABORT_WINDOW + i) + ABORT_BANK);
  endfunction

  task automatic test_mbist_abort();
    logic [31:0] old_data [ABORT_WORDS];
    int          reads [ABORT_WORDS];
    logic [31:0] captured;
    longint      target;
    int          cleared;
    response_t   seen;

    // words the march has not reached yet
    for (int i = 0; i < ABORT_WORDS; i++) begin
      old_data[i] = random_word() | 32'h0001_0001;
      mem_write(abort_address(i), old_data[i]);
    end
    wait_quiet();

    // rst_n in the middle of element 0
    mbist_start(0, 0, 0);
    target = core_cycle_at(mbist_fall_cycle) + longint'(MARCH_START + ABORT_ROW);
    while (core_cycle < target) @(posedge core_clk);
    #(0.75 * core_period_ns);
    rst_n = 1'b0;
    link_went_down();
    flush_all();
    wait_cycles(4);
    registers_reset();
    scrub_reset();
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    @(posedge port_clk);
    #(1.0);
    rst_n = 1'b1;
    wait_ready(1'b1, 41, "after rst_n stopped MBIST");
    ready_fall_allowed = 0;
    mbist_status(captured);
    check_equal("MBIST_STATUS after rst_n stopped a run", captured & MBIST_STATUS_FLAGS, 32'h0);

    // Each word is as written or as the march left it, never half of each.
    for (int i = 0; i < ABORT_WORDS; i++) begin
      reads[i] = read_frame(abort_address(i));
      void'(answer(reads[i], RSP_CLEAN, old_data[i]));
      void'(answer(reads[i], RSP_CLEAN, 32'h0));
      push_all(reads[i]);
    end
    wait_quiet();
    cleared = 0;
    for (int i = 0; i < ABORT_WORDS; i++) begin
      if (!has_response(0, reads[i])) continue;
      seen = response_on(0, reads[i]);
      if (seen.data === 32'h0) begin
        if (cleared != i) fail($sformatf("MBIST stopped by rst_n cleared row %0d above a row it kept", ABORT_ROW - ABORT_WINDOW + i));
        cleared++;
      end
    end
    if (cleared == 0 || cleared == ABORT_WORDS) begin
      fail($sformatf("rst_n stopped the march outside rows %0d to %0d", ABORT_ROW - ABORT_WINDOW, ABORT_ROW + ABORT_WINDOW));
    end
    note($sformatf("rst_n stopped the march at row %0d", ABORT_ROW - ABORT_WINDOW + cleared));

    // below the stop every word is zero
    for (int a = 0; a < 4 * (ABORT_ROW - ABORT_WINDOW + cleared); a++) model_write(16'(a), 32'h0, 4'b1111);
    status_check("after rst_n stopped MBIST");
  endtask
