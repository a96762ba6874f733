..
   ============================================================================
   2026-12-25_release_1_2.rst : release 1.2, metal-only ECO on spare cells
   ============================================================================

======================================
Run record: release 1.2
======================================

1. What was run
===============

Release 1.2 was built by ``make signoff-eco1 THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 3568c05 (run ``e1``).
Its build folder started with a copy of the 1.1 stages of run c3 (the
build of commit cfd6f02, whose flow inputs 3568c05 keeps), so make rebuilt
none of them and ran the ECO on c3's ``7_eco.odb``: edit 1 min, routing of
the changed nets 5 min, final views 3 min, synthesis of the patched RTL
2 min, the sign-off command 30 min, then the own checks, the views and the
worst paths, 72 min in all. It ended in ``SIGNOFF PASS strahan_fsc_eco1:
28 passed``, ``CHECKS PASS: every own check of
build/strahan_fsc_eco1/8_eco1``, the views' checks passing with the
abstract and the pin table equal to 1.1's, and ``WORST DONE``, and make
exited with 0.

Beside it, run ``c4`` ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
in a fresh clone of commit b9853d9 (the last 1.1 commit, same flow inputs)
with an empty build folder, to show that make still builds 1.1 exactly.
Its ``6_final`` and ``7_eco`` DEF and netlists are byte for byte those of
c3, the SPEF differs only in its date line, and the GDS only in the date
fields of its library and structure headers (1,592 bytes in 199 records).
c4 was stopped once its 1.1 database was written and compared, a few
minutes into its 1.1 sign-off. The commit that it ran has no 1.2 stages.

The release runs were made at commit 26493ab, which adds e1's record, on
e1's database, in a clone beside the project checkout so that the locked
limits are compared: ``rel3`` for ``signoff/strahan_fsc.toml`` and
``rel3_eco1`` for ``signoff/strahan_fsc_eco1.toml``, both with
``--release`` (section 4).

Trials ``b1`` to ``b5`` ran the edit and routing scripts by hand on copies
of c3's database while they were written. Their findings are in sections
3 and 6.

2. Logic on the spares
======================

The flag and the new ID bits are mapped by ``eco/eco1_edit.tcl`` onto spare
cells of 1.1. The patched RTL describes the flag as it is built, with the
core reset as a term of its next state, since the spare flop has no reset::

   flag_d = core_reset & ~(aborted_n & (flag_n | clear))
   clear  = write & is_status & req_wdata[5]

``aborted_n`` is the inverted output of ``u_allocator.aborted_q``, the
register that counts an aborted frame. ``write`` and ``is_status`` are the
nets that 1.1 already uses to clear CMD_ERROR, and ``core_reset`` is a leaf
of the core reset synchronizer's buffer tree. The read of STATUS bit 5 is an
AO21 in front of ``u_regs_core.ack_rdata[5]``, and the ID change ties the
local ID term of ``apb_prdata[0]`` low and adds it to ``apb_prdata[1]``
through an OR3. Each gate took the free spare of its kind nearest to the
cells that it joins, in the order of the table, which the edit stage writes
(``reports/eco1_spares.rpt``).

==============================  ============  ===========  ================  ==========================
Spare                           Cell          Role         Centre (um)       Drives (distance)
==============================  ============  ===========  ================  ==========================
spare_u_allocator_00_dffhqn     DFFHQNx1      flag         114.48, 41.45     INV 3.3 um, OR3 2.1 um
spare_u_allocator_00_oa211      OA211x2       clear        113.72, 41.72     OR3 1.1 um
spare_u_allocator_00_or3        OR3x1         hold         112.64, 41.72     NAND2 1.5 um
spare_u_allocator_00_nand2      NAND2x1       set or hold  111.40, 41.45     AND2 1.2 um
spare_u_allocator_00_and2       AND2x2        reset        112.32, 41.72     flop D 2.4 um
spare_u_allocator_00_inv        INVx1         flag out     111.48, 41.17     AO21 1.8 um
spare_u_allocator_00_ao21       AO21x1        STATUS read  112.97, 41.45     ``ack_rdata[5]`` 43.4 um
spare_u_regs_apb_34_or3         OR3x1         ID bit 1     112.59, 6.62      ``apb_prdata[1]`` 10.1 um
==============================  ============  ===========  ================  ==========================

The inputs come from ``u_allocator.aborted_q`` at (104.65, 43.20), the
status decode and write nets of ``u_regs_core`` around (102, 36) and
(102, 9), ``req_wdata[5]`` and the reset leaf ``net5418``, whose 38 loads
lie between y = 7 and 35 um.

