--- base/model/fsc_model.py
+++ src/model/fsc_model.py
@@ -36,6 +36,17 @@
 BEAT_MASK     = (1 << BEAT_W) - 1
 LANE_CHOICES  = (2, 4)
 
+# -----------------------------------------------------------------------------
+# Registers
+# -----------------------------------------------------------------------------
+ID_VALUE      = 0x4653_4302
+REVISION      = ID_VALUE & 0xFF
+ST_FROZEN     = 1 << 0
+ST_PENDING    = 1 << 1
+ST_CMD_ERROR  = 1 << 4
+ST_ABORTED    = 1 << 5
+ST_HELD_SHIFT = 8
+
 
 # =============================================================================
 # Image generator
@@ -529,6 +540,7 @@
         self.appended = 0
         self.aborted = 0
         self.command_error = False
+        self.aborted_flag = False
 
     # frame start, carrying the trigger mark
     def begin(self, info):
@@ -568,11 +580,36 @@
         if self.trigger_pending and since_trigger >= self.post_count:
             self.frozen = True
 
-    def abort(self):
+    # clear is a write of 1 to STATUS bit 5 that takes effect in the counting cycle
+    def abort(self, clear=False):
         if self.frozen:
+            if clear:
+                self.aborted_flag = False
             return
         self.write_address = self.frame_start
         self.aborted += 1
+        self.aborted_flag = True
+
+    # core_rst_n alone returns the table, counts, flags and POST to reset
+    def core_reset(self):
+        self.__init__(POST_RESET)
+
+    # STATUS and FRAMES, with the readout taken as instantaneous
+    def status(self):
+        return (int(self.frozen) * ST_FROZEN
+                | int(self.trigger_pending and not self.frozen) * ST_PENDING
+                | int(self.command_error) * ST_CMD_ERROR
+                | int(self.aborted_flag) * ST_ABORTED
+                | len(self.table) << ST_HELD_SHIFT)
+
+    def write_status(self, value):
+        if value & ST_CMD_ERROR:
+            self.command_error = False
+        if value & ST_ABORTED:
+            self.aborted_flag = False
+
+    def frames(self):
+        return (self.aborted & FRAME_NO_MASK) << 16 | (self.appended & FRAME_NO_MASK)
 
     # commands, with the readout taken as instantaneous
     def release(self):
--- base/rtl/fsc_allocator.sv
+++ src/rtl/fsc_allocator.sv
@@ -44,7 +44,8 @@
   output logic [SLOT_W:0]                      held_count,
   output logic [SLOT_W-1:0]                    oldest_slot,
   output logic [FRAME_NO_W-1:0]                frames_done,
-  output logic [FRAME_NO_W-1:0]                frames_aborted
+  output logic [FRAME_NO_W-1:0]                frames_aborted,
+  output logic                                 frame_aborted   // the event that counts an aborted frame
 );
 
   localparam int WING_BANKS = BANKS / 2;
@@ -375,5 +376,6 @@
   assign oldest_slot    = head_q;
   assign frames_done    = done_count_q;
   assign frames_aborted = abort_count_q;
+  assign frame_aborted  = aborted_q;
 
 endmodule
--- base/rtl/fsc_pkg.sv
+++ src/rtl/fsc_pkg.sv
@@ -80,7 +80,7 @@
   localparam logic [REG_ADDR_W-1:0] REG_FRAMES  = 12'h02C;
 
   // values
-  localparam logic [REG_DATA_W-1:0] ID_VALUE     = 32'h4653_4301;
+  localparam logic [REG_DATA_W-1:0] ID_VALUE     = 32'h4653_4302;   // low byte: revision (release 1.2)
   localparam logic [BUDGET_W-1:0]   BUDGET_RESET = 20'd10240;
   localparam logic [SLOT_W-1:0]     POST_RESET   = 6'd32;
 
--- base/rtl/fsc_regs_core.sv
+++ src/rtl/fsc_regs_core.sv
@@ -37,6 +37,7 @@
   input  logic [SLOT_W:0]       held_count,
   input  logic [FRAME_NO_W-1:0] frames_done,
   input  logic [FRAME_NO_W-1:0] frames_aborted,
+  input  logic                  frame_aborted,
   input  logic                  ro_busy,
   input  logic                  ro_done
 );
@@ -179,6 +180,18 @@
     end
   end
 
+  // STATUS.ABORTED (release 1.2). Set by the event that counts an aborted
+  // frame in FRAMES 31:16, so aborts while frozen leave it as it is; cleared
+  // by a write of 1 to STATUS bit 5 or by the core reset. A set in the cycle
+  // in which the clear takes effect wins, so no abort is lost. The release
+  // builds it from a spare flop, which has no reset and is on no scan chain:
+  // the core's synchronized reset clears it synchronously, as written here.
+  logic aborted_flag_q;
+
+  always_ff @(posedge clk) begin
+    aborted_flag_q <= rst_n & (frame_aborted | (aborted_flag_q & ~(write_status & req_wdata[5])));
+  end
+
   assign cmd_readout = readout_q;
   assign cmd_release = release_q;
 
@@ -209,6 +222,7 @@
         rdata[2]             = ro_busy;
         rdata[3]             = ro_done;
         rdata[4]             = cmd_error_q;
