// =============================================================================
// pointer_reset_tb.sv : row pointers under reset-path skew
// =============================================================================

`timescale 1ns/1ps

module pointer_reset_tb;

  import fsc_pkg::*;

  // ===========================================================================
  // Sweep sizes
  // ===========================================================================
  localparam int  DELAY_COMBOS = 9;
  localparam int  CASES        = 8;
  localparam real WATCHDOG_NS  = 30.0e6;

  // combination 0 has no skew, 1 to 4 delay the copy, 5 to 8 the own path
  function automatic real path_delay(input int step);
    case (step)
      0:       return 0.0;
      1:       return 0.3;
      2:       return 0.6;
      3:       return 0.9;
      default: return 1.0;
    endcase
  endfunction

  function automatic real own_delay(input int combo);
    return (combo > 4) ? path_delay(combo - 4) : 0.0;
  endfunction

  function automatic real copy_delay(input int combo);
    return (combo > 0 && combo <= 4) ? path_delay(combo) : 0.0;
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // core_clk rises at 0.563 + n ns and pix_clk at 0.9 + 2n ns. Every fall
  // time lies at least 12 ps away from both edge grids for every path delay.
  // core_run holds core_clk low from a falling edge, so that the writer can
  // fill the strip buffers, since the reader otherwise keeps pace with it.
  logic core_clk_free = 1'b0;
  logic pix_clk_free  = 1'b0;
  logic core_run      = 1'b1;
  logic core_clk;

  initial begin
    #0.563;
    forever begin
      core_clk_free = 1'b1;
      #0.5;
      core_clk_free = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.9;
    forever begin
      pix_clk_free = 1'b1;
      #1.0;
      pix_clk_free = 1'b0;
      #1.0;
    end
  end

  assign core_clk = core_clk_free & core_run;

  logic core_clk_g;
  logic pix_clk_g;

  fsc_occ u_occ_core (
    .clk_in    (core_clk),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .clk_out   (core_clk_g)
  );

  fsc_occ u_occ_pix (
    .clk_in    (pix_clk_free),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .clk_out   (pix_clk_g)
  );

  // ===========================================================================
  // Reset ports and paths
  // ===========================================================================
  logic core_rst_n         = 1'b0;
  logic pix_rst_n          = 1'b0;
  logic core_rst_n_at_core = 1'b0;
  logic core_rst_n_at_pix  = 1'b0;
  logic pix_rst_n_at_pix   = 1'b0;
  logic pix_rst_n_at_core  = 1'b0;
  real  core_to_core_ns    = 0.0;
  real  core_to_pix_ns     = 0.0;
  real  pix_to_pix_ns      = 0.0;
  real  pix_to_core_ns     = 0.0;

  always @(core_rst_n) core_rst_n_at_core <= #(core_to_core_ns) core_rst_n;
  always @(core_rst_n) core_rst_n_at_pix  <= #(core_to_pix_ns)  core_rst_n;
  always @(pix_rst_n)  pix_rst_n_at_pix   <= #(pix_to_pix_ns)   pix_rst_n;
  always @(pix_rst_n)  pix_rst_n_at_core  <= #(pix_to_core_ns)  pix_rst_n;

  logic core_rst_n_core;
  logic pix_rst_n_core;
  logic pix_rst_n_pix;
  logic core_rst_n_pix;

  fsc_reset_sync #(.SYNC_ASSERT(0)) u_core_rst_core (
    .clk (core_clk_g), .rst_n_in (core_rst_n_at_core), .test_mode (1'b0), .rst_n_out (core_rst_n_core)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_pix_rst_core (
    .clk (core_clk_g), .rst_n_in (pix_rst_n_at_core), .test_mode (1'b0), .rst_n_out (pix_rst_n_core)
  );
  fsc_reset_sync #(.SYNC_ASSERT(0)) u_pix_rst_pix (
    .clk (pix_clk_g), .rst_n_in (pix_rst_n_at_pix), .test_mode (1'b0), .rst_n_out (pix_rst_n_pix)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_core_rst_pix (
    .clk (pix_clk_g), .rst_n_in (core_rst_n_at_pix), .test_mode (1'b0), .rst_n_out (core_rst_n_pix)
  );

  // ===========================================================================
  // Writer, strip buffers and reader
  // ===========================================================================
  logic [PORT_W-1:0]           pix_data    = '0;
  logic                        pix_valid   = 1'b0;
  logic                        pix_sof     = 1'b0;
  logic                        pix_trigger = 1'b0;
  logic                        pix_overflow;

  logic                        buf_wen;
  logic [SB_ADDR_W-1:0]        buf_waddr;
  logic [SB_DATA_W-1:0]        buf_wdata0;
  logic [SB_DATA_W-1:0]        buf_wdata1;
  logic                        buf_ren;
  logic [SB_ADDR_W-1:0]        buf_raddr;
  logic [SB_DATA_W-1:0]        buf_rdata0;
  logic [SB_DATA_W-1:0]        buf_rdata1;
  logic [ROW_PTR_W-1:0]        wptr_gray;
  logic [ROW_PTR_W-1:0]        rptr_gray;

  logic                        frame_begin;
  pix_ctl_t                    lane_ctl;
  logic [LANES-1:0][PIX_W-1:0] lane_pixel;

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
    .scan_en (1'b0),
    .wclk    (pix_clk_g),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata0),
    .rclk    (core_clk_g),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata0)
  );

  fsc_strip_buffer u_strip_buffer_1 (
    .scan_en (1'b0),
    .wclk    (pix_clk_g),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata1),
    .rclk    (core_clk_g),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata1)
  );

  fsc_strip_reader u_strip_reader (
    .clk         (core_clk_g),
    .rst_n       (core_rst_n_core),
    .chan_rst_n  (pix_rst_n_core),
    .scan_en     (1'b0),
    .wptr_gray   (wptr_gray),
    .rptr_gray   (rptr_gray),
    .buf_ren     (buf_ren),
    .buf_raddr   (buf_raddr),
    .buf_rdata0  (buf_rdata0),
    .buf_rdata1  (buf_rdata1),
    .rate_en     (1'b0),
    .q_init      (3'd3),
    .q_next      (3'd0),
    .frame_begin (frame_begin),
    .lane_ctl    (lane_ctl),
    .lane_pixel  (lane_pixel)
  );

  // ===========================================================================
  // Reader outcome
  // ===========================================================================
  // Each HDR, END and ABORT is written to the outcome of the trial. An END
  // carries the number of pixel cycles and a checksum of the pixels of its
  // frame. An ABORT leaves out its pixel count, which follows the fall time.
  string  outcome      = "";
  int     pixel_cycles = 0;
  int     last_end     = -1;
  longint checksum     = 0;

  always @(posedge core_clk_g) begin
    case (lane_ctl.op)
      OP_HDR: begin
        outcome      = {outcome, $sformatf(" H[f%0d r%0d t%0d a%0d d%0d]", lane_ctl.info.frame_no,
                                           lane_ctl.info.restart, lane_ctl.info.trig,
                                           lane_ctl.info.trig_age, lane_ctl.info.drop)};
        pixel_cycles = 0;
        checksum     = 0;
        last_end     = -1;
      end
      OP_PIX: begin
        pixel_cycles++;
        for (int l = 0; l < LANES; l++) checksum = checksum * 3 + longint'(lane_pixel[l]);
      end
      OP_END: begin
        outcome  = {outcome, $sformatf(" E[%0d %08h]", pixel_cycles, checksum[31:0])};
        last_end = pixel_cycles;
      end
      OP_ABORT: begin
        outcome = {outcome, $sformatf(" A[f%0d r%0d t%0d a%0d d%0d]", lane_ctl.info.frame_no,
                                      lane_ctl.info.restart, lane_ctl.info.trig,
                                      lane_ctl.info.trig_age, lane_ctl.info.drop)};
        last_end = -1;
      end
      default: ;
    endcase
  end

  // ===========================================================================
  // Race windows
  // ===========================================================================
  // A window is open when a pointer synchronizer is cleared by the far
  // end's reset while the local copy of that reset is still high. They are
  // counted to show that the sweeps reach the races.
  bit                   core_window = 1'b0;
  bit                   pix_window  = 1'b0;
  logic [ROW_PTR_W-1:0] wptr_sync_last = '0;
  logic [ROW_PTR_W-1:0] rptr_sync_last = '0;

  always @(posedge core_clk_g) begin
    if (!pix_rst_n && pix_rst_n_core && u_strip_reader.wptr_sync == '0 && wptr_sync_last != '0) begin
      core_window = 1'b1;
    end
    wptr_sync_last = u_strip_reader.wptr_sync;
  end

  always @(posedge pix_clk_g) begin
    if (!core_rst_n && core_rst_n_pix && u_pixel_in.rptr_sync == '0 && rptr_sync_last != '0) begin
      pix_window = 1'b1;
    end
    rptr_sync_last = u_pixel_in.rptr_sync;
  end

  // ===========================================================================
  // Trial verdict
  // ===========================================================================
  bit    trial_failed = 1'b0;
  string trial_reason = "";

  function automatic void check(input bit ok, input string reason);
    if (!ok && !trial_failed) begin
      trial_failed = 1'b1;
      trial_reason = reason;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("UNIT FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // ===========================================================================
  // Pixel driver
  // ===========================================================================
  // One word per pix_clk cycle, driven at the falling edge. fall_mark fires
  // as the word that a case names is driven.
  event fall_mark;

  function automatic logic [PORT_W-1:0] word_data(input int frame, input int word);
    logic [PORT_W-1:0] data;
    for (int p = 0; p < 8; p++) begin
      data[p*PIX_W +: PIX_W] = PIX_W'((frame * 37 + word * 8 + p * 5) & 10'h3FF);
    end
    return data;
  endfunction

  task automatic send_word(input int frame, input int word, input bit trigger);
    @(negedge pix_clk_free);
    pix_valid   = 1'b1;
    pix_sof     = (word == 0);
    pix_trigger = trigger;
    pix_data    = word_data(frame, word);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge pix_clk_free);
      pix_valid   = 1'b0;
      pix_sof     = 1'b0;
      pix_trigger = 1'b0;
    end
  endtask

  task automatic send_frame(input int frame, input int words, input bit trigger, input int mark_word = -1);
    for (int w = 0; w < words; w++) begin
      send_word(frame, w, trigger && w == 0);
      if (w == mark_word) -> fall_mark;
    end
  endtask

  task automatic pulse_core_rst(input real fall_ns);
    #(fall_ns);
    core_rst_n = 1'b0;
    #50.0;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_pix_rst(input real fall_ns);
    #(fall_ns);
    pix_rst_n = 1'b0;
    #16.0;
    pix_rst_n = 1'b1;
  endtask

  // from the mark, or from the call with no_mark
  task automatic pulse_reset(input bit core, input real fall_ns, input bit no_mark = 1'b0);
    if (!no_mark) @(fall_mark);
    if (core) pulse_core_rst(fall_ns);
    else      pulse_pix_rst(fall_ns);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic full_reset();
    idle(1);
    core_run   = 1'b1;
    core_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    #60.0;
    core_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    #2.0;
    wait (core_rst_n_core && pix_rst_n_core && pix_rst_n_pix && core_rst_n_pix);
    idle(4);
    outcome      = "";
    last_end     = -1;
    trial_failed = 1'b0;
    trial_reason = "";
    core_window  = 1'b0;
    pix_window   = 1'b0;
  endtask

  // every row written has been read
  task automatic wait_reader_level();
    repeat (2) @(posedge pix_clk_free);
    wait (rptr_gray == wptr_gray);
    repeat (4) @(posedge pix_clk_free);
  endtask

  // The last frame is sent whole after the reset, so it must end with all
  // 1,024 pixel cycles, and every row must have been read.
  task automatic finish_trial(input string last_header);
    idle(40);
    check(last_end == 1024, "the last frame did not end whole");
    check(rptr_gray == wptr_gray && u_strip_reader.fetch_count_q == 5'(16),
          "rows left in the strip buffers");
    if (last_header != "") begin
      check(last_header_of(outcome) == last_header,
            $sformatf("last frame header %s, expected %s", last_header_of(outcome), last_header));
    end
  endtask

  function automatic string last_header_of(input string text);
    int start;
    start = -1;
    for (int i = 0; i + 1 < text.len(); i++) begin
      if (text.substr(i, i + 1) == "H[") start = i;
    end
    if (start < 0) return "none";
    for (int i = start; i < text.len(); i++) begin
      if (text[i] == "]") return text.substr(start, i);
    end
    return "none";
  endfunction

  // ===========================================================================
  // Mid-frame
  // ===========================================================================
  // Frame 0 is cut after 32 rows, and the reset falls while words 200 to
  // 207 are driven. Frame 1 carries a trigger and is sent whole.
  task automatic trial_mid_frame(input bit core, input real fall_ns);
    full_reset();
    fork
      send_frame(0, 256, 1'b0, 199);
      pulse_reset(core, fall_ns);
    join
    idle(20);
    send_frame(1, 512, 1'b1);
    finish_trial(core ? "H[f1 r0 t1 a0 d1]" : "H[f0 r1 t1 a0 d1]");
  endtask

  // ===========================================================================
  // At a frame start
  // ===========================================================================
  // Frame 0 is cut after 20 rows by frame 1, whose start word carries a
  // trigger. Frame 1 is cut after 20 rows and frame 2 is sent whole. The
  // falls cover the side that the late copy reaches: for core_rst_n the
  // writer taking the start word (driven 10 ns after the mark), for
  // pix_rst_n the reader taking the first row of frame 1 (written 7 ns
  // after the mark at word 5).
  task automatic trial_frame_start(input bit core, input real fall_ns);
    full_reset();
    fork
      begin
        send_frame(0, 160, 1'b0, core ? 155 : -1);
        send_frame(1, 160, 1'b1, core ? -1 : 5);
      end
      pulse_reset(core, fall_ns);
    join
    idle(20);
    send_frame(2, 512, 1'b0);
    finish_trial("");
  endtask

  // ===========================================================================
  // Waiting reader with a stale start mark
  // ===========================================================================
  // Frame 0 stops after 16 rows, so the row that the reader would fetch next
  // still holds frame 0's start mark. The reset falls while the reader waits.
  task automatic trial_waiting(input bit core, input real fall_ns);
    full_reset();
    send_frame(0, 128, 1'b1);
    idle(1);
    wait_reader_level();
    @(negedge pix_clk_free);
    pulse_reset(core, fall_ns, 1'b1);
    idle(40);
    send_frame(1, 512, 1'b1);
    finish_trial(core ? "H[f1 r0 t1 a0 d0]" : "H[f0 r1 t1 a0 d0]");
  endtask

  // ===========================================================================
  // Full buffers and a held trigger
  // ===========================================================================
  // Frame 0 (16 rows) is read, then core_clk is held and frame 1 fills all
  // 16 rows. The start word of frame 2 carries a trigger and is dropped, so
  // the trigger is held. core_clk runs again 1.2 ns before the reset falls,
  // and the start word of frame 3 is driven 8 ns after the edge that the
  // falls count from. Frame 4 is
  // sent whole. After core_rst_n alone it must carry the held trigger with
  // age 2 (frames 2 and 3 dropped).
  task automatic trial_full_held(input bit core, input real fall_ns);
    full_reset();
    send_frame(0, 128, 1'b0);
    idle(1);
    wait_reader_level();
    @(negedge core_clk_free);
    core_run = 1'b0;

    send_frame(1, 128, 1'b0);
    idle(4);
    send_word(2, 0, 1'b1);
    idle(8);
    fork
      begin
        idle(3);
        send_frame(3, 40, 1'b0);
      end
      begin
        #(fall_ns - 1.2);
        @(negedge core_clk_free);
        core_run = 1'b1;
      end
      pulse_reset(core, fall_ns, 1'b1);
    join
    idle(20);
    send_frame(4, 512, 1'b0);
    finish_trial(core ? "H[f4 r0 t1 a2 d1]" : "");
  endtask

  // ===========================================================================
  // Cases and sweep
  // ===========================================================================
  // Falls are first_ns + step_ns * k after the mark. Combination 0 sweeps
  // further by the largest path delay, and its outcomes are the reference.
  string case_name  [CASES] = '{"CM", "CS", "CW", "CF", "PM", "PS", "PW", "PF"};
  string case_title [CASES] = '{"core_rst_n mid-frame",
                                "core_rst_n at a frame start",
                                "core_rst_n while the reader waits on a stale start mark",
                                "core_rst_n with full buffers and a held trigger",
                                "pix_rst_n mid-frame",
                                "pix_rst_n at a frame start",
                                "pix_rst_n while the reader waits on a stale start mark",
                                "pix_rst_n with full buffers and a held trigger"};
  real   case_first [CASES] = '{0.05, 0.05, 0.025, 2.05, 0.05, 0.05, 0.025, 2.05};
  real   case_step  [CASES] = '{0.2,  0.2,  0.05,  0.1,  0.2,  0.2,  0.05,  0.1};
  int    case_falls [CASES] = '{80,   80,   40,    80,   80,   80,   40,    80};

  task automatic run_trial(input int index, input real fall_ns);
    bit core;
    core = (index < 4);
    case (index % 4)
      0:       trial_mid_frame(core, fall_ns);
      1:       trial_frame_start(core, fall_ns);
      2:       trial_waiting(core, fall_ns);
      default: trial_full_held(core, fall_ns);
    endcase
  endtask

  function automatic void set_paths(input int index, input int combo);
    core_to_core_ns = 0.0;
    core_to_pix_ns  = 0.0;
    pix_to_pix_ns   = 0.0;
    pix_to_core_ns  = 0.0;
    if (index < 4) begin
      core_to_core_ns = own_delay(combo);
      core_to_pix_ns  = copy_delay(combo);
    end else begin
      pix_to_pix_ns  = own_delay(combo);
      pix_to_core_ns = copy_delay(combo);
    end
  endfunction

  function automatic string paths(input int index);
    if (index < 4) return $sformatf("core_rst_n to core %0.1f, to pix %0.1f ns", core_to_core_ns, core_to_pix_ns);
    return $sformatf("pix_rst_n to pix %0.1f, to core %0.1f ns", pix_to_pix_ns, pix_to_core_ns);
  endfunction

  int total_trials  = 0;
  int total_failed  = 0;
  int total_planned = 0;

  task automatic run_case(input int index);
    bit    reference [string];
    int    falls;
    int    case_trials;
    int    case_failed;
    int    combo_failed;
    int    windows;
    string combo_falls;
    real   fall_ns;

    case_trials = 0;
    case_failed = 0;
    windows     = 0;
    for (int combo = 0; combo < DELAY_COMBOS; combo++) begin
      set_paths(index, combo);
      falls        = case_falls[index];
      if (combo == 0) falls += int'(1.0 / case_step[index]);
      combo_failed = 0;
      combo_falls  = "";
      for (int k = 0; k < falls; k++) begin
        fall_ns = case_first[index] + case_step[index] * k;
        run_trial(index, fall_ns);
        if (combo == 0) begin
          reference[outcome] = 1'b1;
        end else begin
          check(reference.exists(outcome), "outcome not seen without skew");
        end
        if (core_window || pix_window) windows++;
        case_trials++;
        if (trial_failed) begin
          case_failed++;
          combo_failed++;
          combo_falls = {combo_falls, $sformatf(" %0.3f", fall_ns)};
          if (case_failed <= 10) begin
            $display("FAIL    %s  %s  fall %0.3f ns: %s", case_name[index], paths(index), fall_ns, trial_reason);
            $display("        outcome:%s", outcome);
          end
        end
      end
      $display("RESULT  %s  %s  failing %3d/%0d%s", case_name[index], paths(index), combo_failed, falls,
               combo_failed != 0 ? {"  falls", combo_falls} : "");
    end
    $display("CASE    %s  %s  failing %0d of %0d trials, %0d outcomes without skew, race window open in %0d",
             case_name[index], case_title[index], case_failed, case_trials, reference.num(), windows);
    foreach (reference[text]) $display("        reference:%s", text);
    total_trials += case_trials;
    total_failed += case_failed;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    for (int index = 0; index < CASES; index++) begin
      total_planned += case_falls[index] * DELAY_COMBOS + int'(1.0 / case_step[index]);
    end

    for (int index = 0; index < CASES; index++) run_case(index);

    $display("TOTAL   failing %0d of %0d trials", total_failed, total_trials);
    if (total_trials != total_planned) $display("UNIT FAIL %0d trials run, %0d planned", total_trials, total_planned);
    else if (total_failed != 0)        $display("UNIT FAIL");
    else                               $display("UNIT PASS");
    $finish;
  end

endmodule
