..
   ============================================================================
   2026-12-27_release_1_3_outline.rst : release 1.3, restart mark and layout
   ============================================================================

==========================================================
Run record: release 1.3, restart mark and fixed outline
==========================================================

1. What was run
===============

The trigger count across ``pix_rst_n`` still failed for a run of eight
pulses, and the layout of the repaired RTL had grown past the outline of
releases 1.1 and 1.2. The count was mended in the RTL, the floorplan now
holds the outline whatever the cell count, the ECO's routing was changed,
and the block was laid out again from synthesis.

=======================  ========  ===============================================
Run                      Commit    What
=======================  ========  ===============================================
bench, ``reset_pulses``  f0af5cb   the new trials inside ``resets_alone``, on the
                                   RTL and on the RTL of 9bb3f94
``make unit``            f0af5cb   the two unit benches of the reset crossings
vt1                      aea0a3a   threshold-voltage repairs and leakage recovery
                                   only, on rel16's final database
eg1                      048eb5b   rel16b's edited ECO database routed along its
                                   stored global routes, then the ECO's swaps
eg2                      048eb5b   the whole ECO stage on rel16's final database
rel17                    f0af5cb,  fresh clone, empty build folder, ``make
                         db3b487   finish THREADS=8`` at f0af5cb, then the clone
                                   pulled to db3b487 and ``make signoff
                                   THREADS=8 SIGNOFF_ARGS=--record``
=======================  ========  ===============================================

2. Trigger count across pulse runs
==================================

The strip reader counted ``pix_rst_n`` pulses in a three-bit epoch, and the
allocator took a frame whose epoch equalled that of the last frame written
as numbered in the same run. Eight pulses with no frame between wrapped the
epoch, so the first frame after them stepped by (0 - 4) mod 2^16 = 65,532
and froze the ring at once. The strip reader now sets a one-bit restart mark
on any ``pix_rst_n`` and clears it when it takes the next frame's
information, which carries the mark through the lanes. The allocator adds a
marked frame's number plus 1 (specification, section 12.3).

``resets_alone`` now ends with ``reset_pulses``: bursts of 9, 8 and 16 pulses
after frame 4 of the reported sequence, and bursts of 1 and 8 pulses from 2
to 26 ns after frame 5's first row is written, where they meet frame 5's
header in the lanes. On the RTL of 9bb3f94 it fails at the first burst of
eight::

   BENCH FAIL 8 pulses after frame 4: STATUS 0x00000601, expected 0x00000b01

On f0af5cb it passes, and the sweep gives the outcomes 0111122 (no abort,
then frame 5 aborted before its first word is written, then aborted after
it, when it counts and the ring freezes one frame earlier), with 1 and 8
pulses agreeing at every delay. ``make unit`` passes (0 of 8,600 and 0 of
5,120 trials failing), with the pointer bench recording the restart mark in
place of the epoch.

3. Cells
========

The restart mark carries one bit through each lane's and coder's control
pipeline instead of three. The flattened netlist went from 38,254 cells
(rel16's synthesis at 747cacc) to 38,238, so the epoch was a small part of
the 1,490 cells that the repairs of release 1.3 added. By the synthesis
report's count per unit, the rate controller's carry is the largest part
(766 cells at rel15, 1,685 now), then the allocator's count of frames
after the trigger (5,228 to 5,453) and the register handshake (381 to 455).

4. Outline
==========

The floorplan sized the core from the synthesized cell area at 53%
utilization, so the repaired RTL grew the die to 286.74 x 192.78 um in
rel16b. It now sets the core of 1.1 and 1.2, 281.34 x 187.38 um in a die
of 285.66 x 191.70 um, and the pins follow from it as before. rel17 starts
at 53.46% utilization. The floorplan check holds the outline and a
starting utilization of at most 56%. Its first version compared the
outline with itself, since the measured size overwrote the fixed one, and
passed on rel16's scan database; the corrected check reads ``MISS core
282.42 x 188.46, die 286.74 x 192.78 um`` there and passes on rel17.

5. ECO trials
=============

The route stage's database of rel16 met timing at sign-off with 22 pins
over the slew limit, and rel16b's ECO lost the timing in its whole-block
routing, which routed the block globally again. Three trials on rel16's
databases, each judged by ``signoff run ... --only slack,electrical,power``:

* vt1 ran the swaps and the leakage recovery alone (``flow/lib/eco_vt.tcl``
  on ``6_final``, without the clock-leaf swap). Two drivers stayed over
  310 ps at SLVT, ``place6446`` (BUFx5, 43 loads, 346.5 ps) and
  ``place5956`` (BUFx2, 2 loads, 335.2 ps).
* eg1 routed rel16b's edited database (the clock leaves, swaps and the
  resizer's 9 buffers) with every wire cleared and the stored global routes
  kept, without a new global routing. The router left 0 violations and
  moved 24,333 nets' wiring (34,559 with the new global routing of
  rel16b). The resizer had split ``place6446``'s net and left
  ``place5956``.