+        rdata[5]             = aborted_flag_q;
         rdata[8 +: SLOT_W+1] = held_count;
       end
       REG_TRIGGER[REG_ADDR_W-1:2]: begin
--- base/rtl/strahan_fsc.sv
+++ src/rtl/strahan_fsc.sv
@@ -233,6 +233,7 @@
   logic                   st_trig_valid;
   logic [FRAME_NO_W-1:0]  st_frames_done;
   logic [FRAME_NO_W-1:0]  st_frames_aborted;
+  logic                   st_frame_aborted;
   logic                   st_ro_busy;
   logic                   st_ro_done;
 
@@ -312,7 +313,8 @@
     .held_count       (st_held_count),
     .oldest_slot      (st_oldest_slot),
     .frames_done      (st_frames_done),
-    .frames_aborted   (st_frames_aborted)
+    .frames_aborted   (st_frames_aborted),
+    .frame_aborted    (st_frame_aborted)
   );
 
   // west wing: banks 0 to 3, east wing: banks 4 to 7
@@ -424,6 +426,7 @@
     .held_count       (st_held_count),
     .frames_done      (st_frames_done),
     .frames_aborted   (st_frames_aborted),
+    .frame_aborted    (st_frame_aborted),
     .ro_busy          (st_ro_busy),
     .ro_done          (st_ro_done)
   );
--- base/tb/README.rst
+++ src/tb/README.rst
@@ -49,9 +49,11 @@
                     the last word
 reset models        count edges after each reset port rises, so that an
                     access can be placed in the first cycle after it
-tile counter        counts core_clk edges and places each ``FRAMES`` read on
-                    a chosen edge by lengthening one apb_clk high phase by
-                    whole core_clk periods (section 5)
+tile counter        counts core_clk edges and places an APB access (each
+                    ``FRAMES`` read of the tile time, and the accesses of
+                    aborted_flag) on a chosen edge by lengthening one
+                    apb_clk high phase by whole core_clk periods
+                    (section 5)
 ==================  ==========================================================
 
 The image generator is the one of the test cases document (section 2) and
@@ -62,14 +64,14 @@
 2. Runs
 =======
 
-The twelve runs are listed below. The exact runs send a case's frames as its
-``params.hex`` gives them and compare the readout beat for beat with
+The thirteen runs are listed below. The exact runs send a case's frames as
+its ``params.hex`` gives them and compare the readout beat for beat with
 ``expected_beats.hex``, together with ``STATUS``, ``TRIGGER`` and ``FRAMES``
-at the freeze. The other runs disturb the sequence, and every frame they hold
-must match the fixed encoding of its stimulus index in
+at the freeze. The other runs disturb the sequence, and every frame they
+hold must match the fixed encoding of its stimulus index in
 ``frame_words_fixed.hex``, with the 64 frame-header bits checked field by
-field (sync, number, lanes, trigger mark and age, drop mark). The last column
-names the design-review finding that the run covers.
+field (sync, number, lanes, trigger mark and age, drop mark). The last
+column names the design-review finding that the run covers.
 
 ===============  =============  ================================================  =======
 Run              Case           Shows                                             Finding
@@ -148,6 +150,35 @@
                                 ``pix_sof``: the last word is dropped and
                                 flagged, the frame is held whole, and the next
                                 frame is accepted and held with the drop mark.
+                                The run ends with aborted_flag, since the design
+                                file holds at most twelve runs.
+aborted_flag     disturb        ``STATUS.ABORTED``, alone or at the end of        --
+                                commands. A frame cut at word 200 by a
+                                start mark sets it, and every ``STATUS`` read
+                                between two ``FRAMES`` reads agrees with the
+                                abort count. A write of 1 to bit 5 clears it
+                                alone, bit 4 clears only CMD_ERROR, and 0 clears
+                                neither, nor does bit 5 written to the other
+                                core registers. Frames of 24 words are then cut
+                                by start marks on known core_clk edges, and
+                                halving finds the first edge at which a
+                                ``FRAMES`` read shows the count. ``STATUS``
+                                reads on that edge and the one before show the
+                                flag change with the count. A clear on the
+                                counting cycle leaves the flag set (with the
+                                flag clear or set before), a clear one cycle
+                                later clears it, and one a cycle earlier is
+                                followed by the set. The flag is kept while
+                                frozen, after CMD.RELEASE and through
+                                ``apb_rst_n``, and a start mark or ``pix_rst_n``
+                                while frozen leaves it and the count alone.
+                                ``pix_rst_n`` in a frame counts an abort and
+                                sets it, between frames keeps it, and
+                                ``core_rst_n`` clears it. ``STATUS`` and ID are
+                                read in the first apb_clk cycle after each
+                                reset, and ``STATUS`` also in the first cycle
+                                after ``core_rst_n`` rises, which gives
+                                ``apb_pslverr``.
 ===============  =============  ================================================  =======
 
 The rows of the interface document's table of requests that meet are covered
@@ -155,10 +186,11 @@
 trigger rows by commands, the dropped-trigger row by resets_alone, the full
 table and oldest-frame rows by ring and capacity, the abort rows by
 resets_alone (``pix_rst_n``) and resets_min (frames cut short), the readout
