..
   ============================================================================
   2026-12-25_first_full_pass.rst : make from synthesis to GDS and sign-off
   ============================================================================

=====================================================
Run record: first full pass by make and its sign-off
=====================================================

1. What was run
===============

``make eco`` at eight threads rebuilt the block from synthesis with the flow
of commit a158c45 (RTL unchanged since 1cd8167): the banks 2.16 um apart,
one tie cell per load, 25% slew and 20% capacitance margin in repair, and
the clock script of commit 840d20d. The whole sign-off command was then run
on the final views (``6_final``), at six cores, as run ``final6`` with a
copy of the configuration that points at them, and ``make own-checks`` was
run on the same views.

2. Stages
=========

The stages and their times are listed below (elapsed, eight threads).

===================  ========  ==============================================
Stage                Time      Result
===================  ========  ==============================================
synthesis            2.3 min   36,596 cells
floorplan            0.5 min   core 281.34 x 187.38 um, 53.1% at the start
global placement     7 min
scan stitching       0.5 min   28 chains
placement            3 min     149 tie cells; core_clk +143.6 ps (ideal)
clock tree           15 min    1,387 hold buffers; core_clk +117.3 ps
global route         6 min     0 overflow, 17.2% of tracks; core_clk -45.1 ps
detailed route       53 min    0 violations after 4 iterations, 14.5 GB
final views          2 min     core_clk +22.7 ps, hold -3.5 ps (flow SDC)
===================  ========  ==============================================

The clock tree's own log gave::

   CLOCK: core_clk built, registers 298.4 to 337.9 ps (mean 318.4), macros 269.8 to 295.8 ps
   CLOCK: pix_clk built, registers 146.5 to 156.8 ps (mean 151.7), macros 144.1 to 145.3 ps

The 4 M4 spacing violations of the trials are gone with the bank gap, and
detailed routing reached 0 violations in 53 min, against 2 h 11 min on four
threads and 4 violations for trial r4.

Global routing read core_clk at -45.1 ps on a frame-bank read path
(``u_frame_bank_7.u_mem`` to ``u_readout.word_q[192]_reg``), and the
extracted final views read +22.7 ps on a packer path. The estimate at global
routing is pessimistic by about 70 ps here, as it was by 76 ps on trial r4.

3. Hold buffers (R10)
=====================

``make count-hold-buffers`` on the tree's database gave the classes below.

=================  ========  ======
Endpoints          Buffers   Share
=================  ========  ======
scan inputs        835       60.2%
register data      410       29.6%
strip buffers      47        3.4%
frame banks        42        3.0%
output ports       41        3.0%
other              12        0.9%
total              1,387     3.5% of 39,555 cells
=================  ========  ======

The banks take 42 buffers, against about 1,220 nets that the review feared
(R10), because their clock pins sit about 43 ps before the register mean
(262.8 against 306.2 ps at SS). The scan inputs take most, since a chain's
flop-to-flop paths have no logic, and the skew between neighbouring leaves
exceeds their delay.

4. Sign-off run final6
======================

The command gave::

   SIGNOFF FAIL final6 (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items are listed below.

==========  ==============================================================
Check       Items
==========  ==============================================================
slack       hold/func/FF, hold/capture/FF: -3.5 ps, 11 endpoints;
            hold/shift/FF: -3.5 ps, 15 endpoints; worst
            ``u_allocator.bank_wdata_west[88]_reg`` to
            ``bank_wdata_west[222]_reg/SI``
electrical  slew at SS 34 pins over 0.32 ns, TT 21, FF 14; worst
            ``place5944/A`` at 0.97 ns, ``place6701/A`` at 0.78 ns
record      no row for the run in ``runs/signoff.csv``
==========  ==============================================================

Setup passed in every mode and corner (worst +22.7 ps at SS in func and
capture, ``u_packer.place3_q[0]_reg`` to ``u_packer.wr_data[17]_reg``). DRC,
LVS, routing, crossings, equivalence with the RTL and the synthesized
netlist, gatesim (24 of 24 items), clocks (clock slew at most 35.5 ps at
TT), power (68.4 mW), IR (1.13% VDD, 1.20% VSS at the die-grid feed
points), grid, constrained, sdc and exceptions passed.

The hold misses are scan and data paths of a few ps that the tree stage
had repaired to 10 ps at its estimate. The slew misses are nets that
routing made longer than placement's estimate, beyond the 25% margin.

5. Own checks on 6_final
========================

``make own-checks CHECK_STAGE=6_final`` passed every check::

   SCAN PASS: 28 chains, 6138 flops, longest 227
   CAPTURE PASS: 96 controller captures over seeds 932075602 623907692 606968347, two functional pulses in each and none in shift
   XCHECK PASS: no unknown on 20 signals after reset, seeds 1005104821 800950795 108549804
   FIGURES PASS: SLVT 26.82 % of 39705 cells, utilization 54.38 %
   CLOCK PASS
   CHECKS PASS: every own check of build/strahan_fsc/6_final

The clock trees gave the figures below (ps).

==========  ========  =====================  =====================  =====================
Clock       Mode      SS insertion / skew    TT insertion / skew    FF insertion / skew
==========  ========  =====================  =====================  =====================
core_clk    func      326.3 / 75.5           258.0 / 64.8           222.1 / 60.3
core_clk    shift     309.9 / 75.5           245.5 / 64.8           211.8 / 60.3
core_clk    capture   326.3 / 75.5           258.0 / 64.8           222.1 / 60.3
pix_clk     func      154.0 / 13.3           120.4 / 13.8           103.3 / 16.6
pix_clk     shift     137.5 / 13.3           107.7 / 13.8           92.8 / 15.6
pix_clk     capture   154.0 / 13.3           120.4 / 13.8           103.3 / 16.6
==========  ========  =====================  =====================  =====================

Capture insertion equals func at every corner. The core_clk skew of 75.5 ps
at SS is 4.5 ps inside the limit; it is measured from the earliest macro
clock pin (``u_strip_buffer_1.u_mem/rclk``), which is placed early by
design, to the latest register.

The pulse gates' clock-gating checks in capture are given below (slack in
ps). In func and shift the mode's case analysis holds each gate still (ENA
at 1 in func, the functional clock at 0 in shift), and the timer makes no
check there.

