// ----------------------------------------------------------------------------
// port_rx.sv : request pin registers, deserializer and length check
// ----------------------------------------------------------------------------

module port_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ready,
  input  logic [7:0]  stamp,

  input  logic [7:0]  req_data,
  input  logic        req_frame,

  output logic        busy,
  output logic        push,
  output logic        retract,
  output logic        entry_valid,
  output logic        entry_read_flag,
  output logic [7:0]  entry_command,
  output logic [15:0] entry_address,
  output logic [31:0] entry_data,
  output logic [7:0]  entry_stamp
);

  localparam logic [1:0] OPCODE_READ  = 2'b01;
  localparam logic [1:0] OPCODE_WRITE = 2'b10;

  logic [7:0] data_pin;
  logic       frame_pin;
  logic       frame_last;
  logic [2:0] byte_count;
  logic       accepted;
  logic       pushed;
  logic       pushed_last;

  logic       deserializer_clk;
  logic [7:0] command;
  logic [7:0] address_high;
  logic [7:0] address_low;
  logic [7:0] data_byte_0;
  logic [7:0] data_byte_1;
  logic [7:0] data_byte_2;

  logic       command_ok;
  logic       complete_read;
  logic       complete_write;
  logic       frame_end;
  logic       push_malformed;

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pin  <= 8'h00;
      frame_pin <= 1'b0;
    end else begin
      data_pin  <= req_data;
      frame_pin <= req_frame;
    end
  end

  // ----------------------------------------------------------------------------
  // Frame detection
  // ----------------------------------------------------------------------------

  // byte_count is the index of the byte now in the pin register and holds at 7
  // from the eighth byte on. ready is pX_rdy as it was on the pins when that
  // byte was, one cycle before the pin register shows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last  <= 1'b0;
      byte_count  <= 3'd0;
      accepted    <= 1'b0;
      pushed      <= 1'b0;
      pushed_last <= 1'b0;
    end else begin
      frame_last  <= frame_pin;
      pushed_last <= push && entry_valid;

      if (!frame_pin) begin
        byte_count <= 3'd0;
      end else if (byte_count != 3'd7) begin
        byte_count <= byte_count + 3'd1;
      end

      if (!ready || !frame_pin) begin
        accepted <= 1'b0;
      end else if (!frame_last) begin
        accepted <= 1'b1;
      end

      if (!frame_pin) begin
        pushed <= 1'b0;
      end else if (complete_read || complete_write) begin
        pushed <= 1'b1;
      end
    end
  end

  assign busy = frame_pin | frame_last;

  // ----------------------------------------------------------------------------
  // Deserializer
  // ----------------------------------------------------------------------------

  clock_gate u_gate (
    .clk         (clk),
    .enable      (frame_pin),
    .test_enable (test_enable),
    .gated_clk   (deserializer_clk)
  );

  // The first byte of a frame clears both address registers, so an entry
  // holds 0 in every address byte that its frame did not carry.
  always_ff @(posedge deserializer_clk) begin
    case (byte_count)
      3'd0: begin
        command      <= data_pin;
        address_high <= 8'h00;
        address_low  <= 8'h00;
      end
      3'd1:    address_high <= data_pin;
      3'd2:    address_low  <= data_pin;
      3'd3:    data_byte_0  <= data_pin;
      3'd4:    data_byte_1  <= data_pin;
      3'd5:    data_byte_2  <= data_pin;
      default: ;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Length check and entry
  // ----------------------------------------------------------------------------

  // A well-formed frame is pushed from its completing byte, before the frame
  // is seen to end. If another byte follows, the entry is retracted (made
  // invalid in place) in the next cycle.
  assign command_ok     = (command[5:4] == 2'b00);
  assign complete_read  = frame_pin && accepted && ready && (byte_count == 3'd2) &&
                          (command[7:6] == OPCODE_READ) && command_ok;
  assign complete_write = frame_pin && accepted && ready && (byte_count == 3'd6) &&
                          (command[7:6] == OPCODE_WRITE) && command_ok;

  assign frame_end      = !frame_pin && frame_last;
  assign push_malformed = frame_end && accepted && ready && !pushed;

  assign push    = complete_read || complete_write || push_malformed;
  assign retract = pushed_last && frame_pin && ready;

  assign entry_valid     = complete_read || complete_write;
  assign entry_read_flag = (command[7:6] == OPCODE_READ);
  assign entry_command   = command;
  assign entry_address   = {address_high, complete_read ? data_pin : address_low};
  assign entry_data      = complete_write ? {data_pin, data_byte_2, data_byte_1, data_byte_0} : 32'h0;
  assign entry_stamp     = push_malformed ? stamp - 8'd1 : stamp;

endmodule