-reset rows by resets_alone, and the full-buffer row by below_period. The
-drop of a word after the 512th of a frame (specification, section 4.3) is
-covered by commands, and a frame without padding (section 10.2) by
-worst_codes.
+reset rows by resets_alone, and the full-buffer row by below_period. Aborts
+by a start mark and by ``pix_rst_n``, while frozen and not, are also judged
+against ``STATUS.ABORTED`` by aborted_flag. The drop of a word after the
+512th of a frame (specification, section 4.3) is covered by commands, and a
+frame without padding (section 10.2) by worst_codes.
 
 3. Checks in every run
 ======================
@@ -194,38 +226,39 @@
 4. Run list and times
 =====================
 
-The runs are given to sign-off in this order. The times below are those of
-the sign-off bench check on the RTL, four runs at a time, on a shared
-machine.
+The runs are given to sign-off in this order. The times below were measured
+on the RTL with the bench built as in section 1, four runs at a time, on a
+shared machine.
 
 =====================  ==============  ==========
 Plusargs               Simulated time  Wall time
 =====================  ==============  ==========
-+test=workload         29 us           0.1 s
-+test=capacity         83 us           0.6 s
-+test=min_period       255 us          2.2 s
-+test=below_period     92 us           0.8 s
-+test=trigger_sweep    28 us           0.3 s
++test=workload         29 us           0.2 s
++test=capacity         83 us           0.4 s
++test=min_period       255 us          1.3 s
++test=below_period     92 us           0.5 s
++test=trigger_sweep    28 us           0.2 s
 +test=ring             130 us          0.7 s
-+test=worst_codes      44 us           0.4 s
++test=worst_codes      44 us           0.2 s
 +test=resets_alone     30 us           0.2 s
-+test=resets_min       135 us          1.0 s
++test=resets_min       135 us          0.7 s
 +seed=1
 +test=apb_reset        5 us            0.1 s
 +test=scan_occ         15 us           0.2 s
-+test=commands         32 us           0.3 s
++test=commands         57 us           0.4 s
 =====================  ==============  ==========
 
-The twelve runs took 6.9 s together, against the 40 s allowed for all runs.
-The packer's wide shifts now take little of the time, and most of what
-remains is Verilator's scheduling of clock edges and bench processes. Every
-expression that a process waits for is evaluated at every time step, and
-every process wakes at each edge that it waits for, so the bench keeps both
-few. The pixel driver is a clocked block, the held-frame check is a
-function, and the rarer conditions are polled on a clock edge. Frames are
-awaited by polling ``STATUS`` or ``FRAMES`` with a time limit rather than by
-fixed waits. The simulated times are otherwise set by the cases, and
-min_period keeps its 240 frames at the minimum period.
+Measured with aborted_flag as a run of its own, the runs took 1.4 s
+together, and 5.6 s one after another, against the 40 s allowed for all
+runs. The packer's wide shifts now take little of
+the time, and most of what remains is Verilator's scheduling of clock edges
+and bench processes. Every expression that a process waits for is evaluated
+at every time step, and every process wakes at each edge that it waits for,
+so the bench keeps both few. The pixel driver is a clocked block, the
+held-frame check is a function, and the rarer conditions are polled on a
+clock edge. Frames are awaited by polling ``STATUS`` or ``FRAMES`` with a
+time limit rather than by fixed waits. The simulated times are otherwise set
+by the cases, and min_period keeps its 240 frames at the minimum period.
 
 5. Limits
 =========
@@ -252,6 +285,18 @@
 512/508 times faster with the words back to back, since a frame of 512 words
 cannot fit in 508 cycles. LANES = 2 is not run.
 
+In aborted_flag each cut frame has the same image and length, and its start
+mark is driven a fixed number of pix_clk cycles after a falling apb_clk
+edge, so that every abort is counted on the same core_clk edge after its
+start mark. The run finds that edge once and then checks it again after the
+clears. It takes a read and a write of a core register as performed the same
+number of core_clk edges after their setup edge, so a write set on the edge
+of the last read that misses the count is performed in the counting cycle.
+The run fails unless core_clk is half the pix_clk period and apb_clk a whole
+number of core_clk periods. An abort while frozen changes nothing that the
+ports show, so it is judged 300 core_clk cycles after the whole frame that
+cut it has been sent.
+
 Shift with a running scan_clk is judged only by the function after the
 resets that follow it. The RTL has no chains and keeps its state in shift,
 whereas the stitched netlist moves every scan flop, so no functional state
--- base/tb/strahan_fsc_tb.sv
+++ src/tb/strahan_fsc_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDR_TRIGGER = 12'h028;
   localparam logic [11:0] ADDR_FRAMES  = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4653_4301;
+  localparam logic [31:0] ID_VALUE     = 32'h4653_4302;
   localparam logic [31:0] PARAM_VALUE  = {8'd0, 12'd2048, 8'd64, 4'(LANES)};
 
   localparam int          ST_FROZEN    = 0;
@@ -30,6 +30,7 @@
   localparam int          ST_BUSY      = 2;
   localparam int          ST_DONE      = 3;
   localparam int          ST_ERROR     = 4;
+  localparam int          ST_ABORTED   = 5;
 
   localparam logic [31:0] CMD_READOUT  = 32'h1;
   localparam logic [31:0] CMD_RELEASE  = 32'h2;
