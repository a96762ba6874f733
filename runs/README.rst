..
   ============================================================================
   README.rst : table of flow runs and their records
   ============================================================================

=========
Run table
=========

Each run that decided something has a record in this folder. The table
below lists the stage each run reached and its main figures at the slow
corner (SS, 5% derates, 3% setup uncertainty, flow SDC). Slack is in ps,
area is standard-cell area without taps. Overflow and DRC are given once
global and detailed routing have run.

=====================  ===========  ==========  =======  ========  ==========  =====  ==========
Run                    Stage        core WNS    core     Hold WNS  GR          DRC    Cell area
                                                TNS                overflow           (um2)
=====================  ===========  ==========  =======  ========  ==========  =====  ==========
trial netlist,         3_3_place    -97.2       -4,104   -7.0      not run     not    not
1 ns test-port bound                                                           run    recorded
trial netlist          3_3_place    +136.3      0        -6.9      not run     not    5,274
                                                                               run
first tree trial       5_1_grt      -16.3       -23.5    +5.7      0           not    5,493
(copy, scripts in                                                              run
progress)
routed trial r1        6_final      +75.5       0        -0.1      0           4      5,493
routed trial r4        6_final      +98.5       0        +3.1      0           4      5,500
make, a158c45          6_final      +22.7       0        -3.5      0           0      5,588
(final6 sign-off)
make, ECO of d6aec35   7_eco        +37.3       0        +2.9      0           0      5,594
(eco7 sign-off)
make signoff c1,       7_eco        +25.2       0        +4.3      0           0      5,681
b9e2b7a, fresh clone
make signoff c2,       7_eco        +25.1       0        +6.0      0           0      5,681
a784848, fresh clone
(c2r, rel1)
trial b3, a5694b2      5_1_grt      -70.6       -144.7   +16.0     0           not    not
                                                                               run    recorded
make signoff c3,       7_eco        +47.7       0        +8.2      0           0      6,064
cfd6f02, fresh clone
(rel2)
make signoff c4,       7_eco        +47.7       0        +8.2      0           0      6,064
b9853d9, fresh clone
(stopped after 7_eco,
equal to c3)
make signoff-eco1 e1,  8_eco1       +47.7       0        +8.2      0           0      6,064
3568c05 on c3's 1.1
database (rel3_eco1)
make signoff t1,       4_cts        not run     not      not run   not run     not    not
765b733, fresh clone   (failed)                 run                            run    recorded
trial x1, clock stage  4_cts        +167.1      0        not run   not run     not    5,544
on t1's placement                   (estimate)                                 run
make signoff t4,       6_final      +30.4       0        +6.2      0           0      5,740
e89b73d on t3's
stages to the tree
(ECO stopped, see
record)
trial t5a, 5ce492c     5_1_grt      +125.6      0        +14.8     0           not    5,736
on t3's placement                   (estimate)                                 run
trial t5, 09a212d      5_1_grt      +126.2      0        +14.8     0           not    5,669
on t3's placement                   (estimate)                                 run
make signoff rel13,    6_final      +80.9       0        +6.9      0           0      not
66a35cd, fresh clone                                                                  recorded
(ECO stopped)
rel13b, bd78496 on     7_eco        +13.5       0        +1.1      0           0      5,672
rel13's stages to
the final views
make signoff rel14,    7_eco        +41.0       0        +7.4      0           0      5,672
662633b, fresh clone
(own checks stopped)
make signoff rel15,    7_eco        +37.8       0        +4.9      0           0      5,672
3b7fd4b, fresh clone
(release invocation)
make signoff n1,       6_final      +94.8       0        +6.8      0           0      not
a553450, fresh clone                                                                  recorded
(ECO stopped)
make signoff rel16,    7_eco        not run     not      not run   0           0      not
747cacc, fresh clone   (stopped)                run                                   recorded
(ECO crashed)
rel16 at 6_final,      6_final      +35.2       0        +10.6     0           0      not
sign-off command                                                                      recorded
rel16b, rel16's        7_eco        -126.2      -4,035   -0.2      0           0      5,816
stages, ECO and
sign-off at aea0a3a
trial vt1, swaps       7_eco_route  +35.2       0        +10.6     0           0      not
only on rel16's                                                                       recorded
6_final (aea0a3a)
trial eg1, rel16b's    7_eco        +32.5       0        +9.2      0           0      not
edit routed along                                                                     recorded
stored routes
make signoff rel17,    7_eco        +30.7       0        +2.9      0           0      5,814
f0af5cb to 6_final,
ECO at db3b487,
fresh clone
trial rel17b, second   7_eco_pass2  not run     not      not run   0           not    not
ECO pass (ecd6651)     (stopped)                run                            run    recorded
trial rel17c, ECO      7_eco        +28.6       0        +4.8      0           0      not
with the clock                                                                        recorded
wiring kept
make signoff rel18,    7_eco        +29.6       0        +8.6      0           0      5,908
3c355cb to 6_final,
ECO at f23bf68,
fresh clone
=====================  ===========  ==========  =======  ========  ==========  =====  ==========

