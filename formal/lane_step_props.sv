// =============================================================================
// lane_step_props.sv : step invariant of the lane's prediction (formal only)
// =============================================================================
// Design review P3 claims that every prediction within a strip is a multiple
// of the step 2^q, so that the lane's correction of the reconstruction by
// the low bits of the prediction never applies. lane_step_props states the
// claim on the lane's registered prediction and is bound into fsc_lane.
// lane_step_top drives one lane as the strip reader does and holds its
// test enable low.
//
// The claim holds only while no reconstruction saturates: with q = 1,
// P = 512 and x = 1023, R = clamp(1024, 0, 1023) = 1023, and the next
// pixel's prediction is odd. Task prove assumes that no pixel lies within
// half a step of full scale (x + h < 1024), and proves the invariant under
// that assumption. Task claim drops the assumption and finds that
// counterexample, so the lane keeps its correction.

module lane_step_props
  import fsc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  pix_ctl_t         ctl1_q,
  input  logic [PIX_W-1:0] predict1_q,
  input  logic [6:0]       low_mask1_q
);

  // the prediction of every pixel in stage 2 has its low q bits at 0
  always_ff @(posedge clk) begin
    if (rst_n && ctl1_q.op == OP_PIX) begin
      a_step: assert ((predict1_q & PIX_W'(low_mask1_q)) == '0);
    end
  end

endmodule

bind fsc_lane lane_step_props u_lane_step_props (
  .clk         (clk),
  .rst_n       (rst_n),
  .ctl1_q      (ctl1_q),
  .predict1_q  (predict1_q),
  .low_mask1_q (low_mask1_q)
);

// =============================================================================
// Environment: one lane driven by the strip reader's schedule
// =============================================================================
// A row is 16 PIX cycles, blocks 0 and 1 alternating, x counting every two
// cycles. Between rows any number of other operations may pass, and a frame
// may restart there (an abort or a new frame), which begins a strip at row
// 0. The step is chosen freely at each strip's first pixel and held for the
// strip. The fields of other operations, and the pixels, are free. The lane's
// inputs are registers, as they are in the strip reader. The clock is an
// input, made to toggle at every solver step by lane_step_clock.v, and the
// reset is applied at its first rising edge.

module lane_step_top
  import fsc_pkg::*;
#(
  parameter bit NO_SATURATION = 1'b1
) (
  input  logic             clk,
  input  logic             go,
  input  logic             restart,
  input  logic [Q_W-1:0]   q_new,
  input  logic [PIX_W-1:0] pixel_new,
  input  pix_ctl_t         other_new
);

  logic             rst_n = 1'b0;
  logic [3:0]       column_q = '0;
  logic [2:0]       row_q = '0;
  logic [Q_W-1:0]   step_q = '0;
  pix_ctl_t         ctl_q;
  logic [PIX_W-1:0] pixel_q;

  // next operation
  logic             issue;
  logic [Q_W-1:0]   step;
  logic [6:0]       half;
  pix_ctl_t         ctl;

  assign issue = rst_n & ((column_q != '0) | go);
  assign step  = (column_q == '0 && row_q == '0) ? q_new : step_q;
  assign half  = (step == '0) ? '0 : (7'd1 << (step - 3'd1));

  always_comb begin
    ctl = other_new;
    if (issue) begin
      ctl.op  = OP_PIX;
      ctl.blk = column_q[0];
      ctl.x   = column_q[3:1];
      ctl.y   = row_q;
      ctl.q   = step;
    end else if (ctl.op == OP_PIX) begin
      ctl.op = OP_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    rst_n   <= 1'b1;
    ctl_q   <= ctl;
    pixel_q <= pixel_new;
    if (issue) begin
      column_q <= column_q + 4'd1;
      step_q   <= step;
      if (column_q == 4'd15) begin
        row_q <= row_q + 3'd1;
      end
    end else if (restart) begin
      row_q <= '0;
    end
  end

  // no pixel within half a step of full scale
  always_ff @(posedge clk) begin
    if (NO_SATURATION && issue) begin
      m_no_saturation: assume ((11'(pixel_new) + 11'(half)) < 11'd1024);
    end
  end

  fsc_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ctl_in       (ctl_q),
    .pixel_in     (pixel_q),
    .ctl_out      (),
    .residual_out ()
  );

endmodule
