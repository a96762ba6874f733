..
   ============================================================================
   2026-12-27_release_1_3_repairs.rst : release 1.3, function repairs and layout
   ============================================================================

=====================================================
Run record: release 1.3, function repairs and layout
=====================================================

1. What was run
===============

Three defects of the function of releases 1.1 and 1.2 were mended in the
RTL: rate control never charged strip 7, a pending trigger did not survive
``pix_rst_n``, and two ends of the register handshake and of the row
pointers were cleared by one reset through copies that can arrive in either
order. Each mend has a test that fails on the RTL before it. The block was
then laid out again from synthesis with the flow of main.

=======================  ========  ===============================================
Run                      Commit    What
=======================  ========  ===============================================
``rate_study.py``        af1d564   reference model, four contents, four rules
bench, sign-off          747cacc   the twelve runs on the RTL, and on the RTL of
function groups                    1.2 for the new checks
``make unit``            747cacc   the two unit benches with each reset path
                                   delayed, on the RTL and on older RTL
n1                       a553450   layout trial, fresh clone, ``make signoff
                                   THREADS=8``
rel16                    747cacc   release invocation, fresh clone, empty build
                                   folder, ``make signoff THREADS=8
                                   SIGNOFF_ARGS=--record``
=======================  ========  ===============================================

2. Rate control
===============

The rule of releases 1.1 and 1.2 took the next frame's first step from
strips 0 to 6 and never charged strip 7. The in-frame steps fall when the
first strips are cheap, so strip 7, at the finest step, took about twice
its share, while ``E_7`` stayed inside the dead band and the first step did
not move. The repaired rule (specification, section 11.1) carries each
frame's error over all eight strips, held within four shares, and lowers
each strip's target by an eighth of it. Strip 7 reaches the following
frames through the carry.

``python3 model/rate_study.py`` gives the frames held when the ring freezes
on the last of 75 frames coded back to back, at BUDGET 10,240, QINIT 3 and
POST 0, with the noise from Python's generator at seed 1, and the mean code
bits per held frame. "carry" is the rule, "previous" the rule of 1.1 and
1.2, "every" the carry added to each ``E_s`` and "first" the carry in the
next first step alone, both held within two shares.

==================================  =============  =============  =============  =============
Content                             carry          previous       every          first
==================================  =============  =============  =============  =============
Moving disc on a gradient, +-4      48, 10,192     42, 11,676     45, 10,750     47, 10,335
Flat 500, +-4                       48, 10,228     43, 11,313     48, 10,208     47, 10,303
Flat 500, +-16                      47, 10,249     50, 9,617      42, 11,703     48, 10,233
Flat 500, +-3, rows 56 to 63 +-48   47, 10,259     37, 13,219     45, 10,809     45, 10,881
==================================  =============  =============  =============  =============

Adding the carry to every ``E_s`` moves all strips of a frame the same way,
so frames swung between steps near 7 (about 5,300 code bits) and steps near
0 (16,000 to 18,000), with the carry cut at its bound every other frame.
The carry in the first step alone tracks the budget on uniform content but
not when strip 7 alone is busy, because the in-frame steps still fall
towards strip 7. The rule holds 47 to 48 frames within 0.2% of BUDGET on
all four. The last frames of the scene under the rule, from the same run:

===========  =================  ======  =========
Frame        q_0 to q_7         K       Code bits
===========  =================  ======  =========
73           7 7 6 5 4 3 2 1    2,026   9,264
74           7 7 6 5 4 3 2 1    1,050   9,203
===========  =================  ======  =========

In the bench (sign-off bench group at 747cacc), the ``capacity`` run first
codes 75 frames of the capacity image with two noise bits from QINIT 3,
then the capacity case exactly:

==========================  ================  ================
Check                       RTL of 1.2        RTL at 747cacc
==========================  ================  ================
Low-noise content, held     44 (fails)        47
Its words, bound            2,037 of 1,942    2,010 of 1,946
                            (fails)           to 2,072
Capacity case, held         48 (old case)     47 (exact)
==========================  ================  ================

The ``workload`` run also codes the case ``budget_step`` exactly, with
BUDGET changed from 10,240 to 6,144 between two frames coded back to back.
It catches the mutant of the mutation run at a553450 that latched the
frame's share at every pixel cycle (survivor 20): held frame 6 differs at
beat 1065 on a copy of the RTL with that mutant. No bench case reaches the
strip target's floor at 0, which a carry formed at a larger BUDGET can
reach after a cut of more than half; a model test covers it.

3. Trigger across ``pix_rst_n``
===============================

Frame numbers restart at 0 with ``pix_rst_n``, and the allocator compared
them with a trigger frame number taken before the reset, so the first frame
after the reset froze the ring. The allocator now sums the frames after the
trigger frame from the step in frame number at each frame start, and a frame
of a new epoch, which the strip reader counts at each ``pix_rst_n``, adds
its number plus one (specification, section 12.3). The ``resets_alone`` run
ends with the reported scenario (POST 8, trigger on frame 2 of five, then
``pix_rst_n`` for 20 ns and ten frames): the RTL of 1.2 froze with 6 frames
held, the RTL at 747cacc at the sixth frame after the reset with 11 held.
Frames dropped or aborted around the reset are counted by the model tests
only.

