// ============================================================================
// pme_reset_sync.sv : reset synchronizer, synchronous assert and release
// ============================================================================

module pme_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] sync_reset_n
);

  logic              first_qn;
  logic              second_qn;
  logic              staged_first_n;
  logic [COPIES-1:0] staged_second_qn;

  // The cells only have an inverted output, so the first stage is cleared and
  // the second one set: first_qn is 1 in reset and 0 after one edge, and the
  // second stage inverts it back, giving 0 at once in reset and 1 after two
  // edges. Their asynchronous pins catch even a short pulse.
  DFFASRHQNx1_ASAP7_75t_R first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R second_stage (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (second_qn)
  );

  // Two plain flops on the same clock make the assertion synchronous too: the
  // first samples the asynchronous fall of second_qn and the second lets it
  // settle. With edge k the first edge after reset_n falls, the output is 0
  // after edge k + 1, so every register sees the reset at edge k + 2. The
  // output rises four edges after reset_n does.
  always_ff @(posedge clk) begin
    staged_first_n <= second_qn;
  end

  // One copy of the second stage per unit keeps each reset tree local. They
  // are kit cells because synthesis merges equal registers, and QN follows
  // the first stage because D is inverted.
  for (genvar i = 0; i < COPIES; i++) begin : gen_copy
    DFFHQNx1_ASAP7_75t_R staged_second (
      .CLK (clk),
      .D   (!staged_first_n),
      .QN  (staged_second_qn[i])
    );

    // scan bypass
    assign sync_reset_n[i] = test_mode ? reset_n : staged_second_qn[i];
  end

endmodule
