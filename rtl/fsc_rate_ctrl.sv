// =============================================================================
// fsc_rate_ctrl.sv : quantizer step of each strip from the bits spent
// =============================================================================

module fsc_rate_ctrl
  import fsc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  pix_ctl_t                    ctl_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][LEN_W-1:0] len_in,
  input  logic                        rate_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [BUDGET_W-1:0]         budget,
  // verilator lint_on UNUSEDSIGNAL
  output logic [Q_W-1:0]              q_next
);

  localparam int CYCLE_W  = $clog2(LANES * CODE_W + 1);
  localparam int BITS_W   = $clog2(64 * 64 * CODE_W + 1);
  localparam int SHARE_W  = BUDGET_W - 3;
  localparam int TARGET_W = BUDGET_W + 1;
  localparam int EXCESS_W = TARGET_W + 2;
  localparam int CARRY_W  = SHARE_W + 3;
  localparam logic [Q_W-1:0] STEP_MAX = '1;

  // ---------------------------------------------------------------------------
  // Stage 1: code bits of the cycle
  // ---------------------------------------------------------------------------
  logic [CYCLE_W-1:0] cycle_sum;
  logic [Q_W-1:0]     first_step_q;
  logic [CYCLE_W-1:0] cycle_bits1_q;
  logic               clear1_q;
  logic               strip1_q;
  logic               end1_q;
  logic               abort1_q;
  logic [Q_W-1:0]     step1_q;

  always_comb begin
    cycle_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      cycle_sum = cycle_sum + CYCLE_W'(len_in[l]);
    end
  end

  // At the start of strip 7 the step of the next frame is U(q_0, 7).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_step_q <= '0;
    end else if (ctl_in.op == OP_PIX && ctl_in.strip_start && ctl_in.strip == 3'd0) begin
      first_step_q <= ctl_in.q;
    end
  end

  always_ff @(posedge clk) begin
    step1_q <= (ctl_in.strip == 3'd7) ? first_step_q : ctl_in.q;
    if (!rst_n) begin
      cycle_bits1_q <= '0;
      clear1_q      <= 1'b0;
      strip1_q      <= 1'b0;
      end1_q        <= 1'b0;
      abort1_q      <= 1'b0;
    end else begin
      cycle_bits1_q <= cycle_sum;
      clear1_q      <= (ctl_in.op == OP_HDR);
      strip1_q      <= (ctl_in.op == OP_PIX) && ctl_in.strip_start && (ctl_in.strip != 3'd0);
      end1_q        <= (ctl_in.op == OP_END);
      abort1_q      <= (ctl_in.op == OP_ABORT);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: frame totals at each strip start
  // ---------------------------------------------------------------------------
  // At the start of strip s, bits_q holds C_0 + ... + C_(s-1) and target_q
  // becomes s * (floor(B / 8) - floor(K / 8)).
  logic [SHARE_W-1:0]  share;
  logic [BITS_W-1:0]   bits_q;
  logic [BITS_W-1:0]   spent2_q;
  logic [TARGET_W-1:0] target_q;
  logic [Q_W-1:0]      step2_q;
  logic                eval2_q;

  assign share = budget[BUDGET_W-1:3];

  // Carry K of the frames before. A frame that ends with rate control on
  // leaves its error over all eight strips, held within four shares, and
  // the next frame takes an eighth of it off each strip's share. Strip 7 is
  // complete only at the frame's end, so it reaches the next frame's steps
  // and, through them, the first step of the frame after.
  logic                rated_q;
  logic [SHARE_W-1:0]  frame_share_q;
  logic [SHARE_W:0]    strip_target_q;
  logic [CARRY_W-1:0]  carry_q;
  logic [EXCESS_W-1:0] carry_wide;
  logic [EXCESS_W-1:0] frame_error2_q;
  logic [EXCESS_W-1:0] carry_limit;
  logic                end2_q;
  logic                carry_over;
  logic                carry_under;

  assign carry_wide = {{(EXCESS_W-CARRY_W){carry_q[CARRY_W-1]}}, carry_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rated_q       <= 1'b0;
      frame_share_q <= '0;
    end else if (ctl_in.op == OP_PIX && ctl_in.frame_start) begin
      rated_q       <= rate_en;
      frame_share_q <= share;
    end
  end

  // K settles three cycles after the frame's end, long before strip 1. A K
  // formed with a larger BUDGET can exceed eight shares, and the target then
  // stops at 0.
  logic [SHARE_W+1:0] strip_difference;

  assign strip_difference = {2'b00, share} - (SHARE_W+2)'($signed(carry_q) >>> 3);

  always_ff @(posedge clk) begin
    strip_target_q <= strip_difference[SHARE_W+1] ? '0 : strip_difference[SHARE_W:0];
  end

  always_ff @(posedge clk) begin
    frame_error2_q <= carry_wide + EXCESS_W'(bits_q) - EXCESS_W'({frame_share_q, 3'b000});
    if (!rst_n) begin
      end2_q <= 1'b0;
    end else begin
      end2_q <= end1_q & rated_q;
    end
  end

  assign carry_limit = EXCESS_W'({frame_share_q, 2'b00});
  assign carry_over  = ($signed(frame_error2_q) > $signed(carry_limit));
  assign carry_under = ($signed(frame_error2_q) < -$signed(carry_limit));

  always_ff @(posedge clk) begin
    if (!rst_n || abort1_q || (end1_q && !rated_q)) begin
      carry_q <= '0;
    end else if (end2_q) begin
      if (carry_over) begin
        carry_q <= CARRY_W'(carry_limit);
      end else if (carry_under) begin
        carry_q <= CARRY_W'(-carry_limit);
      end else begin
        carry_q <= CARRY_W'(frame_error2_q);
      end
    end
  end

  // Register groups that load on an enable are clocked through a gate of
  // their own. A group with a synchronous reset takes the reset into its
  // gate's enable, so that the reset reaches it while the load is idle.
  logic target_en;
  logic target_clk;
  logic spent_clk;

  assign target_en = ~rst_n | clear1_q | strip1_q;

  fsc_clock_gate u_clock_gate_target (
    .clk         (clk),
    .enable      (target_en),
    .test_enable (scan_en),
    .gclk        (target_clk)
  );

  fsc_clock_gate u_clock_gate_spent (
    .clk         (clk),
    .enable      (strip1_q),
    .test_enable (scan_en),
    .gclk        (spent_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || clear1_q) begin
      bits_q <= '0;
    end else begin
      bits_q <= bits_q + BITS_W'(cycle_bits1_q);
    end
  end

  always_ff @(posedge target_clk) begin
    if (!rst_n || clear1_q) begin
      target_q <= '0;
    end else begin
      target_q <= target_q + TARGET_W'(strip_target_q);
    end
  end

  always_ff @(posedge spent_clk) begin
    spent2_q <= bits_q;
    step2_q  <= step1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval2_q <= 1'b0;
    end else begin
      eval2_q <= strip1_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: excess E_s
  // ---------------------------------------------------------------------------
  logic [EXCESS_W-1:0] excess3_q;
  logic [Q_W-1:0]      step3_q;
  logic                eval3_q;

  logic excess_clk;

  fsc_clock_gate u_clock_gate_excess (
    .clk         (clk),
    .enable      (eval2_q),
    .test_enable (scan_en),
    .gclk        (excess_clk)
  );

  always_ff @(posedge excess_clk) begin
    excess3_q <= EXCESS_W'(spent2_q) - EXCESS_W'(target_q);
    step3_q   <= step2_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval3_q <= 1'b0;
    end else begin
      eval3_q <= eval2_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: step of the following strip, or of the next frame
  // ---------------------------------------------------------------------------
  logic [EXCESS_W-1:0] margin;
  logic                over;
  logic                under;

  assign margin = EXCESS_W'(budget[BUDGET_W-1:5]);
  assign over   = ($signed(excess3_q) > $signed(margin));
  assign under  = ($signed(excess3_q) < -$signed(margin));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_next <= '0;
    end else if (eval3_q) begin
      if (over && step3_q != STEP_MAX) begin
        q_next <= step3_q + Q_W'(1);
      end else if (under && step3_q != '0) begin
        q_next <= step3_q - Q_W'(1);
      end else begin
        q_next <= step3_q;
      end
    end
  end

endmodule
