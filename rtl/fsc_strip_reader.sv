// =============================================================================
// fsc_strip_reader.sv : row pointers, read schedule and frame control
// =============================================================================

module fsc_strip_reader
  import fsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        chan_rst_n,
  input  logic                        scan_en,
  input  logic [ROW_PTR_W-1:0]        wptr_gray,
  output logic [ROW_PTR_W-1:0]        rptr_gray,
  output logic                        buf_ren,
  output logic [SB_ADDR_W-1:0]        buf_raddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SB_DATA_W-1:0]        buf_rdata0,
  input  logic [SB_DATA_W-1:0]        buf_rdata1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        rate_en,
  input  logic [Q_W-1:0]              q_init,
  input  logic [Q_W-1:0]              q_next,
  output logic                        frame_begin,
  output pix_ctl_t                    lane_ctl,
  output logic [LANES-1:0][PIX_W-1:0] lane_pixel
);

  localparam int BPL        = BLOCKS_PER_LANE;
  localparam int ROW_CYCLES = 8 * BPL;
  localparam int COL_W      = $clog2(ROW_CYCLES);
  localparam int HALF_PIX   = 4;
  localparam int HALF_W     = HALF_PIX * PIX_W;

  // A row is fetched as 16 reads: the low halves (pixels 0 to 3, buffer 0) of
  // blocks 0 to 7, then the high halves (pixels 4 to 7, buffer 1). Started no
  // earlier than row cycle FETCH_COL of the row being issued, each half lands
  // after that row has used it, so one row register serves both rows. A row
  // may start issuing once 8 of its reads are done, when every half that it
  // needs is in place or arrives before its first use.
  localparam int FETCH_COL   = (3 * BPL - 2 > 7 * BPL - 10) ? 3 * BPL - 2 : 7 * BPL - 10;
  localparam int READS       = 16;
  localparam int READY_COUNT = 8;
  localparam int MARK_COUNT  = 2;

  // ---------------------------------------------------------------------------
  // Write pointer synchronizer
  // ---------------------------------------------------------------------------
  logic                 sync_rst_n;
  logic [ROW_PTR_W-1:0] wptr_sync;

  assign sync_rst_n = rst_n & chan_rst_n;

  fsc_sync #(.WIDTH(ROW_PTR_W)) u_wptr_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (wptr_gray),
    .q     (wptr_sync)
  );

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // fetch
  logic [ROW_PTR_W-1:0] read_row_q;
  logic [ROW_PTR_W-1:0] rptr_gray_q;
  logic [4:0]           fetch_count_q;
  logic                 staged_q;
  logic                 load_valid_q;
  logic [3:0]           load_index_q;
  logic [HALF_W-1:0]    row_half_q [BLOCKS][2];
  logic                 mark_q;
  frame_info_t          info_q;

  // issue
  logic                 issuing_q;
  logic [COL_W-1:0]     column_q;
  logic [6:0]           row_count_q;
  logic                 frame_active_q;
  logic                 frame_begin_q;
  logic [Q_W-1:0]       step_q;
  logic                 last_ended_q;

  // ---------------------------------------------------------------------------
  // Fetch control
  // ---------------------------------------------------------------------------
  logic [ROW_PTR_W-1:0] next_row;
  logic [ROW_PTR_W-1:0] next_gray;
  logic                 row_available;
  logic                 fetch_busy;
  logic                 fetch_allowed;
  logic                 fetch_start;
  logic                 fetch_last;
  logic                 mark_known;
  logic                 row_ready;
  logic                 frame_open;
  logic                 frame_full;
  logic                 new_frame_row;
  logic                 discard;

  // Gray codes compare equal exactly when the binary pointers do. The next
  // fetch starts in the cycle of the last read, so reads run back to back.
  assign fetch_busy    = ~fetch_count_q[4];
  assign fetch_last    = (fetch_count_q == 5'(READS - 1));
  assign next_row      = read_row_q + ROW_PTR_W'(1);
  assign next_gray     = next_row ^ (next_row >> 1);
  assign row_available = (wptr_sync != (fetch_last ? next_gray : rptr_gray_q));
  assign mark_known    = staged_q & (fetch_count_q >= 5'(MARK_COUNT));
  assign row_ready     = staged_q & (fetch_count_q >= 5'(READY_COUNT));
  assign frame_open    = frame_active_q & ~row_count_q[6];
  assign frame_full    = frame_active_q & row_count_q[6];
  assign new_frame_row = mark_known & mark_q;
  assign discard       = mark_known & ~mark_q & ~frame_open;
  assign fetch_allowed = ~issuing_q | (column_q >= COL_W'(FETCH_COL));
  assign fetch_start   = (~fetch_busy | fetch_last) & ~staged_q & row_available & fetch_allowed;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------
  op_t            op;
  logic           row_start;
  logic           pixel_issue;
  logic           header_issue;
  logic           end_issue;
  logic           abort_issue;
  logic           begin_issue;
  logic           strip_first;
  logic [2:0]     row_y;
  logic [2:0]     row_strip;
  logic [Q_W-1:0] strip_step;
  logic [Q_W-1:0] step;

  assign row_y     = row_count_q[2:0];
  assign row_strip = row_count_q[5:3];

  always_comb begin
    op           = OP_IDLE;
    row_start    = 1'b0;
    header_issue = 1'b0;
    end_issue    = 1'b0;
    abort_issue  = 1'b0;
    begin_issue  = 1'b0;
    if (!chan_rst_n) begin
      abort_issue = frame_active_q;
    end else if (issuing_q) begin
      op = OP_PIX;
    end else if (frame_begin_q) begin
      header_issue = 1'b1;
    end else if (frame_full) begin
      end_issue   = 1'b1;
      begin_issue = new_frame_row;
    end else if (new_frame_row) begin
      abort_issue = frame_active_q;
      begin_issue = 1'b1;
    end else if (row_ready & frame_open) begin
      row_start = 1'b1;
      op        = OP_PIX;
    end
    if (header_issue) begin
      op = OP_HDR;
    end
    if (end_issue) begin
      op = OP_END;
    end
    if (abort_issue) begin
      op = OP_ABORT;
    end
  end

  assign pixel_issue = (op == OP_PIX);
  assign strip_first = row_start & (row_y == 3'd0);

  // The rate controller holds U(q_0, 7) of the last frame from its strip 7
  // until strip 1 of the next, so it serves as q_0 after a frame that ended
  // with rate control on.
  always_comb begin
    if (row_strip == 3'd0) begin
      strip_step = (rate_en & last_ended_q) ? q_next : q_init;
    end else if (row_strip == 3'd1 || !rate_en) begin
      strip_step = step_q;
    end else begin
      strip_step = q_next;
    end
  end

  assign step = strip_first ? strip_step : step_q;

  // ---------------------------------------------------------------------------
  // Fetch registers
  // ---------------------------------------------------------------------------
  // Register groups that load on an enable are clocked through a gate of
  // their own. A group with a synchronous reset takes the reset into its
  // gate's enable, so that the reset reaches it while the load is idle.
  logic read_row_en;
  logic read_row_clk;
  logic [7:0] reset_age_q;
  logic       pointer_rst_n;

  // core_rst_n clears the read pointer only after eight cycles. By then the
  // pix domain's copy has stopped the writer, which would otherwise take the
  // cleared pointer for free rows and accept a frame start.
  always_ff @(posedge clk) begin
    reset_age_q <= rst_n ? '0 : {reset_age_q[6:0], 1'b1};
  end

  assign pointer_rst_n = chan_rst_n & ~reset_age_q[7];
  assign read_row_en   = ~pointer_rst_n | fetch_last;

  fsc_clock_gate u_clock_gate_read_row (
    .clk         (clk),
    .enable      (read_row_en),
    .test_enable (scan_en),
    .gclk        (read_row_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !chan_rst_n) begin
      fetch_count_q <= 5'(READS);
      staged_q      <= 1'b0;
    end else begin
      if (fetch_start) begin
        fetch_count_q <= '0;
        staged_q      <= 1'b1;
      end else if (fetch_busy) begin
        fetch_count_q <= fetch_count_q + 5'd1;
      end
      if (row_start || discard) begin
        staged_q <= 1'b0;
      end
    end
  end

  // release the row at its last read
  always_ff @(posedge read_row_clk) begin
    if (!pointer_rst_n) begin
      read_row_q  <= '0;
      rptr_gray_q <= '0;
    end else begin
      read_row_q  <= next_row;
      rptr_gray_q <= next_gray;
    end
  end

  assign buf_ren   = fetch_busy;
  assign buf_raddr = {read_row_q[3:0], fetch_count_q[2:0]};
  assign rptr_gray = rptr_gray_q;

  // read data arrive one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= buf_ren;
    end
    load_index_q <= fetch_count_q[3:0];
  end

  // Each half of each block is clocked through its own gate, open in the
  // cycle in which its read data arrive.
  logic [1:0][HALF_W-1:0] read_half;

  assign read_half[0] = buf_rdata0[HALF_W-1:0];
  assign read_half[1] = buf_rdata1[HALF_W-1:0];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic              half_en;
      logic              half_clk;
      logic [HALF_W-1:0] half_q;

      assign half_en = load_valid_q & (load_index_q == 4'(8 * h + b));

      fsc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (half_en),
        .test_enable (scan_en),
        .gclk        (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= read_half[h];
      end

      assign row_half_q[b][h] = half_q;
    end
  end

  // start mark and frame information from block 0 of the row
  logic info_en;
  logic info_clk;

  assign info_en = ~rst_n | (load_valid_q & (load_index_q == 4'd0) & buf_rdata0[SB0_SOF]);

  fsc_clock_gate u_clock_gate_info (
    .clk         (clk),
    .enable      (info_en),
    .test_enable (scan_en),
    .gclk        (info_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else if (load_valid_q && load_index_q == 4'd0) begin
      mark_q <= buf_rdata0[SB0_SOF];
    end else if (header_issue) begin
      mark_q <= 1'b0;
    end
  end

  // Frame numbers restart at 0 with each pix_rst_n. The first frame begun
  // after one or more of them carries a restart mark, so that the allocator
  // counts it from the reset rather than from the last frame's number.
  logic restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
    end else if (!chan_rst_n) begin
      restart_q <= 1'b1;
    end else if (info_en) begin
      restart_q <= 1'b0;
    end
  end

  always_ff @(posedge info_clk) begin
    if (!rst_n) begin
      info_q <= '0;
    end else begin
      info_q.restart  <= restart_q;
      info_q.frame_no <= buf_rdata1[SB1_FNO_LSB +: FRAME_NO_W];
      info_q.trig     <= buf_rdata0[SB0_TRIG];
      info_q.trig_age <= buf_rdata0[SB0_AGE_LSB +: TRIG_AGE_W];
      info_q.drop     <= buf_rdata0[SB0_DROP];
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !chan_rst_n) begin
      issuing_q      <= 1'b0;
      column_q       <= '0;
      row_count_q    <= '0;
      frame_active_q <= 1'b0;
      frame_begin_q  <= 1'b0;
    end else begin
      frame_begin_q <= begin_issue;
      if (pixel_issue) begin
        column_q  <= column_q + COL_W'(1);
        issuing_q <= (column_q != COL_W'(ROW_CYCLES - 1));
        if (column_q == COL_W'(ROW_CYCLES - 1)) begin
          row_count_q <= row_count_q + 7'd1;
        end
      end
      if (header_issue) begin
        frame_active_q <= 1'b1;
        row_count_q    <= '0;
      end
      if (end_issue || abort_issue) begin
        frame_active_q <= 1'b0;
      end
    end
  end

  // step of the strip, and whether the last frame ended or was aborted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q       <= '0;
      last_ended_q <= 1'b0;
    end else begin
      step_q <= step;
      if (end_issue) begin
        last_ended_q <= rate_en;
      end
      if (abort_issue) begin
        last_ended_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane outputs
  // ---------------------------------------------------------------------------
  pix_ctl_t ctl;

  always_comb begin
    ctl             = '0;
    ctl.op          = op;
    ctl.blk         = column_q[BLK_W-1:0];
    ctl.x           = column_q[COL_W-1:BLK_W];
    ctl.y           = row_y;
    ctl.strip       = row_strip;
    ctl.strip_start = strip_first;
    ctl.frame_start = strip_first & (row_strip == 3'd0);
    ctl.q           = step;
    ctl.info        = info_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ctl <= '0;
    end else begin
      lane_ctl <= ctl;
    end
  end

  // one cycle ahead of HDR, so the shadowed registers load in time
  assign frame_begin = frame_begin_q;

  // pixel x of block l * BPL + (column mod BPL)
  logic [2:0] column_x;

  assign column_x = column_q[COL_W-1:BLK_W];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_pixel
    logic [2:0] block;

    assign block = 3'(l * BPL) | 3'(column_q[BLK_W-1:0]);

    always_ff @(posedge clk) begin
      lane_pixel[l] <= row_half_q[block][column_x[2]][PIX_W * column_x[1:0] +: PIX_W];
    end
  end

endmodule
