// ============================================================================
// pme_top.sv : perfect-hash multi-string match engine
// ============================================================================

module pme_top
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [29:0]  scan_in,
  output logic [29:0]  scan_out,

  input  logic [15:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [511:0] pt_in_data,
  input  logic [7:0]   pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [7:0]   pt_out_side,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The core reset has one staged copy per unit, each driving only that
  // unit's registers (see pme_reset_sync).
  localparam int RESET_PASS      = 0;
  localparam int RESET_INGRESS   = 1;
  localparam int RESET_FANOUT    = 2;
  localparam int RESET_HASHER    = 3;
  localparam int RESET_LOOKUP    = RESET_HASHER + LOOKUPS;
  localparam int RESET_QUEUE     = RESET_LOOKUP + LOOKUPS;
  localparam int RESET_ARBITER   = RESET_QUEUE + LOOKUPS;
  localparam int RESET_LANE      = RESET_ARBITER + BANKS;
  localparam int RESET_WATERMARK = RESET_LANE + BANKS;
  localparam int RESET_MERGE     = RESET_WATERMARK + 1;
  localparam int RESET_REGS      = RESET_MERGE + 1;
  localparam int RESET_COPIES    = RESET_REGS + 1;

  logic [RESET_COPIES-1:0] core_reset_n;
  logic                    apb_reset_n;
  logic [RESET_COPIES-1:0] core_reset;

  pme_reset_sync #(
    .COPIES (RESET_COPIES)
  ) core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  pme_reset_sync apb_reset_sync (
    .clk          (pclk),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .sync_reset_n (apb_reset_n)
  );

  assign core_reset = ~core_reset_n;

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================

  pme_passthrough passthrough (
    .clk      (clk),
    .reset_n  (core_reset_n[RESET_PASS]),
    .in_data  (pt_in_data),
    .in_side  (pt_in_side),
    .out_data (pt_out_data),
    .out_side (pt_out_side)
  );

  // ==========================================================================
  // Ingress and fan-out
  // ==========================================================================

  logic                          enable;
  logic [4:0]                    queue_free_min;
  logic [TAG_BITS-1:0]           oldest_pending_tag;
  logic [3:0]                    eop_free;
  logic                          merge_room;
  logic [TAG_BITS-1:0]           oldest_unreleased_tag;
  logic                          beat_valid;
  logic                          beat_two_bytes;
  logic [TAG_BITS-1:0]           beat_tag;
  logic [511:0]                  history;
  logic [LOOKUPS-1:0]            beat_lookup_enable;
  logic [PBEAT_BITS-1:0]         check_pbeat;
  logic [TAG_BITS-1:0]           candidate_tag;
  logic [PBEAT_BITS-1:0]         candidate_pbeat;
  logic                          eop_valid;
  logic [TAG_BITS-1:0]           eop_tag;
  logic [15:0]                   eop_length;
  logic [TAG_BITS-1:0]           front_watermark;
  logic                          front_idle;

  pme_ingress ingress (
    .clk                   (clk),
    .reset_n               (core_reset_n[RESET_INGRESS]),
    .scan_en               (scan_en),
    .enable                (enable),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tkeep          (s_axis_tkeep),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .queue_free_min        (queue_free_min),
    .oldest_pending_tag    (oldest_pending_tag),
    .eop_free              (eop_free),
    .merge_room            (merge_room),
    .oldest_unreleased_tag (oldest_unreleased_tag),
    .beat_valid            (beat_valid),
    .beat_two_bytes        (beat_two_bytes),
    .beat_tag              (beat_tag),
    .history               (history),
    .lookup_enable         (beat_lookup_enable),
    .check_pbeat           (check_pbeat),
    .candidate_tag         (candidate_tag),
    .candidate_pbeat       (candidate_pbeat),
    .eop_valid             (eop_valid),
    .eop_tag               (eop_tag),
    .eop_length            (eop_length),
    .front_watermark       (front_watermark),
    .front_idle            (front_idle)
  );

  logic [LOOKUPS-1:0]  hash_enable;
  logic [351:0]        key_copies;
  logic [511:0]        lane_history0;
  logic [TAG_BITS-1:0] lane_tag0;
  logic [511:0]        lane_history1;
  logic [TAG_BITS-1:0] lane_tag1;

  pme_fanout fanout (
    .clk              (clk),
    .reset_n          (core_reset_n[RESET_FANOUT]),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .history          (history),
    .lookup_enable_in (beat_lookup_enable),
    .lookup_enable    (hash_enable),
    .key_copies       (key_copies),
    .lane_history0    (lane_history0),
    .lane_tag0        (lane_tag0),
    .lane_history1    (lane_history1),
    .lane_tag1        (lane_tag1)
  );

  // ==========================================================================
  // Hashers and lookups
  // ==========================================================================

  // lookup n = 2g + o, key length 4g + 4 bytes ending at offset o
  logic       [7:0]               hash_mix;
  logic       [3:0]               table_disp_enable;
  logic       [3:0]               table_key_enable;
  logic                           table_write;
  logic       [7:0]               table_address;
  logic       [31:0]              table_write_data;
  logic       [LOOKUPS-1:0][20:0] disp_read_data;
  logic       [LOOKUPS-1:0][31:0] key_read_data;
  logic       [3:0][20:0]         group_disp_data;
  logic       [3:0][31:0]         group_key_data;
  logic       [LOOKUPS-1:0]       match_valid;
  logic       [LOOKUPS-1:0][9:0]  match_index;
  logic       [LOOKUPS-1:0]       candidate_valid;
  candidate_t [LOOKUPS-1:0]       candidate;

  for (genvar g = 0; g < KEY_GROUPS; g++) begin : gen_group
    // the offset 1 key ends at copy byte 0, the offset 0 key at copy byte 1
    localparam int BASE = 8 * (2 * g * g + 3 * g);
    localparam int KEY_BITS = 32 * (g + 1);

    // readback from the offset 0 copies
    assign group_disp_data[g] = disp_read_data[2*g];
    assign group_key_data[g]  = key_read_data[2*g];

    for (genvar o = 0; o < 2; o++) begin : gen_offset
      localparam int N = 2 * g + o;

      logic        lookup_enable;
      logic [29:0] hash;

      pme_hasher #(
        .GROUP (g)
      ) hasher (
        .clk        (clk),
        .reset_n    (core_reset_n[RESET_HASHER + N]),
        .scan_en    (scan_en),
        .enable_in  (hash_enable[N]),
        .key        (key_copies[BASE + 8 * (1 - o) +: KEY_BITS]),
        .enable_out (lookup_enable),
        .hash       (hash)
      );

      pme_lookup #(
        .OFFSET (o)
      ) lookup (
        .clk                      (clk),
        .reset_n                  (core_reset_n[RESET_LOOKUP + N]),
        .scan_en                  (scan_en),
        .enable_in                (lookup_enable),
        .hash                     (hash),
        .slot_mix                 (hash_mix[2*g +: 2]),
        .pbeat                    (check_pbeat),
        .match_valid              (match_valid[N]),
        .match_index              (match_index[N]),
        .partner_valid            (match_valid[N ^ 1]),
        .partner_index            (match_index[N ^ 1]),
        .candidate_valid          (candidate_valid[N]),
        .candidate_index          (candidate[N].index),
        .candidate_mask           (candidate[N].mask),
        .candidate_length_minus_1 (candidate[N].length_minus_1),
        .table_disp_enable        (table_disp_enable[g]),
        .table_key_enable         (table_key_enable[g]),
        .table_write              (table_write),
        .table_address            (table_address),
        .table_write_data         (table_write_data),
        .disp_read_data           (disp_read_data[N]),
        .key_read_data            (key_read_data[N])
      );

      assign candidate[N].tag   = candidate_tag;
      assign candidate[N].pbeat = candidate_pbeat;
    end
  end

  // ==========================================================================
  // Candidate queues
  // ==========================================================================

  logic       [LOOKUPS-1:0]               queue_head_valid;
  candidate_t [LOOKUPS-1:0]               queue_head;
  logic       [LOOKUPS-1:0][TAG_BITS-1:0] queue_next_tag;
  logic       [LOOKUPS-1:0][4:0]          queue_count;
  logic       [BANKS-1:0][LOOKUPS-1:0]    bank_grant;
  logic       [LOOKUPS-1:0][LOOKUPS-1:0]  age_order;
  logic       [LOOKUPS-1:0]               credit_ok;

  for (genvar n = 0; n < LOOKUPS; n++) begin : gen_queue
    pme_cand_queue #(
      .LOOKUP (n)
    ) queue (
      .clk         (clk),
      .reset       (core_reset[RESET_QUEUE + n]),
      .test_enable (scan_en),
      .write_valid (candidate_valid[n]),
      .write_entry (candidate[n]),
      .bank_grant  (bank_grant),
      .head_valid  (queue_head_valid[n]),
      .head        (queue_head[n]),
      .next_tag    (queue_next_tag[n]),
      .count       (queue_count[n])
    );
  end

  // ==========================================================================
  // Bank arbiters, pattern banks and verify lanes
  // ==========================================================================

  logic                     pattern_command_valid;
  logic                     pattern_command_write;
  logic [INDEX_BITS-1:0]    pattern_command_index;
  logic [255:0]             pattern_command_data;
  logic                     pattern_done;
  logic [255:0]             pattern_read_data;

  lane_request_t [BANKS-1:0] lane_request;
  lane_notice_t  [BANKS-1:0] lane_notice;
  lane_result_t  [BANKS-1:0] lane_result;
  logic [BANKS-1:0]          sram_ce;
  logic [BANKS-1:0]          sram_we;
  logic [BANKS-1:0][7:0]     sram_addr;
  logic [BANKS-1:0][255:0]   sram_wdata;
  logic [BANKS-1:0][255:0]   sram_rdata;
  logic [BANKS-1:0][255:0]   lane_row_data;
  logic [BANKS-1:0]          lane_busy;
  logic [BANKS-1:0]          bank_table_done;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    pme_bank_arbiter #(
      .BANK (b)
    ) arbiter (
      .clk              (clk),
      .reset            (core_reset[RESET_ARBITER + b]),
      .test_enable      (scan_en),
      .queue_head_valid (queue_head_valid),
      .queue_head       (queue_head),
      .credit_ok        (credit_ok),
      .age_order        (age_order),
      .grant            (bank_grant[b]),
      .request          (lane_request[b]),
      .sram_ce          (sram_ce[b]),
      .sram_we          (sram_we[b]),
      .sram_addr        (sram_addr[b]),
      .sram_wdata       (sram_wdata[b]),
      .table_valid      (pattern_command_valid),
      .table_write      (pattern_command_write),
      .table_index      (pattern_command_index),
      .table_wdata      (pattern_command_data),
      .table_done       (bank_table_done[b])
    );

    pme_sram_pattern bank (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .rdata (sram_rdata[b])
    );

    // lanes 0 and 1 share one history copy, lanes 2 and 3 the other
    logic [511:0]        lane_history;
    logic [TAG_BITS-1:0] lane_tag;
    logic [TAG_BITS-1:0] lane_tag_next;

    if (b < 2) begin : gen_west
      assign lane_history = lane_history0;
      assign lane_tag     = lane_tag0;
    end else begin : gen_east
      assign lane_history = lane_history1;
      assign lane_tag     = lane_tag1;
    end

    // tag of the copy after the next edge, as pme_fanout loads it
    assign lane_tag_next = beat_valid ? beat_tag : lane_tag;

    pme_verify_lane lane (
      .clk              (clk),
      .reset            (core_reset[RESET_LANE + b]),
      .test_enable      (scan_en),
      .request          (lane_request[b]),
      .sram_ce          (sram_ce[b]),
      .sram_rdata       (sram_rdata[b]),
      .history          (lane_history),
      .history_tag      (lane_tag),
      .history_tag_next (lane_tag_next),
      .notice           (lane_notice[b]),
      .result           (lane_result[b]),
      .row_data         (lane_row_data[b]),
      .busy             (lane_busy[b])
    );
  end

  assign pattern_done      = |bank_table_done;
  assign pattern_read_data = lane_row_data[pattern_command_index[9:8]];

  // ==========================================================================
  // Watermark and merge
  // ==========================================================================

  logic                merge_idle;
  logic                back_idle;
  logic                merge_tvalid;

  pme_watermark watermark_unit (
    .clk                (clk),
    .reset              (core_reset[RESET_WATERMARK]),
    .test_enable        (scan_en),
    .queue_head_valid   (queue_head_valid),
    .queue_head         (queue_head),
    .queue_next_tag     (queue_next_tag),
    .queue_count        (queue_count),
    .bank_grant         (bank_grant),
    .front_watermark    (front_watermark),
    .lane_busy          (lane_busy),
    .merge_idle         (merge_idle),
    .age_order          (age_order),
    .oldest_pending_tag (oldest_pending_tag),
    .queue_free_min     (queue_free_min),
    .back_idle          (back_idle)
  );

  pme_merge merge (
    .clk                   (clk),
    .reset                 (core_reset[RESET_MERGE]),
    .test_enable           (scan_en),
    .lane_notice           (lane_notice),
    .lane_result           (lane_result),
    .bank_grant            (bank_grant),
    .credit_ok             (credit_ok),
    .eop_valid             (eop_valid),
    .eop_tag               (eop_tag),
    .eop_length            (eop_length),
    .pending_tag           (oldest_pending_tag),
    .m_axis_tdata          (m_axis_tdata),
    .m_axis_tlast          (m_axis_tlast),
    .m_axis_tvalid         (merge_tvalid),
    .m_axis_tready         (m_axis_tready),
    .eop_free              (eop_free),
    .merge_room            (merge_room),
    .oldest_unreleased_tag (oldest_unreleased_tag),
    .merge_idle            (merge_idle)
  );

  // low one edge before the registers see the core reset, so no record is
  // taken at that edge or later
  assign m_axis_tvalid = merge_tvalid & core_reset_n[RESET_MERGE];

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic         request;
  logic [4:0]   request_word;
  logic         request_write;
  logic [31:0]  request_data;
  logic [255:0] table_data;
  logic         acknowledge;
  logic         response_error;
  logic [255:0] response_data;
  logic         core_ready;
  logic         core_ready_apb;

  pme_apb apb (
    .pclk           (pclk),
    .reset_n        (apb_reset_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_data   (request_data),
    .table_data     (table_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .core_ready     (core_ready),
    .core_ready_sync (core_ready_apb)
  );

  pme_regs regs (
    .clk                   (clk),
    .reset_n               (core_reset_n[RESET_REGS]),
    .scan_en               (scan_en),
    .request               (request),
    .request_word          (request_word),
    .request_write         (request_write),
    .request_data          (request_data),
    .table_data            (table_data),
    .acknowledge           (acknowledge),
    .response_error        (response_error),
    .response_data         (response_data),
    .core_ready            (core_ready),
    .apb_ready             (core_ready_apb),
    .enable                (enable),
    .front_idle            (front_idle),
    .back_idle             (back_idle),
    .hash_mix              (hash_mix),
    .table_disp_enable     (table_disp_enable),
    .table_key_enable      (table_key_enable),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .disp_read_data        (group_disp_data),
    .key_read_data         (group_key_data),
    .pattern_command_valid (pattern_command_valid),
    .pattern_command_write (pattern_command_write),
    .pattern_command_index (pattern_command_index),
    .pattern_command_data  (pattern_command_data),
    .pattern_done          (pattern_done),
    .pattern_read_data     (pattern_read_data),
    .beat_valid            (beat_valid),
    .beat_two_bytes        (beat_two_bytes),
    .candidate_valid       (candidate_valid),
    .record_sent           (m_axis_tvalid & m_axis_tready),
    .record_last           (m_axis_tlast),
    .record_kind           (m_axis_tdata[31:30])
  );

endmodule