All seven flag cells come from group 00 of the allocator, about 10 um from
``aborted_q`` and 10 to 15 um from ``u_regs_core``'s status logic. The
longest new connection is the status read into ``ack_rdata[5]``, which 1.1
already ran over 30 um from its AO21 to the register. No spare kind or place was missing.

3. Routing of the changed nets
==============================

The edit stage compares every net's pins before and after the change and
clears the wiring of each net whose pins changed: 16 nets of 1.1 (among
them the reset leaf ``net5418`` with its 38 loads and the status decode
with 11) and 8 new ones, 24 in all, the ceiling set for ``nets_rerouted``. Five of the 1.1
nets are the tie nets of spares whose inputs all moved, which keep their
tie cell with no load.

``eco/route_nets.py`` routes those nets alone. It reads the edited DEF into
a scratch database in which every other routed net is special, with its
wiring as special wiring of the same shapes, routes the 24 nets on M2 to M4,
and writes their wiring into the edited database, whose other nets were
never touched. The router's own check then runs on the result, where every
net is regular.

The router's lines of e1 are below. The four markers that the router
leaves are minimum-area markers on the M5 stubs of four held
``apb_pwdata`` port nets, which it reports on their special copies and
cannot move. The routed database passes the sign-off routing check there,
as 1.1 does.

::

   ROUTE_NETS: round 1: 47892 nets held as special wiring (73770 patches, 0 shapes grown at earlier markers), 24 nets to route on M2-M4
   ROUTE_NETS: round 1: 4 violations left by the router, 0 on changed nets
   ROUTE_NETS: round 1: the router's check finds 6 markers, 5 on changed nets
   ROUTE_NETS: round 2: 47892 nets held as special wiring (73770 patches, 5 shapes grown at earlier markers), 24 nets to route on M2-M4
   ROUTE_NETS: round 2: 4 violations left by the router, 0 on changed nets
   ROUTE_NETS: round 2: the router's check finds 1 markers, 0 on changed nets
   ROUTE_NETS: 19 nets routed in round 2, wiring on M1 M2 M3 M4 VIA12 VIA23 VIA34

The router keeps the LEF's corner spacing (20 nm on M2 and M3) among
regular nets, but towards special wiring it keeps only the 18 nm minimum
spacing. The first route therefore left five corner-spacing markers
between a changed net and a held one, which the router's own check
(``drt::check_drc``) finds on the written result, where every net is
regular. Trial b2 went on to sign-off with four of them, and both the
sign-off routing check and the DRC deck failed on them (section 6). The
script now grows each held shape at such a marker by the 2 nm difference
and routes again from the DEF: in round 2 every marker on a changed net
was gone. The remaining marker, between the held nets ``_13536_`` and
``net5119`` at (109.71, 48.27) on M3, is in c3's 1.1 database too (the
same check on c3's ``7_eco.odb``), and the sign-off routing check does not
report it in either release.

Two other corrections were tried first. Blockages at the markers, added
after the router's pin access had been computed, left the markers at the
spares' pins in place and added new ones (trial b3, 7 markers on changed
nets in round 2), and growing every held shape on M2 and M3 blocked pin
access around the spares (over 100 violations in the router's passes, run
stopped). With the reset leaf ``net5419`` (60 loads) a marker at one of its loads' pins came back as a short once the
neighbour grew (trial b3, round 3); ``net5418`` (38 loads, same tree) routed
clean in two rounds (trials b4 and e1).

The 19 nets with two or more pins were routed, 334 um of wire and 483 vias;
the five tie nets of spares whose inputs all moved keep one pin and no
wiring. The 24 nets are::

   _09047_ (aborted_q, inverted)   _30918_ (apb_prdata[1] data)   _30939_ (local ID term)
   _31128_ (STATUS bit 5 read)     _31287_ (STATUS decode)        _31368_ (core write)
   net5418 (core reset leaf)       req_wdata[5]
   eco1_aborted_clear  eco1_aborted_flag  eco1_aborted_flag_d  eco1_aborted_flag_n
   eco1_aborted_hold_n  eco1_aborted_keep  eco1_prdata1  eco1_status_rdata5
   spare_u_allocator_00_{and2,ao21,dffhqn,inv,nand2,oa211,or3}_lo  spare_u_regs_apb_34_or3_lo

