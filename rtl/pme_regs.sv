// ============================================================================
// pme_regs.sv : core registers, table commands and counters
// ============================================================================

module pme_regs (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // request from the APB slave, held stable while request is high
  input  logic             request,
  input  logic [4:0]       request_word,
  input  logic             request_write,
  input  logic [31:0]      request_data,
  input  logic [255:0]     table_data,

  // response, held stable while acknowledge is high
  output logic             acknowledge,
  output logic             response_error,
  output logic [255:0]     response_data,

  // ready level, cleared in reset, and the APB side's view of it
  output logic             core_ready,
  input  logic             apb_ready,

  // control and status
  output logic             enable,
  input  logic             front_idle,
  input  logic             back_idle,

  // slot-hash mixing, SLOT_MIX of group g in [2g+1:2g]
  output logic [7:0]       hash_mix,

  // displacement and key tables, one enable for each group
  output logic [3:0]       table_disp_enable,
  output logic [3:0]       table_key_enable,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic [3:0][20:0] disp_read_data,
  input  logic [3:0][31:0] key_read_data,

  // pattern banks
  output logic             pattern_command_valid,
  output logic             pattern_command_write,
  output logic [9:0]       pattern_command_index,
  output logic [255:0]     pattern_command_data,
  input  logic             pattern_done,
  input  logic [255:0]     pattern_read_data,

  // counter events
  input  logic             beat_valid,
  input  logic             beat_two_bytes,
  input  logic [7:0]       candidate_valid,
  input  logic             record_sent,
  input  logic             record_last,
  input  logic [1:0]       record_kind
);

  import pme_pkg::*;

  // ---- register words ------------------------------------------------------
  localparam logic [4:0] WORD_CTRL       = 5'h01;
  localparam logic [4:0] WORD_STATUS     = 5'h02;
  localparam logic [4:0] WORD_TBL_CMD    = 5'h03;
  localparam logic [4:0] WORD_HASH_MIX   = 5'h04;
  localparam logic [4:0] WORD_BYTES      = 5'h10;
  localparam logic [4:0] WORD_PACKETS    = 5'h11;
  localparam logic [4:0] WORD_HITS       = 5'h12;
  localparam logic [4:0] WORD_CANDIDATES = 5'h13;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    PATTERN_WAIT,
    CLEAR_WALK,
    RESPOND
  } state_t;

  // Keep the written encoding. A one-hot recode by Yosys leaves the state
  // flops without partners in the comparison against the RTL.
  (* fsm_encoding = "none" *)
  state_t           state;
  state_t           next_state;
  logic             request_sync;
  logic             apb_ready_sync;
  logic             start;
  logic             idle;
  logic [3:0][31:0] count;

  // ---- request crossing ----------------------------------------------------
  pme_sync request_synchronizer (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  pme_sync ready_echo_synchronizer (
    .clk      (clk),
    .async_in (apb_ready),
    .sync_out (apb_ready_sync)
  );

  // core_ready falls in reset and rises only once the APB side's view of it
  // reads low, so that side has seen the reset and dropped its request, and
  // the request reads low. No request is taken before, so the response keeps
  // the last answer, which the APB side can still finish on through an
  // acknowledge it synchronized before the reset.
  always_ff @(posedge clk) begin
    if (!reset_n)
      core_ready <= 1'b0;
    else if (!apb_ready_sync && !request_sync)
      core_ready <= 1'b1;
  end

  assign idle  = front_idle & back_idle;
  assign start = reset_n & core_ready & (state == IDLE) & request_sync;

  // ---- table command fields ------------------------------------------------
  logic       command_write;
  logic [1:0] command_table;
  logic [9:0] command_address;
  logic [1:0] command_group;
  logic       command_allowed;

  assign command_write   = request_data[31];
  assign command_table   = request_data[29:28];
  assign command_address = request_data[9:0];
  assign command_group   = (command_table == TABLE_DISP) ? command_address[7:6] : command_address[9:8];
  assign command_allowed = !enable & idle;

  // ---- request decode ------------------------------------------------------
  logic        respond_now;
  logic        respond_error;
  logic [31:0] respond_word;
  logic        table_start;
  logic        clear_counters;
  logic        write_control;
  logic        write_mix;

  always_comb begin
    respond_now    = 1'b0;
    respond_error  = 1'b0;
    respond_word   = '0;
    table_start    = 1'b0;
    clear_counters = 1'b0;
    write_control  = 1'b0;
    write_mix      = 1'b0;

    if (start) begin
      respond_now = 1'b1;
      case (request_word)
        WORD_CTRL: begin
          write_control  = request_write;
          clear_counters = request_write & request_data[1];
          respond_word   = {31'd0, enable};
        end
        WORD_STATUS: begin
          respond_error = request_write;
          respond_word  = {30'd0, enable, idle};
        end
        WORD_TBL_CMD: begin
          respond_error = !request_write | !command_allowed;
          table_start   = request_write & command_allowed;
          respond_now   = !table_start;
        end
        WORD_HASH_MIX: begin
          respond_error = request_write & !command_allowed;
          write_mix     = request_write & command_allowed;
          respond_word  = {24'd0, hash_mix};
        end
        WORD_BYTES,
        WORD_PACKETS,
        WORD_HITS,
        WORD_CANDIDATES: begin
          respond_error = request_write;
          respond_word  = count[request_word[1:0]];
        end
        default: begin
          respond_error = 1'b1;
        end
      endcase
    end
  end

  // ---- command state -------------------------------------------------------
  logic table_disp_read;
  logic table_last_row;
  logic pattern_done_delayed;

  assign table_last_row = &table_address;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (respond_now)
          next_state = RESPOND;
        else if (table_start && command_table == TABLE_CLEAR)
          next_state = CLEAR_WALK;
        else if (table_start && command_table == TABLE_PATTERN)
          next_state = PATTERN_WAIT;
        else if (table_start)
          next_state = TABLE_ACCESS;
      end
      TABLE_ACCESS: begin
        next_state = table_write ? RESPOND : TABLE_CAPTURE;
      end
      TABLE_CAPTURE: begin
        next_state = RESPOND;
      end
      PATTERN_WAIT: begin
        if (pattern_done_delayed)
          next_state = RESPOND;
      end
      CLEAR_WALK: begin
        if (table_last_row)
          next_state = RESPOND;
      end
      RESPOND: begin
        if (!request_sync)
          next_state = IDLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      state       <= next_state;
      acknowledge <= (next_state == RESPOND);
    end
  end

  // Only a request can fail, and a table command that has started always
  // succeeds. The error has no reset, so it stays paired with the response
  // data across a core reset.
  always_ff @(posedge clk) begin
    if (start)
      response_error <= respond_error;
  end

  // ---- control -------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n)
      enable <= 1'b0;
    else if (write_control)
      enable <= request_data[0];
  end

  // The slot mix changes only while the engine is disabled and idle, like the
  // tables, so no lookup in flight sees a change.
  always_ff @(posedge clk) begin
    if (!reset_n)
      hash_mix <= '0;
    else if (write_mix)
      hash_mix <= request_data[7:0];
  end

  // ---- displacement and key commands ---------------------------------------
  logic [1:0] read_group;
  logic       table_clk;

  pme_clock_gate table_gate (
    .clk         (clk),
    .enable      (table_start | (state == TABLE_ACCESS) | (state == CLEAR_WALK) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!reset_n) begin
      table_disp_enable <= '0;
      table_key_enable  <= '0;
    end else if (table_start) begin
      table_disp_enable <= '0;
      table_key_enable  <= '0;
      case (command_table)
        TABLE_DISP:  table_disp_enable[command_group] <= 1'b1;
        TABLE_KEY:   table_key_enable[command_group]  <= 1'b1;
        TABLE_CLEAR: begin
          table_disp_enable <= '1;
          table_key_enable  <= '1;
        end
        default: begin
        end
      endcase
    end else if (state == TABLE_ACCESS || table_last_row) begin
      table_disp_enable <= '0;
      table_key_enable  <= '0;
    end
  end

  always_ff @(posedge table_clk) begin
    if (table_start) begin
      table_write           <= command_write | (command_table == TABLE_CLEAR);
      table_disp_read       <= (command_table == TABLE_DISP);
      read_group            <= command_group;
      pattern_command_write <= command_write;
      pattern_command_index <= command_address;
      if (command_table == TABLE_CLEAR) begin
        table_address    <= '0;
        table_write_data <= '0;
      end else begin
        table_address    <= (command_table == TABLE_DISP) ? {2'd0, command_address[5:0]} : command_address[7:0];
        table_write_data <= table_data[31:0];
      end
    end else if (state == CLEAR_WALK) begin
      table_address <= table_address + 8'd1;
    end
  end

  // ---- pattern commands ----------------------------------------------------
  // The write data comes straight from the staging registers, which the APB
  // side holds while the command runs.
  always_ff @(posedge clk) begin
    if (!reset_n)
      pattern_command_valid <= 1'b0;
    else
      pattern_command_valid <= table_start & (command_table == TABLE_PATTERN);
  end

  assign pattern_command_data = table_data;

  // A pattern command ends one cycle after its bank reports done. The lane
  // rows behind pattern_read_data come from four banks across the die, so they
  // get two cycles to reach the response registers under a multicycle
  // exception of 2.
  always_ff @(posedge clk) begin
    if (!reset_n)
      pattern_done_delayed <= 1'b0;
    else
      pattern_done_delayed <= pattern_done;
  end

  // ---- response data -------------------------------------------------------
  logic        capture_table;
  logic        capture_pattern;
  logic [31:0] table_read_word;
  logic [31:0] response_low;
  logic [255:32] response_high;
  logic        response_low_clk;
  logic        response_high_clk;

  assign capture_table   = reset_n & (state == TABLE_CAPTURE);
  assign capture_pattern = reset_n & (state == PATTERN_WAIT) & pattern_done_delayed & !pattern_command_write;

  always_comb begin
    if (table_disp_read)
      table_read_word = {11'd0, disp_read_data[read_group]};
    else
      table_read_word = key_read_data[read_group];
  end

  pme_clock_gate response_low_gate (
    .clk         (clk),
    .enable      (respond_now | capture_table | capture_pattern),
    .test_enable (scan_en),
    .gated_clk   (response_low_clk)
  );

  pme_clock_gate response_high_gate (
    .clk         (clk),
    .enable      (capture_pattern),
    .test_enable (scan_en),
    .gated_clk   (response_high_clk)
  );

  always_ff @(posedge response_low_clk) begin
    if (capture_pattern)
      response_low <= pattern_read_data[31:0];
    else if (capture_table)
      response_low <= table_read_word;
    else
      response_low <= respond_word;
  end

  always_ff @(posedge response_high_clk) begin
    response_high <= pattern_read_data[255:32];
  end

  assign response_data = {response_high, response_low};

  // ---- counter events ------------------------------------------------------
  logic [3:0] candidate_total;
  logic [3:0] byte_event;
  logic [3:0] packet_event;
  logic [3:0] hit_event;
  logic [3:0] candidate_event;

  always_comb begin
    candidate_total = '0;
    for (int n = 0; n < LOOKUPS; n++)
      candidate_total = candidate_total + 4'(candidate_valid[n]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_event      <= '0;
      packet_event    <= '0;
      hit_event       <= '0;
      candidate_event <= '0;
    end else begin
      byte_event      <= '0;
      packet_event    <= '0;
      hit_event       <= '0;
      candidate_event <= candidate_total;
      if (beat_valid)
        byte_event <= beat_two_bytes ? 4'd2 : 4'd1;
      if (record_sent) begin
        packet_event <= 4'(record_last);
        case (record_kind)
          RECORD_EOP: hit_event <= 4'd0;
          RECORD_TWO: hit_event <= 4'd2;
          default:    hit_event <= 4'd1;
        endcase
      end
    end
  end

  // ---- counters ------------------------------------------------------------
  logic [3:0][3:0] count_event;

  assign count_event = {candidate_event, hit_event, packet_event, byte_event};

  for (genvar c = 0; c < 4; c++) begin : gen_counter
    logic        counter_clk;
    logic [31:0] value;

    pme_clock_gate counter_gate (
      .clk         (clk),
      .enable      ((|count_event[c]) | clear_counters | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n || clear_counters)
        value <= '0;
      else
        value <= value + 32'(count_event[c]);
    end

    assign count[c] = value;
  end

  // ---- checks --------------------------------------------------------------
  // The multicycle exception on the pattern row holds only while the row is
  // unchanged in the cycle before its capture.
  logic [255:0] pattern_read_previous;

  always_ff @(posedge clk) begin
    pattern_read_previous <= pattern_read_data;
  end

  // The checks hold only in functional mode: in shift every clock gate is
  // open and the registers load each cycle.
  always_ff @(posedge clk) begin
    if (reset_n && !scan_en) begin
      if (capture_pattern)
        assert (pattern_read_data == pattern_read_previous);
    end
  end

  // The response is held from a core reset until the core is ready again.
  logic         ready_previous;
  logic [256:0] response_previous;

  always_ff @(posedge clk) begin
    ready_previous    <= core_ready;
    response_previous <= {response_error, response_data};
  end

  always_ff @(posedge clk) begin
    if (!ready_previous && !scan_en)
      assert ({response_error, response_data} == response_previous);
  end

endmodule
