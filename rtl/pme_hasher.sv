// ============================================================================
// pme_hasher.sv : linear XOR key hash, one stage
// ============================================================================

module pme_hasher #(
  parameter int GROUP = 0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  enable_in,
  input  logic [32*GROUP+31:0]  key,
  output logic                  enable_out,
  output logic [29:0]           hash
);

  localparam int KEY_BITS = 32 * (GROUP + 1);

  typedef logic [KEY_BITS-1:0] select_t;

  // key bits feeding one hash bit
  function automatic select_t hash_select(input logic [4:0] hash_bit);
    select_t     select;
    logic [29:0] column;
    for (int i = 0; i < KEY_BITS; i++) begin
      column    = pme_pkg::hash_column(GROUP, i);
      select[i] = column[hash_bit];
    end
    return select;
  endfunction

  // ---- XOR trees -----------------------------------------------------------
  logic [29:0] next_hash;

  for (genvar b = 0; b < 30; b++) begin : gen_bit
    localparam select_t SELECT = hash_select(5'(b));
    assign next_hash[b] = ^(key & SELECT);
  end

  // ---- hash register -------------------------------------------------------
  logic hash_clk;

  pme_clock_gate hash_gate (
    .clk         (clk),
    .enable      (enable_in),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash <= next_hash;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      enable_out <= 1'b0;
    else
      enable_out <= enable_in;
  end

endmodule
