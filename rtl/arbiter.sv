// ----------------------------------------------------------------------------
// arbiter.sv : bank arbitration, read pipeline and RMW merge
// ----------------------------------------------------------------------------

module arbiter #(
  parameter int READ_LATENCY = 3,
  parameter int INDEX_WIDTH  = 3,
  parameter int TAG_WIDTH    = 2 + 11 + INDEX_WIDTH + 3,
  parameter int EVENTS       = 13
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   request_valid,
  input  logic [58:0]            request_word,
  input  logic [EVENTS-1:0]      request_events,
  output logic                   request_take,

  output logic                   register_write,
  output logic                   register_read,
  output logic [14:0]            register_address,
  output logic [31:0]            register_data,
  output logic [3:0]             register_byte_enable,
  input  logic [31:0]            register_read_data,

  input  logic [2:0]             response_space,
  output logic                   response_write,
  output logic [42:0]            response_word,

  output logic                   queue_load,
  output logic                   queue_push,
  output logic [10:0]            queue_push_address,
  output logic [31:0]            queue_push_data,
  output logic [3:0]             queue_push_byte_enable,
  input  logic [INDEX_WIDTH-1:0] queue_push_index,
  output logic                   queue_release,
  output logic [INDEX_WIDTH-1:0] queue_release_index,
  output logic [10:0]            queue_host_address,
  input  logic                   queue_host_match,
  output logic [10:0]            queue_scrub_address,
  input  logic                   queue_scrub_match,
  output logic [INDEX_WIDTH-1:0] queue_read_index,
  input  logic [31:0]            queue_read_data,
  input  logic [3:0]             queue_read_byte_enable,
  input  logic                   queue_full,
  input  logic                   queue_empty,

  input  logic                   scrub_read_request,
  input  logic [10:0]            scrub_read_address,
  output logic                   scrub_read_grant,
  input  logic                   scrub_writeback_request,
  input  logic [10:0]            scrub_writeback_address,
  input  logic [47:0]            scrub_writeback_word,
  output logic                   scrub_writeback_grant,
  output logic                   host_write,
  output logic [10:0]            host_write_address,
  output logic                   scrub_result_valid,

  output logic [31:0]            encode_data,
  input  logic [15:0]            encode_check,

  input  logic                   einj_arm,
  input  logic [31:0]            einj_data,
  input  logic [15:0]            einj_check,
  output logic                   einj_consume,

  output logic [3:0]             access_valid,
  output logic                   access_write,
  output logic [8:0]             access_row,
  output logic [47:0]            access_word,
  input  logic [3:0][47:0]       read_word,

  output logic                   decode_valid,
  output logic [47:0]            decode_word,
  output logic [TAG_WIDTH-1:0]   decode_tag,
  input  logic                   decoded_valid,
  input  logic [31:0]            decoded_data,
  input  logic                   decoded_corrected,
  input  logic                   decoded_uncorrectable,
  input  logic [TAG_WIDTH-1:0]   decoded_tag,

  output logic                   corrected_event,
  output logic                   uncorrectable_event,
  output logic                   rmw_abort_event,
  output logic [EVENTS-1:0]      vote_event,

  input  logic                   link_open,
  input  logic                   link_closed,
  input  logic                   link_draining,
  output logic                   host_reads_idle,
  input  logic                   mbist_request,
  output logic                   banks_granted,
  output logic                   busy
);

  // --------------------------------------------------------------------------
  // Read kinds and tag layout
  // --------------------------------------------------------------------------

  localparam logic [1:0] KIND_HOST  = 2'd0;
  localparam logic [1:0] KIND_RMW   = 2'd1;
  localparam logic [1:0] KIND_SCRUB = 2'd2;

  localparam logic [7:0] STATUS_OK            = 8'h01;
  localparam logic [7:0] STATUS_CORRECTED     = 8'h02;
  localparam logic [7:0] STATUS_UNCORRECTABLE = 8'h04;
  localparam logic [7:0] STATUS_REGISTER      = 8'h10;

  function automatic logic [TAG_WIDTH-1:0] pack_tag(input logic [1:0]             kind,
                                                    input logic [10:0]            address,
                                                    input logic [INDEX_WIDTH-1:0] index,
                                                    input logic [2:0]             mask);
    return {kind, address, index, mask};
  endfunction

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request head
  // --------------------------------------------------------------------------

  // The FIFO head is taken into a register so that the queue compare starts
  // from a flop rather than the FIFO read mux. This costs one core cycle of
  // read latency and keeps the grant well inside the cycle.
  logic              host_valid;
  logic [58:0]       host_request;
  logic [EVENTS-1:0] host_events;
  logic              host_pop;
  logic              head_free;
  logic              head_take;

  // While the link goes down the FIFO is drained of its voter events, and
  // the requests are abandoned.
  assign head_free    = ~host_valid | host_pop;
  assign head_take    = request_valid & link_open & head_free;
  assign request_take = head_take | (request_valid & link_draining);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid   <= 1'b0;
      host_request <= '0;
      host_events  <= '0;
    end else begin
      if (!link_open) begin
        host_valid <= 1'b0;
      end else if (head_free) begin
        host_valid <= request_valid;
      end
      if (head_take) begin
        host_request <= request_word;
        host_events  <= request_events;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Voter events
  // --------------------------------------------------------------------------

  // A request's events reach the registers in the cycle of its register
  // access, and a new event wins over a STATUS clear in that cycle, so an
  // access sees the events of every earlier request and none of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_event <= '0;
    end else begin
      vote_event <= ((host_pop | (host_valid & ~link_open)) ? host_events : '0)
                  | ((request_valid & link_draining) ? request_events : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Host request decode
  // --------------------------------------------------------------------------

  logic [2:0]  host_mask;
  logic [1:0]  host_opcode;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [3:0]  host_byte_enable;
  logic        host_is_read;
  logic        host_is_write;
  logic        host_is_register;

  assign host_mask        = host_request[58:56];
  assign host_opcode      = host_request[55:54];
  assign host_address     = host_request[47:32];
  assign host_data        = host_request[31:0];
  assign host_byte_enable = host_request[51:48];
  assign host_is_read     = host_opcode == 2'b01;
  assign host_is_write    = host_opcode == 2'b10;
  assign host_is_register = host_address[15];

  // Request kinds
  logic register_read_request;
  logic register_write_request;
  logic memory_read_request;
  logic full_write_request;
  logic partial_write_request;

  assign register_read_request  = host_is_read  &  host_is_register;
  assign register_write_request = host_is_write &  host_is_register;
  assign memory_read_request    = host_is_read  & ~host_is_register;
  assign full_write_request     = host_is_write & ~host_is_register & (host_byte_enable == 4'hF);
  assign partial_write_request  = host_is_write & ~host_is_register & (host_byte_enable != 4'hF)
                                                                    & (host_byte_enable != 4'h0);

  // --------------------------------------------------------------------------
  // Pipeline occupancy
  // --------------------------------------------------------------------------

  logic [3:0] reads_in_flight;
  logic [3:0] host_reads_in_flight;
  logic       register_stage;
  logic       register_stage_read;
  logic       register_stage_write;
  logic       register_response_pending;
  logic [2:0] register_response_mask;
  logic       response_credit;

  // Response FIFO credit
  assign response_credit = ({1'b0, host_reads_in_flight}
                            + {4'd0, register_stage_read}
                            + {4'd0, register_response_pending})
                           < {2'b00, response_space};

  // --------------------------------------------------------------------------
  // RMW writeback slot
  // --------------------------------------------------------------------------

  logic                   rmw_pending;
  logic                   rmw_abandon;
  logic [10:0]            rmw_address;
  logic [31:0]            rmw_data;
  logic [INDEX_WIDTH-1:0] rmw_index;
  logic                   rmw_slot;

  // Abandoned RMW frees only its entry
  assign rmw_slot = rmw_pending & ~rmw_abandon;

  // --------------------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------------------

  logic mbist_hold;
  logic host_open;
  logic bank_request;
  logic bank_ready;
  logic other_ready;
  logic register_quiet;
  logic host_bank;
  logic host_other;
  logic host_go;
  logic scrub_writeback_go;
  logic scrub_read_go;
  logic read_go;
  logic bank_go;

  assign mbist_hold = mbist_request | banks_granted;
  assign host_open  = host_valid & link_open & ~mbist_hold & ~rmw_slot & ~register_stage;

  assign queue_host_address  = host_address[10:0];
  assign queue_scrub_address = scrub_read_address;

  // Register requests skip the queue compare, because their low address bits
  // would alias memory words. They wait instead until every host read and RMW
  // ahead of them has left, so that they see the status of earlier requests.
  assign register_quiet = (host_reads_in_flight == 4'd0) & queue_empty;

  assign bank_request = memory_read_request | full_write_request | partial_write_request;
  assign bank_ready   = (memory_read_request & response_credit)
                      | full_write_request
                      | (partial_write_request & ~queue_full);
  assign other_ready  = ~(register_read_request | register_write_request)
                      | (register_quiet & (~register_read_request | response_credit));

  // Only the queue compare arrives late, through one gate
  assign host_bank  = host_open & bank_request & bank_ready & ~queue_host_match;
  assign host_other = host_open & ~bank_request & other_ready;
  assign host_go    = host_bank | host_other;

  assign scrub_writeback_go = ~rmw_slot & ~host_go & scrub_writeback_request;
  assign scrub_read_go      = ~rmw_slot & ~host_go & ~scrub_writeback_request & ~mbist_hold
                            & scrub_read_request & ~queue_scrub_match;
  assign read_go            = (host_bank & (memory_read_request | partial_write_request)) | scrub_read_go;
  assign bank_go            = rmw_slot | host_bank | scrub_writeback_go | scrub_read_go;

  // Grants out
  assign host_pop              = host_go;
  assign scrub_read_grant      = scrub_read_go;
  assign scrub_writeback_grant = scrub_writeback_go;

  assign host_write         = host_bank & (full_write_request | partial_write_request);
  assign host_write_address = host_address[10:0];

  // Register accesses take effect one cycle after the grant, which keeps the
  // register file off the request FIFO read path. The host stream pauses for
  // that cycle, so a full write right after an EINJ_CHECK write sees ARM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_stage         <= 1'b0;
      register_stage_read    <= 1'b0;
      register_stage_write   <= 1'b0;
      register_address       <= '0;
      register_data          <= '0;
      register_byte_enable   <= '0;
      register_response_mask <= '0;
    end else begin
      register_stage       <= host_other & (register_read_request | register_write_request);
      register_stage_read  <= host_other & register_read_request;
      register_stage_write <= host_other & register_write_request;
      if (host_valid && host_is_register && !register_stage) begin
        register_address       <= host_address[14:0];
        register_data          <= host_data;
        register_byte_enable   <= host_byte_enable;
        register_response_mask <= host_mask;
      end
    end
  end

  assign register_write = register_stage_write;
  assign register_read  = register_stage_read;

  // The entry data loads whenever a partial write waits at the head, since a
  // free entry holds nothing. Only the valid bit waits for the grant.
  assign queue_load             = host_valid & partial_write_request;
  assign queue_push             = host_bank & partial_write_request;
  assign queue_push_address     = host_address[10:0];
  assign queue_push_data        = host_data;
  assign queue_push_byte_enable = host_byte_enable;

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  logic [10:0] grant_address;
  logic        grant_write;
  logic [47:0] grant_word;
  logic        einj_apply;

  assign einj_apply   = host_bank & full_write_request & einj_arm;
  assign einj_consume = einj_apply;

  // One encoder serves both writers, since an RMW writeback and a host full
  // write never share a cycle.
  assign encode_data = rmw_slot ? rmw_data : host_data;

  // Grant mux
  always_comb begin
    if (rmw_slot) begin
      grant_address = rmw_address;
      grant_write   = 1'b1;
      grant_word    = {encode_check, rmw_data};
    end else if (host_bank) begin
      grant_address = host_address[10:0];
      grant_write   = full_write_request;
      grant_word    = {encode_check, host_data};
      if (einj_apply) begin
        grant_word = {encode_check ^ einj_check, host_data ^ einj_data};
      end
    end else if (scrub_writeback_go) begin
      grant_address = scrub_writeback_address;
      grant_write   = 1'b1;
      grant_word    = scrub_writeback_word;
    end else begin
      grant_address = scrub_read_address;
      grant_write   = 1'b0;
      grant_word    = scrub_writeback_word;
    end
  end

  // The grant is registered straight into the macro pins, which leaves the
  // whole next cycle for the route to the bank. Address and word load on any
  // request, so the late grant drives only the four enables.
  logic access_load;

  assign access_load = rmw_slot | host_valid | scrub_writeback_request | scrub_read_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        access_valid[b] <= bank_go & (grant_address[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_row   <= '0;
      access_word  <= '0;
    end else if (access_load) begin
      access_write <= grant_write;
      access_row   <= grant_address[10:2];
      access_word  <= grant_word;
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Tag line up to the bank read register
  // --------------------------------------------------------------------------

  logic [TAG_WIDTH-1:0] issue_tag;
  logic [1:0]           issue_kind;

  assign issue_kind = scrub_read_go ? KIND_SCRUB : (partial_write_request ? KIND_RMW : KIND_HOST);
  assign issue_tag  = pack_tag(issue_kind, grant_address, queue_push_index, host_mask);

  logic [READ_LATENCY-1:0]                line_valid;
  logic [READ_LATENCY-1:0][TAG_WIDTH-1:0] line_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_tag   <= '0;
    end else begin
      line_valid[0] <= read_go;
      if (read_go) begin
        line_tag[0] <= issue_tag;
      end
      for (int s = 1; s < READ_LATENCY; s++) begin
        line_valid[s] <= line_valid[s-1];
        if (line_valid[s-1]) begin
          line_tag[s] <= line_tag[s-1];
        end
      end
    end
  end

  // Tags hold between reads, which keeps the decoder input still
  logic [1:0] line_bank;

  assign line_bank    = line_tag[READ_LATENCY-1][INDEX_WIDTH+3 +: 2];
  assign decode_valid = line_valid[READ_LATENCY-1];
  assign decode_word  = read_word[line_bank];
  assign decode_tag   = line_tag[READ_LATENCY-1];

  // --------------------------------------------------------------------------
  // Decoded word
  // --------------------------------------------------------------------------

  logic [1:0]             decoded_kind;
  logic [10:0]            decoded_address;
  logic [INDEX_WIDTH-1:0] decoded_index;
  logic [2:0]             decoded_mask;
  logic                   host_done;
  logic                   rmw_done;

  assign decoded_kind    = decoded_tag[TAG_WIDTH-1 -: 2];
  assign decoded_address = decoded_tag[INDEX_WIDTH+3 +: 11];
  assign decoded_index   = decoded_tag[3 +: INDEX_WIDTH];
  assign decoded_mask    = decoded_tag[2:0];

  assign host_done          = decoded_valid & (decoded_kind == KIND_HOST);
  assign rmw_done           = decoded_valid & (decoded_kind == KIND_RMW);
  assign scrub_result_valid = decoded_valid & (decoded_kind == KIND_SCRUB);

  assign corrected_event     = decoded_valid & decoded_corrected;
  assign uncorrectable_event = decoded_valid & decoded_uncorrectable;
  assign rmw_abort_event     = rmw_done & decoded_uncorrectable;

  // --------------------------------------------------------------------------
  // RMW merge
  // --------------------------------------------------------------------------

  logic [31:0] merged_data;

  assign queue_read_index = decoded_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_data[8*i +: 8] = queue_read_byte_enable[i] ? queue_read_data[8*i +: 8]
                                                        : decoded_data[8*i +: 8];
    end
  end

  // The slot is always taken in the next cycle, so it never holds two merges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_pending <= 1'b0;
      rmw_abandon <= 1'b0;
      rmw_address <= '0;
      rmw_data    <= '0;
      rmw_index   <= '0;
    end else begin
      rmw_pending <= rmw_done;
      if (rmw_done) begin
        rmw_abandon <= decoded_uncorrectable;
        rmw_address <= decoded_address;
        rmw_data    <= merged_data;
        rmw_index   <= decoded_index;
      end
    end
  end

  assign queue_release       = rmw_pending;
  assign queue_release_index = rmw_index;

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Status byte
  logic [7:0] read_status;

  always_comb begin
    read_status = STATUS_OK;
    if (decoded_uncorrectable) begin
      read_status = STATUS_OK | STATUS_UNCORRECTABLE;
    end else if (decoded_corrected) begin
      read_status = STATUS_OK | STATUS_CORRECTED;
    end
  end

  // A memory read and a register read never finish in the same cycle, since
  // the register read waits until no host read is in flight.
  always_comb begin
    if (register_response_pending) begin
      response_word = {register_response_mask, STATUS_OK | STATUS_REGISTER, register_read_data};
    end else begin
      response_word = {decoded_mask, read_status, decoded_data};
    end
  end

  assign response_write = (host_done | register_response_pending) & link_open;

  // Register response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_response_pending <= 1'b0;
    end else begin
      register_response_pending <= register_stage_read;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy counts
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_in_flight      <= '0;
      host_reads_in_flight <= '0;
    end else begin
      reads_in_flight      <= reads_in_flight + {3'd0, read_go} - {3'd0, decoded_valid};
      host_reads_in_flight <= host_reads_in_flight + {3'd0, host_bank & memory_read_request}
                                                   - {3'd0, host_done};
    end
  end

  assign host_reads_idle = (host_reads_in_flight == 4'd0) & ~register_stage_read & ~register_response_pending;

  // ==========================================================================
  // MBIST hand-over
  // ==========================================================================

  // Granted only after a cycle with no access and with the link flushed, so
  // the macro enables are already low when the engine sees the grant.
  logic drained;

  assign drained = queue_empty & (reads_in_flight == 4'd0) & ~rmw_pending & ~scrub_writeback_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_granted <= 1'b0;
    end else begin
      banks_granted <= mbist_request & drained & link_closed & ~bank_go;
    end
  end

  // The macros sample their enables on the edge after the grant, so a
  // registered access keeps the root gate open for that edge.
  assign busy = host_valid | (|access_valid) | (reads_in_flight != 4'd0) | rmw_pending | register_stage
              | register_response_pending | banks_granted | (|vote_event);

endmodule
