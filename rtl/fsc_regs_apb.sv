// =============================================================================
// fsc_regs_apb.sv : APB slave and request side of the register handshake
// =============================================================================

module fsc_regs_apb
  import fsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // APB
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [REG_ADDR_W-1:0] apb_paddr,
  input  logic [REG_DATA_W-1:0] apb_pwdata,
  output logic [REG_DATA_W-1:0] apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // handshake: the core registers lie at 0x010 to 0x02C, so address bits
  // 5:2 name them and the request carries only those
  output logic                  req_toggle,
  output logic [5:2]            req_addr,
  output logic [REG_DATA_W-1:0] req_wdata,
  output logic                  req_write,
  input  logic                  ack_toggle,
  input  logic                  ack_error,
  input  logic [REG_DATA_W-1:0] ack_rdata
);

  localparam logic [REG_DATA_W-1:0] PARAM_VALUE = {
    8'd0,
    12'(RING_WORDS),
    8'(FRAME_SLOTS),
    4'(LANES)
  };

  // ===========================================================================
  // Port registers
  // ===========================================================================
  logic                  psel_q;
  logic                  penable_q;
  logic                  pwrite_q;
  logic [REG_ADDR_W-1:0] paddr_q;
  logic [REG_DATA_W-1:0] pwdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // ===========================================================================
  // Decode
  // ===========================================================================
  // The registered setup phase is seen in the first access cycle, so a
  // local register answers in the second.
  logic                  setup;
  logic [REG_ADDR_W-3:0] word;
  logic                  is_id;
  logic                  is_param;
  logic                  is_core;
  logic [REG_DATA_W-1:0] local_rdata;

  assign setup    = psel_q & ~penable_q;
  assign word     = paddr_q[REG_ADDR_W-1:2];
  assign is_id    = (word == REG_ID[REG_ADDR_W-1:2]);
  assign is_param = (word == REG_PARAM[REG_ADDR_W-1:2]);
  assign is_core  = (word >= REG_CTRL[REG_ADDR_W-1:2]) & (word <= REG_FRAMES[REG_ADDR_W-1:2]);

  always_comb begin
    local_rdata = '0;
    if (is_id) begin
      local_rdata = ID_VALUE;
    end else if (is_param) begin
      local_rdata = PARAM_VALUE;
    end
  end

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // The toggle and the acknowledge synchronizer keep their state through
  // apb_rst_n, because the core learns of no APB reset and would take a
  // cleared toggle for a request. The core's reset clears them here, and the
  // core, still in reset when the cleared toggle arrives, answers it with an
  // error.
  logic                  ack_sync;
  logic                  link_rst_n;
  logic                  idle;
  logic                  waiting_q;
  logic                  req_toggle_q;
  logic [5:2]            req_addr_q;
  logic [REG_DATA_W-1:0] req_wdata_q;
  logic                  req_write_q;
  logic                  send;

  assign link_rst_n = core_rst_n;

  fsc_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign idle = (ack_sync == req_toggle_q);

  // A transfer that an APB reset abandoned may still be in flight, and a
  // new request waits for its acknowledge.
  assign send = setup & is_core & core_rst_n & idle;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      req_toggle_q <= 1'b0;
    end else if (send) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // Held until the acknowledge has arrived, and clocked through a gate
  // that opens only when a request is sent.
  logic request_clk;

  fsc_clock_gate u_clock_gate_request (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_addr_q  <= paddr_q[5:2];
    req_wdata_q <= pwdata_q;
    req_write_q <= pwrite_q;
  end

  assign req_toggle = req_toggle_q;
  assign req_addr   = req_addr_q;
  assign req_wdata  = req_wdata_q;
  assign req_write  = req_write_q;

  // ===========================================================================
  // Response
  // ===========================================================================
  // A transfer in flight ends only with the core's answer, which carries an
  // error when the request met the core's reset, so the order in which that
  // answer and the reset copy arrive does not matter.
  logic                  pready_q;
  logic                  pslverr_q;
  logic [REG_DATA_W-1:0] prdata_q;
  logic                  reply_local;
  logic                  reply_error;
  logic                  reply_ack;

  assign reply_local = setup & ~is_core;
  assign reply_error = setup & is_core & ~(core_rst_n & idle);
  assign reply_ack   = waiting_q & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      waiting_q <= send | (waiting_q & ~reply_error & ~reply_ack);
      pready_q  <= reply_local | reply_error | reply_ack;
      pslverr_q <= (reply_local & ~is_id & ~is_param) | reply_error | (reply_ack & ack_error);
    end
  end

  // read data, clocked through a gate that opens with each reply
  logic prdata_en;
  logic prdata_clk;

  assign prdata_en = reply_local | reply_error | reply_ack;

  fsc_clock_gate u_clock_gate_prdata (
    .clk         (clk),
    .enable      (prdata_en),
    .test_enable (scan_en),
    .gclk        (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (reply_local) begin
      prdata_q <= local_rdata;
    end else if (reply_error) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= ack_rdata;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

endmodule
