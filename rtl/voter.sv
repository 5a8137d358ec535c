// ----------------------------------------------------------------------------
// voter.sv : three-copy request vote, skew and copy state
// ----------------------------------------------------------------------------

module voter #(
  parameter  int DEPTH      = 16,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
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
  output logic [2:0]                 pop,
  output logic [2:0]                 flush,
  output logic [7:0]                 stamp,

  output logic [2:0]                 error_pending,
  input  logic [2:0]                 error_taken,

  input  logic                       request_full,
  output logic                       request_write,
  output logic [58:0]                request_word,

  output logic [2:0]                 event_disagree,
  output logic [2:0]                 event_late,
  output logic [2:0]                 event_failed,
  output logic [2:0]                 event_rejoin,
  output logic                       event_vote_fail
);

  localparam int          SKEW_MAX       = (DEPTH - 1) * 8;
  localparam int          SKEW_MIN       = 8;
  localparam int          ERROR_BITS     = COUNT_BITS + 1;
  localparam logic [15:0] SKEW_ADDRESS   = 16'h8003;
  localparam logic [15:0] RESYNC_ADDRESS = 16'h8020;
  localparam logic [1:0]  OPCODE_READ    = 2'b01;
  localparam logic [1:0]  OPCODE_WRITE   = 2'b10;

  logic                       voter_clk;
  logic                       gate_enable;

  logic [7:0]                 cycle_count;
  logic [6:0]                 skew_limit;
  logic [2:0]                 failed;
  logic [2:0]                 disagree_last;
  logic [2:0]                 resync_pending;
  logic [2:0][7:0]            resync_cycle;
  logic [2:0][COUNT_BITS-1:0] owed;
  logic [2:0][ERROR_BITS-1:0] errors_owed;

  logic [2:0][56:0]           entry;
  logic [2:0][7:0]            age;
  logic [2:0]                 aged;
  logic [2:0]                 active;
  logic [2:0]                 in_vote;
  logic [2:0]                 own_resync;
  logic [1:0]                 active_count;
  logic [1:0]                 present_count;
  logic [1:0]                 valid_count;

  logic [56:0]                majority;
  logic [2:0]                 match;
  logic                       equal_ab;
  logic                       equal_ac;
  logic                       equal_bc;
  logic                       trigger;
  logic                       vote_due;
  logic                       vote_go;
  logic                       room;
  logic                       pass;
  logic [2:0]                 flagged;
  logic [2:0]                 taking_part;
  logic [2:0]                 late_mark;
  logic [2:0]                 lone_drop;

  logic                       result_read;
  logic                       result_write;
  logic                       voted_write;
  logic                       skew_write;
  logic [6:0]                 skew_value;
  logic [2:0]                 resync_voted;
  logic [2:0]                 response_mask;

  logic [2:0]                 owed_discard;
  logic [2:0]                 held;
  logic [2:0]                 expire;
  logic [2:0]                 failed_discard;
  logic [2:0]                 late_rejoin;
  logic [2:0]                 rejoin;
  logic                       position;
  logic [2:0]                 counting;
  logic [2:0][7:0]            resync_elapsed;
  logic [2:0]                 own_at_head;
  logic [2:0]                 lapse;
  logic [7:0]                 vote_age;
  logic [2:0]                 fail;
  logic [2:0]                 head_error;
  logic [2:0][COUNT_BITS:0]   owed_next;

  function automatic logic [1:0] count_ones(input logic [2:0] bits);
    count_ones = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
  endfunction

  // ----------------------------------------------------------------------------
  // Clock gate
  // ----------------------------------------------------------------------------

  // The cycle counter only stamps and ages live entries, so it may stop
  // whenever no frame is arriving and every buffer is empty. A copy waiting
  // for its own resync keeps it running, since that wait has a time limit.
  assign gate_enable = clear || (|frame_busy) || (|head_present) || (|error_pending) || (|resync_pending);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (voter_clk)
  );

  // ----------------------------------------------------------------------------
  // Heads
  // ----------------------------------------------------------------------------

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      entry[x]      = {head_valid[x], head_command[x], head_address[x], head_data[x]};
      age[x]        = cycle_count - head_stamp[x];
      aged[x]       = (age[x] >= {1'b0, skew_limit});
      active[x]     = !failed[x];
      in_vote[x]    = active[x] && (owed[x] == '0) && head_present[x];
      own_resync[x] = head_valid[x] && (head_command[x][7:6] == OPCODE_WRITE) &&
                      (head_address[x] == RESYNC_ADDRESS + 16'(x));
    end
  end

  assign active_count  = count_ones(active);
  assign present_count = count_ones(in_vote);
  assign valid_count   = count_ones(head_valid);

  // ----------------------------------------------------------------------------
  // Vote
  // ----------------------------------------------------------------------------

  assign majority = (entry[0] & entry[1]) | (entry[0] & entry[2]) | (entry[1] & entry[2]);
  assign equal_ab = (entry[0] == entry[1]);
  assign equal_ac = (entry[0] == entry[2]);
  assign equal_bc = (entry[1] == entry[2]);

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      match[x] = (majority == entry[x]);
    end
  end

  // Vote when every active copy is present, or at the skew limit. A full
  // buffer forces a vote only when a frame completes at it, which traffic
  // within the skew limit never does, and the vote then frees the entry that
  // the frame needs.
  assign trigger  = (|(in_vote & aged)) || (|(active & buffer_full & push));
  assign vote_due = (active_count >= 2'd2) && (in_vote != 3'b000) &&
                    ((in_vote == active) || trigger);

  // A lone drop and a late rejoin raise events, which need room in the
  // request FIFO, so they wait for it as a vote does.
  assign room     = !request_full && !clear;
  assign vote_go  = vote_due && room;

  // Invalid entries take no part in the majority. With two valid entries the
  // majority equals them whenever they agree. A majority that equals none of
  // the entries means the copies are out of step, which is a restart matter,
  // so no copy is flagged for it. With fewer than two valid entries the
  // request is dropped, and the flags follow the majority of the whole
  // entries, so copies that send the same malformed frame are not flagged.
  always_comb begin
    pass    = 1'b0;
    flagged = 3'b000;
    case (present_count)
      2'd3: begin
        if (valid_count == 2'd3) begin
          pass    = |match;
          flagged = pass ? ~match : 3'b000;
        end else if (valid_count == 2'd2) begin
          pass    = (head_valid[0] && head_valid[1] && equal_ab) ||
                    (head_valid[0] && head_valid[2] && equal_ac) ||
                    (head_valid[1] && head_valid[2] && equal_bc);
          flagged = ~head_valid;
        end else begin
          flagged = (|match) ? ~match : 3'b000;
        end
      end
      2'd2: begin
        pass = ((in_vote == 3'b011) && head_valid[0] && head_valid[1] && equal_ab) ||
               ((in_vote == 3'b101) && head_valid[0] && head_valid[2] && equal_ac) ||
               ((in_vote == 3'b110) && head_valid[1] && head_valid[2] && equal_bc);
      end
      2'd1: begin
        flagged = in_vote;
      end
      default: ;
    endcase
  end

  assign taking_part = vote_go ? in_vote : 3'b000;
  assign late_mark   = (vote_go && (present_count == 2'd2)) ? (active & ~in_vote) : 3'b000;
  assign lone_drop   = (active_count < 2'd2 && room) ? in_vote : 3'b000;

  // ----------------------------------------------------------------------------
  // Result and register writes
  // ----------------------------------------------------------------------------

  assign result_read   = (majority[55:54] == OPCODE_READ);
  assign result_write  = (majority[55:54] == OPCODE_WRITE);
  assign voted_write   = vote_go && pass && result_write;
  assign skew_write    = voted_write && (majority[47:32] == SKEW_ADDRESS) && majority[48];
  assign response_mask = (vote_go && pass && result_read) ? (in_vote & head_read_flag & head_valid) : 3'b000;

  // Every event goes into the request FIFO with the request of its cycle, or
  // alone with opcode 0, so the core applies it in vote order. Events are
  // raised only in cycles with room in the FIFO.
  assign request_write = (vote_go && pass) || (|event_disagree) || (|event_late) || (|event_failed) ||
                         (|event_rejoin) || event_vote_fail;
  assign request_word  = {response_mask, majority[55:54] & {2{vote_go && pass}}, majority[53:0]};

  always_comb begin
    if (majority[6:0] < 7'(SKEW_MIN)) begin
      skew_value = 7'(SKEW_MIN);
    end else if (majority[6:0] > 7'(SKEW_MAX)) begin
      skew_value = 7'(SKEW_MAX);
    end else begin
      skew_value = majority[6:0];
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      resync_voted[x] = voted_write && (majority[47:32] == RESYNC_ADDRESS + 16'(x));
    end
  end

  // ----------------------------------------------------------------------------
  // Late and failed copies
  // ----------------------------------------------------------------------------

  // A failed copy keeps its own resync write at the head until the voted
  // resync arrives or the entry ages out. Everything else it sends is dropped.
  // A copy whose own resync comes after the voted one (resync_pending) counts
  // in owed the positions decided since the vote, and owes them once its own
  // resync is taken, so that it rejoins in step. Its own copy must be at the
  // head while the voted position's age is within SKEW_LIMIT, as for any
  // position, and before DEPTH positions have passed, or the voted resync
  // lapses and the copy stays failed.
  //
  // Release 1.1: a held entry also lapses when the copy's buffer is full, as
  // it does at SKEW_LIMIT. The buffer takes a push in the cycle its head
  // leaves, so a frame that arrives at the full buffer is still kept, and the
  // entries behind the held one are then discarded one a cycle as a failed
  // copy's frames, each read among them answered DROPPED. A voted resync in
  // the same cycle wins, and the copy rejoins.
  assign position = vote_go || (|lone_drop);

  always_comb begin
    vote_age = 8'd0;
    for (int x = 0; x < 3; x++) begin
      if (in_vote[x] && (age[x] > vote_age)) begin
        vote_age = age[x];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      owed_discard[x]   = active[x] && (owed[x] != '0) && head_present[x];
      held[x]           = failed[x] && head_present[x] && !resync_pending[x] && own_resync[x];
      expire[x]         = held[x] && !resync_voted[x] && (aged[x] || buffer_full[x]);
      counting[x]       = failed[x] && resync_pending[x] && position;
      resync_elapsed[x] = cycle_count - resync_cycle[x];
      own_at_head[x]    = head_present[x] && own_resync[x];
      owed_next[x]      = {1'b0, owed[x]} - {{COUNT_BITS{1'b0}}, owed_discard[x]} +
                          {{COUNT_BITS{1'b0}}, late_mark[x]} + {{COUNT_BITS{1'b0}}, counting[x]};
      lapse[x]          = failed[x] && resync_pending[x] &&
                          ((owed_next[x] >= (COUNT_BITS + 1)'(DEPTH)) ||
                           (!own_at_head[x] && (resync_elapsed[x] >= {1'b0, skew_limit})));
      late_rejoin[x]    = failed[x] && head_present[x] && !held[x] && resync_pending[x] && own_resync[x] &&
                          !lapse[x];
      failed_discard[x] = failed[x] && head_present[x] && !held[x] && (room || !late_rejoin[x]);
      rejoin[x]         = (held[x] && resync_voted[x]) || (late_rejoin[x] && room);
      fail[x]           = (active[x] && (owed_next[x] >= (COUNT_BITS + 1)'(DEPTH))) ||
                          (taking_part[x] && flagged[x] && disagree_last[x]);
      head_error[x]     = head_read_flag[x] && !response_mask[x] &&
                          (taking_part[x] || owed_discard[x] || failed_discard[x] || lone_drop[x]);
      pop[x]            = taking_part[x] || owed_discard[x] || failed_discard[x] || lone_drop[x] ||
                          (held[x] && resync_voted[x]) || expire[x];
    end
  end

  assign flush = fail;

  // ----------------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------------

  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
      skew_limit  <= 7'(SKEW_MAX);
    end else begin
      cycle_count <= cycle_count + 8'd1;
      if (clear) begin
        skew_limit <= 7'(SKEW_MAX);
      end else if (skew_write) begin
        skew_limit <= skew_value;
      end
    end
  end

  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      failed         <= 3'b000;
      disagree_last  <= 3'b000;
      resync_pending <= 3'b000;
      resync_cycle   <= '0;
      owed           <= '0;
    end else if (clear) begin
      failed         <= 3'b000;
      disagree_last  <= 3'b000;
      resync_pending <= 3'b000;
      resync_cycle   <= '0;
      owed           <= '0;
    end else begin
      for (int x = 0; x < 3; x++) begin
        if (fail[x]) begin
          failed[x]         <= 1'b1;
          disagree_last[x]  <= 1'b0;
          resync_pending[x] <= 1'b0;
          owed[x]           <= '0;
        end else if (rejoin[x]) begin
          // owed is zero unless the copy's own resync came after the vote
          failed[x]         <= 1'b0;
          disagree_last[x]  <= 1'b0;
          resync_pending[x] <= 1'b0;
          owed[x]           <= owed_next[x][COUNT_BITS-1:0];
        end else if (lapse[x]) begin
          resync_pending[x] <= 1'b0;
          owed[x]           <= '0;
        end else begin
          owed[x] <= owed_next[x][COUNT_BITS-1:0];
          if (taking_part[x]) begin
            disagree_last[x] <= flagged[x];
          end
          // a second voted resync while one is pending is only a position
          if (failed[x] && resync_voted[x] && !resync_pending[x]) begin
            resync_pending[x] <= 1'b1;
            resync_cycle[x]   <= cycle_count - vote_age;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Error responses
  // ----------------------------------------------------------------------------

  // A failing copy also owes an error for every read left behind its head,
  // because the flush removes them unanswered.
  always_ff @(posedge voter_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors_owed <= '0;
    end else if (clear) begin
      errors_owed <= '0;
    end else begin
      for (int x = 0; x < 3; x++) begin
        logic [ERROR_BITS:0] total;
        total = {1'b0, errors_owed[x]} + (ERROR_BITS + 1)'(head_error[x]) -
                (ERROR_BITS + 1)'(error_taken[x]);
        if (fail[x]) begin
          total = total + (ERROR_BITS + 1)'(tail_reads[x]);
        end
        errors_owed[x] <= total[ERROR_BITS] ? '1 : total[ERROR_BITS-1:0];
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      error_pending[x] = (errors_owed[x] != '0);
    end
  end

  // ----------------------------------------------------------------------------
  // Events
  // ----------------------------------------------------------------------------

  assign stamp           = cycle_count;
  assign event_disagree  = taking_part & flagged;
  assign event_late      = late_mark;
  assign event_failed    = fail;
  assign event_rejoin    = rejoin;
  assign event_vote_fail = (vote_go && !pass) || (|lone_drop);

endmodule