* eg2 ran the committed stage at 048eb5b on ``6_final``, with the drive
  step that sized ``place5956`` from BUFx2 to BUFx3 (292.6 ps).

=========================  ==============  ==============  ==============
Figure at sign-off         vt1             eg1             rel16b
=========================  ==============  ==============  ==============
Setup, SS                  +35.2 ps        +32.5 ps        -126.2 ps
Hold, FF                   +10.6 ps        +9.2 ps         -0.19 ps
Slew pins over, SS         17, 0.335 ns    1, 0.3365 ns    54, 1.101 ns
Power                      44.17 mW        43.65 mW        43.5 mW
Cells' part of the power   13.72 mW        13.21 mW        13.07 mW
=========================  ==============  ==============  ==============

On eg1 the flow's extraction read the same worst setup as sign-off's
(32.5 ps against a leakage floor of 32 ps), and the cells' power missed
its goal of 13.2 mW by 0.01 mW, so the recovery now tries cells from 50 ps
of slack with a floor of 27 ps.

6. Release invocation rel17
===========================

rel17 ran ``make finish THREADS=8`` in a fresh clone of f0af5cb with an
empty build folder. Synthesis gave 38,238 cells (sign-off counts 38,228),
the floorplan 53.46% at the start on the fixed outline, and the route
stage's database read, on the flow's extraction:

=================  ==============  ==============
Figure             Global route,   Final database
                   after repair    (6_final)
=================  ==============  ==============
Setup, core_clk    +51.3 ps        +21.5 ps
Hold, core_clk     +14.8 ps        +5.8 ps
=================  ==============  ==============

