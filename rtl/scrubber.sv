// ----------------------------------------------------------------------------
// scrubber.sv : scrub stepping, interval statistics and error log
// ----------------------------------------------------------------------------

module scrubber (
  input  logic                clk,
  input  logic                free_clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                scrub_enable,
  input  logic [3:0]          scrub_rate,
  input  logic [15:0]         interval_length,

  output logic                step_tick,
  output logic                interval_tick,
  input  logic                step_pending,
  input  logic                interval_pending,

  output logic                read_request,
  output logic [10:0]         read_address,
  input  logic                read_grant,

  output logic                writeback_request,
  output logic [10:0]         writeback_address,
  output logic [47:0]         writeback_word,
  input  logic                writeback_grant,

  input  logic                host_write,
  input  logic [10:0]         host_write_address,

  input  logic                result_valid,
  input  logic                result_corrected,
  input  logic                result_uncorrectable,
  input  logic [31:0]         result_data,
  input  logic [15:0]         result_check,

  output logic [15:0]         count_corrected,
  output logic [15:0]         count_uncorrectable,
  output logic [15:0]         count_repeat,
  output logic [4:0]          log_count,
  output logic [3:0]          log_next,
  output logic [15:0]         log_valid,
  output logic [15:0][10:0]   log_address,

  output logic                busy
);

  // ==========================================================================
  // Timers on the free-running clock
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Step rate
  // --------------------------------------------------------------------------

  // Only the low four bits of each timer run on the free clock. The upper
  // bits sit behind a gate that opens on the carry, so at the slowest rate
  // the timers cost about a quarter of their flops in clock power.
  logic [3:0]  rate_low;
  logic [14:0] rate_high;
  logic [18:0] rate_count;
  logic [18:0] rate_mask;
  logic        rate_clear;
  logic        rate_clk;

  assign rate_count = {rate_high, rate_low};

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      rate_mask[i] = (i < 4 + int'(scrub_rate));
    end
  end

  // Compare on the masked bits so that a lower rate written mid-count still
  // ends the current period.
  assign step_tick  = scrub_enable & (&(rate_count | ~rate_mask));
  assign rate_clear = ~scrub_enable | step_tick;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_low <= '0;
    end else if (rate_clear) begin
      rate_low <= '0;
    end else begin
      rate_low <= rate_low + 4'd1;
    end
  end

  clock_gate u_rate_gate (
    .clk         (free_clk),
    .enable      ((&rate_low) | (rate_clear & (|rate_high))),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_high <= '0;
    end else if (rate_clear) begin
      rate_high <= '0;
    end else begin
      rate_high <= rate_high + 15'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics interval
  // --------------------------------------------------------------------------

  logic [3:0]  prescale_low;
  logic [7:0]  prescale_high;
  logic [15:0] interval_count;
  logic        prescale_wrap;
  logic        interval_clk;

  assign prescale_wrap = (&prescale_low) & (&prescale_high);
  assign interval_tick = prescale_wrap & (interval_count >= interval_length);

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_low <= '0;
    end else begin
      prescale_low <= prescale_low + 4'd1;
    end
  end

  clock_gate u_interval_gate (
    .clk         (free_clk),
    .enable      (&prescale_low),
    .test_enable (test_enable),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale_high  <= '0;
      interval_count <= '0;
    end else begin
      prescale_high <= prescale_high + 8'd1;
      if (interval_tick) begin
        interval_count <= '0;
      end else if (prescale_wrap) begin
        interval_count <= interval_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Step sequence
  // ==========================================================================

  logic [10:0] pointer;
  logic        advance;
  logic        reading;
  logic        writeback_pending;
  logic        dropped;
  logic        drop_now;
  logic        tally;
  logic        tally_corrected;
  logic        tally_uncorrectable;

  // One step at a time: the next read waits for the writeback and the tally.
  // The pointer holds the step's address until the step is over and moves one
  // cycle later, so the late grants only ever load single flags.
  assign read_request = scrub_enable & step_pending & ~reading & ~writeback_pending & ~tally & ~advance;
  assign read_address = pointer;

  assign drop_now = host_write & (host_write_address == pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      advance <= 1'b0;
      reading <= 1'b0;
      dropped <= 1'b0;
    end else begin
      advance <= (tally & ~writeback_pending) | (writeback_pending & (writeback_grant | drop_now));

      if (read_grant) begin
        reading <= 1'b1;
        dropped <= 1'b0;
      end else if (result_valid) begin
        reading <= 1'b0;
      end

      if (advance) begin
        pointer <= pointer + 11'd1;
      end

      if ((reading || writeback_pending) && drop_now) begin
        dropped <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Writeback of a corrected word
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_word    <= '0;
    end else begin
      if (result_valid) begin
        writeback_pending <= result_corrected & ~dropped & ~drop_now;
        writeback_word    <= {result_check, result_data};
      end else if (writeback_grant || drop_now) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  assign writeback_request = writeback_pending;
  assign writeback_address = pointer;

  // ==========================================================================
  // Statistics
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tally               <= 1'b0;
      tally_corrected     <= 1'b0;
      tally_uncorrectable <= 1'b0;
    end else begin
      tally               <= result_valid;
      tally_corrected     <= result_corrected;
      tally_uncorrectable <= result_uncorrectable;
    end
  end

  // --------------------------------------------------------------------------
  // Log lookup
  // --------------------------------------------------------------------------

  logic log_hit;
  logic log_insert;
  logic repeat_seen;

  always_comb begin
    log_hit = 1'b0;
    for (int i = 0; i < 16; i++) begin
      log_hit = log_hit | (log_valid[i] & (log_address[i] == pointer));
    end
  end

  assign repeat_seen = tally & tally_corrected & log_hit;
  assign log_insert  = tally & tally_corrected & ~log_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid   <= '0;
      log_address <= '0;
      log_next    <= '0;
      log_count   <= '0;
    end else if (log_insert) begin
      log_valid[log_next]   <= 1'b1;
      log_address[log_next] <= pointer;
      log_next              <= log_next + 4'd1;
      if (log_count != 5'd16) begin
        log_count <= log_count + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interval counts
  // --------------------------------------------------------------------------

  logic [15:0] running_corrected;
  logic [15:0] running_uncorrectable;
  logic [15:0] running_repeat;
  logic        add_corrected;
  logic        add_uncorrectable;

  assign add_corrected     = tally & tally_corrected;
  assign add_uncorrectable = tally & tally_uncorrectable;

  // An event in the cycle that ends the interval is counted in the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_corrected     <= '0;
      running_uncorrectable <= '0;
      running_repeat        <= '0;
      count_corrected       <= '0;
      count_uncorrectable   <= '0;
      count_repeat          <= '0;
    end else if (interval_pending) begin
      count_corrected       <= running_corrected;
      count_uncorrectable   <= running_uncorrectable;
      count_repeat          <= running_repeat;
      running_corrected     <= {15'd0, add_corrected};
      running_uncorrectable <= {15'd0, add_uncorrectable};
      running_repeat        <= {15'd0, repeat_seen};
    end else begin
      if (add_corrected && running_corrected != 16'hFFFF) begin
        running_corrected <= running_corrected + 16'd1;
      end
      if (add_uncorrectable && running_uncorrectable != 16'hFFFF) begin
        running_uncorrectable <= running_uncorrectable + 16'd1;
      end
      if (repeat_seen && running_repeat != 16'hFFFF) begin
        running_repeat <= running_repeat + 16'd1;
      end
    end
  end

  assign busy = reading | writeback_pending | tally | advance;

endmodule