@@ -349,6 +350,7 @@
   bit     apb_lock        = 1'b0;
   int     apb_count       = 0;
   longint apb_setup_edge  = 0;
+  real    apb_setup_time  = 0.0;
   bit     apb_rst_at_edge = 1'b0;
 
   always @(posedge apb_clk) apb_rst_at_edge = !apb_rst_n;
@@ -434,6 +436,7 @@
 
     @(posedge apb_clk);
     apb_setup_edge = core_edges;
+    apb_setup_time = $realtime;
     copy_low_setup = core_copy_low_sure();
     copy_low_any   = core_copy_low_maybe();
 
@@ -553,6 +556,7 @@
   int          frame_age       [0:MAX_FRAMES-1];
   int          frame_q         [0:MAX_FRAMES-1];
   real         frame_sof_time  [0:MAX_FRAMES-1];
+  longint      frame_sof_edge  [0:MAX_FRAMES-1];
 
   int          frame_first_drop[0:MAX_FRAMES-1];
   int          frame_sent      [0:MAX_FRAMES-1];
@@ -614,7 +618,10 @@
         pix_data        = port_word(frame_data[index], w);
         port_frame      = index;
         port_word_index = w;
-        if (w == 0) frame_sof_time[index] = $realtime;
+        if (w == 0) begin
+          frame_sof_time[index] = $realtime;
+          frame_sof_edge[index] = core_edges;
+        end
         if (w == FRAME_WORDS - 1) frame_complete[index] = 1'b1;
       end
       if (pix_step >= pix_count) pix_request = 0;
@@ -630,9 +637,9 @@
   endtask
 
   // Sends one frame. A frame with checked data takes the next stimulus index;
-  // traffic frames take images beyond the case files.
+  // traffic frames take images beyond the case files, or the image given.
   task automatic send_frame(input int trigger_word = -1, input bit checked = 1'b1,
-                            input int words = FRAME_WORDS);
+                            input int words = FRAME_WORDS, input int image = -1);
     int index;
     int data;
     index = frame_count;
@@ -642,7 +649,7 @@
       data_count++;
       if (fixed_frames > 0 && data >= fixed_frames) fail($sformatf("the case holds only %0d stimulus frames", fixed_frames));
     end else begin
-      data = 100000 + index;
+      data = (image >= 0) ? image : 100000 + index;
     end
     frame_count++;
     frame_data[index]       = data;
@@ -656,6 +663,7 @@
     frame_q[index]          = q_expected;
     frame_first_drop[index] = -1;
     frame_sof_time[index]   = 0.0;
