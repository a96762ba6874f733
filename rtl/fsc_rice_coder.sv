// =============================================================================
// fsc_rice_coder.sv : residual map, Rice parameter, code and length
// =============================================================================

module fsc_rice_coder
  import fsc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  pix_ctl_t                            ctl_in,
  input  logic [RES_W-1:0]                    residual_in,
  output pix_ctl_t                            ctl_out,
  output logic [CODE_W-1:0]                   code,
  output logic [LEN_W-1:0]                    len,
  output logic [BLOCKS_PER_LANE-1:0][K_W-1:0] hdr_k
);

  localparam int BPL     = BLOCKS_PER_LANE;
  localparam int UNARY_W = $clog2(ESC_UNARY + 1);

  // ---------------------------------------------------------------------------
  // Stage 1: map, parameter and length
  // ---------------------------------------------------------------------------
  logic [BPL-1:0][K_W-1:0] k_q;
  logic                    pixel_op;
  logic                    frame_first;
  logic [K_W-1:0]          k;
  logic [MAP_W-1:0]        mapped;
  logic [MAP_W-1:0]        quotient;
  logic [MAP_W-1:0]        remainder_mask;
  logic                    escape;
  logic                    quotient_zero;
  logic                    quotient_ge2;
  logic [MAP_W-1:0]        payload;
  logic [UNARY_W-1:0]      unary;
  logic [LEN_W-1:0]        length;
  logic [K_W-1:0]          k_update;

  pix_ctl_t                ctl1_q;
  logic [MAP_W-1:0]        payload1_q;
  logic [UNARY_W-1:0]      unary1_q;
  logic                    marker1_q;
  logic [LEN_W-1:0]        length1_q;

  assign pixel_op    = (ctl_in.op == OP_PIX);
  assign frame_first = (ctl_in.strip == 3'd0) && (ctl_in.y == 3'd0) && (ctl_in.x == 3'd0);
  assign k           = frame_first ? K_W'(K_INIT) : k_q[ctl_in.blk];

  // 2r for r >= 0, -2r - 1 for r < 0
  assign mapped         = {residual_in[RES_W-2:0], 1'b0} ^ {MAP_W{residual_in[RES_W-1]}};
  assign quotient       = mapped >> k;
  assign remainder_mask = ~(~MAP_W'(0) << k);
  assign escape         = (quotient >= MAP_W'(ESC_UNARY));
  assign quotient_zero  = (quotient == '0);
  assign quotient_ge2   = (quotient[MAP_W-1:1] != '0);

  // The escape is the same shape as a code with u = 20 and all 11 bits of m.
  assign payload = escape ? mapped : (mapped & remainder_mask);
  assign unary   = escape ? UNARY_W'(ESC_UNARY) : quotient[UNARY_W-1:0];
  assign length  = escape ? LEN_W'(CODE_W) : (LEN_W'(quotient[UNARY_W-1:0]) + LEN_W'(1) + LEN_W'(k));

  always_comb begin
    k_update = k;
    if (quotient_zero && k != '0) begin
      k_update = k - K_W'(1);
    end else if (quotient_ge2 && k != K_W'(K_MAX)) begin
      k_update = k + K_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_q <= {BPL{K_W'(K_INIT)}};
    end else if (pixel_op) begin
      k_q[ctl_in.blk] <= k_update;
    end
  end

  // Start parameter of each block, held for the strip and clocked through
  // a gate that opens at the strip's first pixel and with the reset.
  logic hdr_k_en;
  logic hdr_k_clk;

  assign hdr_k_en = ~rst_n | (pixel_op & ctl_in.strip_start);

  fsc_clock_gate u_clock_gate_hdr_k (
    .clk         (clk),
    .enable      (hdr_k_en),
    .test_enable (scan_en),
    .gclk        (hdr_k_clk)
  );

  always_ff @(posedge hdr_k_clk) begin
    if (!rst_n) begin
      hdr_k <= {BPL{K_W'(K_INIT)}};
    end else begin
      for (int j = 0; j < BPL; j++) begin
        hdr_k[j] <= (ctl_in.strip == 3'd0) ? K_W'(K_INIT) : k_q[j];
      end
    end
  end

  // Codes of other operations are zero with length zero.
  always_ff @(posedge clk) begin
    payload1_q <= pixel_op ? payload : '0;
    unary1_q   <= pixel_op ? unary : '0;
    marker1_q  <= pixel_op;
    length1_q  <= pixel_op ? length : '0;
    ctl1_q     <= ctl_in;
    if (!rst_n) begin
      marker1_q <= 1'b0;
      length1_q <= '0;
      ctl1_q.op <= OP_IDLE;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: code assembly
  // ---------------------------------------------------------------------------
  // u zeros, a one, then the payload, least significant bit first
  always_ff @(posedge clk) begin
    code    <= CODE_W'({payload1_q, marker1_q}) << unary1_q;
    len     <= length1_q;
    ctl_out <= ctl1_q;
    if (!rst_n) begin
      len        <= '0;
      ctl_out.op <= OP_IDLE;
    end
  end

endmodule
