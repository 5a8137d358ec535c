// ----------------------------------------------------------------------------
// vmc_eco_tests.svh : release 1.1 tests, held resync at a full buffer
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Called once the run's own tests have finished.
  task automatic run_release_tests();
    if (test_name == "skew") test_full_buffer();
  endtask

  // ==========================================================================
  // Model of the held entry
  // ==========================================================================
  // The held RESYNC_X ends in cycle 0 and count frames follow it spacing cycles apart, each in the
  // buffer from entry cycles after its first byte.
  function automatic void expect_held(string what, int spacing, int entry, int count, int skew_limit, int voted,
                                      held_end_t how, int cycle);
    int    arrivals [];
    held_t held;
    arrivals = new[count];
    foreach (arrivals[i]) arrivals[i] = 2 + spacing * i + entry;
    held = held_resync(0, arrivals, skew_limit, voted);
    if (held.how != how || held.cycle != cycle) fail($sformatf("model held entry, %s: %s in cycle %0d", what, held.how.name(), held.cycle));
  endfunction

  function automatic void check_model_held();
    expect_held("reads at SKEW_LIMIT 120",     4, 3, 24, 120, -1, HELD_FULL,      61);
    expect_held("reads at SKEW_LIMIT 60",      4, 3, 24,  60, -1, HELD_AGED,      60);
    expect_held("reads at SKEW_LIMIT 61",      4, 3, 24,  61, -1, HELD_AGED,      61);
    expect_held("voted as the buffer fills",   4, 3, 15, 120, 61, HELD_REJOINED,  61);
    expect_held("voted a cycle later",         4, 3, 15, 120, 62, HELD_FULL,      61);
    expect_held("voted at the limit",          4, 3,  8,  40, 40, HELD_REJOINED,  40);
    expect_held("writes at SKEW_LIMIT 120",    8, 7, 20, 120, -1, HELD_AGED,     120);
    expect_held("malformed frames",            2, 2, 16, 120, -1, HELD_FULL,      32);
  endfunction

  // ==========================================================================
  // Held RESYNC_X at a full alignment buffer
  // ==========================================================================
  localparam logic [15:0] HELD_BASE   = 16'h0600;
  localparam int          HELD_READS  = 24;
  localparam int          HELD_WRITES = 10;

  function automatic void reads_back_to_back(bit on);
    port_a.read_pipeline = on;
    port_b.read_pipeline = on;
    port_c.read_pipeline = on;
  endfunction

  // The host's procedure: wait out any stale RESYNC_X, write RESYNC_X once, pad with SKEW_LIMIT / 8
  // writes to ID, and see VOTE_STATE clear.
  task automatic host_resync(int x, string what);
    wait_cycles(2 * int'(reg_skew));
    push_all(write_frame(REG_RESYNC_A + 16'(x), random_word(), 4'b1111));
    for (int i = 0; i < int'(reg_skew) / 8; i++) push_all(write_frame(REG_ID, random_word(), 4'b1111));
    copies_failed[x] = 0;
    reg_check(REG_VOTE_STATE, 32'h0, {"VOTE_STATE after the host's resync ", what});
  endtask

  // Failed copy x sends its own RESYNC_X, then junk lone command bytes and count reads, all back to
  // back. With voted set the others send RESYNC_X, voted offset cycles after x's buffer fills, and the
  // same reads; otherwise they stay idle, or send writes of their own with busy set. Every read x sent
  // is answered once: with data if the model says x rejoins, else with DROPPED, and x then stays
  // failed until the host resyncs it.
  task automatic full_buffer_case(int x, int skew_limit, int junk, int count, bit voted, int offset, bit busy,
                                  string what);
    int          others [2];
    int          arrivals [];
    int          reads [];
    int          responses_before [3];
    int          expected [3];
    int          frame;
    int          own;
    int          first;
    longint      start;
    longint      lead;
    held_t       held;
    logic [15:0] address;
    logic [31:0] data;

    others[0] = (x + 1) % 3;
    others[1] = (x + 2) % 3;
    fail_and_clear(x, what);
    reg_write(REG_SKEW, skew_limit);

    // x's RESYNC_X ends 6 cycles after the start. A read is in the buffer 3 cycles after its first
    // byte and a malformed frame 2 cycles after.
    arrivals = new[junk + count];
    foreach (arrivals[i]) arrivals[i] = (i < junk) ? 10 + 2 * i : 11 + 2 * junk + 4 * (i - junk);
    lead = 60 + offset;
    held = held_resync(6, arrivals, int'(reg_skew), voted ? int'(lead) + 7 : -1);
    note($sformatf("%s: held entry %s in cycle %0d", what, held.how.name(), held.cycle));

    // frames
    timing_base(start);
    for (int copy = 0; copy < 3; copy++) responses_before[copy] = responses_on(copy);
    frame = write_frame(REG_RESYNC_A + 16'(x), random_word(), 4'b1111);
    push(x, frame, start);
    if (voted) begin
      push(others[0], frame, start + lead);
      push(others[1], frame, start + lead);
    end
    for (int i = 0; i < junk; i++) push(x, junk_frame(), start + 8 + 2 * i);
    first = 8 + 2 * junk;
    reads = new[count];
    for (int i = 0; i < count; i++) begin
      address = HELD_BASE + 16'(i % 16);
      frame   = memory_read_frame(address);
      own     = frame;
      if (held.how != HELD_REJOINED) own = answer(read_frame(address), RSP_DROPPED, 32'h0);
      reads[i] = own;
      push(x, own, start + first + 4 * i);
      if (voted) begin
        push(others[0], frame, start + lead + 8 + 4 * i);
        push(others[1], frame, start + lead + 8 + 4 * i);
      end
    end
    if (busy) begin
      for (int i = 0; i < HELD_WRITES; i++) begin
        data  = random_word();
        frame = write_frame(HELD_BASE + 16'h0010 + 16'(i), data, 4'b1111);
        model_write(HELD_BASE + 16'h0010 + 16'(i), data, 4'b1111);
        push(others[0], frame, start + 2 + 8 * i);
        push(others[1], frame, start + 2 + 8 * i);
      end
    end

    // one response for every read, and x still failed unless it rejoined
    wait_quiet();
    wait_cycles(int'(reg_skew) + 20);
    expected = '{0, 0, 0};
    foreach (reads[i]) begin
      if (!accepted_on(x, reads[i])) continue;
      expected[x]++;
      if (voted) begin
        expected[others[0]]++;
        expected[others[1]]++;
      end
      if (!has_response(x, reads[i])) fail($sformatf("port %0d: read %0d of %0d unanswered, %s", x, i, count, what));
    end
    if (expected[x] != count) fail($sformatf("port %0d: %0d of %0d reads refused with rdy high, %s", x, count - expected[x], count, what));
    for (int copy = 0; copy < 3; copy++) begin
      if (responses_on(copy) - responses_before[copy] != expected[copy]) begin
        fail($sformatf("port %0d sent %0d reads and got %0d responses, %s", copy, expected[copy],
                       responses_on(copy) - responses_before[copy], what));
      end
    end
    copies_failed[x] = (held.how != HELD_REJOINED);
    reg_check(REG_VOTE_STATE, {29'h0, copies_failed}, {"VOTE_STATE ", what});
    status_check(what);

    // back in step, and x helps outvote the next copy
    if (copies_failed[x]) host_resync(x, what);
    outvote(others[0], HELD_BASE + 16'h0020);
    status_check({"after ", what});
    status_clear();
  endtask

  task automatic test_full_buffer();
    check_model_held();
    power_on();
    fill_words(HELD_BASE, 16);
    reads_back_to_back(1);

    // C's buffer fills at the largest limit; at 60 the age lapses first, at 61 in the same cycle
    full_buffer_case(2, 120, 0, HELD_READS, 0, 0, 0, "C full at SKEW_LIMIT 120");
    full_buffer_case(2,  60, 0, HELD_READS, 0, 0, 0, "C aged at SKEW_LIMIT 60");
    full_buffer_case(2,  61, 0, HELD_READS, 0, 0, 0, "C aged and full at SKEW_LIMIT 61");

    // one read at a time, behind malformed frames that fill the buffer
    full_buffer_case(2, 120, DEPTH - 1, 1, 0, 0, 0, "C full of malformed frames");

    // A and B, with the other two writing meanwhile
    full_buffer_case(0, 120, 0, HELD_READS, 0, 0, 1, "A full, B and C writing");
    full_buffer_case(1, 120, 0, HELD_READS, 0, 0, 1, "B full, A and C writing");

    // the voted RESYNC_C a cycle before C's buffer fills, in that cycle and a cycle after
    for (int offset = -1; offset <= 1; offset++) begin
      full_buffer_case(2, 120, 0, DEPTH - 1, 1, offset, 0, $sformatf("RESYNC_C voted %0d cycles from the fill", offset));
    end

    reads_back_to_back(0);
    reg_write(REG_SKEW, SKEW_RESET);
    check_words(HELD_BASE, 16);
    status_check("after the full-buffer cases");
  endtask
