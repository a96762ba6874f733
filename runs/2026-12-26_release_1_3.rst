..
   ============================================================================
   2026-12-26_release_1_3.rst : release 1.3, the release invocation and after
   ============================================================================

==================================================
Run record: release 1.3, release invocation rel15
==================================================

1. What was run
===============

The earlier trials of release 1.3 (t1 to t5, x1 to x6, rel13 and rel13b)
are in ``2026-12-26_release_1_3_trials.rst``. The runs here follow the
ECO of section 16.8 of the specification as it stands from commit 662633b
on: repairs by threshold-voltage swap ahead of the resizer, routing of the
changed nets held or of the whole block, and the swaps and the leakage
recovery again on the last extraction.

=======  ========  ==========================================  ============================
Run      Commit    Start                                       Reached
=======  ========  ==========================================  ============================
rel14    662633b   fresh clone, empty build folder,            sign-off command; own checks
                   ``make signoff THREADS=8                    stopped
                   SIGNOFF_ARGS=--record``
rel15    3b7fd4b   fresh clone, empty build folder,            sign-off, own checks, views,
                   ``make signoff THREADS=8                    worst paths
                   SIGNOFF_ARGS=--record``
rel15b   c9a6d17   rel15's stages, ECO resumed at its second   ECO routing, stopped
                   pass (``ECO_START_PASS=2``)
rel15c   102b1df   rel15's stages to the final views, ECO      see section 6
                   again from its first pass
=======  ========  ==========================================  ============================

rel14 and rel15 differ only in the ECO's first step: rel15 moves the clock
tree's leaf buffers from SLVT to LVT (specification, section 16.8, step 1;
trial x6). Every stage before the ECO gave the same results in both, and
the same as rel13's: their final databases read +80.9 ps of setup on the
flow's view of the extraction (rel15 +80.2 ps after the leaves moved).
rel15 is the release invocation: one ``make signoff`` from an empty build
folder in a fresh clone of one commit. rel14 ran beside it until its
sign-off verdict, as the same flow without the leaf step.

2. The ECO of rel14 and rel15
=============================

==================================  ==========================  ==========================
Step                                rel14                       rel15
==================================  ==========================  ==========================
Clock tree leaves to LVT            not in this commit          493 buffers
Swaps for slew (over 310 ps)        4 drivers, none with a      the same
                                    lower threshold left
Swaps for hold (under +10 ps)       7 cells; worst +6.9 ps,     6 cells; worst +7.6 ps,
                                    5 endpoints left            5 endpoints left
Resizer                             14 slew nets (19 buffers),  the same
                                    3 hold buffers; 22 cells,
                                    38 nets changed
Held round                          4 router shorts on M2       4 router shorts on M2
                                    between changed and held
                                    nets
Whole block routed again            0 violations; 32,891 other  0 violations; 32,929 other
                                    nets' wiring moved          nets' wiring moved
Swaps for slew after routing        2 drivers left over 310 ps  2 drivers left over 310 ps
                                    (324.0 and 365.0 ps)        (381.1 and 330.9 ps)
Swaps for hold after routing        4 cells; worst +7.4 ps,     5 cells; worst +4.9 ps,
                                    2 endpoints left            4 endpoints left
Leakage recovery                    15,039 cells up, 867 put    14,938 cells up, 969 put
                                    back; worst setup 41.0 ps   back; worst setup 37.8 ps
==================================  ==========================  ==========================

The held round failed on both, and the whole-block routing moved the
wiring of the nets over 48 loads by up to 40% in slew: on rel14 the
96-load net ``net7644`` read 257 ps at the final views and 368 ps after
that routing, on rel15 the 68-load net ``net5678`` 381 ps. Both drivers are
BUFx10 in SLVT, so no swap can mend them.

3. Sign-off
===========

rel15, the release invocation, ended in ``SIGNOFF FAIL strahan_fsc (not
signed off): 25 passed; failed: goals; open: electrical; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. rel14 ended in
the same verdict. DRC, LVS, routing, IR drop (1.03% on VDD, 1.09% on VSS),
power, every timing limit in the three modes at SS, TT and FF, the bench
on both netlists, coverage, mutants, equivalence and the RTL comparison
passed on both.

