// =============================================================================
// strahan_fsc_tb.sv : self-checking top-level testbench of strahan_fsc
// =============================================================================

`timescale 1ns/1ps

module strahan_fsc_tb;

  import fsc_pkg::*;

  // ===========================================================================
  // Register map and sizes
  // ===========================================================================
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_PARAM   = 12'h004;
  localparam logic [11:0] ADDR_CTRL    = 12'h010;
  localparam logic [11:0] ADDR_BUDGET  = 12'h014;
  localparam logic [11:0] ADDR_QINIT   = 12'h018;
  localparam logic [11:0] ADDR_POST    = 12'h01C;
  localparam logic [11:0] ADDR_CMD     = 12'h020;
  localparam logic [11:0] ADDR_STATUS  = 12'h024;
  localparam logic [11:0] ADDR_TRIGGER = 12'h028;
  localparam logic [11:0] ADDR_FRAMES  = 12'h02C;

  localparam logic [31:0] ID_VALUE     = 32'h4653_4302;
  localparam logic [31:0] PARAM_VALUE  = {8'd0, 12'd2048, 8'd64, 4'(LANES)};

  localparam int          ST_FROZEN    = 0;
  localparam int          ST_PENDING   = 1;
  localparam int          ST_BUSY      = 2;
  localparam int          ST_DONE      = 3;
  localparam int          ST_ERROR     = 4;
  localparam int          ST_ABORTED   = 5;

  localparam logic [31:0] CMD_READOUT  = 32'h1;
  localparam logic [31:0] CMD_RELEASE  = 32'h2;

  localparam int          FRAME_WORDS  = 512;
  localparam int          TILE_CYCLES  = 2 + 64 * 8 * (8 / LANES);
  localparam int          MAX_BEATS    = 16384;
  localparam int          MAX_WORDS    = 32768;
  localparam int          MAX_FRAMES   = 1024;
  localparam int          LOG_SIZE     = 4096;
  localparam logic [31:0] UNSET        = 32'hBAD0_BAD0;

  // minimum reset lengths as cycles of core_clk, pix_clk and apb_clk
  localparam int          CORE_RST_CYCLES [3] = '{50, 25, 5};
  localparam int          PIX_RST_CYCLES  [3] = '{16, 8, 0};
  localparam int          APB_RST_CYCLES  [3] = '{30, 15, 3};

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                   core_clk     = 1'b0;
  logic                   pix_clk      = 1'b0;
  logic                   apb_clk      = 1'b0;
  logic                   scan_clk     = 1'b0;
  logic                   core_rst_n   = 1'b0;
  logic                   pix_rst_n    = 1'b0;
  logic                   apb_rst_n    = 1'b0;
  logic                   test_mode    = 1'b0;
  logic                   scan_en      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in      = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [PORT_W-1:0]      pix_data     = '0;
  logic                   pix_valid    = 1'b0;
  logic                   pix_sof      = 1'b0;
  logic                   pix_trigger  = 1'b0;
  logic                   pix_overflow;
  logic [BEAT_W-1:0]      rd_data;
  logic                   rd_valid;
  logic                   rd_last;
  logic                   rd_ready     = 1'b0;
  logic                   apb_psel     = 1'b0;
  logic                   apb_penable  = 1'b0;
  logic                   apb_pwrite   = 1'b0;
  logic [11:0]            apb_paddr    = '0;
  logic [31:0]            apb_pwdata   = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;

  strahan_fsc dut (
    .core_clk     (core_clk),
    .pix_clk      (pix_clk),
    .apb_clk      (apb_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .pix_rst_n    (pix_rst_n),
    .apb_rst_n    (apb_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_trigger  (pix_trigger),
    .pix_overflow (pix_overflow),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_last      (rd_last),
    .rd_ready     (rd_ready),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The four clocks start at unrelated offsets, so that no edge of one lands
  // on an edge of another at the nominal periods.
  real    core_period = 1.0;
  real    pix_period  = 2.0;
  real    apb_period  = 10.0;
  real    apb_stretch = 0.0;
  bit     scan_clk_on = 1'b0;
  longint core_edges  = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #0.23;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.61;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // apb_stretch lengthens the next high phase and so moves every later edge.
  // The tile time uses it to place its reads of FRAMES.
  initial begin
    #1.37;
    forever begin
      #(apb_period / 2.0);
      apb_clk = 1'b1;
      #(apb_period / 2.0 + apb_stretch);
      apb_clk     = 1'b0;
      apb_stretch = 0.0;
    end
  end

  initial begin
    #3.71;
    forever begin
      #5.0;
      scan_clk = scan_clk_on ? ~scan_clk : 1'b0;
    end
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================
  bit     monitors_on  = 1'b0;
  bit     scan_active  = 1'b0;
  int     check_count  = 0;
  string  test_name    = "workload";
  int     seed         = 1;
  real    watchdog_ns  = 100000.0;

  bit     failed       = 1'b0;

  // The run ends at the end of this time step; the caller goes on until then.
  string  fail_context = "";

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (%s%s, %0.1f ns)", reason, test_name, fail_context, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    check_count++;
    if (seen !== wanted) fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic void report(input string group, input string text);
    if (!failed) $display("CHECK %-14s %s", group, text);
  endfunction

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
    end
  end

  // ===========================================================================
  // Image generator
  // ===========================================================================
  int unsigned image_seed    = 0;
  int unsigned image_pattern = 0;
  int unsigned image_noise   = 0;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [9:0] pixel(input int unsigned frame, input int unsigned row,
                                       input int unsigned column);
    logic [31:0] hash;
    int          value;
    hash = mix32(image_seed ^ (frame << 12) ^ (row << 6) ^ column);
    case (image_pattern)
      0: begin
        value = 384 + int'((3 * column + 2 * row + 5 * frame) & 32'd255);
        if (image_noise != 0) begin
          value = value + int'(hash & ((32'd1 << image_noise) - 32'd1)) - (1 << (image_noise - 1));
        end
        if (value < 0) value = 0;
        if (value > 1023) value = 1023;
      end
      1: value = 0;
      default: value = int'(hash & 32'd1023);
    endcase
    return 10'(value);
  endfunction

  // flat image of 512, outside the case files and the traffic images
  localparam int FLAT_IMAGE = 300000;

  function automatic logic [PORT_W-1:0] port_word(input int unsigned frame, input int unsigned word);
    logic [PORT_W-1:0] data;
    if (frame == FLAT_IMAGE) return {8{10'd512}};
    for (int i = 0; i < 8; i++) begin
      data[10 * i +: 10] = pixel(frame, word / 8, 8 * (word % 8) + i);
    end
    return data;
  endfunction

  // ===========================================================================
  // Case files
  // ===========================================================================
  string        case_dir       = "";
  logic [31:0]  param_word     [0:16];
  logic [64:0]  expected_beat  [0:MAX_BEATS-1];
  logic [255:0] fixed_word     [0:MAX_WORDS-1];
  logic [31:0]  fixed_index    [0:MAX_FRAMES-1];
  int           fixed_frames   = 0;
  int           fixed_q        = -1;
  int           budget_frame   = -1;
  int           budget_next    = 0;

  task automatic load_case(input string name, input bit exact);
    int          beats;
    int          last_line;
    logic [64:0] beat_mark;
    logic [255:0] word_mark;

    case_dir = {"tests/cases/", name, "/"};
    foreach (param_word[i]) param_word[i] = UNSET;
    $readmemh({case_dir, "params.hex"}, param_word);
    for (int i = 0; i < 15; i++) begin
      if (param_word[i] === UNSET) fail($sformatf("%sparams.hex holds fewer than 15 values", case_dir));
    end
    image_seed    = param_word[0];
    image_pattern = param_word[1];
    image_noise   = param_word[2];
    if (image_pattern > 2 || image_noise > 9) fail($sformatf("%sparams.hex: unknown image", case_dir));

    // BUDGET change, only in cases that give lines 15 and 16
    budget_frame = -1;
    if (param_word[15] !== UNSET || param_word[16] !== UNSET) begin
      if (param_word[15] === UNSET || param_word[16] === UNSET) fail($sformatf("%sparams.hex gives only one of lines 15 and 16", case_dir));
      budget_frame = int'(param_word[15]);
      budget_next  = int'(param_word[16]);
      if (budget_frame < 2 || budget_frame >= int'(param_word[3])) begin
        fail($sformatf("%sparams.hex: BUDGET change at frame %0d", case_dir, budget_frame));
      end
    end

    if (exact) begin
      beats = int'(param_word[12]);
      if (param_word[10] != 0 && (beats <= 0 || beats >= MAX_BEATS)) begin
        fail($sformatf("%sparams.hex: beat count %0d out of range", case_dir, beats));
      end
      beat_mark = {1'b1, UNSET, UNSET};
      for (int i = 0; i <= beats && i < MAX_BEATS; i++) expected_beat[i] = beat_mark;
      if (param_word[10] != 0) begin
        $readmemh({case_dir, "expected_beats.hex"}, expected_beat);
        if (expected_beat[beats - 1] === beat_mark) fail($sformatf("%sexpected_beats.hex is short", case_dir));
        if (expected_beat[beats] !== beat_mark) fail($sformatf("%sexpected_beats.hex is long", case_dir));
      end
    end else begin
      fixed_frames = int'(param_word[3]);
      fixed_q      = int'(param_word[7]);
      if (fixed_frames <= 0 || fixed_frames >= MAX_FRAMES) fail($sformatf("%sparams.hex: frame count", case_dir));
      for (int i = 0; i <= fixed_frames; i++) fixed_index[i] = UNSET;
      $readmemh({case_dir, "frame_index_fixed.hex"}, fixed_index);
      if (fixed_index[fixed_frames - 1] === UNSET || fixed_index[fixed_frames] !== UNSET) begin
        fail($sformatf("%sframe_index_fixed.hex does not hold %0d frames", case_dir, fixed_frames));
      end
      last_line = 0;
      for (int i = 0; i < fixed_frames; i++) begin
        if (int'(fixed_index[i][31:16]) + int'(fixed_index[i][15:0]) > last_line) begin
          last_line = int'(fixed_index[i][31:16]) + int'(fixed_index[i][15:0]);
        end
      end
      if (last_line >= MAX_WORDS) fail($sformatf("%sframe_words_fixed.hex is too long", case_dir));
      word_mark = {8{UNSET}};
      fixed_word[last_line - 1] = word_mark;
      fixed_word[last_line]     = word_mark;
      $readmemh({case_dir, "frame_words_fixed.hex"}, fixed_word);
      if (fixed_word[last_line - 1] === word_mark || fixed_word[last_line] !== word_mark) begin
        fail($sformatf("%sframe_words_fixed.hex does not match frame_index_fixed.hex", case_dir));
      end
    end
  endtask

  // ===========================================================================
  // Reset state seen from the ports
  // ===========================================================================
  // Copies of the synchronizers: a domain leaves reset two edges after its
  // port rises, and a copy four edges after.
  logic [1:0] pix_own_q     = '0;
  logic [1:0] apb_own_q     = '0;
  int         core_low_run  = 0;
  int         core_high_run = 0;
  bit         core_armed    = 1'b0;

  always @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) pix_own_q <= '0;
    else            pix_own_q <= {pix_own_q[0], 1'b1};
  end

  always @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) apb_own_q <= '0;
    else            apb_own_q <= {apb_own_q[0], 1'b1};
  end

  // The APB copy of core_rst_n: edges with the port low or high in a row.
  always @(posedge apb_clk) begin
    core_low_run  <= core_rst_n ? 0 : core_low_run + 1;
    core_high_run <= core_rst_n ? core_high_run + 1 : 0;
    if (!core_rst_n && core_low_run >= 2)      core_armed <= 1'b1;
    else if (core_rst_n && core_high_run >= 3) core_armed <= 1'b0;
  end

  // Read at an apb_clk edge, these give the copy that the design sees there.
  // It is certainly asserted after three edges of the port low and until
  // four edges after the port rises.
  function automatic bit core_copy_low_sure();
    return core_low_run >= 3 || (core_rst_n && core_high_run < 4 && core_armed);
  endfunction

  function automatic bit core_copy_low_maybe();
    return !core_rst_n || core_low_run > 0 || core_high_run < 5;
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================
  bit     apb_lock        = 1'b0;
  int     apb_count       = 0;
  longint apb_setup_edge  = 0;
  real    apb_setup_time  = 0.0;
  bit     apb_rst_at_edge = 1'b0;

  always @(posedge apb_clk) apb_rst_at_edge = !apb_rst_n;

  always @(negedge apb_clk) begin
    if (monitors_on && !scan_active && apb_rst_at_edge && apb_pready) begin
      fail("apb_pready high while apb_rst_n is asserted");
    end
  end

  // apb_prdata holds from one completed transfer to the next
  logic [31:0] prdata_seen = '0;

  always @(negedge apb_clk) begin
    if (monitors_on && !scan_active && !apb_rst_at_edge && apb_own_q[1] && !apb_pready && apb_prdata !== prdata_seen) begin
      fail($sformatf("apb_prdata changed from 0x%0h to 0x%0h between transfers", prdata_seen, apb_prdata));
    end
    prdata_seen = apb_prdata;
  end

  function automatic bit apb_register(input logic [11:0] addr);
    return addr[11:2] == ADDR_ID[11:2] || addr[11:2] == ADDR_PARAM[11:2];
  endfunction

  function automatic bit core_register(input logic [11:0] addr);
    return addr[11:2] >= ADDR_CTRL[11:2] && addr[11:2] <= ADDR_FRAMES[11:2];
  endfunction

  // Callers queue on apb_lock and hand the transfer to one process, which
  // keeps the bench small: Verilator copies a task into every call site.
  bit          transfer_request = 1'b0;
  bit          transfer_write   = 1'b0;
  logic [11:0] transfer_addr    = '0;
  logic [31:0] transfer_wdata   = '0;
  logic [31:0] transfer_rdata   = '0;
  bit          transfer_error   = 1'b0;
  bit          transfer_done    = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    while (apb_lock) @(negedge apb_clk);
    apb_lock         = 1'b1;
    transfer_write   = write;
    transfer_addr    = addr;
    transfer_wdata   = wdata;
    transfer_request = 1'b1;
    wait (!transfer_request);
    rdata    = transfer_rdata;
    error    = transfer_error;
    done     = transfer_done;
    apb_lock = 1'b0;
  endtask

  // One transfer. done is 0 when apb_rst_n ended it without apb_pready. The
  // outcome rules of the interface that hold for every transfer are checked
  // here; callers check values.
  always begin : apb_master
    int          cycles;
    bit          copy_low_setup;
    bit          copy_low_any;
    bit          write;
    logic [11:0] addr;
    logic [31:0] rdata;
    bit          error;
    bit          done;

    wait (transfer_request);
    write = transfer_write;
    addr  = transfer_addr;
    rdata = '0;
    error = 1'b0;
    done  = 1'b0;

    // Like a master on apb_rst_n, start only once the APB domain is out of
    // reset, that is from its first cycle after the release.
    @(negedge apb_clk);
    while (!apb_rst_n || !apb_own_q[1]) @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? transfer_wdata : $urandom();

    @(posedge apb_clk);
    apb_setup_edge = core_edges;
    apb_setup_time = $realtime;
    copy_low_setup = core_copy_low_sure();
    copy_low_any   = core_copy_low_maybe();

    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 1;
    forever begin
      if (!apb_rst_n || apb_rst_at_edge) break;
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done  = 1'b1;
        break;
      end
      @(posedge apb_clk);
      if (core_copy_low_maybe()) copy_low_any = 1'b1;
      @(negedge apb_clk);
      cycles++;
      if (cycles > 40) fail($sformatf("APB access to 0x%03h: no apb_pready after 40 cycles", addr));
    end

    if (done) begin
      @(posedge apb_clk);
      if (core_copy_low_maybe()) copy_low_any = 1'b1;
      @(negedge apb_clk);
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_count++;

    if (done) begin
      check_count++;
      if (!core_register(addr)) begin
        if (cycles != 2) fail($sformatf("APB access to 0x%03h completed in access cycle %0d, not 2", addr, cycles));
        if (!apb_register(addr) && !error) fail($sformatf("unmapped address 0x%03h gave no apb_pslverr", addr));
        if (!apb_register(addr) && rdata != 0) fail($sformatf("unmapped address 0x%03h gave read data 0x%0h", addr, rdata));
        if (apb_register(addr) && error) fail($sformatf("APB register 0x%03h gave apb_pslverr", addr));
      end else begin
        if (copy_low_setup && !error) fail($sformatf("core register 0x%03h accessed during core reset without apb_pslverr", addr));
        if (error && rdata != 0) fail($sformatf("core register 0x%03h gave read data 0x%0h with apb_pslverr", addr, rdata));
        if (!copy_low_any && error) fail($sformatf("core register 0x%03h gave apb_pslverr outside a core reset", addr));
        if (cycles > 16) fail($sformatf("core register 0x%03h took %0d access cycles", addr, cycles));
      end
    end
    transfer_rdata   = rdata;
    transfer_error   = error;
    transfer_done    = done;
    transfer_request = 1'b0;
  end

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (!done || error) fail($sformatf("APB write of 0x%0h to 0x%03h failed (done %0d, pslverr %0d)", data, addr, done, error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit done;
    apb_transfer(1'b0, addr, '0, data, error, done);
    if (!done || error) fail($sformatf("APB read of 0x%03h failed (done %0d, pslverr %0d)", addr, done, error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    expect_equal(what, data, wanted);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  // Polls STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real limit_ns,
                             input string what);
    logic [31:0] status;
    real         deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      if ((status & mask) == value) break;
      if ($realtime > deadline) fail($sformatf("%s: STATUS stayed 0x%08h", what, status));
    end
  endtask

  // Polls FRAMES until it reads wanted.
  task automatic wait_frames(input logic [31:0] wanted, input real limit_ns, input string what);
    logic [31:0] data;
    real         deadline;
    deadline = $realtime + limit_ns;
    forever begin
      apb_read(ADDR_FRAMES, data);
      if (data == wanted) break;
      if ($realtime > deadline) fail($sformatf("%s: FRAMES 0x%08h, expected 0x%08h", what, data, wanted));
    end
    check_count++;
  endtask

  // ===========================================================================
  // Pixel port
  // ===========================================================================
  // Every frame sent has a record. frame_data selects the image (the stimulus
  // index of the case files), and the rest is filled in from what the port
  // shows.
  int          frame_count     = 0;
  int          data_count      = 0;
  int          frame_data      [0:MAX_FRAMES-1];
  int unsigned frame_number    [0:MAX_FRAMES-1];
  bit          frame_complete  [0:MAX_FRAMES-1];
  bit          frame_accepted  [0:MAX_FRAMES-1];
  int          frame_dropped   [0:MAX_FRAMES-1];
  logic [1:0]  frame_drop_mark [0:MAX_FRAMES-1];
  logic [1:0]  frame_trig_mark [0:MAX_FRAMES-1];
  int          frame_age       [0:MAX_FRAMES-1];
  int          frame_q         [0:MAX_FRAMES-1];
  real         frame_sof_time  [0:MAX_FRAMES-1];
  longint      frame_sof_edge  [0:MAX_FRAMES-1];

  int          frame_first_drop[0:MAX_FRAMES-1];
  int          frame_sent      [0:MAX_FRAMES-1];
  int          port_frame      = -1;
  int          port_word_index = 0;
  bit          pix_cut         = 1'b0;
  int          q_expected      = -1;
  bit          pix_busy        = 1'b0;

  // Callers hand the port requests: a frame (kind 1) or idle cycles (kind 2).
  // The driver is a plain clocked block rather than a process, which saves a
  // process resume in every pix_clk cycle. A request is driven from the first
  // falling edge after it was made.
  int  pix_request      = 0;
  real pix_request_time = 0.0;
  int  pix_frame_index  = 0;
  int  pix_count        = 0;
  int  pix_step         = 0;
  int  pix_trigger_at   = -1;
  bit  pix_sof_too      = 1'b0;

  task automatic pix_command(input int kind, input int index, input int count, input int trigger_at,
                             input bit sof_too);
    wait (pix_request == 0);
    if (count <= 0) return;
    pix_frame_index  = index;
    pix_count        = count;
    pix_step         = 0;
    pix_trigger_at   = trigger_at;
    pix_sof_too      = sof_too;
    pix_request_time = $realtime;
    pix_request      = kind;
    wait (pix_request == 0);
  endtask

  always @(negedge pix_clk) begin : pixel_driver
    int index;
    int w;
    if (pix_request != 0 && $realtime > pix_request_time) begin
      index = pix_frame_index;
      w     = pix_step;
      pix_step++;
      if (pix_request == 2) begin
        pix_valid   = 1'b0;
        pix_sof     = (w == pix_trigger_at) && pix_sof_too;
        pix_trigger = (w == pix_trigger_at);
        port_frame  = -1;
      end else if (pix_cut) begin
        pix_valid   = 1'b0;
        pix_sof     = 1'b0;
        pix_trigger = 1'b0;
        port_frame  = -1;
        pix_step    = pix_count;
      end else begin
        frame_sent[index]++;
        pix_valid       = 1'b1;
        pix_sof         = (w == 0);
        pix_trigger     = (w == pix_trigger_at);
        pix_data        = port_word(frame_data[index], w);
        port_frame      = index;
        port_word_index = w;
        if (w == 0) begin
          frame_sof_time[index] = $realtime;
          frame_sof_edge[index] = core_edges;
        end
        if (w == FRAME_WORDS - 1) frame_complete[index] = 1'b1;
      end
      if (pix_step >= pix_count) pix_request = 0;
    end
  end

  task automatic pix_idle(input int cycles, input int trigger_at = -1, input bit sof_at_trigger = 1'b0);
    pix_command(2, 0, cycles, trigger_at, sof_at_trigger);
  endtask

  task automatic pix_stop();
    pix_command(2, 0, 1, -1, 1'b0);
  endtask

  // Sends one frame. A frame with checked data takes the next stimulus index;
  // traffic frames take images beyond the case files, or the image given.
  task automatic send_frame(input int trigger_word = -1, input bit checked = 1'b1,
                            input int words = FRAME_WORDS, input int image = -1);
    int index;
    int data;
    index = frame_count;
    if (index >= MAX_FRAMES) fail("too many frames for the bench records");
    if (checked) begin
      data = data_count;
      data_count++;
      if (fixed_frames > 0 && data >= fixed_frames) fail($sformatf("the case holds only %0d stimulus frames", fixed_frames));
    end else begin
      data = (image >= 0) ? image : 100000 + index;
    end
    frame_count++;
    frame_data[index]       = data;
    frame_number[index]     = 0;
    frame_complete[index]   = 1'b0;
    frame_accepted[index]   = 1'b0;
    frame_dropped[index]    = 0;
    frame_drop_mark[index]  = 2'd0;
    frame_trig_mark[index]  = 2'd0;
    frame_age[index]        = 0;
    frame_q[index]          = q_expected;
    frame_first_drop[index] = -1;
    frame_sof_time[index]   = 0.0;
    frame_sof_edge[index]   = -1;
    frame_sent[index]       = 0;
    pix_command(1, index, words, trigger_word, 1'b0);
  endtask

  task automatic send_burst(input int count, input int period, input int trigger_frame = -1);
    pix_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
      send_frame((i == trigger_frame) ? 0 : -1);
      pix_idle(period - FRAME_WORDS);
    end
    pix_stop();
    pix_busy = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Port log and overflow
  // ---------------------------------------------------------------------------
  // Each pix_clk edge logs the word that the port samples, and the design
  // judges it at the next edge. pix_overflow is matched to its word by a
  // latency measured once after reset, and from that the bench keeps the drop
  // and trigger marks that every accepted frame must carry. A mark of 2 means
  // that either value is allowed.
  longint      pix_edges        = 0;
  int          log_frame        [0:LOG_SIZE-1];
  int          log_word         [0:LOG_SIZE-1];
  bit          log_valid        [0:LOG_SIZE-1];
  bit          log_sof          [0:LOG_SIZE-1];
  bit          log_trigger      [0:LOG_SIZE-1];
  bit          log_reset        [0:LOG_SIZE-1];
  int unsigned frame_counter    = 0;
  int          overflow_latency = 0;
  int          overflow_total   = 0;
  bit          overflow_banned  = 1'b0;
  logic [1:0]  drop_pending     = 2'd0;
  logic [1:0]  trig_held        = 2'd0;
  int          trig_held_age    = 0;
  bit          pix_discarding   = 1'b1;
  int          own_reset_drops  = 0;
  int          discard_drops    = 0;

  initial begin
    for (int i = 0; i < LOG_SIZE; i++) begin
      log_frame[i]   = -1;
      log_word[i]    = 0;
      log_valid[i]   = 1'b0;
      log_sof[i]     = 1'b0;
      log_trigger[i] = 1'b0;
      log_reset[i]   = 1'b0;
    end
  end

  always @(posedge pix_clk) begin
    int slot;
    int last;
    if (!scan_active) begin
      // the frame counter takes the word of the last edge, as the design does
      last = int'(pix_edges % LOG_SIZE);
      if (!pix_own_q[1]) begin
        frame_counter = 0;
      end else if (log_valid[last] && log_sof[last]) begin
        if (log_frame[last] >= 0) frame_number[log_frame[last]] = frame_counter;
        frame_counter = (frame_counter + 1) % 65536;
      end

      pix_edges++;
      slot = int'(pix_edges % LOG_SIZE);
      log_valid[slot]   = pix_valid;
      log_reset[slot]   = !pix_own_q[1];
      log_sof[slot]     = pix_sof;
      log_trigger[slot] = pix_trigger;
      log_frame[slot]   = port_frame;
      log_word[slot]    = port_word_index;
    end
  end

  always @(negedge pix_rst_n) begin
    drop_pending = 2'd0;
    trig_held    = 2'd0;
  end

  always @(negedge core_rst_n) begin
    if (drop_pending == 2'd1) drop_pending = 2'd2;
    if (trig_held == 2'd1) trig_held = 2'd2;
  end

  task automatic attribute(input longint edge_number, input bit dropped);
    int slot;
    int index;
    slot  = int'(edge_number % LOG_SIZE);
    index = log_frame[slot];

    // judged during the pix domain's own reset: dropped and flagged
    if (log_reset[int'((edge_number + 1) % LOG_SIZE)]) begin
      if (dropped && !log_valid[slot]) fail("pix_overflow without a valid word before it");
      if (!dropped && log_valid[slot]) fail("a word during the pix domain's reset gave no pix_overflow");
      if (log_valid[slot]) begin
        own_reset_drops++;
        if (index >= 0) frame_dropped[index]++;
      end
      drop_pending   = 2'd0;
      trig_held      = 2'd0;
      pix_discarding = 1'b1;
      return;
    end
    if (!log_valid[slot]) begin
      if (dropped) fail("pix_overflow without a valid word before it");
      return;
    end

    // after that reset or any drop, discarded until a pix_sof word is accepted
    if (pix_discarding && !log_sof[slot]) begin
      if (!dropped) fail("a word before the next pix_sof after a drop or a pix reset gave no pix_overflow");
      discard_drops++;
    end
    if (index >= 0 && dropped) begin
      if (frame_first_drop[index] < 0) frame_first_drop[index] = log_word[slot];
      frame_dropped[index]++;
    end
    if (log_sof[slot]) begin
      if (trig_held != 2'd0 && trig_held_age < 63) trig_held_age++;
      if (!dropped) begin
        if (index >= 0) begin
          frame_accepted[index]  = 1'b1;
          frame_drop_mark[index] = drop_pending;
          frame_trig_mark[index] = (trig_held != 2'd0) ? trig_held : {1'b0, log_trigger[slot]};
          frame_age[index]       = (trig_held != 2'd0) ? trig_held_age : 0;
        end
        drop_pending   = 2'd0;
        trig_held      = 2'd0;
        pix_discarding = 1'b0;
      end else if (log_trigger[slot] && trig_held == 2'd0) begin
        trig_held     = 2'd1;
        trig_held_age = 0;
      end
    end
    if (dropped) begin
      drop_pending   = 2'd1;
      pix_discarding = 1'b1;
    end
  endtask

  always @(negedge pix_clk) begin
    if (monitors_on && !scan_active) begin
      if (pix_overflow) overflow_total++;
      if (pix_overflow && overflow_banned) fail("pix_overflow rose");
      if (overflow_latency > 0) attribute(pix_edges - overflow_latency, pix_overflow);
    end
  end

  // A word without pix_sof after reset is dropped, which gives the latency of
  // pix_overflow. Frame 0 of the run then carries the drop mark.
  task automatic measure_overflow_latency();
    longint sampled;
    @(negedge pix_clk);
    pix_valid = 1'b1;
    pix_sof   = 1'b0;
    pix_data  = '0;
    sampled   = pix_edges + 1;
    @(negedge pix_clk);
    pix_valid = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (pix_overflow) begin
        overflow_latency = int'(pix_edges - sampled);
        break;
      end
      @(negedge pix_clk);
    end
    if (overflow_latency == 0) fail("a word before the first pix_sof gave no pix_overflow");
    @(negedge pix_clk);
    if (pix_overflow) fail("pix_overflow stayed high for more than one cycle after one dropped word");
    drop_pending = 2'd1;
    report("pixel port", $sformatf("stray word dropped, pix_overflow after %0d pix_clk edges", overflow_latency));
  endtask

  // ===========================================================================
  // Readout port
  // ===========================================================================
  logic [64:0] beat_log      [0:MAX_BEATS-1];
  bit          beat_skip     [0:MAX_BEATS-1];
  int          beat_count    = 0;
  bit          readout_open  = 1'b0;
  int          ready_mode    = 0;
  int          ready_percent = 100;
  bit          last_valid    = 1'b0;
  bit          last_ready    = 1'b0;
  logic [64:0] last_beat     = '0;
  bit          core_rst_at_edge = 1'b0;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_HELD   = 3;

  always @(posedge core_clk) begin
    core_edges++;
    core_rst_at_edge = !core_rst_n;
  end

  always @(negedge core_clk) begin
    bit ready;
    if (monitors_on && !scan_active) begin
      if (!test_mode && scan_out != '0) fail("scan_out not 0 in func");
      if (core_rst_at_edge && rd_valid) fail("rd_valid high while core_rst_n is asserted");
      if (last_valid && !last_ready && !core_rst_at_edge) begin
        if (!rd_valid || {rd_last, rd_data} != last_beat) fail("readout beat changed while rd_ready was low");
      end
      if (rd_valid && !readout_open) fail("rd_valid high outside a readout");
      case (ready_mode)
        READY_HIGH:   ready = 1'b1;
        READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
        READY_LOW:    ready = 1'b0;
        default:      ready = rd_ready;
      endcase
      if (rd_valid && ready) begin
        if (beat_count < MAX_BEATS) begin
          beat_log[beat_count]  = {rd_last, rd_data};
          beat_skip[beat_count] = 1'b0;
        end
        beat_count++;
      end
      rd_ready   = ready;
      last_valid = rd_valid;
      last_ready = ready;
      last_beat  = {rd_last, rd_data};
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Starts a readout and waits until it is done and the port is quiet.
  int  readout_expected = 0;
  real readout_limit    = 0.0;
  bit  readout_request  = 1'b0;

  task automatic readout(input int expected, input real limit_ns);
    readout_expected = expected;
    readout_limit    = limit_ns;
    readout_request  = 1'b1;
    wait (!readout_request);
  endtask

  always begin : readout_sequence
    logic [31:0] status;
    real         deadline;
    int          count;
    wait (readout_request);
    beat_count   = 0;
    readout_open = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    deadline = $realtime + readout_limit;
    forever begin
      read_status(status);
      if (status[ST_DONE] && !status[ST_BUSY] && (readout_expected < 0 || beat_count >= readout_expected)) break;
      // A readout that ends short of the expected beats is left to the
      // caller's comparison, which names the first beat that differs.
      if ($realtime > deadline) begin
        if (!status[ST_DONE] || status[ST_BUSY]) fail($sformatf("readout not done: STATUS 0x%08h after %0d beats", status, beat_count));
        break;
      end
    end
    count = beat_count;
    core_cycles(64);
    if (beat_count != count) fail("beats after STATUS.RO_DONE");
    if (rd_valid) fail("rd_valid high after the readout was done");
    readout_open = 1'b0;
    if (beat_count >= MAX_BEATS) fail("readout longer than the bench log");
    readout_request = 1'b0;
  end

  function automatic logic [255:0] read_word(input int first_beat, input int word);
    return {beat_log[first_beat + 4 * word + 3][63:0], beat_log[first_beat + 4 * word + 2][63:0],
            beat_log[first_beat + 4 * word + 1][63:0], beat_log[first_beat + 4 * word][63:0]};
  endfunction

  // Padding is shorter than a word, so a frame never ends with a zero word.
  function automatic bit padding_word(input int first_beat, input int words);
    if (words <= 0) return 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (beat_skip[first_beat + 4 * (words - 1) + b]) return 1'b0;
    end
    return read_word(first_beat, words - 1) == '0;
  endfunction

  task automatic check_exact_beats();
    int frame;
    int first;
    int expected;
    expected = int'(param_word[12]);
    frame = 0;
    first = 0;
    for (int i = 0; i < beat_count && i < expected; i++) begin
      if (beat_log[i] !== expected_beat[i]) begin
        fail($sformatf("beat %0d (held frame %0d) is 0x%017h, expected 0x%017h",
                       i, frame, beat_log[i], expected_beat[i]));
        return;
      end
      if (beat_log[i][64]) begin
        if (padding_word(first, (i + 1 - first) / 4)) fail($sformatf("held frame %0d ends with a padding word", frame));
        frame++;
        first = i + 1;
      end
    end
    if (beat_count != expected) fail($sformatf("readout gave %0d beats, expected %0d", beat_count, expected));
    check_count++;
    report("readout", $sformatf("%0d beats in %0d frames match expected_beats.hex", beat_count, frame));
  endtask

  // ---------------------------------------------------------------------------
  // Held frames checked by stimulus index
  // ---------------------------------------------------------------------------
  int           held_total  = 0;
  int           held_frame  [0:127];
  logic [63:0]  held_header [0:127];

  function automatic bit header_ok(input logic [63:0] header);
    return header[7:0] == 8'hF5 && header[26:24] == 3'(LANES) && header[63:35] == '0;
  endfunction

  function automatic bit data_matches(input int index, input int first_beat, input int words);
    int           data;
    int           line;
    logic [255:0] word;
    logic [255:0] wanted;
    data = frame_data[index];
    if (data < 0 || data >= fixed_frames) return 1'b0;
    if (int'(fixed_index[data][15:0]) != words) return 1'b0;
    line = int'(fixed_index[data][31:16]);
    for (int w = 0; w < words; w++) begin
      word   = read_word(first_beat, w);
      wanted = fixed_word[line + w];
      if (w == 0) begin
        word[63:0]   = '0;
        wanted[63:0] = '0;
      end
      for (int b = 0; b < 4; b++) begin
        if (beat_skip[first_beat + 4 * w + b]) begin
          word[64 * b +: 64]   = '0;
          wanted[64 * b +: 64] = '0;
        end
      end
      if (word != wanted) return 1'b0;
    end
    return 1'b1;
  endfunction

  // The step of a frame coded with another QINIT is seen in strip 0's block
  // headers, which follow the frame header.
  function automatic bit steps_match(input int index, input int first_beat);
    logic [63:0] headers;
    headers = beat_log[first_beat + 1][63:0];
    for (int b = 0; b < 8; b++) begin
      if (headers[8 * b +: 3] != 3'(frame_q[index]) || headers[8 * b + 7]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Splits the last readout into frames, finds the stimulus frame of each by
  // its number and data, and checks the header fields.
  function automatic void check_held_frames(input string what);
    int          first;
    int          previous;
    int          found;
    int          words;
    logic [63:0] header;
    held_total = 0;
    first      = 0;
    previous   = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (!beat_log[i][64] || beat_skip[i]) continue;
      if ((i + 1 - first) % 4 != 0) fail($sformatf("%s: held frame %0d has %0d beats", what, held_total, i + 1 - first));
      words  = (i + 1 - first) / 4;
      header = beat_log[first][63:0];
      if (!header_ok(header)) fail($sformatf("%s: held frame %0d has header 0x%016h", what, held_total, header));
      if (padding_word(first, words)) fail($sformatf("%s: held frame %0d ends with a padding word", what, held_total));
      found = -1;
      for (int index = previous + 1; index < frame_count; index++) begin
        if (!frame_complete[index] || frame_number[index] != int'(header[23:8])) continue;
        if (frame_q[index] == fixed_q) begin
          if (data_matches(index, first, words)) begin
            found = index;
            break;
          end
        end else if (frame_q[index] >= 0) begin
          if (steps_match(index, first)) begin
            found = index;
            break;
          end
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: held frame %0d (number %0d, %0d words) matches no frame sent after frame %0d",
                       what, held_total, header[23:8], words, previous));
      end
      if (overflow_latency > 0 && frame_drop_mark[found] != 2'd2 && header[34] != frame_drop_mark[found][0]) begin
        fail($sformatf("%s: frame %0d has drop mark %0d, expected %0d", what, found, header[34], frame_drop_mark[found]));
      end
      if (frame_trig_mark[found] != 2'd2 && header[27] != frame_trig_mark[found][0]) begin
        fail($sformatf("%s: frame %0d has trigger mark %0d, expected %0d", what, found, header[27], frame_trig_mark[found]));
      end
      if (frame_trig_mark[found] == 2'd1 && int'(header[33:28]) != frame_age[found]) begin
        fail($sformatf("%s: frame %0d has trigger age %0d, expected %0d", what, found, header[33:28], frame_age[found]));
      end
      if (frame_trig_mark[found] == 2'd0 && header[33:28] != 0) begin
        fail($sformatf("%s: frame %0d has trigger age %0d without a trigger", what, found, header[33:28]));
      end
      if (held_total < 128) begin
        held_frame[held_total]  = found;
        held_header[held_total] = header;
      end
      held_total++;
      previous = found;
      first = i + 1;
    end
    if (first != beat_count) fail($sformatf("%s: %0d beats after the last rd_last", what, beat_count - first));
    check_count++;
  endfunction

  function automatic string held_list();
    string text;
    text = "";
    for (int i = 0; i < held_total && i < 128; i++) text = {text, $sformatf(" %0d", held_frame[i])};
    return text;
  endfunction

  // ===========================================================================
  // Common sequences
  // ===========================================================================
  function automatic real reset_length(input int cycles [3]);
    real length;
    length = cycles[0] * core_period;
    if (cycles[1] * pix_period > length) length = cycles[1] * pix_period;
    if (cycles[2] * apb_period > length) length = cycles[2] * apb_period;
    return length;
  endfunction

  task automatic drive_idle();
    pix_valid   = 1'b0;
    pix_sof     = 1'b0;
    pix_trigger = 1'b0;
    pix_data    = '0;
    port_frame  = -1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    rd_ready    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  endtask

  // All three resets together, released one after another at their own
  // falling edges.
  task automatic reset_all();
    monitors_on = 1'b0;
    drive_idle();
    core_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    apb_rst_n  = 1'b0;
    #(reset_length(CORE_RST_CYCLES) + 10.0);
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (6) @(negedge apb_clk);
    last_valid     = 1'b0;
    pix_discarding = 1'b1;
    monitors_on    = 1'b1;
  endtask

  task automatic check_reset_values(input string when);
    apb_check(ADDR_ID,      ID_VALUE,    "ID");
    apb_check(ADDR_PARAM,   PARAM_VALUE, "PARAM");
    apb_check(ADDR_CTRL,    32'h0,       {"CTRL ", when});
    apb_check(ADDR_BUDGET,  32'd10240,   {"BUDGET ", when});
    apb_check(ADDR_QINIT,   32'h0,       {"QINIT ", when});
    apb_check(ADDR_POST,    32'd32,      {"POST ", when});
    apb_check(ADDR_CMD,     32'h0,       {"CMD ", when});
    apb_check(ADDR_STATUS,  32'h0,       {"STATUS ", when});
    apb_check(ADDR_TRIGGER, 32'h0,       {"TRIGGER ", when});
    apb_check(ADDR_FRAMES,  32'h0,       {"FRAMES ", when});
  endtask

  task automatic program_core(input int rate_en, input int budget, input int qinit, input int post);
    apb_write(ADDR_CTRL,   32'(rate_en));
    apb_write(ADDR_BUDGET, 32'(budget));
    apb_write(ADDR_QINIT,  32'(qinit));
    apb_write(ADDR_POST,   32'(post));
    apb_check(ADDR_CTRL,   32'(rate_en), "CTRL");
    apb_check(ADDR_BUDGET, 32'(budget),  "BUDGET");
    apb_check(ADDR_QINIT,  32'(qinit),   "QINIT");
    apb_check(ADDR_POST,   32'(post),    "POST");
  endtask

  // Setup of the runs that check frames by stimulus index.
  task automatic start_fixed(input string name);
    load_case(name, 1'b0);
    reset_all();
    check_reset_values("after reset");
    program_core(int'(param_word[5]), int'(param_word[6]), int'(param_word[7]), int'(param_word[8]));
    q_expected = int'(param_word[7]);
    measure_overflow_latency();
  endtask

  task automatic release_ring(input string what);
    logic [31:0] status;
    apb_write(ADDR_CMD, CMD_RELEASE);
    read_status(status);
    if (status[ST_FROZEN] || status[ST_PENDING] || status[14:8] != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after CMD.RELEASE", what, status));
    end
    apb_read(ADDR_TRIGGER, status);
    if (status[16]) fail($sformatf("%s: TRIGGER 0x%08h after CMD.RELEASE", what, status));
  endtask

  // Waits for a frozen ring, then checks TRIGGER and the frames held.
  task automatic expect_freeze(input int trigger_frame, input int held, input real limit_ns, input string what);
    logic [31:0] data;
    int unsigned number;
    wait_status(32'h1, 32'h1, limit_ns, what);
    number = (frame_number[trigger_frame] - 32'(frame_age[trigger_frame])) % 65536;
    apb_read(ADDR_TRIGGER, data);
    if (frame_trig_mark[trigger_frame] == 2'd2 && data[15:0] == 16'(frame_number[trigger_frame])) begin
      number = frame_number[trigger_frame];
    end
    if (data[16] != 1'b1 || data[15:0] != 16'(number)) begin
      fail($sformatf("%s: TRIGGER 0x%08h, expected frame %0d", what, data, number));
    end
    if (held >= 0) begin
      read_status(data);
      if (int'(data[14:8]) != held) fail($sformatf("%s: %0d frames held, expected %0d", what, data[14:8], held));
    end
    check_count++;
  endtask

  // ===========================================================================
  // Tile time from FRAMES
  // ===========================================================================
  // While the coder is never starved, FRAMES steps exactly once a tile, so
  // step v falls (v - first) tiles after step first. The bench keeps every
  // pair of tile time and core_clk edge of step first that its reads allow,
  // and sets each read on the edge that splits the pairs left in half.
  // A read samples FRAMES a fixed number of core_clk edges after its setup
  // edge only while apb_clk keeps its phase against core_clk, so apb_clk is
  // held back by whole core_clk periods and never by less.
  localparam int TILE_SPAN = 32;
  localparam int STEP_SPAN = 128;

  bit tile_kept [TILE_SPAN][STEP_SPAN];

  function automatic void tile_range(output int low, output int high);
    low  = 0;
    high = 0;
    foreach (tile_kept[i, j]) begin
      if (!tile_kept[i][j]) continue;
      if (low == 0) low = TILE_CYCLES - TILE_SPAN / 2 + i;
      high = TILE_CYCLES - TILE_SPAN / 2 + i;
    end
  endfunction

  // setup edge on core_clk edge target, or at once if that has passed
  task automatic apb_at(input longint target, input int ratio, input bit write, input logic [11:0] addr,
                        input logic [31:0] wdata, output logic [31:0] data);
    longint soonest;
    forever begin
      // a transfer asked for at a falling edge has its setup edge 1.5 cycles later
      @(negedge apb_clk);
      soonest = core_edges + 3 * ratio / 2;
      if (target < soonest + ratio) break;
    end
    if (target > soonest) apb_stretch = (target - soonest) * core_period;
    if (write) begin
      apb_write(addr, wdata);
      data = '0;
    end else begin
      apb_read(addr, data);
    end
  endtask

  task automatic read_frames_at(input longint target, input int ratio, output logic [31:0] data);
    apb_at(target, ratio, 1'b0, ADDR_FRAMES, '0, data);
  endtask

  task automatic measure_tile(input int first, input int last, input real limit_ns, output int cycles,
                              output int reads, output int settled);
    logic [31:0] data;
    int          ratio;
    int          value;
    int          tile;
    int          tile_low;
    int          tile_high;
    longint      lower;
    longint      upper;
    longint      step;
    longint      edges [$];
    real         deadline;

    ratio = $rtoi(apb_period / core_period + 0.5);
    if (ratio * core_period - apb_period > 0.001 || apb_period - ratio * core_period > 0.001) begin
      fail($sformatf("the tile time is counted only with apb_clk a whole number of core_clk periods, not %0.3f ns", core_period));
    end
    deadline = $realtime + limit_ns;

    // step first between two reads in a row
    apb_read(ADDR_FRAMES, data);
    value = int'(data[15:0]);
    reads = 1;
    if (value >= first) fail($sformatf("FRAMES at %0d before the tile time is measured from step %0d", value, first));
    do begin
      lower = apb_setup_edge;
      apb_read(ADDR_FRAMES, data);
      reads++;
      if (int'(data[15:0]) > value + 1) fail($sformatf("FRAMES went from %0d to %0d between two reads", value, data[15:0]));
      value = int'(data[15:0]);
      if ($realtime > deadline) fail($sformatf("FRAMES stayed at %0d, expected %0d", value, first));
    end while (value < first);
    upper   = apb_setup_edge;
    settled = 0;
    if (upper - lower > STEP_SPAN) fail($sformatf("two reads of FRAMES %0d core_clk edges apart", upper - lower));
    foreach (tile_kept[i, j]) tile_kept[i][j] = (j < upper - lower);

    // one read per split until FRAMES reaches last
    while (value < last) begin
      edges.delete();
      foreach (tile_kept[i, j]) begin
        if (tile_kept[i][j]) edges.push_back(lower + 1 + j + longint'(value + 1 - first) * (TILE_CYCLES - TILE_SPAN / 2 + i));
      end
      if (edges.size() == 0) break;
      edges.sort();
      read_frames_at(edges[(edges.size() - 1) / 2], ratio, data);
      reads++;
      if (int'(data[15:0]) < value || int'(data[15:0]) > value + 1) begin
        fail($sformatf("FRAMES went from %0d to %0d between two reads", value, data[15:0]));
      end
      value = int'(data[15:0]);
      // FRAMES may stop at last, where the ring freezes
      foreach (tile_kept[i, j]) begin
        if (!tile_kept[i][j]) continue;
        tile = TILE_CYCLES - TILE_SPAN / 2 + i;
        step = lower + 1 + j + longint'(value - first) * tile;
        tile_kept[i][j] = (step <= apb_setup_edge) && (value == last || apb_setup_edge < step + tile);
      end
      tile_range(tile_low, tile_high);
      if (settled == 0 && tile_low != 0 && tile_low == tile_high) settled = value;
      if ($realtime > deadline) fail($sformatf("FRAMES stayed at %0d, expected %0d", value, last));
    end

    // every pair left has the same tile time
    tile_range(tile_low, tile_high);
    if (tile_low == 0) begin
      fail($sformatf("FRAMES steps %0d to %0d are not a whole number of core_clk cycles apart within %0d of %0d",
                     first, last, TILE_SPAN / 2, TILE_CYCLES));
    end
    if (tile_low != tile_high) begin
      fail($sformatf("tile time not resolved by %0d reads: %0d to %0d cycles", reads, tile_low, tile_high));
    end
    cycles = tile_low;
    check_count++;
  endtask

  // ===========================================================================
  // BUDGET change between back-to-back frames
  // ===========================================================================
  // The new BUDGET must be loaded at frame J's header and not at J - 1's. At
  // period 512 the coder never waits, so J - 1's header follows J - 2's END at
  // once and comes before FRAMES counts J - 2, and J's header follows a tile
  // time after J - 1's. The write is therefore set up within half a tile of
  // the last read that missed J - 2, which leaves half a tile for the latency
  // from END to the append.
  task automatic write_budget_in_frame(input int frame, input int budget, input real limit_ns);
    logic [31:0] data;
    longint      missed;
    longint      written;
    real         deadline;

    deadline = $realtime + limit_ns;
    apb_read(ADDR_FRAMES, data);
    if (int'(data[15:0]) >= frame - 1) fail($sformatf("FRAMES at %0d before the BUDGET change for frame %0d", data[15:0], frame));
    do begin
      missed = apb_setup_edge;
      apb_read(ADDR_FRAMES, data);
      if ($realtime > deadline) fail($sformatf("FRAMES stayed at %0d, expected %0d", data[15:0], frame - 1));
    end while (int'(data[15:0]) < frame - 1);
    if (int'(data[15:0]) != frame - 1) fail($sformatf("FRAMES passed %0d before the BUDGET change", frame - 1));

    apb_write(ADDR_BUDGET, 32'(budget));
    written = apb_setup_edge;
    if (written - missed >= TILE_CYCLES / 2) begin
      fail($sformatf("BUDGET written %0d core_clk cycles after the last read before frame %0d was appended, not within frame %0d",
                     written - missed, frame - 2, frame - 1));
    end
    apb_check(ADDR_BUDGET, 32'(budget), "BUDGET after the change");
    report("budget", $sformatf("BUDGET %0d written during frame %0d, %0d core_clk cycles after the last read before frame %0d was appended",
                               budget, frame - 1, written - missed, frame - 2));
  endtask

  // ===========================================================================
  // Runs on the exact sequence of a case
  // ===========================================================================
  task automatic run_exact(input string name, input bit measure, input int policy);
    logic [31:0] data;
    logic [31:0] frames_at_freeze;
    int          frames;
    int          period;
    int          trigger;
    real         limit;
    int          cycles;
    int          reads;
    int          settled;

    load_case(name, 1'b1);
    frames  = int'(param_word[3]);
    period  = int'(param_word[4]);
    trigger = (param_word[9] == 32'hFFFF_FFFF) ? -1 : int'(param_word[9]);
    if (period < FRAME_WORDS) fail($sformatf("%s: period %0d is shorter than a frame", name, period));
    limit = frames * period * pix_period + 20000.0;
    watchdog_ns = $realtime + limit + 100000.0;

    reset_all();
    frame_count = 0;
    data_count  = 0;
    check_reset_values("after reset");
    program_core(int'(param_word[5]), int'(param_word[6]), int'(param_word[7]), int'(param_word[8]));
    q_expected      = int'(param_word[7]);
    overflow_banned = 1'b1;
    ready_mode      = policy;
    ready_percent   = 70;
    report("registers", $sformatf("reset values and %s settings read back", name));

    fork
      send_burst(frames, period, trigger);
    join_none
    #1;

    if (budget_frame >= 0) begin
      if (measure || period != FRAME_WORDS) fail("a BUDGET change needs period 512 and no tile count");
      write_budget_in_frame(budget_frame, budget_next, limit);
    end

    if (measure) begin
      if (int'(param_word[14]) - 5 < 12) fail("too few frames to measure the tile time");
      measure_tile(5, int'(param_word[14]), limit, cycles, reads, settled);
      apb_read(ADDR_STATUS, data);
      if (!data[ST_FROZEN]) fail($sformatf("not frozen after %0d frames appended", param_word[14]));
    end else begin
      wait_status(32'h1, 32'h1, limit, "freeze");
    end

    read_status(data);
    expect_equal("STATUS.FROZEN", data[ST_FROZEN], 1);
    expect_equal("STATUS frames held", data[14:8], param_word[11]);
    apb_check(ADDR_TRIGGER, {15'd0, 1'b1, param_word[13][15:0]}, "TRIGGER");
    apb_read(ADDR_FRAMES, frames_at_freeze);
    expect_equal("FRAMES appended", frames_at_freeze[15:0], param_word[14]);
    expect_equal("FRAMES aborted", frames_at_freeze[31:16], 0);
    report("freeze", $sformatf("frozen on trigger frame %0d with %0d frames held after %0d appended",
                               param_word[13], param_word[11], param_word[14]));
    if (name == "capacity") $display("FIGURE frames_held %0d", data[14:8]);

    if (measure) begin
      report("throughput", $sformatf("%0d core_clk cycles per tile, the only count that fits %0d reads of FRAMES steps 5 to %0d, alone from step %0d",
                                     cycles, reads, param_word[14], settled));
      apb_read(ADDR_PARAM, data);
      $display("FIGURE tile_cycles %0d", cycles);
      $display("FIGURE lanes %0d", data[3:0]);
      if (cycles != TILE_CYCLES) fail($sformatf("a tile takes %0d core_clk cycles, not %0d", cycles, TILE_CYCLES));
    end

    if (param_word[10] != 0) begin
      limit = 4.0 * param_word[12] * core_period + 20000.0;
      if (policy == READY_RANDOM) limit = 2.0 * limit;
      readout(int'(param_word[12]), limit);
      check_exact_beats();
    end

    while (pix_busy) @(negedge pix_clk);
    #(TILE_CYCLES * core_period + 200.0);
    read_status(data);
    expect_equal("STATUS.FROZEN after the burst", data[ST_FROZEN], 1);
    expect_equal("frames held after the burst", data[14:8], param_word[11]);
    apb_check(ADDR_FRAMES, frames_at_freeze, "FRAMES after the burst");
    report("pixel port", $sformatf("%0d frames at period %0d, pix_overflow low throughout", frames, period));
  endtask

  // Worst-case codes: the exact case, then a longer back-to-back burst of the
  // same image to time the tile. The word_boundary case follows in the same
  // run, from a fresh reset.
  task automatic run_worst_codes();
    logic [31:0] data;
    logic [31:0] exact_index [0:63];
    int          frame;
    int          first;
    int          appended;
    int          cycles;
    int          reads;
    int          settled;
    run_exact("worst_codes", 1'b0, READY_HIGH);
    release_ring("worst codes");
    apb_read(ADDR_FRAMES, data);
    appended = int'(data[15:0]);
    apb_write(ADDR_POST, 32'd63);
    fork
      send_burst(20, 512, -1);
    join_none
    #1;
    measure_tile(appended + 4, appended + 19, 40000.0, cycles, reads, settled);
    report("throughput", $sformatf("%0d core_clk cycles per tile with escape codes, the only count that fits %0d reads of FRAMES steps %0d to %0d, alone from step %0d",
                                   cycles, reads, appended + 4, appended + 19, settled));
    $display("FIGURE worst_tile_cycles %0d", cycles);
    if (cycles != TILE_CYCLES) fail($sformatf("escape codes make a tile %0d core_clk cycles, not %0d", cycles, TILE_CYCLES));
    while (pix_busy) @(negedge pix_clk);

    // frames 0 and 5 of word_boundary fill their last word exactly
    run_exact("word_boundary", 1'b0, READY_RANDOM);
    if (param_word[11] != param_word[3]) fail("word_boundary must hold every frame sent");
    foreach (exact_index[i]) exact_index[i] = UNSET;
    $readmemh({case_dir, "frame_index.hex"}, exact_index);
    frame = 0;
    first = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (!beat_log[i][64]) continue;
      if (frame >= 64 || exact_index[frame] === UNSET || i + 1 - first != 4 * int'(exact_index[frame][15:0])) begin
        fail($sformatf("held frame %0d read as %0d beats, frame_index.hex gives %0d words", frame, i + 1 - first, exact_index[frame][15:0]));
      end
      frame++;
      first = i + 1;
    end
    if (frame != int'(param_word[3])) fail($sformatf("%0d frames read, %0d sent", frame, param_word[3]));
    report("padding", $sformatf("%0d frames read with the word counts of the model, frames on a word boundary without padding", frame));
  endtask

  // ===========================================================================
  // Rate control over many frames
  // ===========================================================================
  localparam int RATE_HELD_MIN = 45;
  localparam int HEADER_BITS   = 64 + 8 * 64;

  // A frame of C code bits fills (HEADER_BITS + C) / 256 words rounded up,
  // since padding is shorter than a word. K stays within -4S and 4S, so n
  // frames coded in a row take between (n - 1) 8S and (n + 1) 8S code bits.
  function automatic void check_rate(input string what, input int budget, input int held);
    int frames;
    int words;
    int share;
    int lower;
    int upper;
    frames = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beat_log[i][64]) frames++;
    end
    words = beat_count / 4;
    share = budget / 8;
    lower = (held * HEADER_BITS + (held - 1) * 8 * share + 255) / 256;
    upper = (held * (HEADER_BITS + 255) + (held + 1) * 8 * share) / 256;
    if (frames != held) fail($sformatf("%s: %0d frames read out, STATUS gives %0d", what, frames, held));
    report("rate", $sformatf("%s: %0d frames held in %0d words (%0.2f a frame), %0d to %0d words at BUDGET %0d",
                             what, held, words, real'(words) / held, lower, upper, budget));
    if (held < RATE_HELD_MIN) fail($sformatf("%s: %0d frames held at BUDGET %0d, at least %0d expected", what, held, budget, RATE_HELD_MIN));
    if (words < lower || words > upper) begin
      fail($sformatf("%s: %0d frames held fill %0d words, BUDGET %0d allows %0d to %0d", what, held, words, budget, lower, upper));
    end
    check_count++;
  endfunction

  // Headers of a readout of the last frames sent, numbered from 0 after a
  // reset, with the trigger on the last and no drop.
  function automatic void check_rate_headers(input string what, input int last_number, input int held);
    int          first;
    int          frame;
    int          number;
    logic [63:0] header;
    first = 0;
    frame = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (!beat_log[i][64]) continue;
      number = last_number - held + 1 + frame;
      header = beat_log[first][63:0];
      if ((i + 1 - first) % 4 != 0) fail($sformatf("%s: held frame %0d has %0d beats", what, frame, i + 1 - first));
      if (!header_ok(header) || int'(header[23:8]) != number || header[27] != (number == last_number) || header[34:28] != 0) begin
        fail($sformatf("%s: held frame %0d has header 0x%016h, expected frame number %0d", what, frame, header, number));
      end
      if (padding_word(first, (i + 1 - first) / 4)) fail($sformatf("%s: held frame %0d ends with a padding word", what, frame));
      frame++;
      first = i + 1;
    end
    if (first != beat_count) fail($sformatf("%s: %0d beats after the last rd_last", what, beat_count - first));
    check_count++;
  endfunction

  // The capacity image with two noise bits, from QINIT 3, then the capacity
  // case. On the first content the steps fall strip by strip, and strip 7 at
  // the finest step takes about twice its share, so its frames stay within
  // BUDGET only if strip 7 is charged.
  task automatic run_capacity();
    logic [31:0] status;
    int          frames;
    real         limit;

    load_case("capacity", 1'b1);
    image_noise = 2;
    frames      = 75;
    limit       = frames * 516 * pix_period + 20000.0;
    watchdog_ns = $realtime + limit + 100000.0;
    reset_all();
    frame_count = 0;
    data_count  = 0;
    program_core(1, 10240, 3, 0);
    q_expected      = -1;
    overflow_banned = 1'b1;
    ready_mode      = READY_HIGH;
    send_burst(frames, 516, frames - 1);
    wait_status(32'h1, 32'h1, limit, "freeze on the last frame");
    read_status(status);
    apb_check(ADDR_TRIGGER, {15'd0, 1'b1, 16'(frames - 1)}, "TRIGGER on the last frame");
    apb_check(ADDR_FRAMES, 32'(frames), "FRAMES at the freeze on the last frame");
    readout(-1, 40000.0);
    check_rate_headers("low noise", frames - 1, int'(status[14:8]));
    $display("FIGURE low_noise_frames_held %0d", status[14:8]);
    check_rate("low noise", 10240, int'(status[14:8]));

    run_exact("capacity", 1'b0, READY_RANDOM);
    read_status(status);
    check_rate("capacity", int'(param_word[6]), int'(status[14:8]));
  endtask

  // ===========================================================================
  // Frames below the minimum period
  // ===========================================================================
  // A period shorter than the 512 words of a frame is given in nominal
  // pix_clk cycles: the words stay back to back and pix_clk runs faster by
  // the same ratio.
  task automatic run_below_period();
    logic [31:0] data;
    int          frames;
    int          period;
    int          trigger;
    int          post;
    int          carrier;
    int          last;
    int          dropped_frames;
    int          marked;
    int unsigned number;

    load_case("below_period", 1'b0);
    frames  = int'(param_word[3]);
    period  = int'(param_word[4]);
    trigger = (param_word[9] == 32'hFFFF_FFFF) ? -1 : int'(param_word[9]);
    post    = int'(param_word[8]);
    if (period < FRAME_WORDS) begin
      pix_period = 2.0 * period / FRAME_WORDS;
      period     = FRAME_WORDS;
    end
    watchdog_ns = frames * period * pix_period + 100000.0;
    reset_all();
    check_reset_values("after reset");
    program_core(int'(param_word[5]), int'(param_word[6]), int'(param_word[7]), post);
    q_expected = int'(param_word[7]);
    measure_overflow_latency();
    report("pixel port", $sformatf("%0d frames, a frame every %0.1f ns", frames, period * pix_period));

    send_burst(frames, period, trigger);
    #(TILE_CYCLES * core_period + 200.0);
    if (overflow_total == 0) fail("pix_overflow never rose above the coding rate");

    // drops come in whole frame tails
    dropped_frames = 0;
    for (int i = 0; i < frame_count; i++) begin
      if (frame_dropped[i] == 0) continue;
      dropped_frames++;
      if (frame_dropped[i] != FRAME_WORDS - frame_first_drop[i]) begin
        fail($sformatf("frame %0d: %0d words dropped from word %0d, not the rest of the frame",
                       i, frame_dropped[i], frame_first_drop[i]));
      end
    end
    report("overflow", $sformatf("%0d overflow cycles, %0d frames lost their tail", overflow_total, dropped_frames));

    if (trigger < 0) return;
    carrier = -1;
    for (int i = trigger; i < frame_count; i++) begin
      if (frame_accepted[i]) begin
        carrier = i;
        break;
      end
    end
    if (carrier < 0) fail("no frame accepted after the trigger");
    expect_freeze(carrier, -1, 1000.0, "freeze");
    number = frame_number[carrier] - 32'(frame_age[carrier]);
    read_status(data);
    readout(-1, 40000.0);
    check_held_frames("held frames");
    if (held_total != int'(data[14:8])) fail($sformatf("%0d frames read, STATUS holds %0d", held_total, data[14:8]));
    last = held_frame[held_total - 1];
    if (((frame_number[last] - number) % 65536) < post) fail($sformatf("frozen at frame %0d, before trigger + POST", last));

    // the ring holds every whole frame between its oldest and newest
    marked = 0;
    for (int k = 0, i = held_frame[0]; i <= last; i++) begin
      if (frame_accepted[i] && frame_dropped[i] == 0 && frame_complete[i]) begin
        if (k >= held_total || held_frame[k] != i) fail($sformatf("whole frame %0d is missing from the ring", i));
        if (held_header[k][34]) marked++;
        if (i >= carrier && i < last && ((frame_number[i] - number) % 65536) >= post) begin
          fail($sformatf("frame %0d should have frozen the ring", i));
        end
        k++;
      end
    end
    report("held frames", $sformatf("%0d frames held (%0d to %0d, %0d with the drop mark) match their fixed coding",
                                    held_total, held_frame[0], last, marked));
  endtask

  // ===========================================================================
  // Requests that meet
  // ===========================================================================
  task automatic run_commands();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          done;
    int          first;
    int          count;
    logic [11:0] unmapped [8] = '{12'h008, 12'h00C, 12'h030, 12'h03C, 12'h100, 12'h410, 12'h814, 12'hFFC};

    start_fixed("disturb");

    // unmapped addresses, address bits 1:0, field widths
    foreach (unmapped[i]) begin
      apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, done);
      if (!done) fail("unmapped write not completed");
      apb_transfer(1'b0, unmapped[i], '0, data, error, done);
      if (!done) fail("unmapped read not completed");
    end
    apb_check(ADDR_CTRL,   32'(param_word[5]), "CTRL after unmapped writes");
    apb_check(ADDR_BUDGET, param_word[6],      "BUDGET after unmapped writes");
    apb_check(ADDR_QINIT,  param_word[7],      "QINIT after unmapped writes");
    apb_check(ADDR_POST,   param_word[8],      "POST after unmapped writes");
    apb_check(12'h003, ID_VALUE, "ID at 0x003");
    apb_write(12'h01F, 32'd5);
    apb_check(ADDR_POST, 32'd5, "POST written at 0x01F");
    apb_write(ADDR_CTRL,   32'hFFFF_FFFF);
    apb_write(ADDR_BUDGET, 32'hFFFF_FFFF);
    apb_write(ADDR_QINIT,  32'hFFFF_FFFF);
    apb_write(ADDR_POST,   32'hFFFF_FFFF);
    apb_check(ADDR_CTRL,   32'h1,       "CTRL field");
    apb_check(ADDR_BUDGET, 32'hF_FFFF,  "BUDGET field");
    apb_check(ADDR_QINIT,  32'h7,       "QINIT field");
    apb_check(ADDR_POST,   32'h3F,      "POST field");
    apb_check(ADDR_CMD,    32'h0,       "CMD read");
    program_core(0, int'(param_word[6]), fixed_q, 8);
    report("registers", "unmapped addresses, address bits 1:0 and field widths");

    // CMD.READOUT while not frozen, CMD_ERROR write 1 to clear
    apb_write(ADDR_CMD, CMD_READOUT);
    core_cycles(100);
    apb_check(ADDR_STATUS, 32'h10, "STATUS after CMD.READOUT while not frozen");
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, 32'h10, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'hFFFF_FFEF);
    apb_check(ADDR_STATUS, 32'h10, "STATUS after writing 1 to all but CMD_ERROR");
    apb_write(ADDR_STATUS, 32'h10);
    apb_check(ADDR_STATUS, 32'h0, "STATUS after writing 1 to CMD_ERROR");
    report("commands", "CMD.READOUT while not frozen sets CMD_ERROR, which clears on 1");

    // CMD.RELEASE while not frozen clears a pending trigger and the table
    send_frame(0);
    pix_idle(4);
    send_frame();
    pix_stop();
    wait_status(32'h7F03, 32'h0202, 3000.0, "two frames with a pending trigger");
    read_status(status);
    if (!status[ST_PENDING] || status[ST_FROZEN] || status[14:8] != 2) fail($sformatf("STATUS 0x%08h with a pending trigger", status));
    apb_check(ADDR_TRIGGER, {15'd0, 1'b1, 16'(frame_number[0])}, "TRIGGER pending");
    release_ring("release while not frozen");
    apb_check(ADDR_STATUS, 32'h0, "STATUS after release while not frozen");
    report("commands", "CMD.RELEASE while not frozen empties the table and clears the trigger");

    // a second trigger, shadowed writes during a frame, a trigger while frozen
    apb_write(ADDR_POST, 32'd3);
    first = frame_count;
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send_frame((i == 1 || i == 2 || i == 5) ? 0 : -1);
          pix_idle(4);
        end
        pix_stop();
      end
      begin
        while (frame_count <= first + 2 || frame_sof_time[first + 2] == 0.0) @(negedge pix_clk);
        #(400.0);
        apb_write(ADDR_QINIT, 32'd5);
        apb_check(ADDR_QINIT, 32'd5, "QINIT read back during a frame");
        q_expected = 5;
        while (frame_count <= first + 3 || frame_sof_time[first + 3] == 0.0) @(negedge pix_clk);
        #(400.0);
        apb_write(ADDR_QINIT, 32'(fixed_q));
        q_expected = fixed_q;
      end
    join
    expect_freeze(first + 1, 5, 3000.0, "second trigger ignored");
    apb_check(ADDR_FRAMES, 32'd7, "FRAMES after the freeze");
    report("commands", "second trigger and trigger while frozen ignored, ring frozen on the first");

    // READOUT and RELEASE while busy, then a second readout
    ready_mode    = READY_RANDOM;
    ready_percent = 10;
    beat_count    = 0;
    readout_open  = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    read_status(status);
    if (!status[ST_BUSY]) fail($sformatf("STATUS 0x%08h just after CMD.READOUT", status));
    apb_write(ADDR_CMD, CMD_READOUT);
    read_status(status);
    if (!status[ST_ERROR] || !status[ST_BUSY]) fail($sformatf("STATUS 0x%08h after CMD.READOUT while busy", status));
    apb_write(ADDR_STATUS, 32'h10);
    apb_write(ADDR_CMD, CMD_RELEASE);
    read_status(status);
    if (!status[ST_ERROR] || !status[ST_FROZEN] || status[14:8] != 5) fail($sformatf("STATUS 0x%08h after CMD.RELEASE while busy", status));
    apb_write(ADDR_STATUS, 32'h10);
    wait_status(32'h0C, 32'h08, 40000.0, "slow readout");
    core_cycles(64);
    readout_open = 1'b0;
    check_held_frames("readout with stalls");
    if (held_total != 5 || held_frame[0] != first || held_frame[4] != first + 4) fail($sformatf("held frames%s", held_list()));
    for (int i = 0; i < 5; i++) begin
      if (held_frame[i] == first + 3 && held_header[i][34]) fail("drop mark on a shadowed frame");
    end
    count = beat_count;
    ready_mode = READY_HIGH;
    readout(count, 10000.0);
    check_held_frames("second readout");
    if (held_total != 5 || beat_count != count) fail("the second readout differs from the first");
    report("commands", "READOUT and RELEASE while busy set CMD_ERROR, readout after done repeats the frames");

    // both CMD bits
    apb_write(ADDR_CMD, CMD_READOUT | CMD_RELEASE);
    core_cycles(200);
    read_status(status);
    if (!status[ST_FROZEN] || status[ST_BUSY] || !status[ST_ERROR] || status[14:8] != 5) fail($sformatf("STATUS 0x%08h after both CMD bits", status));
    apb_write(ADDR_STATUS, 32'h10);
    release_ring("release after the readouts");
    report("commands", "both CMD bits ignored with CMD_ERROR");

    // POST is taken when the trigger is accepted
    apb_write(ADDR_POST, 32'd1);
    first = frame_count;
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          send_frame((i == 0) ? 0 : -1);
          pix_idle(4);
        end
        pix_stop();
      end
      begin
        while (frame_count <= first || frame_sof_time[first] == 0.0) @(negedge pix_clk);
        #(500.0);
        apb_write(ADDR_POST, 32'd20);
      end
    join
    expect_freeze(first, 2, 3000.0, "POST taken at the trigger");
    apb_check(ADDR_POST, 32'd20, "POST read back");
    apb_check(ADDR_FRAMES, 32'd9, "FRAMES at the end");
    readout(-1, 10000.0);
    check_held_frames("POST taken at the trigger");
    if (held_total != 2 || held_frame[0] != first || held_frame[1] != first + 1) fail($sformatf("held frames%s", held_list()));
    report("commands", "POST sampled with the trigger, shadowed QINIT took effect at the next frame");

    // a word after the 512th without pix_sof
    release_ring("before the long frame");
    apb_write(ADDR_POST, 32'd1);
    first = frame_count;
    send_frame(0, 1'b1, FRAME_WORDS + 1);
    pix_idle(4);
    send_frame();
    pix_stop();
    expect_freeze(first, 2, 3000.0, "frame after the long frame");
    if (frame_dropped[first] != 1 || frame_first_drop[first] != FRAME_WORDS) begin
      fail($sformatf("word %0d of a frame: %0d words dropped from word %0d", FRAME_WORDS, frame_dropped[first], frame_first_drop[first]));
    end
    if (!frame_accepted[first + 1] || frame_dropped[first + 1] != 0 || frame_drop_mark[first + 1] != 2'd1) begin
      fail("frame after the dropped word not accepted with the drop mark");
    end
    readout(-1, 10000.0);
    check_held_frames("after the long frame");
    if (held_total != 2 || held_frame[0] != first || held_frame[1] != first + 1 || !held_header[1][34]) begin
      fail($sformatf("held frames%s after the long frame", held_list()));
    end
    report("pixel port", "word after the 512th dropped with pix_overflow, the next frame coded with the drop mark");
  endtask

  // ===========================================================================
  // APB during resets
  // ===========================================================================
  task automatic apb_expect(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input bit error_wanted, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_transfer(write, addr, wdata, data, error, done);
    if (!done) fail({what, ": no apb_pready"});
    if (error != error_wanted) fail($sformatf("%s: apb_pslverr %0d", what, error));
    if (!write && error && data != 0) fail($sformatf("%s: read data 0x%0h with apb_pslverr", what, data));
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;
    bit          done;
    int          index;

    start_fixed("disturb");

    // core register access with core_rst_n asserted
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(50.0);
    apb_expect(1'b0, ADDR_POST,   '0,    1'b1, "POST read during core reset");
    apb_expect(1'b1, ADDR_POST,   32'd5, 1'b1, "POST write during core reset");
    apb_expect(1'b0, ADDR_STATUS, '0,    1'b1, "STATUS read during core reset");
    apb_expect(1'b0, ADDR_ID,     '0,    1'b0, "ID read during core reset");
    apb_expect(1'b0, ADDR_PARAM,  '0,    1'b0, "PARAM read during core reset");

    // a write in the cycle after the port rises, before the copy releases
    @(negedge apb_clk);
    #(2.0);
    core_rst_n = 1'b1;
    apb_expect(1'b1, ADDR_POST, 32'd7, 1'b1, "POST write before the APB copy released");
    repeat (4) @(posedge apb_clk);
    apb_check(ADDR_POST, 32'd32, "POST after writes during core reset");
    report("apb", "core registers give apb_pslverr and read 0 until the copy of core_rst_n releases");

    // first cycle after the copy releases
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(reset_length(CORE_RST_CYCLES) + 10.0);
    @(negedge apb_clk);
    #(2.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_expect(1'b0, ADDR_FRAMES, '0, 1'b0, "FRAMES in the first cycle after the copy released");
    report("apb", "core register access accepted in the first cycle after core_rst_n");

    // core_rst_n while an access waits for the acknowledge
    fork
      apb_expect(1'b1, ADDR_POST, 32'd9, 1'b1, "POST write with core_rst_n during the access");
      begin
        do @(posedge apb_clk); while (!apb_psel);
        #(0.2);
        core_rst_n = 1'b0;
      end
    join
    #(reset_length(CORE_RST_CYCLES));
    core_rst_n = 1'b1;
    repeat (6) @(posedge apb_clk);
    apb_check(ADDR_POST, 32'd32, "POST after core_rst_n during a write");
    report("apb", "core_rst_n during an access completes it with apb_pslverr and clears the write");

    // apb_rst_n during a transfer, and a transfer during apb_rst_n
    fork
      begin
        apb_transfer(1'b1, ADDR_POST, 32'd11, data, error, done);
        if (done) fail("transfer completed across apb_rst_n");
      end
      begin
        while (!apb_penable) @(posedge apb_clk);
        @(negedge apb_clk);
        #(2.0);
        apb_rst_n = 1'b0;
      end
    join
    @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = ADDR_POST;
    apb_pwdata  = 32'd13;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (4) begin
      @(negedge apb_clk);
      if (apb_pready) fail("apb_pready during apb_rst_n");
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #(2.0);
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_transfer(1'b0, ADDR_POST, '0, data, error, done);
    if (!done || error) fail("POST read in the first cycle after apb_rst_n");
    if (data != 32'd32 && data != 32'd11) fail($sformatf("POST 0x%0h after apb_rst_n", data));
    apb_check(ADDR_ID, ID_VALUE, "ID after apb_rst_n");
    report("apb", "apb_rst_n abandons a transfer, accepts none while asserted, then the first cycle");

    // both resets released together: the core copy releases two edges later
    @(negedge apb_clk);
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(reset_length(CORE_RST_CYCLES) + 10.0);
    @(negedge apb_clk);
    #(2.0);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (2) @(posedge apb_clk);
    apb_expect(1'b0, ADDR_STATUS, '0, 1'b1, "STATUS in the first cycle after both resets");
    apb_expect(1'b0, ADDR_ID,     '0, 1'b0, "ID after both resets");
    check_reset_values("after core_rst_n and apb_rst_n");
    report("apb", "first access after both resets gives apb_pslverr until the core copy releases");

    // core registers work during pix_rst_n
    @(negedge pix_clk);
    pix_rst_n = 1'b0;
    apb_write(ADDR_POST, 32'd0);
    apb_write(ADDR_QINIT, 32'(fixed_q));
    apb_check(ADDR_POST, 32'd0, "POST during pix_rst_n");
    apb_check(ADDR_STATUS, 32'd0, "STATUS during pix_rst_n");
    @(negedge pix_clk);
    pix_rst_n = 1'b1;
    report("apb", "core registers accessed during pix_rst_n");

    // the block still codes a frame
    repeat (4) @(negedge pix_clk);
    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, 1, 3000.0, "frame after the resets");
    readout(-1, 5000.0);
    check_held_frames("frame after the resets");
    if (held_total != 1 || held_frame[0] != index) fail($sformatf("held frames%s", held_list()));
    report("apb", "a frame is coded and read back after the resets");
  endtask

  // ===========================================================================
  // Trigger placement around pix_sof
  // ===========================================================================
  // One trigger pulse per burst, from three cycles before a frame's pix_sof
  // to three after. Offset 4 is a cycle with pix_sof and pix_trigger high
  // but pix_valid low. Only offset 0 may count.
  task automatic run_trigger_sweep();
    logic [31:0] status;
    logic [31:0] data;
    int          offsets [9] = '{0, -3, -2, -1, 1, 2, 3, 4, 0};
    int          offset;
    int          target;

    start_fixed("disturb");
    apb_write(ADDR_POST, 32'd1);

    foreach (offsets[k]) begin
      offset = offsets[k];
      target = frame_count + 1;
      if (offset == 0) begin
        if (k > 0) #(1200.0);
        release_ring("before the burst");
      end
      fork
        begin
          send_frame();
          if (offset < 0)       pix_idle(4, 4 + offset);
          else if (offset == 4) pix_idle(4, 2, 1'b1);
          else                  pix_idle(4);
          send_frame((offset >= 0 && offset < 4) ? offset : -1);
          pix_idle(4);
          if (offset == 0) begin
            send_frame();
            pix_idle(4);
            send_frame();
          end
          pix_stop();
        end
        begin
          while (frame_count <= target || frame_sof_time[target] == 0.0) @(negedge pix_clk);
          #(300.0);
          read_status(status);
          apb_read(ADDR_TRIGGER, data);
          if (offset == 0) begin
            if (!status[ST_PENDING] || status[ST_FROZEN]) fail($sformatf("offset 0: STATUS 0x%08h", status));
            if (data != {15'd0, 1'b1, 16'(frame_number[target])}) fail($sformatf("offset 0: TRIGGER 0x%08h", data));
          end else begin
            if (status[ST_PENDING] || status[ST_FROZEN] || data[16]) begin
              fail($sformatf("offset %0d: STATUS 0x%08h, TRIGGER 0x%08h", offset, status, data));
            end
          end
        end
      join
      if (offset == 0) begin
        expect_freeze(target, -1, 3000.0, "offset 0");
        readout(-1, 10000.0);
        check_held_frames("offset 0");
        if (held_frame[held_total - 1] != target + 1) fail($sformatf("offset 0: held frames%s", held_list()));
        for (int i = 1; i < held_total; i++) begin
          if (held_frame[i] != held_frame[i - 1] + 1) fail($sformatf("offset 0: held frames%s", held_list()));
        end
        report("trigger", $sformatf("offset 0 froze on frame number %0d, held%s", frame_number[target], held_list()));
        release_ring("after the burst");
      end else begin
        report("trigger", $sformatf("offset %0d ignored", offset));
      end
    end
  endtask

  // ===========================================================================
  // Each reset alone in mid-traffic
  // ===========================================================================
  // Counting edges after a reset port rises: an access driven after edge n
  // is sampled in the first cycle of a domain that leaves reset at edge n.
  task automatic wait_edges_pix(input int count);
    repeat (count) @(posedge pix_clk);
  endtask

  task automatic wait_edges_apb(input int count);
    repeat (count) @(posedge apb_clk);
  endtask

  task automatic run_resets_alone();
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          done;
    int          base;
    int          index;
    int          count;
    int          reset_words;
    int          discard_words;
    real         asserted;

    // port cycles around a pix reset: 0 idle, 1 word, 2 pix_sof, 3 pix_sof with pix_trigger
    int          during_reset  [12] = '{1, 1, 0, 2, 1, 0, 0, 3, 1, 1, 0, 1};
    int          after_release [6]  = '{1, 0, 1, 1, 0, 1};

    start_fixed("disturb");
    ready_mode = READY_HIGH;

    // core_rst_n in mid-frame, then each port in its first cycle
    send_frame();
    pix_idle(4);
    send_frame();
    pix_idle(4);
    base = frame_count;
    fork
      send_frame();
    join_none
    repeat (200) @(negedge pix_clk);
    #(0.3);
    core_rst_n = 1'b0;
    asserted = $realtime;
    #(40.0);
    apb_expect(1'b0, ADDR_STATUS, '0, 1'b1, "STATUS during core reset");
    apb_expect(1'b0, ADDR_ID,     '0, 1'b0, "ID during core reset");
    #(asserted + 150.0 - $realtime);
    @(negedge pix_clk);
    #(0.3);
    core_rst_n = 1'b1;
    pix_cut    = 1'b1;
    q_expected = 0;
    fork
      begin
        wait_edges_pix(4);
        pix_cut = 1'b0;
        send_frame();
        pix_idle(4);
      end
      begin
        wait_edges_apb(4);
        apb_expect(1'b0, ADDR_FRAMES, '0, 1'b0, "FRAMES in the first cycle after core reset");
        apb_check(ADDR_STATUS, 32'h0, "STATUS after core reset");
        apb_check(ADDR_POST, 32'd32, "POST after core reset");
        apb_write(ADDR_QINIT, 32'(fixed_q));
        apb_write(ADDR_POST, 32'd2);
      end
    join
    q_expected = fixed_q;
    if (frame_complete[base] || frame_dropped[base] < frame_sent[base] - 203) begin
      fail($sformatf("%0d of %0d words of the frame cut by core reset were dropped", frame_dropped[base], frame_sent[base]));
    end
    if (!frame_accepted[base + 1] || frame_dropped[base + 1] != 0) fail("frame in the first cycle after core reset not accepted");
    send_frame();
    pix_idle(4);
    send_frame();
    pix_stop();
    wait_frames(32'd3, 3000.0, "after core reset");
    report("core reset", "words dropped during and after it, each port accepts in its first cycle");

    // core_rst_n across a triggered pix_sof: the trigger waits for the next frame
    index = frame_count;
    fork
      send_frame(-1, 1'b1, 300);
      begin
        repeat (250) @(negedge pix_clk);
        #(0.3);
        core_rst_n = 1'b0;
      end
    join
    send_frame(0, 1'b1, 100);
    #(0.3);
    core_rst_n = 1'b1;
    pix_stop();
    wait_edges_apb(6);
    program_core(0, int'(param_word[6]), fixed_q, 2);
    base = frame_count;
    send_frame();
    pix_idle(4);
    send_frame();
    pix_idle(4);
    send_frame();
    pix_stop();
    expect_freeze(base, 2, 3000.0, "trigger on a dropped frame");
    if (frame_trig_mark[base] != 2'd1 || frame_age[base] != 1) fail("the trigger of a dropped frame was not carried to the next one");
    readout(-1, 10000.0);
    check_held_frames("trigger on a dropped frame");
    if (held_total != 2 || held_frame[0] != base || held_frame[1] != base + 1) fail($sformatf("held frames%s", held_list()));
    report("core reset", "a trigger on a dropped frame arrives with the next frame and age 1");

    // core_rst_n during a readout
    ready_mode    = READY_RANDOM;
    ready_percent = 20;
    beat_count    = 0;
    readout_open  = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    while (beat_count < 20) @(negedge core_clk);
    @(negedge core_clk);
    #(0.2);
    core_rst_n = 1'b0;
    count = beat_count;
    #(reset_length(CORE_RST_CYCLES) + 5.0);
    @(negedge apb_clk);
    #(2.0);
    core_rst_n = 1'b1;
    if (beat_count > count + 1) fail("beats transferred during core reset");
    wait_edges_apb(4);
    apb_expect(1'b0, ADDR_STATUS, '0, 1'b0, "STATUS in the first cycle after core reset");
    readout_open = 1'b0;
    apb_check(ADDR_STATUS, 32'h0, "STATUS after core reset during a readout");
    apb_write(ADDR_CMD, CMD_READOUT);
    core_cycles(100);
    apb_check(ADDR_STATUS, 32'h10, "STATUS after CMD.READOUT with the table emptied");
    apb_write(ADDR_STATUS, 32'h10);
    program_core(0, int'(param_word[6]), fixed_q, 2);
    ready_mode = READY_HIGH;
    report("core reset", "rd_valid falls at once during a readout and the table is emptied");

    // pix_rst_n in mid-frame, then pix_sof in its first cycle
    base = frame_count;
    send_frame();
    pix_idle(4);
    send_frame();
    pix_idle(4);
    fork
      send_frame();
      begin
        repeat (250) @(negedge pix_clk);
        #(0.3);
        pix_rst_n = 1'b0;
        #(reset_length(PIX_RST_CYCLES) + 10.0);
        @(negedge pix_clk);
        #(0.3);
        pix_rst_n = 1'b1;
        pix_cut = 1'b1;
        wait_edges_pix(2);
      end
    join
    pix_cut = 1'b0;
    fork
      begin
        send_frame();
        pix_idle(4);
      end
      begin
        #(400.0);
        apb_check(ADDR_FRAMES, {16'd1, 16'd2}, "FRAMES after pix reset in mid-frame");
      end
    join
    if (frame_number[base + 3] != 0 || !frame_accepted[base + 3] || frame_dropped[base + 3] != 0) begin
      fail("frame in the first cycle after pix reset not accepted as frame 0");
    end
    send_frame(0);
    pix_idle(4);
    send_frame();
    pix_idle(4);
    send_frame();
    pix_idle(4);
    send_frame();
    pix_stop();
    expect_freeze(base + 4, 6, 3000.0, "after pix reset");
    readout(-1, 10000.0);
    check_held_frames("after pix reset");
    if (held_total != 6 || held_frame[0] != base || held_frame[2] != base + 3 || held_frame[5] != base + 6) begin
      fail($sformatf("held frames%s", held_list()));
    end
    count = beat_count;
    for (int i = 0; i < count; i++) expected_beat[i] = beat_log[i];
    report("pix reset", "frame in progress aborted, held frames kept, numbering restarts in the first cycle");

    // pix_rst_n and apb_rst_n during a readout, apb_rst_n during a transfer
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    beat_count    = 0;
    readout_open  = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    while (beat_count < 50) @(negedge core_clk);
    @(negedge pix_clk);
    #(0.3);
    pix_rst_n = 1'b0;
    #(40.0);
    pix_rst_n = 1'b1;
    while (beat_count < 150) @(negedge core_clk);
    fork
      begin
        apb_transfer(1'b1, ADDR_POST, 32'd7, data, error, done);
        if (done) fail("transfer completed across apb_rst_n");
      end
      begin
        while (!apb_penable) @(posedge apb_clk);
        @(negedge apb_clk);
        #(2.0);
        apb_rst_n = 1'b0;
        #(reset_length(APB_RST_CYCLES) + 10.0);
        @(negedge apb_clk);
        #(2.0);
        apb_rst_n = 1'b1;
      end
    join
    wait_edges_apb(2);
    apb_transfer(1'b0, ADDR_POST, '0, data, error, done);
    if (!done || error || (data != 32'd2 && data != 32'd7)) fail($sformatf("POST 0x%0h in the first cycle after apb_rst_n", data));
    apb_check(ADDR_ID, ID_VALUE, "ID after apb_rst_n");
    wait_status(32'h0C, 32'h08, 40000.0, "readout across pix and APB resets");
    core_cycles(64);
    readout_open = 1'b0;
    if (beat_count != count) fail($sformatf("readout across resets gave %0d beats, expected %0d", beat_count, count));
    for (int i = 0; i < count; i++) begin
      if (beat_log[i] !== expected_beat[i]) fail($sformatf("beat %0d differs in the readout across resets", i));
    end
    read_status(status);
    if ((status & 32'h7F1D) != 32'h0609) fail($sformatf("STATUS 0x%08h after the readout across resets", status));
    report("pix reset", "no effect on a readout");
    report("apb reset", "transfer abandoned, readout unaffected, first cycle after it accepted");

    // pix_overflow during pix_rst_n and up to the next pix_sof. The start
    // words and the trigger sent during the reset must leave no frame number
    // and no held trigger behind.
    ready_mode = READY_HIGH;
    release_ring("before the pix reset with words");
    apb_write(ADDR_POST, 32'd0);
    reset_words   = own_reset_drops;
    discard_words = discard_drops;
    @(negedge pix_clk);
    #(0.3);
    pix_rst_n = 1'b0;
    foreach (during_reset[i]) begin
      @(negedge pix_clk);
      pix_valid   = (during_reset[i] != 0);
      pix_sof     = (during_reset[i] >= 2);
      pix_trigger = (during_reset[i] == 3);
      pix_data    = PORT_W'({$urandom, $urandom, $urandom});
    end
    #(0.3);
    pix_rst_n = 1'b1;
    foreach (after_release[i]) begin
      @(negedge pix_clk);
      pix_valid   = (after_release[i] != 0);
      pix_sof     = 1'b0;
      pix_trigger = 1'b0;
      pix_data    = PORT_W'({$urandom, $urandom, $urandom});
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, 1, 3000.0, "frame after the pix reset with words");

    reset_words   = own_reset_drops - reset_words;
    discard_words = discard_drops - discard_words;
    if (reset_words != 8) fail($sformatf("%0d words judged during the pix reset, 8 sent", reset_words));
    if (discard_words != 4) fail($sformatf("%0d words discarded after the pix reset, 4 sent", discard_words));
    if (!frame_accepted[index] || frame_dropped[index] != 0 || frame_number[index] != 0 || frame_drop_mark[index] != 2'd1) begin
      fail($sformatf("frame after the pix reset with words: accepted %0d, %0d words dropped, number %0d, drop mark %0d",
                     frame_accepted[index], frame_dropped[index], frame_number[index], frame_drop_mark[index]));
    end
    readout(-1, 5000.0);
    check_held_frames("frame after the pix reset with words");
    if (held_total != 1 || held_frame[0] != index || !held_header[0][34]) fail($sformatf("held frames%s", held_list()));
    report("pix reset", $sformatf("%0d words flagged during it and %0d after it, then frame 0 accepted whole with the drop mark",
                                  reset_words, discard_words));

    // pix_rst_n between frames with a trigger pending
    reset_all();
    program_core(0, 10240, 4, 8);
    q_expected = 4;
    base = frame_count;
    for (int i = 0; i < 5; i++) begin
      send_frame((i == 2) ? 0 : -1);
      pix_idle(530 - FRAME_WORDS);
    end
    pix_stop();
    wait_frames(32'd5, 3000.0, "five frames before the pix reset");
    read_status(status);
    if ((status & 32'h7F03) != 32'h0502) fail($sformatf("STATUS 0x%08h before the pix reset", status));
    apb_check(ADDR_TRIGGER, 32'h1_0002, "TRIGGER before the pix reset");

    @(negedge pix_clk);
    #(0.3);
    pix_rst_n = 1'b0;
    #(20.0);
    pix_rst_n = 1'b1;
    pix_idle(10);
    for (int i = 0; i < 10; i++) begin
      send_frame();
      pix_idle(530 - FRAME_WORDS);
    end
    pix_stop();
    #(TILE_CYCLES * core_period + 200.0);

    // frames 3 and 4 count 1 and 2, the frames after the reset 3 to 8
    expect_freeze(base + 2, 11, 3000.0, "pix reset with a trigger pending");
    apb_check(ADDR_TRIGGER, 32'h1_0002, "TRIGGER after the pix reset");
    apb_check(ADDR_FRAMES, 32'd11, "FRAMES after the pix reset with a trigger pending");
    if (frame_number[base + 4] != 4 || frame_number[base + 5] != 0 || frame_number[base + 10] != 5) begin
      fail($sformatf("frame numbers %0d, %0d and %0d around the pix reset", frame_number[base + 4],
                     frame_number[base + 5], frame_number[base + 10]));
    end
    readout(-1, 10000.0);
    check_held_frames("pix reset with a trigger pending");
    if (held_total != 11) fail($sformatf("pix reset with a trigger pending: held frames%s", held_list()));
    for (int i = 0; i < held_total; i++) begin
      if (held_frame[i] != base + i) fail($sformatf("pix reset with a trigger pending: held frames%s", held_list()));
    end
    report("pix reset", "a pending trigger counts on across it, the ring froze at the sixth frame after it");
  endtask

  // ===========================================================================
  // pix_rst_n bursts with a trigger pending
  // ===========================================================================
  localparam int PULSE_PERIOD  = 530;
  localparam int PULSE_IMAGE   = 200000;
  localparam int HEADER_FIRST  = 2;
  localparam int HEADER_LAST   = 26;
  localparam int HEADER_STEP   = 4;

  // From reset, POST 8 and frames 0 to 4 with the trigger on frame 2. Every
  // trial sends the same images, so that trials differ only in the burst.
  // Frames at QINIT 4 have no fixed encoding, so only header and steps are
  // checked, and the frames of earlier trials, which carry the same numbers
  // and steps, are taken out of the search for held frames.
  task automatic pulse_start(output int base);
    for (int i = 0; i < frame_count; i++) frame_complete[i] = 1'b0;
    reset_all();
    program_core(0, 10240, 4, 8);
    q_expected = 4;
    base = frame_count;
    for (int i = 0; i < 5; i++) begin
      send_frame((i == 2) ? 0 : -1, 1'b0, FRAME_WORDS, PULSE_IMAGE + i);
      pix_idle(PULSE_PERIOD - FRAME_WORDS);
    end
  endtask

  // Every pulse is a reset of its own in both domains: low for 19 to 26 ns
  // (minimum 16 ns), then high for 20 to 65 ns before the next.
  task automatic pulse_burst(input int count);
    for (int i = 0; i < count; i++) begin
      pix_rst_n = 1'b0;
      #(real'($urandom_range(26, 19)));
      pix_rst_n = 1'b1;
      if (i < count - 1) #(real'($urandom_range(65, 20)));
    end
  endtask

  task automatic pulse_frames(input int count);
    pix_idle(10);
    for (int i = 0; i < count; i++) begin
      send_frame(-1, 1'b0, FRAME_WORDS, PULSE_IMAGE + 6 + i);
      pix_idle(PULSE_PERIOD - FRAME_WORDS);
    end
    pix_stop();
  endtask

  // Freeze with TRIGGER 2, then STATUS, FRAMES and the frames held: base to
  // base + 4, then held - 5 frames from first on, numbered from 0.
  task automatic pulse_judge(input int base, input int first, input int held, input bit aborted,
                             input string what);
    logic [31:0] status;
    logic [31:0] wanted;
    string       numbers;

    expect_freeze(base + 2, -1, 3000.0, what);
    read_status(status);
    wanted = {17'd0, 7'(held), 2'd0, aborted, 5'd1};
    if ((status & ~32'h2) != wanted) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, wanted));
    apb_check(ADDR_FRAMES, {15'd0, aborted, 16'(held)}, {what, ": FRAMES"});
    if (frame_number[base + 4] != 4 || frame_number[first] != 0) begin
      fail($sformatf("%s: frame numbers %0d and %0d around the burst", what, frame_number[base + 4], frame_number[first]));
    end

    readout(-1, 10000.0);
    check_held_frames(what);
    if (held_total != held) fail($sformatf("%s: held frames%s", what, held_list()));
    numbers = "";
    for (int i = 0; i < held_total; i++) begin
      if (held_frame[i] != ((i < 5) ? base + i : first + i - 5)) fail($sformatf("%s: held frames%s", what, held_list()));
      numbers = {numbers, $sformatf(" %0d", held_header[i][23:8])};
    end
    report("pix pulses", $sformatf("%s: STATUS 0x%08h, frames held%s", what, status, numbers));
  endtask

  // The reported sequence: the burst after frame 4 is coded. Frames 3 and 4
  // count 1 and 2 and the frames after the burst 3 to 8, however many pulses.
  task automatic pulse_after_frames(input int pulses);
    logic [31:0] status;
    int          base;
    string       what;

    what = $sformatf("%0d pulses after frame 4", pulses);
    pulse_start(base);
    pix_stop();
    wait_frames(32'd5, 3000.0, what);
    read_status(status);
    if ((status & 32'h7F03) != 32'h0502) fail($sformatf("%s: STATUS 0x%08h before the burst", what, status));
    apb_check(ADDR_TRIGGER, 32'h1_0002, {what, ": TRIGGER before the burst"});

    @(negedge pix_clk);
    #(0.3);
    pulse_burst(pulses);
    pulse_frames(10);
    pulse_judge(base, base + 5, 11, 1'b0, what);
  endtask

  // Burst from delay ns after frame 5's first row is written, which cuts
  // frame 5. Its abort is counted if its header was issued before the reset
  // reached the strip reader. It counts as frame 3 after the trigger only if
  // its first word was written before the abort, and the ring then freezes at
  // the fifth frame after the burst rather than the sixth. Outcome 0: no
  // abort, 11 held. 1: abort, 11 held. 2: abort, 10 held.
  task automatic pulse_in_header(input int pulses, input int delay, output int outcome);
    logic [31:0] frames;
    int          base;
    int          victim;
    string       what;

    what = $sformatf("%0d pulses %0d ns after frame 5's first row", pulses, delay);
    pulse_start(base);
    victim = frame_count;
    fork
      send_frame(-1, 1'b0, FRAME_WORDS, PULSE_IMAGE + 5);
      begin
        while (frame_sent[victim] < 8) @(posedge pix_clk);
        @(posedge pix_clk);
        #(delay + 0.3);
        pix_cut = 1'b1;
        pulse_burst(pulses);
      end
    join
    pix_cut = 1'b0;
    pulse_frames(7);

    wait_status(32'h1, 32'h1, 3000.0, what);
    apb_read(ADDR_FRAMES, frames);
    case (frames)
      32'h0000_000B: outcome = 0;
      32'h0001_000B: outcome = 1;
      32'h0001_000A: outcome = 2;
      default: begin
        outcome = -1;
        fail($sformatf("%s: FRAMES 0x%08h at the freeze", what, frames));
      end
    endcase
    pulse_judge(base, victim + 1, (outcome == 2) ? 10 : 11, outcome != 0, what);
  endtask

  task automatic run_reset_pulses();
    int    counts [3] = '{9, 8, 16};
    int    single;
    int    outcome;
    int    last;
    int    seen [3];
    string trace;

    start_fixed("disturb");
    ready_mode = READY_HIGH;

    // burst between frames
    foreach (counts[i]) pulse_after_frames(counts[i]);

    // burst with frame 5's header on its way to the allocator
    last  = 0;
    seen  = '{0, 0, 0};
    trace = "";
    for (int delay = HEADER_FIRST; delay <= HEADER_LAST; delay += HEADER_STEP) begin
      pulse_in_header(1, delay, single);
      pulse_in_header(8, delay, outcome);
      if (outcome != single) fail($sformatf("%0d ns: outcome %0d with 8 pulses, %0d with one", delay, outcome, single));
      if (outcome < last) fail($sformatf("%0d ns: outcome %0d after %0d at a shorter delay", delay, outcome, last));
      last = outcome;
      seen[outcome]++;
      trace = {trace, $sformatf("%0d", outcome)};
    end
    report("pix pulses", $sformatf("outcomes from %0d to %0d ns: %s", HEADER_FIRST, HEADER_LAST, trace));

    // A sweep that never cuts a frame whose header was issued before its
    // first word was written shows nothing, so it fails.
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) begin
      fail($sformatf("the sweep gave %0d, %0d and %0d trials of outcomes 0, 1 and 2", seen[0], seen[1], seen[2]));
    end
  endtask

  // ===========================================================================
  // First frame after pix_rst_n cut short
  // ===========================================================================
  // From reset as in reset_pulses, with the first frame after the pulses sent
  // as its first words of flat 512 and cut by frame 1. Cut at 8 words, it
  // codes 216 bits with its headers and is aborted before its first word is
  // written, so frame 1 must take the restart mark. Cut at 64 words, it
  // writes two words and takes the mark itself. Frames 3 and 4 count 1 and 2
  // after the trigger frame, and the frame with the mark adds its number plus
  // 1, so new frame 5 brings the count to POST 8 with either length. The ring
  // then holds old frames 0 to 4 and new frames 1 to 5, and the cut frame is
  // counted as aborted.
  localparam int RESTART_HELD = 10;

  task automatic restart_cut_trial(input int pulses, input int cut_words);
    logic [31:0] status;
    logic [31:0] wanted;
    int          base;
    int          cut;
    string       what;
    string       numbers;

    if (pulses == 1) what = $sformatf("1 pulse, frame 0 cut at %0d words", cut_words);
    else             what = $sformatf("%0d pulses, frame 0 cut at %0d words", pulses, cut_words);
    pulse_start(base);
    pix_stop();
    wait_frames(32'd5, 3000.0, what);
    read_status(status);
    if ((status & 32'h7F03) != 32'h0502) fail($sformatf("%s: STATUS 0x%08h before the reset", what, status));
    apb_check(ADDR_TRIGGER, 32'h1_0002, {what, ": TRIGGER before the reset"});

    // one pulse of 20 ns, or a burst
    @(negedge pix_clk);
    #(0.3);
    if (pulses == 1) begin
      pix_rst_n = 1'b0;
      #(20.0);
      pix_rst_n = 1'b1;
    end else begin
      pulse_burst(pulses);
    end

    // cut frame, then frames 1 to 10
    pix_idle(50);
    cut = frame_count;
    send_frame(-1, 1'b0, cut_words, FLAT_IMAGE);
    pix_idle(PULSE_PERIOD - cut_words);
    for (int i = 0; i < 10; i++) begin
      send_frame(-1, 1'b0, FRAME_WORDS, PULSE_IMAGE + 6 + i);
      pix_idle(PULSE_PERIOD - FRAME_WORDS);
    end
    pix_stop();
    if (!frame_accepted[cut] || frame_dropped[cut] != 0 || frame_number[cut] != 0 || frame_number[cut + 1] != 1) begin
      fail($sformatf("%s: cut frame accepted %0d with %0d words dropped, numbers %0d and %0d after the reset",
                     what, frame_accepted[cut], frame_dropped[cut], frame_number[cut], frame_number[cut + 1]));
    end

    // freeze at new frame 5
    expect_freeze(base + 2, -1, 3000.0, what);
    read_status(status);
    wanted = {17'd0, 7'(RESTART_HELD), 2'd0, 1'b1, 5'd1};
    if ((status & ~32'h2) != wanted) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, wanted));
    apb_check(ADDR_FRAMES, {16'd1, 16'(RESTART_HELD)}, {what, ": FRAMES"});

    // held frames by readout, the cut frame never among them
    readout(-1, 10000.0);
    check_held_frames(what);
    if (held_total != RESTART_HELD) fail($sformatf("%s: held frames%s", what, held_list()));
    numbers = "";
    for (int i = 0; i < held_total; i++) begin
      if (held_frame[i] != ((i < 5) ? base + i : cut + i - 4)) fail($sformatf("%s: held frames%s", what, held_list()));
      numbers = {numbers, $sformatf(" %0d", held_header[i][23:8])};
    end
    report("restart cut", $sformatf("%s: STATUS 0x%08h, frames held%s", what, status, numbers));
  endtask

  task automatic run_restart_cut();
    int pulses [3] = '{1, 3, 8};

    start_fixed("disturb");
    ready_mode = READY_HIGH;
    foreach (pulses[i]) restart_cut_trial(pulses[i], 8);
    foreach (pulses[i]) restart_cut_trial(pulses[i], 64);
  endtask

  // ===========================================================================
  // Resets at their minimum length
  // ===========================================================================
  bit traffic_on      = 1'b0;
  int traffic_threads = 0;

  task automatic traffic_pixels();
    traffic_threads++;
    while (traffic_on) begin
      send_frame(($urandom_range(9) == 0) ? 0 : -1, 1'b0);
      pix_idle($urandom_range(150, 4));
    end
    pix_stop();
    traffic_threads--;
  endtask

  task automatic traffic_access();
    logic [11:0] addresses [12] = '{ADDR_ID, ADDR_PARAM, ADDR_CTRL, ADDR_BUDGET, ADDR_QINIT, ADDR_POST,
                                    ADDR_CMD, ADDR_STATUS, ADDR_TRIGGER, ADDR_FRAMES, 12'h008, 12'h030};
    logic [31:0] data;
    bit          error;
    bit          done;
    case ($urandom_range(9))
      0, 1, 2, 3: apb_transfer(1'b0, addresses[$urandom_range(11)], '0, data, error, done);
      4, 5:       apb_transfer(1'b1, ADDR_POST, $urandom_range(63), data, error, done);
      6:          apb_transfer(1'b1, ADDR_QINIT, $urandom_range(7), data, error, done);
      7:          apb_transfer(1'b1, ADDR_CTRL, $urandom_range(1), data, error, done);
      8:          apb_transfer(1'b1, ADDR_CMD, $urandom_range(3, 1), data, error, done);
      default:    apb_transfer(1'b1, ADDR_STATUS, 32'h10, data, error, done);
    endcase
  endtask

  task automatic traffic_apb();
    traffic_threads++;
    while (traffic_on) traffic_access();
    traffic_threads--;
  endtask

  task automatic traffic_one();
    traffic_threads++;
    traffic_access();
    traffic_threads--;
  endtask

  task automatic pulse_reset(input int which, input real length);
    case (which)
      0: core_rst_n = 1'b0;
      1: pix_rst_n  = 1'b0;
      default: apb_rst_n = 1'b0;
    endcase
    #(length);
    case (which)
      0: core_rst_n = 1'b1;
      1: pix_rst_n  = 1'b1;
      default: apb_rst_n = 1'b1;
    endcase
  endtask

  // One trial: random traffic for a random time, the chosen resets at their
  // minimum length with the edge placed as asked, then one frame coded and
  // read back. place 1 puts the edge in cycle step of a core register
  // transfer, place 2 in pix_clk cycle step after the last word of a row.
  task automatic reset_trial(input bit core, input bit pix, input bit apb, input int place, input int step);
    int  index;
    real length [3];
    bit  chosen [3];
    real settled;
    fail_context = $sformatf(", resets %0d%0d%0d placed %0d step %0d", core, pix, apb, place, step);
    length[0] = reset_length(CORE_RST_CYCLES);
    length[1] = reset_length(PIX_RST_CYCLES);
    length[2] = reset_length(APB_RST_CYCLES);
    chosen[0] = core;
    chosen[1] = pix;
    chosen[2] = apb;

    traffic_on    = 1'b1;
    readout_open  = 1'b1;
    ready_mode    = READY_RANDOM;
    ready_percent = $urandom_range(100, 30);
    fork
      traffic_pixels();
    join_none
    if (place != 1) begin
      fork
        traffic_apb();
      join_none
    end
    #($urandom_range(1200, 200) * 1.0);

    case (place)
      1: begin
        fork
          traffic_one();
        join_none
        do @(posedge apb_clk); while (!apb_psel);
        repeat (step) @(posedge apb_clk);
        #(2.0);
      end
      2: begin
        do @(posedge pix_clk); while (port_frame < 0 || port_word_index % 8 != 7 || port_word_index >= 500);
        repeat (step) @(posedge pix_clk);
        #(0.5);
      end
      default: #($urandom_range(999) * 0.01);
    endcase
    for (int which = 0; which < 3; which++) begin
      if (!chosen[which]) continue;
      fork
        automatic int current = which;
        pulse_reset(current, length[current]);
      join_none
    end
    #1;
    while (!core_rst_n || !pix_rst_n || !apb_rst_n) @(negedge core_clk);

    // Traffic stops at once. A frame cut short is abandoned when the next
    // frame starts.
    traffic_on = 1'b0;
    pix_cut    = 1'b1;
    while (traffic_threads != 0) @(negedge pix_clk);
    pix_cut = 1'b0;
    settled = $realtime + 600.0;
    wait_edges_apb(6);

    // recovery
    ready_mode = READY_HIGH;
    wait_status(32'h4, 32'h0, 30000.0, "readout left by the traffic");
    core_cycles(64);
    readout_open = 1'b0;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_QINIT, 32'(fixed_q));
    apb_write(ADDR_POST, 32'h0);
    apb_write(ADDR_STATUS, 32'h10);

    // Rows of the traffic still in the buffers must be coded before the
    // release, or a late traffic frame is held with the checked one.
    if ($realtime < settled) #(settled - $realtime);
    release_ring("after the resets");
    q_expected = fixed_q;

    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, 1, 4000.0, "frame after the resets");
    readout(-1, 5000.0);
    check_held_frames("frame after the resets");
    if (held_total != 1 || held_frame[0] != index) fail($sformatf("held frames%s", held_list()));
  endtask

  // The trials, as {core, pix, apb, place, step}: each reset that shares a
  // crossing in each cycle of its transfer, then each alone, the pairs and all
  // three from a random state.
  task automatic run_resets_min();
    int trials [$][5];
    int last_place;
    start_fixed("disturb");
    report("resets", $sformatf("minimum lengths %0.0f, %0.0f and %0.0f ns", reset_length(CORE_RST_CYCLES),
                               reset_length(PIX_RST_CYCLES), reset_length(APB_RST_CYCLES)));
    for (int step = 0; step < 7; step++) begin
      trials.push_back('{1, 0, 0, 1, step});
      trials.push_back('{0, 0, 1, 1, step});
    end
    for (int step = 0; step < 8; step++) begin
      trials.push_back('{1, 0, 0, 2, step});
      trials.push_back('{0, 1, 0, 2, step});
    end
    trials.push_back('{1, 0, 0, 0, 0});
    trials.push_back('{0, 1, 0, 0, 0});
    trials.push_back('{0, 0, 1, 0, 0});
    trials.push_back('{1, 1, 0, 0, 0});
    trials.push_back('{1, 0, 1, 0, 0});
    trials.push_back('{0, 1, 1, 0, 0});
    trials.push_back('{1, 1, 1, 0, 0});
    trials.push_back('{1, 1, 1, 0, 0});

    last_place = 1;
    foreach (trials[i]) begin
      if (trials[i][3] != last_place) begin
        report("resets", last_place == 1 ? "core_rst_n and apb_rst_n in each cycle of a core register transfer"
                                         : "core_rst_n and pix_rst_n in each pix_clk cycle of a row pointer update");
        last_place = trials[i][3];
      end
      reset_trial(trials[i][0] != 0, trials[i][1] != 0, trials[i][2] != 0, trials[i][3], trials[i][4]);
    end
    report("resets", "each alone, the pairs and all three together from a random state");
  endtask

  // ===========================================================================
  // Clock controllers in shift and capture
  // ===========================================================================
  function automatic logic [SCAN_CHAINS+BEAT_W+36:0] port_outputs();
    return {scan_out, pix_overflow, rd_valid, rd_last, rd_data, apb_prdata, apb_pready, apb_pslverr};
  endfunction

  // The core domain is seen through a stalled readout and the pix domain
  // through stray pix_sof words, which the frame counter counts. The mode
  // changes while scan_clk is low, so neither mux makes an edge of its own.
  task automatic run_scan_occ();
    logic [SCAN_CHAINS+BEAT_W+36:0] held_outputs;
    int                             first;
    int                             stalled;
    int                             index;
    localparam int EDGES        = 2 + 2;
    localparam int CHAIN_LENGTH = 300;

    scan_clk_on = 1'b1;
    start_fixed("disturb");
    apb_write(ADDR_POST, 32'd3);
    first = frame_count;
    for (int i = 0; i < 4; i++) begin
      send_frame((i == 0) ? 0 : -1);
      pix_idle(4);
    end
    pix_stop();
    expect_freeze(first, 4, 3000.0, "before the scan sequence");

    ready_mode   = READY_HIGH;
    beat_count   = 0;
    readout_open = 1'b1;
    apb_write(ADDR_CMD, CMD_READOUT);
    while (beat_count < 4 * int'(fixed_index[frame_data[first]][15:0]) + 40) @(negedge core_clk);
    ready_mode = READY_LOW;
    core_cycles(8);
    ready_mode = READY_HELD;
    stalled = beat_count;
    scan_active = 1'b1;

    // Shift runs with scan_clk stopped. A stitched netlist moves its chains
    // at every scan_clk edge, so only without them does the functional state
    // survive shift, and any functional edge that leaked would then show.
    @(negedge scan_clk);
    scan_clk_on = 1'b0;
    #(0.1);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rd_ready  = 1'b1;
    pix_valid = 1'b1;
    pix_sof   = 1'b1;
    pix_data  = '0;

    // two captures, each held open for many functional cycles
    for (int capture = 0; capture < 2; capture++) begin
      #(0.1);
      held_outputs = port_outputs();
      #(40.0);
      if (port_outputs() !== held_outputs) fail("an output changed in shift without a scan_clk edge");
      scan_en = 1'b0;
      #(40.0);
      scan_en = 1'b1;
    end
    rd_ready  = 1'b0;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    #(0.1);
    held_outputs = port_outputs();
    #(40.0);
    if (port_outputs() !== held_outputs) fail("an output changed in shift without a scan_clk edge");

    // back to func while apb_clk is low, then the last captured word drains
    @(negedge apb_clk);
    #(0.1);
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_clk_on = 1'b1;
    repeat (8) @(negedge pix_clk);
    @(negedge core_clk);
    for (int i = 0; i < EDGES; i++) begin
      beat_log[stalled + i]  = '0;
      beat_skip[stalled + i] = 1'b1;
    end
    beat_count    = stalled + EDGES;
    frame_counter = (frame_counter + EDGES) % 65536;
    last_valid    = 1'b0;
    scan_active   = 1'b0;
    ready_mode    = READY_HIGH;
    wait_status(32'h0C, 32'h08, 10000.0, "readout after the scan sequence");
    core_cycles(64);
    readout_open = 1'b0;
    check_held_frames("readout across shift and capture");
    if (held_total != 4 || held_frame[0] != first || held_frame[3] != first + 3) fail($sformatf("held frames%s", held_list()));
    report("scan", "core domain: no edge in shift, two per capture");

    release_ring("after the scan sequence");
    apb_write(ADDR_POST, 32'd0);
    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, 1, 3000.0, "frame after the scan sequence");
    readout(-1, 5000.0);
    check_held_frames("frame after the scan sequence");
    if (held_total != 1 || held_frame[0] != index) fail($sformatf("held frames%s", held_list()));
    report("scan", $sformatf("pix domain: frame numbered %0d after %0d stray pix_sof words", frame_number[index], EDGES));

    // Load every chain (at most 300 flops) with random data and capture
    // once. The stitched netlist then holds no functional state, so func
    // needs all three resets.
    scan_active = 1'b1;
    @(negedge scan_clk);
    #(0.1);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (CHAIN_LENGTH) begin
      scan_in = SCAN_CHAINS'($urandom);
      @(negedge scan_clk);
    end
    #(0.1);
    scan_en = 1'b0;
    #(40.0);
    scan_en = 1'b1;
    @(negedge apb_clk);
    #(0.1);
    monitors_on = 1'b0;
    scan_active = 1'b0;
    start_fixed("disturb");
    apb_write(ADDR_POST, 32'd0);
    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, 1, 3000.0, "frame after the scan load");
    readout(-1, 5000.0);
    check_held_frames("frame after the scan load");
    if (held_total != 1 || held_frame[0] != index) fail($sformatf("held frames%s", held_list()));
    if (frame_number[index] != 0) fail($sformatf("first frame after the resets numbered %0d", frame_number[index]));
    report("scan", "func operation resumes after the three resets");
  endtask

  // ===========================================================================
  // STATUS.ABORTED
  // ===========================================================================
  // Every cut frame has the same image and length, and the coder waits for
  // its fourth row when the next start mark arrives, so each abort is counted
  // the same number of core_clk edges after its start mark.
  localparam int CUT_WORDS   = 24;
  localparam int CUT_IMAGE   = 200000;
  localparam int LEAD_CYCLES = 60;
  localparam int APB_RATIO   = 10;

  int          aborted_count  = 0;
  int          appended_count = 0;
  logic [31:0] bracket_data   [2];
  longint      bracket_edge   [2];

  task automatic send_cut_frame();
    send_frame(-1, 1'b0, CUT_WORDS, CUT_IMAGE);
    pix_stop();
  endtask

  task automatic check_frames(input string what);
    apb_check(ADDR_FRAMES, {16'(aborted_count), 16'(appended_count)}, {"FRAMES ", what});
  endtask

  task automatic check_aborted(input bit wanted, input string what);
    logic [31:0] status;
    read_status(status);
    expect_equal({"STATUS.ABORTED ", what}, status[ST_ABORTED], wanted);
  endtask

  task automatic clear_aborted();
    apb_write(ADDR_STATUS, 32'h20);
    check_aborted(1'b0, "after writing 1 to it");
  endtask

  // The frame in progress is cut by a start mark LEAD_CYCLES pix_clk cycles
  // after the next falling apb_clk edge, and one access has its setup edge
  // offset core_clk edges after the edge that drives that start mark. With
  // bracket, FRAMES is also read just before and just after that access.
  task automatic abort_with_access(input int offset, input bit write, input logic [11:0] addr,
                                   input logic [31:0] wdata, input bit bracket, output logic [31:0] data);
    longint mark_edge;
    int     index;
    check_frames("before a placed abort");
    @(negedge apb_clk);
    index = frame_count;
    fork
      begin
        pix_idle(LEAD_CYCLES);
        send_cut_frame();
      end
      begin
        @(negedge pix_clk);
        mark_edge = core_edges + 2 * LEAD_CYCLES;
        if (bracket) begin
          apb_read(ADDR_FRAMES, bracket_data[0]);
          bracket_edge[0] = apb_setup_edge - mark_edge;
        end
        apb_at(mark_edge + offset, APB_RATIO, write, addr, wdata, data);
        if (apb_setup_edge != mark_edge + offset) begin
          fail($sformatf("access to 0x%03h set %0d core_clk edges after the start mark, not %0d",
                         addr, apb_setup_edge - mark_edge, offset));
        end
        if (bracket) begin
          apb_read(ADDR_FRAMES, bracket_data[1]);
          bracket_edge[1] = apb_setup_edge - mark_edge;
        end
      end
    join
    if (frame_sof_edge[index] != mark_edge) begin
      fail($sformatf("start mark on core_clk edge %0d, expected %0d", frame_sof_edge[index], mark_edge));
    end
    aborted_count++;
    core_cycles(100);
  endtask

  task automatic frames_at_mark(input int offset, output bit counted);
    logic [31:0] data;
    abort_with_access(offset, 1'b0, ADDR_FRAMES, '0, 1'b0, data);
    if (data[15:0] != 16'(appended_count) || (data[31:16] != 16'(aborted_count) && data[31:16] != 16'(aborted_count - 1))) begin
      fail($sformatf("FRAMES 0x%08h read %0d edges after a start mark, expected %0d or %0d aborted",
                     data, offset, aborted_count - 1, aborted_count));
    end
    counted = (data[31:16] == 16'(aborted_count));
  endtask

  // First offset from the start mark at which a FRAMES read shows the abort,
  // found by halving the span between a read that does not and one that does.
  task automatic find_abort_edge(output int first, output int trials);
    bit counted;
    int low;
    int high;
    int middle;
    low  = -30;
    high = 250;
    frames_at_mark(low, counted);
    if (counted) fail($sformatf("abort counted before a FRAMES read %0d edges after its start mark", low));
    frames_at_mark(high, counted);
    if (!counted) fail($sformatf("abort not counted by a FRAMES read %0d edges after its start mark", high));
    trials = 2;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      frames_at_mark(middle, counted);
      trials++;
      if (counted) high = middle;
      else         low  = middle;
    end
    first = high;
  endtask

  // One reset alone for its minimum length, then one read in the first
  // apb_clk cycle after it ends, that is after the APB copy releases for
  // core_rst_n (or after the port rises, with early), after the APB domain
  // leaves reset for apb_rst_n and after the pix domain leaves reset for
  // pix_rst_n.
  task automatic reset_then_read(input int which, input bit early, input logic [11:0] addr,
                                 output logic [31:0] data, output bit error);
    bit  done;
    real released;
    real cycle_low;
    case (which)
      0: begin
        @(negedge apb_clk);
        #(2.0);
        core_rst_n = 1'b0;
        #(reset_length(CORE_RST_CYCLES) + 10.0);
        @(negedge apb_clk);
        #(2.0);
        core_rst_n = 1'b1;
        released = $realtime;
        cycle_low = early ? apb_period : 4.0 * apb_period;
        if (!early) wait_edges_apb(4);
      end
      1: begin
        @(negedge pix_clk);
        #(0.3);
        pix_rst_n = 1'b0;
        #(reset_length(PIX_RST_CYCLES) + 10.0);
        @(posedge apb_clk);
        #(0.5);
        pix_rst_n = 1'b1;
        wait_edges_pix(2);
        released = $realtime;
        cycle_low = 0.0;
      end
      default: begin
        @(negedge apb_clk);
        #(2.0);
        apb_rst_n = 1'b0;
        #(reset_length(APB_RST_CYCLES) + 10.0);
        @(negedge apb_clk);
        #(2.0);
        apb_rst_n = 1'b1;
        released = $realtime;
        cycle_low = 2.0 * apb_period;
        wait_edges_apb(2);
      end
    endcase
    apb_transfer(1'b0, addr, '0, data, error, done);
    if (!done) fail($sformatf("read of 0x%03h after reset %0d got no apb_pready", addr, which));
    if (apb_setup_time - released <= cycle_low || apb_setup_time - released > cycle_low + apb_period) begin
      fail($sformatf("read of 0x%03h after reset %0d set up %0.1f ns after the release, not in the first cycle",
                     addr, which, apb_setup_time - released));
    end
  endtask

  task automatic run_aborted_flag();
    logic [31:0] data;
    logic [31:0] frames_earlier;
    logic [31:0] frames_later;
    logic [31:0] status;
    bit          error;
    bit          counted;
    bit          straddled;
    int          reads;
    int          first;
    int          trials;
    int          index;
    real         deadline;

    if (core_period * 2.0 - pix_period > 0.001 || pix_period - core_period * 2.0 > 0.001 ||
        apb_period - APB_RATIO * core_period > 0.001 || APB_RATIO * core_period - apb_period > 0.001) begin
      fail($sformatf("accesses are set on core_clk edges only with core_clk at half pix_clk, not %0.3f ns", core_period));
    end
    start_fixed("disturb");
    check_aborted(1'b0, "after reset");

    // abort in mid-burst
    fork
      begin
        send_frame();
        pix_idle(4);
        send_frame(-1, 1'b0, 200);
        send_frame();
        pix_idle(4);
        send_frame();
        pix_stop();
      end
      begin
        deadline  = $realtime + 8000.0;
        reads     = 0;
        straddled = 1'b0;
        apb_read(ADDR_FRAMES, frames_earlier);
        do begin
          read_status(status);
          apb_read(ADDR_FRAMES, frames_later);
          reads++;
          if (frames_earlier[31:16] != 0 && !status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h after FRAMES 0x%08h", status, frames_earlier));
          if (frames_later[31:16] == 0 && status[ST_ABORTED]) fail($sformatf("STATUS 0x%08h before FRAMES 0x%08h", status, frames_later));
          if (frames_earlier[31:16] == 0 && frames_later[31:16] != 0) straddled = 1'b1;
          frames_earlier = frames_later;
          if ($realtime > deadline) fail($sformatf("FRAMES 0x%08h, expected 0x00010003", frames_later));
        end while (frames_later != 32'h0001_0003);
      end
    join
    aborted_count  = 1;
    appended_count = 3;
    apb_check(ADDR_STATUS, 32'h0320, "STATUS after an abort in mid-burst");
    report("aborted", $sformatf("frame cut at word 200 by a start mark: ABORTED with FRAMES 31:16 in %0d STATUS reads%s",
                                reads, straddled ? ", one between the two FRAMES reads around the count" : ""));

    // write 1 to clear, each bit alone
    apb_write(ADDR_STATUS, 32'h0);
    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'hFFFF_FFDF);
    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 1 to all but ABORTED");
    apb_write(ADDR_CTRL,   32'h20);
    apb_write(ADDR_BUDGET, param_word[6] | 32'h20);
    apb_write(ADDR_QINIT,  32'(fixed_q) | 32'h20);
    apb_write(ADDR_POST,   32'h20);
    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing bit 5 of the other core registers");
    program_core(0, int'(param_word[6]), fixed_q, int'(param_word[8]));
    apb_write(ADDR_CMD, CMD_READOUT);
    core_cycles(100);
    apb_check(ADDR_STATUS, 32'h0330, "STATUS with CMD_ERROR and ABORTED");
    apb_write(ADDR_STATUS, 32'h10);
    apb_check(ADDR_STATUS, 32'h0320, "STATUS after writing 1 to CMD_ERROR alone");
    apb_write(ADDR_CMD, CMD_READOUT);
    core_cycles(100);
    apb_write(ADDR_STATUS, 32'h20);
    apb_check(ADDR_STATUS, 32'h0310, "STATUS after writing 1 to ABORTED alone");
    apb_write(ADDR_STATUS, 32'h10);
    apb_check(ADDR_STATUS, 32'h0300, "STATUS after both cleared");
    apb_write(ADDR_STATUS, 32'h30);
    apb_check(ADDR_STATUS, 32'h0300, "STATUS after writing 1 to clear bits");
    report("aborted", "a write of 1 to bit 5 clears ABORTED alone, bit 4 clears CMD_ERROR alone, 0 and other registers leave both");

    // the edge on which an abort is counted
    send_cut_frame();
    core_cycles(100);
    find_abort_edge(first, trials);
    report("aborted", $sformatf("abort counted between FRAMES reads set %0d and %0d core_clk edges after its start mark, %0d trials",
                                first - 1, first, trials));

    // STATUS read on the same edges
    clear_aborted();
    abort_with_access(first - 1, 1'b0, ADDR_STATUS, '0, 1'b0, status);
    expect_equal("STATUS.ABORTED read with the last FRAMES read before the count", status[ST_ABORTED], 0);
    clear_aborted();
    abort_with_access(first, 1'b0, ADDR_STATUS, '0, 1'b0, status);
    expect_equal("STATUS.ABORTED read with the first FRAMES read after the count", status[ST_ABORTED], 1);
    report("aborted", $sformatf("STATUS reads set %0d and %0d edges after the start mark show ABORTED 0 and 1, as FRAMES does",
                                first - 1, first));

    // A write set on the edge of the last read before the count is performed
    // in the counting cycle, because a core register read and a write are
    // performed the same number of core_clk edges after their setup edge.
    clear_aborted();
    abort_with_access(first - 1, 1'b1, ADDR_STATUS, 32'h20, 1'b1, data);
    if (bracket_data[0][31:16] != 16'(aborted_count - 1) || bracket_data[1][31:16] != 16'(aborted_count)) begin
      fail($sformatf("FRAMES 0x%08h before and 0x%08h after the clear do not bracket the abort", bracket_data[0], bracket_data[1]));
    end
    check_aborted(1'b1, "after a clear in the counting cycle, cleared before");
    report("aborted", $sformatf("clear set %0d edges after the start mark between FRAMES reads of %0d aborted at edge %0d and %0d at edge %0d, and ABORTED kept",
                                first - 1, bracket_data[0][31:16], bracket_edge[0], bracket_data[1][31:16], bracket_edge[1]));
    abort_with_access(first - 1, 1'b1, ADDR_STATUS, 32'h20, 1'b1, data);
    check_aborted(1'b1, "after a clear in the counting cycle, set before");
    abort_with_access(first, 1'b1, ADDR_STATUS, 32'h20, 1'b0, data);
    check_aborted(1'b0, "after a clear one cycle after the count");
    abort_with_access(first - 2, 1'b1, ADDR_STATUS, 32'h20, 1'b0, data);
    check_aborted(1'b1, "after a clear one cycle before the count");

    // the counting edge has not moved
    frames_at_mark(first - 1, counted);
    if (counted) fail($sformatf("abort counted before a FRAMES read %0d edges after its start mark", first - 1));
    frames_at_mark(first, counted);
    if (!counted) fail($sformatf("abort not counted by a FRAMES read %0d edges after its start mark", first));
    report("aborted", $sformatf("clears set %0d, %0d and %0d edges after the start mark leave ABORTED 0, 1 and 1, and FRAMES reads at %0d and %0d still straddle the count",
                                first, first - 1, first - 2, first - 1, first));

    // freeze and release
    apb_write(ADDR_POST, 32'd0);
    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, -1, 3000.0, "trigger frame");
    aborted_count++;
    appended_count++;
    check_frames("after the freeze");
    check_aborted(1'b1, "while frozen");
    send_cut_frame();
    send_frame(-1, 1'b0);
    pix_stop();
    core_cycles(300);
    check_frames("after an abort while frozen");
    read_status(status);
    if ((status & 32'h3D) != 32'h21) fail($sformatf("STATUS 0x%08h after an abort while frozen", status));
    release_ring("frozen with ABORTED");
    check_aborted(1'b1, "after CMD.RELEASE");
    clear_aborted();

    index = frame_count;
    send_frame(0);
    pix_stop();
    expect_freeze(index, -1, 3000.0, "second trigger frame");
    appended_count++;
    send_cut_frame();
    send_frame(-1, 1'b0);
    pix_stop();
    core_cycles(300);
    check_frames("after an abort while frozen");
    check_aborted(1'b0, "after an abort while frozen");
    send_cut_frame();
    core_cycles(100);
    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
    if (error || (status & 32'h3D) != 32'h01) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n while frozen", status, error));
    check_frames("after pix_rst_n while frozen");
    release_ring("frozen without ABORTED");
    check_aborted(1'b0, "after CMD.RELEASE");
    report("aborted", "kept while frozen and after CMD.RELEASE, untouched by a start mark and by pix_rst_n while frozen");

    // pix_rst_n alone
    send_cut_frame();
    core_cycles(100);
    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
    aborted_count++;
    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n in a frame", status, error));
    check_frames("after pix_rst_n in a frame");
    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n between frames", status, error));
    reset_then_read(1, 1'b0, ADDR_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after pix_rst_n", data, error));
    check_frames("after pix_rst_n between frames");
    report("aborted", "pix_rst_n in a frame counts an abort and sets ABORTED, between frames keeps it");

    // apb_rst_n alone
    reset_then_read(2, 1'b0, ADDR_STATUS, status, error);
    if (error || status != 32'h20) fail($sformatf("STATUS 0x%08h (pslverr %0d) after apb_rst_n", status, error));
    reset_then_read(2, 1'b0, ADDR_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after apb_rst_n", data, error));
    check_frames("after apb_rst_n");
    check_aborted(1'b1, "after apb_rst_n");
    report("aborted", "apb_rst_n keeps ABORTED, STATUS and ID accepted in its first cycle");

    // core_rst_n alone
    reset_then_read(0, 1'b0, ADDR_STATUS, status, error);
    if (error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) after core_rst_n", status, error));
    aborted_count  = 0;
    appended_count = 0;
    reset_then_read(0, 1'b1, ADDR_STATUS, status, error);
    if (!error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) before the APB copy of core_rst_n released", status, error));
    reset_then_read(0, 1'b0, ADDR_ID, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID 0x%08h (pslverr %0d) after core_rst_n", data, error));
    check_reset_values("after core_rst_n alone");
    reset_then_read(1, 1'b0, ADDR_STATUS, status, error);
    if (error || status != 32'h0) fail($sformatf("STATUS 0x%08h (pslverr %0d) after pix_rst_n with ABORTED clear", status, error));
    report("aborted", "core_rst_n clears ABORTED, STATUS gives apb_pslverr until the APB copy releases and 0 in the cycle after");

    // set again after the resets
    send_cut_frame();
    send_cut_frame();
    core_cycles(100);
    aborted_count++;
    check_frames("after the resets");
    check_aborted(1'b1, "after an abort following the resets");
    report("aborted", "an abort after the resets sets ABORTED again");
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  // Each run has its own process, so that no single coroutine holds them all.
  // The runs start after the plusargs are read at time 0 and before the first
  // clock edge.

  function automatic void finish_run();
    report("summary", $sformatf("%0d checks, %0d APB transfers, %0d overflow cycles", check_count, apb_count, overflow_total));
    if (!failed) $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "apb_reset", "scan_occ":          watchdog_ns = 60000.0;
      "aborted_flag":                   watchdog_ns = 60000.0;
      "worst_codes":                    watchdog_ns = 120000.0;
      "commands":                       watchdog_ns = 180000.0;
      "trigger_sweep":                  watchdog_ns = 150000.0;
      "resets_alone":                   watchdog_ns = 650000.0;
      "reset_pulses":                   watchdog_ns = 500000.0;
      "restart_cut":                    watchdog_ns = 200000.0;
      "resets_min":                     watchdog_ns = 500000.0;
      "workload", "capacity", "min_period", "ring", "below_period": watchdog_ns = 100000.0;
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase
  end

  initial begin : exact_runs
    #(0.1);
    if (test_name == "workload" || test_name == "min_period" || test_name == "ring") begin
      run_exact(test_name, test_name == "workload", (test_name == "ring") ? READY_RANDOM : READY_HIGH);
      if (test_name == "workload") run_exact("budget_step", 1'b0, READY_HIGH);
      finish_run();
    end
  end

  initial begin : capacity_run
    #(0.1);
    if (test_name == "capacity") begin
      run_capacity();
      finish_run();
    end
  end

  initial begin : worst_codes_run
    #(0.1);
    if (test_name == "worst_codes") begin
      run_worst_codes();
      finish_run();
    end
  end

  initial begin : below_period_run
    #(0.1);
    if (test_name == "below_period") begin
      run_below_period();
      finish_run();
    end
  end

  initial begin : trigger_sweep_run
    #(0.1);
    if (test_name == "trigger_sweep") begin
      run_trigger_sweep();
      finish_run();
    end
  end

  initial begin : resets_alone_run
    #(0.1);
    if (test_name == "resets_alone") begin
      run_resets_alone();
      run_reset_pulses();
      run_restart_cut();
      finish_run();
    end
  end

  initial begin : reset_pulses_run
    #(0.1);
    if (test_name == "reset_pulses") begin
      run_reset_pulses();
      finish_run();
    end
  end

  initial begin : restart_cut_run
    #(0.1);
    if (test_name == "restart_cut") begin
      run_restart_cut();
      finish_run();
    end
  end

  initial begin : resets_min_run
    #(0.1);
    if (test_name == "resets_min") begin
      run_resets_min();
      finish_run();
    end
  end

  initial begin : apb_reset_run
    #(0.1);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      finish_run();
    end
  end

  initial begin : scan_occ_run
    #(0.1);
    if (test_name == "scan_occ") begin
      run_scan_occ();
      finish_run();
    end
  end

  initial begin : commands_run
    #(0.1);
    if (test_name == "commands") begin
      run_commands();
      run_aborted_flag();
      finish_run();
    end
  end

  initial begin : aborted_flag_run
    #(0.1);
    if (test_name == "aborted_flag") begin
      run_aborted_flag();
      finish_run();
    end
  end

endmodule
