..
   ============================================================================
   2026-12-25_routed_trials.rst : first routed layouts and sign-off misses
   ============================================================================

===================================================
Run record: first routed layouts and sign-off misses
===================================================

1. What was run
===============

Two trial layouts were taken from the placed database of the trial netlist
(RTL of commit 1cd8167) through the clock tree, routing and the final
views, on four threads each, in scratch folders. Trial r1 used the clock
script of commit 9494202. Trial r4 used the macro branches and router
iteration count of commit 840d20d, but not yet its split of the apb_clk
leaves. The sign-off command was then run on r4 for every check that needs
a layout, and the clock-tree script on both.

2. Clock trees
==============

The tree figures of both trials are compared below (core_clk, func mode,
SS, from ``scripts/check_clock_tree.tcl`` on the final database and SPEF).

=========================  ==========  ==========
Figure                     r1          r4
=========================  ==========  ==========
Insertion delay (latest)   332.8 ps    322.3 ps
Earliest clock pin         225.4 ps    249.7 ps
Skew, registers and        107.4 ps    72.7 ps
macro clock pins
Register mean              314.7 ps    299.1 ps
Macro mean                 242.4 ps    257.7 ps
Verdict (80 ps, 350 ps)    fail        pass
=========================  ==========  ==========

In r1 each bank's clock buffer sat at the point of the tree whose estimate
came nearest the target, and the large buffer (BUFx8) that started each
branch loaded the tree nets that it hung on. The banks came out 72 ps ahead
of the registers on average and 107 ps ahead of the latest one. In r4 a
branch starts with a BUFx2 at the nearest tree point that is early enough,
runs to the macro in BUFx12f stages at most 40 um apart, and is lengthened
one BUFx4 at a time beside the macro until it reaches 50 ps before the
register mean. The tree's own log gave::

   CLOCK: core_clk built, registers 302.2 to 342.7 ps (mean 320.5), macros 271.3 to 294.5 ps
   CLOCK: pix_clk built, registers 157.3 to 165.3 ps (mean 160.9), macros 144.9 to 148.9 ps

r4 passed in all three modes at SS, TT and FF. Capture gave the same
figures as func (core_clk 322.3 ps at SS in both), because both modes run
the functional clock through the controller's gate.

3. Routing and timing
=====================

Both trials routed with 0 global-route overflow and 0 antenna violations,
and the router left the same 4 violations::

   violation type: Metal Spacing
       srcs: inst:u_frame_bank_1.u_mem net:u_frame_bank_3.rdata[0]
       bbox = (51.4100, 86.1600) - (51.4340, 86.2080) on Layer M4

Each lies where an upper bank's lowest read pin (``rd_out[0]``, on M4) meets
the lower bank's obstruction, since the stacked banks abutted. The floorplan
of commit a158c45 sets the stacked banks 2.16 um apart, a multiple of the row
height and the M4 pitch, with a hard blockage in the gap.

Detailed routing took 2 h 11 min on four threads for r4 (peak 13.5 GB).
The flow's final timing report for r4 (SS, flow SDC, extracted) read
core_clk setup +98.5 ps, pix_clk +388.1 ps and hold +3.1 ps or better.

4. Sign-off on r4
=================

The sign-off command's results on r4 are listed below. The slack check
passed all 63 items (worst setup +98.5 ps in func at SS, worst hold
+4.6 ps in func at FF).

===========  ======  ============================================================
Check        Result  Finding
===========  ======  ============================================================
routing      fail    the 4 M4 spacing violations above
electrical   fail    322 slew misses at SS; worst 7.553 ns at the reset
                     synchronizers' SETN and D pins (limit 0.32 ns), then repair
                     buffers up to 0.62 ns
clocks       fail    clock slew 121.6 ps at TT on 4 reset-synchronizer flops of
                     the apb_clk tree (limit 60 ps)
structure    fail    14 unread inputs: ``apb_paddr[1:0]`` and ``apb_pwdata[31:20]``
gatesim      fail    test scan_occ on the final netlist, every seed: pix_overflow
                     without a valid word before it
drc, lvs,    pass
placement,
slack,
corners,
crossings,
equiv, rtl,
power, ir,
grid, sdc,
constrained,
exceptions,
macros
===========  ======  ============================================================

5. Causes and fixes
===================

The 7.5 ns slew came from a single tie-high cell, left by synthesis, that
held 21 set and data pins of the reset synchronizers spread over the core.
Placement now gives each load a tie of its own (``repair_tie_fanout``), and
electrical repair keeps 25% slew and 20% capacitance margin, because the
other misses were repair buffers whose routed input wires were longer than
their placement estimate.

The apb_clk tree is small, and the tree builder left one leaf that spanned
the core from the APB registers at the south edge to the reset
synchronizers near the north band. Leaves wider than 40 um are now split,
each part with a buffer of its own (commit 840d20d).

The unread inputs are those that the register map ignores (word addresses,
and no field above bit 19). They are listed under ``[[allow]]`` with that
reason.

The gatesim miss was in the testbench's scan sequence, which expected the
block's state to survive shift. That holds for the RTL, which has no
chains, but in the stitched netlist every shift edge moves chain data
through the pixel port (``u_pixel_in.pix_overflow_reg`` takes its SI from
the chain), and the specification promises no functional state across
shift. The run now shifts and captures with scan_clk stopped and checks
that no output moves, counts the capture pulses' beats and words as before,
then loads the chains at random and restarts from the minimum resets. On r4
the gatesim check then passed 24 of 24 items, and the RTL bench and
coverage (99.2% lines, 98.6% branches) still passed. No RTL change was
needed.

6. Not checked
==============

Trial r4 predates the floorplan and repair changes above, so its figures
are not those of the block's final layout. The block's own checks (scan
shift, capture pulses, four-state reset, utilization) were developed on r4
and are recorded separately.
