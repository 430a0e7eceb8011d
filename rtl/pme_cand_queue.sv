// ============================================================================
// pme_cand_queue.sv : candidate queue of one lookup
// ============================================================================

module pme_cand_queue
  import pme_pkg::*;
#(
  parameter int LOOKUP = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  logic                          write_valid,
  input  candidate_t                    write_entry,
  input  logic [BANKS-1:0][LOOKUPS-1:0] bank_grant,
  output logic                          head_valid,
  output candidate_t                    head,
  output logic [TAG_BITS-1:0]           next_tag,
  output logic [4:0]                    count
);

  logic [BANKS-1:0]       grant_column;
  logic                   pop;
  logic                   count_above_one;
  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] second_pointer;
  candidate_t             storage [QUEUE_DEPTH];
  candidate_t             second_entry;
  candidate_t             follow_entry;
  candidate_t             head_entry;
  logic                   head_load;
  logic                   write_pointer_clock;
  logic                   second_pointer_clock;
  logic                   head_clock;

  // ---- pop on any grant ---------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_column[b] = bank_grant[b][LOOKUP];
    end
  end

  assign pop = |grant_column;

  // ---- occupancy ----------------------------------------------------------
  assign count_above_one = count > 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= '0;
      head_valid <= 1'b0;
    end else begin
      count      <= count + 5'(write_valid) - 5'(pop);
      head_valid <= write_valid | count_above_one | (head_valid & ~pop);
    end
  end

  // ---- storage ------------------------------------------------------------
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic       entry_clock;
    candidate_t entry;

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid & write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  // ---- pointers -----------------------------------------------------------
  pme_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (write_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock) begin
    if (reset) begin
      write_pointer <= QUEUE_DEPTH'(1);
    end else begin
      write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
    end
  end

  pme_clock_gate u_second_pointer_gate (
    .clk         (clk),
    .enable      (pop | reset),
    .test_enable (test_enable),
    .gated_clk   (second_pointer_clock)
  );

  always_ff @(posedge second_pointer_clock) begin
    if (reset) begin
      second_pointer <= QUEUE_DEPTH'(2);
    end else begin
      second_pointer <= {second_pointer[QUEUE_DEPTH-2:0], second_pointer[QUEUE_DEPTH-1]};
    end
  end

  // ---- entry behind the head ----------------------------------------------
  always_comb begin
    second_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      second_entry = second_entry | (second_pointer[i] ? storage[i] : '0);
    end
  end

  // With fewer than two entries the entry behind the head is the one being
  // written, so a candidate can be granted in the cycle after its write.
  assign follow_entry = count_above_one ? second_entry : write_entry;
  assign next_tag     = follow_entry.tag;

  // ---- head register ------------------------------------------------------
  assign head_load = pop | (~head_valid & write_valid);

  pme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= follow_entry;
  end

  // An even lookup always flags its offset 0 hit, and an odd one flags only
  // its offset 1 hit. Those mask bits are tied here, because synthesis removes
  // their flops as constant, and flops without a reset that hold a constant 1
  // cannot be paired with the RTL.
  always_comb begin
    head = head_entry;
    if (LOOKUP % 2 == 0) begin
      head.mask[0] = 1'b1;
    end else begin
      head.mask = 2'b10;
    end
  end

  // ---- checks -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset && !test_enable) begin
      assert (!(write_valid && count == 5'(QUEUE_DEPTH)));
      assert (!pop || head_valid);
      assert ((grant_column & (grant_column - 1'b1)) == '0);
      assert (!(pop && count_above_one) || tag_older(head.tag, second_entry.tag));
    end
  end

endmodule