The worst setup path runs from ``u_allocator.frozen_reg`` through the read
slot select and a 98-load placement buffer (``place5886``) to
``u_allocator.read_end_q[3]_reg``. Since the flow's extraction had read as
sign-off's on eg1, the ECO's setup repair went from 0 to +30 ps, with
+20 ps kept by the hold repair (db3b487), and the clone was pulled to
db3b487 and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` redid the ECO
and what follows it. The ECO's first pass:

* The clock tree's leaves: 602 buffers and inverters from SLVT to LVT.
* Swaps for slew: 10 drivers moved down, 8 left over 310 ps at SLVT. The
  drive step sized four of them (``place5856`` BUFx10 to BUFx12, 310.7 to
  308.0 ps; ``place6717``, ``place7930`` and ``place8011`` likewise) and
  left four nets that no drive mends.
* Swaps for hold: 10 cells up, worst hold 5.7 ps.
* The resizer: 22 buffers in 20 nets for slew, 2 cells resized for setup,
  19 hold buffers; 46 cells and 88 nets changed.
* The whole block routed along the stored global routes: 0 violations,
  24,247 of 44,704 nets' wiring moved.

On the new extraction setup read +36.1 ps, hold +2.8 ps (56 endpoints under
10 ps, mostly the allocator's table entries behind their clock gates and
one frame bank's address), and two drivers over 310 ps, ``place5856``
(343.5 ps) and ``place8011`` (318.3 ps). The swaps then moved 3 cells up
for hold, and the leakage recovery kept 13,878 swaps and put back 413,
ending at setup +30.7 ps.

The sign-off command ended in ``SIGNOFF FAIL strahan_fsc (not signed off):
23 passed; failed: slack, clocks, goals; open: electrical``. The slack
check failed only on the pending row of rel16b, which nothing failed
under. Excerpts:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 10 pins over; worst _45326_/A 0.3252 ns (at most 0.32)
         fail slew/func/FF: 22 pins over; worst _45326_/A 0.3435 ns (at most 0.32)
   FAIL  clocks       24 of 27 items passed
         fail slew/func/TT: 61.92 ps (at most 60), u_regs_apb.paddr_q[9]_reg/CLK; 9 of 6302 pins over
   PASS  mutants      2 of 2 items passed
   FAIL  goals        4 of 10 items passed
         fail cell_power_mw: 13.215 (at most 13.2)
         fail cell_area_um2: 5814.3 (at most 5750)
         fail placed_cells: 42666 (at most 42000)
         fail hold_slack_ns: 0.00285 (at least 0.008)

=========================  ==============  ==============
Figure at sign-off         rel16b          rel17
=========================  ==============  ==============
Die                        286.74 x        285.66 x
                           192.78 um       191.70 um
Setup, SS                  -126.2 ps       +30.7 ps
Hold, FF                   -0.19 ps        +2.85 ps
Slew pins over, SS / FF    54 / 42         10 / 22
Clock slew, TT             within 60 ps    61.92 ps
Power                      43.5 mW         43.67 mW
Cells' part of the power   13.07 mW        13.215 mW
Cell area                  5,816.3 um2     5,814.3 um2
Placed cells               42,711          42,666
Synthesized cells          38,244          38,228
=========================  ==============  ==============

Every data pin over the slew limit is a load of ``net5856``, a 66-load
placement buffer's net, which the drive step had taken to 308 ps at BUFx12
and the whole-block routing to 343.5 ps on the flow's extraction. The
resizer, which judges that net by wire load, did not split it. The clock
pins over the limit at TT are apb_clk register clock pins behind a leaf
buffer that the ECO moved to LVT.

Every own check of ``make signoff`` passed (``CHECKS PASS``): scan shift
through 28 chains of 6,256 flops, longest 232; 96 controller captures;
the four-state checks after reset on both netlists; SLVT 2.77% of 42,666
cells; the clock tree (core_clk at SS in func 347.1 ps of insertion and
69.9 ps of skew, pix_clk 160.0 and 17.5 ps); the pulse gates; scan enable;
and the gates' activity (196 gates, 10 macros clocked only on access).
``make count-hold-buffers`` counts 1,700 hold buffers (525 flop to macro,
317 port input, 838 flop to flop, 14 output, 6 other).

``make views`` then failed::

   VIEWS FAIL: func SS: rd_data[0] max slack 337.12 ps against 339.36 ps
   VIEWS FAIL: the written SDC of func capture times apart from the project's

The view script ranked the registers' arrivals itself and took
``u_allocator.bank_wdata_east[38]_reg`` as core_clk's reference at func
SS, where the sign-off helper had chosen
``u_strip_reader.g_block[2].g_half[1].half_q[7]_reg``, so the written
budgets of 20 readout ports read 2.24 ps apart. The script now takes the
helper's recorded choice, and ``make views`` on rel17's database in the
checkout gave ``VIEWS PASS: 17 views`` and ``PINS PASS: doc/pin_order.rst
matches the 297 signal pins``: the outline and pins are those of 1.2.

7. Trials after rel17
=====================

rel17b resumed rel17's ECO at a second pass (ecd6651) with hold repaired
to +16 ps on the first pass's extraction. The resizer found 1,224
endpoints under 16 ps at FF and inserted 1,206 hold buffers, which the
goals for hold buffers, cell area and placed cells cannot take, so the
setting was reverted (a8cf40f) and the run was stopped in its routing.

rel17c redid rel17's ECO at db3b487 on rel17's final database with one
change to the whole-block routing: the wiring of the 1,443 clock nets that
the repairs had not changed was kept, and only the other 43,136 nets were
cleared and routed (committed afterwards, with the specification's step
4). The router left 0 violations and moved 34,701 nets' wiring. On the
flow's extraction after the routing, 12 endpoints were under 10 ps of
hold (56 on rel17) and one driver over 310 ps (``place5856``, 350.3 ps).
The sign-off command (``--only slack,electrical,clocks,power``) read:

=========================  ==============  ==============
Figure at sign-off         rel17           rel17c
=========================  ==============  ==============
Setup, SS                  +30.7 ps        +28.6 ps
Hold, FF                   +2.85 ps        +4.82 ps
Slew pins over, SS / FF    10 / 22         15 / 22
Clock slew, TT             61.92 ps,       60.36 ps,
                           9 pins          5 pins
Cells' part of the power   13.215 mW       13.198 mW
=========================  ==============  ==============

Keeping the clock wiring narrows the hold loss but does not remove it,
and the clock pins over the limit remain, so the apb_clk leaf's swap to
LVT, not its routing, sets their slew. ``net5856`` needs a split that
the resizer does not make.

8. Release run
==============

``signoff run signoff/strahan_fsc.toml --release -j 7`` ran in the project
checkout at ccc9f8b, with its build folder linked to rel17's and rel17's
record committed. It ended in ``SIGNOFF FAIL strahan_fsc (not signed off):
26 passed; failed: clocks, electrical, goals``. The lock (3 of 3) and the
record (22 of 22 figures) passed, and the slack check passed with the
stale row gone. The failing items are those of rel17 listed above.

9. Not run or not checked
=========================

* rel17 was not one invocation from an empty folder to its end: its stages
  to the final database ran at f0af5cb, and the ECO and sign-off at
  db3b487, whose changes after f0af5cb touch no input of those stages.
* The ECO at db3b487 ran on rel17 only; eg1 and eg2 ran earlier forms of
  it on rel16's databases, and eg2 was stopped in its leakage recovery
  when its routing had given 0 drivers over 310 ps, hold +9.3 ps and
  setup +48.0 ps on the flow's extraction.
* No mutant was made of the restart mark. The sweep of ``reset_pulses``
  shows that pulses land while frame 5's header is in the lanes (outcomes
  1 and 2), from ports and registers; the count of such trials (12 of 14)
  comes from a probe in a scratch copy of the bench, not from the bench.
* Frames dropped around a ``pix_rst_n`` with a trigger pending are checked
  by the model tests only.
