// ============================================================================
// pme_merge.sv : hit ordering, record packing and hit stream
// ============================================================================
//
// Cycles each stage adds, counted in clock edges after the beat is accepted
// (edge 0). The candidate reaches the back end registered at edge 6.
//
//   edge  7  candidate written into its queue                      (+1)
//   edge  8  grant and row steering in cycle 7, bank reads the row  (+1)
//   edge  9  row and history slice registered in the lane           (+1)
//   edge 10  compare in cycle 9, hit written into its hit FIFO      (+1)
//   edge 11  beat released past the watermark into the beat queue   (+1)
//   edge 12  record packed into the m_axis register                 (+1)
//   edge 13  record taken when m_axis_tready is high                (+1)
//
// One record of up to two hits leaves each cycle, so the k-th record of a
// beat is taken at edge 12 + k: four hits at one byte by edge 14, eight hits
// of one beat by edge 16 when the first step fits in five bits. The watermark
// used in cycle 10 describes the queues at edge 8, after the grants of
// cycle 7.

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

  // ==========================================================================
  // Hit FIFOs, one per lookup
  // ==========================================================================

  logic [LOOKUPS-1:0]                slot_write;
  logic [LOOKUPS-1:0]                hit_push;
  logic [LOOKUPS-1:0]                verify_fail;
  hit_t [LOOKUPS-1:0]                write_hit;
  logic [LOOKUPS-1:0][3:0]           hit_fill;
  hit_t [LOOKUPS-1:0]                hit_head;

  // ---- lane results by lookup ---------------------------------------------
  // Queue n pops at most once a cycle and the lanes have one latency, so at
  // most one lane carries lookup n in a cycle.
  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      slot_write[n]  = 1'b0;
      hit_push[n]    = 1'b0;
      verify_fail[n] = 1'b0;
      write_hit[n]   = '0;
      for (int k = 0; k < BANKS; k++) begin
        if (lane_result[k].valid && lane_result[k].lookup[n]) begin
          slot_write[n]  = 1'b1;
          hit_push[n]    = |lane_result[k].hit.mask;
          verify_fail[n] = ~|lane_result[k].hit.mask;
          write_hit[n]   = lane_result[k].hit;
        end
      end
    end
  end

  // ---- tag arriving next cycle, by lookup ---------------------------------
  // The lanes announce the candidate one cycle before its result, so the tag
  // a hit FIFO may receive is a flop when the head order is precomputed.
  logic [LOOKUPS-1:0][TAG_BITS-1:0] arriving_tag;
  logic [LOOKUPS-1:0][TAG_BITS-1:0] arriving_tag_next;

  always_comb begin
    for (int n = 0; n < LOOKUPS; n++) begin
      arriving_tag_next[n] = '0;
      for (int k = 0; k < BANKS; k++) begin
        arriving_tag_next[n] = arriving_tag_next[n] | (lane_notice[k].tag & {TAG_BITS{lane_notice[k].valid & lane_notice[k].lookup[n]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_tag <= arriving_tag_next;
  end

  for (genvar n = 0; n < LOOKUPS; n++) begin : g_hit_fifo
    hit_t                 store [HIT_DEPTH];
    logic [HIT_DEPTH-1:0] write_pointer;
    logic [HIT_DEPTH-1:0] read_pointer;
    logic [HIT_DEPTH-1:0] second_pointer;
    logic [3:0]           fill;
    logic                 valid;
    logic                 write_pointer_clock;
    logic                 read_pointer_clock;

    // The entry under the write pointer is written for every verified
    // candidate, so its clock enable does not wait for the compare. Only a
    // hit moves the pointer. The entry is free, because a grant reserved it.
    for (genvar i = 0; i < HIT_DEPTH; i++) begin : g_entry
      logic entry_clock;
      hit_t entry;

      pme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (slot_write[n] & write_pointer[i]),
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
      .enable      (hit_push[n] | reset),
      .test_enable (test_enable),
      .gated_clk   (write_pointer_clock)
    );

    always_ff @(posedge write_pointer_clock) begin
      if (reset) begin
        write_pointer <= HIT_DEPTH'(1);
      end else begin
        write_pointer <= {write_pointer[HIT_DEPTH-2:0], write_pointer[HIT_DEPTH-1]};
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
        read_pointer   <= HIT_DEPTH'(1);
        second_pointer <= HIT_DEPTH'(2);
      end else begin
        read_pointer   <= second_pointer;
        second_pointer <= {second_pointer[HIT_DEPTH-2:0], second_pointer[HIT_DEPTH-1]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        fill  <= '0;
        valid <= 1'b0;
      end else begin
        fill  <= fill + 4'(hit_push[n]) - 4'(take[n]);
        valid <= hit_push[n] | (fill > 4'd1) | (valid & ~take[n]);
      end
    end

    // ---- head and the entry behind it -------------------------------------
    always_comb begin
      hit_head[n]   = '0;
      follow_tag[n] = '0;
      for (int i = 0; i < HIT_DEPTH; i++) begin
        hit_head[n]   = hit_head[n] | (read_pointer[i] ? store[i] : '0);
        follow_tag[n] = follow_tag[n] | (store[i].tag & {TAG_BITS{second_pointer[i]}});
      end
      if (fill < 4'd2) begin
        follow_tag[n] = arriving_tag[n];
      end
    end

    assign hit_fill[n]   = fill;
    assign head_valid[n] = valid;
    assign head_tag[n]   = hit_head[n].tag;
  end

  // ==========================================================================
  // Hit FIFO credits
  // ==========================================================================

  // A grant takes a credit, and a failed verify or a FIFO pop returns one.
  // A hit turns its reservation into an entry and leaves the count alone.
  // The count is a thermometer, so credit_ok is a flop and the late grant
  // only picks between two shifted copies.
  logic [LOOKUPS-1:0] granted;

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
      case ({take[n], verify_fail[n]})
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
      eop_read_pointer   <= EOP_DEPTH'(1);
      eop_second_pointer <= EOP_DEPTH'(2);
    end else begin
      eop_read_pointer   <= eop_second_pointer;
      eop_second_pointer <= {eop_second_pointer[EOP_DEPTH-2:0], eop_second_pointer[EOP_DEPTH-1]};
    end
  end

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
  // leave every cycle.
  logic [TAG_BITS-1:0]             watermark;
  logic [HEADS-1:0][HEADS-1:0]     not_after;
  logic [HEADS-1:0][HEADS-1:0]     not_after_next;
  logic [HEADS-1:0]                before_mark;
  logic [HEADS-1:0]                before_mark_next;
  logic [HEADS-1:0]                reload;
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

  assign reload = take | ~head_valid;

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
      head_oldest[i] = head_valid[i];
      for (int j = 0; j < HEADS; j++) begin
        if (j != i) begin
          head_oldest[i] = head_oldest[i] & (~head_valid[j] | not_after[i][j]);
        end
      end
    end
  end

  assign release_ready = |(head_oldest & before_mark);
  assign beat_release  = release_ready & beat_room;
  assign take          = head_oldest & {HEADS{beat_release}};

  always_comb begin
    release_tag = '0;
    for (int i = 0; i < HEADS; i++) begin
      release_tag = release_tag | (head_tag[i] & {TAG_BITS{head_oldest[i]}});
    end
  end

  // ---- contents of the released beat --------------------------------------
  // Slot g is offset 0 of group g, slot 4+g offset 1 of group g. An entry of
  // lookup 2g with mask 2'b11 fills both slots of group g.
  logic [SLOTS-1:0]                 release_slots;
  logic [SLOTS-1:0][INDEX_BITS-1:0] release_index;
  logic [PBEAT_BITS-1:0]            release_pbeat;
  logic                             release_odd;
  logic                             release_hits;
  logic                             release_end;
  logic [16:0]                      packet_mark;
  logic [16:0]                      packet_mark_next;
  logic [16:0]                      packet_prev;
  logic [16:0]                      packet_prev_next;
  logic [16:0]                      packet_limit;
  logic [16:0]                      packet_limit_next;
  logic                             packet_mark_clock;

  always_comb begin
    release_pbeat = '0;
    for (int g = 0; g < KEY_GROUPS; g++) begin
      release_slots[g]              = head_oldest[2*g] & hit_head[2*g].mask[0];
      release_slots[KEY_GROUPS + g] = (head_oldest[2*g] & hit_head[2*g].mask[1]) | (head_oldest[2*g+1] & hit_head[2*g+1].mask[1]);
      release_index[g]              = hit_head[2*g].index;
      release_index[KEY_GROUPS + g] = head_oldest[2*g+1] ? hit_head[2*g+1].index : hit_head[2*g].index;
    end
    for (int n = 0; n < LOOKUPS; n++) begin
      release_pbeat = release_pbeat | (hit_head[n].pbeat & {PBEAT_BITS{head_oldest[n]}});
    end
  end

  assign release_odd  = |release_slots[SLOTS-1:KEY_GROUPS];
  assign release_hits = |release_slots;
  assign release_end  = head_oldest[EOP];

  // ---- previous hit position for the first step ---------------------------
  // Beats are released in stream order, so the position of the previous hit
  // of the packet is known here. packet_prev holds p_prev (all ones at packet
  // start), packet_mark p_prev + 1 and packet_limit p_prev + 32. They travel
  // with the beat, so packing finds the first step with two parallel
  // subtracts and decides a short step with one compare.
  always_comb begin
    packet_prev_next  = packet_prev;
    packet_mark_next  = packet_mark;
    packet_limit_next = packet_limit;
    if (release_end) begin
      packet_prev_next  = '1;
      packet_mark_next  = '0;
      packet_limit_next = 17'd31;
    end else if (release_hits) begin
      packet_prev_next  = {1'b0, release_pbeat, release_odd};
      packet_mark_next  = {1'b0, release_pbeat, release_odd} + 17'd1;
      packet_limit_next = {1'b0, release_pbeat, release_odd} + 17'd32;
    end
  end

  pme_clock_gate u_packet_mark_gate (
    .clk         (clk),
    .enable      (beat_release | reset),
    .test_enable (test_enable),
    .gated_clk   (packet_mark_clock)
  );

  always_ff @(posedge packet_mark_clock) begin
    if (reset) begin
      packet_prev  <= '1;
      packet_mark  <= '0;
      packet_limit <= 17'd31;
    end else begin
      packet_prev  <= packet_prev_next;
      packet_mark  <= packet_mark_next;
      packet_limit <= packet_limit_next;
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
    logic [16:0]                      mark;
    logic [16:0]                      limit;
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
  assign release_beat.mark   = packet_mark;
  assign release_beat.limit  = packet_limit;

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

  logic [SLOTS-1:0]      first;
  logic [SLOTS-1:0]      rest;
  logic [SLOTS-1:0]      second;
  logic [SLOTS-1:0]      after;
  logic                  has_first;
  logic                  has_second;
  logic                  has_after;
  logic                  first_odd;
  logic                  second_odd;
  logic                  previous_odd;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic [16:0]           position_even;
  logic                  within_even;
  logic                  within_odd;
  logic [15:0]           step_even;
  logic [15:0]           step_odd;
  logic [15:0]           fresh_step;
  logic                  step_full;
  logic                  step_short;
  logic [4:0]            step_low;
  logic [15:0]           step_long;
  logic                  pair;
  logic [31:0]           record;
  logic                  record_last;

  // ---- first two hits in slot order ---------------------------------------
  always_comb begin
    logic seen_first;
    logic seen_second;
    seen_first  = 1'b0;
    seen_second = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      first[s]   = front_slots[s] & ~seen_first;
      seen_first = seen_first | front_slots[s];
    end
    rest = front_slots & ~first;
    for (int s = 0; s < SLOTS; s++) begin
      second[s]   = rest[s] & ~seen_second;
      seen_second = seen_second | rest[s];
    end
    after = rest & ~second;
  end

  assign has_first  = |front_slots;
  assign has_second = |rest;
  assign has_after  = |after;
  assign first_odd  = |first[SLOTS-1:KEY_GROUPS];
  assign second_odd = |second[SLOTS-1:KEY_GROUPS];

  always_comb begin
    first_index  = '0;
    second_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      first_index  = first_index | (front_beat.index[s] & {INDEX_BITS{first[s]}});
      second_index = second_index | (front_beat.index[s] & {INDEX_BITS{second[s]}});
    end
  end

  // ---- position step ------------------------------------------------------
  // Only the first record of a beat can have a long step, because later hits
  // of the beat are 0 or 1 byte after the previous one. The step of a hit at p is
  // p - p_prev, and it is short when p + 1 <= p_prev + 32. A step of 65536
  // (first hit of a packet at position 65535) is sent as 65535; it is found
  // from the operands so that no output bit waits for the top borrow.
  assign position_even = {1'b0, front_beat.pbeat, 1'b1};
  assign within_even   = position_even <= front_beat.limit;
  assign within_odd    = position_even < front_beat.limit;
  assign step_even     = 16'(position_even - front_beat.mark);
  assign step_odd      = 16'(position_even - front_beat.prev);
  assign fresh_step    = first_odd ? step_odd : step_even;
  assign step_full     = first_odd & (&front_beat.pbeat) & (front_beat.mark == '0);
  assign step_short    = ~front_fresh | (first_odd ? within_odd : within_even);
  assign step_low      = front_fresh ? fresh_step[4:0] : {4'd0, first_odd & ~previous_odd};
  assign step_long     = step_full ? 16'hFFFF : fresh_step;
  assign pair          = has_second & step_short;

  // ---- record -------------------------------------------------------------
  always_comb begin
    record_last = 1'b0;
    if (!has_first) begin
      record      = {RECORD_EOP, 14'd0, front_beat.length};
      record_last = 1'b1;
    end else if (pair) begin
      record = {RECORD_TWO, first_index, step_low, second_index, 4'd0, second_odd & ~first_odd};
    end else if (step_short) begin
      record = {RECORD_ONE, first_index, step_low, 15'd0};
    end else begin
      record = {RECORD_LONG, first_index, 4'd0, step_long};
    end
  end

  // ---- packing state ------------------------------------------------------
  logic previous_clock;

  assign slots_left = rest & ~(second & {SLOTS{pair}});
  assign beat_pop   = emit & (has_first ? (~has_second | (pair & ~has_after)) & ~front_end : 1'b1);

  pme_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_odd <= pair ? second_odd : first_odd;
  end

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

  logic [6:0] items_low;
  logic [6:0] items_high;
  logic [6:0] items_front;
  logic [6:0] items_back;
  logic [6:0] items_rest;
  logic [6:0] items_low_q;
  logic [6:0] items_high_q;
  logic [6:0] items_front_q;
  logic [6:0] items_back_q;
  logic [6:0] items_rest_q;

  always_comb begin
    items_low   = '0;
    items_high  = '0;
    items_front = '0;
    items_back  = '0;
    items_rest  = 7'(eop_fill) + 7'(m_axis_tvalid) + 7'(skid_valid);
    for (int n = 0; n < LOOKUPS / 2; n++) begin
      items_low  = items_low + 7'(hit_fill[n]);
      items_high = items_high + 7'(hit_fill[LOOKUPS / 2 + n]);
    end
    if (front_valid) begin
      items_front = 7'(front_end);
      for (int s = 0; s < SLOTS; s++) begin
        items_front = items_front + 7'(front_slots[s]);
      end
    end
    if (back_valid) begin
      items_back = 7'(back_end);
      for (int s = 0; s < SLOTS; s++) begin
        items_back = items_back + 7'(back_slots[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      items_low_q           <= '0;
      items_high_q          <= '0;
      items_front_q         <= '0;
      items_back_q          <= '0;
      items_rest_q          <= '0;
      merge_room            <= 1'b1;
      eop_free              <= 4'(EOP_DEPTH);
      oldest_unreleased_tag <= '0;
      merge_idle            <= 1'b1;
    end else begin
      items_low_q           <= items_low;
      items_high_q          <= items_high;
      items_front_q         <= items_front;
      items_back_q          <= items_back;
      items_rest_q          <= items_rest;
      merge_room            <= items_low_q + items_high_q + items_front_q + items_back_q + items_rest_q <= 7'(BACKLOG_LIMIT);
      eop_free              <= 4'(EOP_DEPTH) - eop_fill;
      oldest_unreleased_tag <= release_ready ? release_tag : watermark;
      merge_idle            <= ~|head_valid & ~front_valid & ~m_axis_tvalid & ~skid_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [LOOKUPS-1:0][TAG_BITS-1:0] pushed_tag;

  always_ff @(posedge clk) begin
    for (int n = 0; n < LOOKUPS; n++) begin
      if (hit_push[n]) begin
        pushed_tag[n] <= write_hit[n].tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int n = 0; n < LOOKUPS; n++) begin
        logic [BANKS-1:0] carriers;
        for (int k = 0; k < BANKS; k++) begin
          carriers[k] = lane_result[k].valid & lane_result[k].lookup[n];
        end
        assert ((carriers & (carriers - 1'b1)) == '0);
        assert (!slot_write[n] || hit_fill[n] < 4'(HIT_DEPTH));
        assert (!granted[n] || credit_ok[n]);
        assert (head_valid[n] == (hit_fill[n] != '0));
        assert (!(n % 2 == 1 && head_valid[n]) || hit_head[n].mask == 2'b10);
        assert (!(hit_push[n] && hit_fill[n] != '0) || tag_older(pushed_tag[n], write_hit[n].tag));
        assert (!slot_write[n] || write_hit[n].tag == arriving_tag[n]);
      end
      for (int i = 0; i < HEADS; i++) begin
        if (head_valid[i]) begin
          assert (before_mark[i] == tag_older(head_tag[i], watermark));
          for (int j = 0; j < HEADS; j++) begin
            if (j != i && head_valid[j]) begin
              assert (not_after[i][j] == !tag_older(head_tag[j], head_tag[i]));
            end
          end
        end
      end
      assert (!eop_valid || eop_fill < 4'(EOP_DEPTH));
      assert (eop_head_valid == (eop_fill != '0));
      assert (!beat_release || tag_older(release_tag, watermark));
      assert (!front_valid || has_first || front_end);
      assert (!back_valid || front_valid);
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  // {first not after second, second not after first}, within a 128-tag window
  function automatic logic [1:0] order_pair(input logic [TAG_BITS-1:0] first_tag, input logic [TAG_BITS-1:0] second_tag);
    logic [TAG_BITS-1:0] difference;
    difference = second_tag - first_tag;
    return {~difference[TAG_BITS-1], difference[TAG_BITS-1] | (difference == '0)};
  endfunction

endmodule
