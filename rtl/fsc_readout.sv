// =============================================================================
// fsc_readout.sv : held-frame readout over the 64-bit beat port
// =============================================================================

module fsc_readout
  import fsc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            cmd_readout,
  input  logic                            frozen,
  input  logic [SLOT_W:0]                 held_count,
  input  logic [SLOT_W-1:0]               oldest_slot,

  // frame table
  output logic [SLOT_W-1:0]               ro_slot,
  input  logic [RING_ADDR_W-1:0]          ro_start,
  input  logic [RING_ADDR_W-1:0]          ro_len,

  // bank reads
  output logic                            ro_rd_en,
  output logic [RING_ADDR_W-1:0]          ro_rd_addr,
  input  logic [BANKS-1:0][WORD_W-1:0]    bank_rdata,

  // beat port
  output logic [BEAT_W-1:0]               rd_data,
  output logic                            rd_valid,
  output logic                            rd_last,
  input  logic                            rd_ready,

  // status
  output logic                            busy,
  output logic                            done
);

  localparam int BANK_SEL_W = RING_ADDR_W - BANK_ADDR_W;
  localparam int BEATS      = WORD_W / BEAT_W;
  localparam int BEAT_SEL_W = $clog2(BEATS);

  logic busy_q;
  logic done_q;
  logic start;

  assign start = cmd_readout & frozen & ~busy_q;

  // ===========================================================================
  // Fetch
  // ===========================================================================
  // One table entry per frame, oldest first, then one read per word. The
  // entry arrives two cycles after the slot, since the allocator registers
  // its read port. A word is read only once the previous one has left the
  // bank's output, which holds it until that bank is read again.
  logic [SLOT_W-1:0]      slot_q;
  logic [SLOT_W:0]        frames_left_q;
  logic                   load_q;
  logic                   entry_q;
  logic [RING_ADDR_W-1:0] addr_q;
  logic [RING_ADDR_W-1:0] words_left_q;
  logic                   last_word;
  logic                   pend_q;
  logic                   move;
  logic                   issue;

  assign last_word = (words_left_q == RING_ADDR_W'(1));
  assign issue     = busy_q & ~load_q & ~entry_q & (words_left_q != '0) & (~pend_q | move);

  // Register groups that load on an enable are clocked through a gate of
  // their own. A group with a synchronous reset takes the reset into its
  // gate's enable, so that the reset reaches it while the load is idle.
  logic words_left_en;
  logic words_left_clk;
  logic addr_en;
  logic addr_clk;

  assign words_left_en = ~rst_n | start | (~load_q & entry_q) | issue;
  assign addr_en       = entry_q | issue;

  fsc_clock_gate u_clock_gate_words_left (
    .clk         (clk),
    .enable      (words_left_en),
    .test_enable (scan_en),
    .gclk        (words_left_clk)
  );

  fsc_clock_gate u_clock_gate_addr (
    .clk         (clk),
    .enable      (addr_en),
    .test_enable (scan_en),
    .gclk        (addr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_left_q <= '0;
      load_q        <= 1'b0;
      entry_q       <= 1'b0;
    end else if (start) begin
      frames_left_q <= held_count;
      load_q        <= (held_count != '0);
      entry_q       <= 1'b0;
    end else if (load_q) begin
      load_q        <= 1'b0;
      entry_q       <= 1'b1;
    end else if (entry_q) begin
      entry_q       <= 1'b0;
    end else if (issue) begin
      if (last_word) begin
        frames_left_q <= frames_left_q - (SLOT_W+1)'(1);
        load_q        <= (frames_left_q != (SLOT_W+1)'(1));
      end
    end
  end

  // words left of the frame: cleared at the start, loaded from the entry,
  // counted down at each read
  always_ff @(posedge words_left_clk) begin
    if (!rst_n) begin
      words_left_q <= '0;
    end else if (start) begin
      words_left_q <= '0;
    end else if (entry_q) begin
      words_left_q <= ro_len;
    end else begin
      words_left_q <= words_left_q - RING_ADDR_W'(1);
    end
  end

  // slot and word address
  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= oldest_slot;
    end else if (issue && last_word) begin
      slot_q <= slot_q + SLOT_W'(1);
    end
  end

  always_ff @(posedge addr_clk) begin
    if (entry_q) begin
      addr_q <= ro_start;
    end else begin
      addr_q <= addr_q + RING_ADDR_W'(1);
    end
  end

  assign ro_slot = slot_q;

  // read request, registered again in the allocator before the bank pins
  logic                   rd_en_q;
  logic [RING_ADDR_W-1:0] rd_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
    end else begin
      rd_en_q <= issue;
    end
  end

  logic rd_addr_clk;

  fsc_clock_gate u_clock_gate_rd_addr (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (rd_addr_clk)
  );

  always_ff @(posedge rd_addr_clk) begin
    rd_addr_q <= addr_q;
  end

  assign ro_rd_en   = rd_en_q;
  assign ro_rd_addr = rd_addr_q;

  // ===========================================================================
  // Word in the bank
  // ===========================================================================
  // The word reaches the bank output two cycles after the request: one for
  // the allocator's register, one for the macro.
  logic                  bank_stage_q;
  logic [BANK_SEL_W-1:0] pend_bank_q;
  logic                  pend_last_q;
  logic                  avail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_q       <= 1'b0;
      bank_stage_q <= 1'b0;
    end else begin
      pend_q       <= issue | (pend_q & ~move);
      bank_stage_q <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pend_bank_q <= addr_q[RING_ADDR_W-1:BANK_ADDR_W];
      pend_last_q <= last_word;
    end
  end

  assign avail = pend_q & ~rd_en_q & ~bank_stage_q;

  // ===========================================================================
  // Read mux and read register
  // ===========================================================================
  // 2:1 in each pair's channel, 2:1 in each wing, then the centre 2:1 into
  // the read register.
  logic [3:0][WORD_W-1:0] pair_data;
  logic [1:0][WORD_W-1:0] wing_data;
  logic [WORD_W-1:0]      bank_word;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_data[p] = pend_bank_q[0] ? bank_rdata[2*p+1] : bank_rdata[2*p];
  end

  for (genvar w = 0; w < 2; w++) begin : g_wing
    assign wing_data[w] = pend_bank_q[1] ? pair_data[2*w+1] : pair_data[2*w];
  end

  assign bank_word = pend_bank_q[2] ? wing_data[1] : wing_data[0];

  logic [WORD_W-1:0]     word_q;
  logic                  word_valid_q;
  logic                  word_last_q;
  logic [BEAT_SEL_W-1:0] beat_q;
  logic                  beat_ready;
  logic                  beat_take;
  logic                  word_free;

  assign beat_take = word_valid_q & beat_ready;
  assign word_free = ~word_valid_q | (beat_take & (beat_q == BEAT_SEL_W'(BEATS - 1)));
  assign move      = avail & word_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      beat_q       <= '0;
    end else if (move) begin
      word_valid_q <= 1'b1;
      beat_q       <= '0;
    end else if (beat_take) begin
      word_valid_q <= (beat_q != BEAT_SEL_W'(BEATS - 1));
      beat_q       <= beat_q + BEAT_SEL_W'(1);
    end
  end

  logic word_clk;

  fsc_clock_gate u_clock_gate_word (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q      <= bank_word;
    word_last_q <= pend_last_q;
  end

  // ===========================================================================
  // Beat register and skid stage
  // ===========================================================================
  // rd_ready drives only the beat register's load and the skid flag. The
  // word side sees the registered skid flag.
  logic [BEAT_W-1:0] beat_data;
  logic              beat_last;
  logic [BEAT_W-1:0] out_data_q;
  logic              out_valid_q;
  logic              out_last_q;
  logic [BEAT_W-1:0] skid_data_q;
  logic              skid_last_q;
  logic              skid_valid_q;
  logic              out_load;

  assign beat_data  = word_q[beat_q*BEAT_W +: BEAT_W];
  assign beat_last  = word_last_q & (beat_q == BEAT_SEL_W'(BEATS - 1));
  assign beat_ready = ~skid_valid_q;
  assign out_load   = ~out_valid_q | rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= skid_valid_q | beat_take;
      out_last_q   <= skid_valid_q ? skid_last_q : beat_last;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat_data;
    end
  end

  // loads whenever empty, so its enable is free of rd_ready
  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
    end
  end

  assign rd_data  = out_data_q;
  assign rd_valid = out_valid_q;
  assign rd_last  = out_last_q;

  // ===========================================================================
  // Status
  // ===========================================================================
  logic drained;

  assign drained = (frames_left_q == '0) & ~pend_q & ~word_valid_q & ~skid_valid_q & ~out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else if (busy_q && drained) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  assign busy = busy_q;
  assign done = done_q;

endmodule