From the routed trials on, WNS and hold are the flow's final report
(extracted, flow SDC), except for final6 and eco7, whose figures are the
sign-off command's over all modes and corners (hold at FF), and so are
those of c1, c2, c3 and e1. c2r and rel1 are the sign-off command run again on
c2's database, and rel2 on c3's, with the same layout figures. c4's figures
are c3's, since its 1.1 database is byte for byte c3's, and e1 is release
1.2, the metal-only ECO on that database. b3's figures
are the flow's at global route after hold repair, whose setup estimate
reads much worse than the extracted result on the frame banks' read paths. DRC is the router's count
of violations left. t4's figures are the sign-off command's on its database
before the ECO (``6_final``), and x1's slack is the clock stage's
placement estimate. t5a's and t5's figures are the flow's at global route
after hold repair, rel13's the flow's final report before the ECO, and
rel13b's, rel14's and rel15's the sign-off command's over all modes and
corners. n1's are the flow's final report before the ECO, and rel16's
6_final and rel16b's the sign-off command's over all modes and corners,
as are those of vt1, eg1, rel17, rel17c and rel18 (``--only`` some groups
for the trials).

Records:

* ``2026-12-24_trial_netlist.rst``: synthesis by unit, lane count, outline,
  placement, the test-port bound and the packer's simulation time.
* ``2026-12-24_first_tree_trial.rst``: first clock tree and global route on
  a copy of the placed database.
* ``2026-12-25_routed_trials.rst``: routed trials r1 and r4, clock-tree
  skew, the M4 spacing at the stacked banks and the sign-off misses on r4.
* ``2026-12-25_own_checks.rst``: the block's own checks on r4, each shown
  to fail on a bad copy.
* ``2026-12-25_first_full_pass.rst``: make from synthesis to GDS, the hold
  buffers by kind, the whole sign-off run final6 and the ECO's router stops.
* ``2026-12-25_closure.rst``: the clean ``make signoff`` runs c1 and c2,
  slew, hold and skew before and after, the ECO's routing, the shift
  constraints and pulse gates, scan enable into capture, and the release
  run.
* ``2026-12-26_release_1_3_trials.rst``: release 1.3 trials t1 to t5 and
  x1 to x4, the clock stage with the RTL gates, power before routing, hold
  at the scan chains, the estimates and hold margins, t4's sign-off before
  its ECO, the chain order by clock net, the ECO's leakage recovery and
  routing, runs rel13 and rel13b with rel13b's sign-off, and the trials
  x5 and x6 of the ECO's held rounds, repairs by threshold-voltage swap
  and clock tree leaves in LVT.
* ``2026-12-26_release_1_3.rst``: release 1.3's release invocation rel15
  and rel14 beside it, their ECO and sign-off, power by group, hold
  buffers by class, the clock tree in every mode and corner, the gates'
  enable duty, and the ECO runs resumed on rel15's stages.
* ``2026-12-27_release_1_3_repairs.rst``: the repairs of rate control, of
  the trigger count across ``pix_rst_n`` and of the reset copies against
  the crossings, with the model's rate study, the unit benches with
  delayed reset paths and the mutation run, and the layout of the repaired
  RTL (trial n1 and the release invocation rel16).
* ``2026-12-27_release_1_3_outline.rst``: the restart mark that counts
  frames across runs of ``pix_rst_n`` pulses, the fixed outline, the ECO
  trials vt1, eg1 and eg2, the release invocation rel17 and the trials
  after it.
* ``2026-12-27_restart_cut.rst``: the restart mark held until a first word
  is written, so that a first frame cut after ``pix_rst_n`` hands it on,
  its test, and the release invocation rel18.
* ``2026-12-25_release_1_1.rst``: release 1.1, the trial b3 and the clean
  run c3, skew and hold at their cause, spare cells, the worst paths of each
  mode, the DRC markers by rule, the LVS limits and the unproven compare
  points.
* ``2026-12-25_release_1_2.rst``: release 1.2, the metal-only ECO on spare
  cells (run e1 and trials b1 to b5), the routing of the changed nets with
  every other wire held, the masks that change, the paths through the
  spares, the 1.1 rebuild c4 and the release runs.