* Electrical (open, listed in ``signoff/pending``): on rel15, 23 data pins
  at SS (worst 0.3513 ns) and 37 at FF (0.3725 ns) over the 0.32 ns slew
  limit in every mode, every one a load of ``net5678`` (68 loads) or, at
  FF, ``net7644`` (96 loads). rel14: 27 pins at SS (0.3323 ns) and 42 at
  FF (0.3562 ns), on the same two nets.
* Goals: hold at FF +4.86 ps on rel15 and +7.39 ps on rel14, against +8.
  The pending rows of the cells' power and of setup failed as stale on
  rel15, since both goals were met; the record group was not applicable,
  since the verdict was not a pass.

==================================  ===============  ===============  ===============  ===============
Figure                              Release 1.2, e1  rel13b           rel14            rel15
==================================  ===============  ===============  ===============  ===============
Power, workload at SS               68.49 mW         42.62 mW         44.05 mW         43.43 mW
Cells' part (power less macros)     15.53 mW         11.90 mW (tree   13.32 mW         12.70 mW
                                                     in LVT)
Placed cells                        45,907           41,201           41,192           41,192
Standard-cell area                  6,063.75 um2     5,671.8 um2      5,671.6 um2      5,671.6 um2
Wire length                         not listed       529.5 mm         529.3 mm         530.1 mm
Setup at SS, worst mode             +47.7 ps         +13.5 ps         +41.0 ps         +37.8 ps
Hold at FF, worst mode              +8.2 ps          +1.1 ps          +7.4 ps          +4.9 ps
Pins over the slew limit, SS / FF   0 / 0            3 / 4            27 / 42          23 / 37
==================================  ===============  ===============  ===============  ===============

The goals of release 1.3 are a power of 55.0 mW, a cells' part of
13.2 mW, 5,750 um2 of cell area, 42,000 placed cells, 2,000 hold buffers,
+8 ps of hold at FF and +20 ps of setup at SS. rel15 meets all but hold.

Power by group (``scripts/power_groups.py`` on the sign-off power table),
in mW at SS on the workload:

=========================  ===============  ==================  =======  =======
Group                      Release 1.2, e1  t4, before the ECO  rel14    rel15
=========================  ===============  ==================  =======  =======
Clock, dynamic             6.80             5.91                5.91     5.33
Sequential, dynamic        4.18             3.87                3.92     3.93
Combinational, dynamic     3.40             3.45                2.93     2.93
Macros, own model          29.68            7.43                7.43     7.44
Leakage, every group       2.44             2.45                1.85     1.81
Macros, fixed addition     22.00            22.00               22.00    22.00
Total                      68.49            45.11               44.05    43.43
=========================  ===============  ==================  =======  =======

The macros' part is an estimate on the typical-only model, which charges
every clock edge; a macro that gated itself on its enable would save less
than the gates do here. The clock group fell by 0.58 mW from rel14 to
rel15, the leaves' move to LVT; the combinational group and the leakage by
0.52 and 0.60 mW from t4, the leakage recovery on logic cells.

Hold buffers by class (``scripts/count_hold_buffers.tcl`` on rel15's ECO
database):

==================  ===============  ==================  ==========  ==========
Class               Release 1.2, e1  t4, before the ECO  rel13b      rel15
==================  ===============  ==================  ==========  ==========
Flop to macro       742              823                 672         672
Port input          318              300                 306         306
Flop to flop        5,626            1,478               671         662
of which scan-in    5,274            1,330               459         457
Port output         76               4                   7           7
Other               16               2                   3           3
Total               6,778            2,607               1,659       1,650
==================  ===============  ==================  ==========  ==========

4. Clock tree and own checks of rel15
=====================================

``make own-checks`` on rel15's ECO database, from the release invocation
(clock tree by ``scripts/check_clock_tree.tcl``, one mode and corner a
session; limits 350 ps of insertion and 80 ps of skew):

