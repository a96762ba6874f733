..
   ============================================================================
   2026-12-26_release_1_3_trials.rst : release 1.3, clock gating trials
   ============================================================================

============================================
Run record: release 1.3, clock gating trials
============================================

1. What was run
===============

Release 1.3 is a new layout of the whole block with every macro and
enable-loaded register group clocked through an explicit clock gate
(specification, section 16). The runs below built it with ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` or its stages, each in a clone of the
commit named, with its build folder under ``/var/cache``.

======  ========  =======================================  ======================
Run     Commit    Start                                    Reached
======  ========  =======================================  ======================
t1      765b733   fresh clone, empty build folder          clock stage, failed
x1      765b733   t1's placement, clock stage by hand      clock stage (trials)
t2      d95891b   t1's placement                           global route, stopped
t3      8213c23   fresh clone, empty build folder          clock stage, stopped
x2      8213c23   t3's placement, clock stage by hand      clock stage (trial)
t4      e89b73d   t3's stages to the clock tree            ECO, resumed at 2ecb2ba
t5a     5ce492c   t3's placement                           global route, stopped
c5      09a212d   t3's placement, window of 32 flops       clock stage (trial)
t5      09a212d   t3's placement                           global route, stopped
x3      844eccc   t4's final database, ECO stage by hand   ECO routing
rel13   66a35cd   fresh clone, empty build folder          ECO, stopped
rel13b  bd78496   rel13's stages to the final views        sign-off and own checks
x4      bd78496   rel13b's ECO database, second ECO pass   ECO routing (trial)
x5      6f6dcc9   rel13's stages to the final views        ECO routing, stopped
x6      ca3c248   rel13's and rel13b's databases, by hand  ECO steps (trials)
======  ========  =======================================  ======================

2. The clock stage of t1
========================

t1 stopped at the end of its clock stage, as the stage's bound requires::

   CLOCK: core_clk built, registers 311.1 to 350.6 ps (mean 334.6), macros 311.6 to 331.9 ps
   Error: cts.tcl, 60 CLOCK: 2 macro or gate clock pins later than 330.0 ps at SS

Read on its database, the gated registers were the latest sinks of
core_clk (median 342.2 ps, against 329.7 ps for the ungated ones after two
rounds of trim buffers), and with the lift below the tree still held
1,247 clock cells against 678 in release 1.2. The tree builder had built a tree of its own below each RTL
gate, three BUFx16f deep. The clock script gives it the gates' output nets
to skip by name, and ``get_nets`` reads the escaped brackets of the RTL
gates' nets (``u_allocator.g_entry\[0\].entry_clk``) as a pattern, which
matched nothing. The gates that synthesis inferred in release 1.2 had plain
names, so the skip list had always worked there. The nets now go to the
skip list as objects.

The register gates' own stage is also slower than a leaf buffer, so the
clock script now moves a gate one stage up the tree when its registers
arrive more than 10 ps after the ungated registers' median (specification,
section 16.4). The table gives the clock stage on t1's placement (trial x1)
before and after the two changes, at SS on the placement estimate.

===============================  =============  =============  =============
Clock stage                      t1             lift only      lift and skip
===============================  =============  =============  =============
core_clk registers (ps)          311.1 - 350.6  309.1 - 344.0  289.0 - 340.5
core_clk register mean (ps)      334.6          324.5          304.5
Macro clock pins (ps)            311.6 - 331.9  304.6 - 324.4  303.5 - 311.5
Gates moved up / trim buffers    0 / 872        487 / 611      342 / 273
Clock tree cells (um2)           not measured   1,247 (327.4)  617 (125.2)
Standard-cell area (um2)         not measured   5,782.0        5,544.1
===============================  =============  =============  =============

The last column is the clock script of t3 and t4. Release 1.2 had 678
clock tree cells (135.1 um2) and 5,657.8 um2 at the clock stage, 126.1 um2
of it hold buffers that its clock stage inserted and that release 1.3
leaves to the global-route stage.

3. Power before routing
=======================

The workload's activity from the sign-off power check's netlist simulation
was read with the placement parasitics of trial x1's clock stage (``make
power-estimate``). The macros' part rests on their typical-only model,
which charges every clock edge, and the specification's fixed 22.0 mW for
the macros comes on top.

======================  ===============  =====================
Group (mW)              Release 1.2, e1  Trial x1, clock stage
======================  ===============  =====================
Clock                   7.01             6.30
Sequential              4.33             4.00
Combinational           4.18             4.13
Cells, total            15.53            14.43
Macros, own model       30.97            8.64
Macros, fixed addition  22.00            22.00
Total                   68.49            45.07
======================  ===============  =====================

Release 1.2's figures are the sign-off command's on the routed database,
leakage included in each group, and trial x1's are the placement estimate
before hold repair. The macro gates take the macros from 30.97 to 8.64 mW:
in the workload the banks are clocked on 246 to 512 of 29,424 core_clk
edges and banks 4 to 7 not at all, against every edge before. The cells'
power falls by 7%, far less than the planned 15 to 25%, because synthesis
already gated 2,668 of the 6,170 flops in release 1.2 (design review G13),
and release 1.3 gates 2,809.

Each macro's clock edges against its accesses on the workload (``make
gate-activity``, 29,424 core_clk edges outside shift) are listed below. The
gated clock of every macro rose in exactly its access cycles.

======================  ===========  ========  ==================
Macro                   Clock edges  Accesses  Edges in release
                                               1.2
======================  ===========  ========  ==================
Frame banks 0 to 2      512 each     512 each  29,424 each
Frame bank 3            246          246       29,424
Frame banks 4 to 7      0            0         29,424 each
Strip buffers, read     24,576 each  24,576    29,424 each
======================  ===========  ========  ==================

A gate held open shows only there and in the wrappers' assertions: with
bank 3's gate enable held at 1, the bench still ends in BENCH PASS when the
assertion is removed, and the gate activity check reports 29,424 edges for
246 accesses.

On the same placement, trial x2 kept the register gates at the RTL's
ICGx2 instead of the clock script's ICGx4. It gave registers at 293.1 to
336.9 ps (mean 308.7) and 5,542.9 um2, and the cells' estimate rose to
14.48 mW (clock 6.35 mW), against 14.38 mW (clock 6.25 mW) on t3's clock
stage with ICGx4, since the slower gates took 51 more trim buffers. The
gate size is therefore no lever for the cells' power.

4. Hold at the scan chains
==========================

Release 1.2 ended with 6,778 hold buffers, 1,730 from its clock stage, 5,043
from global route and 5 from the ECO. By endpoint class on its final
database (``make count-hold-buffers``), 742 sat on macro inputs, 318 on
port inputs, 5,626 between registers, of which 5,274 on scan-in pins, 76 at
output ports and 16 elsewhere. The chain steps are the bulk: a scan flop's
QN drives the next flop's SI with no logic between, so the step's hold
slack at FF is the clock-to-output (29.5 ps for SDFHx1 in LVT) less the SI
hold time (5.6 ps), the 8 ps of uncertainty and the skew between the two
leaves.

On trial x1's clock stage, 2,334 of the 6,134 SI pins read less than the
13.5 ps margin at FF. Swapping each launching flop of those steps to its
RVT twin, where every path from it kept 100 ps of setup at SS, left 1,288
below the margin. The global-route stage now makes that swap before it
repairs hold (t4 on).

5. Estimates and hold margins
=============================

The global-route estimate's layer values were fitted to release 1.2's
extraction (section 16.8 of the specification). The table gives the slack
that each estimate reads less the extracted slack, as median and worst of
the 200 worst endpoints of each class of release 1.2. A positive figure is
optimistic.

============  ==================  ==================  ==========  ==========
Class         Setup SS, platform  Setup SS, fitted    Hold FF,    Hold FF,
                                                      platform    fitted
============  ==================  ==================  ==========  ==========
Bank read     -6.9 (-236)         +10.3 (-108)        +4.5        +0.6
Bank write    -6.7 (-78)          +3.3 (-51)          +3.1        +2.4
Flop to flop  +11.3 (+49)         +44.6 (+72)         +1.3        +1.2
Port input    -4.7 (-59)          +21.5 (-50)         +2.8        +1.2
============  ==================  ==================  ==========  ==========

With the fitted values, the loss of hold from global route to extraction at
FF, the 99th percentile of endpoints within 30 ps of their margin, was
12.8 ps into macro inputs, 7.4 ps from input ports and 3.2 ps between
registers, and the margins at global route are 23.0, 17.5 and 13.5 ps,
each the ECO's 10 ps aim plus its class's loss. The losses are those of
release 1.2's routes. Measuring them again on a 1.3 trial, as the design
review's G3 asks, needs a routed 1.3 database with the same estimates,
which t4 gives.

The ECO stage was run on a copy of release 1.2's final database with the
new routing of only its own nets: 8.6 minutes, 12 nets rerouted, every
other net's wiring equal to the final DEF's, and no violation left by the
router, against about an hour of detailed routing in c3's ECO.

6. Run t4
=========

t4 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit e89b73d
on t3's stages up to the clock tree (t3 ran them at 8213c23 from an empty
build folder, and no input of those stages changed). Global route, its
repair, detailed routing and the final views took 1 h 41 min, and the
router left no violation. The ECO then stopped in its routing of the
changed nets::

   ECO: 22 cells added, resized or moved, 0 removed, 40 nets changed
   ROUTE_NETS: round 2: the router's check finds 218 markers, 18 on changed nets
   ROUTE_NETS FAIL: marker Lef58EolKeepOut on M3 at [137.664, 46.829, 137.682, 46.849] lies among changed nets and cells alone

The router had reported no violation there, since it saw the held wiring
beside the marker as special wiring. At commit 2ecb2ba the script routes
the held nets within 1 um of such a marker again with the changed nets,
and make resumed t4 from the ECO stage. Round 2 then cleared 45 held nets
near its markers, and in round 3 the router kept 7 spacing violations on
M2 through 38 iterations, so t4 was stopped there for the end of the
session, with no ECO database. The sign-off command was run on t4's final
database before the ECO (``-D stage=6_final``) beside it. The next run
needs an ECO routing that converges, or the whole-block routing on the
kept guides of release 1.2 as its fallback, which takes about an hour.

6.1 Sign-off of the final database before the ECO
-------------------------------------------------

On ``6_final`` the command ended in ``SIGNOFF FAIL strahan_fsc: 25
passed; failed: electrical, goals, record``. DRC, LVS, routing, IR drop,
power, every timing group, the bench on both netlists, coverage, mutants,
equivalence and the RTL comparison passed. The slew of 66 data pins at SS
(43 at TT, 77 at FF) is over the 0.32 ns limit, worst 0.351 ns at SS, on
nets that the ECO's electrical repair then buffered (11 nets, 15 buffers).
Of the goals, the cells' power (14.388 mW), the placed cells (42,146) and
hold (+6.2 ps, which the ECO repairs to +10 ps) failed. The record failed
because the figures moved from release 1.2's (power, area, wire length,
excepted endpoints) and a new figure has no entry yet, which a run with
``--record`` writes.

=====================================  ===============  ====================
Figure                                 Release 1.2, e1  t4, before the ECO
=====================================  ===============  ====================
Setup at SS, worst mode                +47.7 ps         +30.4 ps
Hold at FF, worst mode                 +8.2 ps          +6.2 ps (shift)
Power, workload at SS                  68.5 mW          45.1 mW
Cells' part (power less macros)        15.5 mW          14.4 mW
Placed cells                           45,907           42,146
Standard-cell area                     6,063.75 um2     5,740.4 um2
Hold buffers                           6,778            2,607
SLVT share                             23.2%            28.3%
=====================================  ===============  ====================

The power by group (``scripts/power_groups.py`` on the sign-off power
table) is given below, in mW at SS on the workload.

=========================  ===============  ==================
Group                      Release 1.2, e1  t4, before the ECO
=========================  ===============  ==================
Clock, dynamic             6.80             5.91
Sequential, dynamic        4.18             3.87
Combinational, dynamic     3.40             3.45
Macros, own model          29.68            7.43
Leakage, every group       2.44             2.45
Macros, fixed addition     22.00            22.00
Total                      68.49            45.11
=========================  ===============  ==================

The macros' part is an estimate on the typical-only model, which charges
every clock edge, and a macro that gated itself on its enable would save
less than the gates do here.

6.2 Hold buffers by class
-------------------------

The hold buffers of t4's final database, counted by ``make
count-hold-buffers``, are listed below against release 1.2's.

==================  ===============  ==================
Class               Release 1.2, e1  t4, before the ECO
==================  ===============  ==================
Flop to macro       742              823
Port input          318              300
Flop to flop        5,626            1,478
of which scan-in    5,274            1,330
Port output         76               4
Other               16               2
Total               6,778            2,607
==================  ===============  ==================

The clock stage inserts none any more, the global-route stage's margins
and the RVT twins of 2,376 chain launchers took the scan-in class from
5,274 to 1,330. The ECO's repair adds 7 more to reach +10 ps at FF on the
extracted parasitics. The total misses the goal of 2,000.

The floorplan of t4's final database before the ECO, with the clock gates
marked, is ``runs/floorplan_t4.png``, and its M4 to M7 wiring with the
gates marked is ``runs/routed_t4.png``.

6.3 Loss from global route to extraction on release 1.3
-------------------------------------------------------

Measured on t4 (``5_1_grt`` against ``6_final`` with its SPEF, fitted
estimates, the 99th percentile of endpoints within 30 ps of their margin
at FF), the losses are 8.9 ps into macro inputs, 8.5 ps from input ports
and 4.8 ps between registers, against 12.8, 7.4 and 3.2 ps on release
1.2's routes. The margins for the next run are therefore 18.9, 18.5 and
14.8 ps. On the setup side the fitted estimate read register paths 83 ps
optimistic at SS (median of the 200 worst), and bank reads 6 ps.

7. Own checks seen to fail
==========================

Each check that release 1.3 adds was run once on a bad input, and failed.

=================================  ==================================================
Check                              Bad input and result
=================================  ==================================================
Gate activity                      bank 3's gate enable held at 1 in a copy of the
                                   RTL: ``ACTIVITY FAIL ... u_frame_bank_3 clk has
                                   29424 clock edges for 246 accesses``, exit 1
Held-open bank mutant              the wrapper's assertion deleted from the copy:
                                   ``GATE MUTANT FAIL: the bench passes with bank
                                   3's gate held open``, exit 1
Clock stage bound                  two BUFx4 added ahead of bank 1's last buffer
                                   (332.8 ps): ``1 macro or gate clock pins later
                                   than 330.0 ps at SS``
Clock-tree check                   bank 1's gate with ENA and SE tied high:
                                   ``CLOCK FAIL``, 18 misses, exit 1
Power estimate                     no activity file, and an activity table of 26
                                   lines: ``ESTIMATE FAIL``, exit 1
Hold buffers by class              no database: ``HOLD MISS``, exit 1
Estimate correlation               no database, an empty table, a garbled line and
                                   an empty SPEF: each fails
Lane step proof                    a copy of the lane without the rounding to the
                                   step: task prove fails in 2 s
Power by group                     a row reading ``nan?`` and a missing folder:
                                   ``POWER GROUPS FAIL``, exit 1
Chain order at the clock stage     chain 0's list naming chain 1's first flop, on
                                   c5's clock-stage database: ``SCAN REORDER:
                                   chain 0 of the netlist holds other flops than
                                   the list``, error
Wiring comparison of the ECO       a DEF without a NETS section: ``COMPARE WIRING
                                   FAIL``, exit 1
Four-state check, RTL copy         a frame-bank wrapper whose assertion spans two
                                   lines: ``XCHECK FAIL ... a concurrent assertion
                                   over more than one line``, exit 1
=================================  ==================================================

8. Second attempt: chain order, margins and leakage
===================================================

t4 missed three of the project's goals: hold buffers (2,607 against
2,000), placed cells (42,146 against 42,000) and the cells' power (14.39
against 13.2 mW). The second attempt changes three things, each from a
cause read on t4.

8.1 Chain order at the clock stage
----------------------------------

The worst chain step read on t5a's global routes at FF
(``u_packer.ring_q[392]_reg`` to ``u_packer.wr_data[14]_reg``, at the
14.8 ps margin after repair) ran between two leaves whose clock paths part
below the tree's sixth level, the capture clock arriving 26.8 ps after the
launch clock less 20.5 ps of common-path pessimism. The hold check takes the launch clock early and the capture clock late,
less the common path's pessimism, so such a step pays the early-late
difference on the tree below the two leaves' common point besides any
skew. A step between two flops of one leaf pays almost none. The chains,
stitched on the global placement before any tree exists, crossed from one
clock net to another on 4,395 of their 6,106 steps. The clock stage now
orders each chain again (specification, section 15.5). Three orders were
tried on t3's placement, each with the same tree (core_clk registers 289.0
to 340.5 ps, macros 303.5 to 311.5 ps at SS on the placement estimate):

=====================================  =========  ==========  ==========  ==========
Figure                                 Stitched   t5a: by     c5: by      t5: by
                                       (t4)       arrival,    clock net,  clock net,
                                                  windows 8   windows 32  whole chain
=====================================  =========  ==========  ==========  ==========
Steps between two clock nets           4,395      not         1,675       969
                                                  counted
Steps with a later capture clock       3,023      751         923         517
Chain step length (mm)                 18.6       19.6        18.0        20.9
Chain launchers set to RVT at GR       2,376      2,117       not run     610
Hold buffers after global route        2,607      2,554       not run     1,647
  of which on scan-in pins             1,330      1,396       not run     457
=====================================  =========  ==========  ==========  ==========

t4's figure of hold buffers is counted on its final database, the others
on the global-route stage's database (``5_1_grt``), before the ECO's
repair, which added 7 on t4. Ordering by arrival alone left the chain
steps' hold buffers where they were, since most steps still crossed two
clock nets. Whole chains grouped by clock net took them from 1,396 to
457. The release run takes that order.

8.2 Hold margins
----------------

t5a and t5 took the margins measured on t4 (section 6.3): 18.9 ps into
macro inputs (23.0 before), 18.5 ps from input ports (17.5) and 14.8 ps
between registers (13.5). On t5's global routes the macro inputs took 670
hold buffers and the port inputs 306, against 823 and 300 on t4.

8.3 Leakage recovery in the ECO
-------------------------------

On t4's final database at SS, SLVT cells leaked 0.96 mW and LVT cells
0.17 mW, out of 2.45 mW of leakage in all (1.29 mW in the macros). The ECO
stage now moves logic cells with 60 ps of setup slack one threshold voltage
up, on the same layout, before its repairs (specification, section 16.8).
On t4's final database with its extraction (trial x3), 16,740 cells had
the slack, 15,102 were swapped and 1,638 put back to keep every path above
29.9 ps, and the worst setup slack of the flow's SDC went from 30.4 to
33.8 ps (several swapped cells load the worst path's nets with less
capacitance). The first version of the step ran inside the incremental
global route, which then rerouted the 28,500 nets of the swapped cells; it
now runs ahead of it, and the ECO changed 60 cells and 114 nets, as the
repairs alone would.

8.4 ECO routing
---------------

Trial x3 ran the ECO stage of the second attempt on t4's final database
(60 cells added or resized by the repairs, 114 nets changed). Its routing
went through three versions of the stage:

* Three held rounds of 24 router iterations (commit 5ce492c's stage): the
  first round kept 8 markers from the router's 5th iteration to its 21st,
  at two to three minutes an iteration on the whole block, and was
  stopped.
* Two held rounds of 8 iterations, then the router on the edited database
  with every other wire in place (844eccc, 140edbd). Round 1 left 8 shorts
  on M2 between changed and held nets, whose 8 held nets were cleared;
  round 2's router left none, and its check found 23 corner-spacing and
  end-of-line markers on the changed nets. The router on the edited
  database then stopped after 9 minutes at a scan-enable pin with no
  access point (DRT-1231); with that net's wiring cleared it ran again and
  read 1,437 and then 1,035 violations, 15 minutes an iteration, and was
  stopped. The router's check reads about 900 such markers on t4's final
  database as the route stage wrote it (63 in a 60 x 60 um box: 8 corner
  spacing, 43 end-of-line, 12 metal spacing), which the sign-off DRC and
  routing checks passed, so the router on the edited database sets out to
  mend the whole block.
* Two held rounds of 8 iterations, the held result taken when the router
  reports no violation on the changed nets and its check finds on them
  only corner-spacing and end-of-line markers, no more than the held nets
  carry in the same boxes, and otherwise the whole block routed again
  (66a35cd). With route_nets.py of that commit on the same edited
  database, round 2 routed the 122 nets (8 held nets among them) with 23
  such markers on them against 165 among held nets in the same boxes, in
  14 minutes for both rounds. The finished database then failed the
  sign-off routing check (``--only drc,routing,electrical,slack`` on it):
  each of the 20 corner-spacing markers on the changed nets was flagged,
  and the end-of-line markers were not. Electrical and slack passed there.
* Held rounds that cleared the held nets at corner-spacing markers too,
  instead of growing their shapes (grown shapes had left the router 5
  markers in round 3): rounds 3 and 4, started from round 2's state,
  cleared 20, then 2, then 25 more held nets, with new corner-spacing
  markers after each, and were stopped. The stage of bd78496, which the
  resumed run rel13b used, takes one held round and routes the whole
  block again where that round is not clean.

9. Runs rel13 and rel13b
========================

9.1 What was run
----------------

rel13 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 66a35cd with an empty build folder. Every stage to the
final views ran there: synthesis to placement in 22 minutes, the clock
stage, and the route stage's global route, repairs and detailed routing
(no violation left, global-route overflow 0). Its ECO, whose held routing
takes corner-spacing markers that the sign-off routing check flags (trial
x3, section 8.4), was stopped. rel13b is a clone of bd78496 with rel13's
build folder up to the final views: make found every stage's inputs
unchanged but the ECO's, and ran the ECO, the final views of the ECO, the
sign-off command, the own checks and the hand-off views from there. The
run is therefore not the one invocation from an empty build folder that a
release takes.

Four earlier starts of rel13, at commits 5ce492c, 09a212d, 844eccc and
140edbd, were stopped within an hour each, before their ECO, each time for
a flow change that a trial beside it had found (sections 8.1 and 8.4).

9.2 Global route and the final views before the ECO
---------------------------------------------------

rel13's global route equals t5's on the same commit and placement (the
same figures at 8 threads as at 3): 610 chain launchers set to RVT, 1,390
endpoints with hold below the margins, 1,647 hold buffers after repair,
core_clk setup +126.2 ps on the estimate. Its final database before the
ECO read +80.9 ps of setup on the flow's view of the extraction (t4:
+30.4 ps), with 41,170 cells.

9.3 The ECO
-----------

=====================================  ==========================================
Step                                   rel13b
=====================================  ==========================================
Leakage recovery                       16,809 cells with 60 ps of setup slack,
                                       16,000 swapped, 809 put back; worst setup
                                       on the flow's view 80.9 to 39.8 ps
Repairs                                13 nets over the slew margin (19 buffers),
                                       12 hold endpoints (12 buffers); 31 cells
                                       and 55 nets changed
Held round                             1 router marker left on a changed net
Routing of the whole block             0 violations; 32,862 of 43,239 other
                                       nets' wiring moved
=====================================  ==========================================

The leakage recovery swapped clock tree buffers too, which the stage had
been written to leave alone: a buffer's pins carry the slack of the paths
that its registers launch and capture, so 886 of the 915 buffers named as
clock tree cells went from SLVT to LVT. The sign-off clock checks passed
on the result.

9.4 Sign-off
------------

The sign-off command ended in ``SIGNOFF FAIL strahan_fsc (not signed off):
25 passed; failed: electrical, goals; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. DRC (0 judged markers, 48,820
markers of the stock rules not judged), LVS, routing, IR drop (1.09%),
power, every timing limit in the three modes at SS, TT and FF, the bench on
both netlists, coverage (99.25% and 98.56%), mutants (90% and 95%),
equivalence and the RTL comparison passed.

* Electrical: 3 data pins at SS (``_52652_/A``, ``_51182_/A``, 0.3207 ns)
  and 4 at FF (``_63636_/A``, ``_63637_/A1``, 0.321 ns) over the 0.32 ns
  limit, in every mode. The ECO repaired slew with its 5% margin on the
  extraction of the final views before it, and the routing of the whole
  block then moved those nets' wiring.
* Goals: hold at FF +1.1 ps (func, shift and capture alike) against +8,
  and setup at SS +13.5 ps (func and capture) against +20. The ECO had
  repaired hold to +10 ps and kept 30 ps of setup on the extraction before
  its routing of the whole block. The row of the cells' power in the
  pending list failed as stale, since the goal was met.
* The record group was not applicable, since the verdict was not a pass.

======================================  ===============  =============
Figure                                  Release 1.2, e1  rel13b
======================================  ===============  =============
Power, workload at SS                   68.49 mW         42.62 mW
Cells' part (power less macros)         15.53 mW         11.90 mW
Placed cells                            45,907           41,201
Standard-cell area                      6,063.75 um2     5,671.8 um2
Wire length                             not listed       529.5 mm
Setup at SS, worst mode                 +47.7 ps         +13.5 ps
Hold at FF, worst mode                  +8.2 ps          +1.1 ps
Hold buffers, own count                 6,778            1,659
======================================  ===============  =============

Power by group (``scripts/power_groups.py`` on the sign-off power table),
in mW at SS on the workload:

=========================  ===============  ==================  ==========
Group                      Release 1.2, e1  t4, before the ECO  rel13b
=========================  ===============  ==================  ==========
Clock, dynamic             6.80             5.91                4.60
Sequential, dynamic        4.18             3.87                3.93
Combinational, dynamic     3.40             3.45                2.93
Macros, own model          29.68            7.43                7.43
Leakage, every group       2.44             2.45                1.74
Macros, fixed addition     22.00            22.00               22.00
Total                      68.49            45.11               42.62
=========================  ===============  ==================  ==========

The macros' part is an estimate on the typical-only model, which charges
every clock edge; a macro that gated itself on its enable would save less
than the gates do here. The clock group fell by 1.31 mW from t4, most of
it from the tree buffers that the leakage recovery moved to LVT, and the
leakage by 0.71 mW.

Hold buffers by class (``make count-hold-buffers`` on rel13b's ECO
database):

==================  ===============  ==================  ==========
Class               Release 1.2, e1  t4, before the ECO  rel13b
==================  ===============  ==================  ==========
Flop to macro       742              823                 672
Port input          318              300                 306
Flop to flop        5,626            1,478               671
of which scan-in    5,274            1,330               459
Port output         76               4                   7
Other               16               2                   3
Total               6,778            2,607               1,659
==================  ===============  ==================  ==========

9.5 Own checks
--------------

``make own-checks`` on rel13b's ECO database passed scan shift through all
28 chains (6,134 flops, longest 227) in their order of the clock stage,
capture (96 controller captures, two functional pulses in each and none in
shift, 102 APB registers held through 48 captures), the four-state check
after reset on the netlist, design figures (SLVT 2.38% of 41,201 cells,
utilization 54.54%), the pulse gates in every mode and corner, scan_en
into capture at SS, TT and FF, and the gates' activity (196 gates, 10
macros clocked only on access). It failed two:

* Clock tree: core_clk at SS in func and capture, insertion 358.4 ps
  against 350 and skew 87.7 ps against 80. The latest sink is the core
  controller's pulse counter (``u_occ_core.pulse_count_q[1]_reg``, 358.3
  ps), on the controller branch that the clock stage builds in SLVT to
  follow the tree; the leakage recovery moved it to LVT with the rest of
  the tree. Shift (331.3 ps, 72.4 ps), TT and FF pass, and pix_clk passes
  everywhere (192.7 ps, 27.2 ps at SS).
* Four-state check on the RTL: Icarus stopped on the macro wrappers'
  concurrent assertions (``|=>``, ``$past``, ``disable iff``). From the
  commit after rel13b the check compiles an RTL copy without the one-line
  concurrent assertions, which the bench runs under Verilator; it then
  passed on the RTL (seeds 41, 53 and 67), and failed on a copy whose
  assertion spans two lines.

``make views`` then wrote the 17 hand-off views of rel13b's ECO database
(``VIEWS PASS``), and ``make worst-paths`` listed setup +13.5 ps (func and
capture, SS) and hold +1.1 ps (every mode, FF) as the worst endpoints.

With the clock tree's buffers in LVT the cells' power goal is not counted
as met: most of the clock group's fall from t4 (5.91 to 4.60 mW) came from
them.

9.6 What the next run needs
---------------------------

The leakage recovery must leave every cell of the clock network alone,
found by tracing the clock nets rather than by slack. The locked slew limit
and the hold and setup goals failed because the ECO repaired before it
routed the whole block again. A trial second ECO pass
on rel13b's ECO database (x4: no leakage recovery, 24 cells and 42 nets
changed) again left held rounds unclean and was stopped in its routing of
the whole block. The next attempt either repairs after the whole-block
routing, on its own extraction, with a held routing of those few nets that
converges, or makes the first held round converge so that no whole-block
routing follows. The one invocation from an empty build folder and the
``--release`` run follow that.

10. Third attempt: the ECO's repairs by threshold-voltage swap
=============================================================

10.1 Held routing again (x5)
----------------------------

x5 ran the ECO of commit 6f6dcc9 on rel13's stages (a clone whose route
settings equal rel13's, so that make found every stage before the ECO
unchanged). Its first pass repaired 14 slew violations with 20 buffers and
7 hold endpoints with 7 buffers on the final extraction (27 cells and 48
nets changed). The held round left one router marker (metal spacing on M2
between the changed net ``_20776_`` and a held net); the second round,
which cleared that held net and routed it with the changed nets, left no
router violation, but the router's check then read 238 markers in the
changed nets' boxes, 32 of them on changed nets (29 corner spacing on M2
and M3, 3 end-of-line). The stage then routed the whole block again and x5
was stopped in that routing: a second held round does not converge here,
and each whole-block routing takes about 50 minutes.

10.2 Repairs that move no wire (x6)
-----------------------------------

The slew and hold that the whole-block routing leaves can be repaired by
swapping threshold voltages on the same layout, which needs no routing and
keeps the extraction valid. x6 tried the swaps by hand on two databases:

* rel13b's ECO database (hold +1.1 ps and 7 pins over the slew limit at
  sign-off). Four drivers read over 310 ps on the flow's extraction; all
  four moved one threshold voltage down, and one, a BUFx10 in SLVT driving
  96 loads, still read 318.4 ps. The hold repair moved 3 cells up in two
  rounds and took the flow's worst hold from +1.1 to +5.9 ps, with 8
  endpoints left under +10 ps: most cells on those paths are flops, clock
  cells or RVT already. The leakage recovery that follows kept the flow's
  setup at +15.3 ps (its floor follows the worst slack when that is lower).
* rel13's final database before any ECO. Four drivers over 310 ps have no
  lower threshold voltage (up to 418 ps, BUFx10 in SLVT), which the
  resizer must repair; the hold repair moved 7 cells and left 5 endpoints
  under +10 ps (worst +6.9 ps).

Allowing the hold repair to slow a path's launching flop stopped the timer
on an assertion in the session (a flop's master swapped under the timer),
and so did expanding a path that was found before a swap of one of its
cells; the stage reads every path's cells before it swaps any, and leaves
registers alone.

10.3 Clock tree leaves in LVT (x6)
----------------------------------

The leakage recovery of rel13b had moved every tree buffer to LVT, which
broke core_clk's insertion and skew. Moving only the leaves, the buffers
that drive register and gate clock pins, keeps the tree's balance. On
rel13's final database with its extraction, at SS (own clock-tree check,
one mode a session):

==============================  ==========  ==================  ===================
core_clk at SS                  As built    Every leaf in LVT   Leaves to macros
                                                                kept in SLVT
==============================  ==========  ==================  ===================
Buffers moved                   0           505                 493
Insertion, func and capture     323.4 ps    327.9 ps            327.9 ps
Skew, func and capture          54.1 ps     56.6 ps             56.6 ps
Insertion, shift                307.2 ps    311.6 ps            311.6 ps
Registers' mean arrival, func   286.4 ps    289.3 ps            289.3 ps
Macros' mean arrival, func      285.0 ps    296.6 ps            291.6 ps
==============================  ==========  ==================  ===================

pix_clk went from 161.2 to 164.6 ps of insertion with every leaf in LVT,
and its skew from 19.7 to 18.3 ps. The ECO's first pass takes the third
column (commit 3b7fd4b): the macros' clocks still move 6.6 ps, since the
bank gates' clock pins are among the leaves' sinks, against 2.9 ps for the
registers.
