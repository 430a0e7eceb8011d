// ============================================================================
// pme_ingress.sv : packet stream slave, history and credits
// ============================================================================

module pme_ingress (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           enable,

  // packet stream
  input  logic [15:0]    s_axis_tdata,
  input  logic [1:0]     s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  // back end state, loaded at edge E from the state after edge E-1
  input  logic [4:0]     queue_free_min,
  input  logic [7:0]     oldest_pending_tag,
  input  logic [3:0]     eop_free,
  input  logic           merge_room,
  input  logic [7:0]     oldest_unreleased_tag,

  // live history, stage 1
  output logic           beat_valid,
  output logic           beat_two_bytes,
  output logic [7:0]     beat_tag,
  output logic [511:0]   history,
  output logic [7:0]     lookup_enable,

  // positions for the later stages
  output logic [14:0]    check_pbeat,
  output logic [7:0]     candidate_tag,
  output logic [14:0]    candidate_pbeat,

  // end of packet, stage 6
  output logic           eop_valid,
  output logic [7:0]     eop_tag,
  output logic [15:0]    eop_length,

  output logic [7:0]     front_watermark,
  output logic           front_idle
);

  import pme_pkg::*;

  // ---- acceptance ----------------------------------------------------------
  logic ready;
  logic accept;

  assign s_axis_tready = ready & reset_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  // ---- stage 0: port registers ---------------------------------------------
  logic        valid0;
  logic [15:0] data0;
  logic        two_bytes0;
  logic        last0;
  logic        port_clk;

  pme_clock_gate port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data0      <= s_axis_tdata;
    two_bytes0 <= s_axis_tkeep[1];
    last0      <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid0 <= 1'b0;
    else
      valid0 <= accept;
  end

  // ---- stage 1: history, tag and packet position ---------------------------
  logic        packet_open;
  logic [7:0]  next_tag;
  logic [14:0] pbeat1;
  logic        last1;
  logic [14:0] beat_pbeat;
  logic        history_clk;

  // packet beat number, saturating
  always_comb begin
    if (!packet_open)
      beat_pbeat = '0;
    else if (&pbeat1)
      beat_pbeat = pbeat1;
    else
      beat_pbeat = pbeat1 + 15'd1;
  end

  pme_clock_gate history_gate (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history        <= {history[495:0], data0[7:0], data0[15:8]};
    beat_tag       <= next_tag;
    pbeat1         <= beat_pbeat;
    last1          <= last0;
    beat_two_bytes <= two_bytes0;
  end

  // Lookup (g, o) needs L = 4g + 4 bytes of the packet up to its end byte,
  // 2 * pbeat + o + 1 >= L, and its end byte present.
  logic [7:0] next_lookup_enable;

  for (genvar g = 0; g < KEY_GROUPS; g++) begin : gen_enable
    assign next_lookup_enable[2*g]   = valid0 & (beat_pbeat >= 15'(2 * g + 2));
    assign next_lookup_enable[2*g+1] = valid0 & (beat_pbeat >= 15'(2 * g + 1)) & two_bytes0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid    <= 1'b0;
      lookup_enable <= '0;
    end else begin
      beat_valid    <= valid0;
      lookup_enable <= next_lookup_enable;
    end
  end

  // packet state and tag counter
  logic control_clk;

  pme_clock_gate control_gate (
    .clk         (clk),
    .enable      (valid0 | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      next_tag    <= '0;
    end else begin
      packet_open <= !last0;
      next_tag    <= next_tag + 8'd1;
    end
  end

  // ---- stages 2 to 7: beat positions ---------------------------------------
  // The candidate bus is stage 6 and the queues write it at edge 7. Stage 7
  // holds the beat whose candidates were written at the last edge, because
  // the back end reports its state one edge late.
  logic [7:2]         valid;
  logic [7:2]         last;
  logic [6:2][7:0]    tag;
  logic [6:2][14:0]   pbeat;
  logic [5:2]         two_bytes;
  logic [6:1]         valid_in;
  logic [6:1]         last_in;
  logic [6:2][7:0]    tag_in;
  logic [6:2][14:0]   pbeat_in;
  logic [5:2]         two_bytes_in;

  assign valid_in[1]     = beat_valid;
  assign last_in[1]      = beat_valid & last1;
  assign tag_in[2]       = beat_tag;
  assign pbeat_in[2]     = pbeat1;
  assign two_bytes_in[2] = beat_two_bytes;

  for (genvar k = 2; k <= 7; k++) begin : gen_valid
    if (k < 7) begin : gen_next
      assign valid_in[k] = valid[k];
      assign last_in[k]  = last[k];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid[k] <= 1'b0;
        last[k]  <= 1'b0;
      end else begin
        valid[k] <= valid_in[k-1];
        last[k]  <= last_in[k-1];
      end
    end
  end

  for (genvar k = 2; k <= 6; k++) begin : gen_position
    logic position_clk;

    if (k > 2) begin : gen_next
      assign tag_in[k]   = tag[k-1];
      assign pbeat_in[k] = pbeat[k-1];
    end

    pme_clock_gate position_gate (
      .clk         (clk),
      .enable      (valid_in[k-1]),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      tag[k]   <= tag_in[k];
      pbeat[k] <= pbeat_in[k];
    end

    // the packet length needs the last byte flag up to stage 5
    if (k <= 5) begin : gen_length
      if (k > 2) begin : gen_next
        assign two_bytes_in[k] = two_bytes[k-1];
      end

      always_ff @(posedge position_clk) begin
        two_bytes[k] <= two_bytes_in[k];
      end
    end
  end

  assign check_pbeat     = pbeat[5];
  assign candidate_tag   = tag[6];
  assign candidate_pbeat = pbeat[6];

  // ---- end of packet, with the candidates of its beat ----------------------
  logic eop_clk;

  pme_clock_gate eop_gate (
    .clk         (clk),
    .enable      (last[5]),
    .test_enable (scan_en),
    .gated_clk   (eop_clk)
  );

  always_ff @(posedge eop_clk) begin
    if (&{pbeat[5], two_bytes[5]})
      eop_length <= 16'hffff;
    else
      eop_length <= {pbeat[5], two_bytes[5]} + 16'd1;
  end

  assign eop_valid = last[6];
  assign eop_tag   = tag[6];

  // ---- beats in flight -----------------------------------------------------
  // in_flight counts the beats in stages 1 to 6, which have tags but no
  // candidates in the queues yet, and eop_in_flight the tlast beats in
  // stages 1 to 7.
  logic [3:0] in_flight;
  logic [3:0] eop_in_flight;
  logic [3:0] pending_beats;
  logic [3:0] pending_eops;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_flight     <= '0;
      eop_in_flight <= '0;
    end else begin
      in_flight     <= in_flight + 4'(valid0) - 4'(valid[6]);
      eop_in_flight <= eop_in_flight + 4'(valid0 & last0) - 4'(last[7]);
    end
  end

  assign pending_beats = in_flight + 4'(valid0) + 4'(valid[7]);
  assign pending_eops  = eop_in_flight + 4'(valid0 & last0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_watermark <= '0;
      front_idle      <= 1'b1;
    end else begin
      front_watermark <= next_tag - 8'(in_flight);
      front_idle      <= !(valid0 | beat_valid | (|valid));
    end
  end

  // ---- accept rules --------------------------------------------------------
  // The back end state seen now was loaded at edge E from the state after
  // edge E-1, and the ready bit computed now is used at edge E+2. Everything
  // accepted from edge E-7 on is counted: the beats in stages 0 to 7, the
  // beat that the present ready bit may take at edge E+1 (counted as a tlast
  // beat too) and the new beat itself.
  logic [7:0] new_tag;
  logic [4:0] queue_need;
  logic       queue_room;
  logic [4:0] eop_need;
  logic       eop_room;
  logic [7:0] age;
  logic       age_fits;
  logic [7:0] tag_span;
  logic       tag_fits;
  logic       next_ready;

  assign new_tag = next_tag + 8'(valid0) + 8'(ready);

  assign queue_need = 5'(pending_beats) + 5'(ready) + 5'd1;
  assign queue_room = queue_free_min >= queue_need;

  assign eop_need = 5'(pending_eops) + 5'(ready) + 5'd1;
  assign eop_room = 5'(eop_free) >= eop_need;

  // oldest pending window stays in the lane copy
  assign age      = new_tag - oldest_pending_tag;
  assign age_fits = age <= 8'(AGE_LIMIT);

  // held tags stay within half the tag range
  assign tag_span = new_tag - oldest_unreleased_tag;
  assign tag_fits = tag_span <= 8'(WRAP_LIMIT);

  assign next_ready = enable & queue_room & eop_room & age_fits & merge_room & tag_fits;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ready <= 1'b0;
    else
      ready <= next_ready;
  end

endmodule
