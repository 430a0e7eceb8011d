`timescale 1ns/1ps
// ============================================================================
// pme_tb.sv : self-checking top-level testbench of pme_top
// ============================================================================

module pme_tb;
  import pme_tb_pkg::*;

  // ==========================================================================
  // Limits and targets
  // ==========================================================================

  localparam int  MAX_APB_LINES      = 1 << 16;
  localparam int  MAX_BEATS          = 1 << 18;
  localparam int  MAX_RECORDS        = 1 << 17;
  localparam int  MAX_PATTERN_LINES  = 1 << 16;
  localparam int  PRINTED_FAILURES   = 40;
  localparam int  STOP_FAILURES      = 400;
  localparam int  STUCK_CYCLES       = 5000;
  localparam int  APB_WAIT_LIMIT     = 2000;
  localparam int  DRAIN_CYCLES       = 200;
  localparam int  HIT_LATENCY_LIMIT  = 16;
  localparam int  RATE_TARGET        = 1980;
  localparam int  FLOOR_TARGET       = 250;
  localparam int  STALL_CYCLES       = 1000;
  localparam int  WORKLOAD_WARM_UP   = 512;
  localparam int  RATE_WARM_UP       = 64;
  localparam int  CORE_CUT_BEAT      = 200;
  localparam int  PULSE_BEAT         = 200;
  localparam int  PULSE_WINDOW       = 8;
  localparam int  CUT_SWEEP_NS       = 30;
  localparam int  CUT_ROW            = 1;
  localparam int  APB_CUT_BEAT       = 300;
  localparam int  AGE_PAUSE_BEAT     = 64;
  localparam int  AGE_BUSY_ROWS      = 464;
  localparam int  ENABLE_CUT_BEAT    = 120;
  localparam int  IDLE_POLL_LIMIT    = 100;
  localparam int  RESET_SETTLE_PCLKS = 6;
  localparam int  BACKLOG_LIMIT      = 12;
  localparam int  BACKLOG_EDGES      = 14;
  localparam int  STATUS_TRIAL_DRAIN = 20;
  localparam real RUN_TIME_LIMIT_NS  = 30.0e6;
  localparam int  BANK_LOAD_SEGMENTS = 4;
  localparam int  BANK_LOAD_WARM_UP  = 64;
  localparam int  BANK_LOAD_CYCLES   = 10000;
  localparam int  BANK_LOAD_SLACK    = 2;
  localparam int  BANK_LOAD_QUIET    = 4;
  localparam int  BANK_LOAD_SETTLED  = 192;
  localparam int  SHIFT_CYCLES       = 300;
  localparam real SHIFT_PERIOD_NS    = 10.0;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  logic         clk           = 1'b0;
  logic         rst_n         = 1'b1;
  logic         pclk          = 1'b0;
  logic         presetn       = 1'b1;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [29:0]  scan_in       = '0;
  wire  [29:0]  scan_out;
  logic [15:0]  s_axis_tdata  = '0;
  logic [1:0]   s_axis_tkeep  = '0;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [511:0] pt_in_data    = '0;
  logic [7:0]   pt_in_side    = '0;
  wire  [511:0] pt_out_data;
  wire  [7:0]   pt_out_side;
  logic [11:0]  apb_paddr     = '0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [31:0]  apb_pwdata    = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  pme_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pt_in_data    (pt_in_data),
    .pt_in_side    (pt_in_side),
    .pt_out_data   (pt_out_data),
    .pt_out_side   (pt_out_side),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  real clock_period_ns = 1.0;

  // clk at +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 1.0;
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk at 10 ns, offset by 3.7 ns so that its edges fall between those of
  // clk and no event of one domain is ordered against the other
  initial begin
    #3.7;
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // ==========================================================================
  // Synchronized resets
  // ==========================================================================

  // Each reset passes a two-flop synchronizer, asserted at once, and two plain
  // flops. The second plain flop masks the domain's ports, and the logic
  // behind it is reset at every edge at which it was 0 before the edge. The
  // plain flops start as if out of reset, because at power-up the netlist's
  // flops hold any value until the first reset has been clocked through.
  logic [1:0] core_sync = '0;
  logic [1:0] core_hold = '1;
  logic [1:0] apb_sync  = '0;
  logic [1:0] apb_hold  = '1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_sync <= '0;
    else
      core_sync <= {core_sync[0], 1'b1};

  always @(posedge clk)
    core_hold <= {core_hold[0], core_sync[1]};

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      apb_sync <= '0;
    else
      apb_sync <= {apb_sync[0], 1'b1};

  always @(posedge pclk)
    apb_hold <= {apb_hold[0], apb_sync[1]};

  // test mode bypasses the synchronizers
  wire core_up = test_mode ? rst_n : core_hold[1];
  wire apb_up  = test_mode ? presetn : apb_hold[1];

  // The APB slave sees the core through core_ready, a clk flop cleared by the
  // core reset and carried to the slave by two pclk flops. It rises once the
  // core is out of reset and reads both that view (through two clk flops)
  // and the request low. The request is not visible here, so two bounds are
  // kept. ready_early ignores the request and waits for the lower view,
  // ready_late waits for the higher view and for request_bound, which stays
  // high one pclk edge longer than the higher view. core_ready lies between
  // them, so the view is known only where both agree.
  logic       ready_early   = 1'b1;
  logic       ready_late    = 1'b0;
  logic [1:0] view_early    = '1;
  logic [1:0] view_late     = '0;
  logic [1:0] echo_early    = '1;
  logic [1:0] echo_late     = '0;
  logic       request_bound = 1'b1;
  logic [1:0] request_echo  = '1;

  always @(posedge clk) begin
    if (!core_up) begin
      ready_early <= 1'b0;
      ready_late  <= 1'b0;
    end else begin
      if (!echo_late[1])
        ready_early <= 1'b1;
      if (!echo_early[1] && !request_echo[1])
        ready_late <= 1'b1;
    end
    echo_early   <= {echo_early[0], view_early[1]};
    echo_late    <= {echo_late[0], view_late[1]};
    request_echo <= {request_echo[0], request_bound};
  end

  always @(posedge pclk) begin
    view_early    <= {view_early[0], ready_early};
    view_late     <= {view_late[0], ready_late};
    request_bound <= view_early[1];
  end

  wire view_up   = view_late[1];
  wire view_down = !view_early[1];

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string           test_name      = "";
  string           case_folder    = "";
  longint unsigned cycle          = 0;
  int              failures       = 0;
  bit              stop_request   = 1'b0;
  bit              finished       = 1'b0;
  bit              checks_armed   = 1'b0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= PRINTED_FAILURES)
      $display("BENCH FAIL %s [%0.3f ns, clk cycle %0d]", text, $realtime, cycle);
    if (failures == PRINTED_FAILURES)
      $display("bench: further failures are counted but not printed");
    if (failures >= STOP_FAILURES)
      stop_request = 1'b1;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [43:0] apb_memory    [MAX_APB_LINES];
  logic [19:0] stream_memory [MAX_BEATS];
  logic [67:0] expect_memory [MAX_RECORDS];
  logic [31:0] counts_memory [8];
  logic [3:0]  ready_memory  [MAX_PATTERN_LINES];
  logic [3:0]  valid_memory  [MAX_PATTERN_LINES];
  int          byte_beat     [MAX_BEATS * 2];
  longint      accept_cycle  [MAX_BEATS];
  longint      offer_cycle   [MAX_BEATS];
  longint      taken_cycle   [MAX_RECORDS];

  int apb_lines      = 0;
  int stream_beats   = 0;
  int stream_bytes   = 0;
  int expect_records = 0;
  int ready_length   = 0;
  int valid_length   = 0;

  function automatic string case_file(input string base, input int segment);
    if (segment <= 1)
      return {case_folder, base, ".hex"};
    return $sformatf("%s%s%0d.hex", case_folder, base, segment);
  endfunction

  task automatic load_apb(input string file);
    for (int line = 0; line < MAX_APB_LINES; line++)
      apb_memory[line] = '1;
    $readmemh(file, apb_memory);
    apb_lines = 0;
    while (apb_lines < MAX_APB_LINES && apb_memory[apb_lines] !== 44'hfff_ffff_ffff)
      apb_lines++;
    if (apb_lines == MAX_APB_LINES)
      fail($sformatf("%s: no terminator line", file));
  endtask

  task automatic load_stream(input string file);
    int byte_count;
    for (int beat = 0; beat < MAX_BEATS; beat++)
      stream_memory[beat] = '1;
    $readmemh(file, stream_memory);
    stream_beats = 0;
    while (stream_beats < MAX_BEATS && !stream_memory[stream_beats][19])
      stream_beats++;
    if (stream_beats == MAX_BEATS)
      fail($sformatf("%s: no terminator line", file));
    if (stream_beats == 0)
      fail($sformatf("%s: missing or without beats", file));

    // byte index to beat
    byte_count = 0;
    for (int beat = 0; beat < stream_beats; beat++) begin
      logic [19:0] word;
      word = stream_memory[beat];
      if (word[17:16] != 2'b11 && !(word[18] && word[17:16] == 2'b01))
        fail($sformatf("%s line %0d: keep %b is outside the interface (model)", file, beat + 1, word[17:16]));
      byte_beat[byte_count] = beat;
      byte_count++;
      if (word[17]) begin
        byte_beat[byte_count] = beat;
        byte_count++;
      end
    end
    stream_bytes = byte_count;
  endtask

  task automatic load_expect(input string file);
    for (int record = 0; record < MAX_RECORDS; record++)
      expect_memory[record] = '1;
    $readmemh(file, expect_memory);
    expect_records = 0;
    while (expect_records < MAX_RECORDS && expect_memory[expect_records][67:65] == 3'b000)
      expect_records++;
    if (expect_records == MAX_RECORDS)
      fail($sformatf("%s: no terminator line", file));
    if (expect_records == 0)
      fail($sformatf("%s: missing or without records", file));
  endtask

  task automatic load_counts(input string file);
    int lines;
    for (int line = 0; line < 8; line++)
      counts_memory[line] = '1;
    $readmemh(file, counts_memory);
    lines = 0;
    while (lines < 8 && counts_memory[lines] !== 32'hffff_ffff)
      lines++;
    if (lines != 4)
      fail($sformatf("%s: %0d values, expected 4 (bytes, packets, hits, candidates)", file, lines));
  endtask

  task automatic load_pattern(input string file, input bit ready);
    int length;
    for (int line = 0; line < MAX_PATTERN_LINES; line++)
      if (ready)
        ready_memory[line] = '1;
      else
        valid_memory[line] = '1;
    if (ready)
      $readmemh(file, ready_memory);
    else
      $readmemh(file, valid_memory);
    length = 0;
    while (length < MAX_PATTERN_LINES && (ready ? ready_memory[length] : valid_memory[length]) != 4'hf)
      length++;
    if (length == 0 || length == MAX_PATTERN_LINES)
      fail($sformatf("%s: missing, empty or without terminator", file));
    if (ready)
      ready_length = length;
    else
      valid_length = length;
  endtask

  task automatic load_segment(input int segment);
    load_apb(case_file("apb", segment));
    load_stream(case_file("stream", segment));
    load_expect(case_file("expect", segment));
    load_counts(case_file("counts", segment));
  endtask

  // nth table write (displacement, key or pattern) of the loaded APB script
  function automatic int command_line(input int nth);
    int seen;
    seen = 0;
    for (int line = 0; line < apb_lines; line++) begin
      logic [43:0] word;
      word = apb_memory[line];
      if ({word[43:34], 2'b00} == ADDRESS_TABLE_COMMAND && word[31] && word[29:28] != 2'(TABLE_CLEAR)) begin
        seen++;
        if (seen == nth)
          return line;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Register and table shadows
  // ==========================================================================

  logic [31:0]  data_shadow [8];
  logic [31:0]  data_mask   [8];
  logic [20:0]  displacement_shadow [256];
  bit           displacement_known  [256];
  logic [31:0]  key_shadow          [1024];
  bit           key_known           [1024];
  logic [255:0] pattern_shadow      [1024];
  bit           pattern_known       [1024];

  logic [7:0] hash_mix_shadow   = '0;
  bit enable_shadow             = 1'b0;
  bit enable_may_be_set         = 1'b0;
  bit ctrl_enable_write_pending = 1'b0;
  bit output_may_be_valid       = 1'b0;

  longint unsigned bytes_since_clear      = 0;
  longint unsigned packets_since_clear    = 0;
  longint unsigned hits_since_clear       = 0;
  longint unsigned candidates_since_clear = 0;

  function automatic void clear_counter_shadows();
    bytes_since_clear      = 0;
    packets_since_clear    = 0;
    hits_since_clear       = 0;
    candidates_since_clear = 0;
  endfunction

  function automatic void apply_table_command(input logic [31:0] command);
    int kind;
    int address;
    kind    = int'(command[29:28]);
    address = int'(command[9:0]);

    // clear
    if (kind == TABLE_CLEAR) begin
      for (int row = 0; row < 256; row++) begin
        displacement_shadow[row] = '0;
        displacement_known[row]  = 1'b1;
      end
      for (int row = 0; row < 1024; row++) begin
        key_shadow[row] = '0;
        key_known[row]  = 1'b1;
      end
      return;
    end

    // write
    if (command[31]) begin
      case (kind)
        TABLE_DISPLACEMENT: begin
          displacement_shadow[address % 256] = data_shadow[0][20:0];
          displacement_known[address % 256]  = data_mask[0][20:0] == '1;
        end
        TABLE_KEY: begin
          key_shadow[address] = data_shadow[0];
          key_known[address]  = data_mask[0] == '1;
        end
        default: begin
          bit known;
          known = 1'b1;
          for (int word = 0; word < 8; word++) begin
            pattern_shadow[address][32*word +: 32] = data_shadow[word];
            known &= data_mask[word] == '1;
          end
          pattern_known[address] = known;
        end
      endcase
      return;
    end

    // read into the staging words
    case (kind)
      TABLE_DISPLACEMENT: begin
        data_shadow[0] = {11'b0, displacement_shadow[address % 256]};
        data_mask[0]   = displacement_known[address % 256] ? 32'hffff_ffff : 32'h0;
      end
      TABLE_KEY: begin
        data_shadow[0] = key_shadow[address];
        data_mask[0]   = key_known[address] ? 32'hffff_ffff : 32'h0;
      end
      default: begin
        for (int word = 0; word < 8; word++) begin
          data_shadow[word] = pattern_shadow[address][32*word +: 32];
          data_mask[word]   = pattern_known[address] ? 32'hffff_ffff : 32'h0;
        end
      end
    endcase
  endfunction

  // a command cut by a core reset may or may not have taken effect
  function automatic void forget_table_command(input logic [31:0] command);
    int address;
    address = int'(command[9:0]);
    case (int'(command[29:28]))
      TABLE_DISPLACEMENT: displacement_known[address % 256] = 1'b0;
      TABLE_KEY:          key_known[address] = 1'b0;
      TABLE_PATTERN:      pattern_known[address] = 1'b0;
      default: begin
        for (int row = 0; row < 256; row++)
          displacement_known[row] = 1'b0;
        for (int row = 0; row < 1024; row++)
          key_known[row] = 1'b0;
      end
    endcase
    if (!command[31])
      for (int word = 0; word < 8; word++)
        data_mask[word] = '0;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= ADDRESS_TABLE_DATA && word < ADDRESS_TABLE_DATA + 12'h20) begin
      data_shadow[(word - ADDRESS_TABLE_DATA) >> 2] = data;
      data_mask[(word - ADDRESS_TABLE_DATA) >> 2]   = '1;
    end else if (word == ADDRESS_CTRL) begin
      enable_shadow = data[0];
      if (!data[0])
        enable_may_be_set = 1'b0;
      if (data[1])
        clear_counter_shadows();
    end else if (word == ADDRESS_TABLE_COMMAND) begin
      apply_table_command(data);
    end else if (word == ADDRESS_HASH_MIX) begin
      hash_mix_shadow = data[7:0];
    end
  endfunction

  // core reset: ENABLE, HASH_MIX and counters clear, the pipeline empties
  function automatic void core_reset_edge();
    enable_shadow       = 1'b0;
    enable_may_be_set   = ctrl_enable_write_pending;
    output_may_be_valid = 1'b0;
    hash_mix_shadow     = '0;
    clear_counter_shadows();
  endfunction

  // APB reset: staging words clear, the master leaves the bus
  always @(negedge presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    for (int word = 0; word < 8; word++) begin
      data_shadow[word] = '0;
      data_mask[word]   = '1;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  longint unsigned apb_transfers = 0;
  longint unsigned apb_errors    = 0;
  event            apb_setup_ended;
  event            apb_access_started;

  // Requests to the master process, so that the transfer itself is compiled
  // once and not at every call.
  bit          apb_request      = 1'b0;
  bit          request_write    = 1'b0;
  logic [11:0] request_address  = '0;
  logic [31:0] request_data     = '0;
  bit          request_now      = 1'b0;
  logic [31:0] response_data    = '0;
  bit          response_error   = 1'b0;
  bit          response_aborted = 1'b0;

  // start_now drives the setup phase at once (an access in the first cycle
  // after a reset)
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit start_now = 1'b0);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_now     = start_now;
    apb_request     = 1'b1;
    wait (!apb_request);
    read_data = response_data;
    error     = response_error;
    aborted   = response_aborted;
  endtask

  // One transfer a request: setup, then access until pready. Outputs are
  // sampled at pclk edges and inputs driven 1 ns after them, because an
  // assignment from a process that waits on an edge is not ordered after the
  // design's flops in Verilator. Without start_now a transfer follows the
  // previous one at once, or starts 1 ns after the next pclk edge.
  initial begin : apb_master
    forever begin
      int          waits;
      bit          enabling;
      bit          write;
      logic [11:0] address;
      logic [31:0] write_data;
      logic [31:0] read_data;
      bit          error;
      bit          aborted;
      bit          at_once;
      bit          core_down;
      bit          core_access;
      bit          untaken;

      // paddr and pwrite stay until the next access, as APB asks of a
      // master; pwdata carries junk, which the slave must ignore
      if (!apb_request) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwdata  = $urandom;
        wait (apb_request);
        if (!request_now) begin
          @(posedge pclk);
          #1.0;
        end
      end
      write      = request_write;
      address    = request_address;
      write_data = request_data;
      read_data  = '0;
      error      = 1'b0;
      aborted    = 1'b0;
      waits      = 0;
      enabling   = write && {address[11:2], 2'b00} == ADDRESS_CTRL && write_data[0];
      if (enabling) begin
        ctrl_enable_write_pending = 1'b1;
        enable_may_be_set         = 1'b1;
      end

      // setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_paddr   = address;
      apb_pwrite  = write;
      apb_pwdata  = write_data;
      @(posedge pclk);

      // A request raised while the slave sees the core up, with the core in
      // reset or not ready, is never taken, because core_ready rises only
      // after the view has fallen and the request is low again.
      core_access = is_core_register(address) && !is_local_access(write, address);
      untaken     = core_access && apb_up && view_up && (!core_up || !ready_early);

      // access phase
      -> apb_setup_ended;
      if (!presetn) begin
        aborted = 1'b1;
      end else begin
        #1.0;
        apb_penable = 1'b1;
        forever begin
          @(posedge pclk);
          if (waits == 0)
            -> apb_access_started;
          if (!presetn) begin
            aborted = 1'b1;
            break;
          end
          if ($isunknown(apb_pready))
            fail($sformatf("X on apb_pready during an access to %03h", address));

          // Local registers, TBL_CMD reads and refused offsets need no wait
          // state, nor does a core access while the slave sees the core in
          // reset. The slave's own reset holds pready low.
          core_down = view_down && core_access;
          at_once   = apb_up && (is_local_access(write, address) || core_down);
          if (at_once && apb_pready !== 1'b1)
            fail($sformatf("APB %s of %03h took a wait state at pclk edge %0d of the access, expected none",
                           access_name(write), address, waits + 1));
          if (core_down && apb_up && apb_pready === 1'b1 && apb_pslverr !== 1'b1)
            fail($sformatf("APB %s of %03h ended without PSLVERR while the core was in reset", access_name(write),
                           address));

          // While the slave sees the core up, an access ends on the core's
          // own answer, and only TBL_CMD and HASH_MIX writes can be refused.
          if (untaken && apb_up && view_up && apb_pready === 1'b1)
            fail($sformatf("APB %s of %03h ended at pclk edge %0d of the access while the slave saw the core up, although the core was in reset or not ready when the access began",
                           access_name(write), address, waits + 1));
          if (core_access && apb_up && view_up && apb_pready === 1'b1 && apb_pslverr === 1'b1
              && !(write && core_may_refuse(address)))
            fail($sformatf("APB %s of %03h ended with PSLVERR while the slave saw the core up", access_name(write),
                           address));
          if (apb_pready === 1'b1) begin
            error     = apb_pslverr;
            read_data = apb_prdata;
            if ($isunknown(apb_pslverr))
              fail($sformatf("X on apb_pslverr at the end of an access to %03h", address));
            if (!write && !apb_pslverr && $isunknown(apb_prdata))
              fail($sformatf("X on apb_prdata at the end of a read of %03h", address));
            break;
          end
          waits++;
          if (waits >= APB_WAIT_LIMIT) begin
            fail($sformatf("watchdog: APB %s of %03h got no pready in %0d pclk cycles", access_name(write),
                           address, APB_WAIT_LIMIT));
            stop_request = 1'b1;
            aborted      = 1'b1;
            break;
          end
        end
      end

      // response at the edge, the next request 1 ns later
      apb_transfers++;
      if (error)
        apb_errors++;
      if (enabling)
        ctrl_enable_write_pending = 1'b0;
      if (write && !aborted && !error)
        shadow_write(address, write_data);
      response_data    = read_data;
      response_error   = error;
      response_aborted = aborted;
      apb_request      = 1'b0;
      #1.0;
    end
  end

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit is_local_access(input bit write, input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ADDRESS_ID || (word >= ADDRESS_TABLE_DATA && word < ADDRESS_TABLE_DATA + 12'h20))
      return 1'b1;
    if (word == ADDRESS_TABLE_COMMAND)
      return !write;
    if (word == ADDRESS_STATUS || (word >= ADDRESS_COUNT_BYTES && word <= ADDRESS_COUNT_CANDIDATES))
      return write;
    return word != ADDRESS_CTRL && word != ADDRESS_HASH_MIX;
  endfunction

  // writes refused while the engine is enabled or busy
  function automatic bit core_may_refuse(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    return word == ADDRESS_TABLE_COMMAND || word == ADDRESS_HASH_MIX;
  endfunction

  function automatic void judge_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input bit error, input bit aborted, input bit expect_error, input string label);
    if (aborted)
      fail($sformatf("%s: %s of %03h did not complete", label, access_name(write), address));
    else if (error != expect_error)
      fail($sformatf("%s: %s of %03h (data %08h) ended with PSLVERR %0d, expected %0d", label,
                     access_name(write), address, data, error, expect_error));
  endfunction

  function automatic void judge_value(input logic [11:0] address, input logic [31:0] data, input logic [31:0] expected,
                                      input logic [31:0] mask, input string label);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", label, address, data, expected, mask));
  endfunction

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                                 input string label);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    judge_transfer(1'b1, address, data, error, aborted, expect_error, label);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error,
                          input string label);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    judge_transfer(1'b0, address, data, error, aborted, expect_error, label);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted);
    judge_transfer(1'b0, address, data, error, aborted, 1'b0, label);
    if (!aborted && !error)
      judge_value(address, data, expected, mask, label);
  endtask

  task automatic check_table_data(input int word, input string label);
    apb_read_check(ADDRESS_TABLE_DATA + 12'(4 * word), data_shadow[word], data_mask[word],
                   $sformatf("%s TBL_DATA%0d", label, word));
  endtask

  task automatic table_readback(input int kind, input int address, input string label);
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b0, kind, address), 1'b0, label);
    if (kind == TABLE_PATTERN)
      for (int word = 0; word < 8; word++)
        check_table_data(word, label);
    else
      check_table_data(0, label);
  endtask

  task automatic check_status(input bit idle, input bit enable, input string label);
    apb_read_check(ADDRESS_STATUS, {30'b0, enable, idle}, '1, $sformatf("%s STATUS", label));
  endtask

  task automatic check_counters(input string label);
    apb_read_check(ADDRESS_COUNT_BYTES, bytes_since_clear[31:0], '1, $sformatf("%s CNT_BYTES", label));
    apb_read_check(ADDRESS_COUNT_PACKETS, packets_since_clear[31:0], '1, $sformatf("%s CNT_PACKETS", label));
    apb_read_check(ADDRESS_COUNT_HITS, hits_since_clear[31:0], '1, $sformatf("%s CNT_HITS", label));
    apb_read_check(ADDRESS_COUNT_CANDIDATES, candidates_since_clear[31:0], '1, $sformatf("%s CNT_CANDIDATES", label));
  endtask

  task automatic run_apb_lines(input int first, input int last, input bit skip_patterns, input string label);
    for (int line = first; line < last; line++) begin
      logic [43:0] word;
      word = apb_memory[line];
      if (skip_patterns && {word[43:34], 2'b00} == ADDRESS_TABLE_COMMAND && word[29:28] == 2'(TABLE_PATTERN))
        continue;
      apb_write_check(word[43:32], word[31:0], 1'b0, $sformatf("%s line %0d", label, line + 1));
      if (stop_request)
        break;
    end
  endtask

  // ==========================================================================
  // Stream driver, hit monitor and port checks (clk)
  // ==========================================================================

  typedef enum int {READY_HIGH, READY_STALL, READY_FILE, READY_MANUAL} ready_mode_t;

  ready_mode_t     ready_mode          = READY_HIGH;
  bit              ready_manual        = 1'b1;
  bit              valid_from_file     = 1'b0;
  bit              drive_enable        = 1'b0;
  bit              drive_offered       = 1'b0;
  int              pause_beat          = -1;
  int              drive_next          = 0;
  bit              segment_open        = 1'b0;
  int              segment_number      = 0;
  int              expect_next         = 0;
  longint unsigned segment_start_cycle = 0;
  longint unsigned segment_bytes       = 0;
  longint unsigned segment_packets     = 0;
  longint unsigned segment_hits        = 0;
  int              segment_hit_latency = -1;
  int              max_hit_latency     = -1;
  int              max_end_latency     = -1;
  string           worst_hit           = "none";
  longint unsigned records_matched     = 0;
  longint unsigned records_taken       = 0;
  longint unsigned beats_accepted      = 0;
  longint unsigned beats_in_apb_reset  = 0;
  int              valid_in_reset      = 0;
  bit              watchdog_hold       = 1'b0;
  int              stuck_cycles        = 0;
  bit              stalled_previous    = 1'b0;
  logic [32:0]     stalled_record      = '0;
  bit              in_reset_edge       = 1'b0;
  bit              side_reset [2];
  longint unsigned transfers_after_fall = 0;

  logic [511:0]    pass_data_history [4];
  logic [7:0]      pass_side_history [4];
  int              pass_history_depth = 0;
  longint unsigned pass_checked       = 0;
  longint unsigned pass_side_checked  = 0;
  longint unsigned pass_matches [5];

  function automatic bit valid_allowed();
    if (!valid_from_file)
      return 1'b1;
    return valid_memory[int'((cycle - segment_start_cycle) % longint'(valid_length))][0];
  endfunction

  function automatic bit ready_next();
    longint unsigned elapsed;
    elapsed = cycle - segment_start_cycle;
    case (ready_mode)
      READY_STALL:  return elapsed >= STALL_CYCLES;
      READY_FILE:   return ready_memory[int'(elapsed % longint'(ready_length))][0];
      READY_MANUAL: return ready_manual;
      default:      return 1'b1;
    endcase
  endfunction

  function automatic void measure_latency(input longint byte_index, input bit hit, input int record);
    int     beat;
    longint latency;
    if (byte_index < 0 || byte_index >= stream_bytes) begin
      fail($sformatf("segment %0d record %0d: byte index %0d outside the stream (model)", segment_number, record,
                     byte_index));
      return;
    end
    beat = byte_beat[int'(byte_index)];
    if (beat >= drive_next) begin
      fail($sformatf("segment %0d record %0d taken before beat %0d, which holds byte %0d, was accepted",
                     segment_number, record, beat, byte_index));
      return;
    end
    latency = longint'(cycle) - accept_cycle[beat];
    if (hit) begin
      if (latency > segment_hit_latency)
        segment_hit_latency = int'(latency);
      if (latency > max_hit_latency) begin
        max_hit_latency = int'(latency);
        worst_hit       = $sformatf("segment %0d record %0d, byte index %0d", segment_number, record, byte_index);
      end
    end else if (latency > max_end_latency) begin
      max_end_latency = int'(latency);
    end
  endfunction

  function automatic void take_record();
    logic [32:0] received;
    logic [67:0] expected;
    received = {m_axis_tlast, m_axis_tdata};
    records_taken++;
    if (received[32]) begin
      packets_since_clear++;
      segment_packets++;
    end else begin
      hits_since_clear += longint'(record_hits(received[31:0]));
      segment_hits     += longint'(record_hits(received[31:0]));
    end
    if (!segment_open || expect_next >= expect_records) begin
      fail($sformatf("unexpected record %s (segment %0d, %0d of %0d expected records already taken)",
                     record_text(received[32], received[31:0]), segment_number, expect_next, expect_records));
      return;
    end
    expected = expect_memory[expect_next];
    if (received !== expected[64:32])
      fail($sformatf("segment %0d record %0d: expected %s, got %s (byte index %0d)", segment_number, expect_next,
                     record_text(expected[64], expected[63:32]), record_text(received[32], received[31:0]),
                     expected[31:0]));
    else
      records_matched++;
    taken_cycle[expect_next] = longint'(cycle);

    // latency of every hit in the record
    if (expected[64]) begin
      measure_latency(longint'(expected[31:0]), 1'b0, expect_next);
    end else begin
      measure_latency(longint'(expected[31:0]), 1'b1, expect_next);
      if (expected[63:62] == 2'b10)
        measure_latency(longint'(expected[31:0]) - longint'(expected[36:32]), 1'b1, expect_next);
    end
    expect_next++;
  endfunction

  function automatic void accept_beat();
    logic [19:0] word;
    if (!drive_offered || drive_next >= stream_beats) begin
      fail("a beat was accepted that the bench had not offered");
      return;
    end
    word                     = stream_memory[drive_next];
    accept_cycle[drive_next] = longint'(cycle);
    bytes_since_clear       += word[17] ? 2 : 1;
    segment_bytes           += word[17] ? 2 : 1;
    beats_accepted++;
    if (!presetn)
      beats_in_apb_reset++;
    drive_next++;
    drive_offered       = 1'b0;
    output_may_be_valid = 1'b1;
  endfunction

  function automatic void check_pass_through();
    if (checks_armed && pass_history_depth >= 2) begin
      pass_checked++;
      for (int delay = 1; delay <= pass_history_depth; delay++)
        if (pt_out_data === pass_data_history[delay-1])
          pass_matches[delay]++;
      if (pt_out_data !== pass_data_history[1])
        fail("pt_out_data differs from pt_in_data of two cycles before");

      // sideband: 0 after an edge that reset either rank
      pass_side_checked++;
      if (side_reset[0] || side_reset[1]) begin
        if (pt_out_side !== 8'h00)
          fail($sformatf("pt_out_side is %02h, expected 00 within two edges of a core reset edge", pt_out_side));
      end else if (pt_out_side !== pass_side_history[1]) begin
        fail($sformatf("pt_out_side is %02h, expected pt_in_side of two cycles before, %02h", pt_out_side,
                       pass_side_history[1]));
      end
    end
    side_reset[1] = side_reset[0];
    side_reset[0] = in_reset_edge;
    for (int delay = 3; delay > 0; delay--) begin
      pass_data_history[delay] = pass_data_history[delay-1];
      pass_side_history[delay] = pass_side_history[delay-1];
    end
    pass_data_history[0] = pt_in_data;
    pass_side_history[0] = pt_in_side;
    if (pass_history_depth < 4)
      pass_history_depth++;
  endfunction

  always @(posedge clk) begin
    bit           progress;
    logic [511:0] random_data;
    cycle         = cycle + 1;
    progress      = 1'b0;
    in_reset_edge = !core_up;

    // Ports are masked at every edge that resets the core. The two edges
    // after rst_n falls may still transfer.
    if (!rst_n && s_axis_tvalid)
      valid_in_reset++;
    if (in_reset_edge && checks_armed) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low at an edge that resets the core");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low at an edge that resets the core");
    end else if (checks_armed) begin
      if ($isunknown(s_axis_tready))
        fail("X on s_axis_tready");
      if ($isunknown(m_axis_tvalid))
        fail("X on m_axis_tvalid");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata}))
        fail("X on m_axis_tdata or m_axis_tlast while m_axis_tvalid is high");
      if (s_axis_tready === 1'b1 && !enable_may_be_set)
        fail("s_axis_tready is high while CTRL.ENABLE is 0");
      if (m_axis_tvalid === 1'b1 && !output_may_be_valid)
        fail("m_axis_tvalid is high although no beat was accepted since the core reset");
    end

    // m_axis holds a record until it is taken
    if (stalled_previous && !in_reset_edge) begin
      if (m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid fell before record %s was taken", record_text(stalled_record[32],
                                                                                     stalled_record[31:0])));
      else if ({m_axis_tlast, m_axis_tdata} !== stalled_record)
        fail($sformatf("m_axis record changed from %s to %s while m_axis_tready was low",
                       record_text(stalled_record[32], stalled_record[31:0]),
                       record_text(m_axis_tlast, m_axis_tdata)));
    end
    stalled_previous = checks_armed && !in_reset_edge && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    stalled_record   = {m_axis_tlast, m_axis_tdata};

    // Handshakes at this edge. Before the first reset has been clocked
    // through, a record on m_axis is whatever the flops started with.
    if (checks_armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      take_record();
      progress = 1'b1;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      accept_beat();
      progress = 1'b1;
    end
    if (progress && !rst_n)
      transfers_after_fall++;
    if (in_reset_edge)
      core_reset_edge();

    // next beat, held until it is accepted
    if (!drive_offered) begin
      if (drive_enable && drive_next < stream_beats && drive_next != pause_beat && valid_allowed()) begin
        s_axis_tdata  <= stream_memory[drive_next][15:0];
        s_axis_tkeep  <= stream_memory[drive_next][17:16];
        s_axis_tlast  <= stream_memory[drive_next][18];
        s_axis_tvalid <= 1'b1;
        drive_offered  = 1'b1;
        offer_cycle[drive_next] = longint'(cycle);
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata  <= 16'($urandom);
        s_axis_tkeep  <= 2'($urandom);
        s_axis_tlast  <= 1'($urandom);
      end
    end
    m_axis_tready <= ready_next();

    // pass-through
    check_pass_through();
    for (int word = 0; word < 16; word++)
      random_data[32*word +: 32] = $urandom;
    pt_in_data <= random_data;
    pt_in_side <= 8'($urandom);

    // progress watchdog, while CTRL.ENABLE is 1
    if (segment_open && enable_shadow && !watchdog_hold && !progress
        && (drive_next < stream_beats || expect_next < expect_records)) begin
      stuck_cycles++;
      if (stuck_cycles == STUCK_CYCLES) begin
        fail($sformatf("watchdog: no progress for %0d cycles in segment %0d (%0d of %0d beats accepted, %0d of %0d records taken)",
                       STUCK_CYCLES, segment_number, drive_next, stream_beats, expect_next, expect_records));
        stop_request = 1'b1;
      end
    end else begin
      stuck_cycles = 0;
    end
  end

  // apb_pready masked while the APB slave is in reset
  always @(posedge pclk) begin
    if (checks_armed && !apb_up && apb_pready !== 1'b0)
      fail("apb_pready is not low at a pclk edge that resets the APB slave");
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  function automatic void open_segment(input int segment, input ready_mode_t mode);
    segment_number      = segment;
    expect_next         = 0;
    segment_bytes       = 0;
    segment_packets     = 0;
    segment_hits        = 0;
    segment_hit_latency = -1;
    drive_next          = 0;
    drive_offered       = 1'b0;
    ready_mode          = mode;
    segment_start_cycle = cycle;
    stuck_cycles        = 0;
    segment_open        = 1'b1;
    drive_enable        = 1'b1;
  endfunction

  task automatic start_stream(input int segment, input ready_mode_t mode);
    @(negedge clk);
    open_segment(segment, mode);
  endtask

  // offers beat 0 at once: a stream access in the first cycle after a reset
  function automatic void start_stream_now(input int segment, input ready_mode_t mode);
    open_segment(segment, mode);
    s_axis_tdata  = stream_memory[0][15:0];
    s_axis_tkeep  = stream_memory[0][17:16];
    s_axis_tlast  = stream_memory[0][18];
    s_axis_tvalid = 1'b1;
    drive_offered = 1'b1;
    offer_cycle[0] = longint'(cycle);
  endfunction

  task automatic finish_segment(input string label);
    wait ((drive_next >= stream_beats && expect_next >= expect_records) || stop_request);
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    @(negedge clk);
    segment_open = 1'b0;
    drive_enable = 1'b0;
    $display("%s: %0d beats, %0d bytes, %0d records, %0d end-of-packet records, %0d hits", label, drive_next,
             segment_bytes, expect_next, segment_packets, segment_hits);

    // model totals against the bench's own count
    if (segment_bytes != counts_memory[0] || segment_packets != counts_memory[1] || segment_hits != counts_memory[2])
      fail($sformatf("%s: counts file says %0d bytes, %0d packets, %0d hits; the bench counted %0d, %0d, %0d",
                     label, counts_memory[0], counts_memory[1], counts_memory[2], segment_bytes, segment_packets,
                     segment_hits));
    candidates_since_clear += longint'(counts_memory[3]);
  endtask

  function automatic int rate_over(input int first_beat, input string label);
    longint cycles;
    longint bytes;
    int     last;
    last  = stream_beats - 1;
    bytes = 0;
    if (first_beat >= last) begin
      fail($sformatf("%s: %0d beats leave no rate window after beat %0d (model)", label, stream_beats, first_beat));
      return 0;
    end
    cycles = accept_cycle[last] - accept_cycle[first_beat];
    for (int beat = first_beat + 1; beat <= last; beat++)
      bytes += stream_memory[beat][17] ? 2 : 1;
    $display("%s: %0d bytes in %0d cycles from beat %0d to beat %0d", label, bytes, cycles, first_beat, last);
    return int'(bytes * 1000 / cycles);
  endfunction

  // one segment at full rate: its APB script, its stream, checks afterwards
  task automatic run_segment(input int segment, input ready_mode_t mode, input string label);
    load_segment(segment);
    run_apb_lines(0, apb_lines, 1'b0, $sformatf("%s apb", label));
    start_stream(segment, mode);
    finish_segment(label);
    check_status(1'b1, enable_shadow, label);
    check_counters(label);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic reset_both();
    for (int row = 0; row < 256; row++) begin
      displacement_shadow[row] = '0;
      displacement_known[row]  = 1'b0;
    end
    for (int row = 0; row < 1024; row++) begin
      key_shadow[row]     = '0;
      key_known[row]      = 1'b0;
      pattern_shadow[row] = '0;
      pattern_known[row]  = 1'b0;
    end
    for (int delay = 0; delay < 5; delay++)
      pass_matches[delay] = 0;
    for (int delay = 0; delay < 4; delay++) begin
      pass_data_history[delay] = '0;
      pass_side_history[delay] = '0;
    end
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;

    // The plain reset flops start unknown, so the port checks begin once
    // two pclk edges (and more clk edges) have clocked them in reset.
    repeat (2)
      @(posedge pclk);
    checks_armed = 1'b1;
    #26.4;
    rst_n = 1'b1;
    #1.3;
    presetn = 1'b1;
    wait (core_hold[1] && view_up && apb_hold[1]);
    @(posedge pclk);
  endtask

  task automatic run_workload();
    int rate;
    run_segment(1, READY_HIGH, "workload");
    rate = rate_over(WORKLOAD_WARM_UP, "workload rate");
    $display("FIGURE bytes_per_kcycle %0d", rate);

    // steady traffic window, for the power analysis of this run's activity
    $display("FIGURE traffic_start_ns %0d", longint'((real'(accept_cycle[WORKLOAD_WARM_UP]) - 0.5) * clock_period_ns));
    $display("FIGURE traffic_end_ns %0d", longint'((real'(accept_cycle[stream_beats - 1]) - 0.5) * clock_period_ns));
    if (rate < RATE_TARGET)
      fail($sformatf("workload: %0d bytes per kcycle, below %0d", rate, RATE_TARGET));
  endtask

  task automatic run_floor();
    int rate;
    run_segment(1, READY_HIGH, "floor");
    rate = rate_over(RATE_WARM_UP, "floor rate");
    $display("FIGURE floor_bytes_per_kcycle %0d", rate);
    if (rate < FLOOR_TARGET)
      fail($sformatf("floor: %0d bytes per kcycle, below %0d", rate, FLOOR_TARGET));
  endtask

  task automatic run_latency();
    longint unsigned agreeing;
    int              delay_found;
    run_segment(1, READY_HIGH, "latency");
    $display("latency segment 1: longest hit %0d cycles", segment_hit_latency);
    run_segment(2, READY_HIGH, "latency segment 2 (isolated eight-match beat)");
    $display("latency segment 2: longest hit %0d cycles", segment_hit_latency);
    run_segment(3, READY_HIGH, "latency segment 3 (zero run, four matches a byte)");
    $display("latency segment 3: longest hit %0d cycles", segment_hit_latency);
    $display("latency: longest hit %0d cycles (%s), longest end-of-packet record %0d cycles", max_hit_latency,
             worst_hit, max_end_latency);
    if (max_hit_latency < 0)
      fail("latency: no hit record was measured");
    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);

    // The limit is judged on the figure by the sign-off goal, so a miss is
    // reported there with its value rather than hiding the figure.
    if (max_hit_latency > HIT_LATENCY_LIMIT)
      $display("MISS latency: a hit took %0d cycles, above %0d (%s)", max_hit_latency, HIT_LATENCY_LIMIT, worst_hit);

    // pass-through delay that held in every checked cycle
    delay_found = 0;
    agreeing    = 0;
    for (int delay = 1; delay <= 4; delay++)
      if (pass_checked > 0 && pass_matches[delay] == pass_checked) begin
        delay_found = delay;
        agreeing++;
      end
    if (agreeing != 1)
      fail($sformatf("latency: no single pass-through delay held in all %0d cycles", pass_checked));
    $display("FIGURE passthrough_latency_cycles %0d", delay_found);
    if (delay_found != 2)
      fail($sformatf("latency: pass-through delay %0d cycles, expected 2", delay_found));
  endtask

  task automatic run_rate();
    int rate;
    for (int segment = 1; segment <= 2; segment++) begin
      string label;
      label = segment == 1 ? "rate segment 1 (alternating bytes)" : "rate segment 2 (run of zero bytes)";
      run_segment(segment, READY_HIGH, label);
      rate = rate_over(RATE_WARM_UP, label);
      $display("%s: %0d bytes per kcycle, longest hit %0d cycles", label, rate, segment_hit_latency);
      if (rate < RATE_TARGET)
        fail($sformatf("%s: %0d bytes per kcycle, below %0d", label, rate, RATE_TARGET));
      if (segment_hit_latency > HIT_LATENCY_LIMIT)
        fail($sformatf("%s: a hit took %0d cycles, above %0d", label, segment_hit_latency, HIT_LATENCY_LIMIT));
    end
  endtask

  // The age case sends AGE_BUSY_ROWS bank-0 candidates in its first
  // AGE_PAUSE_BEAT beats and none of them hits, so no record is pending while
  // they wait. A bank reads one row a cycle, so they cannot all be read before
  // AGE_BUSY_ROWS cycles after beat 0 is accepted, and a STATUS read that
  // ends earlier must see IDLE 0.
  task automatic check_busy_pause(input string label);
    logic [31:0]     value;
    bit              error;
    bit              aborted;
    longint          read_until;
    longint unsigned pause_cycle;
    if (AGE_PAUSE_BEAT >= stream_beats)
      fail($sformatf("%s: %0d beats, too few to pause after beat %0d (model)", label, stream_beats, AGE_PAUSE_BEAT));
    pause_beat = AGE_PAUSE_BEAT;
    wait (drive_next >= AGE_PAUSE_BEAT || stop_request);
    pause_cycle = cycle;
    read_until  = accept_cycle[0] + longint'(AGE_BUSY_ROWS) - 1;
    apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, value, error, aborted);
    $display("%s: paused after beat %0d at clk cycle %0d; STATUS read ended at cycle %0d with %08h", label,
             AGE_PAUSE_BEAT - 1, pause_cycle, cycle, value);
    $display("%s: bank 0 holds unread candidates until at least cycle %0d", label, read_until);
    if (longint'(cycle) >= read_until)
      fail($sformatf("%s: STATUS read ended at cycle %0d, when bank 0 may have drained (cycle %0d), so IDLE was not judged",
                     label, cycle, read_until));
    else if (aborted || error)
      fail($sformatf("%s: STATUS read during the pause ended with PSLVERR %0d (aborted %0d)", label, error, aborted));
    else if (value !== 32'h2)
      fail($sformatf("%s: STATUS is %08h while bank 0 still holds candidates of accepted beats, expected IDLE 0 and ENABLE 1",
                     label, value));
    pause_beat = -1;
  endtask

  // R1: the first hit must have waited while the ingress was held back
  task automatic run_age();
    int     record;
    int     beat;
    longint held;
    int     later_beats;
    load_segment(1);
    run_apb_lines(0, apb_lines, 1'b0, "age apb");
    start_stream(1, READY_HIGH);
    check_busy_pause("age");
    finish_segment("age");
    check_status(1'b1, enable_shadow, "age");
    check_counters("age");
    record = 0;
    while (record < expect_records && expect_memory[record][64])
      record++;
    if (record >= expect_records || record >= expect_next) begin
      fail("age: no hit record to judge (model)");
      return;
    end
    beat        = byte_beat[int'(expect_memory[record][31:0])];
    held        = 0;
    later_beats = 0;
    for (int later = beat + 1; later < drive_next && offer_cycle[later] < taken_cycle[record]; later++) begin
      longint held_until;
      held_until = accept_cycle[later] < taken_cycle[record] ? accept_cycle[later] : taken_cycle[record];
      if (held_until > offer_cycle[later] + 1)
        held += held_until - offer_cycle[later] - 1;
      if (accept_cycle[later] < taken_cycle[record])
        later_beats++;
    end
    $display("age: first hit (byte index %0d, beat %0d) left %0d cycles after its beat; %0d later beats accepted meanwhile, s_axis held %0d cycles",
             expect_memory[record][31:0], beat, taken_cycle[record] - accept_cycle[beat], later_beats, held);
    if (held == 0)
      fail("age: s_axis_tready never held a beat back while the first hit was pending, so the age limit was not reached");
  endtask

  task automatic run_stall();
    run_segment(1, READY_STALL, "stall segment 1 (no hits)");
    run_segment(2, READY_STALL, "stall segment 2 (one hit held)");
    load_pattern({case_folder, "tready.hex"}, 1'b1);
    run_segment(3, READY_FILE, "stall segment 3 (tready pattern)");
    run_segment(4, READY_STALL, "stall segment 4 (hits around held ends of packets)");
    run_segment(5, READY_STALL, "stall segment 5 (hits 210 beats apart behind a held m_axis)");
    $display("stall segment 5: %0d beats accepted while m_axis_tready was low, first record taken at cycle %0d",
             beats_before_ready(), taken_cycle[0] - segment_start_cycle);
    run_segment(6, READY_STALL, "stall segment 6 (a hit every beat behind a held m_axis)");
    check_backlog_bound("stall segment 6");
    run_status_trials(7, "stall segment 7 (single beats against STATUS reads)");
  endtask

  // Rule 5 admits the beat at edge X only while at most BACKLOG_LIMIT items
  // wait in the merge after edge X - 4. With no bank contention and no full
  // hit FIFO, a beat taken at edge a has its hits in the merge from edge
  // a + 10, so while m_axis has taken nothing, every beat with a hit taken at
  // X - BACKLOG_EDGES or earlier is at least one item at that count.
  task automatic check_backlog_bound(input string label);
    bit     has_hit [MAX_BEATS];
    int     admitted;
    int     waiting;
    longint first_taken;

    for (int beat = 0; beat < stream_beats; beat++)
      has_hit[beat] = 1'b0;
    for (int record = 0; record < expect_records; record++)
      if (!expect_memory[record][64])
        has_hit[byte_beat[int'(expect_memory[record][31:0])]] = 1'b1;
    first_taken = expect_next > 0 ? taken_cycle[0] : longint'(cycle);
    admitted    = 0;
    waiting     = 0;
    for (int beat = 0; beat < drive_next && accept_cycle[beat] < first_taken; beat++) begin
      waiting = 0;
      for (int earlier = 0; earlier < beat; earlier++)
        if (has_hit[earlier] && accept_cycle[earlier] <= accept_cycle[beat] - BACKLOG_EDGES)
          waiting++;
      admitted = beat + 1;
      if (waiting > BACKLOG_LIMIT)
        fail($sformatf("%s: beat %0d was accepted with %0d beats of waiting hits %0d or more edges before it, above %0d",
                       label, beat, waiting, BACKLOG_EDGES, BACKLOG_LIMIT));
    end
    $display("%s: %0d beats accepted before the first record was taken, the last with %0d hit beats %0d edges before it",
             label, admitted, waiting, BACKLOG_EDGES);
    if (admitted <= BACKLOG_EDGES)
      fail($sformatf("%s: only %0d beats accepted behind the held m_axis, so rule 5 was not reached (model)", label,
                     admitted));
  endtask

  // records of the segment whose last byte is in an accepted beat
  function automatic int records_due();
    int record;
    record = expect_next;
    while (record < expect_records && byte_beat[int'(expect_memory[record][31:0])] < drive_next)
      record++;
    return record;
  endfunction

  // One beat at a time, each followed at once by a STATUS read while
  // m_axis_tready is low. Over ten trials the read samples the engine from 2
  // to 12 cycles after the beat. The beat's record cannot be taken before the
  // read ends, so the read must see IDLE 0.
  task automatic run_status_trials(input int segment, input string label);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          due;
    int          judged;

    load_segment(segment);
    run_apb_lines(0, apb_lines, 1'b0, {label, " apb"});
    ready_manual = 1'b0;
    pause_beat   = 0;
    judged       = 0;
    start_stream(segment, READY_MANUAL);
    for (int trial = 0; trial < stream_beats && !stop_request; trial++) begin
      @(posedge pclk);
      repeat (trial % 10)
        @(negedge clk);
      pause_beat = drive_next + 1;
      wait (drive_next == pause_beat || stop_request);
      apb_transfer(1'b0, ADDRESS_STATUS, 32'h0, value, error, aborted, 1'b1);
      due = records_due();
      if (aborted || error) begin
        fail($sformatf("%s: STATUS read after beat %0d ended with PSLVERR %0d (aborted %0d)", label, trial, error,
                       aborted));
      end else if (expect_next < due) begin
        judged++;
        if (value !== 32'h2)
          fail($sformatf("%s: STATUS is %08h after beat %0d with record %0d not yet taken, expected IDLE 0 and ENABLE 1",
                         label, value, trial, expect_next));
      end
      ready_manual = 1'b1;
      wait (expect_next >= due || stop_request);
      ready_manual = 1'b0;
      repeat (STATUS_TRIAL_DRAIN)
        @(negedge clk);
    end
    pause_beat   = -1;
    ready_manual = 1'b1;
    $display("%s: %0d STATUS reads judged against a waiting record", label, judged);
    if (judged < 10)
      fail($sformatf("%s: only %0d STATUS reads met a waiting record (model)", label, judged));
    finish_segment(label);
    check_status(1'b1, enable_shadow, label);
    check_counters(label);
  endtask

  function automatic int beats_before_ready();
    int count;
    count = 0;
    for (int beat = 0; beat < drive_next; beat++)
      if (accept_cycle[beat] < longint'(segment_start_cycle) + STALL_CYCLES)
        count++;
    return count;
  endfunction

  // ENABLE cleared in mid-packet while beats keep being offered: the stream
  // stops, the engine drains, a table command runs, and the packet resumes
  task automatic run_packets();
    logic [31:0] value;
    int          cut_beat;
    int          polls;
    int          key_row;
    int          first_packet_beats;
    run_segment(1, READY_HIGH, "packets");

    load_segment(2);
    first_packet_beats = 0;
    while (first_packet_beats < stream_beats && !stream_memory[first_packet_beats][18])
      first_packet_beats++;
    key_row = -1;
    for (int row = 0; row < 1024 && key_row < 0; row++)
      if (key_known[row] && key_shadow[row][31])
        key_row = row;
    start_stream(2, READY_HIGH);
    wait (drive_next >= ENABLE_CUT_BEAT || stop_request);
    apb_write_check(ADDRESS_CTRL, 32'h0, 1'b0, "packets ENABLE 0 in mid-packet");
    cut_beat = drive_next;

    // drain
    polls = 0;
    value = '0;
    while (polls < IDLE_POLL_LIMIT && value[0] !== 1'b1) begin
      apb_read(ADDRESS_STATUS, value, 1'b0, "packets STATUS after the cut");
      polls++;
    end
    $display("packets segment 2: ENABLE 0 took effect after beat %0d, %0d beats later; idle after %0d STATUS reads",
             cut_beat - 1, cut_beat - ENABLE_CUT_BEAT, polls);
    if (value !== 32'h1)
      fail($sformatf("packets: STATUS %08h after the cut, expected IDLE 1 and ENABLE 0", value));
    if (drive_next != cut_beat)
      fail($sformatf("packets: %0d beats accepted after the write that cleared ENABLE", drive_next - cut_beat));
    if (!drive_offered || s_axis_tvalid !== 1'b1)
      fail("packets: no beat was offered while ENABLE was 0");
    if (cut_beat <= ENABLE_CUT_BEAT || cut_beat >= first_packet_beats)
      fail($sformatf("packets: the cut after beat %0d is not inside the first packet of %0d beats (model)",
                     cut_beat - 1, first_packet_beats));
    apb_read_check(ADDRESS_COUNT_BYTES, bytes_since_clear[31:0], '1, "packets CNT_BYTES at the cut");

    // a table command between the two halves of the packet
    if (key_row < 0)
      fail("packets: no valid key row to read back (model)");
    else
      table_readback(TABLE_KEY, key_row, "packets key row read at the cut");

    apb_write_check(ADDRESS_CTRL, 32'h1, 1'b0, "packets ENABLE 1 after the cut");
    finish_segment("packets segment 2 (ENABLE cut)");
    check_status(1'b1, 1'b1, "packets segment 2");
    check_counters("packets segment 2");
  endtask

  task automatic run_order();
    run_segment(1, READY_HIGH, "order");
    run_segment(2, READY_HIGH, "order segment 2 (near misses, far slices under bank 3 contention)");
    run_segment(3, READY_HIGH, "order segment 3 (release against a retraction at hit FIFO 0)");
    run_segment(4, READY_HIGH, "order segment 4 (one byte in two groups, the lower group's hit late)");
  endtask

  task automatic run_random();
    load_pattern({case_folder, "tready.hex"}, 1'b1);
    load_pattern({case_folder, "valid.hex"}, 1'b0);
    valid_from_file = 1'b1;
    run_segment(1, READY_FILE, "random");
    valid_from_file = 1'b0;
  endtask

  // core reset: mid-traffic, during APB accesses, short pulses cutting a
  // counter read and a table write, pulses shorter than a clk period, table
  // commands cut in every bank, one-edge resets in test mode, short pulses at
  // a CLEAR's setup phase and at a read's capture
  task automatic run_core_reset();
    logic [31:0]     value;
    logic [31:0]     cut_command;
    bit              error;
    bit              aborted;
    int              cut_line;
    int              cut_beat;
    int              received;
    longint unsigned count_before;

    // Segment 1 is cut by rst_n half a cycle before an edge that takes a
    // beat. The mask falls only after the next edge, so that beat is still
    // taken, and beats stay offered until the core is in reset.
    load_segment(1);
    run_apb_lines(0, apb_lines, 1'b0, "core_reset apb");
    if (stream_beats <= CORE_CUT_BEAT + 8)
      fail($sformatf("core_reset: segment 1 has %0d beats, too few to cut at beat %0d (model)", stream_beats,
                     CORE_CUT_BEAT));
    start_stream(1, READY_HIGH);
    wait (drive_next > CORE_CUT_BEAT || stop_request);
    do
      @(negedge clk);
    while (!(s_axis_tvalid && s_axis_tready === 1'b1) && !stop_request);
    rst_n                = 1'b0;
    valid_in_reset       = 0;
    transfers_after_fall = 0;
    cut_beat             = drive_next;
    wait (!core_hold[1]);
    repeat (3)
      @(posedge clk);
    @(negedge clk);
    received = expect_next;
    if (valid_in_reset == 0)
      fail("core_reset: s_axis_tvalid was not high at the edges after rst_n fell");
    $display("core_reset segment 1: rst_n fell with beat %0d offered and s_axis_tready high; %0d transfers after it",
             cut_beat, transfers_after_fall);
    if (drive_next == cut_beat)
      fail($sformatf("core_reset: beat %0d was not taken at the first edge after rst_n fell", cut_beat));
    s_axis_tvalid = 1'b0;
    drive_offered = 1'b0;
    drive_enable  = 1'b0;
    segment_open  = 1'b0;
    $display("core_reset segment 1: %0d of %0d records were taken before the reset", expect_next, expect_records);
    if (received == 0)
      fail("core_reset: no record came out of segment 1 before the reset (model or design)");

    // accesses once the APB slave sees the core in reset
    wait (view_down);
    apb_read_check(ADDRESS_ID, ID_VALUE, '1, "core_reset ID in reset");
    apb_read(ADDRESS_STATUS, value, 1'b1, "core_reset STATUS in reset");
    apb_read(ADDRESS_COUNT_BYTES, value, 1'b1, "core_reset CNT_BYTES in reset");
    apb_read(ADDRESS_HASH_MIX, value, 1'b1, "core_reset HASH_MIX read in reset");
    apb_write_check(ADDRESS_HASH_MIX, 32'h55, 1'b1, "core_reset HASH_MIX write in reset");
    apb_write_check(ADDRESS_TABLE_DATA + 12'h4, 32'h5a5a_0001, 1'b0, "core_reset TBL_DATA1 in reset");
    check_table_data(1, "core_reset in reset");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b0, TABLE_KEY, 0), 1'b1, "core_reset table read in reset");
    check_table_data(0, "core_reset after a table read in reset");
    load_segment(2);

    // release, with a beat and an APB access in the first cycle after rst_n
    // rises and another in the first cycle after the reset ends
    @(negedge clk);
    rst_n = 1'b1;
    start_stream_now(2, READY_HIGH);
    apb_transfer(1'b0, ADDRESS_CTRL, 32'h0, value, error, aborted, 1'b1);
    $display("core_reset: CTRL read in the first pclk cycle after rst_n rose: PSLVERR %0d, data %08h", error, value);
    if (aborted || (!error && value != 0))
      fail($sformatf("core_reset: CTRL read after the reset gave %08h (error %0d), expected ENABLE 0", value, error));
    wait (view_up);
    apb_transfer(1'b0, ADDRESS_HASH_MIX, 32'h0, value, error, aborted, 1'b1);
    judge_transfer(1'b0, ADDRESS_HASH_MIX, value, error, aborted, 1'b0, "core_reset HASH_MIX read as the reset ends");
    if (!aborted && !error)
      judge_value(ADDRESS_HASH_MIX, value, 32'h0, '1, "core_reset HASH_MIX read as the reset ends");
    check_status(1'b1, 1'b0, "core_reset after reset");
    check_counters("core_reset after reset");

    // segment 2 on the rows kept through the reset, with HASH_MIX 0
    run_apb_lines(0, apb_lines, 1'b0, "core_reset apb2");
    finish_segment("core_reset segment 2");
    check_status(1'b1, enable_shadow, "core_reset segment 2");
    check_counters("core_reset segment 2");

    // Counter read cut by a 3 ns pulse between pclk edges while it crosses.
    // The core may have answered it before the reset, so it ends with PSLVERR
    // or with the count before the reset.
    count_before = bytes_since_clear;
    fork
      apb_transfer(1'b0, ADDRESS_COUNT_BYTES, 32'h0, value, error, aborted);
      begin
        @(apb_setup_ended);
        #3.0;
        rst_n = 1'b0;
        #3.0;
        rst_n = 1'b1;
      end
    join
    $display("core_reset: counter read cut by a 3 ns pulse: PSLVERR %0d, data %08h", error, value);
    if (aborted || (!error && value != count_before[31:0]))
      fail($sformatf("core_reset: counter read cut by a 3 ns pulse gave %08h (error %0d), expected PSLVERR or %08h",
                     value, error, count_before[31:0]));
    apb_transfer(1'b0, ADDRESS_COUNT_BYTES, 32'h0, value, error, aborted);
    $display("core_reset: CNT_BYTES read right after the pulse: PSLVERR %0d, data %08h", error, value);
    if (aborted || (!error && value != 0))
      fail($sformatf("core_reset: CNT_BYTES read after the pulse gave %08h, expected 0", value));
    repeat (RESET_SETTLE_PCLKS)
      @(posedge pclk);
    check_counters("core_reset after the pulse");

    // table load cut by a 3 ns pulse after the core has taken the command,
    // then restarted; a command that completes has taken effect
    load_segment(3);
    cut_line = command_line(3);
    if (cut_line < 0) begin
      fail("core_reset: apb3.hex has fewer than 3 table writes (model)");
      return;
    end
    run_apb_lines(0, cut_line, 1'b0, "core_reset apb3");
    cut_command = apb_memory[cut_line][31:0];
    fork
      apb_transfer(1'b1, apb_memory[cut_line][43:32], cut_command, value, error, aborted);
      begin
        @(apb_access_started);
        #3.0;
        rst_n = 1'b0;
        #3.0;
        rst_n = 1'b1;
        start_stream_now(3, READY_HIGH);
      end
    join
    $display("core_reset: table write cut by a 3 ns pulse: PSLVERR %0d", error);
    if (aborted)
      fail("core_reset: a table write cut by a 3 ns rst_n pulse did not complete");
    else if (error)
      forget_table_command(cut_command);
    else
      apply_table_command(cut_command);
    apb_transfer(1'b0, ADDRESS_CTRL, 32'h0, value, error, aborted);
    $display("core_reset: CTRL read right after the pulse: PSLVERR %0d, data %08h", error, value);
    if (aborted || (!error && value != 0))
      fail($sformatf("core_reset: CTRL read after the pulse gave %08h, expected ENABLE 0", value));
    repeat (RESET_SETTLE_PCLKS)
      @(posedge pclk);
    run_apb_lines(0, apb_lines, 1'b0, "core_reset apb3 again");
    finish_segment("core_reset segment 3");
    check_status(1'b1, enable_shadow, "core_reset segment 3");
    check_counters("core_reset segment 3");
    run_short_pulse(4, 1'b1, 1'b0, "core_reset segment 4 (zero run)");
    run_short_pulse(6, 1'b0, 1'b0, "core_reset segment 6 (abab run, two patterns a bank)");
    run_table_cuts();
    run_segment(7, READY_HIGH, "core_reset segment 7 (after the table cuts)");
    run_test_mode();
    run_short_pulse(4, 1'b1, 1'b1, "core_reset segment 4 in test mode (one reset edge)");
    run_short_pulse(6, 1'b0, 1'b1, "core_reset segment 6 in test mode (one reset edge)");
    run_reset_window();
  endtask

  // rst_n pulse shorter than a clk period in mid-traffic, then segment
  // cut + 1 on the kept rows
  task automatic run_short_pulse(input int cut, input bit full_rate, input bit one_edge, input string label);
    int pulse_beat;
    int received;
    int held;

    // Test mode bypasses the synchronizers, so a pulse across one rising
    // edge resets the core at that edge alone. Every stage valid must still
    // clear, with no second reset edge to flush what the first one missed.
    if (one_edge) begin
      @(negedge clk);
      test_mode = 1'b1;
      repeat (2)
        @(posedge pclk);
    end

    load_segment(cut);
    run_apb_lines(0, apb_lines, 1'b0, $sformatf("%s apb", label));
    if (stream_beats <= PULSE_BEAT + 8)
      fail($sformatf("%s: %0d beats, too few to pulse at beat %0d (model)", label, stream_beats, PULSE_BEAT));
    start_stream(cut, READY_HIGH);
    wait (drive_next > PULSE_BEAT || stop_request);
    do
      @(negedge clk);
    while (!(s_axis_tvalid && s_axis_tready === 1'b1) && !stop_request);

    // Beats taken at every one of the last PULSE_WINDOW edges fill every
    // stage up to the candidate register. Under bank contention, beats held
    // back at the port show that the queues are full.
    held = 0;
    for (int beat = drive_next - PULSE_WINDOW; beat < drive_next; beat++)
      held += int'(accept_cycle[beat] - offer_cycle[beat]) - 1;
    if (full_rate && accept_cycle[drive_next - 1] - accept_cycle[drive_next - PULSE_WINDOW] != PULSE_WINDOW - 1)
      fail($sformatf("%s: beats %0d to %0d were not taken at consecutive edges before the pulse", label,
                     drive_next - PULSE_WINDOW, drive_next - 1));
    if (!full_rate && held == 0)
      fail($sformatf("%s: no beat of %0d to %0d was held back before the pulse, so the queues were not full (model)",
                     label, drive_next - PULSE_WINDOW, drive_next - 1));

    // The pulse falls and rises between a falling and a rising clk edge, so
    // only the synchronizer's asynchronous pins see rst_n low. In test mode
    // it spans the rising edge after the one that takes the offered beat,
    // and no pclk edge.
    pulse_beat = drive_next;
    if (one_edge) begin
      #(clock_period_ns * 0.9);
      rst_n = 1'b0;
      #(clock_period_ns * 0.7);
      rst_n = 1'b1;
    end else begin
      #(clock_period_ns * 0.1);
      rst_n = 1'b0;
      #(clock_period_ns * 0.2);
      rst_n = 1'b1;
    end

    // records up to edge k + 1 belong to the cut segment
    if (one_edge) begin
      @(negedge clk);
      received     = expect_next;
      segment_open = 1'b0;
    end else begin
      wait (!core_hold[1]);
      @(negedge clk);
      received     = expect_next;
      segment_open = 1'b0;
      wait (core_hold[1]);
      @(negedge clk);
    end
    s_axis_tvalid = 1'b0;
    drive_offered = 1'b0;
    drive_enable  = 1'b0;
    $display("%s: %0.1f ns pulse with beat %0d offered (%0d cycles of waiting beats in the %0d before), %0d beats taken after it, %0d of %0d records before the reset",
             label, clock_period_ns * (one_edge ? 0.7 : 0.2), pulse_beat, held, PULSE_WINDOW, drive_next - pulse_beat,
             received, expect_records);
    if (one_edge && drive_next != pulse_beat + 1)
      fail($sformatf("%s: %0d beats taken after the pulse, expected 1", label, drive_next - pulse_beat));
    if (!one_edge && (drive_next == pulse_beat || drive_next > pulse_beat + 2))
      fail($sformatf("%s: %0d beats taken after the pulse, expected 1 or 2", label, drive_next - pulse_beat));
    if (received == 0 || received >= expect_records)
      fail($sformatf("%s: %0d of %0d records before the pulse, so it cut no traffic (model)", label, received,
                     expect_records));

    // reset values once the APB slave sees the core out of reset
    repeat (RESET_SETTLE_PCLKS)
      @(posedge pclk);
    apb_read_check(ADDRESS_CTRL, 32'h0, '1, $sformatf("%s CTRL after the pulse", label));
    apb_read_check(ADDRESS_HASH_MIX, 32'h0, '1, $sformatf("%s HASH_MIX after the pulse", label));
    check_status(1'b1, 1'b0, $sformatf("%s after the pulse", label));
    check_counters($sformatf("%s after the pulse", label));

    run_segment(cut + 1, READY_HIGH, $sformatf("core_reset segment %0d (after the pulse)", cut + 1));
    if (one_edge) begin
      @(negedge clk);
      test_mode = 1'b0;
      repeat (2)
        @(posedge pclk);
    end
  endtask

  // ==========================================================================
  // Table commands cut by a core reset
  // ==========================================================================

  task automatic stage_row(input logic [255:0] row, input int words, input string label);
    for (int word = 0; word < words; word++)
      if (data_mask[word] != '1 || data_shadow[word] !== row[32*word +: 32])
        apb_write_check(ADDRESS_TABLE_DATA + 12'(4 * word), row[32*word +: 32], 1'b0, label);
  endtask

  // staging words as read, which become the shadow
  task automatic read_staged(output logic [255:0] row, input int words, input string label);
    row = '0;
    for (int word = 0; word < words; word++) begin
      logic [31:0] value;
      apb_read(ADDRESS_TABLE_DATA + 12'(4 * word), value, 1'b0, label);
      row[32*word +: 32] = value;
      data_shadow[word]  = value;
      data_mask[word]    = '1;
    end
  endtask

  // One table command with a two-edge core reset falling delay_ns after the
  // end of its setup phase. The transfer ends either way, and the core
  // registers are given time to leave reset before the next access.
  task automatic cut_command(input logic [31:0] command, input int delay_ns, output bit error, input string label);
    logic [31:0] unused;
    bit          aborted;
    fork
      apb_transfer(1'b1, ADDRESS_TABLE_COMMAND, command, unused, error, aborted);
      begin
        @(apb_setup_ended);
        #(real'(delay_ns));
        @(negedge clk);
        #(clock_period_ns * 0.1);
        rst_n = 1'b0;
        #(clock_period_ns * 0.2);
        rst_n = 1'b1;
      end
    join
    if (aborted)
      fail($sformatf("%s: TBL_CMD write %08h cut at %0d ns did not complete", label, command, delay_ns));
    repeat (RESET_SETTLE_PCLKS)
      @(posedge pclk);
  endtask

  // Pattern writes to row CUT_ROW of one bank, cut at every nanosecond of
  // the access. They alternate between the loaded row and its complement, so
  // that a readback tells which of the two the bank holds.
  task automatic cut_pattern_writes(input int bank, input string label);
    int           index;
    int           kept;
    int           written;
    int           completed;
    bit           error;
    logic [255:0] original;
    logic [255:0] current;
    logic [255:0] target;
    logic [255:0] row;

    index = 256 * bank + CUT_ROW;
    if (!pattern_known[index]) begin
      fail($sformatf("%s: pattern row %0d is not loaded (model)", label, index));
      return;
    end
    original = pattern_shadow[index];
    current  = original;

    // cut writes
    kept      = 0;
    written   = 0;
    completed = 0;
    for (int delay = 0; delay < CUT_SWEEP_NS && !stop_request; delay++) begin
      target = current === original ? ~original : original;
      stage_row(target, 8, label);
      cut_command(table_command(1'b1, TABLE_PATTERN, index), delay, error, label);
      pattern_known[index] = 1'b0;
      apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b0, TABLE_PATTERN, index), 1'b0,
                      $sformatf("%s row %0d read after a write cut at %0d ns", label, index, delay));
      read_staged(row, 8, label);
      if (row === target) begin
        current = target;
        if (error)
          written++;
        else
          completed++;
      end else if (row === current && error) begin
        kept++;
      end else begin
        fail($sformatf("%s: row %0d reads %064h after a write of %064h cut at %0d ns (PSLVERR %0d), expected the whole row or the row before, %064h",
                       label, index, row, target, delay, error, current));
        current = row;
      end
      pattern_shadow[index] = current;
      pattern_known[index]  = !$isunknown(current);
    end
    $display("%s: %0d pattern writes cut: %0d kept the row, %0d wrote it with PSLVERR, %0d completed", label,
             CUT_SWEEP_NS, kept, written, completed);
    if (kept == 0 || written == 0)
      fail($sformatf("%s: no cut write both ended with PSLVERR and kept the row, and another wrote it (bench timing)",
                     label));

    // the next commands to the bank complete and read back
    for (int pass = 0; pass < 2; pass++) begin
      target = pass == 0 ? ~original : original;
      stage_row(target, 8, label);
      apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_PATTERN, index), 1'b0,
                      $sformatf("%s row %0d written after the cuts", label, index));
      table_readback(TABLE_PATTERN, index, $sformatf("%s row %0d after the cuts", label, index));
    end
  endtask

  // Pattern reads of row CUT_ROW of one bank, cut at every nanosecond of the
  // access. The staging words hold a marker, so a readback tells whether the
  // read loaded them. A read that ends without PSLVERR has completed, so all
  // eight words must hold the row.
  task automatic cut_pattern_reads(input int bank, input string label);
    int           index;
    int           loaded;
    int           unloaded;
    bit           error;
    logic [255:0] marker;
    logic [255:0] row;

    index    = 256 * bank + CUT_ROW;
    loaded   = 0;
    unloaded = 0;
    for (int delay = 0; delay < CUT_SWEEP_NS && !stop_request; delay++) begin
      for (int word = 0; word < 8; word++)
        marker[32*word +: 32] = {16'hc0de, 8'(delay), 8'(word)};
      stage_row(marker, 8, label);
      cut_command(table_command(1'b0, TABLE_PATTERN, index), delay, error, label);
      read_staged(row, 8, label);
      if (row === pattern_shadow[index])
        loaded++;
      else if (row === marker && error)
        unloaded++;
      else
        fail($sformatf("%s: TBL_DATA holds %064h after a read of row %0d cut at %0d ns (PSLVERR %0d), expected the row %064h or the staged %064h",
                       label, row, index, delay, error, pattern_shadow[index], marker));
    end
    $display("%s: %0d pattern reads cut: %0d loaded TBL_DATA, %0d left it", label, CUT_SWEEP_NS, loaded, unloaded);
    if (unloaded == 0)
      fail($sformatf("%s: no cut read ended with PSLVERR (bench timing)", label));
    table_readback(TABLE_PATTERN, index, $sformatf("%s row %0d read after the cut reads", label, index));
  endtask

  task automatic cut_word_reads(input int kind, input int address, input string label);
    logic [31:0]  value;
    logic [255:0] marker;
    logic [255:0] row;
    bit           error;
    int           loaded;

    value  = kind == TABLE_DISPLACEMENT ? 32'(displacement_shadow[address % 256]) : key_shadow[address];
    loaded = 0;
    for (int delay = 0; delay < CUT_SWEEP_NS && !stop_request; delay++) begin
      marker = 256'({16'hc0de, 8'(kind), 8'(delay)});
      stage_row(marker, 1, label);
      cut_command(table_command(1'b0, kind, address), delay, error, label);
      read_staged(row, 1, label);
      if (row[31:0] === value)
        loaded++;
      else if (row[31:0] !== marker[31:0] || !error)
        fail($sformatf("%s: TBL_DATA0 holds %08h after a read of row %0d cut at %0d ns (PSLVERR %0d), expected %08h or the staged %08h",
                       label, row[31:0], address, delay, error, value, marker[31:0]));
    end
    $display("%s: %0d reads of row %0d cut, %0d loaded TBL_DATA0", label, CUT_SWEEP_NS, address, loaded);
  endtask

  // Displacement and key rows are written with the value they already hold,
  // so the tables stay as loaded whichever way each cut goes.
  task automatic cut_word_commands(input int kind, input int address, input string label);
    logic [255:0] value;
    bit           error;

    value = kind == TABLE_DISPLACEMENT ? 256'(displacement_shadow[address % 256]) : 256'(key_shadow[address]);
    for (int delay = 0; delay < CUT_SWEEP_NS && !stop_request; delay++) begin
      stage_row(value, 1, label);
      cut_command(table_command(1'b1, kind, address), delay, error, label);
      table_readback(kind, address, $sformatf("%s row %0d after a write cut at %0d ns", label, address, delay));
    end
  endtask

  // table commands in every bank cut by two-edge core resets, then the
  // engine checked against its reset values
  task automatic run_table_cuts();
    int key_row;
    int displacement_row;

    for (int bank = 0; bank < 4 && !stop_request; bank++) begin
      cut_pattern_writes(bank, $sformatf("core_reset bank %0d cuts", bank));
      cut_pattern_reads(bank, $sformatf("core_reset bank %0d cuts", bank));
    end

    key_row          = -1;
    displacement_row = -1;
    for (int row = 0; row < 1024 && key_row < 0; row++)
      if (key_known[row] && key_shadow[row][31])
        key_row = row;
    for (int row = 0; row < 256 && displacement_row < 0; row++)
      if (displacement_known[row] && displacement_shadow[row][20])
        displacement_row = row;
    if (key_row < 0 || displacement_row < 0) begin
      fail("core_reset: no valid key or displacement row to cut (model)");
      return;
    end
    cut_word_commands(TABLE_DISPLACEMENT, displacement_row, "core_reset displacement cuts");
    cut_word_commands(TABLE_KEY, key_row, "core_reset key cuts");
    cut_word_reads(TABLE_DISPLACEMENT, displacement_row, "core_reset displacement cuts");
    cut_word_reads(TABLE_KEY, key_row, "core_reset key cuts");

    apb_read_check(ADDRESS_CTRL, 32'h0, '1, "core_reset CTRL after the table cuts");
    apb_read_check(ADDRESS_HASH_MIX, 32'h0, '1, "core_reset HASH_MIX after the table cuts");
    check_status(1'b1, 1'b0, "core_reset after the table cuts");
    check_counters("core_reset after the table cuts");
  endtask

  // test_mode 1 with scan_en 0 bypasses the reset synchronizers, so each
  // reset port acts on its domain at once in both directions
  task automatic run_test_mode();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          waited;

    @(negedge clk);
    test_mode = 1'b1;
    repeat (2)
      @(posedge pclk);
    apb_read_check(ADDRESS_CTRL, {31'b0, enable_shadow}, '1, "test mode CTRL");
    check_status(1'b1, enable_shadow, "test mode");
    apb_write_check(ADDRESS_CTRL, 32'h1, 1'b0, "test mode ENABLE 1");
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1)
      fail("test mode: s_axis_tready stayed low after ENABLE was set");

    // rst_n low
    @(negedge clk);
    rst_n = 1'b0;
    #0.1;
    if (s_axis_tready !== 1'b0)
      fail("test mode: s_axis_tready is still high after rst_n fell");
    apb_transfer(1'b0, ADDRESS_CTRL, 32'h0, value, error, aborted, 1'b1);
    judge_transfer(1'b0, ADDRESS_CTRL, value, error, aborted, 1'b1, "test mode CTRL read with rst_n low");
    apb_read(ADDRESS_STATUS, value, 1'b1, "test mode STATUS read with rst_n low");

    // rst_n high again. The view of the core still passes two pclk flops, so
    // the first access is refused, and the first one after the view rises
    // completes in the core.
    @(negedge clk);
    rst_n = 1'b1;
    apb_transfer(1'b0, ADDRESS_CTRL, 32'h0, value, error, aborted, 1'b1);
    judge_transfer(1'b0, ADDRESS_CTRL, value, error, aborted, 1'b1, "test mode CTRL read as rst_n rises");
    wait (view_up);
    apb_transfer(1'b0, ADDRESS_CTRL, 32'h0, value, error, aborted, 1'b1);
    judge_transfer(1'b0, ADDRESS_CTRL, value, error, aborted, 1'b0, "test mode CTRL read as the view rises");
    if (!aborted && !error)
      judge_value(ADDRESS_CTRL, value, 32'h0, '1, "test mode CTRL read as the view rises");
    check_status(1'b1, 1'b0, "test mode after rst_n");
    check_counters("test mode after rst_n");

    // presetn low, then an access in the first pclk cycle after it rises
    #2.0;
    presetn = 1'b0;
    #0.1;
    if (apb_pready !== 1'b0)
      fail("test mode: apb_pready is still high after presetn fell");
    #25.0;
    presetn = 1'b1;
    apb_transfer(1'b0, ADDRESS_TABLE_DATA, 32'h0, value, error, aborted, 1'b1);
    judge_transfer(1'b0, ADDRESS_TABLE_DATA, value, error, aborted, 1'b0, "test mode TBL_DATA0 read as presetn rises");
    if (!aborted && !error)
      judge_value(ADDRESS_TABLE_DATA, value, 32'h0, '1, "test mode TBL_DATA0 read as presetn rises");
    apb_read_check(ADDRESS_CTRL, 32'h0, '1, "test mode CTRL after presetn");

    // back to functional mode once the synchronizers have settled
    repeat (RESET_SETTLE_PCLKS)
      @(posedge pclk);
    #1.0;
    test_mode = 1'b0;
    repeat (2)
      @(posedge pclk);
    check_status(1'b1, 1'b0, "functional mode after test mode");
    check_counters("functional mode after test mode");
  endtask

  // ==========================================================================
  // Short core resets at a core access
  // ==========================================================================

  // One access whose setup phase starts 1 ns after a pclk edge, with an rst_n
  // pulse start_ns after that edge. The task returns when the access has
  // ended and RESET_SETTLE_PCLKS pclk edges have passed since rst_n rose, so
  // the next access begins after the window in which it may be refused.
  task automatic pulse_at_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 input real start_ns, input real width_ns, output logic [31:0] read_data,
                                 output bit error, output real end_ns, input string label);
    bit  aborted;
    real edge_ns;

    @(posedge pclk);
    edge_ns = $realtime;
    fork
      begin
        #1.0;
        apb_transfer(write, address, write_data, read_data, error, aborted, 1'b1);
        end_ns = $realtime - edge_ns;
      end
      begin
        #(start_ns);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
        repeat (RESET_SETTLE_PCLKS)
          @(posedge pclk);
      end
    join
    if (aborted)
      fail($sformatf("%s: %s of %03h did not complete", label, access_name(write), address));
  endtask

  // A CLEAR whose setup phase holds a short rst_n pulse may end with PSLVERR.
  // A displacement write or a CTRL write after the window must take effect
  // and end on its own answer.
  task automatic clear_cut_in_setup(input real start_ns, input real width_ns, input bit control, input int trial,
                                    output bit error);
    logic [31:0] unused;
    logic [31:0] row;
    real         end_ns;
    string       label;

    label = $sformatf("reset_window CLEAR with a %0.2f ns pulse at %0.2f ns", width_ns, start_ns);
    pulse_at_access(1'b1, ADDRESS_TABLE_COMMAND, 32'h3000_0000, start_ns, width_ns, unused, error, end_ns, label);
    if (error)
      forget_table_command(32'h3000_0000);
    else
      apply_table_command(32'h3000_0000);

    // Each trial writes another row value, so that a row left from an
    // earlier trial cannot pass for this one.
    if (control) begin
      apb_write_check(ADDRESS_CTRL, 32'h1, 1'b0, {label, ", CTRL write of 1"});
      apb_read_check(ADDRESS_CTRL, 32'h1, '1, {label, ", CTRL"});
      apb_write_check(ADDRESS_CTRL, 32'h0, 1'b0, {label, ", CTRL write of 0"});
    end else begin
      row = 32'h0010_0007 | (32'(trial & 8'hff) << 8);
      apb_write_check(ADDRESS_TABLE_DATA, row, 1'b0, {label, ", TBL_DATA0"});
      apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_DISPLACEMENT, 7), 1'b0,
                      {label, ", displacement write"});
      apb_write_check(ADDRESS_TABLE_DATA, 32'hc0de_0007, 1'b0, {label, ", TBL_DATA0 marker"});
      apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b0, TABLE_DISPLACEMENT, 7), 1'b0,
                      {label, ", displacement read"});
      apb_read_check(ADDRESS_TABLE_DATA, row, '1, {label, ", displacement row 7"});
    end
  endtask

  // CLEAR cut in its setup phase, and a HASH_MIX read whose answer the
  // slave captures 4.6 to 5.6 ns after a short pulse
  task automatic run_reset_window();
    // Pulse times are given from a pclk edge. Every edge of rst_n falls
    // between clk edges, so that no outcome depends on the order in which the
    // simulator takes two events of one time step.
    real         starts  [6] = '{3.0, 4.0, 5.5, 6.5, 7.25, 8.0};
    real         widths  [3] = '{0.2, 0.4, 0.6};
    real         befores [6] = '{4.6, 4.8, 5.0, 5.3, 5.45, 5.6};
    real         answer_ns;
    real         end_ns;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          trial;
    int          refused;
    real         edge_ns;

    apb_write_check(ADDRESS_CTRL, 32'h0, 1'b0, "reset_window CTRL write of 0");
    check_status(1'b1, 1'b0, "reset_window");

    // CLEAR cuts
    trial   = 0;
    refused = 0;
    foreach (starts[start])
      foreach (widths[width])
        for (int control = 0; control < 2 && !stop_request; control++) begin
          clear_cut_in_setup(starts[start], widths[width], control[0], trial, error);
          trial++;
          if (error)
            refused++;
        end
    $display("reset_window: %0d CLEARs cut in their setup phase, %0d ended with PSLVERR", trial, refused);

    // The slave captures the answer one pclk edge before the read ends, and a
    // read without a pulse gives that edge.
    apb_write_check(ADDRESS_HASH_MIX, 32'ha5, 1'b0, "reset_window HASH_MIX write");
    @(posedge pclk);
    edge_ns = $realtime;
    #1.0;
    apb_transfer(1'b0, ADDRESS_HASH_MIX, 32'h0, value, error, aborted, 1'b1);
    answer_ns = $realtime - edge_ns;
    judge_transfer(1'b0, ADDRESS_HASH_MIX, value, error, aborted, 1'b0, "reset_window HASH_MIX read");
    if (!aborted && !error)
      judge_value(ADDRESS_HASH_MIX, value, 32'ha5, '1, "reset_window HASH_MIX read");
    $display("reset_window: HASH_MIX read ends %0.1f ns after the pclk edge before its setup phase", answer_ns);

    // The view falls after the edge that ends the read, so the read must
    // end without PSLVERR and with the value before the reset.
    foreach (befores[step]) begin
      string label;

      if (stop_request)
        break;
      label = $sformatf("reset_window HASH_MIX read with a 0.2 ns pulse %0.2f ns before the capture", befores[step]);
      apb_write_check(ADDRESS_HASH_MIX, 32'ha5, 1'b0, {label, ", write"});
      pulse_at_access(1'b0, ADDRESS_HASH_MIX, 32'h0, answer_ns - 10.0 - befores[step], 0.2, value, error, end_ns,
                      label);
      judge_transfer(1'b0, ADDRESS_HASH_MIX, value, error, 1'b0, 1'b0, label);
      if (!error)
        judge_value(ADDRESS_HASH_MIX, value, 32'ha5, '1, label);
      if (end_ns < answer_ns - 0.01 || end_ns > answer_ns + 0.01)
        fail($sformatf("%s: the read ended %0.1f ns after the pclk edge before it, not %0.1f ns (bench timing)", label,
                       end_ns, answer_ns));
    end
    apb_read_check(ADDRESS_HASH_MIX, 32'h0, '1, "reset_window HASH_MIX after the pulses");
    apb_read_check(ADDRESS_CTRL, 32'h0, '1, "reset_window CTRL after the pulses");
  endtask

  // APB reset alone: mid-traffic, cutting a counter read, cutting a table write
  task automatic run_apb_reset();
    logic [31:0]     value;
    logic [31:0]     cut_command;
    bit              error;
    bit              aborted;
    int              cut_line;
    longint unsigned low_bound;

    load_segment(1);
    run_apb_lines(0, apb_lines, 1'b0, "apb_reset apb");
    for (int word = 0; word < 8; word++)
      apb_write_check(ADDRESS_TABLE_DATA + 12'(4 * word), 32'h3c00_0000 + word, 1'b0, "apb_reset TBL_DATA");
    if (stream_beats <= APB_CUT_BEAT + 200)
      fail($sformatf("apb_reset: segment 1 has %0d beats, too few (model)", stream_beats));

    // presetn low for 200 ns while beats flow
    start_stream(1, READY_HIGH);
    wait (drive_next > APB_CUT_BEAT || stop_request);
    @(posedge pclk);
    #2.0;
    presetn            = 1'b0;
    beats_in_apb_reset = 0;
    #200.0;
    presetn   = 1'b1;
    low_bound = bytes_since_clear;
    apb_transfer(1'b0, ADDRESS_COUNT_BYTES, 32'h0, value, error, aborted, 1'b1);
    $display("apb_reset: %0d beats accepted while presetn was low; CNT_BYTES read in the first pclk cycle after: %0d",
             beats_in_apb_reset, value);
    if (beats_in_apb_reset == 0)
      fail("apb_reset: no beat was accepted while presetn alone was low");
    if (aborted || error || value < low_bound[31:0] || value > bytes_since_clear[31:0])
      fail($sformatf("apb_reset: CNT_BYTES read after presetn gave %0d (error %0d), expected %0d to %0d", value,
                     error, low_bound, bytes_since_clear));
    for (int word = 0; word < 8; word++)
      check_table_data(word, "apb_reset after presetn");

    // counter read cut by presetn
    low_bound = packets_since_clear;
    fork
      apb_transfer(1'b0, ADDRESS_COUNT_PACKETS, 32'h0, value, error, aborted);
      begin
        @(apb_access_started);
        #7.0;
        presetn = 1'b0;
        #50.0;
        presetn = 1'b1;
      end
    join
    if (!aborted)
      fail("apb_reset: the counter read was not cut by presetn (bench timing)");
    apb_transfer(1'b0, ADDRESS_COUNT_PACKETS, 32'h0, value, error, aborted, 1'b1);
    if (aborted || error || value < low_bound[31:0] || value > packets_since_clear[31:0])
      fail($sformatf("apb_reset: CNT_PACKETS read after presetn gave %0d (error %0d), expected %0d to %0d", value,
                     error, low_bound, packets_since_clear));
    finish_segment("apb_reset segment 1");
    check_status(1'b1, enable_shadow, "apb_reset segment 1");
    check_counters("apb_reset segment 1");

    // table write cut by presetn completes in the core
    load_segment(2);
    cut_line = command_line(3);
    if (cut_line < 0) begin
      fail("apb_reset: apb2.hex has fewer than 3 table writes (model)");
      return;
    end
    run_apb_lines(0, cut_line, 1'b0, "apb_reset apb2");
    cut_command = apb_memory[cut_line][31:0];
    fork
      apb_transfer(1'b1, ADDRESS_TABLE_COMMAND, cut_command, value, error, aborted);
      begin
        @(apb_access_started);
        #7.0;
        apply_table_command(cut_command);
        presetn = 1'b0;
        #50.0;
        presetn = 1'b1;
      end
    join
    if (!aborted)
      fail("apb_reset: the table write was not cut by presetn (bench timing)");
    apb_transfer(1'b1, ADDRESS_TABLE_COMMAND, table_command(1'b0, int'(cut_command[29:28]), int'(cut_command[9:0])),
                 value, error, aborted, 1'b1);
    if (aborted || error)
      fail("apb_reset: table read in the first pclk cycle after presetn did not complete cleanly");
    else if (cut_command[29:28] == 2'(TABLE_PATTERN))
      for (int word = 0; word < 8; word++)
        check_table_data(word, "apb_reset row written across presetn");
    else
      check_table_data(0, "apb_reset row written across presetn");
    run_apb_lines(0, apb_lines, 1'b0, "apb_reset apb2 again");
    start_stream(2, READY_HIGH);
    finish_segment("apb_reset segment 2");
    check_status(1'b1, enable_shadow, "apb_reset segment 2");
    check_counters("apb_reset segment 2");
  endtask

  // registers, table access rules, readback, CLEAR and counters
  task automatic run_tables();
    logic [31:0] value;
    logic [11:0] unmapped [9];
    logic [11:0] read_only [6];
    int          key_row;
    int          displacement_row;
    int          pattern_row;
    int          patterns_read;
    int          idle_cycles;
    int          accepted_before;
    bit          displacement_loaded [256];
    bit          key_loaded [1024];

    unmapped  = '{12'h014, 12'h018, 12'h01c, 12'h050, 12'h054, 12'h07c, 12'h100, 12'h800, 12'hffc};
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNT_BYTES, ADDRESS_COUNT_PACKETS, ADDRESS_COUNT_HITS,
                  ADDRESS_COUNT_CANDIDATES};

    // identity, reset values, address decoding
    for (int low = 0; low < 4; low++)
      apb_read_check(ADDRESS_ID + 12'(low), ID_VALUE, '1, "tables ID");
    apb_read_check(ADDRESS_CTRL, 32'h0, '1, "tables CTRL after reset");
    apb_read_check(ADDRESS_HASH_MIX, 32'h0, '1, "tables HASH_MIX after reset");
    check_status(1'b1, 1'b0, "tables after reset");
    check_counters("tables after reset");
    apb_read_check(ADDRESS_TABLE_COMMAND, 32'h0, '1, "tables TBL_CMD reads 0");
    foreach (unmapped[entry]) begin
      apb_read(unmapped[entry], value, 1'b1, "tables unmapped read");
      apb_write_check(unmapped[entry], 32'hffff_ffff, 1'b1, "tables unmapped write");
    end
    foreach (read_only[entry])
      apb_write_check(read_only[entry], 32'hffff_ffff, 1'b1, "tables read-only write");
    apb_read_check(ADDRESS_ID, ID_VALUE, '1, "tables ID after writes");
    apb_read_check(ADDRESS_CTRL, 32'h0, '1, "tables CTRL after writes");
    check_status(1'b1, 1'b0, "tables after writes");
    check_counters("tables after writes");

    // staging words
    for (int word = 0; word < 8; word++)
      apb_write_check(ADDRESS_TABLE_DATA + 12'(4 * word), 32'h9e37_79b9 * (word + 1), 1'b0, "tables TBL_DATA");
    for (int word = 0; word < 8; word++)
      check_table_data(word, "tables staging");
    apb_write_check(ADDRESS_TABLE_DATA + 12'h3, 32'h0bad_cafe, 1'b0, "tables TBL_DATA0 with paddr[1:0] 3");
    apb_read_check(ADDRESS_TABLE_DATA + 12'h2, 32'h0bad_cafe, '1, "tables TBL_DATA0 with paddr[1:0] 2");
    check_table_data(1, "tables staging after a low-address write");

    // load, ending with ENABLE 1
    load_segment(1);
    run_apb_lines(0, apb_lines, 1'b0, "tables apb");
    key_row          = -1;
    displacement_row = -1;
    pattern_row      = -1;
    for (int row = 0; row < 1024 && key_row < 0; row++)
      if (key_known[row] && key_shadow[row][31])
        key_row = row;
    for (int row = 0; row < 256 && displacement_row < 0; row++)
      if (displacement_known[row] && displacement_shadow[row][20])
        displacement_row = row;
    for (int row = 0; row < 1024 && pattern_row < 0; row++)
      if (pattern_known[row])
        pattern_row = row;
    if (key_row < 0 || displacement_row < 0 || pattern_row < 0) begin
      fail("tables: the load holds no valid key, displacement or pattern row (model)");
      return;
    end

    // commands while ENABLE is 1 end with PSLVERR and change nothing
    apb_write_check(ADDRESS_TABLE_DATA, ~key_shadow[key_row], 1'b0, "tables stage");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_KEY, key_row), 1'b1, "tables key write while enabled");
    apb_write_check(ADDRESS_TABLE_DATA, {11'h0, ~displacement_shadow[displacement_row]}, 1'b0, "tables stage");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_DISPLACEMENT, displacement_row), 1'b1,
                    "tables displacement write while enabled");
    for (int word = 0; word < 8; word++)
      apb_write_check(ADDRESS_TABLE_DATA + 12'(4 * word), ~pattern_shadow[pattern_row][32*word +: 32], 1'b0,
                      "tables stage");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_PATTERN, pattern_row), 1'b1,
                    "tables pattern write while enabled");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b0, TABLE_KEY, key_row), 1'b1, "tables key read while enabled");
    for (int word = 0; word < 8; word++)
      check_table_data(word, "tables staging after a refused read");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_CLEAR, 0), 1'b1, "tables CLEAR while enabled");
    apb_write_check(ADDRESS_HASH_MIX, {24'h0, ~hash_mix_shadow}, 1'b1, "tables HASH_MIX write while enabled");
    apb_read_check(ADDRESS_HASH_MIX, {24'h0, hash_mix_shadow}, '1, "tables HASH_MIX after a refused write");
    start_stream(1, READY_HIGH);
    finish_segment("tables segment 1");
    check_status(1'b1, 1'b1, "tables segment 1");
    check_counters("tables segment 1");

    // CLEAR_COUNTERS keeps ENABLE and reads 0
    apb_write_check(ADDRESS_CTRL, 32'h3, 1'b0, "tables CLEAR_COUNTERS");
    apb_read_check(ADDRESS_CTRL, 32'h1, '1, "tables CTRL after CLEAR_COUNTERS");
    check_counters("tables after CLEAR_COUNTERS");

    // commands while the pipeline is busy with ENABLE 0
    ready_manual  = 1'b0;
    watchdog_hold = 1'b1;
    start_stream(1, READY_MANUAL);
    idle_cycles = 0;
    while (idle_cycles < 100 && drive_next < stream_beats) begin
      accepted_before = drive_next;
      @(negedge clk);
      idle_cycles = drive_next == accepted_before ? idle_cycles + 1 : 0;
    end
    apb_write_check(ADDRESS_CTRL, 32'h0, 1'b0, "tables ENABLE 0 while busy");
    if (expect_next >= expect_records)
      fail("tables: no record is held while m_axis_tready is low (model)");
    check_status(1'b0, 1'b0, "tables busy");
    apb_write_check(ADDRESS_TABLE_DATA, ~key_shadow[key_row], 1'b0, "tables stage");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_KEY, key_row), 1'b1, "tables key write while busy");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_CLEAR, 0), 1'b1, "tables CLEAR while busy");
    apb_write_check(ADDRESS_HASH_MIX, {24'h0, ~hash_mix_shadow}, 1'b1, "tables HASH_MIX write while busy");
    apb_write_check(ADDRESS_CTRL, 32'h1, 1'b0, "tables ENABLE 1 again");
    @(negedge clk);
    ready_manual  = 1'b1;
    watchdog_hold = 1'b0;
    finish_segment("tables segment 1 held");
    check_status(1'b1, 1'b1, "tables segment 1 held");
    check_counters("tables segment 1 held");

    // readback of every displacement and key row and of loaded pattern rows
    apb_write_check(ADDRESS_CTRL, 32'h0, 1'b0, "tables ENABLE 0");
    check_status(1'b1, 1'b0, "tables disabled");
    for (int row = 0; row < 256; row++)
      if (displacement_known[row])
        table_readback(TABLE_DISPLACEMENT, row, $sformatf("tables displacement row %0d", row));
    for (int row = 0; row < 1024; row++)
      if (key_known[row])
        table_readback(TABLE_KEY, row, $sformatf("tables key row %0d", row));
    patterns_read = 0;
    for (int row = 0; row < 1024 && patterns_read < 64; row++)
      if (pattern_known[row]) begin
        table_readback(TABLE_PATTERN, row, $sformatf("tables pattern row %0d", row));
        patterns_read++;
      end

    // HASH_MIX holds bits 7:0 only
    apb_read_check(ADDRESS_HASH_MIX, {24'h0, hash_mix_shadow}, '1, "tables HASH_MIX after refused writes");
    apb_write_check(ADDRESS_HASH_MIX, 32'hffff_ffe4, 1'b0, "tables HASH_MIX write while idle");
    apb_read_check(ADDRESS_HASH_MIX, 32'h0000_00e4, '1, "tables HASH_MIX upper bits");

    // displacement address bits 9:8 and DATA0 bits 31:21 are ignored
    table_readback(TABLE_DISPLACEMENT, displacement_row + 'h300, "tables displacement row, address bits 9:8 set");
    apb_write_check(ADDRESS_TABLE_DATA, {11'h7ff, displacement_shadow[displacement_row]}, 1'b0, "tables stage");
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_DISPLACEMENT, displacement_row), 1'b0,
                    "tables displacement write with DATA0 bits 31:21 set");
    table_readback(TABLE_DISPLACEMENT, displacement_row, "tables displacement row written with bits 31:21 set");

    // CLEAR zeroes displacement and key rows, pattern rows stay; the rows
    // that held data before are the ones that show it
    for (int row = 0; row < 256; row++)
      displacement_loaded[row] = displacement_shadow[row] != 0;
    for (int row = 0; row < 1024; row++)
      key_loaded[row] = key_shadow[row] != 0;
    apb_write_check(ADDRESS_TABLE_COMMAND, table_command(1'b1, TABLE_CLEAR, 0), 1'b0, "tables CLEAR");
    for (int row = 0; row < 256; row++)
      if (displacement_loaded[row] || row % 16 == 0)
        table_readback(TABLE_DISPLACEMENT, row, $sformatf("tables displacement row %0d after CLEAR", row));
    for (int row = 0; row < 1024; row++)
      if (key_loaded[row] || row % 64 == 0)
        table_readback(TABLE_KEY, row, $sformatf("tables key row %0d after CLEAR", row));
    patterns_read = 0;
    for (int row = 0; row < 1024 && patterns_read < 64; row++)
      if (pattern_known[row]) begin
        table_readback(TABLE_PATTERN, row, $sformatf("tables pattern row %0d after CLEAR", row));
        patterns_read++;
      end

    // traffic on cleared tables finds nothing
    apb_write_check(ADDRESS_CTRL, 32'h1, 1'b0, "tables ENABLE 1 after CLEAR");
    run_segment(2, READY_HIGH, "tables segment 2 (cleared)");

    // reload without pattern rows: the kept pattern banks still match
    load_segment(1);
    run_apb_lines(0, apb_lines, 1'b1, "tables apb without patterns");
    start_stream(1, READY_HIGH);
    finish_segment("tables segment 1 after reload");
    check_status(1'b1, 1'b1, "tables segment 1 after reload");
    check_counters("tables segment 1 after reload");

    // slot-mix set, loadable only with a nonzero SLOT_MIX
    run_segment(3, READY_HIGH, "tables segment 3 (slot-mix set)");
    $display("tables segment 3: HASH_MIX %02h", hash_mix_shadow);
    if (hash_mix_shadow == 0)
      fail("tables: the slot-mix set was loaded with HASH_MIX 0 (model)");
    apb_read_check(ADDRESS_HASH_MIX, {24'h0, hash_mix_shadow}, '1, "tables HASH_MIX of the slot-mix set");
  endtask

  // The ports are not judged in shift, so after the traffic the run fails
  // only on an assertion of the RTL.
  task automatic run_shift();
    run_segment(1, READY_HIGH, "shift segment 1");

    // both clocks at 100 MHz, then test_mode and scan_en
    @(negedge clk);
    checks_armed    = 1'b0;
    clock_period_ns = SHIFT_PERIOD_NS;
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    $display("shift: test_mode and scan_en 1 at %0.3f ns, clk period %0.1f ns", $realtime, clock_period_ns);
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = 30'($urandom);
    end
    $display("shift: %0d clk cycles of %0.1f ns with test_mode and scan_en 1", SHIFT_CYCLES, clock_period_ns);
  endtask

  // Every pattern of the bank_load case gives one candidate a beat, so the
  // load of a bank is the number of pattern rows written into it.
  function automatic void bank_loads(output int loads [4]);
    loads = '{default: 0};
    for (int line = 0; line < apb_lines; line++) begin
      logic [43:0] word;
      word = apb_memory[line];
      if ({word[43:34], 2'b00} == ADDRESS_TABLE_COMMAND && word[31] && word[29:28] == 2'(TABLE_PATTERN))
        loads[word[9:8]]++;
    end
  endfunction

  // Clears the segment's longest hit once every record before the given beat
  // has been taken, so that it covers the later beats only.
  task automatic restart_hit_latency(input int segment, input int beat);
    int record;
    wait ((segment_open && segment_number == segment) || stop_request);
    record = 0;
    while (record < expect_records && expect_memory[record][31:0] < 32'(2 * beat))
      record++;
    wait (expect_next >= record || stop_request);
    segment_hit_latency = -1;
  endtask

  task automatic run_bank_load();
    for (int segment = 1; segment <= BANK_LOAD_SEGMENTS; segment++) begin
      int     loads [4];
      int     largest;
      int     needed;
      int     beats;
      longint start;
      string  label;

      label = $sformatf("bank_load segment %0d", segment);
      fork
        run_segment(segment, READY_HIGH, label);
        if (segment == BANK_LOAD_QUIET)
          restart_hit_latency(segment, BANK_LOAD_SETTLED);
      join
      if (segment == BANK_LOAD_QUIET) begin
        $display("%s: longest hit %0d cycles from beat %0d", label, segment_hit_latency, BANK_LOAD_SETTLED);
        if (segment_hit_latency < 0)
          fail($sformatf("%s: no hit from beat %0d (model)", label, BANK_LOAD_SETTLED));
        else if (segment_hit_latency > HIT_LATENCY_LIMIT)
          fail($sformatf("%s: a hit from beat %0d took %0d cycles, above %0d", label, BANK_LOAD_SETTLED,
                         segment_hit_latency, HIT_LATENCY_LIMIT));
      end
      bank_loads(loads);
      largest = 0;
      foreach (loads[bank])
        if (loads[bank] > largest)
          largest = loads[bank];
      if (largest == 0 || stream_beats <= BANK_LOAD_WARM_UP) begin
        fail($sformatf("%s: %0d pattern rows and %0d beats leave nothing to measure (model)", label, largest,
                       stream_beats));
        continue;
      end

      // beats accepted in the window
      start = accept_cycle[BANK_LOAD_WARM_UP];
      if (accept_cycle[stream_beats - 1] < start + BANK_LOAD_CYCLES)
        fail($sformatf("%s: the stream ends %0d cycles into the window of %0d (model)", label,
                       accept_cycle[stream_beats - 1] - start, BANK_LOAD_CYCLES));
      beats = 0;
      while (BANK_LOAD_WARM_UP + beats < stream_beats
             && accept_cycle[BANK_LOAD_WARM_UP + beats] < start + BANK_LOAD_CYCLES)
        beats++;
      needed = BANK_LOAD_CYCLES / largest - BANK_LOAD_SLACK;
      $display("%s: bank loads %0d %0d %0d %0d, %0d beats in %0d cycles from beat %0d, %0.4f beats a cycle, %0.4f expected",
               label, loads[0], loads[1], loads[2], loads[3], beats, BANK_LOAD_CYCLES, BANK_LOAD_WARM_UP,
               real'(beats) / real'(BANK_LOAD_CYCLES), 1.0 / real'(largest));
      if (beats < needed)
        fail($sformatf("%s: %0d beats in %0d cycles, below %0d for one beat every %0d cycles", label, beats,
                       BANK_LOAD_CYCLES, needed, largest));
    end
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d beats accepted, %0d records taken, %0d matched, %0d APB transfers (%0d with PSLVERR)",
             test_name, beats_accepted, records_taken, records_matched, apb_transfers, apb_errors);
    $display("run %s: pass-through checked in %0d cycles (sideband in %0d), longest hit %0d cycles",
             test_name, pass_checked, pass_side_checked, max_hit_latency);
    if (segment_open && (drive_next < stream_beats || expect_next < expect_records))
      fail($sformatf("run ended inside segment %0d: %0d of %0d beats, %0d of %0d records", segment_number,
                     drive_next, stream_beats, expect_next, expect_records));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  initial begin : sequence_of_run
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case_folder = {"tests/cases/", test_name, "/"};
    $display("run %s: clk period %0.3f ns, pclk period 10 ns, cases from %s", test_name, clock_period_ns, case_folder);
    reset_both();
    apb_read_check(ADDRESS_ID, ID_VALUE, '1, "ID");
    case (test_name)
      "workload":   run_workload();
      "floor":      run_floor();
      "latency":    run_latency();
      "rate": begin
        run_rate();
        case_folder = "tests/cases/bank_load/";
        run_bank_load();
      end
      "order":      run_order();
      "age":        run_age();
      "stall":      run_stall();
      "packets":    run_packets();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "tables": begin
        run_tables();
        case_folder = "tests/cases/shift/";
        run_shift();
      end
      "random":     run_random();
      "reset_window": run_reset_window();
      "shift":      run_shift();
      "bank_load":  run_bank_load();
      default:      fail($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

  // stop on too many failures or a watchdog
  initial begin : stop_on_request
    wait (stop_request);
    #1.0;
    finish_run();
  end

  // run time limit
  initial begin : run_time_limit
    #(RUN_TIME_LIMIT_NS);
    fail($sformatf("watchdog: run time limit of %0.0f ns reached", RUN_TIME_LIMIT_NS));
    finish_run();
  end

endmodule
