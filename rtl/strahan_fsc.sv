// =============================================================================
// strahan_fsc.sv : compressing frame-store slice, top level
// =============================================================================

module strahan_fsc
  import fsc_pkg::*;
(
  // clocks
  input  logic                       core_clk,
  input  logic                       pix_clk,
  input  logic                       apb_clk,
  input  logic                       scan_clk,

  // resets
  input  logic                       core_rst_n,
  input  logic                       pix_rst_n,
  input  logic                       apb_rst_n,

  // test control
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // pixel port
  input  logic [PORT_W-1:0]          pix_data,
  input  logic                       pix_valid,
  input  logic                       pix_sof,
  input  logic                       pix_trigger,
  output logic                       pix_overflow,

  // readout port
  output logic [BEAT_W-1:0]          rd_data,
  output logic                       rd_valid,
  output logic                       rd_last,
  input  logic                       rd_ready,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic core_clk_g;
  logic pix_clk_g;
  logic apb_clk_m;

  fsc_occ u_occ_core (
    .clk_in    (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk_g)
  );

  fsc_occ u_occ_pix (
    .clk_in    (pix_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (pix_clk_g)
  );

  fsc_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (apb_clk_m)
  );

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Each domain takes its own reset and a copy of every reset that shares a
  // crossing with it. Copies also assert synchronously (SYNC_ASSERT), since
  // the receiving domain keeps running.
  logic core_rst_n_core;
  logic pix_rst_n_core;
  logic pix_rst_n_pix;
  logic core_rst_n_pix;
  logic apb_rst_n_apb;
  logic core_rst_n_apb;

  fsc_reset_sync #(.SYNC_ASSERT(0)) u_core_rst_core (
    .clk (core_clk_g), .rst_n_in (core_rst_n), .test_mode (test_mode), .rst_n_out (core_rst_n_core)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_pix_rst_core (
    .clk (core_clk_g), .rst_n_in (pix_rst_n), .test_mode (test_mode), .rst_n_out (pix_rst_n_core)
  );
  fsc_reset_sync #(.SYNC_ASSERT(0)) u_pix_rst_pix (
    .clk (pix_clk_g), .rst_n_in (pix_rst_n), .test_mode (test_mode), .rst_n_out (pix_rst_n_pix)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_core_rst_pix (
    .clk (pix_clk_g), .rst_n_in (core_rst_n), .test_mode (test_mode), .rst_n_out (core_rst_n_pix)
  );
  fsc_reset_sync #(.SYNC_ASSERT(0)) u_apb_rst_apb (
    .clk (apb_clk_m), .rst_n_in (apb_rst_n), .test_mode (test_mode), .rst_n_out (apb_rst_n_apb)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_core_rst_apb (
    .clk (apb_clk_m), .rst_n_in (core_rst_n), .test_mode (test_mode), .rst_n_out (core_rst_n_apb)
  );

  // ===========================================================================
  // Pixel input and strip buffers
  // ===========================================================================
  logic                   buf_wen;
  logic [SB_ADDR_W-1:0]   buf_waddr;
  logic [SB_DATA_W-1:0]   buf_wdata0;
  logic [SB_DATA_W-1:0]   buf_wdata1;
  logic                   buf_ren;
  logic [SB_ADDR_W-1:0]   buf_raddr;
  logic [SB_DATA_W-1:0]   buf_rdata0;
  logic [SB_DATA_W-1:0]   buf_rdata1;
  logic [ROW_PTR_W-1:0]   wptr_gray;
  logic [ROW_PTR_W-1:0]   rptr_gray;

  fsc_pixel_in u_pixel_in (
    .clk          (pix_clk_g),
    .rst_n        (pix_rst_n_pix),
    .chan_rst_n   (core_rst_n_pix),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_trigger  (pix_trigger),
    .pix_overflow (pix_overflow),
    .buf_wen      (buf_wen),
    .buf_waddr    (buf_waddr),
    .buf_wdata0   (buf_wdata0),
    .buf_wdata1   (buf_wdata1),
    .wptr_gray    (wptr_gray),
    .rptr_gray    (rptr_gray)
  );

  fsc_strip_buffer u_strip_buffer_0 (
    .scan_en (scan_en),
    .wclk  (pix_clk_g),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata0),
    .rclk  (core_clk_g),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata0)
  );

  fsc_strip_buffer u_strip_buffer_1 (
    .scan_en (scan_en),
    .wclk  (pix_clk_g),
    .wen   (buf_wen),
    .waddr (buf_waddr),
    .wdata (buf_wdata1),
    .rclk  (core_clk_g),
    .ren   (buf_ren),
    .raddr (buf_raddr),
    .rdata (buf_rdata1)
  );

  // ===========================================================================
  // Coding pipeline
  // ===========================================================================
  pix_ctl_t                                 lane_ctl;
  logic [LANES-1:0][PIX_W-1:0]              lane_pixel;
  pix_ctl_t                [LANES-1:0]      lane_ctl_out;
  logic [LANES-1:0][RES_W-1:0]              lane_residual;
  pix_ctl_t                [LANES-1:0]      coder_ctl;
  logic [LANES-1:0][CODE_W-1:0]             coder_code;
  logic [LANES-1:0][LEN_W-1:0]              coder_len;
  logic [LANES-1:0][BLOCKS_PER_LANE-1:0][K_W-1:0] coder_hdr_k;
  logic [Q_W-1:0]                           q_next;
  logic                                     frame_begin;
  logic                                     cfg_rate_en;
  logic [BUDGET_W-1:0]                      cfg_budget;
  logic [Q_W-1:0]                           cfg_q_init;

  fsc_strip_reader u_strip_reader (
    .clk         (core_clk_g),
    .rst_n       (core_rst_n_core),
    .chan_rst_n  (pix_rst_n_core),
    .scan_en     (scan_en),
    .wptr_gray   (wptr_gray),
    .rptr_gray   (rptr_gray),
    .buf_ren     (buf_ren),
    .buf_raddr   (buf_raddr),
    .buf_rdata0  (buf_rdata0),
    .buf_rdata1  (buf_rdata1),
    .rate_en     (cfg_rate_en),
    .q_init      (cfg_q_init),
    .q_next      (q_next),
    .frame_begin (frame_begin),
    .lane_ctl    (lane_ctl),
    .lane_pixel  (lane_pixel)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    fsc_lane u_lane (
      .clk          (core_clk_g),
      .rst_n        (core_rst_n_core),
      .scan_en      (scan_en),
      .ctl_in       (lane_ctl),
      .pixel_in     (lane_pixel[l]),
      .ctl_out      (lane_ctl_out[l]),
      .residual_out (lane_residual[l])
    );

    fsc_rice_coder u_rice_coder (
      .clk         (core_clk_g),
      .rst_n       (core_rst_n_core),
      .scan_en     (scan_en),
      .ctl_in      (lane_ctl_out[l]),
      .residual_in (lane_residual[l]),
      .ctl_out     (coder_ctl[l]),
      .code        (coder_code[l]),
      .len         (coder_len[l]),
      .hdr_k       (coder_hdr_k[l])
    );
  end

  // status
  logic [SLOT_W-1:0]      cfg_post_frames;
  logic                   cmd_readout;
  logic                   cmd_release;
  logic                   st_frozen;
  logic                   st_trig_pending;
  logic [SLOT_W:0]        st_held_count;
  logic [FRAME_NO_W-1:0]  st_trig_frame_no;
  logic                   st_trig_valid;
  logic [FRAME_NO_W-1:0]  st_frames_done;
  logic [FRAME_NO_W-1:0]  st_frames_aborted;
  logic                   st_frame_aborted;
  logic                   st_ro_busy;
  logic                   st_ro_done;

  fsc_rate_ctrl u_rate_ctrl (
    .clk     (core_clk_g),
    .rst_n   (core_rst_n_core),
    .scan_en (scan_en),
    .ctl_in  (coder_ctl[0]),
    .len_in  (coder_len),
    .rate_en (cfg_rate_en),
    .budget  (cfg_budget),
    .q_next  (q_next)
  );

  logic                   pk_wr_valid;
  logic [WORD_W-1:0]      pk_wr_data;
  logic                   pk_wr_first;
  frame_info_t            pk_wr_info;
  logic                   pk_frame_end;
  logic                   pk_frame_abort;

  fsc_packer u_packer (
    .clk         (core_clk_g),
    .rst_n       (core_rst_n_core),
    .scan_en     (scan_en),
    .ctl_in      (coder_ctl[0]),
    .code        (coder_code),
    .len         (coder_len),
    .hdr_k       (coder_hdr_k),
    .wr_valid    (pk_wr_valid),
    .wr_data     (pk_wr_data),
    .wr_first    (pk_wr_first),
    .wr_info     (pk_wr_info),
    .frame_end   (pk_frame_end),
    .frame_abort (pk_frame_abort)
  );

  // ===========================================================================
  // Frame store
  // ===========================================================================
  logic [BANKS-1:0]                     bank_ce;
  logic [BANKS-1:0]                     bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]    bank_addr;
  logic [WORD_W-1:0]                    bank_wdata_west;
  logic [WORD_W-1:0]                    bank_wdata_east;
  logic [BANKS-1:0][WORD_W-1:0]         bank_rdata;
  logic                                 ro_rd_en;
  logic [RING_ADDR_W-1:0]               ro_rd_addr;
  logic [SLOT_W-1:0]                    ro_slot;
  logic [RING_ADDR_W-1:0]               ro_start;
  logic [RING_ADDR_W-1:0]               ro_len;
  logic [SLOT_W-1:0]                    st_oldest_slot;

  fsc_allocator u_allocator (
    .clk              (core_clk_g),
    .rst_n            (core_rst_n_core),
    .scan_en          (scan_en),
    .wr_valid         (pk_wr_valid),
    .wr_data          (pk_wr_data),
    .wr_first         (pk_wr_first),
    .wr_info          (pk_wr_info),
    .frame_end        (pk_frame_end),
    .frame_abort      (pk_frame_abort),
    .post_frames      (cfg_post_frames),
    .cmd_release      (cmd_release),
    .ro_busy          (st_ro_busy),
    .ro_rd_en         (ro_rd_en),
    .ro_rd_addr       (ro_rd_addr),
    .ro_slot          (ro_slot),
    .ro_start         (ro_start),
    .ro_len           (ro_len),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata_west  (bank_wdata_west),
    .bank_wdata_east  (bank_wdata_east),
    .frozen           (st_frozen),
    .trig_pending     (st_trig_pending),
    .trig_valid       (st_trig_valid),
    .trig_frame_no    (st_trig_frame_no),
    .held_count       (st_held_count),
    .oldest_slot      (st_oldest_slot),
    .frames_done      (st_frames_done),
    .frames_aborted   (st_frames_aborted),
    .frame_aborted    (st_frame_aborted)
  );

  // west wing: banks 0 to 3, east wing: banks 4 to 7
  fsc_frame_bank u_frame_bank_0 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[0]), .we (bank_we[0]), .addr (bank_addr[0]),
    .wdata (bank_wdata_west), .rdata (bank_rdata[0])
  );
  fsc_frame_bank u_frame_bank_1 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[1]), .we (bank_we[1]), .addr (bank_addr[1]),
    .wdata (bank_wdata_west), .rdata (bank_rdata[1])
  );
  fsc_frame_bank u_frame_bank_2 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[2]), .we (bank_we[2]), .addr (bank_addr[2]),
    .wdata (bank_wdata_west), .rdata (bank_rdata[2])
  );
  fsc_frame_bank u_frame_bank_3 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[3]), .we (bank_we[3]), .addr (bank_addr[3]),
    .wdata (bank_wdata_west), .rdata (bank_rdata[3])
  );
  fsc_frame_bank u_frame_bank_4 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[4]), .we (bank_we[4]), .addr (bank_addr[4]),
    .wdata (bank_wdata_east), .rdata (bank_rdata[4])
  );
  fsc_frame_bank u_frame_bank_5 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[5]), .we (bank_we[5]), .addr (bank_addr[5]),
    .wdata (bank_wdata_east), .rdata (bank_rdata[5])
  );
  fsc_frame_bank u_frame_bank_6 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[6]), .we (bank_we[6]), .addr (bank_addr[6]),
    .wdata (bank_wdata_east), .rdata (bank_rdata[6])
  );
  fsc_frame_bank u_frame_bank_7 (
    .clk (core_clk_g), .scan_en (scan_en), .ce (bank_ce[7]), .we (bank_we[7]), .addr (bank_addr[7]),
    .wdata (bank_wdata_east), .rdata (bank_rdata[7])
  );

  fsc_readout u_readout (
    .clk          (core_clk_g),
    .rst_n        (core_rst_n_core),
    .scan_en      (scan_en),
    .cmd_readout  (cmd_readout),
    .frozen       (st_frozen),
    .held_count   (st_held_count),
    .oldest_slot  (st_oldest_slot),
    .ro_slot      (ro_slot),
    .ro_start     (ro_start),
    .ro_len       (ro_len),
    .ro_rd_en     (ro_rd_en),
    .ro_rd_addr   (ro_rd_addr),
    .bank_rdata   (bank_rdata),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready),
    .busy         (st_ro_busy),
    .done         (st_ro_done)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic                   req_toggle;
  logic [5:2]             req_addr;
  logic [31:0]            req_wdata;
  logic                   req_write;
  logic                   ack_toggle;
  logic                   ack_error;
  logic [31:0]            ack_rdata;

  fsc_regs_apb u_regs_apb (
    .clk         (apb_clk_m),
    .rst_n       (apb_rst_n_apb),
    .core_rst_n  (core_rst_n_apb),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack_toggle  (ack_toggle),
    .ack_error   (ack_error),
    .ack_rdata   (ack_rdata)
  );

  fsc_regs_core u_regs_core (
    .clk              (core_clk_g),
    .rst_n            (core_rst_n_core),
    .scan_en          (scan_en),
    .req_toggle       (req_toggle),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_write        (req_write),
    .ack_toggle       (ack_toggle),
    .ack_error        (ack_error),
    .ack_rdata        (ack_rdata),
    .frame_begin      (frame_begin),
    .rate_en          (cfg_rate_en),
    .budget           (cfg_budget),
    .q_init           (cfg_q_init),
    .post_frames      (cfg_post_frames),
    .cmd_readout      (cmd_readout),
    .cmd_release      (cmd_release),
    .frozen           (st_frozen),
    .trig_pending     (st_trig_pending),
    .trig_valid       (st_trig_valid),
    .trig_frame_no    (st_trig_frame_no),
    .held_count       (st_held_count),
    .frames_done      (st_frames_done),
    .frames_aborted   (st_frames_aborted),
    .frame_aborted    (st_frame_aborted),
    .ro_busy          (st_ro_busy),
    .ro_done          (st_ro_done)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================
  // Chains are stitched after placement. Each scan_out is then driven by an
  // AND of test_mode and its chain's last flop, so it is constant in func.
  assign scan_out = '0;

endmodule
