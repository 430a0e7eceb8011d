// ============================================================================
// pme_merge.sv : hit ordering, record packing and hit stream
// ============================================================================
//
// Cycles each stage adds, counted in clock edges after the beat is accepted
// (edge 0). The candidate reaches the back end registered at edge 6.
//
//   edge  7  candidate written into its queue                      (+1)
//   edge  8  grant and row steering in cycle 7, bank reads the row  (+1)
//   edge  9  byte matches of the row registered in the lane         (+1)
//   edge 10  match reduced in cycle 9, hit written into its FIFO    (+1)
//   edge 11  beat released past the watermark into the beat queue   (+1)
//   edge 12  record packed into the m_axis register                 (+1)
//   edge 13  record taken when m_axis_tready is high                (+1)
//
// Release keeps only the longest hit at each end byte, so a beat has at most
// two hits, offset 0 first. One record leaves each cycle, so the k-th record
// of a beat is taken at edge 12 + k: both hits by edge 13, or by edge 14 when
// the first step does not fit in five bits. The watermark used in cycle 10
// describes the queues at edge 8, after the grants of cycle 7.

module pme_merge
  import pme_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,
  input  lane_notice_t [BANKS-1:0]      lane_notice,
  input  lane_result_t [BANKS-1:0]      lane_result,
  input  logic [BANKS-1:0][LOOKUPS-1:0] bank_grant,
  output logic [LOOKUPS-1:0]            credit_ok,
  input  logic                          eop_valid,
  input  logic [TAG_BITS-1:0]           eop_tag,
  input  logic [15:0]                   eop_length,
  input  logic [TAG_BITS-1:0]           pending_tag,
  output logic [31:0]                   m_axis_tdata,
  output logic                          m_axis_tlast,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,
  output logic [3:0]                    eop_free,
  output logic                          merge_room,
  output logic [TAG_BITS-1:0]           oldest_unreleased_tag,
  output logic                          merge_idle
);

  localparam int HEADS = LOOKUPS + 1;
  localparam int EOP   = LOOKUPS;
  localparam int SLOTS = 2 * KEY_GROUPS;

  logic [HEADS-1:0]               take;
  logic [HEADS-1:0]               head_valid;
  logic [HEADS-1:0][TAG_BITS-1:0] head_tag;
  logic [HEADS-1:0][TAG_BITS-1:0] follow_tag;
  logic [LOOKUPS-1:0][4:0]        head_length;
  logic [LOOKUPS-1:0][4:0]        follow_length;
  logic [LOOKUPS-1:0][1:0]        follow_mask;

  // ==========================================================================
  // Hit FIFOs, one per lookup
  // ==========================================================================

  logic [LOOKUPS-1:0]                slot_write;
  logic [LOOKUPS-1:0]                write_failed;
  hit_t [LOOKUPS-1:0]                write_hit;
  logic [LOOKUPS-1:0][3:0]           hit_fill;
  logic [LOOKUPS-1:0]                retract;
  logic [LOOKUPS-1:0]                follow_arrives;
  logic [LOOKUPS-1:0]                hidden;
  hit_t [LOOKUPS-1:0]                hit_head;

  // ---- lane results by lookup ---------------------------------------------
  // Queue n pops at most once a cycle and the lanes have one latency, so at
  // most one lane carries lookup n in a cycle, and an OR selects it.
  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      slot_write[n] = 1'b0;
      write_hit[n]  = '0;
      for (int k = 0; k < BANKS; k++) begin
        slot_write[n] = slot_write[n] | (lane_result[k].valid & lane_result[k].lookup[n]);
        write_hit[n]  = write_hit[n] | (lane_result[k].hit & {$bits(hit_t){lane_result[k].valid & lane_result[k].lookup[n]}});
      end
      write_failed[n] = slot_write[n] & ~|write_hit[n].mask;
    end
  end

  // ---- tag and length arriving next cycle, by lookup ----------------------
  // The lanes announce the candidate one cycle before its result, so the tag
  // and pattern length a hit FIFO receives next are flops when the head order
  // and the length order are precomputed.
  logic [LOOKUPS-1:0][TAG_BITS-1:0] arriving_tag;
  logic [LOOKUPS-1:0][TAG_BITS-1:0] arriving_tag_next;
  logic [LOOKUPS-1:0][4:0]          arriving_length;
  logic [LOOKUPS-1:0][4:0]          arriving_length_next;

  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      arriving_tag_next[n]    = '0;
      arriving_length_next[n] = '0;
      for (int k = 0; k < BANKS; k++) begin
        arriving_tag_next[n]    = arriving_tag_next[n] | (lane_notice[k].tag & {TAG_BITS{lane_notice[k].valid & lane_notice[k].lookup[n]}});
        arriving_length_next[n] = arriving_length_next[n] | (lane_notice[k].length_minus_1 & {5{lane_notice[k].valid & lane_notice[k].lookup[n]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_tag    <= arriving_tag_next;
    arriving_length <= arriving_length_next;
  end

  for (genvar n = 0; n < LOOKUPS; n++) begin : g_hit_fifo
    hit_t                 store [HIT_DEPTH];
    logic [HIT_DEPTH-1:0] write_pointer;
    logic [HIT_DEPTH-1:0] read_pointer;
    logic [HIT_DEPTH-1:0] second_pointer;
    logic [3:0]           fill;
    logic                 valid;
    logic                 failed_last;
    logic [HIT_DEPTH-1:0] write_place;
    logic                 write_pointer_clock;
    logic                 read_pointer_clock;

    // Every verified candidate is written, so the write pointer, the fill
    // and the entry clocks never wait for the compare. A failed entry is
    // retracted at the next edge: the write pointer steps back, or the next
    // result overwrites it. While it is the head, the hidden flag keeps it
    // out of release, so it is never taken. The entry is free, because a
    // grant reserved it.
    assign write_place = retract[n] ? {write_pointer[0], write_pointer[HIT_DEPTH-1:1]} : write_pointer;

    for (genvar i = 0; i < HIT_DEPTH; i++) begin : g_entry
      logic entry_clock;
      hit_t entry;

      pme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (slot_write[n] & write_place[i]),
        .test_enable (test_enable),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= write_hit[n];
      end

      assign store[i] = entry;
    end

    pme_clock_gate u_write_pointer_gate (
      .clk         (clk),
      .enable      ((slot_write[n] ^ retract[n]) | reset),
      .test_enable (test_enable),
      .gated_clk   (write_pointer_clock)
    );

    always_ff @(posedge write_pointer_clock) begin
      if (reset) begin
        write_pointer <= HIT_DEPTH'(1);
      end else if (slot_write[n]) begin
        write_pointer <= {write_pointer[HIT_DEPTH-2:0], write_pointer[HIT_DEPTH-1]};
      end else begin
        write_pointer <= {write_pointer[0], write_pointer[HIT_DEPTH-1:1]};
      end
    end

    pme_clock_gate u_read_pointer_gate (
      .clk         (clk),
      .enable      (take[n] | reset),
      .test_enable (test_enable),
      .gated_clk   (read_pointer_clock)
    );

    always_ff @(posedge read_pointer_clock) begin
      if (reset) begin
        second_pointer <= HIT_DEPTH'(2);
      end else begin
        second_pointer <= {second_pointer[HIT_DEPTH-2:0], second_pointer[HIT_DEPTH-1]};
      end
    end

    // The head is the place before the second pointer. Flops of its own would
    // be an exact copy, which synthesis merges into the second pointer, and
    // the comparison against the RTL could then not pair them.
    assign read_pointer = {second_pointer[0], second_pointer[HIT_DEPTH-1:1]};

    // ---- fill -------------------------------------------------------------
    // fill counts a failed entry until its retraction, and valid is fill != 0.
    always_ff @(posedge clk) begin
      if (reset) begin
        fill        <= '0;
        valid       <= 1'b0;
        failed_last <= 1'b0;
      end else begin
        fill        <= fill + 4'(slot_write[n]) - 4'(take[n]) - 4'(retract[n]);
        valid       <= slot_write[n] | (retract[n] ? (fill > 4'd2) | ((fill > 4'd1) & ~take[n])
                                                   : (fill > 4'd1) | (valid & ~take[n]));
        failed_last <= write_failed[n];
      end
    end

    assign retract[n] = failed_last;

    always_ff @(posedge clk) begin
      if (!reset && !test_enable) begin
        assert (valid == (fill != '0));
        assert (!retract[n] || fill != '0);
      end
    end

    // ---- head and the entry behind it -------------------------------------
    always_comb begin
      hit_head[n]      = '0;
      follow_tag[n]    = '0;
      follow_length[n] = '0;
      follow_mask[n]   = '0;
      for (int i = 0; i < HIT_DEPTH; i++) begin
        hit_head[n]      = hit_head[n] | (read_pointer[i] ? store[i] : '0);
        follow_tag[n]    = follow_tag[n] | (store[i].tag & {TAG_BITS{second_pointer[i]}});
        follow_length[n] = follow_length[n] | (store[i].length_minus_1 & {5{second_pointer[i]}});
        follow_mask[n]   = follow_mask[n] | (store[i].mask & {2{second_pointer[i]}});
      end
      if (follow_arrives[n]) begin
        follow_tag[n]    = arriving_tag[n];
        follow_length[n] = arriving_length[n];
        follow_mask[n]   = write_hit[n].mask;
      end
    end

    // The head after a reload is the next result when fewer than two entries
    // stay, not counting a failed one about to be retracted.
    assign follow_arrives[n] = (fill < 4'd2) | ((fill == 4'd2) & retract[n]);
    assign hit_fill[n]       = fill - 4'(retract[n]);
    assign head_valid[n]     = valid;
    assign head_tag[n]       = hit_head[n].tag;
    assign head_length[n]    = hit_head[n].length_minus_1;
  end

  // ==========================================================================
  // Hit FIFO credits
  // ==========================================================================

  // A grant takes a credit, and a FIFO pop or a retraction returns one, one
  // edge late from a flop, so neither release nor the compare reaches the
  // count. A late return only holds a credit back for a cycle. The count is
  // a thermometer, so credit_ok is a flop and the late grant only picks
  // between two shifted copies.
  logic [LOOKUPS-1:0] granted;
  logic [LOOKUPS-1:0] popped;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= '0;
    end else begin
      popped <= take[LOOKUPS-1:0];
    end
  end

  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      granted[n] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        granted[n] = granted[n] | bank_grant[b][n];
      end
    end
  end

  for (genvar n = 0; n < LOOKUPS; n++) begin : g_credit
    logic [HIT_DEPTH-1:0] count;
    logic [HIT_DEPTH-1:0] kept;
    logic [HIT_DEPTH-1:0] spent;

    always_comb begin
      case ({popped[n], retract[n]})
        2'b00: begin
          kept  = count;
          spent = {1'b0, count[HIT_DEPTH-1:1]};
        end
        2'b11: begin
          kept  = {count[HIT_DEPTH-3:0], 2'b11};
          spent = {count[HIT_DEPTH-2:0], 1'b1};
        end
        default: begin
          kept  = {count[HIT_DEPTH-2:0], 1'b1};
          spent = count;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count <= '1;
      end else begin
        count <= granted[n] ? spent : kept;
      end
    end

    assign credit_ok[n] = count[0];
  end

  // ==========================================================================
  // End-of-packet FIFO
  // ==========================================================================

  eop_t                   eop_store [EOP_DEPTH];
  logic [EOP_DEPTH-1:0]   eop_write_pointer;
  logic [EOP_DEPTH-1:0]   eop_read_pointer;
  logic [EOP_DEPTH-1:0]   eop_second_pointer;
  logic [3:0]             eop_fill;
  logic                   eop_head_valid;
  eop_t                   eop_head;
  logic                   eop_write_pointer_clock;
  logic                   eop_read_pointer_clock;

  for (genvar i = 0; i < EOP_DEPTH; i++) begin : g_eop_entry
    logic entry_clock;
    eop_t entry;

    pme_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (eop_valid & eop_write_pointer[i]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry.tag    <= eop_tag;
      entry.length <= eop_length;
    end

    assign eop_store[i] = entry;
  end

  pme_clock_gate u_eop_write_pointer_gate (
    .clk         (clk),
    .enable      (eop_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (eop_write_pointer_clock)
  );

  always_ff @(posedge eop_write_pointer_clock) begin
    if (reset) begin
      eop_write_pointer <= EOP_DEPTH'(1);
    end else begin
      eop_write_pointer <= {eop_write_pointer[EOP_DEPTH-2:0], eop_write_pointer[EOP_DEPTH-1]};
    end
  end

  pme_clock_gate u_eop_read_pointer_gate (
    .clk         (clk),
    .enable      (take[EOP] | reset),
    .test_enable (test_enable),
    .gated_clk   (eop_read_pointer_clock)
  );

  always_ff @(posedge eop_read_pointer_clock) begin
    if (reset) begin
      eop_second_pointer <= EOP_DEPTH'(2);
    end else begin
      eop_second_pointer <= {eop_second_pointer[EOP_DEPTH-2:0], eop_second_pointer[EOP_DEPTH-1]};
    end
  end

  assign eop_read_pointer = {eop_second_pointer[0], eop_second_pointer[EOP_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      eop_fill       <= '0;
      eop_head_valid <= 1'b0;
    end else begin
      eop_fill       <= eop_fill + 4'(eop_valid) - 4'(take[EOP]);
      eop_head_valid <= eop_valid | (eop_fill > 4'd1) | (eop_head_valid & ~take[EOP]);
    end
  end

  always_comb begin
    eop_head        = '0;
    follow_tag[EOP] = '0;
    for (int i = 0; i < EOP_DEPTH; i++) begin
      eop_head        = eop_head | (eop_read_pointer[i] ? eop_store[i] : '0);
      follow_tag[EOP] = follow_tag[EOP] | (eop_store[i].tag & {TAG_BITS{eop_second_pointer[i]}});
    end
    if (eop_fill < 4'd2) begin
      follow_tag[EOP] = eop_tag;
    end
  end

  assign head_valid[EOP] = eop_head_valid;
  assign head_tag[EOP]   = eop_head.tag;

  // ==========================================================================
  // Release past the watermark
  // ==========================================================================

  // Every FIFO is in tag order, so the heads holding the oldest tag T hold
  // every hit and the end-of-packet entry of beat T. Nothing pending is older
  // than the watermark W, so T < W means beat T is complete. The order among
  // the heads and each head's order against W are flops, computed a cycle
  // ahead for both the current head and the entry behind it; the late take
  // only selects. Release is then a few gates from flops, so one beat can
  // leave every cycle. A release is ready when any live head is before W,
  // because the oldest head is then before W too, so the ready term does not
  // wait for the oldest-head search.
  //
  // A failed entry that becomes the head is hidden (a flop), so release sees
  // only live heads and never takes it. It is the newest entry of its FIFO,
  // so nothing waits behind it, and it is retracted at the next edge, which
  // reloads the head.
  logic [TAG_BITS-1:0]             watermark;
  logic [HEADS-1:0][HEADS-1:0]     not_after;
  logic [HEADS-1:0][HEADS-1:0]     not_after_next;
  logic [HEADS-1:0]                before_mark;
  logic [HEADS-1:0]                before_mark_next;
  logic [HEADS-1:0]                reload;
  logic [HEADS-1:0]                head_hidden;
  logic [HEADS-1:0]                head_live;
  logic [HEADS-1:0]                head_oldest;
  logic                            release_ready;
  logic                            beat_release;
  logic                            beat_room;
  logic [TAG_BITS-1:0]             release_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      watermark <= '0;
    end else begin
      watermark <= pending_tag;
    end
  end

  // ---- hidden failed heads ------------------------------------------------
  assign head_hidden = {1'b0, hidden};
  assign head_live   = head_valid & ~head_hidden;
  assign reload      = take | ~head_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      hidden <= '0;
    end else begin
      hidden <= reload[LOOKUPS-1:0] & follow_arrives & write_failed;
    end
  end

  // not_after[i][j]: head i is older than head j or holds the same tag
  always_comb begin
    not_after_next = not_after;
    for (int i = 0; i < HEADS; i++) begin
      for (int j = i + 1; j < HEADS; j++) begin
        logic [1:0] head_follow;
        logic [1:0] follow_head;
        logic [1:0] follow_follow;
        head_follow   = order_pair(head_tag[i], follow_tag[j]);
        follow_head   = order_pair(follow_tag[i], head_tag[j]);
        follow_follow = order_pair(follow_tag[i], follow_tag[j]);
        case ({reload[i], reload[j]})
          2'b01:   {not_after_next[i][j], not_after_next[j][i]} = head_follow;
          2'b10:   {not_after_next[i][j], not_after_next[j][i]} = follow_head;
          2'b11:   {not_after_next[i][j], not_after_next[j][i]} = follow_follow;
          default: {not_after_next[i][j], not_after_next[j][i]} = {not_after[i][j], not_after[j][i]};
        endcase
      end
    end
  end

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      logic head_before;
      logic follow_before;
      head_before         = tag_older(head_tag[i], pending_tag);
      follow_before       = tag_older(follow_tag[i], pending_tag);
      before_mark_next[i] = reload[i] ? follow_before : head_before;
    end
  end

  always_ff @(posedge clk) begin
    not_after   <= not_after_next;
    before_mark <= before_mark_next;
  end

  always_comb begin
    for (int i = 0; i < HEADS; i++) begin
      head_oldest[i] = head_live[i];
      for (int j = 0; j < HEADS; j++) begin
        if (j != i) begin
          head_oldest[i] = head_oldest[i] & (~head_live[j] | not_after[i][j]);
        end
      end
    end
  end

  assign release_ready = |(head_live & before_mark);
  assign beat_release  = release_ready & beat_room;
  assign take          = head_oldest & {HEADS{beat_release}};

  always_comb begin
    release_tag = '0;
    for (int i = 0; i < HEADS; i++) begin
      release_tag = release_tag | (head_tag[i] & {TAG_BITS{head_oldest[i]}});
    end
  end

  // ---- longest hit of each end byte ---------------------------------------
  // Of the hits of the released beat at one offset only the longest pattern
  // is kept, and on equal length the lower group. The hit masks of the heads
  // and the length order of the heads of different groups are flops, formed
  // a cycle ahead like hidden and not_after, and the late take only selects.
  // A head loses to a live head of another group that holds its tag (not
  // after it), has a hit at the same offset and goes first by length. That
  // term comes from flops beside the oldest-head search, so it adds only an
  // input to the slot AND of release.
  //
  // not_shorter[i][j] (group of i below group of j): the pattern at head i
  // is at least as long as the one at head j.
  logic [LOOKUPS-1:0][1:0]         head_mask;
  logic [LOOKUPS-1:0][1:0]         head_mask_next;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] not_shorter;
  logic [LOOKUPS-1:0][LOOKUPS-1:0] not_shorter_next;
  logic [LOOKUPS-1:0]              lost_even;
  logic [LOOKUPS-1:0]              lost_odd;

  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      head_mask_next[n] = reload[n] ? follow_mask[n] : head_mask[n];
    end
  end

  always_comb begin
    not_shorter_next = not_shorter;
    for (int i = 0; i < LOOKUPS; i++) begin
      for (int j = 2 * (i / 2 + 1); j < LOOKUPS; j++) begin
        case ({reload[i], reload[j]})
          2'b01:   not_shorter_next[i][j] = head_length[i] >= follow_length[j];
          2'b10:   not_shorter_next[i][j] = follow_length[i] >= head_length[j];
          2'b11:   not_shorter_next[i][j] = follow_length[i] >= follow_length[j];
          default: not_shorter_next[i][j] = not_shorter[i][j];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    head_mask   <= head_mask_next;
    not_shorter <= not_shorter_next;
  end

  // Offset 0 hits are at the even heads only, offset 1 hits at either head
  // of a group.
  always_comb begin
    for (int i = 0; i < LOOKUPS; i++) begin
      lost_even[i] = 1'b0;
      lost_odd[i]  = 1'b0;
      for (int j = 0; j < LOOKUPS; j++) begin
        if (j / 2 != i / 2) begin
          logic rival;
          rival = head_live[j] & not_after[j][i] & (j < i ? not_shorter[j][i] : ~not_shorter[i][j]);
          if (i % 2 == 0 && j % 2 == 0) begin
            lost_even[i] = lost_even[i] | (rival & head_mask[j][0]);
          end
          lost_odd[i] = lost_odd[i] | (rival & head_mask[j][1]);
        end
      end
    end
  end

  // ---- contents of the released beat --------------------------------------
  // Slot g is offset 0 of group g, slot 4+g offset 1 of group g. An entry of
  // lookup 2g with mask 2'b11 fills both slots of group g. release_found
  // holds every hit of the beat and release_slots the kept ones, at most one
  // at each offset. Every other hit is popped with its entry and dropped.
  logic [SLOTS-1:0]                 release_found;
  logic [SLOTS-1:0]                 release_slots;
  logic [SLOTS-1:0][INDEX_BITS-1:0] release_index;
  logic [PBEAT_BITS-1:0]            release_pbeat;
  logic                             release_odd;
  logic                             release_hits;
  logic                             release_end;
  logic [16:0]                      packet_prev;
  logic [16:0]                      packet_prev_next;
  logic                             packet_prev_clock;

  always_comb begin
    release_pbeat = '0;
    for (int g = 0; g < KEY_GROUPS; g++) begin
      release_found[g]              = head_oldest[2*g] & head_mask[2*g][0];
      release_found[KEY_GROUPS + g] = (head_oldest[2*g] & head_mask[2*g][1]) | (head_oldest[2*g+1] & head_mask[2*g+1][1]);
      release_slots[g]              = head_oldest[2*g] & head_mask[2*g][0] & ~lost_even[2*g];
      release_slots[KEY_GROUPS + g] = (head_oldest[2*g] & head_mask[2*g][1] & ~lost_odd[2*g])
                                    | (head_oldest[2*g+1] & head_mask[2*g+1][1] & ~lost_odd[2*g+1]);
      release_index[g]              = hit_head[2*g].index;
      release_index[KEY_GROUPS + g] = head_oldest[2*g+1] ? hit_head[2*g+1].index : hit_head[2*g].index;
    end
    for (int n = 0; n < LOOKUPS; n++) begin
      release_pbeat = release_pbeat | (hit_head[n].pbeat & {PBEAT_BITS{head_oldest[n]}});
    end
  end

  // The longest hit at an offset is always kept, so these need not wait for
  // the length order.
  assign release_odd  = |release_found[SLOTS-1:KEY_GROUPS];
  assign release_hits = |release_found;
  assign release_end  = head_oldest[EOP];

  // ---- previous hit position for the first step ---------------------------
  // Beats are released in stream order, so the position of the previous hit
  // of the packet is known here. packet_prev holds p_prev (all ones at packet
  // start). The beat carries p_prev and p_prev + 32 for the short test and
  // the subtrahend of its first step. The sums are taken from the packet_prev
  // flop when the beat is released, which keeps adders off the release path.
  always_comb begin
    packet_prev_next = packet_prev;
    if (release_end) begin
      packet_prev_next = '1;
    end else if (release_hits) begin
      packet_prev_next = {1'b0, release_pbeat, release_odd};
    end
  end

  pme_clock_gate u_packet_prev_gate (
    .clk         (clk),
    .enable      (beat_release | reset),
    .test_enable (test_enable),
    .gated_clk   (packet_prev_clock)
  );

  always_ff @(posedge packet_prev_clock) begin
    if (reset) begin
      packet_prev <= '1;
    end else begin
      packet_prev <= packet_prev_next;
    end
  end

  // ==========================================================================
  // Beat queue, a front entry for packing and one behind it
  // ==========================================================================

  typedef struct packed {
    logic [SLOTS-1:0][INDEX_BITS-1:0] index;
    logic [PBEAT_BITS-1:0]            pbeat;
    logic [15:0]                      length;
    logic [16:0]                      prev;
    logic [16:0]                      base;
    logic [16:0]                      limit;
    logic                             odd_first;
  } beat_t;

  beat_t            release_beat;
  beat_t            front_beat;
  beat_t            back_beat;
  logic             front_valid;
  logic             back_valid;
  logic [SLOTS-1:0] front_slots;
  logic             front_end;
  logic             front_fresh;
  logic [SLOTS-1:0] back_slots;
  logic             back_end;
  logic             beat_pop;
  logic             emit;
  logic [SLOTS-1:0] slots_left;
  logic             front_load;
  logic             back_load;
  logic             front_from_back;
  logic             front_clock;
  logic             front_state_clock;
  logic             back_clock;

  assign release_beat.index  = release_index;
  assign release_beat.pbeat  = release_pbeat;
  assign release_beat.length = eop_head.length;
  assign release_beat.prev   = packet_prev;
  assign release_beat.limit  = packet_prev + 17'd32;

  // The first hit of a beat is at offset 1 when it has no offset 0 hit. The
  // beat carries that bit and the subtrahend of its first step (p_prev for an
  // offset 1 hit, p_prev + 1 for offset 0, against 2 pbeat + 1), so packing
  // has one subtract from flops and no slot search ahead of it.
  assign release_beat.odd_first = release_odd & ~|release_found[KEY_GROUPS-1:0];
  assign release_beat.base      = release_beat.odd_first ? packet_prev : packet_prev + 17'd1;

  // Release looks only at the registered back entry, so packing never feeds
  // back into release in one cycle.
  assign beat_room       = ~back_valid;
  assign front_from_back = back_valid;
  assign front_load      = (~front_valid | beat_pop) & (back_valid | beat_release);
  assign back_load       = beat_release & front_valid & ~beat_pop;

  pme_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_load),
    .test_enable (test_enable),
    .gated_clk   (front_clock)
  );

  always_ff @(posedge front_clock) begin
    front_beat <= front_from_back ? back_beat : release_beat;
  end

  pme_clock_gate u_front_state_gate (
    .clk         (clk),
    .enable      (front_load | emit),
    .test_enable (test_enable),
    .gated_clk   (front_state_clock)
  );

  always_ff @(posedge front_state_clock) begin
    if (front_load) begin
      front_slots <= front_from_back ? back_slots : release_slots;
      front_end   <= front_from_back ? back_end : release_end;
      front_fresh <= 1'b1;
    end else begin
      front_slots <= slots_left;
      front_fresh <= 1'b0;
    end
  end

  pme_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (back_load),
    .test_enable (test_enable),
    .gated_clk   (back_clock)
  );

  always_ff @(posedge back_clock) begin
    back_beat  <= release_beat;
    back_slots <= release_slots;
    back_end   <= release_end;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      back_valid  <= 1'b0;
    end else begin
      front_valid <= (front_valid & ~beat_pop) | back_valid | beat_release;
      back_valid  <= back_load | (back_valid & ~beat_pop);
    end
  end

  // ==========================================================================
  // Record packing
  // ==========================================================================

  logic                  has_even;
  logic                  has_odd;
  logic                  has_first;
  logic                  has_second;
  logic                  first_odd;
  logic [INDEX_BITS-1:0] even_index;
  logic [INDEX_BITS-1:0] odd_index;
  logic [INDEX_BITS-1:0] first_index;
  logic [16:0]           position_even;
  logic                  same_block;
  logic                  next_block;
  logic                  within_even;
  logic                  within_odd;
  logic [15:0]           fresh_step;
  logic                  step_full;
  logic                  step_short;
  logic [4:0]            step_low;
  logic [15:0]           step_long;
  logic                  pair;
  logic [31:0]           record_end;
  logic [31:0]           record_short;
  logic [31:0]           record_long;
  logic [31:0]           record;
  logic                  record_last;

  // ---- the two hits of a beat ---------------------------------------------
  // Release keeps at most one hit at each offset, so the first hit is the
  // offset 0 one when there is one, and the second is the offset 1 hit
  // behind it.
  assign has_even   = |front_slots[KEY_GROUPS-1:0];
  assign has_odd    = |front_slots[SLOTS-1:KEY_GROUPS];
  assign has_first  = has_even | has_odd;
  assign has_second = has_even & has_odd;
  assign first_odd  = has_odd & ~has_even;

  always_comb begin
    even_index = '0;
    odd_index  = '0;
    for (int g = 0; g < KEY_GROUPS; g++) begin
      even_index = even_index | (front_beat.index[g] & {INDEX_BITS{front_slots[g]}});
      odd_index  = odd_index | (front_beat.index[KEY_GROUPS + g] & {INDEX_BITS{front_slots[KEY_GROUPS + g]}});
    end
  end

  assign first_index = has_even ? even_index : odd_index;

  // ---- position step ------------------------------------------------------
  // Only the first record of a beat can have a long step, because its second
  // hit is 1 byte after the first. A record after a long one holds only that
  // offset 1 hit, with step 1. The step of a hit at p is p - p_prev, and it
  // is short when p < p_prev + 32. A step of 65536 (first hit of a packet at
  // position 65535) is sent as 65535; it is found from the operands so that
  // no output bit waits for the top borrow.
  //
  // The short test avoids a 17-bit compare. p_prev + 32 lies in the next
  // 32-byte block above p_prev with the same low bits, and the first hit of
  // a beat lies above p_prev (p_prev = -1 gives the limit 31 in block 0), so
  // p is short when it is in p_prev's block, or in the next block below the
  // low bits of p_prev.
  assign position_even = {1'b0, front_beat.pbeat, 1'b1};
  assign same_block    = {1'b0, front_beat.pbeat[14:4]} == front_beat.prev[16:5];
  assign next_block    = {1'b0, front_beat.pbeat[14:4]} == front_beat.limit[16:5];
  assign within_even   = same_block | (next_block & ({front_beat.pbeat[3:0], 1'b0} < front_beat.prev[4:0]));
  assign within_odd    = same_block | (next_block & ({front_beat.pbeat[3:0], 1'b1} < front_beat.prev[4:0]));
  assign fresh_step    = 16'(position_even - front_beat.base);
  assign step_full     = front_beat.odd_first & (&front_beat.pbeat) & (&front_beat.prev);
  assign step_short    = ~front_fresh | (front_beat.odd_first ? within_odd : within_even);
  assign step_low      = front_fresh ? fresh_step[4:0] : 5'd1;
  assign step_long     = step_full ? 16'hFFFF : fresh_step;
  assign pair          = has_second & step_short;

  // ---- record -------------------------------------------------------------
  // The short-step compare settles last, so both forms are built beside it
  // and it only picks one.
  assign record_end = {RECORD_EOP, 14'd0, front_beat.length};

  always_comb begin
    if (!has_first) begin
      record_short = record_end;
      record_long  = record_end;
    end else begin
      record_short = has_second ? {RECORD_TWO, first_index, step_low, odd_index, 5'd1}
                                : {RECORD_ONE, first_index, step_low, 15'd0};
      record_long  = {RECORD_LONG, first_index, 4'd0, step_long};
    end
  end

  assign record      = step_short ? record_short : record_long;
  assign record_last = ~has_first;

  // ---- packing state ------------------------------------------------------
  // A long first step sends the offset 0 hit alone and leaves the offset 1
  // hit for the next record.
  assign slots_left = {front_slots[SLOTS-1:KEY_GROUPS] & {KEY_GROUPS{has_even & ~pair}}, KEY_GROUPS'(0)};
  assign beat_pop   = emit & (has_first ? (~has_second | pair) & ~front_end : 1'b1);

  // ==========================================================================
  // m_axis register with a skid entry
  // ==========================================================================

  // Packing sees only the registered skid flag, so m_axis_tready reaches
  // nothing but the output and skid loads, and the records do not depend on
  // backpressure.
  logic        output_load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        output_clock;
  logic        skid_clock;

  assign emit        = front_valid & ~skid_valid;
  assign output_load = ~m_axis_tvalid | m_axis_tready;

  pme_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load & (skid_valid | front_valid)),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (skid_valid) begin
      m_axis_tdata <= skid_data;
      m_axis_tlast <= skid_last;
    end else begin
      m_axis_tdata <= record;
      m_axis_tlast <= record_last;
    end
  end

  pme_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (emit & ~output_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= record;
    skid_last <= record_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      m_axis_tvalid <= ~output_load | skid_valid | emit;
      skid_valid    <= ~output_load & (skid_valid | emit);
    end
  end

  // ==========================================================================
  // Status for the ingress
  // ==========================================================================

  logic [6:0] items_hits;
  logic [6:0] items_front;
  logic [6:0] items_back;
  logic [6:0] items_rest;
  logic [6:0] items_hits_q;
  logic [6:0] items_front_q;
  logic [6:0] items_back_q;
  logic [6:0] items_rest_q;

  // ---- hit FIFO items -------------------------------------------------------
  // A beat packs its hits into one record unless its first step is above 31,
  // which needs 16 beats without a hit before it in its packet, so a span of
  // at most 32 beats gives at most one record a beat plus two. The span runs
  // from the oldest unreleased tag to the newest tag written into a FIFO that
  // holds an entry, and the count is the smaller of that bound and the
  // entries. oldest_unreleased_tag is from the cycle before and only older,
  // so the span can be above the beats held but never below (checked below).
  // With a hit on every lookup of every beat, the span bound counts one item
  // a beat where the entries are eight.
  logic [LOOKUPS-1:0][TAG_BITS-1:0] tail_tag;
  logic [TAG_BITS-1:0]              newest_tag;
  logic                             any_entry;
  logic [TAG_BITS-1:0]              span;
  logic [6:0]                       entries;

  always_ff @(posedge clk) begin
    for (int n = 0; n < LOOKUPS; n++) begin
      if (slot_write[n]) begin
        tail_tag[n] <= write_hit[n].tag;
      end
    end
  end

  always_comb begin
    logic [3:0][TAG_BITS-1:0] pair_tag;
    logic [3:0]               pair_valid;
    logic [1:0][TAG_BITS-1:0] quad_tag;
    logic [1:0]               quad_valid;

    entries = '0;
    for (int n = 0; n < LOOKUPS; n++) begin
      entries = entries + 7'(hit_fill[n]);
    end
    for (int p = 0; p < 4; p++) begin
      {pair_valid[p], pair_tag[p]} = newer_of(hit_fill[2*p] != '0, tail_tag[2*p], hit_fill[2*p+1] != '0, tail_tag[2*p+1]);
    end
    for (int q = 0; q < 2; q++) begin
      {quad_valid[q], quad_tag[q]} = newer_of(pair_valid[2*q], pair_tag[2*q], pair_valid[2*q+1], pair_tag[2*q+1]);
    end
    {any_entry, newest_tag} = newer_of(quad_valid[0], quad_tag[0], quad_valid[1], quad_tag[1]);

    span = newest_tag - oldest_unreleased_tag;
    if (!any_entry) begin
      items_hits = '0;
    end else if (span < TAG_BITS'(32) && 7'(span) + 7'd3 < entries) begin
      items_hits = 7'(span) + 7'd3;
    end else begin
      items_hits = entries;
    end
  end

  // A released beat counts only its kept hits, at most one at each offset.
  always_comb begin
    items_front = '0;
    items_back  = '0;
    items_rest  = 7'(eop_fill) + 7'(m_axis_tvalid) + 7'(skid_valid);
    if (front_valid) begin
      items_front = 7'(front_end) + 7'(has_even) + 7'(has_odd);
    end
    if (back_valid) begin
      items_back = 7'(back_end) + 7'(|back_slots[KEY_GROUPS-1:0]) + 7'(|back_slots[SLOTS-1:KEY_GROUPS]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      items_hits_q          <= '0;
      items_front_q         <= '0;
      items_back_q          <= '0;
      items_rest_q          <= '0;
      merge_room            <= 1'b1;
      eop_free              <= 4'(EOP_DEPTH);
      oldest_unreleased_tag <= '0;
      merge_idle            <= 1'b1;
    end else begin
      items_hits_q          <= items_hits;
      items_front_q         <= items_front;
      items_back_q          <= items_back;
      items_rest_q          <= items_rest;
      merge_room            <= items_hits_q + items_front_q + items_back_q + items_rest_q <= 7'(BACKLOG_LIMIT);
      eop_free              <= 4'(EOP_DEPTH) - eop_fill;
      oldest_unreleased_tag <= release_ready ? release_tag : watermark;
      merge_idle            <= ~|head_valid & ~front_valid & ~m_axis_tvalid & ~skid_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // In shift every clock gate is open and the registers load each cycle, so
  // the checks hold only in functional mode.
  always_ff @(posedge clk) begin
    if (!reset && !test_enable) begin
      for (int n = 0; n < LOOKUPS; n++) begin
        logic [BANKS-1:0] carriers;
        for (int k = 0; k < BANKS; k++) begin
          carriers[k] = lane_result[k].valid & lane_result[k].lookup[n];
        end
        assert ((carriers & (carriers - 1'b1)) == '0);
        assert (!slot_write[n] || hit_fill[n] < 4'(HIT_DEPTH));
        assert (!granted[n] || credit_ok[n]);
        assert (!head_valid[n] || hidden[n] == (hit_head[n].mask == 2'b00));
        assert (!head_valid[n] || head_mask[n] == hit_head[n].mask);
        assert (!hidden[n] || hit_fill[n] == '0);
        assert (!(n % 2 == 1 && head_valid[n]) || !hit_head[n].mask[0]);
        assert (!(slot_write[n] && hit_fill[n] != '0) || tag_older(tail_tag[n], write_hit[n].tag));
        // the span bound of the backlog count holds every counted entry
        assert (hit_fill[n] == '0 || (!tag_older(head_tag[n], oldest_unreleased_tag) && !tag_older(tail_tag[n], head_tag[n])));
        assert (!slot_write[n] || write_hit[n].tag == arriving_tag[n]);
        assert (!slot_write[n] || write_hit[n].length_minus_1 == arriving_length[n]);
      end
      for (int i = 0; i < HEADS; i++) begin
        if (head_live[i]) begin
          assert (before_mark[i] == tag_older(head_tag[i], watermark));
          for (int j = 0; j < HEADS; j++) begin
            if (j != i && head_live[j]) begin
              assert (not_after[i][j] == !tag_older(head_tag[j], head_tag[i]));
            end
            if (i < LOOKUPS && j < LOOKUPS && j / 2 > i / 2 && head_live[j]) begin
              assert (not_shorter[i][j] == (head_length[i] >= head_length[j]));
            end
          end
        end
      end
      for (int o = 0; o < 2; o++) begin
        logic [KEY_GROUPS-1:0] kept;
        logic [KEY_GROUPS-1:0] waiting;
        kept    = release_slots[KEY_GROUPS * o +: KEY_GROUPS];
        waiting = front_slots[KEY_GROUPS * o +: KEY_GROUPS];
        if (beat_release) begin
          assert ((kept & (kept - 1'b1)) == '0);
          assert ((|kept) == (|release_found[KEY_GROUPS * o +: KEY_GROUPS]));
        end
        assert (!front_valid || (waiting & (waiting - 1'b1)) == '0);
      end
      assert (!eop_valid || eop_fill < 4'(EOP_DEPTH));
      assert (eop_head_valid == (eop_fill != '0));
      assert (!beat_release || tag_older(release_tag, watermark));
      assert (!front_valid || has_first || front_end);
      assert (!(front_valid && front_fresh) || front_beat.odd_first == first_odd);
      assert (!back_valid || front_valid);
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // {valid, tag} of the newer of two tags, either of which may be absent
  function automatic logic [TAG_BITS:0] newer_of(input logic first_valid, input logic [TAG_BITS-1:0] first_tag,
                                                 input logic second_valid, input logic [TAG_BITS-1:0] second_tag);
    if (second_valid && (!first_valid || tag_older(first_tag, second_tag)))
      return {1'b1, second_tag};
    return {first_valid, first_tag};
  endfunction

  // {first not after second, second not after first}, within a 128-tag window
  function automatic logic [1:0] order_pair(input logic [TAG_BITS-1:0] first_tag, input logic [TAG_BITS-1:0] second_tag);
    logic [TAG_BITS-1:0] difference;
    difference = second_tag - first_tag;
    return {~difference[TAG_BITS-1], difference[TAG_BITS-1] | (difference == '0)};
  endfunction

endmodule
