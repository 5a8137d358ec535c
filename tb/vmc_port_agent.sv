// ----------------------------------------------------------------------------
// vmc_port_agent.sv : processor port driver and response monitor
// ----------------------------------------------------------------------------
module vmc_port_agent #(
  parameter string NAME = "A"
) (
  input  logic       port_clk,
  output logic [7:0] req_data,
  output logic       req_frame,
  input  logic [7:0] rsp_data,
  input  logic       rsp_frame,
  input  logic       rdy
);
  import vmc_scoreboard::*;

  // ==========================================================================
  // State
  // ==========================================================================
  // Each agent keeps its own queue: Verilator 5.046 loses all but the last push_back to an
  // element of an unpacked array of queues.
  slot_t       pending     [$];
  response_t   response_of [int];
  bit          accepted_of [int];
  longint      start_of    [int];

  bit          sending           = 0;
  frame_t      current;
  int          byte_index        = 0;
  bit          current_refused   = 0;
  longint      last_byte_cycle   = -16;

  bit          outstanding       = 0;
  frame_t      outstanding_frame;
  longint      outstanding_cycle = 0;
  int          response_timeout  = 400;

  // With read_pipeline set, reads sent while one is outstanding wait here in order.
  bit          read_pipeline     = 0;
  frame_t      reads_behind [$];
  longint      reads_behind_cycle [$];

  bit          ready_seen        = 0;
  bit          ready_sampled     = 0;
  bit          ready_at_drive    = 0;
  longint      ready_rise_cycle  = 0;
  longint      ready_fall_cycle  = 0;
  int          ready_rises       = 0;
  int          ready_falls       = 0;
  int          holdoff           = 0;

  int          run_length        = 0;
  logic [7:0]  response_bytes [5];
  longint      response_start    = 0;
  int          responses         = 0;
  int          frames_accepted   = 0;
  int          frames_refused    = 0;
  int          worst_latency     = 0;
  int          best_latency      = 1000;
  int          last_latency      = 0;
  bit          idle_noise        = 1;
  int unsigned noise_state       = 32'h1234_5678;

  initial begin
    req_data  = 8'h00;
    req_frame = 1'b0;
    for (int i = 0; i < 5; i++) response_bytes[i] = 8'h00;
  end

  // ==========================================================================
  // Control from the test
  // ==========================================================================
  function automatic void enqueue(slot_t slot);
    pending.push_back(slot);
  endfunction

  function automatic int queued();
    return pending.size();
  endfunction

  // Drops every frame not yet started and forgets the read in flight.
  task automatic flush();
    pending.delete();
    outstanding = 0;
    reads_behind.delete();
    reads_behind_cycle.delete();
  endtask

  function automatic bit quiet();
    return pending.size() == 0 && !sending && !outstanding && reads_behind.size() == 0;
  endfunction

  function automatic void next_read();
    if (reads_behind.size() == 0) return;
    outstanding       = 1;
    outstanding_frame = reads_behind.pop_front();
    outstanding_cycle = reads_behind_cycle.pop_front();
  endfunction

  function automatic bit has_response(int tag);
    return response_of.exists(tag);
  endfunction

  function automatic response_t response(int tag);
    return response_of[tag];
  endfunction

  function automatic bit was_accepted(int tag);
    return accepted_of.exists(tag) && accepted_of[tag];
  endfunction

  function automatic longint start_cycle(int tag);
    return start_of.exists(tag) ? start_of[tag] : -1;
  endfunction

  function automatic void seed_noise(int unsigned seed);
    noise_state = seed | 32'h1;
  endfunction

  function automatic logic [7:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[7:0];
  endfunction

  // ==========================================================================
  // Driver, one byte per port cycle, input delay after the edge
  // ==========================================================================
  function automatic void finish_frame();
    accepted_of[current.tag] = !current_refused;
    last_byte_cycle = port_cycle;
    sending = 0;
    if (current_refused) begin
      frames_refused++;
    end else begin
      frames_accepted++;
      if (current.awaits_response && outstanding) begin
        reads_behind.push_back(current);
        reads_behind_cycle.push_back(port_cycle);
      end else if (current.awaits_response) begin
        outstanding       = 1;
        outstanding_frame = current;
        outstanding_cycle = port_cycle;
      end
    end
  endfunction

  function automatic void drive_byte();
    req_data  = current.bytes[byte_index];
    req_frame = 1'b1;
    if (!rdy) current_refused = 1;
    byte_index++;
    if (byte_index == current.length) finish_frame();
  endfunction

  function automatic bit eligible(slot_t slot);
    if (port_cycle - last_byte_cycle - 1 < longint'(frames[slot.tag].gap)) return 0;
    if (port_cycle < slot.not_before) return 0;
    if (frames[slot.tag].awaits_response && outstanding && !read_pipeline) return 0;
    return 1;
  endfunction

  initial begin
    forever begin
      @(posedge port_clk);
      #(drive_delay_ns);
      ready_at_drive = rdy;
      if (sending) begin
        drive_byte();
      end else if (pending.size() > 0 && eligible(pending[0]) && (rdy || frames[pending[0].tag].ignore_ready)) begin
        current = frames[pending.pop_front().tag];
        start_of[current.tag] = port_cycle;
        sending = 1;
        byte_index = 0;
        current_refused = 0;
        drive_byte();
      end else begin
        req_frame = 1'b0;
        req_data  = idle_noise ? noise() : 8'h00;
        if (pending.size() > 0 && eligible(pending[0]) && !rdy && ready_seen) holdoff++;
      end
    end
  end

  // ==========================================================================
  // Monitor, sampled where a board samples: just before the next edge
  // ==========================================================================
  function automatic void deliver();
    response_t item;
    bit        matched;
    item.tag         = outstanding ? outstanding_frame.tag : 0;
    item.status      = response_bytes[0];
    item.data        = {response_bytes[4], response_bytes[3], response_bytes[2], response_bytes[1]};
    item.first_cycle = response_start;
    item.latency     = response_start - outstanding_cycle;
    responses++;
    if (!outstanding) begin
      fail($sformatf("port %s: response %02h %08h with no read outstanding", NAME, item.status, item.data));
      return;
    end
    outstanding = 0;
    response_of[item.tag] = item;
    last_latency = int'(item.latency);
    if (last_latency > worst_latency) worst_latency = last_latency;
    if (last_latency < best_latency) best_latency = last_latency;
    matched = (outstanding_frame.expect_count == 0);
    for (int i = 0; i < outstanding_frame.expect_count; i++) begin
      if (item.status === outstanding_frame.expect_status[i] && item.data === outstanding_frame.expect_data[i]) matched = 1;
    end
    if (!matched) begin
      fail($sformatf("port %s: read of %02h%02h answered %02h %08h, expected %02h %08h (%0d allowed)", NAME,
                     outstanding_frame.bytes[1], outstanding_frame.bytes[2], item.status, item.data,
                     outstanding_frame.expect_status[0], outstanding_frame.expect_data[0], outstanding_frame.expect_count));
    end
    next_read();
  endfunction

  initial begin
    forever begin
      @(posedge port_clk);
      #(port_period_ns - 0.1);
      if (pins_checked) begin
        if (rdy !== ready_at_drive) fail($sformatf("port %s: rdy changed inside a port cycle", NAME));

        // rdy history
        if (rdy && !ready_sampled) begin
          ready_rises++;
          ready_rise_cycle = port_cycle;
          ready_seen = 1;
        end
        if (!rdy && ready_sampled) begin
          ready_falls++;
          ready_fall_cycle = port_cycle;
          if (!ready_fall_allowed) fail($sformatf("port %s: rdy fell with no reset or MBIST cause", NAME));
          outstanding = 0;
          reads_behind.delete();
          reads_behind_cycle.delete();
        end
        ready_sampled = rdy;

        // response frames
        if (rsp_frame === 1'b1) begin
          if (!rdy) fail($sformatf("port %s: response byte while rdy is low", NAME));
          if (run_length == 0) response_start = port_cycle;
          if (run_length < 5) response_bytes[run_length] = rsp_data;
          run_length++;
          if (run_length == 5) deliver();
          if (run_length == 6) fail($sformatf("port %s: response frame longer than 5 bytes or with no idle cycle", NAME));
        end else if (rsp_frame === 1'b0) begin
          if (run_length > 0 && run_length < 5 && rdy) fail($sformatf("port %s: response frame of %0d bytes", NAME, run_length));
          run_length = 0;
        end else begin
          fail($sformatf("port %s: response frame strobe unknown", NAME));
        end

        // lost responses
        if (outstanding && port_cycle - outstanding_cycle > response_timeout) begin
          fail($sformatf("port %s: no response to the read of %02h%02h after %0d port cycles", NAME,
                         outstanding_frame.bytes[1], outstanding_frame.bytes[2], response_timeout));
          outstanding = 0;
          next_read();
        end
      end else begin
        ready_sampled = rdy;
        run_length = 0;
      end
    end
  end

endmodule
