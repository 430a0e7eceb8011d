// ============================================================================
// pme_bank_arbiter.sv : oldest-first grant and row steering for one bank
// ============================================================================

module pme_bank_arbiter
  import pme_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_enable,
  input  logic [LOOKUPS-1:0]              queue_head_valid,
  input  candidate_t [LOOKUPS-1:0]        queue_head,
  input  logic [LOOKUPS-1:0]              credit_ok,
  input  logic [LOOKUPS-1:0][LOOKUPS-1:0] age_order,
  output logic [LOOKUPS-1:0]              grant,
  output lane_request_t                   request,
  output logic                            sram_ce,
  output logic                            sram_we,
  output logic [7:0]                      sram_addr,
  output logic [255:0]                    sram_wdata,
  input  logic                            table_valid,
  input  logic                            table_write,
  input  logic [INDEX_BITS-1:0]           table_index,
  input  logic [255:0]                    table_wdata,
  output logic                            table_done
);

  logic [LOOKUPS-1:0] want;
  logic [7:0]         grant_row;
  candidate_t         granted;
  logic               table_start;
  logic               table_issue;
  logic               table_wait;
  logic               table_is_write;
  logic [7:0]         table_row;
  logic               table_clock;

  // ---- requests -----------------------------------------------------------
  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      want[n] = queue_head_valid[n] & (queue_head[n].index[INDEX_BITS-1:8] == 2'(BANK)) & credit_ok[n];
    end
  end

  // ---- oldest request wins ------------------------------------------------
  // The age order is a flop matrix, so a grant is one AND of eight terms.
  // A request also needs a free entry in its lookup's hit FIFO. This cannot
  // deadlock: every entry ahead of the oldest pending candidate in its hit
  // FIFO is older than it, so the merge releases them once the watermark
  // reaches it, and then, being oldest, it wins its bank.
  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      grant[n] = want[n];
      for (int m = 0; m < LOOKUPS; m++) begin
        if (m != n) begin
          grant[n] = grant[n] & (~want[m] | age_order[n][m]);
        end
      end
    end
  end

  // ---- steering -----------------------------------------------------------
  always_comb begin
    grant_row = '0;
    granted   = '0;
    for (int n = 0; n < LOOKUPS; n++) begin
      grant_row = grant_row | (queue_head[n].index[7:0] & {8{grant[n]}});
      granted   = granted | (grant[n] ? queue_head[n] : '0);
    end
  end

  assign request.valid  = |grant;
  assign request.lookup = grant;
  assign request.entry  = granted;

  // ---- table access -------------------------------------------------------
  // Commands come only while the engine is idle, so no grant competes and the
  // command row is ORed in after the grant steering.
  assign table_start = table_valid & (table_index[INDEX_BITS-1:8] == 2'(BANK));

  pme_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (test_enable),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_row      <= table_index[7:0];
    table_is_write <= table_write;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_issue <= 1'b0;
      table_wait  <= 1'b0;
      table_done  <= 1'b0;
    end else begin
      table_issue <= table_start;
      table_wait  <= table_issue;
      table_done  <= table_wait;
    end
  end

  // ---- macro pins ---------------------------------------------------------
  assign sram_ce    = request.valid | table_issue;
  assign sram_we    = table_issue & table_is_write;
  assign sram_addr  = grant_row | (table_row & {8{table_issue}});
  assign sram_wdata = table_wdata;

  // ---- checks -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset && !test_enable) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (!(table_issue && request.valid));
      assert (!(table_start && (table_issue || table_wait)));
    end
  end

endmodule
