// ============================================================================
// pme_watermark.sv : queue head age order and pending watermark
// ============================================================================

module pme_watermark
  import pme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_enable,
  input  logic [LOOKUPS-1:0]                   queue_head_valid,
  input  candidate_t [LOOKUPS-1:0]             queue_head,
  input  logic [LOOKUPS-1:0][TAG_BITS-1:0]     queue_next_tag,
  input  logic [LOOKUPS-1:0][4:0]              queue_count,
  input  logic [BANKS-1:0][LOOKUPS-1:0]        bank_grant,
  input  logic [TAG_BITS-1:0]                  front_watermark,
  input  logic [BANKS-1:0]                     lane_busy,
  input  logic                                 merge_idle,
  output logic [LOOKUPS-1:0][LOOKUPS-1:0]      age_order,
  output logic [TAG_BITS-1:0]                  oldest_pending_tag,
  output logic [4:0]                           queue_free_min,
  output logic                                 back_idle
);

  logic [LOOKUPS-1:0]                   pop;
  logic [LOOKUPS-1:0]                   reload;
  logic [LOOKUPS-1:0][AGE_TAG_BITS-1:0] head_age;
  logic [LOOKUPS-1:0][AGE_TAG_BITS-1:0] next_age;
  logic [LOOKUPS-1:0][LOOKUPS-1:0]      order;
  logic [LOOKUPS-1:0][LOOKUPS-1:0]      order_next;
  logic [LOOKUPS-1:0]                   oldest;
  logic [LOOKUPS-1:0]                   before_front;
  logic [TAG_BITS-1:0]                  oldest_tag;
  logic                                 queue_first;
  logic [TAG_BITS-1:0]                  pending_next;
  logic [QUEUE_DEPTH:1]                 count_reached;
  logic [4:0]                           count_max;

  // ---- heads changing at the next edge ------------------------------------
  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      pop[n] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[n] = pop[n] | bank_grant[b][n];
      end
      reload[n]   = pop[n] | ~queue_head_valid[n];
      head_age[n] = queue_head[n].tag[AGE_TAG_BITS-1:0];
      next_age[n] = queue_next_tag[n][AGE_TAG_BITS-1:0];
    end
  end

  // ---- age order, one cycle ahead -----------------------------------------
  // Entry [n][m] (n < m) is 1 when the head of n goes before the head of m.
  // The three comparisons against the entries behind the heads are made from
  // flops, and the late grant only selects among them, so the order for the
  // next cycle's heads is ready at the edge that pops a head.
  always_comb begin
    order_next = order;
    for (int n = 0; n < LOOKUPS; n++) begin
      for (int m = n + 1; m < LOOKUPS; m++) begin
        case ({reload[n], reload[m]})
          2'b01:   order_next[n][m] = goes_first(head_age[n], next_age[m]);
          2'b10:   order_next[n][m] = goes_first(next_age[n], head_age[m]);
          2'b11:   order_next[n][m] = goes_first(next_age[n], next_age[m]);
          default: order_next[n][m] = order[n][m];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
  end

  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      for (int m = 0; m < LOOKUPS; m++) begin
        if (n < m) begin
          age_order[n][m] = order[n][m];
        end else if (n > m) begin
          age_order[n][m] = ~order[m][n];
        end else begin
          age_order[n][m] = 1'b0;
        end
      end
    end
  end

  // ---- oldest pending candidate -------------------------------------------
  always_comb begin
    oldest_tag = '0;
    for (int n = 0; n < LOOKUPS; n++) begin
      oldest[n] = queue_head_valid[n];
      for (int m = 0; m < LOOKUPS; m++) begin
        if (m != n) begin
          oldest[n] = oldest[n] & (~queue_head_valid[m] | age_order[n][m]);
        end
      end
      before_front[n] = ~tag_older(front_watermark, queue_head[n].tag);
      oldest_tag      = oldest_tag | (queue_head[n].tag & {TAG_BITS{oldest[n]}});
    end
  end

  assign queue_first  = |(oldest & before_front);
  assign pending_next = queue_first ? oldest_tag : front_watermark;

  // Candidates in lane stage 1 or 2 are left out on purpose: the merge uses
  // the value two edges later, when their hits are already in the hit FIFOs.
  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_pending_tag <= '0;
    end else begin
      oldest_pending_tag <= pending_next;
    end
  end

  // ---- queue room ---------------------------------------------------------
  always_comb begin
    count_max = '0;
    for (int k = 1; k <= QUEUE_DEPTH; k++) begin
      count_reached[k] = 1'b0;
      for (int n = 0; n < LOOKUPS; n++) begin
        count_reached[k] = count_reached[k] | (queue_count[n] >= 5'(k));
      end
      count_max = count_max + 5'(count_reached[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_free_min <= 5'(QUEUE_DEPTH);
      back_idle      <= 1'b1;
    end else begin
      queue_free_min <= 5'(QUEUE_DEPTH) - count_max;
      back_idle      <= ~|queue_head_valid & ~|lane_busy & merge_idle;
    end
  end

  // ---- checks -------------------------------------------------------------
  // test_enable is read only here: in shift every clock gate is open and the
  // registers load each cycle, so the checks hold only in functional mode.
  always_ff @(posedge clk) begin
    if (!reset && !test_enable) begin
      assert (!tag_older(pending_next, oldest_pending_tag));
      for (int n = 0; n < LOOKUPS; n++) begin
        for (int m = 0; m < LOOKUPS; m++) begin
          if (queue_head_valid[n] && queue_head_valid[m]) begin
            assert (TAG_BITS'(queue_head[m].tag - queue_head[n].tag + TAG_BITS'(AGE_LIMIT + 1)) <= TAG_BITS'(2 * AGE_LIMIT + 2));
          end
        end
      end
    end
  end

  // ---- helpers ------------------------------------------------------------
  function automatic logic goes_first(input logic [AGE_TAG_BITS-1:0] first, input logic [AGE_TAG_BITS-1:0] second);
    logic [AGE_TAG_BITS-1:0] difference;
    difference = second - first;
    return ~difference[AGE_TAG_BITS-1];
  endfunction

endmodule
