// =============================================================================
// fsc_lane.sv : median edge prediction, quantizer and reconstruction
// =============================================================================

module fsc_lane
  import fsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  pix_ctl_t         ctl_in,
  input  logic [PIX_W-1:0] pixel_in,
  output pix_ctl_t         ctl_out,
  output logic [RES_W-1:0] residual_out
);

  localparam int BPL   = BLOCKS_PER_LANE;
  localparam int LOW_W = 7;

  // ---------------------------------------------------------------------------
  // Neighbor state per block
  // ---------------------------------------------------------------------------
  // above_q holds the reconstructed row above, overwritten pixel by pixel as
  // the current row is reconstructed. A pixel's upper-left neighbor is saved
  // in upleft_q when the pixel reads its upper neighbor, before that slot is
  // overwritten. Nothing is cleared at a strip start, because the first row
  // and column of a block never read stale neighbors.
  logic [PIX_W-1:0] above_q [BPL][8];
  logic [PIX_W-1:0] left_q [BPL];
  logic [PIX_W-1:0] upleft_q [BPL];

  // The neighbors of the next pixel in the schedule are selected one cycle
  // early: its block from a local register, and its upper neighbor read from
  // the row store, whose slot was written long before. This keeps the wide
  // broadcast of ctl_in.blk and the row-store read out of stage 1. A gap
  // between PIX operations falls only at a row end, and the first pixel after
  // an abort is a block's first pixel, which reads no neighbor.
  logic [BLK_W-1:0] next_blk;
  logic [2:0]       next_x;
  logic [BLK_W-1:0] read_blk_q;
  logic [PIX_W-1:0] up_q;

  assign next_blk = ctl_in.blk + BLK_W'(1);
  assign next_x   = (ctl_in.blk == BLK_W'(BPL - 1)) ? ctl_in.x + 3'd1 : ctl_in.x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_blk_q <= '0;
    end else if (ctl_in.op == OP_PIX) begin
      read_blk_q <= next_blk;
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_in.op == OP_PIX) begin
      up_q <= above_q[next_blk][next_x];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: prediction and residual
  // ---------------------------------------------------------------------------
  logic             pixel_op;
  logic [PIX_W-1:0] left;
  logic [PIX_W-1:0] up;
  logic [PIX_W-1:0] upleft;
  logic             left_lt_up;
  logic             upleft_lt_left;
  logic             upleft_lt_up;
  logic             left_lt_upleft;
  logic             up_lt_upleft;
  logic             upleft_ge_max;
  logic             upleft_le_min;
  logic [PIX_W-1:0] gradient;
  logic [RES_W-1:0] error_fixed;
  logic [RES_W-1:0] error_left;
  logic [RES_W-1:0] error_up;
  logic [RES_W-1:0] error_gradient;
  logic [PIX_W-1:0] predict;
  logic [RES_W-1:0] error;

  assign pixel_op = (ctl_in.op == OP_PIX);

  assign left   = left_q[read_blk_q];
  assign up     = up_q;
  assign upleft = upleft_q[read_blk_q];

  // comparisons
  assign left_lt_up     = (left < up);
  assign upleft_lt_left = (upleft < left);
  assign upleft_lt_up   = (upleft < up);
  assign left_lt_upleft = (left < upleft);
  assign up_lt_upleft   = (up < upleft);
  assign upleft_ge_max  = ~upleft_lt_left & ~upleft_lt_up;
  assign upleft_le_min  = ~left_lt_upleft & ~up_lt_upleft;

  // Candidate residuals are formed beside the comparisons and selected after.
  // Each selected value fits its width, so modular arithmetic is exact here.
  assign gradient       = left + up - upleft;
  assign error_fixed    = {1'b0, pixel_in} - RES_W'(512);
  assign error_left     = {1'b0, pixel_in} - {1'b0, left};
  assign error_up       = {1'b0, pixel_in} - {1'b0, up};
  assign error_gradient = {1'b0, pixel_in} - {1'b0, left} - {1'b0, up} + {1'b0, upleft};

  always_comb begin
    if (ctl_in.y == 3'd0 && ctl_in.x == 3'd0) begin
      predict = PIX_W'(512);
      error   = error_fixed;
    end else if (ctl_in.y == 3'd0) begin
      predict = left;
      error   = error_left;
    end else if (ctl_in.x == 3'd0) begin
      predict = up;
      error   = error_up;
    end else if (upleft_ge_max) begin
      predict = left_lt_up ? left : up;
      error   = left_lt_up ? error_left : error_up;
    end else if (upleft_le_min) begin
      predict = left_lt_up ? up : left;
      error   = left_lt_up ? error_up : error_left;
    end else begin
      predict = gradient;
      error   = error_gradient;
    end
  end

  // upper parts of x + h, plain and less one step, each clamped
  logic [LOW_W-1:0] half_step;
  logic [LOW_W-1:0] low_mask;
  logic [RES_W-1:0] pixel_round;
  logic [RES_W-1:0] upper_round;
  logic [RES_W:0]   lower_round;
  logic [PIX_W-1:0] upper;
  logic [PIX_W-1:0] lower;

  assign half_step   = (ctl_in.q == '0) ? '0 : (LOW_W'(1) << (ctl_in.q - Q_W'(1)));
  assign low_mask    = ~(~LOW_W'(0) << ctl_in.q);
  assign pixel_round = {1'b0, pixel_in} + RES_W'(half_step);
  assign upper_round = pixel_round & ~RES_W'(low_mask);
  assign lower_round = {1'b0, upper_round} - ((RES_W+1)'(1) << ctl_in.q);
  assign upper       = upper_round[PIX_W] ? '1 : upper_round[PIX_W-1:0];
  assign lower       = lower_round[PIX_W] ? '1 : lower_round[PIX_W-1:0];

  pix_ctl_t         ctl1_q;
  logic [PIX_W-1:0] predict1_q;
  logic [RES_W-1:0] error1_q;
  logic [LOW_W-1:0] half_step1_q;
  logic [LOW_W-1:0] low_mask1_q;
  logic [LOW_W-1:0] pixel_low1_q;
  logic [PIX_W-1:0] upper1_q;
  logic [PIX_W-1:0] lower1_q;
  logic             lower_zero1_q;

  always_ff @(posedge clk) begin
    predict1_q    <= predict;
    error1_q      <= error;
    half_step1_q  <= half_step;
    low_mask1_q   <= low_mask;
    pixel_low1_q  <= pixel_round[LOW_W-1:0] & low_mask;
    upper1_q      <= upper;
    lower1_q      <= lower;
    lower_zero1_q <= lower_round[RES_W];
    ctl1_q        <= ctl_in;
    if (!rst_n) begin
      ctl1_q.op <= OP_IDLE;
    end
  end

  // Each block's upper-left neighbor is clocked through its own gate, open
  // in the cycles in which a pixel of that block reads its upper neighbor.
  for (genvar b = 0; b < BPL; b++) begin : g_upleft
    logic             upleft_en;
    logic             upleft_clk;
    logic [PIX_W-1:0] upleft_b_q;

    assign upleft_en = pixel_op & (ctl_in.blk == BLK_W'(b));

    fsc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (upleft_en),
      .test_enable (scan_en),
      .gclk        (upleft_clk)
    );

    always_ff @(posedge upleft_clk) begin
      upleft_b_q <= up;
    end

    assign upleft_q[b] = upleft_b_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: quantizer, reconstruction and clamp
  // ---------------------------------------------------------------------------
  // With m the low q bits, P + r * 2^q equals ((x + h) & ~m) + (P & m), less
  // 2^q when (x + h) & m < P & m. Both upper parts and their clamps come from
  // stage 1, so the loop through P is only a q-bit compare and a select here.
  logic [RES_W:0]   rounded;
  logic [RES_W-1:0] quantized;
  logic [PIX_W-1:0] predict_low;
  logic             borrow;
  logic [PIX_W-1:0] reconstruct;
  logic             pixel_op1;

  assign pixel_op1   = (ctl1_q.op == OP_PIX);
  assign rounded     = {error1_q[RES_W-1], error1_q} + (RES_W+1)'(half_step1_q);
  assign quantized   = RES_W'($signed(rounded) >>> ctl1_q.q);
  assign predict_low = predict1_q & PIX_W'(low_mask1_q);
  assign borrow      = (pixel_low1_q < predict_low[LOW_W-1:0]);

  always_comb begin
    if (!borrow) begin
      reconstruct = upper1_q | predict_low;
    end else if (lower_zero1_q) begin
      reconstruct = '0;
    end else begin
      reconstruct = lower1_q | predict_low;
    end
  end

  // Each block's left neighbor, and each slot of its row store, is clocked
  // through its own gate, open in the cycles in which a pixel of that block
  // (and column) is reconstructed.
  for (genvar b = 0; b < BPL; b++) begin : g_block
    logic             left_en;
    logic             left_clk;
    logic [PIX_W-1:0] left_b_q;

    assign left_en = pixel_op1 & (ctl1_q.blk == BLK_W'(b));

    fsc_clock_gate u_clock_gate_left (
      .clk         (clk),
      .enable      (left_en),
      .test_enable (scan_en),
      .gclk        (left_clk)
    );

    always_ff @(posedge left_clk) begin
      left_b_q <= reconstruct;
    end

    assign left_q[b] = left_b_q;

    for (genvar x = 0; x < 8; x++) begin : g_column
      logic             above_en;
      logic             above_clk;
      logic [PIX_W-1:0] above_b_q;

      assign above_en = left_en & (ctl1_q.x == 3'(x));

      fsc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (above_en),
        .test_enable (scan_en),
        .gclk        (above_clk)
      );

      always_ff @(posedge above_clk) begin
        above_b_q <= reconstruct;
      end

      assign above_q[b][x] = above_b_q;
    end
  end

  always_ff @(posedge clk) begin
    residual_out <= quantized;
    ctl_out      <= ctl1_q;
    if (!rst_n) begin
      ctl_out.op <= OP_IDLE;
    end
  end

endmodule
