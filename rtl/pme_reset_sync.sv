// ============================================================================
// pme_reset_sync.sv : reset synchronizer, asynchronous assert
// ============================================================================

module pme_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_qn;
  logic second_qn;

  // The cells only have an inverted output, so the first stage is cleared and
  // the second one set: first_qn is 1 in reset and 0 after one edge, and the
  // second stage inverts it back, giving 0 in reset and 1 after two edges.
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

  // scan bypass
  assign sync_reset_n = test_mode ? reset_n : second_qn;

endmodule
