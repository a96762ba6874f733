// =============================================================================
// fsc_frame_bank.sv : one frame bank, wraps fakeram7_256x256
// =============================================================================

module fsc_frame_bank
  import fsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   ce,
  input  logic                   we,
  input  logic [BANK_ADDR_W-1:0] addr,
  input  logic [WORD_W-1:0]      wdata,
  output logic [WORD_W-1:0]      rdata
);

  logic bank_clk;

  // bank clock gate
  fsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  fakeram7_256x256 u_mem (
    .clk     (bank_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // The memory's own enable makes the gate redundant for data, so a gate
  // held open or shut shows only here. Outside shift, the bank clock rises
  // in exactly the cycles in which ce is set, from its first full cycle.
  a_bank_clk_with_ce: assert property (@(clk) disable iff (scan_en) (!clk && $past(clk) && ce) |=> bank_clk);
  a_bank_clk_only_with_ce: assert property (@(clk) disable iff (scan_en) (!clk && $past(clk) && !ce) |=> !bank_clk);

endmodule
