// ============================================================================
// pme_verify_lane.sv : pattern row compare against the history copy
// ============================================================================

module pme_verify_lane
  import pme_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  lane_request_t                request,
  input  logic                         sram_ce,
  input  logic [255:0]                 sram_rdata,
  input  logic [8*HISTORY_BYTES-1:0]   history,
  input  logic [TAG_BITS-1:0]          history_tag,
  input  logic [TAG_BITS-1:0]          history_tag_next,
  output lane_notice_t                 notice,
  output lane_result_t                 result,
  output logic [255:0]                 row_data,
  output logic                         busy
);

  // The last shift stage (16 bytes) is applied after the byte compare, so
  // each pattern byte is compared at both of its positions.
  localparam int NEAR_BYTES = PATTERN_BYTES + 17;

  logic                                  read_valid;
  logic                                  read_pending;
  logic [LOOKUPS-1:0]                    read_lookup;
  candidate_t                            read_entry;
  logic [3:0]                            read_differ;
  logic [2:0]                            read_borrow;
  logic [3:0]                            step;
  logic [3:0]                            borrow;
  logic [TAG_BITS-1:0]                   distance;
  logic [HISTORY_BYTES-1:0][7:0]         history_byte;
  logic [NEAR_BYTES+11:0][7:0]           shift_two;
  logic [NEAR_BYTES+7:0][7:0]            shift_four;
  logic [NEAR_BYTES-1:0][7:0]            near;
  logic [PATTERN_BYTES-1:0][7:0]         pattern;
  logic [PATTERN_BYTES-1:0]              covered;
  logic [1:0][PATTERN_BYTES-1:0]         odd_next;
  logic [1:0][PATTERN_BYTES-1:0]         even_next;
  logic                                  compare_valid;
  logic [LOOKUPS-1:0]                    compare_lookup;
  candidate_t                            compare_entry;
  logic                                  compare_far;
  logic [1:0][PATTERN_BYTES-1:0]         odd_match;
  logic [1:0][PATTERN_BYTES-1:0]         even_match;
  logic                                  table_read;
  logic                                  read_clock;
  logic                                  compare_clock;
  logic                                  row_clock;

  // ---- stage 1, bank read -------------------------------------------------
  // The distance d = copy tag - candidate tag is split here into the bits
  // where the two tags differ and the bits that start a borrow, taken from
  // the tag the copy holds after this edge. The shifter then selects from
  // flops and a short borrow chain, not from a subtract.
  pme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request.valid),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lookup   <= request.lookup;
    read_entry    <= request.entry;
    read_differ   <= history_tag_next[3:0] ^ request.entry.tag[3:0];
    read_borrow   <= ~history_tag_next[2:0] & request.entry.tag[2:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_valid   <= request.valid;
      read_pending <= sram_ce;
    end
  end

  // ---- window slice -------------------------------------------------------
  // Copy byte 2d is the offset 1 end byte of the candidate's beat, d beats
  // behind the newest beat of the copy. The shifter takes 2-byte steps,
  // lowest distance bit first, so each stage waits only for the borrow bits
  // it uses. Bit 3 of d is left to the compare.
  assign borrow[0] = 1'b0;
  assign borrow[1] = read_borrow[0];
  assign borrow[2] = read_borrow[1] | (~read_differ[1] & read_borrow[0]);
  assign borrow[3] = read_borrow[2] | (~read_differ[2] & read_borrow[1]) | (~read_differ[2] & ~read_differ[1] & read_borrow[0]);
  assign step      = read_differ ^ borrow;

  assign distance     = history_tag - read_entry.tag;
  assign history_byte = history;

  always_comb begin
    for (int i = 0; i < NEAR_BYTES + 12; i++) begin
      shift_two[i] = step[0] ? history_byte[i + 2] : history_byte[i];
    end
    for (int i = 0; i < NEAR_BYTES + 8; i++) begin
      shift_four[i] = step[1] ? shift_two[i + 4] : shift_two[i];
    end
    for (int i = 0; i < NEAR_BYTES; i++) begin
      near[i] = step[2] ? shift_four[i + 8] : shift_four[i];
    end
  end

  // ---- byte compare against the macro output ------------------------------
  // The row is compared as it leaves the macro, at the near (d < 8) and far
  // (d >= 8) position of each alignment, and one bit per byte is registered.
  // A byte beyond the pattern length always matches, and a disabled
  // alignment fails at byte 0.
  assign pattern = sram_rdata;

  always_comb begin
    for (int k = 0; k < PATTERN_BYTES; k++) begin
      covered[k] = 5'(k) <= read_entry.length_minus_1;
      for (int far = 0; far < 2; far++) begin
        odd_next[far][k]  = ~covered[k] | (pattern[k] == near[k + 16 * far]);
        even_next[far][k] = ~covered[k] | (pattern[k] == near[k + 16 * far + 1]);
      end
    end
    for (int far = 0; far < 2; far++) begin
      odd_next[far][0]  = odd_next[far][0] & read_entry.mask[1];
      even_next[far][0] = even_next[far][0] & read_entry.mask[0];
    end
  end

  // ---- stage 2, byte matches ----------------------------------------------
  pme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_lookup <= read_lookup;
    compare_entry  <= read_entry;
    compare_far    <= step[3];
    odd_match      <= odd_next;
    even_match     <= even_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // ---- row for table readback ---------------------------------------------
  // Macro data is defined only in the cycle after a read, so the row of a
  // table access is taken then and held. Candidate reads leave it alone.
  assign table_read = read_pending & ~read_valid;

  pme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (table_read),
    .test_enable (test_enable),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= sram_rdata;
  end

  // ---- result -------------------------------------------------------------
  assign notice.valid          = read_valid;
  assign notice.lookup         = read_lookup;
  assign notice.tag            = read_entry.tag;
  assign notice.length_minus_1 = read_entry.length_minus_1;

  assign result.valid              = compare_valid;
  assign result.lookup             = compare_lookup;
  assign result.hit.tag            = compare_entry.tag;
  assign result.hit.pbeat          = compare_entry.pbeat;
  assign result.hit.index          = compare_entry.index;
  assign result.hit.length_minus_1 = compare_entry.length_minus_1;
  assign result.hit.mask           = {compare_far ? &odd_match[1] : &odd_match[0],
                                      compare_far ? &even_match[1] : &even_match[0]};

  assign busy = read_valid | compare_valid;

  // ---- checks -------------------------------------------------------------
  // The slice lies inside the copy only while d <= AGE_LIMIT, which the
  // ingress age rule keeps. history_tag_next must be the copy's next tag.
  logic [TAG_BITS-1:0] expected_tag;

  always_ff @(posedge clk) begin
    expected_tag <= history_tag_next;
  end

  // In shift every clock gate is open and the registers load each cycle, so
  // the checks hold only in functional mode.
  always_ff @(posedge clk) begin
    if (!reset && !test_enable) begin
      if (read_valid) begin
        assert (distance <= TAG_BITS'(AGE_LIMIT));
        assert (step == distance[3:0]);
        assert (read_entry.mask != 2'b00);
      end
      assert (!(request.valid && !sram_ce));
      assert (history_tag == expected_tag);
    end
  end

endmodule
