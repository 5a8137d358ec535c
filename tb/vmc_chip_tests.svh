// ----------------------------------------------------------------------------
// vmc_chip_tests.svh : test sequences of the top-level testbench
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int STREAM_WRITES = 360;
  localparam int LATENCY_READS = 70;

  // DONE, FAIL, FAIL_MASK and RUNNING of MBIST_STATUS
  localparam logic [31:0] MBIST_STATUS_FLAGS = 32'h0040_03FF;

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  function automatic logic [3:0] partial_enables();
    return 4'(random_range(1, 14));
  endfunction

  // full writes of random data to count words from base
  task automatic fill_words(logic [15:0] base, int count, int stride = 1);
    for (int i = 0; i < count; i++) mem_write(base + 16'(i * stride), random_word());
    wait_quiet();
  endtask

  task automatic check_words(logic [15:0] base, int count, int stride = 1);
    for (int i = 0; i < count; i++) mem_read(base + 16'(i * stride));
    wait_quiet();
  endtask

  // A write then a read of the same word, queued before rdy rises, so the write starts in the
  // first ready cycle.
  int first_write_tag;
  int first_read_tag;

  task automatic queue_first_access(logic [15:0] address);
    logic [31:0] data;
    int          write, read;
    data  = random_word();
    model_write(address, data, 4'b1111);
    write = write_frame(address, data, 4'b1111);
    read  = memory_read_frame(address);
    first_write_tag = write;
    first_read_tag  = read;
    push_all(write);
    push_all(read);
  endtask

  task automatic check_first_access(string what);
    wait_quiet();
    for (int copy = 0; copy < 3; copy++) begin
      if (start_on(copy, first_write_tag) != port_a.ready_rise_cycle) begin
        fail($sformatf("first frame after %s started in cycle %0d, rdy rose in %0d", what, start_on(copy, first_write_tag), port_a.ready_rise_cycle));
      end
      if (!has_response(copy, first_read_tag)) fail($sformatf("read after %s got no response", what));
    end
  endtask

  // ==========================================================================
  // Traffic that a reset or MBIST interrupts
  // ==========================================================================
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    int          tag;
  } pending_write_t;

  pending_write_t traffic_writes [$];

  // In-step writes to count distinct words from base, with a read of a settled word after
  // every third write. The model learns the writes only after the reset, from read-back.
  task automatic queue_traffic(logic [15:0] base, int count, logic [15:0] settled_base, int settled_count);
    int frame;
    for (int i = 0; i < count; i++) begin
      pending_write_t item;
      item.address = base + 16'(i);
      item.data    = random_word();
      frame        = write_frame(item.address, item.data, 4'b1111);
      item.tag     = frame;
      traffic_writes.push_back(item);
      push_all(frame);
      if (i % 3 == 2) push_all(memory_read_frame(settled_base + 16'(random_range(0, settled_count - 1))));
    end
  endtask

  // Writes of one stream that start offset[copy] port cycles late on each copy, spaced by spacing.
  task automatic queue_skewed_traffic(logic [15:0] base, int count, int spacing, int offset_b, int offset_c);
    int     frame;
    longint start;
    timing_base(start);
    for (int i = 0; i < count; i++) begin
      pending_write_t item;
      item.address = base + 16'(i);
      item.data    = random_word();
      frame        = write_frame(item.address, item.data, 4'b1111);
      item.tag     = frame;
      traffic_writes.push_back(item);
      push(0, frame, start + longint'(i * spacing));
      push(1, frame, start + longint'(i * spacing + offset_b));
      push(2, frame, start + longint'(i * spacing + offset_c));
    end
  endtask

  // Each interrupted write is either done or not, and one that some copy never completed must not
  // be. With nothing interrupted every write must be done.
  task automatic verify_traffic(string what, bit interrupted = 1);
    int          reads [$];
    logic [31:0] old;
    bit          everywhere;
    response_t   seen;
    wait_quiet();
    foreach (traffic_writes[i]) begin
      int frame;
      old = memory_read(traffic_writes[i].address).data;
      everywhere = 1;
      for (int copy = 0; copy < 3; copy++) everywhere &= accepted_on(copy, traffic_writes[i].tag);
      frame = read_frame(traffic_writes[i].address);
      if (interrupted || !everywhere) void'(answer(frame, RSP_CLEAN, old));
      if (everywhere) void'(answer(frame, RSP_CLEAN, traffic_writes[i].data));
      if (!interrupted && !everywhere) fail({"a write was refused with rdy high, ", what});
      reads.push_back(frame);
      push_all(frame);
    end
    wait_quiet();
    foreach (traffic_writes[i]) begin
      if (!has_response(0, reads[i])) continue;
      seen = response_on(0, reads[i]);
      if (seen.data === traffic_writes[i].data) model_write(traffic_writes[i].address, traffic_writes[i].data, 4'b1111);
    end
    traffic_writes.delete();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Each test runs in its own process, which keeps each one's code a separate unit.
  initial begin : run_unknown
    wait (test_started);
    if (!(test_name inside {"mbist", "stream", "latency", "registers", "ecc", "scrub", "skew", "frames", "resets", "mbist_traffic", "idle", "ordering", "rejoin"})) begin
      fail({"unknown test ", test_name});
      test_finished = 1;
    end
  end

  initial begin : run_mbist
    wait (test_started);
    if (test_name == "mbist") begin
      test_mbist();
      test_finished = 1;
    end
  end

  initial begin : run_stream
    wait (test_started);
    if (test_name == "stream") begin
      test_stream();
      test_finished = 1;
    end
  end

  initial begin : run_latency
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_read_burst();
      test_finished = 1;
    end
  end

  initial begin : run_registers
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1;
    end
  end

  initial begin : run_ecc
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1;
    end
  end

  initial begin : run_scrub
    wait (test_started);
    if (test_name == "scrub") begin
      test_scrub();
      test_finished = 1;
    end
  end

  initial begin : run_skew
    wait (test_started);
    if (test_name == "skew") begin
      test_skew();
      test_rejoin();
      test_finished = 1;
    end
  end

  initial begin : run_frames
    wait (test_started);
    if (test_name == "frames") begin
      test_frames();
      test_finished = 1;
    end
  end

  initial begin : run_resets
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_mbist_abort();
      test_finished = 1;
    end
  end

  initial begin : run_mbist_traffic
    wait (test_started);
    if (test_name == "mbist_traffic") begin
      test_mbist_traffic();
      test_finished = 1;
    end
  end

  initial begin : run_idle
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1;
    end
  end

  initial begin : run_ordering
    wait (test_started);
    if (test_name == "ordering") begin
      test_ordering();
      test_finished = 1;
    end
  end

  initial begin : run_rejoin
    wait (test_started);
    if (test_name == "rejoin") begin
      test_rejoin();
      test_finished = 1;
    end
  end

  // ==========================================================================
  // MBIST through the TAP, and the power workload
  // ==========================================================================
  task automatic test_mbist();
    int     cycles;
    int     first;
    power_on();
    mem_write(16'h0123, 32'hDEAD_BEEF);
    mem_write(16'h07FF, 32'h1234_5678);
    mem_read(16'h0123);
    mem_read(16'h07FF);
    wait_quiet();

    mbist_start(0, 0, 0);
    first = answer(read_frame(16'h0123), RSP_CLEAN, 32'h0);
    push_all(first);
    mbist_finish(0, 0, 0, cycles);
    $display("FIGURE mbist_core_cycles %0d", cycles);
    wait_quiet();
    for (int copy = 0; copy < 3; copy++) begin
      if (start_on(copy, first) != port_a.ready_rise_cycle) fail("read after MBIST did not start in the first ready cycle");
    end

    mem_read(16'h07FF);
    mem_read(16'h0000);
    mem_read(16'(random_range(0, WORDS - 1)));
    mem_write(16'h0400, 32'hCAFE_F00D);
    mem_read(16'h0400);
    wait_quiet();
    status_check("after MBIST");
  endtask

  // ==========================================================================
  // Streaming at full link rate, scrubber at its fastest
  // ==========================================================================
  task automatic test_stream();
    logic [15:0] written [$];
    bit          seen [WORDS];
    logic [15:0] address;
    logic [31:0] data;
    int          since_read;
    int          holdoff_start;
    int          holdoff;

    power_on();
    mbist_init();
    reg_write(REG_EINJ_DATA, 32'h0000_0300);
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_quiet();
    for (int a = 0; a < WORDS; a++) seen[a] = 0;
    irq_must_stay_low = 1;
    allow_status_bit(ST_CORRECTED);
    holdoff_start = holdoff_total();
    $display("FIGURE stream_start_ns %0.0f", $realtime);

    since_read = 0;
    for (int i = 0; i < STREAM_WRITES; i++) begin
      data = random_word();
      if (random_range(0, 1) == 0) address = 16'(8 * random_range(0, 63));
      else address = 16'(random_range(0, WORDS - 1));

      // an injected word for the scrubber to correct, a back-to-back partial and full write, a
      // partial write, or a plain full write
      if (i % 24 == 5) begin
        reg_write(REG_EINJ_CHECK, {1'b1, 15'h0, random_range(0, 1) == 0 ? 16'h0000 : 16'h0050});
        mem_write(address, data);
      end else if (i % 16 == 9 && written.size() > 0) begin
        address = written[random_range(0, written.size() - 1)];
        mem_write(address, data, partial_enables());
        mem_write(address, random_word());
      end else if (random_range(0, 5) == 0 && written.size() > 0) begin
        address = written[random_range(0, written.size() - 1)];
        mem_write(address, data, partial_enables());
      end else begin
        mem_write(address, data);
      end
      if (!seen[address]) begin
        seen[address] = 1;
        written.push_back(address);
      end

      since_read++;
      if (since_read == 3) begin
        mem_read(written[random_range(0, written.size() - 1)]);
        since_read = 0;
      end
      while (port_a.queued() > 12) @(posedge port_clk);
    end

    // every written word back
    foreach (written[i]) begin
      mem_read(written[i]);
      while (port_a.queued() > 4) @(posedge port_clk);
    end
    wait_quiet();
    holdoff = holdoff_total() - holdoff_start;
    $display("FIGURE holdoff_cycles %0d", holdoff);
    $display("FIGURE stream_end_ns %0.0f", $realtime);
    if (holdoff != 0) fail($sformatf("ports were held off for %0d port cycles", holdoff));

    irq_must_stay_low = 0;
    reg_write(REG_CTRL, 32'h0000_0000);
    wait_quiet();
    status_check("after the stream");
  endtask

  // ==========================================================================
  // Read latency over the CDC phase
  // ==========================================================================
  task automatic test_latency();
    logic [15:0] words [$];
    real         periods [4];
    int          worst;
    int          frame;

    periods[0] = 25.2;
    periods[1] = 24.8;
    periods[2] = 25.1;
    periods[3] = 24.9;
    power_on();
    for (int i = 0; i < 24; i++) begin
      words.push_back(16'(random_range(0, WORDS - 1)));
      mem_write(words[i], random_word());
    end
    wait_quiet();
    wait_cycles(20);
    clear_latency();

    foreach (periods[p]) begin
      port_period_set = periods[p];
      wait_cycles(3);
      for (int r = 0; r < LATENCY_READS; r++) begin
        frame = memory_read_frame(words[random_range(0, words.size() - 1)]);
        push_all(frame);
        wait_quiet();
        wait_cycles(random_range(1, 5));
      end
    end
    port_period_set = 25.0;
    worst = worst_latency();
    note($sformatf("read latency from %0d to %0d port cycles over %0d reads", best_latency(), worst, 4 * LATENCY_READS));
    $display("FIGURE read_latency_port_cycles %0d", worst);
    if (worst > 12) fail($sformatf("read latency %0d port cycles, over 12", worst));
    status_check("after the latency sweep");
  endtask

  // ==========================================================================
  // Register map, TAP and err_irq
  // ==========================================================================
  task automatic tap_bypass_check(logic [3:0] instruction);
    logic [31:0] captured;
    logic [7:0]  pattern;
    pattern = 8'(random_word());
    tap_instruction(instruction);
    tap_data({24'h0, pattern}, 9, captured);
    check_equal($sformatf("BYPASS scan with IR %04b", instruction), {23'h0, captured[8:0]}, {23'h0, pattern, 1'b0});
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] captured;
    logic [15:0] unmapped [9];
    logic [15:0] read_only [8];
    int          uncorrectable;

    power_on();

    // TAP
    tap_data(32'hA5A5_5A5A, 32, captured);
    check_equal("IDCODE after trst_n", captured, IDCODE_VALUE);
    tap_instruction(IR_IDCODE);
    tap_data(32'h0, 32, captured);
    check_equal("IDCODE", captured, IDCODE_VALUE);
    tap_bypass_check(IR_BYPASS);
    for (int code = 0; code < 16; code++) begin
      if (code inside {1, 8, 9, 10, 15}) continue;
      tap_bypass_check(4'(code));
    end
    tap_scan(1, {28'h0, IR_IDCODE}, 4, captured, 1);
    check_equal("IR capture through Pause-IR", captured, {28'h0, IR_CAPTURE});
    tap_scan(0, 32'h0, 32, captured, 13);
    check_equal("IDCODE through Pause-DR", captured, IDCODE_VALUE);
    tap_scan(1, {28'h0, IR_BYPASS}, 4, captured, 2);
    tap_scan(0, 32'h0000_00A5, 9, captured, 4);
    check_equal("BYPASS through Pause-DR", {23'h0, captured[8:0]}, {23'h0, 8'hA5, 1'b0});
    tap.reset_by_tms();
    tap_data(32'hFFFF_FFFF, 32, captured);
    check_equal("IDCODE after Test-Logic-Reset", captured, IDCODE_VALUE);
    mbist_status(captured);
    check_equal("MBIST_STATUS before any run", captured & MBIST_STATUS_FLAGS, 32'h0);

    // reset values
    registers_check("after reset");
    reg_check(REG_STATUS, 32'h0, "STATUS after reset");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after reset");
    statistics_check("after reset");
    reg_check(REG_RESYNC_A, 32'h0, "RESYNC_A");
    reg_check(REG_RESYNC_B, 32'h0, "RESYNC_B");
    reg_check(REG_RESYNC_C, 32'h0, "RESYNC_C");
    unmapped = '{16'h8007, 16'h800E, 16'h800F, 16'h8023, 16'h803F, 16'h8040, 16'hFFFF, 16'hC000, 16'hC001};
    foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, $sformatf("unmapped register %04h", unmapped[i]));
    if (err_irq !== 1'b0) fail("err_irq high after reset");

    // MBIST leaves registers alone
    reg_write(REG_INTERVAL, 32'h0000_4321);
    mbist_init();
    registers_check("after MBIST");

    // read-write fields and byte enables
    reg_write(REG_CTRL, 32'h0000_0051, 4'b0000);
    reg_write(REG_CTRL, 32'h0000_0050, 4'b0010);
    registers_check("after CTRL writes with byte 0 off");
    reg_write(REG_CTRL, 32'h0000_0051, 4'b0001);
    reg_write(REG_CTRL, 32'h0000_00A0, 4'b1111);
    reg_write(REG_INTERVAL, 32'h0000_ABCD, 4'b0010);
    reg_write(REG_INTERVAL, 32'h0000_00EF, 4'b0001);
    registers_check("after CTRL and INTERVAL writes");
    for (int i = 0; i < 10; i++) begin
      logic [6:0] limit;
      limit = (i < 8) ? 7'(i * 17) : (i == 8 ? 7'd121 : 7'd9);
      reg_write(REG_SKEW, {25'h0, limit}, 4'b0001);
      reg_check(REG_SKEW, clamp_skew(limit), $sformatf("SKEW after writing %0d", limit));
    end
    reg_write(REG_SKEW, 32'd40, 4'b1110);
    reg_write(REG_SKEW, 32'd8, 4'b0000);
    reg_check(REG_SKEW, reg_skew, "SKEW after writes with byte 0 off");
    reg_write(REG_SKEW, 32'd120);
    reg_write(REG_IRQ_EN, 32'h000F_03FF & random_word(), 4'b1111);
    reg_write(REG_IRQ_EN, 32'h000F_03FF, 4'b0010);
    reg_write(REG_EINJ_DATA, random_word(), 4'b1111);
    reg_write(REG_EINJ_DATA, random_word(), 4'b0101);
    reg_write(REG_EINJ_DATA, random_word(), 4'b1010);
    reg_write(REG_EINJ_CHECK, 32'h0000_ABCD);
    reg_write(REG_EINJ_CHECK, 32'h8000_1234, 4'b1000);
    registers_check("after field writes");
    reg_write(REG_EINJ_CHECK, 32'h0000_0000, 4'b1000);
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    reg_write(REG_EINJ_DATA, 32'h0);

    // read-only, unmapped, aliased and resync writes change nothing
    read_only = '{REG_ID, REG_VOTE_STATE, REG_CNT_CORRECTED, REG_CNT_UNCORRECTABLE, REG_CNT_REPEAT, REG_LOG_STATE, REG_LOG0, 16'h801F};
    foreach (read_only[i]) push_all(write_frame(read_only[i], random_word(), 4'b1111));
    foreach (unmapped[i]) push_all(write_frame(unmapped[i], random_word(), 4'b1111));
    for (int copy = 0; copy < 3; copy++) push_all(write_frame(REG_RESYNC_A + 16'(copy), random_word(), 4'b1111));
    registers_check("after writes to read-only and unmapped addresses");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after resync writes");
    statistics_check("after writes to read-only registers");
    foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, $sformatf("unmapped register %04h after a write", unmapped[i]));
    status_check("after register writes");

    // error injection arms for the next four-byte memory write only
    mem_write(16'h0052, 32'h1111_1111);
    wait_quiet();
    reg_write(REG_EINJ_DATA, 32'h0000_0010);
    reg_write(REG_EINJ_CHECK, 32'h8000_0000);
    mem_write(16'h0052, 32'h0000_00FF, 4'b0001);
    mem_write(16'h0052, 32'h0000_0000, 4'b0000);
    reg_write(REG_CTRL, 32'h0000_00F0);
    reg_check(REG_EINJ_CHECK, 32'h8000_0000, "EINJ_CHECK after partial and empty writes");
    mem_write(16'h0053, 32'h2468_ACE0);
    reg_check(REG_EINJ_CHECK, 32'h0000_0000, "EINJ_CHECK after a full write");
    mem_read(16'h0053);
    mem_read(16'h0053);
    mem_read(16'h0052);
    wait_quiet();
    status_check("after a corrected read");

    // uncorrectable word, aborted byte write, empty write
    uncorrectable = -1;
    for (int i = 0; i < vector_count && uncorrectable < 0; i++) begin
      if (vector_status(i) == RSP_UNCORRECTABLE) uncorrectable = i;
    end
    inject_write(16'h0060, vector_data(uncorrectable), vector_mask(uncorrectable));
    mem_write(16'h0060, 32'h0000_0000, 4'b0000);
    wait_quiet();
    status_check("after an empty write to an uncorrectable word");
    mem_read(16'h0060);
    mem_write(16'h0060, 32'h0000_5500, 4'b0010);
    mem_read(16'h0060);
    wait_quiet();
    status_check("after an aborted byte write");
    if (err_irq !== 1'b1) fail("err_irq low after an uncorrectable read");

    // a stray frame on one copy
    push(0, write_frame(16'h0070, 32'hBAD0_BAD0, 4'b1111));
    wait_quiet();
    wait_cycles(SKEW_RESET + 40);
    expect_status_bit(ST_DISAGREE + 0);
    expect_status_bit(ST_VOTE_FAIL);
    mem_write(16'h0071, 32'h0000_0071);
    mem_read(16'h0071);
    wait_quiet();
    status_check("after a stray frame");

    // interval end
    reg_write(REG_INTERVAL, 32'h0);
    wait_quiet();
    for (int poll = 0; poll < 12; poll++) begin
      wait_cycles(300);
      reg_read(REG_STATUS, value);
      if (value[ST_INTERVAL]) break;
    end
    if (!value[ST_INTERVAL]) fail("STATUS.INTERVAL not set within 3600 port cycles of INTERVAL 0");
    reg_write(REG_INTERVAL, 32'h0000_FFFF);
    wait_cycles(1400);
    expect_status_bit(ST_INTERVAL);
    status_check("after an interval");

    // write one to clear, by byte
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'b0000);
    status_check("after clearing nothing");
    reg_write(REG_STATUS, 32'h0000_0001, 4'b0001);
    status_check("after clearing DISAGREE A");
    reg_write(REG_STATUS, 32'h0000_0000, 4'b1111);
    status_check("after writing zeros");
    for (int b = 0; b < 20; b++) begin
      if (!status_expected[b]) continue;
      reg_write(REG_IRQ_EN, 32'(1 << b));
      status_check($sformatf("with IRQ_EN bit %0d", b));
    end
    reg_write(REG_IRQ_EN, 32'h0);
    status_check("with IRQ_EN 0");
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    reg_write(REG_STATUS, 32'h00FF_0000, 4'b0100);
    status_check("after clearing the memory bits");
    reg_write(REG_STATUS, 32'h0000_0200, 4'b0010);
    status_check("after clearing VOTE_FAIL");
    if (err_irq !== 1'b0) fail("err_irq high with STATUS clear");

    // memory aliases, read command low bits
    mem_write(16'h0805, 32'h5A5A_0805);
    mem_read(16'h0005);
    mem_read(16'h7805);
    wait_quiet();
    begin
      int frame;
      frame = memory_read_frame(16'h0005);
      frames[frame].bytes[0] = 8'h4F;
      push_all(frame);
    end
    wait_quiet();
    status_check("at the end");
  endtask

  // ==========================================================================
  // Codec through the chip: injected errors, RMW, ordering of writes to one word
  // ==========================================================================
  task automatic inject_write(logic [15:0] address, logic [31:0] data, logic [47:0] mask);
    reg_write(REG_EINJ_DATA, mask[31:0]);
    reg_write(REG_EINJ_CHECK, {1'b1, 15'h0, mask[47:32]});
    mem_write(address, data);
  endtask

  // one or two symbols at distinct random positions
  function automatic logic [47:0] correctable_mask(int symbols);
    int first;
    int second;
    first  = random_range(0, 11);
    second = (first + random_range(1, 11)) % 12;
    return symbol_error(first, 4'(random_range(1, 15))) ^ (symbols > 1 ? symbol_error(second, 4'(random_range(1, 15))) : 48'h0);
  endfunction

  // three symbols that the decoder reports uncorrectable, from the reference vectors
  function automatic logic [47:0] triple_mask();
    for (int i = 0; i < vector_count; i++) begin
      if (symbol_count(vector_mask(i)) == 3 && vector_status(i) == RSP_UNCORRECTABLE) return vector_mask(i);
    end
    fail("no uncorrectable three-symbol vector");
    return 48'h0;
  endfunction

  function automatic int symbol_count(logic [47:0] mask);
    int count;
    count = 0;
    for (int s = 0; s < 12; s++) count += (mask[4*s +: 4] != 0) ? 1 : 0;
    return count;
  endfunction

  task automatic test_ecc();
    int          picked [$];
    int          quota [13];
    int          want;
    int          uncorrectable;
    logic [15:0] address;
    logic [31:0] value;

    power_on();

    // vectors by symbol count and outcome: index 0..4 for 0, 1, 2, 3 and more symbols, plus 5 for
    // three symbols that the decoder takes for two
    for (int s = 0; s < 13; s++) quota[s] = 0;
    for (int i = 0; i < vector_count; i++) begin
      int count;
      int group;
      count = symbol_count(vector_mask(i));
      group = (count > 4) ? 4 : count;
      if (count == 3 && vector_status(i) == RSP_CORRECTED) group = 5;
      want = (group == 0) ? 3 : (group == 1) ? 14 : (group == 2) ? 10 : (group == 3) ? 8 : (group == 5) ? 4 : 4;
      if (quota[group] < want && random_range(0, 3) == 0) begin
        picked.push_back(i);
        quota[group]++;
      end
    end
    for (int k = 0; k < picked.size(); k++) begin
      int i;
      decode_t predicted;
      i = picked[k];
      address = 16'h0400 + 16'(k * 37 % 1024);
      inject_write(address, vector_data(i), vector_mask(i));
      predicted = memory_read(address);
      if (decode_status(predicted.kind) !== vector_status(i) || predicted.data !== vector_result(i)) fail($sformatf("model and vector %0d differ", i));
      mem_read(address);
      if (k % 6 == 0) reg_check(REG_EINJ_CHECK, reg_einj_check, "EINJ_CHECK after an injected write");
    end
    wait_quiet();
    status_check("after injected reads");
    note($sformatf("%0d injected words read", picked.size()));

    // host reads leave a corrected word as it is
    address = 16'h0400;
    for (int k = 0; k < picked.size(); k++) begin
      if (vector_status(picked[k]) == RSP_CORRECTED) begin
        address = 16'h0400 + 16'(k * 37 % 1024);
        break;
      end
    end
    mem_read(address);
    mem_read(address);
    wait_quiet();

    // byte write to a three-symbol word writes nothing
    uncorrectable = -1;
    for (int i = 0; i < vector_count && uncorrectable < 0; i++) begin
      if (symbol_count(vector_mask(i)) == 3 && vector_status(i) == RSP_UNCORRECTABLE) uncorrectable = i;
    end
    status_clear();
    inject_write(16'h0040, vector_data(uncorrectable), vector_mask(uncorrectable));
    mem_write(16'h0040, 32'h0000_7700, 4'b0010);
    wait_quiet();
    status_check("after a byte write to an uncorrectable word");
    if (!status_expected[ST_RMW_ABORT] || err_irq !== 1'b1) fail("RMW_ABORT or err_irq missing after an aborted byte write");
    mem_read(16'h0040);
    mem_write(16'h0040, 32'h0000_0000, 4'b0000);
    wait_quiet();
    status_clear();
    mem_write(16'h0040, 32'h4040_4040);
    mem_read(16'h0040);
    mem_write(16'h0040, 32'h0000_0011, 4'b0001);
    mem_read(16'h0040);
    wait_quiet();
    status_check("after rewriting the word");

    // byte writes to corrected words merge into the corrected data
    for (int k = 0; k < 8; k++) begin
      address = 16'h0200 + 16'(k * 5);
      inject_write(address, random_word(), symbol_error(random_range(0, 11), 4'(random_range(1, 15))));
      mem_write(address, random_word(), partial_enables());
      mem_read(address);
    end
    wait_quiet();
    status_check("after byte writes to corrected words");

    // back-to-back writes and reads of one word
    fill_words(16'h0300, 16);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 16; k++) begin
        address = 16'h0300 + 16'(k);
        case ((k + round) % 6)
          0: begin
            mem_write(address, random_word(), partial_enables());
            mem_write(address, random_word());
          end
          1: begin
            mem_write(address, random_word());
            mem_write(address, random_word(), partial_enables());
          end
          2: begin
            mem_write(address, random_word(), 4'b0011);
            mem_write(address, random_word(), 4'b1100);
          end
          3: begin
            mem_write(address, random_word(), partial_enables());
          end
          4: begin
            mem_write(address, random_word(), partial_enables());
            mem_write(address, random_word(), partial_enables());
            mem_write(address, random_word());
          end
          default: begin
            mem_write(address, random_word());
          end
        endcase
        mem_read(address);
      end
    end
    wait_quiet();
    check_words(16'h0300, 16);
    status_clear();
    wait_quiet();
    status_check("at the end");
  endtask

  // ==========================================================================
  // Scrubber statistics, log, idle events, and what a port or core reset keeps
  // ==========================================================================
  int     interval_corrected     = 0;
  int     interval_uncorrectable = 0;
  int     interval_repeat        = 0;
  int     last_corrected         = 0;
  int     last_uncorrectable     = 0;
  int     last_repeat            = 0;
  longint last_end_cycle         = -1;

  // Collects one interval's counts right after its end, seen on err_irq with only INTERVAL
  // enabled; an interval is far longer than these four register accesses. Two ends seen while
  // the bench was waiting lie a whole number of intervals apart, to within a port cycle.
  task automatic collect_interval(output bit seen, input int limit);
    logic [31:0] corrected, uncorrectable, repeated;
    int          waited;
    longint      period;
    longint      offset;
    seen = 0;
    waited = 0;
    while (err_irq !== 1'b1) begin
      @(posedge port_clk);
      waited++;
      if (waited > limit) return;
    end
    seen = 1;
    period = (longint'(reg_interval[15:0]) + 1) * 4096;
    if (waited > 0 && last_end_cycle >= 0) begin
      offset = (core_cycle - last_end_cycle) % period;
      if (offset > 6 && offset < period - 6) fail($sformatf("interval ends %0d core cycles apart, not a multiple of %0d", core_cycle - last_end_cycle, period));
    end
    last_end_cycle = (waited > 0) ? core_cycle : -1;
    reg_read(REG_CNT_CORRECTED, corrected);
    reg_read(REG_CNT_UNCORRECTABLE, uncorrectable);
    reg_read(REG_CNT_REPEAT, repeated);
    reg_write(REG_STATUS, 32'(1 << ST_INTERVAL));
    wait_quiet();
    interval_corrected     += int'(corrected);
    interval_uncorrectable += int'(uncorrectable);
    interval_repeat        += int'(repeated);
    last_corrected          = int'(corrected);
    last_uncorrectable      = int'(uncorrectable);
    last_repeat             = int'(repeated);
    for (waited = 0; err_irq === 1'b1 && waited < 20; waited++) @(posedge port_clk);
    if (err_irq === 1'b1) fail("err_irq stayed high after STATUS.INTERVAL was cleared");
  endtask

  // the scrubber's pass over words 0..last, in the model
  function automatic void scrub_model_pass(int first, int last);
    for (int a = first; a <= last; a++) void'(scrub_visit(a));
  endfunction

  task automatic test_scrub();
    longint      first_correction;
    logic [47:0] triple;
    bit          seen;
    int          guard;
    int          start_corrected;
    logic [31:0] value;
    logic [31:0] kept [4];

    power_on();
    mbist_init();
    triple = 48'h0;
    for (int i = 0; i < vector_count; i++) begin
      if (symbol_count(vector_mask(i)) == 3 && vector_status(i) == RSP_UNCORRECTABLE) triple = vector_mask(i);
    end

    // first pass: 18 corrected words overflow the log, 3 uncorrectable ones
    for (int a = 0; a < 18; a++) inject_write(16'(a), random_word(), correctable_mask(a % 3 == 0 ? 2 : 1));
    for (int a = 20; a < 23; a++) inject_write(16'(a), random_word(), triple);
    inject_write(16'h0400, random_word(), correctable_mask(1));
    inject_write(16'h07FF, random_word(), correctable_mask(2));
    reg_write(REG_INTERVAL, 32'h0);
    reg_write(REG_IRQ_EN, 32'(1 << ST_INTERVAL));
    status_clear();
    wait_quiet();
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_quiet();
    scrub_model_pass(0, 22);
    allow_status_bit(ST_CORRECTED);
    allow_status_bit(ST_UNCORRECTABLE);
    allow_status_bit(ST_INTERVAL);
    for (guard = 0; guard < 4 && interval_corrected + interval_uncorrectable < 21; guard++) begin
      collect_interval(seen, 3000);
      if (!seen) fail("no interval end within 3000 port cycles");
    end
    collect_interval(seen, 3000);
    check_equal("corrected scrub reads, first pass", 32'(interval_corrected), 32'(count_corrected));
    check_equal("uncorrectable scrub reads, first pass", 32'(interval_uncorrectable), 32'(count_uncorrectable));
    check_equal("repeat scrub reads, first pass", 32'(interval_repeat), 32'd0);
    reg_check(REG_LOG_STATE, log_state_value(), "LOG_STATE after the first pass");
    for (int i = 0; i < LOG_SLOTS; i++) reg_check(REG_LOG0 + 16'(i), log_slot_value(i), $sformatf("LOG%0d after the first pass", i));
    for (int a = 0; a < 23; a++) if (a < 18 || a >= 20) mem_read(16'(a));
    wait_quiet();

    // second pass over words 0, 2, 5 and 30 with new errors, after the rest of the first
    scrub_model_pass(23, WORDS - 1);
    inject_write(16'd2, random_word(), symbol_error(4, 4'h3));
    inject_write(16'd5, random_word(), symbol_error(9, 4'hC));
    inject_write(16'd0, random_word(), symbol_error(0, 4'h1));
    inject_write(16'd30, random_word(), symbol_error(11, 4'h8) ^ symbol_error(2, 4'h2));
    wait_quiet();
    start_corrected = count_corrected;
    scrub_model_pass(0, 30);
    for (guard = 0; guard < 14 && interval_corrected < count_corrected; guard++) begin
      collect_interval(seen, 3000);
      if (!seen) fail("no interval end within 3000 port cycles");
    end
    reg_write(REG_CTRL, 32'h0000_0000);
    wait_quiet();
    collect_interval(seen, 3000);
    collect_interval(seen, 3000);
    check_equal("corrected scrub reads, two passes", 32'(interval_corrected), 32'(count_corrected));
    check_equal("uncorrectable scrub reads, two passes", 32'(interval_uncorrectable), 32'(count_uncorrectable));
    check_equal("repeat scrub reads, two passes", 32'(interval_repeat), 32'(count_repeat));
    check_equal("corrected in the last interval with the scrubber off", 32'(last_corrected), 32'd0);
    check_equal("uncorrectable in the last interval with the scrubber off", 32'(last_uncorrectable), 32'd0);
    reg_check(REG_LOG_STATE, log_state_value(), "LOG_STATE after the second pass");
    for (int i = 0; i < LOG_SLOTS; i++) reg_check(REG_LOG0 + 16'(i), log_slot_value(i), $sformatf("LOG%0d after the second pass", i));
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    wait_quiet();
    status_check("after two passes");

    // core reset clears statistics, log and registers, keeps memory
    core_reset_cycle(16'h0100, "core reset after scrubbing");
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    registers_reset();
    scrub_reset();
    registers_check("after a core reset");
    statistics_check("after a core reset");
    status_check("after a core reset");
    for (int a = 0; a < 23; a++) if (a < 18 || a >= 20) mem_read(16'(a));
    wait_quiet();

    // idle: a scrub correction, the interval end that latches it and a voter event each reach
    // STATUS and err_irq with no other traffic to open the core clock; words 3 and 11 are
    // corrected 8 steps of 32 core cycles apart at rate 1
    inject_write(16'd3, random_word(), correctable_mask(1));
    inject_write(16'd11, random_word(), correctable_mask(2));
    reg_write(REG_INTERVAL, 32'h0);
    reg_write(REG_IRQ_EN, 32'(1 << ST_CORRECTED));
    status_clear();
    reg_write(REG_CTRL, 32'h0000_0011);
    wait_quiet();
    void'(scrub_visit(3));
    void'(scrub_visit(11));
    for (guard = 0; err_irq !== 1'b1 && guard < 200; guard++) @(posedge port_clk);
    if (err_irq !== 1'b1) fail("err_irq did not rise for a scrub correction while idle");
    first_correction = core_cycle;
    reg_write(REG_STATUS, 32'(1 << ST_CORRECTED));
    wait_quiet();
    for (guard = 0; err_irq === 1'b1 && guard < 40; guard++) @(posedge port_clk);
    for (guard = 0; err_irq !== 1'b1 && guard < 200; guard++) @(posedge port_clk);
    if (err_irq !== 1'b1 || core_cycle - first_correction < 250 || core_cycle - first_correction > 262) begin
      fail($sformatf("words 3 and 11 corrected %0d core cycles apart at scrub rate 1, expected 256", core_cycle - first_correction));
    end

    // The interval that latched word 3 may already have ended, so its INTERVAL flag is kept.
    reg_write(REG_IRQ_EN, 32'(1 << ST_INTERVAL));
    reg_write(REG_STATUS, 32'(1 << ST_CORRECTED));
    wait_quiet();
    interval_corrected = 0;
    last_end_cycle = -1;
    for (guard = 0; guard < 3 && interval_corrected < 2; guard++) begin
      collect_interval(seen, 1500);
      if (!seen) fail("no interval end while idle");
    end
    check_equal("corrected scrub reads counted while idle", 32'(interval_corrected), 32'd2);

    // a port reset right after that interval keeps its counts, the log, registers and STATUS
    reg_read(REG_STATUS, kept[0]);
    kept[1] = 32'(last_corrected);
    kept[2] = 32'(last_uncorrectable);
    kept[3] = 32'(last_repeat);
    port_reset_cycle(16'h0101, "port reset after scrubbing");
    reg_read(REG_STATUS, value);
    if (!value[ST_INTERVAL]) begin
      reg_check(REG_CNT_CORRECTED, kept[1], "CNT_CORRECTED across a port reset");
      reg_check(REG_CNT_UNCORRECTABLE, kept[2], "CNT_UNCORRECTABLE across a port reset");
      reg_check(REG_CNT_REPEAT, kept[3], "CNT_REPEAT across a port reset");
    end else begin
      note("an interval ended during the port reset, counts not compared");
    end
    check_equal("STATUS across a port reset", value & ~32'(1 << ST_INTERVAL), kept[0] & ~32'(1 << ST_INTERVAL));
    reg_check(REG_LOG_STATE, log_state_value(), "LOG_STATE across a port reset");
    for (int i = 0; i < LOG_SLOTS; i++) reg_check(REG_LOG0 + 16'(i), log_slot_value(i), $sformatf("LOG%0d across a port reset", i));
    registers_check("across a port reset");

    // a stray frame while idle
    reg_write(REG_CTRL, 32'h0000_0000);
    reg_write(REG_IRQ_EN, 32'(1 << ST_VOTE_FAIL));
    wait_quiet();
    push(1, write_frame(16'h0100, 32'h0BAD_0BAD, 4'b1111));
    for (guard = 0; err_irq !== 1'b1 && guard < SKEW_RESET + 60; guard++) @(posedge port_clk);
    if (err_irq !== 1'b1) fail("err_irq did not rise for a stray frame while idle");
    // an interval of (1 + 1) * 4096 core cycles
    reg_write(REG_INTERVAL, 32'h1);
    reg_write(REG_IRQ_EN, 32'(1 << ST_INTERVAL));
    reg_write(REG_STATUS, 32'(1 << ST_INTERVAL));
    wait_quiet();
    last_end_cycle = -1;
    for (int i = 0; i < 3; i++) begin
      collect_interval(seen, 3000);
      if (!seen) fail("no interval end with INTERVAL 1");
    end
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    wait_quiet();
    status_maybe = STATUS_MASK;
    status_check("at the end");
  endtask

  // ==========================================================================
  // Skew between copies, late and dead copies, resync, strays, dropped reads
  // ==========================================================================
  localparam int SKEW_TEST = 40;

  // Writes to count words from base, spaced by spacing, with per-frame offsets for B and C (or for
  // the two copies after the leader, with lagging in C's place). An offset below zero means that
  // copy does not send the frame. The model learns every write.
  task automatic skewed_writes(logic [15:0] base, int count, int spacing, int offset_b [], int offset_c [], int lagging = 2);
    int          frame;
    longint      start;
    logic [31:0] data;
    timing_base(start);
    for (int i = 0; i < count; i++) begin
      data  = random_word();
      frame = write_frame(base + 16'(i), data, 4'b1111);
      model_write(base + 16'(i), data, 4'b1111);
      push((lagging + 1) % 3, frame, start + longint'(i * spacing));
      if (offset_b[i] >= 0) push((lagging + 2) % 3, frame, start + longint'(i * spacing + offset_b[i]));
      if (offset_c[i] >= 0) push(lagging, frame, start + longint'(i * spacing + offset_c[i]));
    end
    wait_quiet();
    wait_cycles(SKEW_TEST + 20);
  endtask

  // reads of count words from base on the copies in active only; the others send nothing
  task automatic reads_on(logic [15:0] base, int count, logic [2:0] active);
    int     frame;
    for (int i = 0; i < count; i++) begin
      frame = memory_read_frame(base + 16'(i));
      for (int copy = 0; copy < 3; copy++) if (active[copy]) push(copy, frame);
    end
    wait_quiet();
  endtask

  // Two writes in a row where copy x sends other data: x disagrees twice and fails.
  task automatic fail_copy(int x, logic [15:0] address);
    int good, bad;
    for (int i = 0; i < 2; i++) begin
      good = write_frame(address + 16'(i), random_word(), 4'b1111);
      bad  = copy_of(good);
      frames[bad].bytes[3] = ~frames[bad].bytes[3];
      void'(send_position('{x == 0 ? bad : good, x == 1 ? bad : good, x == 2 ? bad : good}));
    end
    wait_quiet();
    wait_cycles(20);
    expect_status_bit(ST_FAILED + x);
    copies_failed[x] = 1;
    reg_check(REG_VOTE_STATE, 32'(1 << x), $sformatf("VOTE_STATE after copy %0d failed", x));
  endtask

  task automatic resync_in_step(int x, logic [15:0] address, string what);
    int read;
    push_all(write_frame(REG_RESYNC_A + 16'(x), random_word(), 4'b1111));
    copies_failed[x] = 0;
    read = memory_read_frame(address);
    push_all(read);
    wait_quiet();
    for (int copy = 0; copy < 3; copy++) begin
      if (has_response(copy, read) && response_on(copy, read).latency > 16) begin
        fail($sformatf("read right after resync answered after %0d port cycles on copy %0d (%s)", response_on(copy, read).latency, copy, what));
      end
    end
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE after resync ", what});
  endtask

  // An upset on copy x that the other two outvote; it shows both others take part.
  task automatic outvote(int x, logic [15:0] address);
    int good, bad;
    good = write_frame(address, random_word(), 4'b1111);
    bad  = copy_of(good);
    frames[bad].bytes[5] = frames[bad].bytes[5] ^ 8'h10;
    void'(send_position('{x == 0 ? bad : good, x == 1 ? bad : good, x == 2 ? bad : good}));
    push_all(write_frame(address + 16'h1, 32'h0, 4'b0000));
    mem_read(address);
    wait_quiet();
  endtask

  task automatic test_skew();
    vote_t       vote;
    int          different [3];
    int          offset_b [];
    int          offset_c [];
    int          frame;
    int          read;
    longint      start;
    logic [31:0] data;

    power_on();
    reg_write(REG_SKEW, SKEW_TEST);
    fill_words(16'h0500, 8);

    // skew growing in steps and shrinking again, always inside the limit
    offset_b = new[40];
    offset_c = new[40];
    for (int i = 0; i < 40; i++) begin
      offset_b[i] = (i < 20) ? 2 * (i / 2) : 2 * ((39 - i) / 2);
      offset_c[i] = (i < 20) ? ((4 * (i / 2) > 36) ? 36 : 4 * (i / 2)) : ((2 * (39 - i) > 36) ? 36 : 2 * (39 - i));
      if (offset_b[i] > 18) offset_b[i] = 18;
    end
    skewed_writes(16'h0000, 40, 10, offset_b, offset_c);
    check_words(16'h0000, 40);
    status_check("after skew inside the limit");

    // just past the limit, each copy in turn: every position is voted without the late copy, and
    // its own copy is discarded on arrival
    offset_b = new[10];
    offset_c = new[10];
    foreach (offset_c[i]) begin
      offset_b[i] = 0;
      offset_c[i] = SKEW_TEST + 4;
    end
    for (int late = 0; late < 3; late++) begin
      skewed_writes(16'h0040 + 16'(10 * late), 10, 10, offset_b, offset_c, late);
      expect_status_bit(ST_LATE + late);
      check_words(16'h0040 + 16'(10 * late), 10);
      status_check($sformatf("after copy %0d was just past the limit", late));
      reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after a late copy");
      status_clear();
    end

    // 32 behind, then a stall of 30 more, at full rate
    offset_b = new[20];
    offset_c = new[20];
    foreach (offset_c[i]) begin
      offset_b[i] = 0;
      offset_c[i] = (i < 10) ? 32 : 62;
    end
    skewed_writes(16'h0060, 20, 8, offset_b, offset_c);
    expect_status_bit(ST_LATE + 2);
    check_words(16'h0060, 20);
    status_check("after a stall past the limit");
    status_clear();

    // SKEW is acted on by the voter: 12 behind is late at 8 and in time at 120
    reg_write(REG_SKEW, 32'd8);
    offset_b = new[4];
    offset_c = new[4];
    foreach (offset_c[i]) begin
      offset_b[i] = 0;
      offset_c[i] = 12;
    end
    skewed_writes(16'h0080, 4, 16, offset_b, offset_c);
    expect_status_bit(ST_LATE + 2);
    check_words(16'h0080, 4);
    status_check("with SKEW 8 and C 12 behind");
    status_clear();
    reg_write(REG_SKEW, 32'd120);
    foreach (offset_c[i]) offset_c[i] = 100;
    skewed_writes(16'h0088, 4, 16, offset_b, offset_c);
    wait_cycles(100);
    check_words(16'h0088, 4);
    status_check("with SKEW 120 and C 100 behind");
    reg_write(REG_SKEW, SKEW_TEST);

    // a dead copy owes a request per position and fails at DEPTH
    offset_b = new[20];
    offset_c = new[20];
    foreach (offset_c[i]) begin
      offset_b[i] = 0;
      offset_c[i] = -1;
    end
    skewed_writes(16'h00A0, 20, 8, offset_b, offset_c);
    expect_status_bit(ST_LATE + 2);
    expect_status_bit(ST_FAILED + 2);
    reads_on(16'h00A0, 20, 3'b011);
    begin
      logic [31:0] value;
      frame = read_frame(REG_STATUS);
      push(0, frame);
      push(1, frame);
      wait_quiet();
      value = response_on(0, frame).data;
      if ((value & ~status_maybe) !== status_expected) fail($sformatf("STATUS after a dead copy is %08h, expected %08h", value, status_expected));
      frame = read_frame(REG_VOTE_STATE);
      push(0, frame);
      push(1, frame);
      wait_quiet();
      check_equal("VOTE_STATE after a dead copy", response_on(0, frame).data, 32'h4);
      if (err_irq !== 1'b1) fail("err_irq low after a copy failed");
      status_expected = value;
      copies_failed[2] = 1;
    end

    // resync in step, a read at once, and C takes part again
    frame = write_frame(REG_STATUS, STATUS_MASK, 4'b1111);
    push(0, frame);
    push(1, frame);
    wait_quiet();
    status_expected = 32'h0;
    resync_in_step(2, 16'h0500, "in step");
    outvote(0, 16'h00C0);
    status_check("after an in-step resync");
    status_clear();

    // B fails and runs 20 cycles behind A and C; it keeps discarding up to its own RESYNC write,
    // which arrives after the voted one, and the next frame comes after that
    fail_copy(1, 16'h00C8);
    status_check("after B failed on disagreement");
    status_clear();
    timing_base(start);
    for (int i = 0; i < 9; i++) begin
      data  = random_word();
      if (i == 2) begin
        frame = write_frame(REG_RESYNC_B, data, 4'b1111);
      end else begin
        frame = write_frame(16'h00D0 + 16'(i), data, 4'b1111);
        model_write(16'h00D0 + 16'(i), data, 4'b1111);
      end
      push(0, frame, start + ((i < 3) ? 10 * i : 30 + 10 * i));
      push(1, frame, start + ((i < 3) ? 10 * i : 30 + 10 * i) + 20);
      push(2, frame, start + ((i < 3) ? 10 * i : 30 + 10 * i));
    end
    copies_failed[1] = 0;
    wait_quiet();
    wait_cycles(SKEW_TEST);
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after a lagging resync");
    outvote(2, 16'h00DA);
    for (int i = 0; i < 9; i++) if (i != 2) mem_read(16'h00D0 + 16'(i));
    wait_quiet();
    status_check("after a lagging resync");
    status_clear();

    // a RESYNC write from the failed copy alone is dropped after the limit; A fails and rejoins
    fail_copy(0, 16'h00E0);
    push(0, write_frame(REG_RESYNC_A, 32'h0, 4'b1111));
    wait_quiet();
    wait_cycles(SKEW_TEST + 20);
    read = memory_read_frame(16'h00E0);
    push(1, read);
    push(2, read);
    push(0, answer(read_frame(16'h00E0), RSP_DROPPED, 32'h0));
    wait_quiet();
    reg_check(REG_VOTE_STATE, 32'h1, "VOTE_STATE after a lone RESYNC write");
    resync_in_step(0, 16'h0500, "after a lone RESYNC write");
    outvote(1, 16'h00E8);
    status_clear();
    wait_quiet();
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    status_check("after the resync cases");

    // each copy fails after a different number of reads has passed through its buffer, so the
    // flush finds its slots in every state; no read may be answered twice
    for (int round = 0; round < 12; round++) begin
      for (int i = 0; i < round + 2; i++) mem_read(16'h0500 + 16'(i % 8));
      wait_quiet();
      fail_copy(round % 3, 16'h00F8);
      status_check($sformatf("after copy %0d failed", round % 3));
      resync_in_step(round % 3, 16'h0500, "after a failure between reads");
      status_clear();
      wait_quiet();
      status_expected = 32'h0;
      status_maybe    = 32'h0;
    end

    // B runs 20 cycles ahead and fails while its next read waits in its buffer: the flushed read
    // is answered 0x08, and A and C vote theirs
    timing_base(start);
    for (int i = 0; i < 2; i++) begin
      int good;
      int bad;
      data  = random_word();
      good  = write_frame(16'h00F0 + 16'(i), data, 4'b1111);
      bad   = copy_of(good);
      frames[bad].bytes[4] = ~frames[bad].bytes[4];
      model_write(16'h00F0 + 16'(i), data, 4'b1111);
      push(0, good, start + 20 + 8 * i);
      push(1, bad, start + 8 * i);
      push(2, good, start + 20 + 8 * i);
    end
    read = memory_read_frame(16'h00F0);
    push(0, read, start + 36);
    push(2, read, start + 36);
    push(1, answer(read_frame(16'h00F0), RSP_DROPPED, 32'h0), start + 16);
    wait_quiet();
    wait_cycles(20);
    expect_status_bit(ST_DISAGREE + 1);
    expect_status_bit(ST_FAILED + 1);
    copies_failed[1] = 1;
    reg_check(REG_VOTE_STATE, 32'h2, "VOTE_STATE after B failed with a read queued");
    resync_in_step(1, 16'h00F1, "after B failed with a read queued");
    status_check("after B failed with a read queued");
    status_clear();

    // a stray write and a stray read each on one copy; the others owe nothing
    push(0, write_frame(16'h0500, 32'hBAD0_0001, 4'b1111));
    wait_quiet();
    wait_cycles(SKEW_TEST + 20);
    push(1, answer(read_frame(16'h0501), RSP_DROPPED, 32'h0));
    wait_quiet();
    wait_cycles(20);
    expect_status_bit(ST_DISAGREE + 0);
    expect_status_bit(ST_DISAGREE + 1);
    expect_status_bit(ST_VOTE_FAIL);
    check_words(16'h0500, 4);
    status_check("after stray frames");
    status_clear();

    // three different reads: the majority matches none, each copy gets 0x08 and none is flagged;
    // the frames are built first, because Verilator drops calls inside an array literal argument
    different[0] = read_frame(16'h0501);
    different[1] = read_frame(16'h0502);
    different[2] = read_frame(16'h0504);
    vote = send_position(different);
    if (vote.voted || vote.refused != 3'b111 || vote.disagree != 3'b000) fail("model: three different reads");
    wait_quiet();
    check_words(16'h0500, 2);
    status_check("after three different reads");
    status_clear();

    // C writes where A and B read: the read is voted, C's write is not done and C gets nothing
    different[0] = read_frame(16'h0503);
    different[1] = different[0];
    different[2] = write_frame(16'h0503, 32'hBAD0_0003, 4'b1111);
    vote = send_position(different);
    if (!vote.voted || vote.answered != 3'b011 || vote.disagree != 3'b100) fail("model: a write against two reads");
    wait_quiet();
    check_words(16'h0503, 1);
    status_check("after a write against two reads");
    status_clear();

    // a late read: A and B are answered at the limit, C's copy is discarded and answered 0x08
    timing_base(start);
    read = memory_read_frame(16'h0505);
    push(0, read, start);
    push(1, read, start);
    push(2, answer(read_frame(16'h0505), RSP_DROPPED, 32'h0), start + SKEW_TEST + 6);
    wait_quiet();
    wait_cycles(10);
    expect_status_bit(ST_LATE + 2);
    check_words(16'h0504, 4);
    status_check("after a late read");
  endtask

  // ==========================================================================
  // Frame errors on one copy, upsets on another
  // ==========================================================================
  // One position where copy x sends bytes[0..length-1] instead of the others' frame.
  task automatic malformed_on(int x, int voted, logic [15:0][7:0] bytes, int length);
    int odd;
    odd = new_frame();
    frames[odd].bytes  = bytes;
    frames[odd].length = length;
    if (frame_entry(bytes, length).valid) fail($sformatf("malformed frame of %0d bytes is well-formed", length));
    void'(send_position('{x == 0 ? odd : voted, x == 1 ? odd : voted, x == 2 ? odd : voted}));
    wait_quiet();
  endtask

  task automatic test_frames();
    int          frame;
    int          copy_frame;
    longint      start;
    logic [31:0] data [8];
    logic [15:0][7:0] bytes;
    int          x;

    power_on();
    fill_words(16'h0100, 160);

    // truncated frame on C, then an upset address on A: no copy shifts, both are outvoted
    timing_base(start);
    for (int i = 0; i < 8; i++) begin
      int odd [3];
      frame = write_frame(16'h0100 + 16'(i * 2), random_word(), 4'b1111);
      for (int copy = 0; copy < 3; copy++) odd[copy] = frame;
      if (i == 2) begin
        odd[2] = copy_of(frame);
        frames[odd[2]].length = 5;
      end
      if (i == 3) begin
        odd[0] = copy_of(frame);
        frames[odd[0]].bytes[2] = frames[odd[0]].bytes[2] ^ 8'h10;
      end
      void'(send_position(odd, 3'b111, start + longint'(10 * i)));
    end
    wait_quiet();
    check_words(16'h0100, 32);
    status_check("after a truncated frame and an upset");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after a truncated frame");
    status_clear();

    // skipped frame on C: C fails after two votes, then an upset on A is dropped, not written
    timing_base(start);
    for (int i = 0; i < 8; i++) begin
      data[i] = random_word();
      frame = write_frame(16'h0100 + 16'(i * 2), data[i], 4'b1111);
      for (int copy = 0; copy < 3; copy++) begin
        copy_frame = copy_of(frame);
        if (copy == 0 && i == 5) frames[copy_frame].bytes[2] = frames[copy_frame].bytes[2] ^ 8'h10;
        if (!(copy == 2 && i == 2)) push(copy, copy_frame, start + longint'(10 * i));
      end
      if (i != 5) model_write(16'h0100 + 16'(i * 2), data[i], 4'b1111);
    end
    wait_quiet();
    wait_cycles(20);
    expect_status_bit(ST_DISAGREE + 2);
    expect_status_bit(ST_FAILED + 2);
    expect_status_bit(ST_VOTE_FAIL);
    allow_status_bit(ST_DISAGREE + 0);
    allow_status_bit(ST_DISAGREE + 1);
    copies_failed[2] = 1;
    check_words(16'h0100, 32);
    status_check("after a skipped frame and an upset");
    reg_check(REG_VOTE_STATE, 32'h4, "VOTE_STATE after a skipped frame");
    resync_in_step(2, 16'h0100, "after a skipped frame");
    status_clear();

    // malformed frames on one copy at a time, each copy in turn, each followed by a good vote
    for (int round = 0; round < 36; round++) begin
      logic [15:0] address;
      int          variant;
      x       = round / 12;
      variant = round % 12;
      address = 16'h0140 + 16'(round);
      if (variant < 8) frame = write_frame(address, random_word(), 4'b1111);
      else frame = read_frame(address);
      bytes = frames[frame].bytes;
      for (int i = 7; i < 16; i++) bytes[i] = 8'(random_word());
      case (variant)
        0: malformed_on(x, frame, bytes, 8);
        1: malformed_on(x, frame, bytes, 6);
        2: malformed_on(x, frame, bytes, 3);
        3: begin
          bytes[0][7:6] = 2'b00;
          malformed_on(x, frame, bytes, 7);
        end
        4: begin
          bytes[0][7:6] = 2'b11;
          malformed_on(x, frame, bytes, 7);
        end
        5: begin
          bytes[0][5:4] = 2'b10;
          malformed_on(x, frame, bytes, 7);
        end
        6: malformed_on(x, frame, bytes, 1);
        7: malformed_on(x, frame, bytes, 16);
        8: malformed_on(x, frame, bytes, 4);
        9: begin
          bytes[0][5:4] = 2'b01;
          malformed_on(x, frame, bytes, 3);
        end
        10: malformed_on(x, frame, bytes, 7);
        default: begin
          bytes[0] = write_command(4'b1111);
          malformed_on(x, frame, bytes, 3);
        end
      endcase
      mem_write(address + 16'h0030, random_word());
      wait_quiet();
      status_check($sformatf("after malformed variant %0d on copy %0d", variant, x));
      status_clear();
    end
    check_words(16'h0140, 36);
    status_check("after malformed frames on single copies");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after malformed frames");
    status_clear();

    // the same malformed frame on every copy: dropped, reads answered 0x08
    frame = write_frame(16'h0120, 32'hBAD0_0120, 4'b1111);
    frames[frame].bytes[0][7:6] = 2'b11;
    void'(send_position('{frame, frame, frame}));
    mem_write(16'h0121, random_word());
    frame = read_frame(16'h0122);
    frames[frame].length = 4;
    void'(send_position('{frame, frame, frame}));
    mem_write(16'h0123, random_word());
    wait_quiet();
    check_words(16'h0120, 4);
    status_check("after malformed frames on all copies");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after malformed frames on all copies");
  endtask

  // ==========================================================================
  // Each reset alone in mid-traffic
  // ==========================================================================
  localparam logic [15:0] SETTLED_BASE = 16'h0600;

  // TAP port reset held for a while, then released with an access waiting
  task automatic port_reset_cycle(logic [15:0] first_address, string what);
    ready_fall_allowed = 1;
    domain_reset(2'b10);
    wait_ready(1'b0, 60, {"after the TAP port reset request, ", what});
    link_went_down();
    flush_all();
    hold_ready_low(30, "the port reset");
    queue_first_access(first_address);
    domain_reset(2'b00);
    wait_ready(1'b1, 120, {"after the port reset request cleared, ", what});
    ready_fall_allowed = 0;
    check_first_access(what);
  endtask

  task automatic core_reset_cycle(logic [15:0] first_address, string what);
    ready_fall_allowed = 1;
    domain_reset(2'b01);
    wait_ready(1'b0, 60, {"after the TAP core reset request, ", what});
    link_went_down();
    flush_all();
    hold_ready_low(30, "the core reset");
    queue_first_access(first_address);
    domain_reset(2'b00);
    wait_ready(1'b1, 120, {"after the core reset request cleared, ", what});
    ready_fall_allowed = 0;
    check_first_access(what);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] captured;
    logic [31:0] status_before;

    power_on();
    mbist_init();
    fill_words(SETTLED_BASE, 16);
    fill_words(16'h0200, 128);

    // state to keep or lose
    reg_write(REG_CTRL, 32'h0000_0031);
    reg_write(REG_INTERVAL, 32'h0000_0123);
    reg_write(REG_SKEW, 32'd80);
    reg_write(REG_IRQ_EN, 32'h000F_03C1);
    reg_write(REG_EINJ_DATA, 32'h00F0_000F);
    reg_write(REG_EINJ_CHECK, 32'h0000_0F00);
    outvote(0, SETTLED_BASE + 16'h10);
    status_check("before the resets");
    if (err_irq !== 1'b1) fail("err_irq low with DISAGREE A enabled");

    // port reset with copies 0, 12 and 24 cycles apart
    status_before = status_expected;
    queue_skewed_traffic(16'h0200, 24, 8, 12, 24);
    wait_cycles(100);
    port_reset_cycle(16'h0300, "port reset");
    verify_traffic("port reset");
    registers_check("after a port reset");
    check_words(SETTLED_BASE, 16);
    status_check("after a port reset");

    // the voter's SKEW went back to 120 with rdy: C 100 behind is still in time
    begin
      int offset_b [];
      int offset_c [];
      offset_b = new[3];
      offset_c = new[3];
      foreach (offset_c[i]) begin
        offset_b[i] = 0;
        offset_c[i] = 100;
      end
      skewed_writes(16'h0280, 3, 16, offset_b, offset_c);
      wait_cycles(100);
      check_words(16'h0280, 3);
      status_check("with C 100 behind after a port reset");
    end
    check_equal("STATUS across a port reset", status_expected, status_before);
    mbist_status(captured);
    check_equal("MBIST_STATUS across a port reset", captured & 32'h0040_0003, 32'h1);

    // trst_n in the middle of a scan and of port traffic; nothing but the TAP resets
    queue_traffic(16'h0220, 18, SETTLED_BASE, 16);
    wait_cycles(20);
    fork
      begin
        tap_instruction(IR_BYPASS);
        tap_data(32'hFFFF_FFFF, 32, captured);
      end
      begin
        repeat (25) @(posedge tck);
        tap.assert_trst(2);
      end
    join
    tap_data(32'h0, 32, captured);
    check_equal("IDCODE in the first scan after trst_n", captured, IDCODE_VALUE);
    wait_quiet();
    verify_traffic("trst_n", 0);
    mbist_status(captured);
    check_equal("MBIST_STATUS across trst_n", captured & 32'h0040_0003, 32'h1);
    registers_check("after trst_n");

    // trst_n clears a held port reset
    ready_fall_allowed = 1;
    domain_reset(2'b10);
    wait_ready(1'b0, 60, "after the TAP port reset request");
    link_went_down();
    flush_all();
    hold_ready_low(20, "the port reset");
    queue_first_access(16'h0301);
    tap.assert_trst(2);
    wait_ready(1'b1, 120, "after trst_n cleared DOMAIN_RESET");
    ready_fall_allowed = 0;
    check_first_access("trst_n clearing a port reset");
    registers_check("after trst_n cleared a port reset");
    status_check("after trst_n");

    // core reset with reads in flight
    // A response frame in progress may show one more byte in the first cycle of a low rdy (VMC
    // interface, Section 3), which the port agent takes as a failure, so the request lands
    // between response frames.
    queue_traffic(16'h0240, 24, SETTLED_BASE, 16);
    wait_cycles(62);
    core_reset_cycle(16'h0302, "core reset");
    registers_reset();
    scrub_reset();
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    verify_traffic("core reset");
    registers_check("after a core reset");
    reg_check(REG_VOTE_STATE, 32'h0, "VOTE_STATE after a core reset");
    statistics_check("after a core reset");
    status_check("after a core reset");
    mbist_status(captured);
    check_equal("MBIST_STATUS after a core reset", captured & MBIST_STATUS_FLAGS, 32'h0);
    check_words(SETTLED_BASE, 16);
    if (err_irq !== 1'b0) fail("err_irq high after a core reset");

    // rst_n in mid-traffic
    reg_write(REG_CTRL, 32'h0000_0021);
    reg_write(REG_SKEW, 32'd50);
    reg_write(REG_IRQ_EN, 32'h0000_0007);
    reg_write(REG_EINJ_DATA, 32'h1234_5678);
    outvote(1, SETTLED_BASE + 16'h11);
    wait_quiet();
    queue_traffic(16'h0260, 24, SETTLED_BASE, 16);
    wait_cycles(70);
    ready_fall_allowed = 1;
    @(posedge port_clk);
    #(1.0);
    rst_n = 1'b0;
    wait_cycles(1);
    if (ready_now() !== 1'b0) fail("rdy still high a cycle after rst_n fell");
    link_went_down();
    flush_all();
    wait_cycles(10);
    registers_reset();
    scrub_reset();
    status_expected = 32'h0;
    status_maybe    = 32'h0;
    queue_first_access(16'h0303);
    @(posedge port_clk);
    #(1.0);
    rst_n = 1'b1;
    begin
      longint released;
      released = port_cycle;
      wait_ready(1'b1, 41, "after rst_n in traffic");
      if (port_a.ready_rise_cycle - released > 40) fail("rdy rose later than 40 port cycles after rst_n");
    end
    ready_fall_allowed = 0;
    check_first_access("rst_n");
    verify_traffic("rst_n");
    registers_check("after rst_n");
    statistics_check("after rst_n");
    status_check("after rst_n");
    check_words(SETTLED_BASE, 16);
    check_words(16'h0200, 32);
  endtask

  // ==========================================================================
  // MBIST entry and exit under traffic, failure report
  // ==========================================================================
  task automatic test_mbist_traffic();
    int          cycles;
    logic [31:0] captured;
    int          frame;
    int          late_tags [$];
    logic [15:0] late_addresses [$];
    logic [31:0] late_data [$];
    int          macro;
    int          row;

    power_on();
    mbist_init();
    reg_write(REG_CTRL, 32'h0000_0001);
    fill_words(16'h0700, 40);
    irq_must_stay_low = 1;

    // entry in mid-traffic, a second START that must be ignored, frames on the pins throughout
    queue_traffic(16'h0740, 30, 16'h0700, 40);
    wait_cycles(50);
    mbist_start(0, 0, 0);
    flush_all();
    traffic_writes.delete();
    fork
      begin
        longint next;
        int     after_rise;
        next = port_cycle + 4;
        after_rise = 0;
        while (after_rise < 5 && late_tags.size() < 400) begin
          logic [15:0] address;
          logic [31:0] data;
          address = 16'h0780 + 16'(late_tags.size() % 64);
          data    = random_word();
          frame   = write_frame(address, data, 4'b1111);
          frames[frame].ignore_ready = 1;
          late_tags.push_back(frame);
          late_addresses.push_back(address);
          late_data.push_back(data);
          push_all(frame, next);
          next += 8;
          while (port_cycle < next - 8) @(posedge port_clk);
          if (ready_now() === 1'b1) after_rise++;
        end
      end
      begin
        wait_cycles(800);
        tap_instruction(IR_MBIST_CTRL);
        tap_data({16'h0, 2'b00, 9'd77, 3'd5, 1'b1, 1'b1}, 16, captured);
        mbist_finish(0, 0, 0, cycles);
      end
    join
    wait_quiet();
    foreach (late_tags[i]) begin
      bit taken;
      taken = accepted_on(0, late_tags[i]) && accepted_on(1, late_tags[i]) && accepted_on(2, late_tags[i]);
      if (taken) model_write(late_addresses[i], late_data[i], 4'b1111);
    end
    check_words(16'h0700, 40);
    check_words(16'h0740, 30);
    check_words(16'h0780, 64);
    registers_check("after MBIST under traffic");
    status_check("after MBIST under traffic");
    irq_must_stay_low = 0;

    // injected failures are reported with macro and row
    for (int run = 0; run < 2; run++) begin
      macro = (run == 0) ? random_range(0, 7) : 7 - random_range(0, 3);
      row   = (run == 0) ? random_range(0, 255) : random_range(256, 511);
      mbist_run(1, macro, row, cycles);
      mem_read(16'(row * 4 + macro / 2));
      mem_read(16'(random_range(0, WORDS - 1)));
      wait_quiet();
    end
    mbist_run(0, 0, 0, cycles);
    status_check("after the MBIST runs");
  endtask

  // ==========================================================================
  // Idle window for power
  // ==========================================================================
  task automatic test_idle();
    logic [31:0] value;
    power_on();
    mbist_init();
    reg_write(REG_CTRL, 32'h0000_00F1);
    wait_quiet();
    port_a.idle_noise = 0;
    port_b.idle_noise = 0;
    port_c.idle_noise = 0;
    wait_cycles(8);
    tck_running = 0;
    irq_must_stay_low = 1;
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    tck_running = 1;
    reg_check(REG_ID, ID_VALUE, "ID after the idle window");
    registers_check("after the idle window");
    status_check("after the idle window");
    mem_write(16'h0123, 32'h0BAD_F00D);
    mem_read(16'h0123);
    wait_quiet();
    irq_must_stay_low = 0;
  endtask

  // ==========================================================================
  // Host writes against scrub reads and writebacks, and a burst of requests
  // ==========================================================================
  localparam int SWEEP_WORDS = 48;

  // burst of requests: kind 0 partial write, 1 full write, 2 read, to words 200 + n
  localparam int BURST_KINDS [12] = '{0, 1, 1, 2, 0, 0, 1, 2, 0, 1, 0, 2};
  localparam int BURST_WORDS [12] = '{0, 1, 0, 0, 1, 2, 1, 1, 2, 0, 3, 2};

  // Word base + 2a is scrubbed 16 * (base + 2a - 040) core cycles after the marker word 040, and
  // a write reaches the core about 10 port cycles after its first byte. Each host write starts one
  // port cycle later against its word's scrub than the one before, so the sweep crosses the scrub
  // read. The first word the scrubber corrects raises err_irq and shows where the crossing was.
  task automatic scrub_sweep(logic [15:0] base, longint marker_cycle, longint start, bit partial);
    longint scrub_core;
    longint at;
    longint rise;
    int     crossing;
    int     guard;
    int     frame;
    for (int a = 0; a < SWEEP_WORDS; a++) begin
      scrub_core = marker_cycle + 16 * (longint'(base) + 2 * a - 16'h0040);
      at = port_cycle + longint'(real'(scrub_core - core_cycle) * core_period_ns / port_period_set) - 10 + (a - SWEEP_WORDS / 2);
      if (at < start) at = start;
      frame = write_frame(base + 16'(2 * a), random_word(), partial ? partial_enables() : 4'b1111);
      model_write(base + 16'(2 * a), {frames[frame].bytes[6], frames[frame].bytes[5], frames[frame].bytes[4], frames[frame].bytes[3]},
                  frames[frame].bytes[0][3:0]);
      push_all(frame, at);
    end

    // a byte write corrects the word itself, so only full writes show the crossing
    if (partial) begin
      wait_quiet();
      reg_write(REG_STATUS, 32'(1 << ST_CORRECTED));
      wait_quiet();
      for (guard = 0; err_irq === 1'b1 && guard < 40; guard++) @(posedge port_clk);
      return;
    end
    for (guard = 0; err_irq !== 1'b1 && guard < 4000; guard++) @(posedge port_clk);
    rise = core_cycle;
    crossing = int'(((rise - marker_cycle) / 16 - (longint'(base) - 16'h0040)) / 2);
    if (err_irq !== 1'b1 || crossing < 1 || crossing > SWEEP_WORDS - 2) begin
      fail($sformatf("scrub sweep at %03h did not cross the scrub read (first correction near word %0d)", base, crossing));
    end
    note($sformatf("scrub sweep at %03h: first correction near word %0d of %0d", base, crossing, SWEEP_WORDS));
    wait_quiet();
    reg_write(REG_STATUS, 32'(1 << ST_CORRECTED));
    wait_quiet();
    for (guard = 0; err_irq === 1'b1 && guard < 40; guard++) @(posedge port_clk);
  endtask

  task automatic test_ordering();
    longint      marker_cycle;
    longint      start;
    int          guard;
    logic [15:0] bases [4];
    logic [15:0] word;
    int          burst [$];
    int          frame;

    power_on();
    mbist_init();
    port_period_set = 25.2;

    // correctable errors on every swept word, and a marker to time the scrubber by
    bases = '{16'h0080, 16'h0300, 16'h0580, 16'h0680};
    foreach (bases[r]) begin
      for (int a = 0; a < SWEEP_WORDS; a++) inject_write(bases[r] + 16'(2 * a), random_word(), correctable_mask(1));
      wait_quiet();
    end
    inject_write(16'h0040, random_word(), symbol_error(5, 4'h7));
    reg_write(REG_IRQ_EN, 32'(1 << ST_CORRECTED));
    status_clear();
    wait_quiet();
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_quiet();
    for (guard = 0; err_irq !== 1'b1 && guard < 600; guard++) @(posedge port_clk);
    if (err_irq !== 1'b1) begin
      fail("scrubber did not correct word 040");
      return;
    end
    marker_cycle = core_cycle;
    void'(scrub_visit(16'h0040));
    reg_write(REG_STATUS, 32'(1 << ST_CORRECTED));
    wait_quiet();
    for (guard = 0; err_irq === 1'b1 && guard < 40; guard++) @(posedge port_clk);

    foreach (bases[r]) begin
      timing_base(start);
      scrub_sweep(bases[r], marker_cycle, start, r == 3);
    end
    reg_write(REG_CTRL, 32'h0000_0000);
    foreach (bases[r]) check_words(bases[r], SWEEP_WORDS, 2);
    port_period_set = 25.0;
    allow_status_bit(ST_CORRECTED);
    reg_write(REG_IRQ_EN, IRQ_EN_RESET);
    status_check("after the scrub sweeps");

    // C runs 96 cycles behind; once the SKEW write that all three sent is voted, every older
    // position of A and B is past the new limit and is voted in consecutive port cycles, so
    // partial writes, full writes and reads of one word reach the core back to back
    reg_write(REG_SKEW, 32'd120);
    fill_words(16'h0200, 4);
    frame = write_frame(REG_SKEW, 32'd8, 4'b0001);
    burst.push_back(frame);
    register_write(REG_SKEW, 32'd8, 4'b0001);
    // a partial write, then another word, then the first word again, while the partial write's
    // read-modify-write is still in flight
    for (int i = 0; i < 12; i++) begin
      word = 16'h0200 + 16'(BURST_WORDS[i]);
      case (BURST_KINDS[i])
        0:       frame = write_frame(word, random_word(), partial_enables());
        1:       frame = write_frame(word, random_word(), 4'b1111);
        default: frame = read_frame(word);
      endcase
      burst.push_back(frame);
    end
    timing_base(start);
    foreach (burst[i]) begin
      frame = burst[i];
      if (frames[frame].awaits_response) begin
        int refused;
        word = {frames[frame].bytes[1], frames[frame].bytes[2]};
        void'(answer(frame, RSP_CLEAN, memory_read(word).data));
        refused = copy_of(frame);
        frames[refused].expect_count = 0;
        void'(answer(refused, RSP_DROPPED, 32'h0));
        push(0, frame, start + 8 * i);
        push(1, frame, start + 8 * i);
        push(2, refused, start + 8 * i + 96);
      end else begin
        if (i > 0) begin
          model_write({frames[frame].bytes[1], frames[frame].bytes[2]},
                      {frames[frame].bytes[6], frames[frame].bytes[5], frames[frame].bytes[4], frames[frame].bytes[3]},
                      frames[frame].bytes[0][3:0]);
        end
        push(0, frame, start + 8 * i);
        push(1, frame, start + 8 * i);
        push(2, frame, start + 8 * i + 96);
      end
    end
    wait_quiet();
    wait_cycles(20);
    expect_status_bit(ST_LATE + 2);
    reg_write(REG_SKEW, 32'd120);
    check_words(16'h0200, 4);
    status_check("after a burst of requests");
    status_clear();

    // an abandoned byte write must leave the pending-write queue: nine of them to one
    // uncorrectable word, then reads of another word and of that word
    mem_write(16'h0041, 32'h5566_7788);
    inject_write(16'h0040, 32'h1122_3344, triple_mask());
    for (int i = 0; i < 9; i++) mem_write(16'h0040, 32'h0000_00AA, 4'b0001);
    mem_read(16'h0041);
    mem_read(16'h0040);
    wait_quiet();
    status_check("after abandoned byte writes");
    if (err_irq !== 1'b1) fail("err_irq low after abandoned byte writes");
    mem_write(16'h0040, 32'h5566_7788);
    mem_read(16'h0040);
    wait_quiet();
    status_clear();
    wait_quiet();
    status_check("at the end");
  endtask

  // ==========================================================================
  // Rejoin of a failed copy that lags the others
  // ==========================================================================
  localparam int REJOIN_SKEW = 40;

  typedef enum int {ITEM_WRITE, ITEM_READ, ITEM_RESYNC, ITEM_JUNK} item_t;

  // port cycles from an item's first byte to the next item's
  function automatic int item_cycles(item_t kind);
    case (kind)
      ITEM_READ: return 4;
      ITEM_JUNK: return 2;
      default:   return 8;
    endcase
  endfunction

  // Port cycles from an item's first byte to its entry. A malformed frame is known to have ended
  // only when its strobe falls, one cycle after its last byte.
  function automatic int item_entry(item_t kind);
    case (kind)
      ITEM_READ: return 3;
      ITEM_JUNK: return 2;
      default:   return 7;
    endcase
  endfunction

  // a lone command byte: an invalid entry that holds a position and gets no response
  function automatic int junk_frame();
    int tag;
    tag = new_frame();
    frames[tag].bytes[0] = write_command(4'b1111);
    frames[tag].length   = 1;
    return tag;
  endfunction

  function automatic int responses_on(int copy);
    case (copy)
      0:       return port_a.responses;
      1:       return port_b.responses;
      default: return port_c.responses;
    endcase
  endfunction

  task automatic resync_stream(output item_t items [], input int writes);
    items = new[writes + 1];
    foreach (items[i]) items[i] = (i == 0) ? ITEM_RESYNC : ITEM_WRITE;
  endtask

  task automatic fail_and_clear(int x, string what);
    fail_copy(x, 16'h0070);
    status_check($sformatf("after copy %0d failed, %s", x, what));
    status_clear();
  endtask

  // Copy x is failed. The other two send the items back to back, starting with RESYNC_X, the second
  // of them spread cycles after the first, and both pause for pause cycles before item resume. x
  // sends each item lag cycles after the first, and from item resume on as soon as it is free, so
  // that it catches up. Item i writes base + i, or reads base + i - 1; where upset[i] is set, x's
  // copy of a write carries other data. The model gives the requests x owes, or REJOIN_LAPSED.
  task automatic lagging_resync(input int x, input int lag, input int spread, input item_t items [],
                                input logic [15:0] base, input int resume, input int pause, input logic [31:0] upset,
                                input string what, output int owed);
    int          others [2];
    longint      at [];
    longint      start;
    int          positions;
    int          frame;
    int          own;
    int          reads;
    int          responses;
    bit          taking_part;
    bit          disagreed;
    bit          failed_again;
    logic [31:0] data;

    others[0] = (x + 1) % 3;
    others[1] = (x + 2) % 3;

    // schedule, and positions decided by the time x's own RESYNC_X is taken
    at = new[items.size()];
    at[0] = 0;
    for (int i = 1; i < items.size(); i++) at[i] = at[i - 1] + item_cycles(items[i - 1]) + ((i == resume) ? pause : 0);
    positions = 0;
    for (int i = 1; i < items.size(); i++) begin
      if (at[i] + spread + item_entry(items[i]) <= lag + item_entry(items[0])) positions++;
    end

    // An entry is at the head from the cycle after its stamp, so x's copy reaches it at an age of
    // lag + 1, as a copy stamped SKEW_LIMIT after the first is late under rule 2.
    owed = rejoin_owed(lag + 1, positions, int'(reg_skew));
    note($sformatf("%s: %0d positions, age %0d, owed %0d", what, positions, lag + 1, owed));

    // frames
    timing_base(start);
    responses    = responses_on(x);
    reads        = 0;
    disagreed    = 0;
    failed_again = 0;
    foreach (items[i]) begin
      taking_part = (owed != REJOIN_LAPSED) && (i > owed) && !failed_again;
      case (items[i])
        ITEM_WRITE: begin
          data  = random_word();
          frame = write_frame(base + 16'(i), data, 4'b1111);
          model_write(base + 16'(i), data, 4'b1111);
        end
        ITEM_READ:   frame = memory_read_frame(base + 16'(i - 1));
        ITEM_RESYNC: frame = write_frame(REG_RESYNC_A + 16'(x), random_word(), 4'b1111);
        default: begin
          frame = junk_frame();
          expect_status_bit(ST_VOTE_FAIL);
        end
      endcase
      own = frame;
      if (upset[i] && items[i] == ITEM_WRITE) begin
        own = copy_of(frame);
        frames[own].bytes[4] = frames[own].bytes[4] ^ 8'h20;
        if (taking_part) begin
          expect_status_bit(ST_DISAGREE + x);
          if (disagreed) expect_status_bit(ST_FAILED + x);
          failed_again = disagreed;
          disagreed    = 1;
        end
      end else if (taking_part) begin
        disagreed = 0;
      end
      if (items[i] == ITEM_READ) begin
        reads++;
        if (!taking_part) begin
          own = copy_of(frame);
          frames[own].expect_count = 0;
          void'(answer(own, RSP_DROPPED, 32'h0));
        end
      end
      push(others[0], frame, start + at[i]);
      push(others[1], frame, start + at[i] + spread);
      push(x, own, start + at[i] + ((resume < 0 || i < resume) ? lag : spread));
    end

    // a lapsed copy's own RESYNC_X is held until it ages out
    wait_quiet();
    wait_cycles(int'(reg_skew) + 20);
    if (responses_on(x) - responses != reads) begin
      fail($sformatf("port %0d sent %0d reads and got %0d responses %s", x, reads, responses_on(x) - responses, what));
    end
    copies_failed[x] = (owed == REJOIN_LAPSED) || failed_again;
    reg_check(REG_VOTE_STATE, {29'h0, copies_failed}, {"VOTE_STATE ", what});
    foreach (items[i]) if (items[i] == ITEM_WRITE) mem_read(base + 16'(i));
    wait_quiet();
  endtask

  // x back in step if it is not, then an upset on the next copy that x must help outvote
  task automatic rejoined_check(int x, logic [15:0] address, string what);
    if (copies_failed[x]) resync_in_step(x, 16'h0080, what);
    outvote((x + 1) % 3, address);
    status_check(what);
    status_clear();
  endtask

  task automatic test_rejoin();
    item_t       items [];
    int          lags [4];
    int          owed;
    int          frame;
    int          x;
    longint      start;
    logic [31:0] data;
    logic [15:0] base;
    logic [15:0] check;
    string       what;

    power_on();
    reg_write(REG_SKEW, REJOIN_SKEW);
    fill_words(16'h0080, 20);
    base  = 16'h0100;
    check = 16'h0400;

    // C 0 to 3 positions behind when its own RESYNC_C is taken, in the same cycle as the last of
    // them at 8 and 24 cycles
    lags = '{4, 8, 20, 24};
    foreach (lags[i]) begin
      what = $sformatf("%0d cycles behind", lags[i]);
      fail_and_clear(2, what);
      resync_stream(items, 8);
      lagging_resync(2, lags[i], 0, items, base, -1, 0, 32'h0, what, owed);
      rejoined_check(2, check, {"after C rejoined ", what});
      base  += 16'd32;
      check += 16'd4;
    end

    // a read among the frames C owes: A and B get the data, C one DROPPED
    what = "with a read among the owed frames";
    fail_and_clear(2, what);
    resync_stream(items, 7);
    items[2] = ITEM_READ;
    lagging_resync(2, 20, 0, items, base, -1, 0, 32'h0, what, owed);
    rejoined_check(2, check, {"after C rejoined ", what});
    base  += 16'd32;
    check += 16'd4;

    // own copy at the head at an age of exactly SKEW_LIMIT, each copy in turn, then one cycle
    // later; the late copy catches up after five writes
    for (int round = 0; round < 4; round++) begin
      x    = (round < 3) ? round : 2;
      what = $sformatf("%0d cycles behind with SKEW_LIMIT %0d", REJOIN_SKEW - 1 + round / 3, REJOIN_SKEW);
      fail_and_clear(x, what);
      resync_stream(items, 8);
      lagging_resync(x, REJOIN_SKEW - 1 + round / 3, 0, items, base, 6, 24, 32'h0, what, owed);
      rejoined_check(x, check, $sformatf("after copy %0d's RESYNC %s", x, what));
      base  += 16'd32;
      check += 16'd4;
    end

    // The voted position itself waited, with B 16 cycles behind A: its age counts from A's stamp.
    for (int side = 0; side < 2; side++) begin
      what = $sformatf("%0d cycles behind A, B 16 behind", REJOIN_SKEW - 1 + side);
      fail_and_clear(2, what);
      resync_stream(items, 8);
      lagging_resync(2, REJOIN_SKEW - 1 + side, 16, items, base, 6, 24, 32'h0, what, owed);
      rejoined_check(2, check, {"after C's RESYNC_C ", what});
      base  += 16'd32;
      check += 16'd4;
    end

    // No frame at all between the voted RESYNC_C and C's own: the limit still runs in port cycles.
    what = "past SKEW_LIMIT with the ports idle";
    fail_and_clear(2, what);
    resync_stream(items, 0);
    lagging_resync(2, REJOIN_SKEW + 20, 0, items, base, -1, 0, 32'h0, what, owed);
    rejoined_check(2, check, {"after C's RESYNC_C ", what});
    check += 16'd4;

    // a second voted RESYNC_C while C waits is one more position, and restarts neither the count
    // nor the limit
    for (int side = 0; side < 2; side++) begin
      what = side ? "past SKEW_LIMIT of the first of two voted RESYNC_C" : "behind two voted RESYNC_C";
      fail_and_clear(2, what);
      resync_stream(items, 8);
      items[2] = ITEM_RESYNC;
      lagging_resync(2, side ? REJOIN_SKEW + 4 : 24, 0, items, base, -1, 0, 32'h0, what, owed);
      rejoined_check(2, check, {"after C's RESYNC_C ", what});
      base  += 16'd32;
      check += 16'd4;
    end

    // DEPTH bound: fifteen positions leave C owing fifteen, sixteen lapse; the last of them is
    // decided in the cycle C's own RESYNC_C is taken
    for (int count = DEPTH - 1; count <= DEPTH; count++) begin
      what = $sformatf("behind %0d positions", count);
      fail_and_clear(2, what);
      items = new[count + 4];
      foreach (items[i]) items[i] = (i == 0) ? ITEM_RESYNC : (i <= count) ? ITEM_JUNK : ITEM_WRITE;
      lagging_resync(2, 2 * count + 1, 0, items, base, -1, 0, 32'h0, what, owed);
      rejoined_check(2, check, {"after C's RESYNC_C ", what});
      base  += 16'd32;
      check += 16'd4;
    end

    // C rejoins owing two, then disagrees twice and fails again; its owed frames raise nothing
    what = "owing two, then disagreeing";
    fail_and_clear(2, what);
    resync_stream(items, 8);
    lagging_resync(2, 20, 0, items, base, -1, 0, 32'h0000_001E, what, owed);
    rejoined_check(2, check, {"after C failed again ", what});
    base  += 16'd32;
    check += 16'd4;

    // B fails while C waits: A stalls, B's full buffer is voted alone twice, then A alone drops a
    // write. A full buffer is voted only when a frame completes at it, so B sends DEPTH + 2 short
    // frames. C sends its own RESYNC_C 50 cycles after A and B, behind those three positions.
    what = "while B fails";
    fail_and_clear(2, what);
    reg_write(REG_SKEW, 32'd64);
    timing_base(start);
    frame = write_frame(REG_RESYNC_C, random_word(), 4'b1111);
    push(0, frame, start);
    push(1, frame, start);
    push(2, frame, start + 50);
    for (int i = 0; i <= DEPTH + 1; i++) push(1, junk_frame(), start + 8 + 2 * i);
    push(0, write_frame(16'h0080, random_word(), 4'b1111), start + 42);
    owed = rejoin_owed(51, 3, int'(reg_skew));
    note($sformatf("C %s: 3 positions, age 51, owed %0d", what, owed));
    for (int i = 0; i < owed; i++) push(2, write_frame(16'h0081 + 16'(i), random_word(), 4'b1111), start + 58 + 8 * i);
    for (int i = 0; i < 3; i++) begin
      data  = random_word();
      frame = write_frame(base + 16'(i), data, 4'b1111);
      if (owed != REJOIN_LAPSED) model_write(base + 16'(i), data, 4'b1111);
      for (int copy = 0; copy < 3; copy++) push(copy, frame, start + 58 + 8 * (owed + i));
    end
    wait_quiet();
    wait_cycles(int'(reg_skew) + 20);
    expect_status_bit(ST_DISAGREE + 1);
    expect_status_bit(ST_FAILED + 1);
    expect_status_bit(ST_VOTE_FAIL);
    copies_failed = (owed == REJOIN_LAPSED) ? 3'b110 : 3'b010;
    reg_check(REG_VOTE_STATE, {29'h0, copies_failed}, {"VOTE_STATE ", what});
    check_words(16'h0080, 4);
    if (owed != REJOIN_LAPSED) check_words(base, 3);
    status_check({"after C rejoined ", what});
    status_clear();
    resync_in_step(1, 16'h0080, what);
    reg_write(REG_SKEW, REJOIN_SKEW);
    rejoined_check(2, check, {"after B and C rejoined ", what});

    check_words(16'h0080, 20);
    status_check("at the end");
  endtask