+    frame_sof_edge[index]   = -1;
     frame_sent[index]       = 0;
     pix_command(1, index, words, trigger_word, 1'b0);
   endtask
@@ -1219,16 +1227,26 @@
   endfunction
 
   // setup edge on core_clk edge target, or at once if that has passed
-  task automatic read_frames_at(input longint target, input int ratio, output logic [31:0] data);
+  task automatic apb_at(input longint target, input int ratio, input bit write, input logic [11:0] addr,
+                        input logic [31:0] wdata, output logic [31:0] data);
     longint soonest;
     forever begin
-      // a read asked for at a falling edge has its setup edge 1.5 cycles later
+      // a transfer asked for at a falling edge has its setup edge 1.5 cycles later
       @(negedge apb_clk);
       soonest = core_edges + 3 * ratio / 2;
       if (target < soonest + ratio) break;
     end
     if (target > soonest) apb_stretch = (target - soonest) * core_period;
-    apb_read(ADDR_FRAMES, data);
+    if (write) begin
+      apb_write(addr, wdata);
+      data = '0;
+    end else begin
+      apb_read(addr, data);
+    end
+  endtask
+
+  task automatic read_frames_at(input longint target, input int ratio, output logic [31:0] data);
+    apb_at(target, ratio, 1'b0, ADDR_FRAMES, '0, data);
   endtask
 
   task automatic measure_tile(input int first, input int last, input real limit_ns, output int cycles,
@@ -2526,6 +2544,385 @@
   endtask
 
   // ===========================================================================
+  // STATUS.ABORTED
+  // ===========================================================================
+  // Every cut frame has the same image and length, and the coder waits for
+  // its fourth row when the next start mark arrives, so each abort is counted
+  // the same number of core_clk edges after its start mark.
+  localparam int CUT_WORDS   = 24;
+  localparam int CUT_IMAGE   = 200000;
+  localparam int LEAD_CYCLES = 60;
+  localparam int APB_RATIO   = 10;
+
+  int          aborted_count  = 0;
+  int          appended_count = 0;
+  logic [31:0] bracket_data   [2];
+  longint      bracket_edge   [2];
+
+  task automatic send_cut_frame();
+    send_frame(-1, 1'b0, CUT_WORDS, CUT_IMAGE);
+    pix_stop();
+  endtask
+
+  task automatic check_frames(input string what);
+    apb_check(ADDR_FRAMES, {16'(aborted_count), 16'(appended_count)}, {"FRAMES ", what});
+  endtask
+
+  task automatic check_aborted(input bit wanted, input string what);
+    logic [31:0] status;
+    read_status(status);
+    expect_equal({"STATUS.ABORTED ", what}, status[ST_ABORTED], wanted);
+  endtask
+
+  task automatic clear_aborted();
+    apb_write(ADDR_STATUS, 32'h20);
+    check_aborted(1'b0, "after writing 1 to it");
+  endtask
+
+  // The frame in progress is cut by a start mark LEAD_CYCLES pix_clk cycles
+  // after the next falling apb_clk edge, and one access has its setup edge
+  // offset core_clk edges after the edge that drives that start mark. With
+  // bracket, FRAMES is also read just before and just after that access.
+  task automatic abort_with_access(input int offset, input bit write, input logic [11:0] addr,
+                                   input logic [31:0] wdata, input bit bracket, output logic [31:0] data);
+    longint mark_edge;
+    int     index;
+    check_frames("before a placed abort");
+    @(negedge apb_clk);
+    index = frame_count;
+    fork
+      begin
+        pix_idle(LEAD_CYCLES);
+        send_cut_frame();
+      end
+      begin
+        @(negedge pix_clk);
+        mark_edge = core_edges + 2 * LEAD_CYCLES;
+        if (bracket) begin
+          apb_read(ADDR_FRAMES, bracket_data[0]);
+          bracket_edge[0] = apb_setup_edge - mark_edge;
+        end
+        apb_at(mark_edge + offset, APB_RATIO, write, addr, wdata, data);
+        if (apb_setup_edge != mark_edge + offset) begin
+          fail($sformatf("access to 0x%03h set %0d core_clk edges after the start mark, not %0d",
+                         addr, apb_setup_edge - mark_edge, offset));
+        end
+        if (bracket) begin
+          apb_read(ADDR_FRAMES, bracket_data[1]);
+          bracket_edge[1] = apb_setup_edge - mark_edge;
+        end
+      end
+    join
+    if (frame_sof_edge[index] != mark_edge) begin
+      fail($sformatf("start mark on core_clk edge %0d, expected %0d", frame_sof_edge[index], mark_edge));
+    end
+    aborted_count++;
+    core_cycles(100);
+  endtask
+
+  task automatic frames_at_mark(input int offset, output bit counted);
+    logic [31:0] data;
+    abort_with_access(offset, 1'b0, ADDR_FRAMES, '0, 1'b0, data);
+    if (data[15:0] != 16'(appended_count) || (data[31:16] != 16'(aborted_count) && data[31:16] != 16'(aborted_count - 1))) begin
+      fail($sformatf("FRAMES 0x%08h read %0d edges after a start mark, expected %0d or %0d aborted",
+                     data, offset, aborted_count - 1, aborted_count));
+    end
+    counted = (data[31:16] == 16'(aborted_count));
+  endtask
+
+  // First offset from the start mark at which a FRAMES read shows the abort,
+  // found by halving the span between a read that does not and one that does.
+  task automatic find_abort_edge(output int first, output int trials);
+    bit counted;
+    int low;
+    int high;
+    int middle;
+    low  = -30;
+    high = 250;
+    frames_at_mark(low, counted);
+    if (counted) fail($sformatf("abort counted before a FRAMES read %0d edges after its start mark", low));
+    frames_at_mark(high, counted);
+    if (!counted) fail($sformatf("abort not counted by a FRAMES read %0d edges after its start mark", high));
+    trials = 2;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      frames_at_mark(middle, counted);
+      trials++;
+      if (counted) high = middle;
+      else         low  = middle;
+    end
+    first = high;
+  endtask
+
+  // One reset alone for its minimum length, then one read in the first
+  // apb_clk cycle after it ends, that is after the APB copy releases for
+  // core_rst_n (or after the port rises, with early), after the APB domain
+  // leaves reset for apb_rst_n and after the pix domain leaves reset for
+  // pix_rst_n.
+  task automatic reset_then_read(input int which, input bit early, input logic [11:0] addr,
+                                 output logic [31:0] data, output bit error);
+    bit  done;
+    real released;
+    real cycle_low;
+    case (which)
+      0: begin
+        @(negedge apb_clk);
+        #(2.0);
+        core_rst_n = 1'b0;
+        #(reset_length(CORE_RST_CYCLES) + 10.0);
+        @(negedge apb_clk);
+        #(2.0);
+        core_rst_n = 1'b1;
+        released = $realtime;
+        cycle_low = early ? apb_period : 4.0 * apb_period;
+        if (!early) wait_edges_apb(4);
+      end
+      1: begin
+        @(negedge pix_clk);
+        #(0.3);
+        pix_rst_n = 1'b0;
+        #(reset_length(PIX_RST_CYCLES) + 10.0);
+        @(posedge apb_clk);
+        #(0.5);
+        pix_rst_n = 1'b1;
+        wait_edges_pix(2);
+        released = $realtime;
+        cycle_low = 0.0;
+      end
+      default: begin
+        @(negedge apb_clk);
+        #(2.0);
+        apb_rst_n = 1'b0;
+        #(reset_length(APB_RST_CYCLES) + 10.0);
+        @(negedge apb_clk);
+        #(2.0);
+        apb_rst_n = 1'b1;
+        released = $realtime;
+        cycle_low = 2.0 * apb_period;
+        wait_edges_apb(2);
+      end
+    endcase
+    apb_transfer(1'b0, addr, '0, data, error, done);
+    if (!done) fail($sformatf("read of 0x%03h after reset %0d got no apb_pready", addr, which));
+    if (apb_setup_time - released <= cycle_low || apb_setup_time - released > cycle_low + apb_period) begin
+      fail($sformatf("read of 0x%03h after reset %0d set up %0.1f ns after the release, not in the first cycle",
+                     addr, which, apb_setup_time - released));
+    end
+  endtask
+
+  task automatic run_aborted_flag();
+    logic [31:0] data;
+    logic [31:0] frames_earlier;
+    logic [31:0] frames_later;
+    logic [31:0] status;
+    bit          error;
+    bit          counted;
+    bit          straddled;
+    int          reads;
+    int          first;
+    int          trials;
+    int          index;
+    real         deadline;
+
+    if (core_period * 2.0 - pix_period > 0.001 || pix_period - core_period * 2.0 > 0.001 ||
+        apb_period - APB_RATIO * core_period > 0.001 || APB_RATIO * core_period - apb_period > 0.001) begin
+      fail($sformatf("accesses are set on core_clk edges only with core_clk at half pix_clk, not %0.3f ns", core_period));
+    end
+    start_fixed("disturb");
+    check_aborted(1'b0, "after reset");
+
+    // abort in mid-burst
+    fork
+      begin
+        send_frame();
+        pix_idle(4);
+        send_frame(-1, 1'b0, 200);
+        send_frame();
+        pix_idle(4);
+        send_frame();
+        pix_stop();
+      end
+      begin
+        deadline  = $realtime + 8000.0;
+        reads     = 0;
+        straddled = 1'b0;
+        apb_read(ADDR_FRAMES, frames_earlier);
+        do begin
+          read_status(status);
+          apb_read(ADDR_FRAMES, frames_later);
+          reads++;
+          if (frames_earlier[31:16] != 0 && !status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h after FRAMES 0x%08h", status, frames_earlier));
+          if (frames_later[31:16] == 0 && status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h before FRAMES 0x%08h", status, frames_later));
+          if (frames_earlier[31:16] == 0 && frames_later[31:16] != 0) straddled = 1'b1;
+          frames_earlier = frames_later;
+          if ($realtime > deadline) fail($sformatf("FRAMES 0x%08h, expected 0x00010003", frames_later));
+        end while (frames_later != 32'h0001_0003);
+      end
+    join
+    aborted_count  = 1;
+    appended_count = 3;
+    apb_check(ADDR_STATUS, 32'h0320, "STATUS after an abort in mid-burst");
+    report("aborted", $sformatf("frame cut at word 200 by a start mark: ABORTED with FRAMES 31:16 in %0d STATUS reads%s",
+                                reads, straddled ? ", one between the two FRAMES reads around the count" : ""));
+
+    // write 1 to clear, each bit alone
+    apb_write(ADDR_STATUS, 32'h0);
+    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 0");
+    apb_write(ADDR_STATUS, 32'hFFFF_FFDF);
+    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 1 to all but ABORTED");
+    apb_write(ADDR_CTRL,   32'h20);
+    apb_write(ADDR_BUDGET, param_word[6] | 32'h20);
+    apb_write(ADDR_QINIT,  32'(fixed_q) | 32'h20);
+    apb_write(ADDR_POST,   32'h20);
+    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing bit 5 of the other core registers");
+    program_core(0, int'(param_word[6]), fixed_q, int'(param_word[8]));
+    apb_write(ADDR_CMD, CMD_READOUT);
+    core_cycles(100);
+    apb_check(ADDR_STATUS, 32'h0330, "STATUS with CMD_ERROR and ABORTED");
+    apb_write(ADDR_STATUS, 32'h10);
+    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 1 to CMD_ERROR alone");
+    apb_write(ADDR_CMD, CMD_READOUT);
+    core_cycles(100);
+    apb_write(ADDR_STATUS, 32'h20);
+    apb_check(ADDR_STATUS, 32'h0310, "STATUS after writing 1 to ABORTED alone");
+    apb_write(ADDR_STATUS, 32'h10);
+    apb_check(ADDR_STATUS, 32'h0300, "STATUS after both cleared");
+    apb_write(ADDR_STATUS, 32'h30);
+    apb_check(ADDR_STATUS, 32'h0300, "STATUS after writing 1 to clear bits");
+    report("aborted", "a write of 1 to bit 5 clears ABORTED alone, bit 4 clears CMD_ERROR alone, 0 and other registers leave both");
+
+    // the edge on which an abort is counted
+    send_cut_frame();
+    core_cycles(100);
+    find_abort_edge(first, trials);
+    report("aborted", $sformatf("abort counted between FRAMES reads set %0d and %0d core_clk edges after its start mark, %0d trials",
+                                first - 1, first, trials));
+
+    // STATUS read on the same edges
+    clear_aborted();
+    abort_with_access(first - 1, 1'b0, ADDR_STATUS, '0, 1'b0, status);
+    expect_equal("STATUS.ABORTED read with the last FRAMES read before the count", status[ST_ABORTED], 0);
+    clear_aborted();
+    abort_with_access(first, 1'b0, ADDR_STATUS, '0, 1'b0, status);
+    expect_equal("STATUS.ABORTED read with the first FRAMES read after the count", status[ST_ABORTED], 1);
+    report("aborted", $sformatf("STATUS reads set %0d and %0d edges after the start mark show ABORTED 0 and 1, as FRAMES does",
+                                first - 1, first));
+
+    // A write set on the edge of the last read before the count is performed
+    // in the counting cycle, because a core register read and a write are
+    // performed the same number of core_clk edges after their setup edge.
+    clear_aborted();
+    abort_with_access(first - 1, 1'b1, ADDR_STATUS, 32'h20, 1'b1, data);
+    if (bracket_data[0][31:16] != 16'(aborted_count - 1) || bracket_data[1][31:16] != 16'(aborted_count)) begin
+      fail($sformatf("FRAMES 0x%08h before and 0x%08h after the clear do not bracket the abort", bracket_data[0], bracket_data[1]));
+    end
+    check_aborted(1'b1, "after a clear in the counting cycle, cleared before");
+    report("aborted", $sformatf("clear set %0d edges after the start mark between FRAMES reads of %0d aborted at edge %0d and %0d at edge %0d, and ABORTED kept",
+                                first - 1, bracket_data[0][31:16], bracket_edge[0], bracket_data[1][31:16], bracket_edge[1]));
+    abort_with_access(first - 1, 1'b1, ADDR_STATUS, 32'h20, 1'b1, data);
+    check_aborted(1'b1, "after a clear in the counting cycle, set before");
+    abort_with_access(first, 1'b1, ADDR_STATUS, 32'h20, 1'b0, data);
+    check_aborted(1'b0, "after a clear one cycle after the count");
+    abort_with_access(first - 2, 1'b1, ADDR_STATUS, 32'h20, 1'b0, data);
+    check_aborted(1'b1, "after a clear one cycle before the count");
+
+    // the counting edge has not moved
+    frames_at_mark(first - 1, counted);
+    if (counted) fail($sformatf("abort counted before a FRAMES read %0d edges after its start mark", first - 1));
+    frames_at_mark(first, counted);
+    if (!counted) fail($sformatf("abort not counted by a FRAMES read %0d edges after its start mark", first));
+    report("aborted", $sformatf("clears set %0d, %0d and %0d edges after the start mark leave ABORTED 0, 1 and 1, and FRAMES reads at %0d and %0d still straddle the count",
+                                first, first - 1, first - 2, first - 1, first));
+
+    // freeze and release
+    apb_write(ADDR_POST, 32'd0);
+    index = frame_count;
+    send_frame(0);
+    pix_stop();
+    expect_freeze(index, -1, 3000.0, "trigger frame");
+    aborted_count++;
+    appended_count++;
+    check_frames("after the freeze");
+    check_aborted(1'b1, "while frozen");
+    send_cut_frame();
+    send_frame(-1, 1'b0);
+    pix_stop();
+    core_cycles(300);
+    check_frames("after an abort while frozen");
+    read_status(status);
+    if ((status & 32'h3D) != 32'h21) fail($sformatf("STATUS 0x%08h after an abort while frozen", status));
+    release_ring("frozen with ABORTED");
+    check_aborted(1'b1, "after CMD.RELEASE");
+    clear_aborted();
+
+    index = frame_count;
+    send_frame(0);
+    pix_stop();
+    expect_freeze(index, -1, 3000.0, "second trigger frame");
+    appended_count++;
+    send_cut_frame();
+    send_frame(-1, 1'b0);
+    pix_stop();
+    core_cycles(300);
+    check_frames("after an abort while frozen");
+    check_aborted(1'b0, "after an abort while frozen");
+    send_cut_frame();
+    core_cycles(100);
+    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
+    if (error || (status & 32'h3D) != 32'h01) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n while frozen", status, error));
+    check_frames("after pix_rst_n while frozen");
+    release_ring("frozen without ABORTED");
+    check_aborted(1'b0, "after CMD.RELEASE");
+    report("aborted", "kept while frozen and after CMD.RELEASE, untouched by a start mark and by pix_rst_n while frozen");
+
+    // pix_rst_n alone
+    send_cut_frame();
+    core_cycles(100);
+    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
+    aborted_count++;
+    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n in a frame", status, error));
+    check_frames("after pix_rst_n in a frame");
+    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
+    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n between frames", status, error));
+    reset_then_read(1, 1'b0, ADDR_ID, data, error);
+    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after pix_rst_n", data, error));
+    check_frames("after pix_rst_n between frames");
+    report("aborted", "pix_rst_n in a frame counts an abort and sets ABORTED, between frames keeps it");
+
+    // apb_rst_n alone
+    reset_then_read(2, 1'b0, ADDR_STATUS, status, error);
+    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after apb_rst_n", status, error));
+    reset_then_read(2, 1'b0, ADDR_ID, data, error);
+    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after apb_rst_n", data, error));
+    check_frames("after apb_rst_n");
+    check_aborted(1'b1, "after apb_rst_n");
+    report("aborted", "apb_rst_n keeps ABORTED, STATUS and ID accepted in its first cycle");
+
+    // core_rst_n alone
+    reset_then_read(0, 1'b0, ADDR_STATUS, status, error);
+    if (error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) after core_rst_n", status, error));
+    aborted_count  = 0;
+    appended_count = 0;
+    reset_then_read(0, 1'b1, ADDR_STATUS, status, error);
+    if (!error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) before the APB copy of core_rst_n released", status, error));
+    reset_then_read(0, 1'b0, ADDR_ID, data, error);
+    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after core_rst_n", data, error));
+    check_reset_values("after core_rst_n alone");
+    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
+    if (error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n with ABORTED clear", status, error));
+    report("aborted", "core_rst_n clears ABORTED, STATUS gives apb_pslverr until the APB copy releases and 0 in the cycle after");
+
+    // set again after the resets
+    send_cut_frame();
+    send_cut_frame();
+    core_cycles(100);
+    aborted_count++;
+    check_frames("after the resets");
+    check_aborted(1'b1, "after an abort following the resets");
+    report("aborted", "an abort after the resets sets ABORTED again");
+  endtask
+
+  // ===========================================================================
   // Run selection
   // ===========================================================================
   // Each run has its own process, so that no single coroutine holds them all.
@@ -2544,7 +2941,9 @@
     void'($urandom(seed));
     case (test_name)
       "apb_reset", "scan_occ":          watchdog_ns = 60000.0;
-      "commands", "worst_codes":        watchdog_ns = 120000.0;
+      "aborted_flag":                   watchdog_ns = 60000.0;
+      "worst_codes":                    watchdog_ns = 120000.0;
+      "commands":                       watchdog_ns = 180000.0;
       "trigger_sweep", "resets_alone":  watchdog_ns = 150000.0;
       "resets_min":                     watchdog_ns = 500000.0;
       "workload", "capacity", "min_period", "ring", "below_period": watchdog_ns = 100000.0;
@@ -2620,6 +3019,15 @@
     #(0.1);
     if (test_name == "commands") begin
       run_commands();
+      run_aborted_flag();
+      finish_run();
+    end
+  end
+
+  initial begin : aborted_flag_run
+    #(0.1);
+    if (test_name == "aborted_flag") begin
+      run_aborted_flag();
       finish_run();
     end
   end
--- base/tests/test_model.py
+++ src/tests/test_model.py
@@ -471,6 +471,74 @@
 
 
 # =============================================================================
+# Registers
+# =============================================================================
+def test_revision():
+    assert model.ID_VALUE == 0x4653_4302
+    assert model.REVISION == 2
+    assert (model.ID_VALUE >> 8).to_bytes(3, "big") == b"FSC"
+
+
+def test_aborted_flag_set_and_clear():
+    allocator = model.Allocator()
+    store(allocator, 0, 20)
+    assert not allocator.aborted_flag and allocator.status() == 1 << 8
+    store(allocator, 1, 20, abort_after=5)
+    assert allocator.aborted_flag and allocator.aborted == 1
+    assert allocator.status() == model.ST_ABORTED | 1 << 8
+    assert allocator.frames() == 1 << 16 | 1
+
+    # write 1 to clear, each bit alone
+    allocator.write_status(0)
+    allocator.write_status(~model.ST_ABORTED & 0xFFFF_FFFF)
+    assert allocator.aborted_flag
+    assert allocator.readout() == [] and allocator.command_error
+    allocator.write_status(model.ST_CMD_ERROR)
+    assert allocator.aborted_flag and not allocator.command_error
+    allocator.readout()
+    allocator.write_status(model.ST_ABORTED)
+    assert not allocator.aborted_flag and allocator.command_error
+    assert allocator.status() == model.ST_CMD_ERROR | 1 << 8
+
+    # a clear in the counting cycle loses no abort, cleared or set before
+    allocator.begin(model.FrameInfo(2))
+    allocator.abort(clear=True)
+    assert allocator.aborted_flag and allocator.aborted == 2
+    allocator.begin(model.FrameInfo(3))
+    allocator.abort(clear=True)
+    assert allocator.aborted_flag and allocator.aborted == 3
+
+
+def test_aborted_flag_frozen_and_reset():
+    allocator = model.Allocator(post=0)
+    store(allocator, 0, 20, abort_after=3)
+    store(allocator, 1, 20, trigger=True)
+    assert allocator.frozen and allocator.aborted_flag
+    assert allocator.status() & 0x3F == model.ST_FROZEN | model.ST_ABORTED
+
+    # aborts while frozen are not counted and leave the flag
+    store(allocator, 2, 20, abort_after=3)
+    assert allocator.aborted_flag and allocator.aborted == 1
+    allocator.write_status(model.ST_ABORTED)
+    store(allocator, 3, 20, abort_after=3)
+    assert not allocator.aborted_flag and allocator.aborted == 1
+    allocator.begin(model.FrameInfo(4))
+    allocator.abort(clear=True)
+    assert not allocator.aborted_flag and allocator.aborted == 1
+
+    # CMD.RELEASE leaves it, core reset clears it with the counts
+    store(allocator, 5, 20, abort_after=3)
+    allocator.release()
+    assert not allocator.aborted_flag
+    store(allocator, 6, 20, abort_after=3)
+    allocator.release()
+    assert allocator.aborted_flag and allocator.aborted == 2
+    allocator.core_reset()
+    assert not allocator.aborted_flag and allocator.frames() == 0 and allocator.status() == 0
+    assert allocator.post == model.POST_RESET
+
+
+# =============================================================================
 # Cases
 # =============================================================================
 def test_exact_sequence_freeze():