4. Reset copies and crossings
=============================

``make unit`` runs two benches in which each reset path from its port to
each reset synchronizer is delayed by its own amount, from 0 to the 1.0 ns
that the func constraints allow, and each reset's fall is swept over a
clock period. The register handshake bench counts, per case, the trials
whose outcome breaks the interface document (section 5).

=========================================  ===============  ===============
Case (trials at 747cacc)                   RTL of 1.2       RTL at 747cacc
=========================================  ===============  ===============
A: apb_rst_n after a completed CMD         24 of 2,500      0 of 500
B: core_rst_n before a read's request      42 of 2,500      0 of 2,500
BR, BW: core_rst_n over a read, a write    395 of 2,500     0 of 2,500
                                           each             each
C: apb_rst_n abandons a CMD.RELEASE        29 of 2,500      0 of 500
D: apb_rst_n at the end of core_rst_n      0 of 100         0 of 100
=========================================  ===============  ===============

Case A on the RTL of 1.2 fails 3 of 100 with the core's copy 0.6 ns late
and 6 of 100 at 0.9 ns, and case B 16 of 100 with the APB copy 0.9 ns late,
as reported. The register handshake now moves with no reset of one domain
alone, and the core answers a request that meets its reset with an error.

The row pointer bench ran eight sequences (mid-frame, at a frame start, a
waiting reader with a stale start mark, and full buffers with a held
trigger, each with ``core_rst_n`` alone and ``pix_rst_n`` alone), 5,120
trials. On the strip reader of a553450 it failed 16 trials, all with full
buffers and a held trigger: with ``core_rst_n`` reaching the pix copy 0.6,
0.9 and 1.0 ns after the core's own synchronizer, the writer took the
cleared read pointer for free rows, accepted the start word and lost the
trigger with the frame that the reset discarded (3, 6 and 7 of 80 fall
times). The read pointer now clears eight core_clk edges into the core's
reset, and no trial fails. With ``pix_rst_n`` alone the core sees the
cleared write pointer up to an edge before its copy in 651 trials, and
every outcome equals one seen without skew.

5. Mutation analysis
====================

The sign-off mutation run on the RTL and bench of ac6c414 (the RTL of
747cacc) caught 27 of the 30 mutants drawn over all modules and 19 of the 20
in control logic, with one of each draw replaced as proved equivalent, and
passed both bars. The four survivors are those of the pending row: the pix clock mux select, the
request gate's enable, the lane's prediction compare and the packer's
offset half. Survivor 20 of the run at a553450 is caught by ``budget_step``.

6. Layout
=========

Trial n1 ran the flow at a553450 (the repairs without the later read
pointer change and target floor) in a fresh clone, to see the repaired RTL
through the stages before the release invocation. It was stopped in its
ECO's whole-block routing, once rel16 had reached the same point, to give
rel16 the cores. The route stage's final database read, on the flow's
extraction at SS (setup) and FF (hold):

=================  ==========  ==========
Database           n1          rel16
=================  ==========  ==========
Setup, core_clk    +94.8 ps    +35.2 ps
Hold, core_clk     +6.8 ps     +10.6 ps
=================  ==========  ==========

On rel13, before the repairs, the same report read +80.9 ps and +6.9 ps.

6.1 The ECO with the fanout bound (rel16, 747cacc)
---------------------------------------------------

rel16 is one ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of 747cacc with an empty build folder. Its ECO, as of commit 102b1df,
first bounded every net at 48 loads:

* The clock tree's leaves: 580 buffers and inverters from SLVT to LVT.
* Swaps for slew: 3 drivers moved, 2 left over 310 ps with no lower
  threshold voltage (``place6446`` 346.5 ps, ``place5956`` 335.2 ps).
* Swaps for hold: 1 cell moved, worst hold 10.4 ps.
* The resizer: 10 slew and 144 fanout violations, 187 buffers in 152 nets,
  189 cells and 351 nets changed.
* Held round: 71 router violations left, so the whole block was routed
  again (0 violations).

On the new extraction the stage read setup at -79.7 ps (500 endpoints
failing, TNS -9,530 ps), hold at -2.6 ps and 75 drivers over 310 ps. The
worst path runs from ``u_packer.place3_q[1]_reg`` through two of the
resizer's buffers in series, ``fanout11480`` and ``fanout11479``
(BUFx2_ASAP7_75t_L, 42 and 48 loads, 77.5 and 131.5 ps). The swaps' hold
repair then stopped with a segmentation fault in OpenSTA's path
expansion, in its second round, and make stopped. Commit aea0a3a removed
the fanout bound and the held round, which had failed on every database,
and the ECO and everything after it were run again on rel16's stages
(rel16b, below).

6.2 The ECO without the bound (rel16b, aea0a3a)
------------------------------------------------

rel16b is the same ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
rel16's clone, pulled to aea0a3a, on rel16's build folder. Make redid the
ECO and everything after it, and no stage before:

