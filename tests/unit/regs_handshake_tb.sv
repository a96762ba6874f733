// =============================================================================
// regs_handshake_tb.sv : register handshake under reset-path skew
// =============================================================================

`timescale 1ns/1ps

module regs_handshake_tb;

  import fsc_pkg::*;

  // ===========================================================================
  // Register map and values
  // ===========================================================================
  localparam logic [11:0] ADDR_BUDGET   = 12'h014;
  localparam logic [11:0] ADDR_POST     = 12'h01C;
  localparam logic [11:0] ADDR_CMD      = 12'h020;

  localparam logic [31:0] CMD_RELEASE   = 32'h2;
  localparam logic [31:0] BUDGET_RESET  = 32'd10240;
  localparam logic [31:0] POST_RESET    = 32'd32;
  localparam logic [31:0] BUDGET_FIRST  = 32'h0000_1234;
  localparam logic [31:0] BUDGET_SECOND = 32'h0000_5678;
  localparam logic [31:0] POST_FIRST    = 32'h15;
  localparam logic [31:0] POST_SECOND   = 32'h2A;

  localparam int          PHASES        = 100;
  localparam int          DELAY_STEPS   = 5;
  localparam real         WATCHDOG_NS   = 30.0e6;

`ifdef APB_RESET_COPY
  localparam int          APB_CORE_STEPS = DELAY_STEPS;
