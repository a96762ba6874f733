// =============================================================================
// fsc_strip_buffer.sv : two-clock strip buffer, wraps fakeregfile_128x64
// =============================================================================

module fsc_strip_buffer
  import fsc_pkg::*;
(
  input  logic                 scan_en,
  input  logic                 wclk,
  input  logic                 wen,
  input  logic [SB_ADDR_W-1:0] waddr,
  input  logic [SB_DATA_W-1:0] wdata,
  input  logic                 rclk,
  input  logic                 ren,
  input  logic [SB_ADDR_W-1:0] raddr,
  output logic [SB_DATA_W-1:0] rdata
);

  logic read_clk;

  // Read port clock gate. The write port stays ungated, because it loads on
  // every pix_clk cycle of a burst and its tree sets the pixel port's hold.
  fsc_clock_gate u_read_clock_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  fakeregfile_128x64 u_mem (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({SB_DATA_W{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

  // The read enable makes the gate redundant for data. Outside shift, the
  // read clock rises in exactly the cycles in which ren is set,
  // from its first full cycle.
  a_read_clk_with_ren: assert property (@(rclk) disable iff (scan_en) (!rclk && $past(rclk) && ren) |=> read_clk);
  a_read_clk_only_with_ren: assert property (@(rclk) disable iff (scan_en) (!rclk && $past(rclk) && !ren) |=> !read_clk);

endmodule