==========  ======  ======  ======
Gate        Corner  Setup   Hold
==========  ======  ======  ======
u_occ_core  SS      554.5   327.7
u_occ_core  TT      666.8   237.7
u_occ_core  FF      729.7   187.9
u_occ_pix   SS      1682.5  189.3
u_occ_pix   TT      1754.2  134.0
u_occ_pix   FF      1794.4  103.8
==========  ======  ======  ======

6. ECO
======

The ECO stage on ``6_final`` found 31 slew violations (14 buffers, 3
resized cells) and 63 hold endpoints (60 buffers), 77 cells in all. Routing
only the nets of those cells stopped twice with::

   [ERROR DRT-1231] Pin u_packer.insert3_q\[72\]_reg/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[3\].u_rice_coder.hdr_k\[2\]_reg/SI does not have access point

each in the router's second iteration, 25 to 40 minutes in, the second time
after the nets of the first cell had been cleared. The same stop was seen on
a trial ECO of r4. The stage now clears every signal wire after a change,
routes the block again globally and runs the detailed router from those
guides. Run so, the stage took about an hour, and the detailed router reached 0
violations in 54 min (14.9 GB).

The flow's report before and after the ECO is compared below (SS and FF,
extracted, flow SDC, ps).

==============  =======  =======
Figure          6_final  7_eco
==============  =======  =======
core_clk setup  +22.7    +37.3
core_clk hold   -3.5     +2.9
scan_clk hold   -4.0     +2.3
pix_clk hold    +4.3     +3.0
Cells           39,705   39,779
==============  =======  =======

7. Sign-off run eco7
====================

The whole sign-off run on the ECO's views (``make signoff``'s command, with
``--record``, at eleven cores, beside ``make own-checks`` at three) gave::

   SIGNOFF FAIL strahan_fsc (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slack and record failed only on their pending rows, under which nothing
failed any more::

   fail pending/hold/*/FF: nothing fails under the pending row strahan_fsc:slack:hold/*/FF: remove the row
   fail pending/*: nothing fails under the pending row strahan_fsc:record: remove the row

Both rows were removed, and a run of the slack, electrical and record checks
alone then gave slack 63 of 63 items and record 4 of 4, with electrical
open. Hold passed in every mode and corner (worst
+2.9 ps at FF, ``u_packer.wr_data[2]_reg`` to
``u_allocator.bank_wdata_west[228]_reg/SI``), setup too (worst +37.3 ps at
SS, ``u_readout.ro_rd_addr[9]_reg`` to ``u_readout.word_q[249]_reg``), and
``runs/signoff.csv`` holds the run's figures. The electrical check stays
open::

   fail slew/func/SS: 35 pins over; worst place6180/A 0.7569 ns (at most 0.32), place6618/A 0.7479 ns (at most 0.32)

The flow's own timer on the same views lists the same 35 pins. The worst is
the input of a placement buffer on the west bank write bus, driven by an
INVx2 (``_42358_``) through 47.5 fF of wire with 391 ps at the driver. The
ECO's repair met the limit on the wiring of ``6_final``, and the whole
reroute that followed it changed these nets' routes. The next ECO round is
to repair them with margin against the routed wiring, or to route the write
bus on upper layers, which was not tried here.

The own checks passed again on ``7_eco``: 28 chains, 96 captures, no
unknown after reset, utilization 54.39%, SLVT 26.77%, core_clk insertion
323.9 ps and skew 73.9 ps at SS, pix_clk 152.6 ps and 11.8 ps, capture
equal to func, and the pulse gates' setup and hold in capture as in
section 5 within 0.2 ps.

8. Not checked
==============

``make signoff`` itself was not run end to end from a clean checkout. Its
steps were run by hand on the build folder of this pass: the stages by
``make eco``, the IR feed points against ``7_eco.def`` (equal), the
sign-off command and ``make own-checks``, the last two side by side.