`else
  localparam int          APB_CORE_STEPS = 1;
`endif

  function automatic real path_delay(input int step);
    case (step)
      0:       return 0.0;
      1:       return 0.3;
      2:       return 0.6;
      3:       return 0.9;
      default: return 1.0;
    endcase
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // core_clk rises at 0.563 + n ns and apb_clk at 2.3 + 10n ns, so every
  // apb_clk edge follows a core_clk edge by 0.737 ns. The fall times of the
  // sweeps are offset from both edge grids by at least 5 ps for every path
  // delay, so that no reset reaches a flop at the instant of its clock edge.
  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  initial begin
    #0.563;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #2.3;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  logic core_clk_g;
  logic apb_clk_m;

  fsc_occ u_occ_core (
    .clk_in    (core_clk),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .clk_out   (core_clk_g)
  );

  fsc_clock_mux u_apb_clock_mux (
    .clk0    (apb_clk),
    .clk1    (1'b0),
    .sel     (1'b0),
    .clk_out (apb_clk_m)
  );

  // ===========================================================================
  // Reset ports and paths
  // ===========================================================================
  // Each path from a reset port to a synchronizer has its own delay, up to
  // the 1.0 ns that the func constraints allow.
  logic core_rst_n         = 1'b0;
  logic apb_rst_n          = 1'b0;
  logic core_rst_n_at_core = 1'b0;
  logic core_rst_n_at_apb  = 1'b0;
  logic apb_rst_n_at_apb   = 1'b0;
  logic apb_rst_n_at_core  = 1'b0;
  real  core_to_core_ns    = 0.0;
  real  core_to_apb_ns     = 0.0;
  real  apb_to_apb_ns      = 0.0;
  real  apb_to_core_ns     = 0.0;

  always @(core_rst_n) core_rst_n_at_core <= #(core_to_core_ns) core_rst_n;
  always @(core_rst_n) core_rst_n_at_apb  <= #(core_to_apb_ns)  core_rst_n;
  always @(apb_rst_n)  apb_rst_n_at_apb   <= #(apb_to_apb_ns)   apb_rst_n;
  always @(apb_rst_n)  apb_rst_n_at_core  <= #(apb_to_core_ns)  apb_rst_n;

  logic core_rst_n_core;
  logic core_rst_n_apb;
  logic apb_rst_n_apb;
  logic apb_rst_n_core;

  fsc_reset_sync #(.SYNC_ASSERT(0)) u_core_rst_core (
    .clk (core_clk_g), .rst_n_in (core_rst_n_at_core), .test_mode (1'b0), .rst_n_out (core_rst_n_core)
  );
  fsc_reset_sync #(.SYNC_ASSERT(0)) u_apb_rst_apb (
    .clk (apb_clk_m), .rst_n_in (apb_rst_n_at_apb), .test_mode (1'b0), .rst_n_out (apb_rst_n_apb)
  );
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_core_rst_apb (
    .clk (apb_clk_m), .rst_n_in (core_rst_n_at_apb), .test_mode (1'b0), .rst_n_out (core_rst_n_apb)
  );

  // APB_RESET_COPY builds the bench for RTL whose core takes a copy of
  // apb_rst_n and has no ack_error.
`ifdef APB_RESET_COPY
  fsc_reset_sync #(.SYNC_ASSERT(1)) u_apb_rst_core (
    .clk (core_clk_g), .rst_n_in (apb_rst_n_at_core), .test_mode (1'b0), .rst_n_out (apb_rst_n_core)
  );
`else
  assign apb_rst_n_core = 1'b1;
`endif

  // ===========================================================================
  // Registers under test
  // ===========================================================================
  logic                  apb_psel    = 1'b0;
  logic                  apb_penable = 1'b0;
  logic                  apb_pwrite  = 1'b0;
  logic [11:0]           apb_paddr   = '0;
  logic [31:0]           apb_pwdata  = '0;
  logic [31:0]           apb_prdata;
  logic                  apb_pready;
  logic                  apb_pslverr;

  logic                  req_toggle;
  logic [5:2]            req_addr;
  logic [31:0]           req_wdata;
  logic                  req_write;
  logic                  ack_toggle;
  logic                  ack_error;
  logic [31:0]           ack_rdata;

  logic                  rate_en;
  logic [BUDGET_W-1:0]   budget;
  logic [Q_W-1:0]        q_init;
  logic [SLOT_W-1:0]     post_frames;
  logic                  cmd_readout;
  logic                  cmd_release;

  fsc_regs_apb u_regs_apb (
    .clk         (apb_clk_m),
    .rst_n       (apb_rst_n_apb),
    .core_rst_n  (core_rst_n_apb),
    .scan_en     (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack_toggle  (ack_toggle),
`ifndef APB_RESET_COPY
    .ack_error   (ack_error),
`endif
    .ack_rdata   (ack_rdata)
  );

  // frame_begin is held high, so the shadowed outputs follow each write
  fsc_regs_core u_regs_core (
    .clk            (core_clk_g),
    .rst_n          (core_rst_n_core),
`ifdef APB_RESET_COPY
    .apb_rst_n      (apb_rst_n_core),
`endif
    .scan_en        (1'b0),
    .req_toggle     (req_toggle),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack_toggle     (ack_toggle),
`ifndef APB_RESET_COPY
    .ack_error      (ack_error),
`endif
    .ack_rdata      (ack_rdata),
    .frame_begin    (1'b1),
    .rate_en        (rate_en),
    .budget         (budget),
    .q_init         (q_init),
    .post_frames    (post_frames),
    .cmd_readout    (cmd_readout),
    .cmd_release    (cmd_release),
    .frozen         (1'b0),
    .trig_pending   (1'b0),
    .trig_valid     (1'b0),
    .trig_frame_no  ('0),
    .held_count     ('0),
    .frames_done    ('0),
    .frames_aborted ('0),
    .frame_aborted  (1'b0),
    .ro_busy        (1'b0),
    .ro_done        (1'b0)
  );

`ifdef APB_RESET_COPY
  assign ack_error = 1'b0;
`endif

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
  // Monitors
  // ===========================================================================
  // An answer is performed when the acknowledge moves at a core_clk edge
  // at which the core is out of reset and the error flag stays low. Moves
  // of the request toggle are counted apart by whether the APB domain was
  // in reset at that edge. Flop outputs are sampled before each edge.
  int          release_count    = 0;
  int          readout_count    = 0;
  int          performed_count  = 0;
  logic [31:0] performed_rdata  = '0;
  int          send_count       = 0;
  int          late_send_count  = 0;
  logic        ack_toggle_last  = 1'b0;
  logic        req_toggle_last  = 1'b0;
  logic        core_up_at_edge  = 1'b0;
  logic        apb_up_at_edge   = 1'b0;

  always @(posedge core_clk_g) begin
    if (cmd_release) release_count++;
    if (cmd_readout) readout_count++;
    core_up_at_edge = core_rst_n_core;
  end

  always @(negedge core_clk_g) begin
    if (ack_toggle !== ack_toggle_last) begin
      if (core_up_at_edge && !ack_error) begin
        performed_count++;
        performed_rdata = ack_rdata;
      end
      ack_toggle_last = ack_toggle;
    end
  end

  always @(posedge apb_clk_m) apb_up_at_edge = apb_rst_n_apb;

  always @(negedge apb_clk_m) begin
    if (req_toggle !== req_toggle_last) begin
      if (apb_up_at_edge) send_count++;
      else                late_send_count++;
      req_toggle_last = req_toggle;
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  // The master shares apb_rst_n: its fall ends a transfer at once, without
  // the completing edge.
  bit apb_abandoned = 1'b0;

  always @(negedge apb_rst_n) begin
    apb_abandoned = 1'b1;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    int cycles;
    bit stalled;

    rdata   = '0;
    error   = 1'b0;
    done    = 1'b0;
    stalled = 1'b0;

    // setup phase in the first cycle after the APB domain leaves reset
    @(negedge apb_clk);
    while (!apb_rst_n || !apb_rst_n_apb) @(negedge apb_clk);
    apb_abandoned = 1'b0;
    apb_psel      = 1'b1;
    apb_penable   = 1'b0;
    apb_pwrite    = write;
    apb_paddr     = addr;
    apb_pwdata    = write ? wdata : 32'hDEAD_BEEF;

    // access phase until apb_pready
    @(negedge apb_clk);
    if (!apb_abandoned) apb_penable = 1'b1;
    cycles = 1;
    while (!apb_abandoned && !done && !stalled) begin
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge apb_clk);
        done = !apb_abandoned;
      end else if (cycles == 40) begin
        stalled = 1'b1;
        check(1'b0, $sformatf("access to 0x%03h: no apb_pready after 40 cycles", addr));
      end else begin
        @(negedge apb_clk);
        cycles++;
      end
    end

    if (done) @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input string when);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    check(done && !error, $sformatf("%s: write of 0x%0h to 0x%03h gave done %0d, pslverr %0d",
                                    when, data, addr, done, error));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted, input string when);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_transfer(1'b0, addr, '0, rdata, error, done);
    check(done && !error && rdata == wanted,
          $sformatf("%s: read of 0x%03h gave done %0d, pslverr %0d, data 0x%0h, expected 0x%0h",
                    when, addr, done, error, rdata, wanted));
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  // Both resets together for 60 ns clear both ends of the handshake. The
  // trial starts once every synchronizer has released.
  task automatic full_reset();
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #60.0;
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    #2.0;
    wait (core_rst_n_core && core_rst_n_apb && apb_rst_n_apb && apb_rst_n_core);
    repeat (2) @(posedge apb_clk);
    release_count = 0;
    readout_count = 0;
    trial_failed  = 1'b0;
    trial_reason  = "";
  endtask

  task automatic settle();
    wait (core_rst_n_core && core_rst_n_apb && apb_rst_n_apb && apb_rst_n_core);
    repeat (30) @(posedge core_clk_g);
  endtask

  // ===========================================================================
  // Sweep bookkeeping
  // ===========================================================================
  int    case_trials;
  int    case_failed;
  int    combo_failed;
  string combo_falls;
  int    total_trials = 0;
  int    total_failed = 0;

  task automatic start_combo();
    combo_failed = 0;
    combo_falls  = "";
  endtask

  task automatic end_trial(input string name, input string paths, input real fall_ns);
    case_trials++;
    if (trial_failed) begin
      case_failed++;
      combo_failed++;
      combo_falls = {combo_falls, $sformatf(" %0.3f", fall_ns)};
      if (case_failed <= 40) begin
        $display("FAIL    %s  %s  fall %0.3f ns: %s", name, paths, fall_ns, trial_reason);
      end
    end
  endtask

  task automatic end_combo(input string name, input string paths);
    $display("RESULT  %s  %s  failing %3d/%0d%s", name, paths, combo_failed, PHASES,
             combo_failed != 0 ? {"  falls", combo_falls} : "");
  endtask

  task automatic end_case(input string name, input string title);
    $display("CASE    %s  %s  failing %0d of %0d trials", name, title, case_failed, case_trials);
    total_trials += case_trials;
    total_failed += case_failed;
  endtask

  function automatic string apb_paths();
`ifdef APB_RESET_COPY
    return $sformatf("apb_rst_n to apb %0.1f, to core %0.1f ns", apb_to_apb_ns, apb_to_core_ns);
`else
    return $sformatf("apb_rst_n to apb %0.1f ns", apb_to_apb_ns);
`endif
  endfunction

  function automatic string core_paths();
    return $sformatf("core_rst_n to core %0.1f, to apb %0.1f ns", core_to_core_ns, core_to_apb_ns);
  endfunction

  // ===========================================================================
  // Case A: apb_rst_n after a completed CMD.RELEASE
  // ===========================================================================
  // The fall is swept over one apb_clk period, from 0.05 ns after the edge
  // about 100 ns after the write, in steps of 0.1 ns.
  task automatic trial_apb_after_write(input real fall_ns);
    logic [31:0] rdata;
    bit          error;
    bit          done;

    full_reset();
    apb_transfer(1'b1, ADDR_CMD, CMD_RELEASE, rdata, error, done);
    check(done && !error, $sformatf("CMD.RELEASE write gave done %0d, pslverr %0d", done, error));

    repeat (10) @(posedge apb_clk);
    check(release_count == 1, $sformatf("CMD.RELEASE performed %0d times before the reset", release_count));
    #(fall_ns);
    apb_rst_n = 1'b0;
    #30.0;
    apb_rst_n = 1'b1;

    expect_read(ADDR_POST, POST_RESET, "first transfer after apb_rst_n");
    settle();
    check(release_count == 1, $sformatf("CMD.RELEASE performed %0d times", release_count));
    check(readout_count == 0, $sformatf("CMD.READOUT performed %0d times", readout_count));
    check(budget == BUDGET_RESET[BUDGET_W-1:0] && post_frames == POST_RESET[SLOT_W-1:0],
          "a core register changed without a write");
  endtask

  task automatic case_apb_after_write();
    case_trials = 0;
    case_failed = 0;
    for (int apb_step = 0; apb_step < DELAY_STEPS; apb_step++) begin
      for (int core_step = 0; core_step < APB_CORE_STEPS; core_step++) begin
        apb_to_apb_ns  = path_delay(apb_step);
        apb_to_core_ns = path_delay(core_step);
        start_combo();
        for (int phase = 0; phase < PHASES; phase++) begin
          trial_apb_after_write(0.05 + 0.1 * phase);
          end_trial("A", apb_paths(), 0.05 + 0.1 * phase);
        end
        end_combo("A", apb_paths());
      end
    end
    end_case("A", "apb_rst_n 30 ns after a completed CMD.RELEASE");
  endtask

  // ===========================================================================
  // Case B: core_rst_n as a request is sent
  // ===========================================================================
  // Three transfers leave the toggle at 1 and POST's value as the held read
  // data. The fourth reads or writes BUDGET, and core_rst_n (50 ns) falls
  // before_ns ahead of the apb_clk edge that sends its request, 20 ns after
  // the edge before its setup phase. The transfer completes normally when
  // the core performed it before its reset, and otherwise with apb_pslverr
  // and read data 0. BUDGET then reads its reset value.
  int case_clean;

  task automatic trial_core_at_request(input bit write, input real before_ns);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          performed;
    bit          normal;

    full_reset();
    expect_write(ADDR_BUDGET, BUDGET_FIRST, "before core_rst_n");
    expect_read(ADDR_BUDGET, BUDGET_FIRST, "before core_rst_n");
    expect_read(ADDR_POST, POST_RESET, "before core_rst_n");

    @(posedge apb_clk);
    performed = performed_count;
    fork
      apb_transfer(write, ADDR_BUDGET, BUDGET_SECOND, rdata, error, done);
      begin
        #(20.0 - before_ns);
        core_rst_n = 1'b0;
        #50.0;
        core_rst_n = 1'b1;
      end
    join

    normal = (performed_count > performed) && (write || performed_rdata == BUDGET_FIRST);
    if (done && !error) case_clean++;
    if (normal) begin
      check(done && !error && (write || rdata == BUDGET_FIRST),
            $sformatf("performed before the reset, but completed with done %0d, pslverr %0d, data 0x%0h",
                      done, error, rdata));
    end else begin
      check(done && error && rdata == '0,
            $sformatf("met the core reset, but completed with done %0d, pslverr %0d, data 0x%0h",
                      done, error, rdata));
    end

    settle();
    expect_read(ADDR_BUDGET, BUDGET_RESET, "first transfer after core_rst_n");
    expect_read(ADDR_POST, POST_RESET, "second transfer after core_rst_n");
    check(budget == BUDGET_RESET[BUDGET_W-1:0], $sformatf("budget output 0x%0h after core_rst_n", budget));
  endtask

  task automatic case_core_at_request(input string name, input string title, input bit write,
                                      input real first_ns, input real step_ns);
    case_trials = 0;
    case_failed = 0;
    case_clean  = 0;
    for (int core_step = 0; core_step < DELAY_STEPS; core_step++) begin
      for (int apb_step = 0; apb_step < DELAY_STEPS; apb_step++) begin
        core_to_core_ns = path_delay(core_step);
        core_to_apb_ns  = path_delay(apb_step);
        start_combo();
        for (int phase = 0; phase < PHASES; phase++) begin
          trial_core_at_request(write, first_ns + step_ns * phase);
          end_trial(name, core_paths(), first_ns + step_ns * phase);
        end
        end_combo(name, core_paths());
      end
    end
    end_case(name, title);
    $display("CASE    %s  %0d of %0d transfers completed without apb_pslverr", name, case_clean, case_trials);
    core_to_core_ns = 0.0;
    core_to_apb_ns  = 0.0;
  endtask

  // ===========================================================================
  // Case C: apb_rst_n abandons a CMD.RELEASE write
  // ===========================================================================
  // Two transfers before it leave the toggle at 0 and BUDGET's value as the
  // held read data, so the command sets the toggle to 1. The fall is swept
  // from the setup phase past the completing edge. The command must be
  // performed exactly once if its request was sent, and not at all if it
  // was not. A request sent at the edge at which the APB domain's reset
  // takes effect counts as sent, and such trials are counted. The first
  // transfer starts in the first cycle after the APB domain leaves reset.
  int case_late;

  task automatic trial_apb_abandons(input real fall_ns);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          sends;
    int          late_sends;
    bit          sent;

    full_reset();
    expect_write(ADDR_POST, POST_FIRST, "before apb_rst_n");
    expect_read(ADDR_BUDGET, BUDGET_RESET, "before apb_rst_n");

    @(posedge apb_clk);
    sends      = send_count;
    late_sends = late_send_count;
    fork
      apb_transfer(1'b1, ADDR_CMD, CMD_RELEASE, rdata, error, done);
      begin
        #(fall_ns);
        apb_rst_n = 1'b0;
        #30.0;
        apb_rst_n = 1'b1;
      end
    join
    sent = (send_count > sends) || (late_send_count > late_sends);
    if (send_count == sends && late_send_count > late_sends) case_late++;
    check(!done || !error, "CMD.RELEASE write completed with apb_pslverr");
    check(!done || sent, "CMD.RELEASE write completed without a request");

    expect_read(ADDR_POST, POST_FIRST, "first transfer after apb_rst_n");
    expect_write(ADDR_POST, POST_SECOND, "second transfer after apb_rst_n");
    expect_read(ADDR_POST, POST_SECOND, "third transfer after apb_rst_n");
    settle();
    check(post_frames == POST_SECOND[SLOT_W-1:0], $sformatf("post_frames output 0x%0h", post_frames));
    if (sent) check(release_count == 1, $sformatf("CMD.RELEASE sent and performed %0d times", release_count));
    else      check(release_count == 0, $sformatf("CMD.RELEASE not sent and performed %0d times", release_count));
    check(readout_count == 0, $sformatf("CMD.READOUT performed %0d times", readout_count));
  endtask

  task automatic case_apb_abandons();
    case_trials = 0;
    case_failed = 0;
    case_late   = 0;
    for (int apb_step = 0; apb_step < DELAY_STEPS; apb_step++) begin
      for (int core_step = 0; core_step < APB_CORE_STEPS; core_step++) begin
        apb_to_apb_ns  = path_delay(apb_step);
        apb_to_core_ns = path_delay(core_step);
        start_combo();
        for (int phase = 0; phase < PHASES; phase++) begin
          trial_apb_abandons(5.055 + 0.6 * phase);
          end_trial("C", apb_paths(), 5.055 + 0.6 * phase);
        end
        end_combo("C", apb_paths());
      end
    end
    end_case("C", "apb_rst_n during a CMD.RELEASE write");
    $display("CASE    C  %0d of %0d requests sent only at the edge at which apb_rst_n took effect", case_late, case_trials);
    apb_to_apb_ns  = 0.0;
    apb_to_core_ns = 0.0;
  endtask

  // ===========================================================================
  // Case D: apb_rst_n as core_rst_n ends
  // ===========================================================================
  // BUDGET is written, core_rst_n is held 50 ns, and apb_rst_n (30 ns) falls
  // from 20 ns before to 39 ns after the rise of core_rst_n. The core reset
  // returns BUDGET to its reset value, and apb_rst_n alone must leave it so.
  task automatic trial_apb_after_core(input real offset_ns);
    full_reset();
    expect_write(ADDR_BUDGET, BUDGET_FIRST, "before the resets");

    @(posedge apb_clk);
    #0.4;
    fork
      begin
        core_rst_n = 1'b0;
        #50.0;
        core_rst_n = 1'b1;
      end
      begin
        #(50.0 + offset_ns);
        apb_rst_n = 1'b0;
        #30.0;
        apb_rst_n = 1'b1;
      end
    join

    settle();
    check(budget == BUDGET_RESET[BUDGET_W-1:0], $sformatf("budget output 0x%0h after the resets", budget));
    expect_read(ADDR_BUDGET, BUDGET_RESET, "first transfer after the resets");
  endtask

  task automatic case_apb_after_core();
    case_trials = 0;
    case_failed = 0;
    start_combo();
    for (int phase = 0; phase < PHASES; phase++) begin
      trial_apb_after_core(-20.005 + 0.6 * phase);
      end_trial("D", "no path delay", -20.005 + 0.6 * phase);
    end
    end_combo("D", "no path delay");
    end_case("D", "apb_rst_n from 20 ns before the end of core_rst_n");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    int expected;

    expected = PHASES * (2 * DELAY_STEPS * APB_CORE_STEPS + 3 * DELAY_STEPS * DELAY_STEPS + 1);

    case_apb_after_write();
    case_core_at_request("B", "core_rst_n 0.005 to 0.995 ns before a read is sent", 1'b0, 0.005, 0.01);
    case_core_at_request("BR", "core_rst_n over a read, from its setup phase", 1'b0, -34.995, 0.5);
    case_core_at_request("BW", "core_rst_n over a write, from its setup phase", 1'b1, -34.995, 0.5);
    case_apb_abandons();
    case_apb_after_core();

    $display("TOTAL   failing %0d of %0d trials", total_failed, total_trials);
    if (total_trials != expected) $display("UNIT FAIL %0d trials counted, %0d run", total_trials, expected);
    else if (total_failed != 0)   $display("UNIT FAIL");
    else                          $display("UNIT PASS");
    $finish;
  end

endmodule