========  =======  ======  =========  ======  ===========  ==========
Clock     Mode     Corner  Insertion  Skew    Registers'   Macros'
                                              mean         mean
========  =======  ======  =========  ======  ===========  ==========
core_clk  func     SS      330.4 ps   59.0    289.8        292.3
core_clk  func     TT      259.2      47.5    225.6        225.5
core_clk  func     FF      222.7      44.2    191.6        189.2
core_clk  shift    SS      314.1      59.0    273.5        276.1
core_clk  shift    TT      246.8      47.5    213.2        213.2
core_clk  shift    FF      212.4      44.2    181.4        179.0
core_clk  capture  SS      330.4      59.0    289.8        292.3
core_clk  capture  TT      259.2      47.5    225.6        225.5
core_clk  capture  FF      222.7      44.2    191.6        189.2
pix_clk   func     SS      165.1      23.1    160.4        143.3
pix_clk   shift    SS      148.7      23.1    144.0        127.0
pix_clk   capture  SS      165.1      23.1    160.4        143.3
========  =======  ======  =========  ======  ===========  ==========

pix_clk at TT and FF reads 127.8 and 108.3 ps of insertion in func and
capture with 19.9 and 18.9 ps of skew. Capture equals func in every
corner. The latest core_clk sink is ``u_allocator.oldest_slot[3]_reg``;
the macro clock pins are 288.4 to 296.3 ps at SS, under the stage's bound
of 330 ps, and 1.4 ps ahead to 6.5 ps behind the registers' mean (the
bank gates' clock pins lie among the LVT leaves' sinks). With the tree's
leaves in LVT and the rest in SLVT, the clock-tree check that failed on
rel13b (358.4 ps, 87.7 ps) passes.

5. Clock gates and their enable duty
====================================

The own gate-activity check (``scripts/gate_activity.py``, the workload
at 1.0 GHz, edges counted while test_enable is low) on rel15's own-check
run, by unit; the specification's section 16.3 lists each register group:

======================  =====  ==============  ===============  ==============
Unit                    Gates  Lowest enable   Mean enable      Highest enable
======================  =====  ==============  ===============  ==============
Lanes (4)               84     0.86%           11.97%           41.76%
Allocator               69     0.00%           0.06%            3.24%
Frame banks (8)         8      0.00%           0.76%            1.74%
Strip reader            18     0.29%           4.96%            5.43%
Readout                 4      3.03%           3.12%            3.32%
Rate controller         3      0.57%           0.67%            0.86%
Core registers          3      0.21%           0.36%            0.58%
APB registers           2      5.79%           5.85%            5.90%
Packer                  1      0.29%           0.29%            0.29%
Strip-buffer reads (2)  2      83.52%          83.52%           83.52%
======================  =====  ==============  ===============  ==============

The two clock controllers' pulse gates pass every edge in func (100%), as
they should. Each macro's clock pin rose exactly on its accesses: 512
edges and 512 accesses on frame banks 0 to 2, 246 on bank 3, none on banks
4 to 7, which the workload's four frames did not reach, and 24,576 on each
strip buffer's read port (``ACTIVITY PASS 196 gates, 10 macros clocked
only on access``). The other own checks passed on rel15 as well: scan
shift through all 28 chains (6,134 flops, longest 227), capture (96
controller captures), the four-state check after reset on the netlist and
the RTL, design figures (SLVT 3.76% of 41,192 cells, utilization 54.54%),
the pulse gates in every mode and corner, and scan_en into capture at SS,
TT and FF (``CHECKS PASS: every own check of build/strahan_fsc/7_eco``).

6. Worst paths and hand-off views of rel15
==========================================

``make worst-paths`` (five endpoints of each check, mode and corner, in
sessions of one corner) on rel15's ECO database:

