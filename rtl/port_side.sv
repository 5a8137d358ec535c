// ----------------------------------------------------------------------------
// port_side.sv : receivers, alignment, voter, transmitters and link
// ----------------------------------------------------------------------------

module port_side #(
  parameter  int DEPTH      = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        chip_rst_n,
  input  logic        test_enable,

  input  logic [7:0]  pa_req_data,
  input  logic        pa_req_frame,
  output logic [7:0]  pa_rsp_data,
  output logic        pa_rsp_frame,
  output logic        pa_rdy,

  input  logic [7:0]  pb_req_data,
  input  logic        pb_req_frame,
  output logic [7:0]  pb_rsp_data,
  output logic        pb_rsp_frame,
  output logic        pb_rdy,

  input  logic [7:0]  pc_req_data,
  input  logic        pc_req_frame,
  output logic [7:0]  pc_rsp_data,
  output logic        pc_rsp_frame,
  output logic        pc_rdy,

  output logic        request_write,
  output logic [58:0] request_word,
  input  logic        request_full,

  output logic        response_read,
  input  logic [42:0] response_word,
  input  logic        response_empty,

  output logic        fifo_flush,

  output logic        link_down,
  input  logic        link_ack,
  input  logic        core_alive,
  input  logic        mbist_active,
  input  logic        tap_core_reset,
  input  logic        tap_port_reset,
  output logic        core_reset_request,
  output logic        port_reset_request,

  output logic [2:0]  event_disagree,
  output logic [2:0]  event_late,
  output logic [2:0]  event_failed,
  output logic [2:0]  event_rejoin,
  output logic        event_vote_fail
);

  logic                       ready;
  logic                       ready_seen;
  logic                       port_clear;

  logic [2:0]                 frame_busy;
  logic [2:0]                 push;
  logic [2:0]                 retract;
  logic [2:0]                 entry_valid;
  logic [2:0]                 entry_read_flag;
  logic [2:0][7:0]            entry_command;
  logic [2:0][15:0]           entry_address;
  logic [2:0][31:0]           entry_data;
  logic [2:0][7:0]            entry_stamp;
  logic [7:0]                 stamp;

  logic [2:0]                 pop;
  logic [2:0]                 flush;
  logic [2:0]                 head_valid;
  logic [2:0]                 head_read_flag;
  logic [2:0][7:0]            head_command;
  logic [2:0][15:0]           head_address;
  logic [2:0][31:0]           head_data;
  logic [2:0][7:0]            head_stamp;
  logic [2:0][COUNT_BITS-1:0] tail_reads;
  logic [2:0]                 buffer_full;
  logic [2:0]                 buffer_empty;

  logic [2:0]                 error_pending;
  logic [2:0]                 error_taken;
  logic [2:0]                 tx_free;
  logic [2:0]                 response_mask;
  logic [2:0]                 load_response;

  logic [2:0]                 copy_active;
  logic [2:0]                 copy_clk;

  // ----------------------------------------------------------------------------
  // Link
  // ----------------------------------------------------------------------------

  port_link u_link (
    .clk                (port_clk),
    .rst_n              (port_rst_n),
    .chip_rst_n         (chip_rst_n),
    .core_alive         (core_alive),
    .link_ack           (link_ack),
    .mbist_active       (mbist_active),
    .tap_core_reset     (tap_core_reset),
    .tap_port_reset     (tap_port_reset),
    .link_down          (link_down),
    .fifo_flush         (fifo_flush),
    .ready              (ready),
    .ready_seen         (ready_seen),
    .port_clear         (port_clear),
    .core_reset_request (core_reset_request),
    .port_reset_request (port_reset_request)
  );

  // one register drives all three ready pins
  assign pa_rdy = ready;
  assign pb_rdy = ready;
  assign pc_rdy = ready;

  // ----------------------------------------------------------------------------
  // Copy clock gates
  // ----------------------------------------------------------------------------

  // Each copy's receiver, alignment buffer and transmitter run behind a gate
  // of their own, so that the clock tree out to a quiet port stops. The gate
  // opens on the frame strobe straight from its pin, which lets the pin
  // registers take the first byte of a frame on the edge that sees it.
  assign copy_active[0] = pa_req_frame || frame_busy[0] || pop[0] || flush[0] || port_clear || load_response[0] ||
                          error_pending[0] || !tx_free[0];
  assign copy_active[1] = pb_req_frame || frame_busy[1] || pop[1] || flush[1] || port_clear || load_response[1] ||
                          error_pending[1] || !tx_free[1];
  assign copy_active[2] = pc_req_frame || frame_busy[2] || pop[2] || flush[2] || port_clear || load_response[2] ||
                          error_pending[2] || !tx_free[2];

  clock_gate u_copy_gate_a (
    .clk         (port_clk),
    .enable      (copy_active[0]),
    .test_enable (test_enable),
    .gated_clk   (copy_clk[0])
  );

  clock_gate u_copy_gate_b (
    .clk         (port_clk),
    .enable      (copy_active[1]),
    .test_enable (test_enable),
    .gated_clk   (copy_clk[1])
  );

  clock_gate u_copy_gate_c (
    .clk         (port_clk),
    .enable      (copy_active[2]),
    .test_enable (test_enable),
    .gated_clk   (copy_clk[2])
  );

  // ----------------------------------------------------------------------------
  // Receivers
  // ----------------------------------------------------------------------------

  port_rx u_rx_a (
    .clk             (copy_clk[0]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .ready           (ready_seen),
    .stamp           (stamp),
    .req_data        (pa_req_data),
    .req_frame       (pa_req_frame),
    .busy            (frame_busy[0]),
    .push            (push[0]),
    .retract         (retract[0]),
    .entry_valid     (entry_valid[0]),
    .entry_read_flag (entry_read_flag[0]),
    .entry_command   (entry_command[0]),
    .entry_address   (entry_address[0]),
    .entry_data      (entry_data[0]),
    .entry_stamp     (entry_stamp[0])
  );

  port_rx u_rx_b (
    .clk             (copy_clk[1]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .ready           (ready_seen),
    .stamp           (stamp),
    .req_data        (pb_req_data),
    .req_frame       (pb_req_frame),
    .busy            (frame_busy[1]),
    .push            (push[1]),
    .retract         (retract[1]),
    .entry_valid     (entry_valid[1]),
    .entry_read_flag (entry_read_flag[1]),
    .entry_command   (entry_command[1]),
    .entry_address   (entry_address[1]),
    .entry_data      (entry_data[1]),
    .entry_stamp     (entry_stamp[1])
  );

  port_rx u_rx_c (
    .clk             (copy_clk[2]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .ready           (ready_seen),
    .stamp           (stamp),
    .req_data        (pc_req_data),
    .req_frame       (pc_req_frame),
    .busy            (frame_busy[2]),
    .push            (push[2]),
    .retract         (retract[2]),
    .entry_valid     (entry_valid[2]),
    .entry_read_flag (entry_read_flag[2]),
    .entry_command   (entry_command[2]),
    .entry_address   (entry_address[2]),
    .entry_data      (entry_data[2]),
    .entry_stamp     (entry_stamp[2])
  );

  // ----------------------------------------------------------------------------
  // Alignment buffers
  // ----------------------------------------------------------------------------

  align_buffer #(
    .DEPTH (DEPTH)
  ) u_align_a (
    .clk             (copy_clk[0]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .flush           (flush[0]),
    .push            (push[0]),
    .retract         (retract[0]),
    .entry_valid     (entry_valid[0]),
    .entry_read_flag (entry_read_flag[0]),
    .entry_command   (entry_command[0]),
    .entry_address   (entry_address[0]),
    .entry_data      (entry_data[0]),
    .entry_stamp     (entry_stamp[0]),
    .pop             (pop[0]),
    .head_valid      (head_valid[0]),
    .head_read_flag  (head_read_flag[0]),
    .head_command    (head_command[0]),
    .head_address    (head_address[0]),
    .head_data       (head_data[0]),
    .head_stamp      (head_stamp[0]),
    .count           (),
    .tail_reads      (tail_reads[0]),
    .full            (buffer_full[0]),
    .empty           (buffer_empty[0])
  );

  align_buffer #(
    .DEPTH (DEPTH)
  ) u_align_b (
    .clk             (copy_clk[1]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .flush           (flush[1]),
    .push            (push[1]),
    .retract         (retract[1]),
    .entry_valid     (entry_valid[1]),
    .entry_read_flag (entry_read_flag[1]),
    .entry_command   (entry_command[1]),
    .entry_address   (entry_address[1]),
    .entry_data      (entry_data[1]),
    .entry_stamp     (entry_stamp[1]),
    .pop             (pop[1]),
    .head_valid      (head_valid[1]),
    .head_read_flag  (head_read_flag[1]),
    .head_command    (head_command[1]),
    .head_address    (head_address[1]),
    .head_data       (head_data[1]),
    .head_stamp      (head_stamp[1]),
    .count           (),
    .tail_reads      (tail_reads[1]),
    .full            (buffer_full[1]),
    .empty           (buffer_empty[1])
  );

  align_buffer #(
    .DEPTH (DEPTH)
  ) u_align_c (
    .clk             (copy_clk[2]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .flush           (flush[2]),
    .push            (push[2]),
    .retract         (retract[2]),
    .entry_valid     (entry_valid[2]),
    .entry_read_flag (entry_read_flag[2]),
    .entry_command   (entry_command[2]),
    .entry_address   (entry_address[2]),
    .entry_data      (entry_data[2]),
    .entry_stamp     (entry_stamp[2]),
    .pop             (pop[2]),
    .head_valid      (head_valid[2]),
    .head_read_flag  (head_read_flag[2]),
    .head_command    (head_command[2]),
    .head_address    (head_address[2]),
    .head_data       (head_data[2]),
    .head_stamp      (head_stamp[2]),
    .count           (),
    .tail_reads      (tail_reads[2]),
    .full            (buffer_full[2]),
    .empty           (buffer_empty[2])
  );

  // ----------------------------------------------------------------------------
  // Voter
  // ----------------------------------------------------------------------------

  voter #(
    .DEPTH (DEPTH)
  ) u_voter (
    .clk             (port_clk),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .frame_busy      (frame_busy),
    .head_present    (~buffer_empty),
    .head_valid      (head_valid),
    .head_read_flag  (head_read_flag),
    .head_command    (head_command),
    .head_address    (head_address),
    .head_data       (head_data),
    .head_stamp      (head_stamp),
    .tail_reads      (tail_reads),
    .buffer_full     (buffer_full),
    .push            (push),
    .pop             (pop),
    .flush           (flush),
    .stamp           (stamp),
    .error_pending   (error_pending),
    .error_taken     (error_taken),
    .request_full    (request_full),
    .request_write   (request_write),
    .request_word    (request_word),
    .event_disagree  (event_disagree),
    .event_late      (event_late),
    .event_failed    (event_failed),
    .event_rejoin    (event_rejoin),
    .event_vote_fail (event_vote_fail)
  );

  // ----------------------------------------------------------------------------
  // Transmitters
  // ----------------------------------------------------------------------------

  // A response word leaves the FIFO only when every copy named in its mask
  // can start the frame in the same cycle.
  assign response_mask = response_word[42:40];
  assign response_read = !response_empty && ready && ((response_mask & ~tx_free) == 3'b000);
  assign load_response = response_read ? response_mask : 3'b000;

  port_tx u_tx_a (
    .clk             (copy_clk[0]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .load_response   (load_response[0]),
    .response_status (response_word[39:32]),
    .response_data   (response_word[31:0]),
    .error_pending   (error_pending[0]),
    .error_taken     (error_taken[0]),
    .free            (tx_free[0]),
    .rsp_data        (pa_rsp_data),
    .rsp_frame       (pa_rsp_frame)
  );

  port_tx u_tx_b (
    .clk             (copy_clk[1]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .load_response   (load_response[1]),
    .response_status (response_word[39:32]),
    .response_data   (response_word[31:0]),
    .error_pending   (error_pending[1]),
    .error_taken     (error_taken[1]),
    .free            (tx_free[1]),
    .rsp_data        (pb_rsp_data),
    .rsp_frame       (pb_rsp_frame)
  );

  port_tx u_tx_c (
    .clk             (copy_clk[2]),
    .rst_n           (port_rst_n),
    .test_enable     (test_enable),
    .clear           (port_clear),
    .load_response   (load_response[2]),
    .response_status (response_word[39:32]),
    .response_data   (response_word[31:0]),
    .error_pending   (error_pending[2]),
    .error_taken     (error_taken[2]),
    .free            (tx_free[2]),
    .rsp_data        (pc_rsp_data),
    .rsp_frame       (pc_rsp_frame)
  );

endmodule