The wiring that the change removed and the wiring that it adds lie on M1
to M4 with VIA12, VIA23 and VIA34, so the masks that change are M1, V1, M2,
V2, M3, V3 and M4. The sign-off command's frozen check holds V4 to V8, M5 to
M9 and every base layer unchanged, with no cell added, removed, moved or
resized.

4. Sign-off
===========

The sign-off command passed every check of ``strahan_fsc_eco1`` in e1 (28
passed; lock not applicable in a clone away from the project checkout, and
antenna, rebuilt, levels, faults and record as in 1.1). equiv compared the
ECO's netlist with the patched RTL resynthesized (6,173 of 6,173
registers' next states proved), and rtl with the patched RTL (6,212 of
6,218 proved). The six left to random runs are the six points of 1.1, so
no point of the new logic is undecided. The own checks passed on the ECO's
database, among them the four-state check after reset,
whose APB reads of STATUS return 0 and of ID 0x4653_4302 after each reset
with no unknown bit. The table compares 1.1 (c3, and rel2 for the release
run) with 1.2 (e1).

==============================  =====================  =====================
Figure                          1.1 (c3)               1.2 (e1)
==============================  =====================  =====================
Cells placed                    45,907                 45,907
Cells added, removed, moved,    none compared          0, 0, 0, 0
resized
Nets rerouted                   none compared          24 (ceiling 24)
Frozen layers                   none compared          V4 to V8, M5 to M9
                                                       and base layers equal
Spares in use                   0                      7 gates, 1 flop
Synthesized cells               36,596                 36,619 (patched RTL)
Registers                       6,170                  6,171
Timed endpoints                 44,721                 44,724
Setup WNS                       +47.7 ps (SS)          +47.7 ps (SS)
Hold WNS                        +8.2 ps (FF)           +8.2 ps (FF)
Data slew, worst                0.278 ns               0.278 ns
core_clk skew, insertion        52.5 ps, 322.1 ps      52.5 ps, 322.1 ps
Wire length                     551,197 um             551,344 um
Vias                            500,227                500,389
Wire on M5 (held)               67,119 um              67,119 um
Power, workload at SS           68.49 mW               68.49 mW
IR drop VDD, VSS                1.13%, 1.20%           1.13%, 1.20%
Router violations               0                      0
DRC judged, stock markers       0, 48,411              0, 48,412
Coverage, lines and branches    99.2%, 98.6%           99.2%, 98.6%
Mutants caught                  28 of 30, 19 of 20     28 of 30, 19 of 20
==============================  =====================  =====================

At commit 26493ab the release runs on e1's build, in a clone beside the
project checkout, gave ``SIGNOFF PASS strahan_fsc_eco1: 30 passed`` (run
``rel3_eco1``) and ``SIGNOFF PASS strahan_fsc: 29 passed`` (run ``rel3``),
both with the locked limits compared and the record matching in 20 of 20
items, and nothing open. Their layout figures are e1's.

5. Timing through the spares
============================

The new paths are timed in every mode and corner by the sign-off command.
Those through the spares at SS and FF in func are below, from the sign-off
sessions' endpoint slacks of e1 (ps). The flag's setup is bound by the
core reset leaf, its hold by its own loop, and the ID bit by the APB
clock's 10 ns period.

=====================================  ======  =======  ======  =======
Endpoint                               SS      SS       FF      FF
                                       setup   hold     setup   hold
=====================================  ======  =======  ======  =======
flag flop D (spare DFFHQNx1)           351.3   84.5     596.1   40.3
``u_regs_core.ack_rdata[5]`` D          612.4   64.5     794.7   24.1
``u_regs_apb.apb_prdata[1]`` D          9427.7  105.8    9550.2  51.7
``u_regs_apb.apb_prdata[0]`` D          9468.5  101.8    9570.0  47.7
=====================================  ======  =======  ======  =======

The worst setup (+47.7 ps, SS) and hold (+8.2 ps, FF) of the block are
those of 1.1, at the same endpoints. ``eco/compare_slack.py`` compares the
endpoint slacks of c3's and e1's sign-off sessions. Every endpoint of 1.1
is timed in 1.2, and the sign-off command times 44,724 endpoints against
44,721 in 1.1. Away from the four rewired endpoints above, the largest
change in four of the nine sessions is below. The largest in any session
is 25.1 ps (capture, SS), and in func at SS 67 of 29,775 endpoints moved
by more than 1 ps.

========  ======  ===============================  ========  ==============================
Mode      Corner  Endpoint                         Change    Start and cause
========  ======  ===============================  ========  ==============================
func      SS      ``u_readout.ro_slot[2]`` SI      -13.9 ps  ``aborted_q``, whose net gained
                                                             the NAND2 and was rerouted
