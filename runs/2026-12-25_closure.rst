..
   ============================================================================
   2026-12-25_closure.rst : closure of slew, hold, skew and shift timing
   ============================================================================

==========================================
Run record: closure to SIGNOFF PASS
==========================================

1. What was run
===============

Two runs of ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` were made, each
in a fresh clone with an empty build folder linked under ``/var/cache``:

* ``c1`` at commit b9e2b7a: the shift constraints with both functional
  clocks, repair against the global routes, the ECO on the kept guides and
  fixed seeds. It took 3 h 38 min and ended in ``SIGNOFF PASS`` with every
  own check passing.
* ``c2`` at commit a784848: c1 with the macro branches at most 50 ps before
  the latest register, and the scan-enable check among the own checks. It
  ended in ``SIGNOFF PASS`` with every own check passing. Its database is
  the one handed off.

The two ran side by side on the 15 cores, so their stage times are longer
than a run alone. After c2, at commit c47dc0c (bench, views and documents
only, every flow input unchanged), the sign-off command was run with
``--record`` on c2's database (run ``c2r``), ``make views`` and ``make
views-top`` were run on it, and then the release run ``rel1``.

2. Violations by class
======================

The table gives each class before and after the runs that decided
something. eco7 and final6 are from the first full pass (previous record).
Slack is the sign-off command's over three modes and three corners; skew
and insertion are the own clock-tree check at SS.

=====================  ============  ============  ============  ============
Class                  final6        eco7          c1            c2
=====================  ============  ============  ============  ============
Setup (SS)             +22.7 ps      +37.3 ps      +25.2 ps      +25.1 ps
Hold (FF)              -3.5 ps       +2.9 ps       +4.3 ps       +6.0 ps
Data slew, pins over   34 (SS)       35 (SS)       0             0
Worst data slew (SS)   0.97 ns       0.757 ns      0.298 ns      0.298 ns
Capacitance            0             0             0             0
core_clk skew          75.5 ps       73.9 ps       75.6 ps       73.1 ps
core_clk insertion     326.3 ps      323.9 ps      326.2 ps      326.7 ps
DRC, router / deck     0 / 0         0 / 0         0 / 0         0 / 0
Shift constraints      clocks held   clocks held   both clocks   both clocks
=====================  ============  ============  ============  ============

3. Data-pin slew on the bank write bus
======================================

3.1 Reading
-----------

The routed nets of the worst pins of eco7 were read from its DEF. Each is a
write-data bit to a frame-bank pair, driven by a small inverter east of the
inner bank and routed over it to repeaters in the 16 um channel between the
banks. The routes run 2 to 3 times their half perimeter, mostly on M2 and M3
in the channel, which the bank pins and their repeaters crowd.

==========================  ==================  ========  ========  ==================================
Net                         Driver              Routed    HPWL      Layers (um)
==========================  ==================  ========  ========  ==================================
``bank_wdata_west[130]``    INVx2_ASAP7_75t_R   345.1 um  125.6 um  M2 65, M3 147, M4 29, M5 44, M6 60
``bank_wdata_east[84]``     INVx2_ASAP7_75t_R   354.5 um  95.2 um   M2 133, M3 214, M4 to M7 7
``bank_wdata_west[186]``    INVx2_ASAP7_75t_R   253.4 um  147.3 um  M2 67, M3 140, M4 5, M5 17, M6 24
``bank_wdata_west[183]``    INVx2_ASAP7_75t_R   252.6 um  173.7 um  M2 43, M3 54, M4 12, M5 109, M6 35
==========================  ==================  ========  ========  ==================================

The drivers were sized at placement against a Steiner estimate near the half
perimeter, with a 25% margin, which the detours exceed. The global routes
already hold the detours: timing eco7's tree at global route gave 54 pins
over the limit, up to 1.19 ns, on the same class of nets. The ECO of eco7
then repaired the misses on the extracted wiring, and its fresh global route
of the whole block moved these nets onto other long paths.

3.2 Fix and result
------------------

The route stage now repairs slew and capacitance with 20% margin and hold
with 12 ps against the global routes, before detailed routing. Its lines in
c2 (c1 gave the same)::

   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0038] Inserted 166 buffers in 97 nets.
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 794 hold buffers.

After it the global routes read no pin over the limit and hold at +11.9 ps,
with core_clk setup at -45.1 ps (the estimate there is about 70 ps
pessimistic on this block). Detailed routing left 0 violations in 61 min
(c1). On the extracted routed database (``6_final``) the ECO's electrical
repair, at 5% margin, found nothing::

   [INFO RSZ-0034] Found 0 slew violations.   (c2, iteration table: 0 nets repaired)

The sign-off command then read 0 pins over the limit at every corner, worst
``u_allocator.bank_wdata_west[163]_reg/D`` at 0.298 ns (SS), 0.274 ns (TT)
and 0.261 ns (FF), 22 ps under the limit. A layer range for the bus was not
tried, since the router has no per-net layer setting and the repair above
met the limit.

4. Hold
=======

final6 missed hold at FF by 3.5 ps on shift and capture paths (for example
``u_allocator.bank_wdata_west[88]_reg`` to ``[222]``), which the tree's
repair had met with 10 ps on placement estimates. With the repair at global
route (12 ps), ``6_final`` of c2 read +2.1 ps at its worst endpoint
(``u_regs_core.ack_rdata[0]_reg/D``, flow constraints), and the ECO added one
hold buffer::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   2.139 |   0.000 | u_regs_core.ack_rdata[0]_reg/D
       final |       0 |       1 |            0 |    +0.0% |   6.043 |   0.000 | u_strip_buffer_0.u_mem/wdata_in[12]

Sign-off then read +6.0 ps at FF, on the strip buffers' write inputs
(``u_pixel_in.buf_wdata0[12]_reg`` to ``u_strip_buffer_0.u_mem``), which
carry the macro's hold with its 10% derate. The margin is 6.0 ps. The detailed
route and the ECO's reroute move these paths by a few ps, so a repair
margin above 12 ps at global route, or in the ECO, is the next step if a
rebuild is to keep more.

5. Skew
=======

eco7 read 73.9 ps of core_clk skew against 80 ps, from the strip buffers'
``rclk`` (earliest) to ``u_strip_reader.row_half_q[3][19]_reg`` (latest).
The clock script hangs the macros at the later of the register mean less
50 ps and the latest register less a spread bound. A bound of 60 ps changed
nothing in c1, because the lead set the target (268.4 ps in both), and
hanging the macros and the controller branch then moved the latest register
from 328.4 to 337.9 ps. At 50 ps (c2) the clock log read::

   CLOCK: u_strip_buffer_0.u_mem/rclk   291.2 ps, target  278.4
   CLOCK: u_strip_buffer_1.u_mem/rclk   290.5 ps, target  278.4
   CLOCK: core_clk built, registers 298.4 to 337.9 ps (mean 318.4), macros 277.3 to 295.8 ps

against macros from 269.8 ps in c1. Once routed, the skew at SS read
73.1 ps in c2 (margin 6.9 ps), against 75.6 ps in c1, from
``u_frame_bank_6.u_mem/clk`` (253.6 ps) to
``u_strip_reader.row_half_q[3][19]_reg`` (326.7 ps). The macros' long
branches on M5 to M7 arrive about 24 ps earlier once routed than the tree's
estimate, the registers about 11 ps earlier, so the 60.6 ps of skew at the
tree became 73.1 ps. The bound therefore gained 2.5 ps, not the 10 ps
intended. Hanging the macros with an allowance for that difference (a
bound near 35 ps) is the fix that remains, and needs another full run.
Setup stayed at +25.1 ps.

6. ECO stage
============

The ECO reads the final database with its SPEF for each corner, repairs
slew and capacitance at 5%, setup at 0 and hold at 5 ps, and legalizes only
new and resized cells. If nothing changed, the routed wiring stands. If
anything changed, it clears every signal wire and routes in detail along
the guides that the database keeps, with those of the changed nets from an
incremental global route. Only if that stops is the block routed globally
again.

Routing only the changed nets was given up in the first full pass, after the
router stopped twice on pins of cells that were not touched::

   [ERROR DRT-1231] Pin u_packer.insert3_q\[72\]_reg/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[3\].u_rice_coder.hdr_k\[2\]_reg/SI does not have access point

A fresh global route of the whole block, the eco7 method, recreated the
slew misses (section 3.1). On the kept guides, c1 and c2 each routed one new
hold buffer in about 62 min with 0 violations::

   ECO: 1 cells added, resized or moved, 0 removed
   ECO: wires of 42973 nets cleared, detailed routing on the kept guides
   ECO: 0 violations left by the router

and the sign-off command found no violation on the result. The reroute
costs an hour for one buffer. A repair margin that leaves the ECO nothing to
do is the way to save it.

7. Shift constraints and pulse gates
====================================

``constraints/shift.sdc`` now defines core_clk and pix_clk at their
periods and uncertainties and no longer holds them at 0. On eco7 first, then
in c1 and c2, crossings (14 of 14), slack, constrained (26 of 26), clocks
(27 of 27), sdc (35 of 35) and exceptions passed in all three modes. The
pulse-gate check reports each gate from the timer:

The setup and hold slack of each gate's enable in c2 are given below (ps).
Shift and capture read alike, since the gate and its sequencer sit on the
functional clock before the mux in both.

==================  ==============  =====================  =====================
Gate                Mode            Setup, SS / TT / FF    Hold, SS / TT / FF
==================  ==============  =====================  =====================
``u_occ_core``      shift, capture  554.5 / 666.8 / 729.7  327.7 / 237.7 / 187.9
``u_occ_pix``       shift, capture  1682.5 / 1754.2 /      189.3 / 134.0 / 103.8
                                    1794.4
both                func            ENA=1, no check        ENA=1, no check
==================  ==============  =====================  =====================

In func the case analysis holds ENA at 1, and the timer makes no check
(``CLK=X, ENA=1, SE=0``). With the old shift constraints the same check
fails::

   PULSE MISS shift SS u_occ_core.u_gate.u_icg/ENA setup: no check (CLK=0, ENA=X, SE=0)
   PULSE FAIL: shift SS: 4 misses

8. Scan enable into capture
===========================

Every timed mode holds ``scan_en``, so its fall into capture was untimed.
The new own check times it with no SDC, sorting SE pins by their domain
under capture's case analysis, against three periods of the domain's clock
less 100 ps:

The arrivals in c2 are given below (ps).

==========  ======  =====  =================================  ========  ======
Domain      Corner  Pins   Latest SE pin                      Arrival   Budget
==========  ======  =====  =================================  ========  ======
core_clk    SS      6,141  ``u_allocator.bank_wdata_east``    2,581.0   2,900
                           ``[19]_reg/SE``
core_clk    TT      6,141  same                               1,896.7   2,900
core_clk    FF      6,141  same                               1,514.5   2,900
pix_clk     SS      138    ``u_pixel_in.frame_count_q[2]``    286.7     5,900
                           ``_reg/SE``
scan_clk    SS      106    ``u_regs_apb.u_ack_sync.q_reg``    2,247.3   none
                           ``/SE``
==========  ======  =====  =================================  ========  ======

The APB domain runs on scan_clk in capture, which the tester holds low, so
it has no pulse to meet. The core domain has 319 ps of margin at SS.

Judged against two periods on eco7 it fails (``core_clk SS 2577.8 1900.0
MISS``, ``ENABLE FAIL``). The budget leaves out the controller's own delay to
its synchronizer and the later clock at the registers, about 0.4 ns in the
check's favour.

9. Own checks and seeds
=======================

``make signoff`` runs the own simulations with fixed seeds: scan shift
20261, capture 11, 23 and 37, reset check 41, 53 and 67. ``OWN_SEEDS=random``
draws new ones. In c2:

==================  ==========================================================
Check               Result (c2)
==================  ==========================================================
scan shift          28 chains, 6,138 flops, longest 227
capture             96 controller captures over seeds 11, 23 and 37, two
                    functional pulses in each and none in shift
reset, netlist      no unknown on 20 signals after reset, seeds 41, 53, 67
reset, RTL          the same
design figures      SLVT 26.19% of 40,668 cells, utilization 54.56%
clock tree          core_clk skew 73.1 ps, insertion 326.7 ps; pix_clk 16.6
                    and 154.0 ps; capture insertion equal to func (0.0 ps)
pulse gates         met in shift and capture, held open in func (section 7)
scan enable         met at SS, TT and FF (section 8)
==================  ==========================================================

10. Sign-off runs
=================

c2's own sign-off run, in the fresh clone at a784848, ended::

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS strahan_fsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   CHECKS PASS: every own check of build/strahan_fsc/7_eco

and took 4 h 07 min beside c1. c2r (``--record``, commit c47dc0c, on c2's
database) gave ``SIGNOFF PASS strahan_fsc: 28 passed`` with the lock
compared, and wrote ``runs/signoff.csv``. The release run rel1 at commit
da56680, ``signoff run signoff/strahan_fsc.toml --release``, took 32 min on
seven cores and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 501 s
   PASS  slack        63 of 63 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 1903 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS strahan_fsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +25.1 ps, hold +6.0 ps, power 68.4 mW and tile_cycles 1,026.
``make views`` and ``make views-top`` on c2's database at c47dc0c passed
(13 views, the pin table equal to the layout's 297 signal pins).

11. Not done or not checked
============================

* The hold margin is 6.0 ps and the skew margin 6.9 ps, and the ECO still
  reroutes the whole block for one buffer (sections 4 to 6). Each needs a
  further full run, which was not made.
* c1 and c2 ran the bench of their commits, which measured tile_cycles as
  1,025 by polling. The bench of commit c47dc0c counts 1,026 exactly, and
  c2r and rel1 ran it on c2's database.
* ``signoff run`` inside the fresh clones reported the lock check as not
  applicable, since the locked limits lie outside a clone. c2r and rel1,
  run in the project checkout, compared them (lock passes).
* The capture netlist simulation keeps scan_clk running through capture,
  while the protocol in the integration note stops it low, so the APB
  domain's behaviour with scan_clk held low is not simulated.
* No clean ``make signoff`` was run at the release commit. c2 is the clean
  run, and the release commit differs from it only in the bench, the view
  scripts and the documents.