* The clock tree's leaves, the swaps for slew (the same two drivers left
  over 310 ps) and for hold (worst 10.4 ps) as in rel16.
* The resizer: 9 cells added, resized or moved, 17 nets changed.
* No held round; the whole block routed again, 0 router violations, and
  34,559 of 44,695 nets' wiring moved (``7_eco_pass1_moved_nets.txt``).
* On the new extraction: setup -144.1 ps (2 endpoints), hold -0.2 ps, 73
  drivers over 310 ps. The swaps moved 89 drivers down and 13 cells up,
  leaving 57 drivers over 310 ps. The leakage recovery then took 14,544
  cells one threshold voltage up: its floor is 32 ps or the worst slack
  already there, whichever is lower, and the worst was -128.7 ps.

The sign-off command on the ECO's database ended in ``SIGNOFF FAIL
strahan_fsc (not signed off): 24 passed; failed: slack, goals; open:
electrical``. The same command on the route stage's database of the same
build (``-D stage=6_final``, from the project checkout) found timing met
and only the slew limit open:

=========================  ====================  ====================
Figure                     6_final (no ECO)      7_eco (rel16b)
=========================  ====================  ====================
Setup, func SS             +35.2 ps              -126.2 ps (206
                                                 endpoints)
Hold, func FF              +10.6 ps              -0.19 ps (1 endpoint)
Slew pins over, SS         22, worst 0.3603 ns   54, worst 1.101 ns
Slack check                57 of 57 items        52 of 57 items
Routing check              passed                passed
Power, workload at SS      45.0 mW               43.5 mW
Cells' part of the power   14.6 mW               13.1 mW
=========================  ====================  ====================

The route stage's database misses the goal for the cells' part of the
power (13.2 mW), which the ECO's clock-leaf swap and leakage recovery
meet, and has the same die, cell area and placed cells as rel16b.

The worst setup path of rel16b runs from ``u_readout.pend_bank_q[1]_reg``
through three placement buffers of 54 to 63 loads and a pair of repeaters,
``wire9283`` and ``wire9282``, whose net the whole-block routing lengthened
(295 ps in the second). The route stage's database needed only its 22 slew
pins mended, and the ECO's whole-block routing, on every database it has
met, moves far more than its repairs: an ECO that routes only its changed
nets without shorts, or that mends the slew by resizing in place, is the
step still missing.

Every own check of ``make signoff`` passed on rel16b's ECO database: scan
shift through 28 chains of 6,276 flops, capture, the four-state checks
after reset, the clock tree (core_clk at SS in func 341.7 ps of insertion
and 63.1 ps of skew, pix_clk 165.2 and 22.4 ps), the pulse gates, scan
enable and the gates' activity (196 gates, 10 macros clocked only on
access). 1,724 hold buffers (616 flop to macro, 347 port input, 739 flop
to flop, 11 output, 11 other).

The die grew from 285.66 x 191.70 to 286.74 x 192.78 um: the floorplan
sizes the core from the synthesized cell area at 53% utilization, and the
repaired RTL synthesizes to 38,244 cells against 36,754 at rel15. By the
synthesis report's count per unit, the largest part is the rate
controller's carry (766 to 1,685 cells), then the allocator's count of
frames after the trigger (5,228 to 5,529) and the register handshake (381
to 455). The frame-number epoch, three bits through the control pipelines,
is a small part: the restart mark that later replaced it took the
flattened netlist from 38,254 to 38,238 cells (run record of release 1.3's
outline run). Cell area (5,816.3 um2)
and placed cells (42,711) miss their goals by 1.2% and 1.7%. The scan
chains hold 6,276 flops (6,134 at rel15), longest 233.

7. Release run
==============

``signoff run signoff/strahan_fsc.toml --release -j 7`` ran in the project
checkout, with its build folder linked to rel16b's and the record of
rel16b committed (b79d9af). It ended in ``SIGNOFF FAIL strahan_fsc (not
signed off): 26 passed; failed: slack, electrical, goals``. The lock and
the record passed (22 of 22 figures within 2%). The slack and goal items
are those of rel16b, and the electrical check, which ``make signoff``
reported as open under the pending row, fails at a release.

``make views`` on rel16b wrote and checked its 17 views (``VIEWS PASS``),
and the comparison of the committed pin table with the layout failed (584
lines differ), since the outline and with it the pins' coordinates grew.
Make therefore ended in an error after the worst paths were listed
(setup -126.2 ps at SS, hold -0.2 ps at FF, in func and capture).

8. Not run or not checked
=========================

* rel16 was not one invocation to its end: its ECO stopped, and rel16b
  redid the ECO and sign-off on its stages at a later commit, whose only
  change to the flow was the ECO's.
* The ECO without a fanout bound and without a held round ran only on
  rel16b. The swap-only ECO that the route stage's database would need
  (no resizer, no routing) was not run.
* The frames dropped or aborted around a ``pix_rst_n`` while a trigger is
  pending, and the strip target's floor at 0, are checked by the model
  tests only.
* The figures of the integration note stay those of the runs that its
  sections name (c3 and rel15), since rel16b's outline differs.