func      FF      ``u_regs_core.rate_en_q`` D      +11.3 ps  reset release, through the
                                                             rerouted reset leaf ``net5418``
capture   SS      ``u_regs_core.cmd_readout`` D    -25.1 ps  ``ack_toggle``, through the core
                                                             write net, which gained the OA211
shift     SS      ``u_regs_core.ack_rdata[4]`` D   -17.8 ps  ``req_addr[3]``, through the
                                                             STATUS decode net, which gained
                                                             two loads
========  ======  ===============================  ========  ==============================

Each of these starts or passes at a net whose pins the change moved, which
was routed again with a changed load. The endpoints that moved by more
than 1 ps were not traced one by one. Among them, the least setup slack is
205.5 ps (SS, func and capture) and the least hold slack 24.1 ps (FF, the
status read into ``ack_rdata[5]``), so none comes near the block's worst
paths.

6. Checks seen to fail, and what went unchecked
================================================

Seen to fail on the way:

* Trial b1 removed the nets of tie cells whose spare had taken every input.
  The frozen check then counted ``cells_removed`` 5, since a cell with no
  connection drops out of the netlist that it compares. The tie nets now
  stay with no load.
* Trial b2 went through the whole sign-off command with the first routing.
  ``routing`` failed on four corner-spacing markers between changed and held
  nets (``Corner_Spacing/M2`` at 111.517, 41.211 and 112.488, 6.651 and
  102.553, 40.599 um, ``Corner_Spacing/M3`` at 103.527, 38.779 um), and
  ``drc`` on three of them (``M2.S.6`` twice, ``M3.S.6``), which the stock
  blocks do not break. The deck did not report the fourth, at y = 6.65 um,
whose window its sample does not appear to hold.
  The router's own check on the written result finds the same markers, and
  the routing script now corrects them (section 3).
* The same run failed ``bench``, ``gatesim``, ``coverage``, ``mutants``,
  ``power`` and ``ir`` on every run of the 1.1 testbench, which reads ID
  0x4653_4302 where it expects 0x4653_4301.
* ``design`` failed on the patched design file with the flag's run as a
  thirteenth run (at most twelve), so the ``commands`` run now ends with
  the flag's checks, which ``+test=aborted_flag`` also runs alone.
* The router's check failed round 1 of e1 on five markers and round 3 of
  trial b3 on a short at a grown shape, and ``route_nets.py`` stopped there
  (``ROUTE_NETS FAIL: 1 routing violations on changed nets``).
* 18 mutants of the new logic were made by hand in scratch copies of the
  patched RTL and run on the patched bench, with the flag's checks as a
run of their own: the reset term dropped, the set
  taken before the frozen qualification or a cycle early or late, the clear
  winning over the set, the clear taken from bit 4 or from a write to any
  core register, bit 5 read missing, constant or from the abort event, the
  flag stuck, cleared by the APB reset or by any STATUS access, and the ID
  unchanged. The flag's checks caught all 18 (the ID mutant and the
  constant read in every run). The mutant that clears on a write of bit 5
  to any core register survived the first version of the run, which now
  writes bit 5 to CTRL, BUDGET, QINIT and POST while the flag is set.
* ``make views-eco1-compare ECO1_VIEWS=/tmp/badviews``, on a copy of e1's
  abstract with one pin rectangle moved by 36 nm, stopped with ``VIEWS
  FAIL: strahan_fsc.lef of 8_eco1 differs from 1.1's``. On e1's own views
  it reports both files equal.

Not done or not checked:

* ``make signoff`` was not run in one invocation from an empty build
  folder at the release commit: c4 built 1.1 from an empty folder at the
  last 1.1 commit, byte for byte equal to c3, and e1 ran the 1.2 half on
  c3's 1.1 database. c4 was stopped before its own 1.1 sign-off.
* The DRC sample of 116 windows holds the flag's spares (trial b2's markers
  at y = 38 to 41 um were in it) but not the ID spare near y = 6.6 um. The
  routing check covers the whole block.
* ``make check-floorplan`` was not run on the ECO's database. It counts
  spare cells whose inputs are all tied, and the eight used spares are no
  longer such.
* The guards in ``eco1_edit.tcl`` that check the driver of each net that
  the change joins were not shown failing on a wrong net.
* The endpoints whose slack moved by more than 1 ps were not traced one by
  one (section 5).
