// =============================================================================
// fsc_packer.sv : headers, code merge, 512-bit ring and word output
// =============================================================================

module fsc_packer
  import fsc_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  pix_ctl_t                                       ctl_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][CODE_W-1:0]                   code,
  input  logic [LANES-1:0][LEN_W-1:0]                    len,
  input  logic [LANES-1:0][BLOCKS_PER_LANE-1:0][K_W-1:0] hdr_k,
  output logic                                           wr_valid,
  output logic [WORD_W-1:0]                              wr_data,
  output logic                                           wr_first,
  output frame_info_t                                    wr_info,
  output logic                                           frame_end,
  output logic                                           frame_abort
);

  localparam int BPL      = BLOCKS_PER_LANE;
  localparam int PAIRS    = LANES / 2;
  localparam int PAIR_W   = 2 * CODE_W;
  localparam int PLEN_W   = LEN_W + 1;
  localparam int CODES_W  = LANES * CODE_W;
  localparam int CLEN_W   = $clog2(CODES_W + 1);
  localparam int INSERT_W = FRAME_HDR_W + CODES_W;
  localparam int ILEN_W   = $clog2(INSERT_W + 1);
  localparam int RING_W   = 2 * WORD_W;
  localparam int OFFSET_W = $clog2(RING_W);
  localparam int CHUNK_W  = 64;
  localparam int FINE_W   = INSERT_W + CHUNK_W - 1;
  localparam int FINE_S_W = $clog2(CHUNK_W);

  // ---------------------------------------------------------------------------
  // Stage 1: lane pairs and header
  // ---------------------------------------------------------------------------
  logic [FRAME_HDR_W-1:0] frame_header;
  logic [FRAME_HDR_W-1:0] block_header;

  logic [PAIRS-1:0][PAIR_W-1:0] pair_code1_q;
  logic [PAIRS-1:0][PLEN_W-1:0] pair_len1_q;
  logic [FRAME_HDR_W-1:0]       header1_q;
  logic                         header_sel1_q;
  logic                         end1_q;
  logic                         abort1_q;
  logic                         start1_q;
  frame_info_t                  info_q;

  assign frame_header = {
    29'd0,
    ctl_in.info.drop,
    ctl_in.info.trig_age,
    ctl_in.info.trig,
    3'(LANES),
    ctl_in.info.frame_no,
    FRAME_SYNC
  };

  for (genvar l = 0; l < LANES; l++) begin : g_block_header
    for (genvar j = 0; j < BPL; j++) begin : g_block
      assign block_header[HDR_W * (l * BPL + j) +: HDR_W] = {1'b0, hdr_k[l][j], ctl_in.q};
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_code1_q[p] <= PAIR_W'(code[2 * p]) | (PAIR_W'(code[2 * p + 1]) << len[2 * p]);
      pair_len1_q[p]  <= PLEN_W'(len[2 * p]) + PLEN_W'(len[2 * p + 1]);
    end
  end

  always_ff @(posedge clk) begin
    header1_q <= (ctl_in.op == OP_HDR) ? frame_header : block_header;
    if (!rst_n) begin
      header_sel1_q <= 1'b0;
      end1_q        <= 1'b0;
      abort1_q      <= 1'b0;
      start1_q      <= 1'b0;
    end else begin
      header_sel1_q <= (ctl_in.op == OP_HDR) || (ctl_in.op == OP_PIX && ctl_in.strip_start);
      end1_q        <= (ctl_in.op == OP_END);
      abort1_q      <= (ctl_in.op == OP_ABORT);
      start1_q      <= (ctl_in.op == OP_HDR);
    end
  end

  // Frame information for the first word, clocked through a gate that
  // opens at the frame header and with the reset.
  logic info_en;
  logic info_clk;

  assign info_en = ~rst_n | (ctl_in.op == OP_HDR);

  fsc_clock_gate u_clock_gate_info (
    .clk         (clk),
    .enable      (info_en),
    .test_enable (scan_en),
    .gclk        (info_clk)
  );

  always_ff @(posedge info_clk) begin
    if (!rst_n) begin
      info_q <= '0;
    end else begin
      info_q <= ctl_in.info;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: merged insert, header first
  // ---------------------------------------------------------------------------
  logic [CODES_W-1:0]  codes;
  logic [CLEN_W-1:0]   codes_len;

  logic [INSERT_W-1:0] insert2_q;
  logic [ILEN_W-1:0]   insert_len2_q;
  logic                end2_q;
  logic                abort2_q;
  logic                start2_q;

  if (PAIRS == 2) begin : g_merge4
    assign codes     = CODES_W'(pair_code1_q[0]) | (CODES_W'(pair_code1_q[1]) << pair_len1_q[0]);
    assign codes_len = CLEN_W'(pair_len1_q[0]) + CLEN_W'(pair_len1_q[1]);
  end else begin : g_merge2
    assign codes     = pair_code1_q[0];
    assign codes_len = CLEN_W'(pair_len1_q[0]);
  end

  always_ff @(posedge clk) begin
    if (header_sel1_q) begin
      insert2_q     <= {codes, header1_q};
      insert_len2_q <= ILEN_W'(codes_len) + ILEN_W'(FRAME_HDR_W);
    end else begin
      insert2_q     <= INSERT_W'(codes);
      insert_len2_q <= ILEN_W'(codes_len);
    end
    if (!rst_n) begin
      insert_len2_q <= '0;
      end2_q        <= 1'b0;
      abort2_q      <= 1'b0;
      start2_q      <= 1'b0;
    end else begin
      end2_q        <= end1_q;
      abort2_q      <= abort1_q;
      start2_q      <= start1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: bit offset
  // ---------------------------------------------------------------------------
  // The ring stage uses this offset one cycle later, so the loop is only the
  // 9-bit add. An insert of at most 192 bits completes at most one half.
  logic [OFFSET_W-1:0] offset_q;
  logic [OFFSET_W:0]   offset_sum;
  logic [OFFSET_W-1:0] offset_next;
  logic                partial;
  logic                low_done;
  logic                high_done;

  logic [INSERT_W-1:0] insert3_q;
  logic [OFFSET_W-1:0] place3_q;
  logic                low_done3_q;
  logic                high_done3_q;
  logic                end3_q;
  logic                abort3_q;
  logic                start3_q;

  assign offset_sum = {1'b0, offset_q} + (OFFSET_W+1)'(insert_len2_q);
  assign partial    = (offset_q[OFFSET_W-2:0] != '0);

  always_comb begin
    offset_next = offset_sum[OFFSET_W-1:0];
    low_done    = ~offset_q[OFFSET_W-1] & offset_sum[OFFSET_W-1];
    high_done   = offset_sum[OFFSET_W];
    if (end2_q) begin
      // pad to the next word
      offset_next = partial ? {~offset_q[OFFSET_W-1], {(OFFSET_W-1){1'b0}}} : offset_q;
      low_done    = partial & ~offset_q[OFFSET_W-1];
      high_done   = partial & offset_q[OFFSET_W-1];
    end
    if (abort2_q) begin
      offset_next = '0;
      low_done    = 1'b0;
      high_done   = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    insert3_q <= insert2_q;
    place3_q  <= offset_q;
    if (!rst_n) begin
      offset_q     <= '0;
      low_done3_q  <= 1'b0;
      high_done3_q <= 1'b0;
      end3_q       <= 1'b0;
      abort3_q     <= 1'b0;
      start3_q     <= 1'b0;
    end else begin
      offset_q     <= offset_next;
      low_done3_q  <= low_done;
      high_done3_q <= high_done;
      end3_q       <= end2_q;
      abort3_q     <= abort2_q;
      start3_q     <= start2_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: ring
  // ---------------------------------------------------------------------------
  // The insert is shifted within a 64-bit chunk and then rotated by whole
  // chunks. The rotates are constant part-selects because wide variable shifts
  // are slow in Verilator, and the mux depth is still that of one barrel shifter.
  logic [FINE_W-1:0]                        fine;
  logic [OFFSET_W-FINE_S_W:0][RING_W-1:0]   rotate;
  logic [RING_W-1:0]                        placed;
  logic [RING_W-1:0]                        ring_q;
  logic [RING_W-1:0]                        ring_merged;
  logic                                     word_done;
  logic                                     first_pending_q;
  logic                                     end4_q;

  assign fine      = FINE_W'(insert3_q) << place3_q[FINE_S_W-1:0];
  assign rotate[0] = RING_W'(fine);

  for (genvar i = 0; i < OFFSET_W - FINE_S_W; i++) begin : g_rotate
    localparam int STEP = CHUNK_W << i;
    assign rotate[i + 1] = place3_q[FINE_S_W + i]
                         ? {rotate[i][RING_W-STEP-1:0], rotate[i][RING_W-1:RING_W-STEP]}
                         : rotate[i];
  end

  assign placed      = rotate[OFFSET_W-FINE_S_W];
  assign ring_merged = ring_q | placed;
  assign word_done   = low_done3_q | high_done3_q;

  always_ff @(posedge clk) begin
    if (!rst_n || abort3_q) begin
      ring_q <= '0;
    end else begin
      ring_q <= ring_merged & ~{{WORD_W{high_done3_q}}, {WORD_W{low_done3_q}}};
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= high_done3_q ? ring_merged[RING_W-1:WORD_W] : ring_merged[WORD_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid        <= 1'b0;
      wr_first        <= 1'b0;
      first_pending_q <= 1'b0;
      end4_q          <= 1'b0;
      frame_end       <= 1'b0;
      frame_abort     <= 1'b0;
    end else begin
      wr_valid    <= word_done;
      wr_first    <= word_done & first_pending_q;
      end4_q      <= end3_q;
      frame_end   <= end4_q;
      frame_abort <= abort3_q;
      if (start3_q) begin
        first_pending_q <= 1'b1;
      end else if (abort3_q || word_done) begin
        first_pending_q <= 1'b0;
      end
    end
  end

  // Restart mark
  // The mark is held from the header that brings it until a first word is
  // written. A frame aborted before its first word then hands it on to the
  // next frame, which counts from pix_rst_n in its place.
  logic restart_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending_q <= 1'b0;
    end else if (ctl_in.op == OP_HDR && ctl_in.info.restart) begin
      restart_pending_q <= 1'b1;
    end else if (wr_first) begin
      restart_pending_q <= 1'b0;
    end
  end

  always_comb begin
    wr_info         = info_q;
    wr_info.restart = restart_pending_q;
  end

endmodule