=======  ======  =====  ========  ==================================  ==================================
Mode     Corner  Check  Slack     Startpoint                          Endpoint
=======  ======  =====  ========  ==================================  ==================================
func     SS      setup  +37.8 ps  ``u_readout.pend_bank_q[1]_reg``    ``u_readout.word_q[238]_reg/D``
func     FF      hold   +4.9 ps   ``u_allocator.bank_wdata_east       ``u_frame_bank_4.u_mem/wd_in[229]``
                                  [229]_reg``
shift    SS      setup  +544.1    ``u_occ_core.pulse_count_q[1]_reg`` ``u_occ_core.u_gate.u_icg/ENA``
shift    FF      hold   +4.9 ps   ``u_allocator.bank_wdata_east       ``u_frame_bank_4.u_mem/wd_in[229]``
                                  [229]_reg``
capture  SS      setup  +37.8 ps  as func                             as func
capture  FF      hold   +4.9 ps   as func                             as func
=======  ======  =====  ========  ==================================  ==================================

The worst hold is a bank write into frame bank 4, whose clock pin is
behind its gate among the leaves that moved to LVT: the macro's hold
requirement is 50 ps and its clock now arrives later than on rel14, whose
worst hold was +7.4 ps. The next hold endpoints at FF are scan-in steps
between strip-reader and lane registers, +7.8 to +11.0 ps.

``make views`` wrote the 17 hand-off views of rel15's ECO database (GDS,
LEF, netlist, SPEF, three Liberty models, nine mode SDCs and the pin
table) and ended in ``VIEWS PASS``: in a plain OpenSTA session the
written mode constraints gave the same worst setup and hold as the
project's in each mode (func: +37.80 and +22.70 ps at SS, +279.53 and
+4.86 ps at FF), and the LEF carries 297 signal pins and the supply pins
on M7. ``make views-top`` was
not run on rel15.

7. After the release invocation
===============================

* rel15b resumed rel15's ECO at its second pass (commit c9a6d17,
  ``ECO_START_PASS=2``, 20% slew margin): the swaps left 2 drivers over
  310 ps and 4 hold endpoints under +10 ps, and the resizer repaired 28
  slew nets (33 buffers) and 2 hold endpoints, 64 nets changed. Its held
  round left six router shorts on M2, each between a new buffer's net and
  a held net, and it began to route the whole block again; it was stopped
  there, since another whole-block routing moves the wiring once more.
* rel15c ran the ECO again from its first pass on rel15's stages (commit
  102b1df), with every net of more than 48 loads buffered ahead of the
  routing: the resizer found 124 fanout and 12 slew violations and
  inserted 171 buffers in 132 nets (174 cells and 309 nets changed). Its
  held round left router shorts too, and it was routing the whole block
  again when this record was written; its result is not part of it.
* A ``make picture-routed`` in the project checkout, whose build folder
  pointed at rel15's, found the ECO's inputs changed since commit 3b7fd4b
  and started the ECO again in rel15's build folder; it was stopped after
  20 minutes, in its first pass. rel15's final views (``7_eco.*``), its
  sign-off folder and its checks were not touched, but that pass
  overwrote the first pass's intermediate files and log, whose figures
  are in section 2 as read before. The pictures were then drawn by the
  scripts themselves from rel15's final DEF.

8. The release run
==================

``signoff run signoff/strahan_fsc.toml --release``, in the project
checkout with its build folder pointing at rel15's and the lock compared
against the locked copies, ended in ``SIGNOFF FAIL strahan_fsc (not signed
off): 27 passed; failed: electrical, goals; not applicable: frozen,
antenna, rebuilt, levels, faults``. The lock (testbench, test cases,
limits and pending list) and the record of rel15's figures
(``runs/signoff.csv``) passed; the release bars take no pending row, so
the slew limit and the hold goal fail there as listed in section 3.

9. What failed or went unchecked
================================

* The slew limit on the loads of two nets (section 3), and the hold goal.
* The ECO's held routing, on every database (section 2 and 7).
* ``make views-top`` was not run on rel15's views; DRC ran on the
  sign-off command's sample of windows, and LVS extracted no device, as
  in every release.
