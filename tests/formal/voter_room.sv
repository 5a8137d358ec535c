// ----------------------------------------------------------------------------
// voter_room.sv : voter events only with a request FIFO write
// ----------------------------------------------------------------------------

module voter_room #(
  parameter  int DEPTH      = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [2:0]                 frame_busy,
  input  logic [2:0]                 head_present,
  input  logic [2:0]                 head_valid,
  input  logic [2:0]                 head_read_flag,
  input  logic [2:0][7:0]            head_command,
  input  logic [2:0][15:0]           head_address,
  input  logic [2:0][31:0]           head_data,
  input  logic [2:0][7:0]            head_stamp,
  input  logic [2:0][COUNT_BITS-1:0] tail_reads,
  input  logic [2:0]                 buffer_full,
  input  logic [2:0]                 push,
  input  logic [2:0]                 error_taken,
  input  logic                       request_full
);

  logic [2:0]  disagree;
  logic [2:0]  late;
  logic [2:0]  failed;
  logic [2:0]  rejoin;
  logic        vote_fail;
  logic        request_write;
  logic [58:0] request_word;
  logic        events;
  logic        started = 1'b0;

  voter #(
    .DEPTH (DEPTH)
  ) u_voter (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .clear           (clear),
    .frame_busy      (frame_busy),
    .head_present    (head_present),
    .head_valid      (head_valid),
    .head_read_flag  (head_read_flag),
    .head_command    (head_command),
    .head_address    (head_address),
    .head_data       (head_data),
    .head_stamp      (head_stamp),
    .tail_reads      (tail_reads),
    .buffer_full     (buffer_full),
    .push            (push),
    .pop             (),
    .flush           (),
    .stamp           (),
    .error_pending   (),
    .error_taken     (error_taken),
    .request_full    (request_full),
    .request_write   (request_write),
    .request_word    (request_word),
    .event_disagree  (disagree),
    .event_late      (late),
    .event_failed    (failed),
    .event_rejoin    (rejoin),
    .event_vote_fail (vote_fail)
  );

  // Reset first
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Events only beside an accepted FIFO write, alone only with opcode 0
  assign events = (|disagree) | (|late) | (|failed) | (|rejoin) | vote_fail;

  always_comb begin
    if (rst_n) begin
      assert (!events || (request_write && !request_full && !clear));
      assert (!request_write || (u_voter.vote_go && u_voter.pass) || (request_word[58:54] == 5'd0));
      for (int x = 0; x < 3; x++) begin
        assert (u_voter.owed[x] < COUNT_BITS'(DEPTH));
      end
    end
  end

endmodule
