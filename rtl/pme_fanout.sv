// ============================================================================
// pme_fanout.sv : history copies for hashers and lanes
// ============================================================================

module pme_fanout (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // live history after the shift
  input  logic         beat_valid,
  input  logic [7:0]   beat_tag,
  input  logic [511:0] history,
  input  logic [7:0]   lookup_enable_in,

  // hasher keys, newest L+1 bytes of each group one after the other
  output logic [7:0]   lookup_enable,
  output logic [351:0] key_copies,

  // lane channel copies
  output logic [511:0] lane_history0,
  output logic [7:0]   lane_tag0,
  output logic [511:0] lane_history1,
  output logic [7:0]   lane_tag1
);

  // ---- hasher copies -------------------------------------------------------
  // Group g starts at byte 2g^2 + 3g and holds 4g + 5 bytes. Each copy has
  // its own clock gate, so that synthesis does not merge the copies of the
  // newest bytes back into one register.
  for (genvar g = 0; g < pme_pkg::KEY_GROUPS; g++) begin : gen_key
    logic key_clk;

    pme_clock_gate key_gate (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_copies[8*(2*g*g+3*g) +: 8*(4*g+5)] <= history[8*(4*g+5)-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lookup_enable <= '0;
    else
      lookup_enable <= lookup_enable_in;
  end

  // ---- lane copies ---------------------------------------------------------
  // One gate for each channel, for the same reason and so that each copy
  // gets its own clock branch next to its lanes.
  logic lane_clk0;
  logic lane_clk1;

  pme_clock_gate lane_gate0 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk0)
  );

  pme_clock_gate lane_gate1 (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk1)
  );

  always_ff @(posedge lane_clk0) begin
    lane_history0 <= history;
    lane_tag0     <= beat_tag;
  end

  always_ff @(posedge lane_clk1) begin
    lane_history1 <= history;
    lane_tag1     <= beat_tag;
  end

endmodule
