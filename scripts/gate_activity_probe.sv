// =============================================================================
// gate_activity_probe.sv : edge counters for clock gates and macros
// =============================================================================

// Counting starts after the first falling edge of the input clock, because the
// gate's latch holds a random value until it has been open once.

// =============================================================================
// Gate counter
// =============================================================================
module gate_activity_gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  bit     armed         = 1'b0;
  longint clock_edges   = 0;
  longint gated_edges   = 0;
  longint enabled_edges = 0;

  always @(negedge clk) armed = 1'b1;

  always @(posedge clk) begin
    if (armed && !test_enable) begin
      clock_edges++;
      if (enable) enabled_edges++;
    end
  end

  always @(posedge gclk) begin
    if (armed && !test_enable) gated_edges++;
  end

  final $display("GATE_ACTIVITY gate %m %0d %0d %0d", clock_edges, gated_edges, enabled_edges);

endmodule

// =============================================================================
// Macro counter
// =============================================================================
module gate_activity_macro_count #(
  parameter string PORT = "clk"
) (
  input logic clock,
  input logic gated,
  input logic access,
  input logic shift
);

  bit     armed       = 1'b0;
  longint macro_edges = 0;
  longint accesses    = 0;

  always @(negedge clock) armed = 1'b1;

  always @(posedge clock) begin
    if (armed && !shift && access) accesses++;
  end

  always @(posedge gated) begin
    if (armed && !shift) macro_edges++;
  end

  final $display("GATE_ACTIVITY macro %m %s %0d %0d", PORT, macro_edges, accesses);

endmodule

// =============================================================================
// Macro census
// =============================================================================
module gate_activity_macro_seen;
  final $display("GATE_ACTIVITY seen %m");
endmodule

// =============================================================================
// Binds
// =============================================================================
bind fsc_clock_gate gate_activity_gate_count u_gate_activity (
  .clk (clk), .enable (enable), .test_enable (test_enable), .gclk (gclk)
);

bind fsc_frame_bank gate_activity_macro_count #(.PORT("clk")) u_gate_activity (
  .clock (clk), .gated (bank_clk), .access (ce), .shift (scan_en)
);

bind fsc_strip_buffer gate_activity_macro_count #(.PORT("rclk")) u_gate_activity (
  .clock (rclk), .gated (read_clk), .access (ren), .shift (scan_en)
);

bind fakeram7_256x256 gate_activity_macro_seen u_gate_activity_seen ();
bind fakeregfile_128x64 gate_activity_macro_seen u_gate_activity_seen ();
