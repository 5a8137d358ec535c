// ----------------------------------------------------------------------------
// toggle_sync.sv : pulse crossing through a toggle flop
// ----------------------------------------------------------------------------

module toggle_sync #(
  parameter bit SOURCE_FALLING = 1'b0
) (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic pulse_in,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic pulse_out
);

  logic       toggle;
  logic       toggle_synced;
  logic       toggle_last;
  logic [2:0] settle;

  // ----------------------------------------------------------------------------
  // Source domain
  // ----------------------------------------------------------------------------

  if (SOURCE_FALLING) begin : g_falling
    always_ff @(negedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        toggle <= 1'b0;
      end else if (pulse_in) begin
        toggle <= ~toggle;
      end
    end
  end else begin : g_rising
    always_ff @(posedge source_clk or negedge source_rst_n) begin
      if (!source_rst_n) begin
        toggle <= 1'b0;
      end else if (pulse_in) begin
        toggle <= ~toggle;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Destination domain
  // ----------------------------------------------------------------------------

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (destination_clk),
    .rst_n    (destination_rst_n),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  // The two sides reset separately, so after a destination reset the
  // synchronized level may differ from zero. Edges are ignored until the
  // synchronizer and the edge flop hold the source level again.
  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      toggle_last <= 1'b0;
      settle      <= 3'b000;
    end else begin
      toggle_last <= toggle_synced;
      settle      <= {settle[1:0], 1'b1};
    end
  end

  assign pulse_out = settle[2] & (toggle_synced ^ toggle_last);

endmodule
