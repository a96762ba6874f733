// =============================================================================
// fsc_regs_core.sv : core registers and acknowledge side of the handshake
// =============================================================================

module fsc_regs_core
  import fsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // handshake: word address bits 5:2 of a core register (0x010 to 0x02C)
  input  logic                  req_toggle,
  input  logic [5:2]            req_addr,
  // upper data bits unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [REG_DATA_W-1:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  req_write,
  output logic                  ack_toggle,
  output logic                  ack_error,
  output logic [REG_DATA_W-1:0] ack_rdata,

  // configuration
  input  logic                  frame_begin,
  output logic                  rate_en,
  output logic [BUDGET_W-1:0]   budget,
  output logic [Q_W-1:0]        q_init,
  output logic [SLOT_W-1:0]     post_frames,
  output logic                  cmd_readout,
  output logic                  cmd_release,

  // status
  input  logic                  frozen,
  input  logic                  trig_pending,
  input  logic                  trig_valid,
  input  logic [FRAME_NO_W-1:0] trig_frame_no,
  input  logic [SLOT_W:0]       held_count,
  input  logic [FRAME_NO_W-1:0] frames_done,
  input  logic [FRAME_NO_W-1:0] frames_aborted,
  input  logic                  frame_aborted,
  input  logic                  ro_busy,
  input  logic                  ro_done
);

  // ===========================================================================
  // Handshake
  // ===========================================================================
  // Neither the synchronizer nor the acknowledge is cleared by a reset. The
  // acknowledge follows every request, and a request that meets the core's
  // reset is answered with an error and read data 0, so an answer never
  // comes from a reset alone.
  logic req_sync;
  logic ack_q;
  logic pending;
  logic access;

  fsc_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign pending = (req_sync != ack_q);
  assign access  = pending & rst_n;

  always_ff @(posedge clk) begin
    ack_q <= req_sync;
  end

  assign ack_toggle = ack_q;

  // ===========================================================================
  // Decode
  // ===========================================================================
  logic [5:2]            word;
  logic                  write;
  logic                  write_ctrl;
  logic                  write_budget;
  logic                  write_qinit;
  logic                  write_post;
  logic                  write_cmd;
  logic                  write_status;

  assign word         = req_addr;
  assign write        = access & req_write;
  assign write_ctrl   = write & (word == REG_CTRL[5:2]);
  assign write_budget = write & (word == REG_BUDGET[5:2]);
  assign write_qinit  = write & (word == REG_QINIT[5:2]);
  assign write_post   = write & (word == REG_POST[5:2]);
  assign write_cmd    = write & (word == REG_CMD[5:2]);
  assign write_status = write & (word == REG_STATUS[5:2]);

  // ===========================================================================
  // Configuration
  // ===========================================================================
  // CTRL, BUDGET and QINIT are written here and copied to the coder at the
  // next frame header. POST is sampled by the allocator at a trigger.
  logic                rate_en_q;
  logic [BUDGET_W-1:0] budget_q;
  logic [Q_W-1:0]      q_init_q;
  logic [SLOT_W-1:0]   post_q;
  logic                rate_en_active_q;
  logic [BUDGET_W-1:0] budget_active_q;
  logic [Q_W-1:0]      q_init_active_q;

  // Register groups that load on an enable are clocked through a gate of
  // their own. A group with a synchronous reset takes the reset into its
  // gate's enable, so that the reset reaches it while the load is idle.
  logic budget_en;
  logic budget_clk;
  logic active_en;
  logic active_clk;

  assign budget_en = ~rst_n | write_budget;
  assign active_en = ~rst_n | frame_begin;

  fsc_clock_gate u_clock_gate_budget (
    .clk         (clk),
    .enable      (budget_en),
    .test_enable (scan_en),
    .gclk        (budget_clk)
  );

  fsc_clock_gate u_clock_gate_active (
    .clk         (clk),
    .enable      (active_en),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_en_q <= 1'b0;
      q_init_q  <= '0;
      post_q    <= POST_RESET;
    end else begin
      if (write_ctrl) begin
        rate_en_q <= req_wdata[0];
      end
      if (write_qinit) begin
        q_init_q  <= req_wdata[Q_W-1:0];
      end
      if (write_post) begin
        post_q    <= req_wdata[SLOT_W-1:0];
      end
    end
  end

  always_ff @(posedge budget_clk) begin
    if (!rst_n) begin
      budget_q <= BUDGET_RESET;
    end else begin
      budget_q <= req_wdata[BUDGET_W-1:0];
    end
  end

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      rate_en_active_q <= 1'b0;
      budget_active_q  <= BUDGET_RESET;
      q_init_active_q  <= '0;
    end else begin
      rate_en_active_q <= rate_en_q;
      budget_active_q  <= budget_q;
      q_init_active_q  <= q_init_q;
    end
  end

  assign rate_en     = rate_en_active_q;
  assign budget      = budget_active_q;
  assign q_init      = q_init_active_q;
  assign post_frames = post_q;

  // ===========================================================================
  // Commands
  // ===========================================================================
  logic cmd_both;
  logic readout_ok;
  logic release_ok;
  logic cmd_fault;
  logic readout_q;
  logic release_q;
  logic cmd_error_q;

  assign cmd_both   = req_wdata[0] & req_wdata[1];
  assign readout_ok = req_wdata[0] & ~req_wdata[1] & frozen & ~ro_busy;
  assign release_ok = req_wdata[1] & ~req_wdata[0] & ~ro_busy;
  assign cmd_fault  = write_cmd & (cmd_both | (req_wdata[0] & ~readout_ok) | (req_wdata[1] & ~release_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_q   <= 1'b0;
      release_q   <= 1'b0;
      cmd_error_q <= 1'b0;
    end else begin
      readout_q   <= write_cmd & readout_ok;
      release_q   <= write_cmd & release_ok;
      if (cmd_fault) begin
        cmd_error_q <= 1'b1;
      end else if (write_status && req_wdata[4]) begin
        cmd_error_q <= 1'b0;
      end
    end
  end

  // STATUS.ABORTED. Set by the event that counts an aborted frame in
  // FRAMES 31:16, so aborts while frozen leave it as it is; cleared by a
  // write of 1 to STATUS bit 5 or by the core reset. A set in the cycle in
  // which the clear takes effect wins, so no abort is lost (specification,
  // register map).
  logic aborted_flag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted_flag_q <= 1'b0;
    end else if (frame_aborted) begin
      aborted_flag_q <= 1'b1;
    end else if (write_status && req_wdata[5]) begin
      aborted_flag_q <= 1'b0;
    end
  end

  assign cmd_readout = readout_q;
  assign cmd_release = release_q;

  // ===========================================================================
  // Read data
  // ===========================================================================
  logic [REG_DATA_W-1:0] rdata;
  logic [REG_DATA_W-1:0] ack_rdata_q;

  always_comb begin
    rdata = '0;
    case (word)
      REG_CTRL[5:2]: begin
        rdata[0] = rate_en_q;
      end
      REG_BUDGET[5:2]: begin
        rdata[BUDGET_W-1:0] = budget_q;
      end
      REG_QINIT[5:2]: begin
        rdata[Q_W-1:0] = q_init_q;
      end
      REG_POST[5:2]: begin
        rdata[SLOT_W-1:0] = post_q;
      end
      REG_STATUS[5:2]: begin
        rdata[0]             = frozen;
        rdata[1]             = trig_pending;
        rdata[2]             = ro_busy;
        rdata[3]             = ro_done;
        rdata[4]             = cmd_error_q;
        rdata[5]             = aborted_flag_q;
        rdata[8 +: SLOT_W+1] = held_count;
      end
      REG_TRIGGER[5:2]: begin
        rdata[FRAME_NO_W-1:0] = trig_frame_no;
        rdata[FRAME_NO_W]     = trig_valid;
      end
      REG_FRAMES[5:2]: begin
        rdata[FRAME_NO_W-1:0]           = frames_done;
        rdata[FRAME_NO_W +: FRAME_NO_W] = frames_aborted;
      end
      default: begin
        rdata = '0;
      end
    endcase
  end

  // held for the APB side until the next request
  logic ack_rdata_clk;
  logic ack_error_q;

  fsc_clock_gate u_clock_gate_ack_rdata (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gclk        (ack_rdata_clk)
  );

  always_ff @(posedge ack_rdata_clk) begin
    ack_error_q <= ~rst_n;
    ack_rdata_q <= rst_n ? rdata : '0;
  end

  assign ack_error = ack_error_q;
  assign ack_rdata = ack_rdata_q;

endmodule
