// ----------------------------------------------------------------------------
// vmc_core.sv : Beaumaris-VMC core without pads
// ----------------------------------------------------------------------------

module vmc_core #(
  parameter int DEPTH = 16
) (
  input  logic [7:0] pa_req_data,
  input  logic       pa_req_frame,
  output logic [7:0] pa_rsp_data,
  output logic       pa_rsp_frame,
  output logic       pa_rdy,

  input  logic [7:0] pb_req_data,
  input  logic       pb_req_frame,
  output logic [7:0] pb_rsp_data,
  output logic       pb_rsp_frame,
  output logic       pb_rdy,

  input  logic [7:0] pc_req_data,
  input  logic       pc_req_frame,
  output logic [7:0] pc_rsp_data,
  output logic       pc_rsp_frame,
  output logic       pc_rdy,

  input  logic       core_clk,
  input  logic       port_clk,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       err_irq,

  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int SKEW_MAX     = (DEPTH - 1) * 8;
  localparam int INDEX_WIDTH  = 3;
  localparam int TAG_WIDTH    = 2 + 11 + INDEX_WIDTH + 3;
  localparam int EVENTS       = 13;

  // The scan script replaces these ties when it stitches the chains
  assign scan_out = '0;

  // ==========================================================================
  // Resets and clocks
  // ==========================================================================

  logic core_rst_n;
  logic port_rst_n;
  logic tap_rst_n;
  logic core_reset_request;
  logic port_reset_request;
  logic core_reset_source;
  logic port_reset_source;
  logic clk;

  // The TAP reset requests are masked in test mode so that scan reaches every
  // flop straight from rst_n.
  assign core_reset_source = rst_n & (test_mode | ~core_reset_request);
  assign port_reset_source = rst_n & (test_mode | ~port_reset_request);

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_reset_source),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk         (port_clk),
    .async_rst_n (port_reset_source),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  reset_sync u_tap_reset (
    .clk         (tck),
    .async_rst_n (trst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (tap_rst_n)
  );

  // --------------------------------------------------------------------------
  // Root gate and wake-up flags
  // --------------------------------------------------------------------------

  logic                  request_empty;
  logic                  link_down;
  logic                  link_down_synced;
  logic                  link_ack;
  logic                  core_busy;
  logic                  step_tick;
  logic                  step_taken;
  logic                  step_pending;
  logic                  interval_tick;
  logic                  interval_pending;
  logic                  mbist_start_pulse;
  logic                  mbist_pending;

  core_clock u_core_clock (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gated_clk        (clk),
    .request_waiting  (~request_empty),
    .link_change      (link_down_synced ^ link_ack),
    .busy             (core_busy),
    .step_tick        (step_tick),
    .step_taken       (step_taken),
    .step_pending     (step_pending),
    .interval_tick    (interval_tick),
    .interval_pending (interval_pending),
    .mbist_start      (mbist_start_pulse),
    .mbist_pending    (mbist_pending)
  );

  // ==========================================================================
  // Port side
  // ==========================================================================

  logic        request_write;
  logic [58:0] request_word;
  logic        request_full;
  logic        response_read;
  logic [42:0] response_read_word;
  logic        response_empty;
  logic        fifo_flush;
  logic        mbist_request;
  logic        mbist_active;
  logic [1:0]  domain_reset;
  logic [2:0]  event_disagree;
  logic [2:0]  event_late;
  logic [2:0]  event_failed;
  logic [2:0]  event_rejoin;
  logic        event_vote_fail;

  // The link goes down from the start request on, before the engine has taken
  // it. The two terms come from the free and the gated branch, so their OR is
  // registered on the free clock to give the port synchronizer a glitch-free
  // source.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mbist_active <= 1'b0;
    end else begin
      mbist_active <= mbist_request | mbist_pending;
    end
  end

  port_side #(
    .DEPTH (DEPTH)
  ) u_port (
    .port_clk           (port_clk),
    .port_rst_n         (port_rst_n),
    .chip_rst_n         (rst_n),
    .test_enable        (scan_en),
    .pa_req_data        (pa_req_data),
    .pa_req_frame       (pa_req_frame),
    .pa_rsp_data        (pa_rsp_data),
    .pa_rsp_frame       (pa_rsp_frame),
    .pa_rdy             (pa_rdy),
    .pb_req_data        (pb_req_data),
    .pb_req_frame       (pb_req_frame),
    .pb_rsp_data        (pb_rsp_data),
    .pb_rsp_frame       (pb_rsp_frame),
    .pb_rdy             (pb_rdy),
    .pc_req_data        (pc_req_data),
    .pc_req_frame       (pc_req_frame),
    .pc_rsp_data        (pc_rsp_data),
    .pc_rsp_frame       (pc_rsp_frame),
    .pc_rdy             (pc_rdy),
    .request_write      (request_write),
    .request_word       (request_word),
    .request_full       (request_full),
    .response_read      (response_read),
    .response_word      (response_read_word),
    .response_empty     (response_empty),
    .fifo_flush         (fifo_flush),
    .link_down          (link_down),
    .link_ack           (link_ack),
    .core_alive         (core_rst_n),
    .mbist_active       (mbist_active),
    .tap_core_reset     (domain_reset[0]),
    .tap_port_reset     (domain_reset[1]),
    .core_reset_request (core_reset_request),
    .port_reset_request (port_reset_request),
    .event_disagree     (event_disagree),
    .event_late         (event_late),
    .event_failed       (event_failed),
    .event_rejoin       (event_rejoin),
    .event_vote_fail    (event_vote_fail)
  );

  // ==========================================================================
  // Clock-crossing FIFOs and link
  // ==========================================================================

  logic [EVENTS-1:0] port_event;
  logic              request_take;
  logic [58:0]       request_head;
  logic [EVENTS-1:0] request_head_events;
  logic              response_write;
  logic [42:0]       response_word;
  logic              response_full;
  logic              link_open;
  logic              link_closed;
  logic              link_draining;
  logic              host_reads_idle;

  assign port_event = {event_vote_fail, event_rejoin, event_failed, event_late, event_disagree};

  // Voter events travel with the requests, so the core applies them in vote
  // order. The read half runs on the free clock because its pointer
  // synchronizers must see the port write while the root gate is closed.
  cdc_fifo #(
    .WIDTH (59 + EVENTS)
  ) u_req_fifo (
    .test_enable  (scan_en),
    .write_clk    (port_clk),
    .write_rst_n  (port_rst_n),
    .write_flush  (fifo_flush),
    .write_enable (request_write),
    .write_data   ({port_event, request_word}),
    .write_full   (request_full),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_flush   (link_closed),
    .read_enable  (request_take),
    .read_data    ({request_head_events, request_head}),
    .read_empty   (request_empty)
  );

  cdc_fifo #(
    .WIDTH (43)
  ) u_rsp_fifo (
    .test_enable  (scan_en),
    .write_clk    (clk),
    .write_rst_n  (core_rst_n),
    .write_flush  (link_down_synced),
    .write_enable (response_write),
    .write_data   (response_word),
    .write_full   (response_full),
    .read_clk     (port_clk),
    .read_rst_n   (port_rst_n),
    .read_flush   (fifo_flush),
    .read_enable  (response_read),
    .read_data    (response_read_word),
    .read_empty   (response_empty)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_link_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (link_down),
    .data_out (link_down_synced)
  );

  // Acknowledge only once no host read can still write a response and the
  // request FIFO is drained of its events. The port's last write pointer
  // crosses beside link_down and can be seen up to three cycles after it, so
  // the FIFO must still read empty in the fourth cycle of the drain.
  logic [1:0] drain_count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_count <= 2'd0;
    end else if (!link_draining) begin
      drain_count <= 2'd0;
    end else if (drain_count != 2'd3) begin
      drain_count <= drain_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_ack <= 1'b1;
    end else begin
      link_ack <= link_down_synced & (link_ack | (host_reads_idle & request_empty & (drain_count == 2'd3)));
    end
  end

  assign link_open     = ~link_down_synced & ~link_ack;
  assign link_closed   =  link_down_synced &  link_ack;
  assign link_draining =  link_down_synced & ~link_ack;

  // ==========================================================================
  // Arbitration, queue and banks
  // ==========================================================================

  logic                   register_write;
  logic                   register_read;
  logic [14:0]            register_address;
  logic [31:0]            register_data;
  logic [3:0]             register_byte_enable;
  logic [31:0]            register_read_data;

  logic                   queue_load;
  logic                   queue_push;
  logic [10:0]            queue_push_address;
  logic [31:0]            queue_push_data;
  logic [3:0]             queue_push_byte_enable;
  logic [INDEX_WIDTH-1:0] queue_push_index;
  logic                   queue_release;
  logic [INDEX_WIDTH-1:0] queue_release_index;
  logic [10:0]            queue_host_address;
  logic                   queue_host_match;
  logic [10:0]            queue_scrub_address;
  logic                   queue_scrub_match;
  logic [INDEX_WIDTH-1:0] queue_read_index;
  logic [31:0]            queue_read_data;
  logic [3:0]             queue_read_byte_enable;
  logic                   queue_full;
  logic                   queue_empty;

  logic                   scrub_read_request;
  logic [10:0]            scrub_read_address;
  logic                   scrub_read_grant;
  logic                   scrub_writeback_request;
  logic [10:0]            scrub_writeback_address;
  logic [47:0]            scrub_writeback_word;
  logic                   scrub_writeback_grant;
  logic                   host_write;
  logic [10:0]            host_write_address;
  logic                   scrub_result_valid;

  logic [31:0]            encode_data;
  logic [15:0]            encode_check;
  logic                   einj_arm;
  logic [31:0]            einj_data;
  logic [15:0]            einj_check;
  logic                   einj_consume;

  logic [3:0]             access_valid;
  logic                   access_write;
  logic [8:0]             access_row;
  logic [47:0]            access_word;
  logic [3:0][47:0]       read_word;

  logic                   decode_valid;
  logic [47:0]            decode_word;
  logic [TAG_WIDTH-1:0]   decode_tag;
  logic                   decoded_valid;
  logic [31:0]            decoded_data;
  logic [15:0]            decoded_check;
  logic                   decoded_corrected;
  logic                   decoded_uncorrectable;
  logic [TAG_WIDTH-1:0]   decoded_tag;

  logic                   corrected_event;
  logic                   uncorrectable_event;
  logic                   rmw_abort_event;
  logic [EVENTS-1:0]      vote_event;
  logic                   banks_granted;
  logic                   arbiter_busy;

  arbiter #(
    .READ_LATENCY (3),
    .INDEX_WIDTH  (INDEX_WIDTH),
    .TAG_WIDTH    (TAG_WIDTH),
    .EVENTS       (EVENTS)
  ) u_arbiter (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .request_valid           (~request_empty),
    .request_word            (request_head),
    .request_events          (request_head_events),
    .request_take            (request_take),
    .register_write          (register_write),
    .register_read           (register_read),
    .register_address        (register_address),
    .register_data           (register_data),
    .register_byte_enable    (register_byte_enable),
    .register_read_data      (register_read_data),
    .response_space          ({2'b00, ~response_full}),
    .response_write          (response_write),
    .response_word           (response_word),
    .queue_load              (queue_load),
    .queue_push              (queue_push),
    .queue_push_address      (queue_push_address),
    .queue_push_data         (queue_push_data),
    .queue_push_byte_enable  (queue_push_byte_enable),
    .queue_push_index        (queue_push_index),
    .queue_release           (queue_release),
    .queue_release_index     (queue_release_index),
    .queue_host_address      (queue_host_address),
    .queue_host_match        (queue_host_match),
    .queue_scrub_address     (queue_scrub_address),
    .queue_scrub_match       (queue_scrub_match),
    .queue_read_index        (queue_read_index),
    .queue_read_data         (queue_read_data),
    .queue_read_byte_enable  (queue_read_byte_enable),
    .queue_full              (queue_full),
    .queue_empty             (queue_empty),
    .scrub_read_request      (scrub_read_request),
    .scrub_read_address      (scrub_read_address),
    .scrub_read_grant        (scrub_read_grant),
    .scrub_writeback_request (scrub_writeback_request),
    .scrub_writeback_address (scrub_writeback_address),
    .scrub_writeback_word    (scrub_writeback_word),
    .scrub_writeback_grant   (scrub_writeback_grant),
    .host_write              (host_write),
    .host_write_address      (host_write_address),
    .scrub_result_valid      (scrub_result_valid),
    .encode_data             (encode_data),
    .encode_check            (encode_check),
    .einj_arm                (einj_arm),
    .einj_data               (einj_data),
    .einj_check              (einj_check),
    .einj_consume            (einj_consume),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_row              (access_row),
    .access_word             (access_word),
    .read_word               (read_word),
    .decode_valid            (decode_valid),
    .decode_word             (decode_word),
    .decode_tag              (decode_tag),
    .decoded_valid           (decoded_valid),
    .decoded_data            (decoded_data),
    .decoded_corrected       (decoded_corrected),
    .decoded_uncorrectable   (decoded_uncorrectable),
    .decoded_tag             (decoded_tag),
    .corrected_event         (corrected_event),
    .uncorrectable_event     (uncorrectable_event),
    .rmw_abort_event         (rmw_abort_event),
    .vote_event              (vote_event),
    .link_open               (link_open),
    .link_closed             (link_closed),
    .link_draining           (link_draining),
    .host_reads_idle         (host_reads_idle),
    .mbist_request           (mbist_request),
    .banks_granted           (banks_granted),
    .busy                    (arbiter_busy)
  );

  write_queue #(
    .ENTRIES     (8),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_write_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load             (queue_load),
    .push             (queue_push),
    .push_address     (queue_push_address),
    .push_data        (queue_push_data),
    .push_byte_enable (queue_push_byte_enable),
    .push_index       (queue_push_index),
    .release_entry    (queue_release),
    .release_index    (queue_release_index),
    .host_address     (queue_host_address),
    .host_match       (queue_host_match),
    .scrub_address    (queue_scrub_address),
    .scrub_match      (queue_scrub_match),
    .read_index       (queue_read_index),
    .read_data        (queue_read_data),
    .read_byte_enable (queue_read_byte_enable),
    .full             (queue_full),
    .empty            (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic             bist_enable;
  logic             bist_memory_enable;
  logic             bist_write_enable;
  logic             bist_read_enable;
  logic [8:0]       bist_row;
  logic             bist_data;
  logic [3:0][31:0] bist_data_out;
  logic [3:0][15:0] bist_check_out;

  bank u_bank_0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid[0]),
    .access_write        (access_write),
    .access_row          (access_row),
    .access_word         (access_word),
    .read_word           (read_word[0]),
    .read_valid          (),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_row            (bist_row),
    .bist_data_in_data   ({32{bist_data}}),
    .bist_data_in_check  ({16{bist_data}}),
    .bist_data_out_data  (bist_data_out[0]),
    .bist_data_out_check (bist_check_out[0])
  );

  bank u_bank_1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid[1]),
    .access_write        (access_write),
    .access_row          (access_row),
    .access_word         (access_word),
    .read_word           (read_word[1]),
    .read_valid          (),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_row            (bist_row),
    .bist_data_in_data   ({32{bist_data}}),
    .bist_data_in_check  ({16{bist_data}}),
    .bist_data_out_data  (bist_data_out[1]),
    .bist_data_out_check (bist_check_out[1])
  );

  bank u_bank_2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid[2]),
    .access_write        (access_write),
    .access_row          (access_row),
    .access_word         (access_word),
    .read_word           (read_word[2]),
    .read_valid          (),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_row            (bist_row),
    .bist_data_in_data   ({32{bist_data}}),
    .bist_data_in_check  ({16{bist_data}}),
    .bist_data_out_data  (bist_data_out[2]),
    .bist_data_out_check (bist_check_out[2])
  );

  bank u_bank_3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_valid        (access_valid[3]),
    .access_write        (access_write),
    .access_row          (access_row),
    .access_word         (access_word),
    .read_word           (read_word[3]),
    .read_valid          (),
    .bist_enable         (bist_enable),
    .bist_memory_enable  (bist_memory_enable),
    .bist_write_enable   (bist_write_enable),
    .bist_read_enable    (bist_read_enable),
    .bist_row            (bist_row),
    .bist_data_in_data   ({32{bist_data}}),
    .bist_data_in_check  ({16{bist_data}}),
    .bist_data_out_data  (bist_data_out[3]),
    .bist_data_out_check (bist_check_out[3])
  );

  // --------------------------------------------------------------------------
  // Codec
  // --------------------------------------------------------------------------

  rs_encoder u_encoder (
    .data  (encode_data),
    .check (encode_check)
  );

  rs_decoder #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_decoder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .in_valid          (decode_valid),
    .in_word           (decode_word),
    .in_tag            (decode_tag),
    .out_valid         (decoded_valid),
    .out_data          (decoded_data),
    .out_check         (decoded_check),
    .out_corrected     (decoded_corrected),
    .out_uncorrectable (decoded_uncorrectable),
    .out_tag           (decoded_tag)
  );

  // ==========================================================================
  // Scrubber, registers and interrupt
  // ==========================================================================

  logic              scrub_enable;
  logic [3:0]        scrub_rate;
  logic [15:0]       interval_length;
  logic [15:0]       count_corrected;
  logic [15:0]       count_uncorrectable;
  logic [15:0]       count_repeat;
  logic [4:0]        log_count;
  logic [3:0]        log_next;
  logic [15:0]       log_valid;
  logic [15:0][10:0] log_address;
  logic              scrub_busy;
  logic [31:0]       status;
  logic [31:0]       irq_enable;
  logic              irq_busy;

  assign step_taken = scrub_read_grant | ~scrub_enable;

  scrubber u_scrubber (
    .clk                  (clk),
    .free_clk             (core_clk),
    .rst_n                (core_rst_n),
    .test_enable          (scan_en),
    .scrub_enable         (scrub_enable),
    .scrub_rate           (scrub_rate),
    .interval_length      (interval_length),
    .step_tick            (step_tick),
    .interval_tick        (interval_tick),
    .step_pending         (step_pending),
    .interval_pending     (interval_pending),
    .read_request         (scrub_read_request),
    .read_address         (scrub_read_address),
    .read_grant           (scrub_read_grant),
    .writeback_request    (scrub_writeback_request),
    .writeback_address    (scrub_writeback_address),
    .writeback_word       (scrub_writeback_word),
    .writeback_grant      (scrub_writeback_grant),
    .host_write           (host_write),
    .host_write_address   (host_write_address),
    .result_valid         (scrub_result_valid),
    .result_corrected     (decoded_corrected),
    .result_uncorrectable (decoded_uncorrectable),
    .result_data          (decoded_data),
    .result_check         (decoded_check),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (count_uncorrectable),
    .count_repeat         (count_repeat),
    .log_count            (log_count),
    .log_next             (log_next),
    .log_valid            (log_valid),
    .log_address          (log_address),
    .busy                 (scrub_busy)
  );

  // The voter restarts with every copy active and the reset skew limit when
  // the link drops, so both copies follow link_ack.
  regfile #(
    .SKEW_MAX (SKEW_MAX)
  ) u_regfile (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .write_valid         (register_write),
    .write_address       (register_address),
    .write_data          (register_data),
    .write_byte_enable   (register_byte_enable),
    .read_valid          (register_read),
    .read_address        (register_address),
    .read_data           (register_read_data),
    .disagree_event      (vote_event[2:0]),
    .late_event          (vote_event[5:3]),
    .failed_event        (vote_event[8:6]),
    .rejoin_event        (vote_event[11:9]),
    .vote_fail_event     (vote_event[12]),
    .link_down           (link_ack),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .rmw_abort_event     (rmw_abort_event),
    .interval_event      (interval_pending),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .count_repeat        (count_repeat),
    .log_count           (log_count),
    .log_next            (log_next),
    .log_valid           (log_valid),
    .log_address         (log_address),
    .scrub_enable        (scrub_enable),
    .scrub_rate          (scrub_rate),
    .interval_length     (interval_length),
    .einj_data           (einj_data),
    .einj_check          (einj_check),
    .einj_arm            (einj_arm),
    .einj_consume        (einj_consume),
    .status              (status),
    .irq_enable          (irq_enable)
  );

  irq u_irq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .status     (status),
    .irq_enable (irq_enable),
    .err_irq    (err_irq),
    .busy       (irq_busy)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  logic       mbist_busy;
  logic       mbist_start;
  logic       mbist_inject;
  logic [2:0] mbist_inject_macro;
  logic [8:0] mbist_inject_row;
  logic       mbist_done;
  logic       mbist_fail;
  logic [7:0] mbist_fail_mask;
  logic [2:0] mbist_first_macro;
  logic [8:0] mbist_first_row;

  jtag_tap u_tap (
    .tck                (tck),
    .trst_n             (tap_rst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_start        (mbist_start),
    .mbist_inject       (mbist_inject),
    .mbist_inject_macro (mbist_inject_macro),
    .mbist_inject_row   (mbist_inject_row),
    .domain_reset       (domain_reset),
    .mbist_done         (mbist_done),
    .mbist_running      (mbist_busy),
    .mbist_fail         (mbist_fail),
    .mbist_fail_mask    (mbist_fail_mask),
    .mbist_first_macro  (mbist_first_macro),
    .mbist_first_row    (mbist_first_row)
  );

  // Source reset by the pin, so a TAP reset alone makes no edge. The toggle
  // takes the start pulse on the falling edge in Update-DR, with the TAP's
  // update registers.
  toggle_sync #(
    .SOURCE_FALLING (1'b1)
  ) u_mbist_start_sync (
    .source_clk        (tck),
    .source_rst_n      (rst_n),
    .pulse_in          (mbist_start),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .pulse_out         (mbist_start_pulse)
  );

  mbist u_mbist (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (mbist_pending),
    .inject             (mbist_inject),
    .inject_macro       (mbist_inject_macro),
    .inject_row         (mbist_inject_row),
    .busy               (mbist_busy),
    .mbist_request      (mbist_request),
    .banks_granted      (banks_granted),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_row           (bist_row),
    .bist_data          (bist_data),
    .data_dout          (bist_data_out),
    .check_dout         (bist_check_out),
    .done               (mbist_done),
    .fail               (mbist_fail),
    .fail_mask          (mbist_fail_mask),
    .first_macro        (mbist_first_macro),
    .first_row          (mbist_first_row)
  );

  // --------------------------------------------------------------------------
  // Root gate enable
  // --------------------------------------------------------------------------

  assign core_busy = arbiter_busy | scrub_busy | irq_busy | mbist_busy;

endmodule
