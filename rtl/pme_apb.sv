// ============================================================================
// pme_apb.sv : APB slave, local registers and core request
// ============================================================================

module pme_apb (
  input  logic           pclk,
  input  logic           reset_n,
  input  logic           scan_en,

  // APB
  input  logic [11:0]    apb_paddr,
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  input  logic [31:0]    apb_pwdata,
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // request to the core registers, held stable while request is high
  output logic           request,
  output logic [4:0]     request_word,
  output logic           request_write,
  output logic [31:0]    request_data,
  output logic [255:0]   table_data,

  // response, stable while acknowledge is high
  input  logic           acknowledge,
  input  logic           response_error,
  input  logic [255:0]   response_data,

  // core ready level, cleared by the core reset, and its pclk view, which
  // the core reads back
  input  logic           core_ready,
  output logic           core_ready_sync
);

  import pme_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h504d4501;

  // ---- decode --------------------------------------------------------------
  logic [9:0] word;
  logic       select_id;
  logic       select_control;
  logic       select_status;
  logic       select_command;
  logic       select_mix;
  logic       select_data;
  logic       select_counter;
  logic       core_access;
  logic       local_error;
  logic       access_phase;

  assign word           = apb_paddr[11:2];
  assign select_id      = (word == 10'h000);
  assign select_control = (word == 10'h001);
  assign select_status  = (word == 10'h002);
  assign select_command = (word == 10'h003);
  assign select_mix     = (word == 10'h004);
  assign select_data    = (word[9:3] == 7'h01);
  assign select_counter = (word[9:2] == 8'h04);

  assign core_access = apb_psel & (select_control
                                 | select_mix
                                 | (select_status & !apb_pwrite)
                                 | (select_command & apb_pwrite)
                                 | (select_counter & !apb_pwrite));

  // unmapped offsets and writes to read-only registers
  assign local_error = !(select_id | select_control | select_status | select_command | select_mix | select_data
                         | select_counter)
                     | (apb_pwrite & (select_id | select_status | select_counter));

  assign access_phase = apb_psel & apb_penable;

  // ---- handshake -----------------------------------------------------------
  // request and acknowledge follow a four-phase protocol. The slave sees the
  // core reset only through core_ready: the core clears it in reset and sets
  // it again only after reading back that this side has seen it low, with the
  // request low. While core_ready_sync is low the slave drops the request and
  // ends core accesses with PSLVERR, so every core reset ends the access that
  // the core may have taken before it, and the core takes no request raised
  // before this side saw the reset. request is not cleared by the APB reset,
  // so a command passed to the core before an APB reset still runs to its end
  // and the handshake returns to idle.
  logic acknowledge_sync;
  logic request_live;
  logic response_ready;
  logic response_failed;
  logic [31:0] read_value;
  logic start;
  logic finish;
  logic accept;
  logic complete;

  pme_sync acknowledge_synchronizer (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  pme_sync core_ready_synchronizer (
    .clk      (pclk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  assign start    = reset_n & core_access & core_ready_sync & !request & !request_live & !response_ready & !acknowledge_sync;
  assign finish   = request & acknowledge_sync;
  assign accept   = finish & request_live & core_ready_sync;
  assign complete = access_phase & apb_pready;

  always_ff @(posedge pclk) begin
    if (!core_ready_sync)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (finish)
      request <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n || !core_ready_sync) begin
      request_live    <= 1'b0;
      response_ready  <= 1'b0;
      response_failed <= 1'b0;
    end else begin
      if (start)
        request_live <= 1'b1;
      else if (finish)
        request_live <= 1'b0;

      if (accept) begin
        response_ready  <= 1'b1;
        response_failed <= response_error;
      end else if (complete) begin
        response_ready  <= 1'b0;
      end
    end
  end

  // request fields
  logic request_clk;

  pme_clock_gate request_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_word  <= word[4:0];
    request_write <= apb_pwrite;
    request_data  <= apb_pwdata;
  end

  // register read result
  logic read_clk;

  pme_clock_gate read_gate (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= response_data[31:0];
  end

  // ---- table staging registers ---------------------------------------------
  // A table read loads DATA0 (displacement, key) or DATA0..7 (pattern).
  logic table_read_done;
  logic pattern_read_done;

  assign table_read_done   = accept & !response_error & (request_word == 5'h03)
                           & !request_data[31] & (request_data[29:28] != TABLE_CLEAR);
  assign pattern_read_done = table_read_done & (request_data[29:28] == TABLE_PATTERN);

  for (genvar i = 0; i < 8; i++) begin : gen_data
    logic data_write;
    logic data_load;
    logic data_clk;
    logic [31:0] stored;

    assign data_write = access_phase & apb_pwrite & select_data & (word[2:0] == 3'(i));

    if (i == 0) begin : gen_low
      assign data_load = table_read_done;
    end else begin : gen_high
      assign data_load = pattern_read_done;
    end

    pme_clock_gate data_gate (
      .clk         (pclk),
      .enable      (data_write | data_load | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!reset_n)
        stored <= '0;
      else if (data_load)
        stored <= response_data[32*i+31:32*i];
      else
        stored <= apb_pwdata;
    end

    assign table_data[32*i+31:32*i] = stored;
  end

  // ---- APB response --------------------------------------------------------
  assign apb_pready = reset_n & (!core_access | !core_ready_sync | response_ready);

  assign apb_pslverr = access_phase & (local_error | (core_access & (!core_ready_sync | (response_ready & response_failed))));

  always_comb begin
    apb_prdata = '0;
    if (select_id)
      apb_prdata = ID_VALUE;
    else if (select_data)
      apb_prdata = table_data[32*word[2:0] +: 32];
    else if (core_access)
      apb_prdata = read_value;
  end

  // ---- checks --------------------------------------------------------------
  // acknowledge_sync at an edge is the acknowledge two edges earlier, when the
  // core held its answer, so the response captured at that edge must still be
  // the one sampled then. Shift opens every clock gate, so the check holds
  // only in functional mode.
  logic [1:0][256:0] response_previous;

  always_ff @(posedge pclk) begin
    response_previous <= {response_previous[0], {response_error, response_data}};
  end

  always_ff @(posedge pclk) begin
    if (acknowledge_sync && !scan_en)
      assert ({response_error, response_data} == response_previous[1]);
  end

endmodule
