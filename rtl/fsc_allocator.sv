// =============================================================================
// fsc_allocator.sv : frame ring, frame table, trigger and freeze
// =============================================================================

module fsc_allocator
  import fsc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // packer
  input  logic                                 wr_valid,
  input  logic [WORD_W-1:0]                    wr_data,
  input  logic                                 wr_first,
  // drop mark is for the frame header only
  // verilator lint_off UNUSEDSIGNAL
  input  frame_info_t                          wr_info,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                 frame_end,
  input  logic                                 frame_abort,

  // registers and readout
  input  logic [SLOT_W-1:0]                    post_frames,
  input  logic                                 cmd_release,
  input  logic                                 ro_busy,
  input  logic                                 ro_rd_en,
  input  logic [RING_ADDR_W-1:0]               ro_rd_addr,
  input  logic [SLOT_W-1:0]                    ro_slot,
  output logic [RING_ADDR_W-1:0]               ro_start,
  output logic [RING_ADDR_W-1:0]               ro_len,

  // frame banks
  output logic [BANKS-1:0]                     bank_ce,
  output logic [BANKS-1:0]                     bank_we,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]    bank_addr,
  output logic [WORD_W-1:0]                    bank_wdata_west,
  output logic [WORD_W-1:0]                    bank_wdata_east,

  // status
  output logic                                 frozen,
  output logic                                 trig_pending,
  output logic                                 trig_valid,
  output logic [FRAME_NO_W-1:0]                trig_frame_no,
  output logic [SLOT_W:0]                      held_count,
  output logic [SLOT_W-1:0]                    oldest_slot,
  output logic [FRAME_NO_W-1:0]                frames_done,
  output logic [FRAME_NO_W-1:0]                frames_aborted,
  output logic                                 frame_aborted   // the event that counts an aborted frame
);

  localparam int WING_BANKS = BANKS / 2;

  // ===========================================================================
  // State
  // ===========================================================================
  logic [RING_ADDR_W-1:0] wr_addr_q;
  logic [RING_ADDR_W-1:0] frame_start_q;
  logic [FRAME_NO_W-1:0]  frame_no_q;
  logic [FRAME_NO_W-1:0]  frames_after_q;
  logic                   writing_q;
  logic [SLOT_W-1:0]      head_q;
  logic [SLOT_W-1:0]      tail_q;
  logic [SLOT_W:0]        count_q;
  logic                   oldest_ok_q;
  logic                   frozen_q;
  logic                   trig_valid_q;
  logic [FRAME_NO_W-1:0]  trig_no_q;
  logic [SLOT_W-1:0]      post_q;
  logic [FRAME_NO_W-1:0]  done_count_q;
  logic [FRAME_NO_W-1:0]  abort_count_q;

  // Frame table, oldest at head_q. Only start addresses are stored: frames
  // in the table are contiguous (appended where the previous one ended, an
  // abort rewinds to that point), so a frame ends where the next one starts,
  // and the newest ends at the write address, which stands still while frozen.
  logic [RING_ADDR_W-1:0] table_start_q [FRAME_SLOTS];

  // ===========================================================================
  // Table read port
  // ===========================================================================
  // Registered, so an entry arrives one cycle after its slot. Shared by the
  // oldest-frame test and the readout: writes, and so removals, happen only
  // while not frozen, and the readout reads only while frozen. The next entry
  // is read through a rotated copy of the same select, which keeps an
  // increment off the select path.
  logic [SLOT_W-1:0]      read_slot;
  logic [SLOT_W-1:0]      newest_slot;
  logic [RING_ADDR_W-1:0] table_next [FRAME_SLOTS];
  logic [RING_ADDR_W-1:0] read_start;
  logic [RING_ADDR_W-1:0] next_start;
  logic [RING_ADDR_W-1:0] read_end;
  logic [RING_ADDR_W-1:0] read_start_q;
  logic [RING_ADDR_W-1:0] read_end_q;

  assign read_slot    = frozen_q ? ro_slot : head_q;
  assign newest_slot  = tail_q - SLOT_W'(1);
  assign read_start   = table_start_q[read_slot];
  assign next_start   = table_next[read_slot];
  assign read_end     = (read_slot == newest_slot) ? wr_addr_q : next_start;

  always_ff @(posedge clk) begin
    read_start_q <= read_start;
    read_end_q   <= read_end;
  end

  assign ro_start = read_start_q;
  assign ro_len   = read_end_q - read_start_q;

  for (genvar i = 0; i < FRAME_SLOTS; i++) begin : g_next
    assign table_next[i] = table_start_q[(i + 1) % FRAME_SLOTS];
  end

  // ===========================================================================
  // Events of the cycle
  // ===========================================================================
  // A release is applied first, then the packer's word, end or abort.
  logic                   release_ok;
  logic                   frozen_now;
  logic                   trig_now;
  logic [SLOT_W:0]        count_now;
  logic                   start_frame;
  logic                   do_write;
  logic                   do_end;
  logic                   do_abort;
  logic                   rewind;
  logic                   take_trigger;
  logic                   remove_hit;
  logic                   remove_full;
  logic                   remove;
  logic [FRAME_NO_W-1:0]  frames_step;
  logic                   post_reached;
  logic                   freeze;

  assign release_ok = cmd_release & ~ro_busy;
  assign frozen_now = frozen_q & ~release_ok;
  assign trig_now   = trig_valid_q & ~release_ok;
  assign count_now  = release_ok ? '0 : count_q;

  // A frame is written only from its first word on, so a frame that began
  // while frozen is left out after a release.
  assign start_frame  = wr_valid & wr_first & ~frozen_now;
  assign do_write     = wr_valid & ~frozen_now & (wr_first | writing_q);
  assign do_end       = frame_end & ~frozen_now & writing_q;
  assign do_abort     = frame_abort & ~frozen_now;
  assign rewind       = do_abort & writing_q;
  assign take_trigger = start_frame & wr_info.trig & ~trig_now;

  // Oldest frame removed before its first word is overwritten, or when full.
  // read_start_q trails head_q by a cycle, so the test is skipped in the cycle
  // after the head moves or a first frame is appended. No overwrite is missed
  // there: a frame is at least 19 words (4,096 codes of one bit or more and
  // the headers), so the next oldest start is never the next write address.
  assign remove_hit  = do_write & (count_now != '0) & oldest_ok_q & (wr_addr_q == read_start_q);
  assign remove_full = do_end & count_now[SLOT_W] & ~remove_hit;
  assign remove      = remove_hit | remove_full;

  // Frames after the trigger frame are summed at each frame start from the
  // step in frame number. The first frame written after pix_rst_n carries
  // the restart mark and counts from the reset, since its number restarted
  // at 0.
  assign frames_step  = wr_info.restart ? wr_info.frame_no + FRAME_NO_W'(1)
                                        : wr_info.frame_no - frame_no_q;
  assign post_reached = (frames_after_q[FRAME_NO_W-1:SLOT_W] != '0) | (frames_after_q[SLOT_W-1:0] >= post_q);
  assign freeze       = do_end & trig_now & post_reached;

  // ===========================================================================
  // Write address and frame in progress
  // ===========================================================================
  // Register groups that load on an enable are clocked through a gate of
  // their own. A group with a synchronous reset takes the reset into its
  // gate's enable, so that the reset reaches it while the load is idle.
  logic wr_addr_en;
  logic wr_addr_clk;
  logic frame_start_en;
  logic frame_start_clk;

  assign wr_addr_en     = ~rst_n | rewind | do_write;
  assign frame_start_en = ~rst_n | start_frame;

  fsc_clock_gate u_clock_gate_wr_addr (
    .clk         (clk),
    .enable      (wr_addr_en),
    .test_enable (scan_en),
    .gclk        (wr_addr_clk)
  );

  fsc_clock_gate u_clock_gate_frame_start (
    .clk         (clk),
    .enable      (frame_start_en),
    .test_enable (scan_en),
    .gclk        (frame_start_clk)
  );

  always_ff @(posedge wr_addr_clk) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
    end else if (rewind) begin
      wr_addr_q <= frame_start_q;
    end else begin
      wr_addr_q <= wr_addr_q + RING_ADDR_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing_q <= 1'b0;
    end else if (start_frame) begin
      writing_q <= 1'b1;
    end else if (do_end || rewind) begin
      writing_q <= 1'b0;
    end
  end

  always_ff @(posedge frame_start_clk) begin
    if (!rst_n) begin
      frame_start_q  <= '0;
      frame_no_q     <= '0;
      frames_after_q <= '0;
    end else begin
      frame_start_q  <= wr_addr_q;
      frame_no_q     <= wr_info.frame_no;
      frames_after_q <= take_trigger ? FRAME_NO_W'(wr_info.trig_age) : frames_after_q + frames_step;
    end
  end

  // ===========================================================================
  // Frame table
  // ===========================================================================
  // Increments are taken from the registers and only selected by the
  // late enables, which keeps the enables out of the carry chains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (release_ok) begin
      head_q <= tail_q;
    end else if (remove) begin
      head_q <= head_q + SLOT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (do_end) begin
      tail_q <= tail_q + SLOT_W'(1);
    end
  end

  // a release empties the table before this cycle's append
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (release_ok) begin
      count_q <= (SLOT_W+1)'(do_end);
    end else if (do_end && !remove) begin
      count_q <= count_q + (SLOT_W+1)'(1);
    end else if (remove && !do_end) begin
      count_q <= count_q - (SLOT_W+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_ok_q <= 1'b0;
    end else begin
      oldest_ok_q <= ~remove & ~(do_end & (count_now == '0));
    end
  end

  // Entries hold no reset: only the count_q entries from head_q are used.
  // Each entry is clocked through its own gate, open in the cycle in which
  // a frame end appends at that entry.
  for (genvar i = 0; i < FRAME_SLOTS; i++) begin : g_entry
    logic                   entry_en;
    logic                   entry_clk;
    logic [RING_ADDR_W-1:0] start_q;

    assign entry_en = do_end & (tail_q == SLOT_W'(i));

    fsc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_en),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      start_q <= frame_start_q;
    end

    assign table_start_q[i] = start_q;
  end

  // ===========================================================================
  // Trigger and freeze
  // ===========================================================================
  logic trigger_en;
  logic trigger_clk;

  assign trigger_en = ~rst_n | take_trigger;

  fsc_clock_gate u_clock_gate_trigger (
    .clk         (clk),
    .enable      (trigger_en),
    .test_enable (scan_en),
    .gclk        (trigger_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid_q <= 1'b0;
      frozen_q     <= 1'b0;
    end else begin
      trig_valid_q <= trig_now | take_trigger;
      frozen_q     <= frozen_now | freeze;
    end
  end

  always_ff @(posedge trigger_clk) begin
    if (!rst_n) begin
      trig_no_q <= '0;
      post_q    <= '0;
    end else begin
      trig_no_q <= wr_info.frame_no - FRAME_NO_W'(wr_info.trig_age);
      post_q    <= post_frames;
    end
  end

  // ===========================================================================
  // Frame counts
  // ===========================================================================
  // counted a cycle after the event, off the freeze and end paths
  logic ended_q;
  logic aborted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q   <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      ended_q   <= do_end;
      aborted_q <= do_abort;
    end
  end

  logic done_count_en;
  logic done_count_clk;
  logic abort_count_en;
  logic abort_count_clk;

  assign done_count_en  = ~rst_n | ended_q;
  assign abort_count_en = ~rst_n | aborted_q;

  fsc_clock_gate u_clock_gate_done_count (
    .clk         (clk),
    .enable      (done_count_en),
    .test_enable (scan_en),
    .gclk        (done_count_clk)
  );

  fsc_clock_gate u_clock_gate_abort_count (
    .clk         (clk),
    .enable      (abort_count_en),
    .test_enable (scan_en),
    .gclk        (abort_count_clk)
  );

  always_ff @(posedge done_count_clk) begin
    if (!rst_n) begin
      done_count_q <= '0;
    end else begin
      done_count_q <= done_count_q + FRAME_NO_W'(1);
    end
  end

  always_ff @(posedge abort_count_clk) begin
    if (!rst_n) begin
      abort_count_q <= '0;
    end else begin
      abort_count_q <= abort_count_q + FRAME_NO_W'(1);
    end
  end

  // ===========================================================================
  // Bank ports
  // ===========================================================================
  // Packer words while not frozen, readout reads while frozen. The write bus
  // and address are registered once per wing, so that each copy can be placed
  // at its wing's channel mouth; keep stops synthesis merging the copies.
  logic                   read_mode;
  logic [RING_ADDR_W-1:0] port_addr;
  logic                   port_en;
  logic [BANKS-1:0]       ce_q;
  logic                   we_west_q;
  logic                   we_east_q;
  logic [BANK_ADDR_W-1:0] addr_west_q;
  logic [BANK_ADDR_W-1:0] addr_east_q;
  logic [WORD_W-1:0]      wdata_west_q;
  logic [WORD_W-1:0]      wdata_east_q;

  assign read_mode = frozen_now;
  assign port_addr = read_mode ? ro_rd_addr : wr_addr_q;
  assign port_en   = read_mode ? ro_rd_en : do_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ce_q[b] <= port_en & (port_addr[RING_ADDR_W-1:BANK_ADDR_W] == 3'(b));
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_west_q <= 1'b0;
    end else begin
      we_west_q <= ~read_mode;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_east_q <= 1'b0;
    end else begin
      we_east_q <= ~read_mode;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    addr_west_q  <= port_addr[BANK_ADDR_W-1:0];
    wdata_west_q <= wr_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    addr_east_q  <= port_addr[BANK_ADDR_W-1:0];
    wdata_east_q <= wr_data;
  end

  assign bank_ce         = ce_q;
  assign bank_wdata_west = wdata_west_q;
  assign bank_wdata_east = wdata_east_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    if (b < WING_BANKS) begin : g_west
      assign bank_we[b]   = we_west_q;
      assign bank_addr[b] = addr_west_q;
    end else begin : g_east
      assign bank_we[b]   = we_east_q;
      assign bank_addr[b] = addr_east_q;
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================
  assign frozen         = frozen_q;
  assign trig_valid     = trig_valid_q;
  assign trig_pending   = trig_valid_q & ~frozen_q;
  assign trig_frame_no  = trig_no_q;
  assign held_count     = count_q;
  assign oldest_slot    = head_q;
  assign frames_done    = done_count_q;
  assign frames_aborted = abort_count_q;
  assign frame_aborted  = aborted_q;

endmodule
