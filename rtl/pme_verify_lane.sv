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
  output lane_notice_t                 notice,
  output lane_result_t                 result,
  output logic [255:0]                 row_data,
  output logic                         busy
);

  localparam int SLICE_BYTES = PATTERN_BYTES + 1;

  logic                                  read_valid;
  logic                                  read_pending;
  logic [LOOKUPS-1:0]                    read_lookup;
  candidate_t                            read_entry;
  logic [TAG_BITS-1:0]                   distance;
  logic [HISTORY_BYTES-1:0][7:0]         history_byte;
  logic [SLICE_BYTES+13:0][7:0]          shift_sixteen;
  logic [SLICE_BYTES+5:0][7:0]           shift_eight;
  logic [SLICE_BYTES+1:0][7:0]           shift_four;
  logic [SLICE_BYTES-1:0][7:0]           slice;
  logic                                  compare_valid;
  logic [LOOKUPS-1:0]                    compare_lookup;
  candidate_t                            compare_entry;
  logic [SLICE_BYTES-1:0][7:0]           window;
  logic [PATTERN_BYTES-1:0][7:0]         pattern;
  logic [PATTERN_BYTES-1:0]              length_mask;
  logic [PATTERN_BYTES-1:0]              same_odd;
  logic [PATTERN_BYTES-1:0]              same_even;
  logic                                  match_odd;
  logic                                  match_even;
  logic                                  read_clock;
  logic                                  compare_clock;
  logic                                  row_clock;

  // ---- stage 1, bank read ------------------------------------------------
  pme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request.valid),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_lookup <= request.lookup;
    read_entry  <= request.entry;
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
  // behind the newest beat of the copy. A log shifter over 2-byte steps picks
  // the 33 bytes 2d .. 2d+32 that both alignments need.
  assign distance     = history_tag - read_entry.tag;
  assign history_byte = history;

  always_comb begin
    for (int i = 0; i < SLICE_BYTES + 14; i++) begin
      shift_sixteen[i] = distance[3] ? history_byte[i + 16] : history_byte[i];
    end
    for (int i = 0; i < SLICE_BYTES + 6; i++) begin
      shift_eight[i] = distance[2] ? shift_sixteen[i + 8] : shift_sixteen[i];
    end
    for (int i = 0; i < SLICE_BYTES + 2; i++) begin
      shift_four[i] = distance[1] ? shift_eight[i + 4] : shift_eight[i];
    end
    for (int i = 0; i < SLICE_BYTES; i++) begin
      slice[i] = distance[0] ? shift_four[i + 2] : shift_four[i];
    end
  end

  // ---- stage 2, row and slice ---------------------------------------------
  pme_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_lookup <= read_lookup;
    compare_entry  <= read_entry;
    window         <= slice;
  end

  // Macro data is defined only in the cycle after a read, so the row is taken
  // only then and held for table readback.
  pme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // ---- compare under the length mask --------------------------------------
  assign pattern = row_data;

  always_comb begin
    for (int k = 0; k < PATTERN_BYTES; k++) begin
      length_mask[k] = 5'(k) <= compare_entry.length_minus_1;
      same_odd[k]    = pattern[k] == window[k];
      same_even[k]   = pattern[k] == window[k + 1];
    end
  end

  assign match_odd  = &(same_odd | ~length_mask);
  assign match_even = &(same_even | ~length_mask);

  // ---- result -------------------------------------------------------------
  assign notice.valid  = read_valid;
  assign notice.lookup = read_lookup;
  assign notice.tag    = read_entry.tag;

  assign result.valid     = compare_valid;
  assign result.lookup    = compare_lookup;
  assign result.hit.tag   = compare_entry.tag;
  assign result.hit.pbeat = compare_entry.pbeat;
  assign result.hit.index = compare_entry.index;
  assign result.hit.mask  = {compare_valid & compare_entry.mask[1] & match_odd,
                             compare_valid & compare_entry.mask[0] & match_even};

  assign busy = read_valid | compare_valid;

  // ---- checks -------------------------------------------------------------
  // The slice lies inside the copy only while d <= AGE_LIMIT, which the
  // ingress age rule keeps.
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (read_valid) begin
        assert (distance <= TAG_BITS'(AGE_LIMIT));
        assert (read_entry.mask != 2'b00);
      end
      assert (!(request.valid && !sram_ce));
    end
  end

endmodule
