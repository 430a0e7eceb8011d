// ============================================================================
// pme_passthrough.sv : two-rank pass-through bus
// ============================================================================

module pme_passthrough (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_side,
  output logic [511:0] out_data,
  output logic [7:0]   out_side
);

  logic [511:0] rank1_data;
  logic [7:0]   rank1_side;
  logic [511:0] rank2_data;
  logic [7:0]   rank2_side;

  // ---- data ranks, no reset ------------------------------------------------
  always_ff @(posedge clk) begin
    rank1_data <= in_data;
    rank2_data <= rank1_data;
  end

  // ---- sideband ranks ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rank1_side <= '0;
      rank2_side <= '0;
    end else begin
      rank1_side <= in_side;
      rank2_side <= rank1_side;
    end
  end

  assign out_data = rank2_data;
  assign out_side = rank2_side;

endmodule
