..
   ============================================================================
   release_notes.rst : strahan_fsc releases
   ============================================================================

=========================
strahan_fsc release notes
=========================

1. Release 1.0
==============

Release 1.0 is the first hard block of strahan_fsc, the compressing
frame-store slice of the stacked burst sensor's logic die, in ASAP7 at a
1.0 GHz core clock. It is taken at commit da56680.

1.1 Sign-off
------------

The block was built by ``make signoff THREADS=8`` in a fresh clone at
commit a784848 with an empty build folder (run ``c2``), which ended in
``SIGNOFF PASS`` with every own check passing. The commits after it change
the bench, the view scripts and the documents, and no flow input. On c2's
database the sign-off command was run with ``--record`` at commit c47dc0c
(``c2r``, figures in ``runs/signoff.csv``), and then as the release run::

   signoff run signoff/strahan_fsc.toml --release

which gave ``SIGNOFF PASS`` with nothing open (run ``rel1``).
``signoff/pending`` is empty. The figures are in the README and the run
record ``runs/2026-12-25_closure.rst``.

1.2 Views
---------

The hand-off set is written by ``make views`` from the final database into
``build/strahan_fsc/views``, and ``make signoff`` writes it after the
sign-off command and the own checks. None of it is committed. The set is
listed below.

================================  ==============================================
File                              Content
================================  ==============================================
``strahan_fsc.gds``               layout with fill, macros as empty cells
``strahan_fsc.v``                 final Verilog netlist
``strahan_fsc.lef``               abstract: outline, 297 signal pins, VDD and
                                  VSS on the 26 M7 straps each, obstructions
                                  on M1 to M7
``strahan_fsc_{SS,TT,FF}.lib``    func timing model, one corner a session, from
                                  the func constraints without the clock
                                  ports' driving cell
``strahan_fsc_{SS,TT,FF}.spef``   parasitics (one set of extraction rules)
``strahan_fsc_func.sdc``,         the block's mode constraints
``_shift.sdc``, ``_capture.sdc``
``strahan_fsc_pins.csv``          pin order, also ``doc/pin_order.rst``
================================  ==============================================

To build them, run ``make signoff``, or ``make views`` on a build that has
reached the ECO stage. ``make views-top`` loads the LEF and the three
Liberty files at a small top and times the block's ports at SS and FF.

1.3 Known limitations
---------------------

* Every prediction within a strip is a multiple of the step, so the lane's
  correction by the low bits of the prediction never applies. The logic is
  correct and small, and is kept (review table, P3).
* Three mutants survive that no input can reach: the pix controller's mux
  select, a condition of lane 2's prediction and the packer's ``partial``
  condition (review table, P3, P4, P5).
* The SRAM models have only a typical view. Macro timing, power and IR drop
  rest on them and are estimates (integration note, section 10).
* The timing models drop the constraints' derates and carry one
  clock-to-output value for setup and hold, so their hold at the readout
  port reads 20 to 35 ps better than flat timing (integration note,
  section 1; fixed in release 1.1).
* Hold has 6.0 ps of margin at FF, on the strip buffers' write inputs.

2. Release 1.1
==============

Release 1.1 keeps the RTL and the outline of 1.0 and changes the flow's
clock and repair settings, adds spare cells, restates the test-mode
constraints and rewrites the hand-off views so that the die can load them.
It is taken at commit cfd6f02, whose flow inputs built it.

2.1 Changes since 1.0
---------------------

* Skew. The macro branches of core_clk are targeted with the tree's
  loading (10 ps) and their routed lead (12 ps) allowed for, both measured
  on c2, so the macros' clock pins now sit among the registers instead of
  up to 50 ps before them.
* Hold. Hold is repaired to 20 ps against the global routes instead of
  12 ps, a second time after legalization, and to 10 ps by the ECO on the
  extracted routes, so that hold keeps 10 ps at sign-off.
* Spare cells. 36 groups of eight gates of the kinds the netlist uses most
  and 18 flops, spread by each unit's cell density, gates and ties
  dont_touch, for metal-only changes (specification, section 15.7;
  integration note, section 12).
* Test constraints. The tester holds the three resets inactive through
  shift and capture, and the shift and capture constraints hold them by
  case analysis. The hold false path from the reset ports, whose reason
  did not hold in test mode, is gone from those modes, and every other
  exception states its real reason.
* Capture simulation. scan_clk is stopped low through every capture, as
  the capture protocol has it, and the APB domain's 108 registers are
  checked to hold their state.
* Views. The mode constraints are written per mode and corner in plain SDC,
  with the port budgets' reference pins resolved, and are checked against
  the project's constraints in plain OpenSTA. The timing models are moved
  port by port to no better than flat timing. One SPEF file serves every
  corner. ``make signoff`` also lists the worst paths of each mode.


2.2 Sign-off
------------

The block was built by ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in
a fresh clone of commit cfd6f02 with an empty build folder (run ``c3``,
4 h 35 min), which ended in ``SIGNOFF PASS`` with 27 checks passed, every
own check passing, the views written and their checks passing. At commit
32e154e, which adds c3's record and documents, the release run::

   signoff run signoff/strahan_fsc.toml --release

on c3's database gave ``SIGNOFF PASS`` with 29 checks passed and nothing
open, the locked limits and the record compared (run ``rel2``).
``signoff/pending`` is empty. The figures are in the README and the run
record ``runs/2026-12-25_release_1_1.rst``.

2.3 Views
---------

The hand-off set is written by ``make views`` from the final database into
``build/strahan_fsc/views``. None of it is committed. The set is listed
below.

===================================  ==============================================
File                                 Content
===================================  ==============================================
``strahan_fsc.gds``                  layout with fill, macros as empty cells
``strahan_fsc.v``                    final Verilog netlist, spare cells included
``strahan_fsc.lef``                  abstract: outline, 297 signal pins, VDD and
                                     VSS on the 26 M7 straps each, obstructions
                                     on M1 to M7
``strahan_fsc_{SS,TT,FF}.lib``       func timing model, one corner a session,
                                     moved port by port to no better than flat
                                     timing
``strahan_fsc.spef``                 parasitics of the one extraction, which
                                     serves every corner
``strahan_fsc_MODE_CORNER.sdc``      plain mode constraints for func, shift and
                                     capture at SS, TT and FF, with resolved
                                     reference pins
``strahan_fsc_pins.csv``             pin order, also ``doc/pin_order.rst``
===================================  ==============================================

The integration note (section 1) says how the die applies the constraints
and what the models' adjustment means.

2.4 Known limitations
---------------------

* Hold at FF is +8.2 ps, at the pixel port's input registers, short of the
  10 ps aimed at for this release by 1.8 ps (run record, section 4).
* core_clk skew is 52.5 ps at SS, inside the 70 ps aimed at.
* The ECO reroutes the whole block after any change, about an hour.
* The kit's clock gate passes no edge in OpenSTA while its ENA or SE is
  held at 1; the die must time the block with that condition removed from
  the gate's arc (integration note, section 1.1).
* The SRAM models have only a typical view, so macro timing, power and IR
  drop are estimates (integration note, section 10).
* DRC ran on 116 of the die's 580 windows, and its 48,411 markers in 16
  stock rules are not judged. LVS traced the metal and vias and extracted
  no device, with the macros as black boxes. Six compare points of the
  RTL comparison, ``u_regs_apb.req_addr[11:6]``, rest on random cycles.
* The lane's redundant correction and three unreachable mutant survivors
  are kept (review table, P3, P4, P5).
* Rate control never charges strip 7. The next frame's first step is taken
  from strips 0 to 6 alone, so content that makes the in-frame steps fall
  towards strip 7 overruns the budget. At BUDGET 10,240 the reference
  model holds 42 frames of a moving disc on a gradient (11,676 code bits a
  frame) and 43 of flat content with noise of +-4, against the 45 required.
* A trigger that is pending when ``pix_rst_n`` is asserted freezes the ring
  at the first frame after the reset, because the frame number restarts at
  0 and is compared with a trigger frame number taken before the reset.
* Two ends of the register handshake are cleared by one reset through
  copies that can arrive at the same edge. An ``apb_rst_n`` alone shortly
  after a completed transfer can make the core perform that transfer again
  (a second CMD.RELEASE empties the frame table), and a ``core_rst_n`` just
  before a read's request can complete the read with the held data of the
  previous read and no ``apb_pslverr``. Which happens depends on the skew
  between the reset paths, which no constraint bounds.

3. Release 1.2
==============

Release 1.2 is a metal-only revision of release 1.1. It adds the sticky
abort flag STATUS.ABORTED and raises the revision in ID to 0x4653_4302.
Every cell, fill cell, clock tree cell and pin stays where 1.1 placed it.
The flow inputs of 1.1 are unchanged, so ``make`` still builds the 1.1
database, and the change is an ECO on that database. It is taken at commit
3568c05, whose flow inputs built it.

3.1 Changes since 1.1
---------------------

* STATUS bit 5, ABORTED (RO/W1C). It is set on the event that counts an
  aborted frame in FRAMES 31:16, kept until a write of 1 to bit 5 or a core
  reset, and a set in the cycle of the clear wins (interface document,
  sections 4.2 and 5; specification, sections 3.2 and 14).
* ID reads 0x4653_4302. Bits 7:0 give the revision.
* The RTL, model and testbench changes are the patch
  ``eco/strahan_fsc_eco1.patch``, which make applies to a copy of the 1.1
  sources in ``build/strahan_fsc_eco1/src``.

3.2 Masks
---------

The change uses eight spare cells of 1.1 (seven gates and one flop) and
rewires 24 nets: 16 of 1.1 and 8 new. Only those nets were routed again, on
M2 to M4 with their vias, and every other wire of 1.1 was held. The masks
that change are M1 (via landings), V1, M2, V2, M3, V3 and M4. V4 to V8 and
M5 to M9 are those of 1.1, as are every base layer.

3.3 Sign-off
------------

Release 1.2 was built by ``make signoff-eco1 THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit 3568c05, on the 1.1
database of run c3 (run ``e1``), which ended in ``SIGNOFF PASS
strahan_fsc_eco1`` with 28 checks passed, every own check passing and the
views written with their checks passing. The frozen check found no cell
added, removed, moved or resized and 24 nets rerouted, the ceiling that the
configuration sets, with V4 to V8, M5 to M9 and the base layers unchanged.
At commit 26493ab, which adds e1's record, the release runs::

   signoff run signoff/strahan_fsc_eco1.toml --release
   signoff run signoff/strahan_fsc.toml --release

on e1's build gave ``SIGNOFF PASS`` with 30 and 29 checks passed and
nothing open, the locked limits and the records compared (runs
``rel3_eco1`` and ``rel3``). A fresh clone of the last 1.1 commit rebuilt
the 1.1 database byte for byte from an empty build folder (run ``c4``).
The figures are in the README and the run record
``runs/2026-12-25_release_1_2.rst``.

3.4 Views
---------

``make views-eco1`` writes the 1.2 hand-off set into
``build/strahan_fsc_eco1/views``, with the same files as 1.1 (section 2.3).
The abstract and the pin table equal those of 1.1, which the target
checks. The netlist, SPEF, GDS and timing models are new.

3.5 Known limitations
---------------------

* The flag's flop is a spare with no scan twin, so scan can neither control
  nor observe it, and its four next-state gates are not tested by scan
  (integration note, section 9.2).
* The limitations of release 1.1 (section 2.4) stand, the three defects of
  the function among them. Hold at FF is still
  +8.2 ps, at the same pixel-port registers. The 1.1 ECO stage still
  reroutes the whole block after a change, while the 1.2 ECO routes only
  the nets whose pins changed.
* ``make signoff`` was not run in one invocation from an empty build
  folder at commit 3568c05. Its 1.1 half is run c4 (at the last 1.1 commit,
  with the same flow inputs) and its 1.2 half is run e1.

3.6 Rebuilding releases 1.1 and 1.2
-----------------------------------

From release 1.3 on, main holds the 1.2 function as ordinary RTL and builds
no ECO of 1.2. Its patch, edit script, make file and configuration are kept
in ``eco/release_1_2``, outside the build and CI, and run only at commit
3568c05, where they sit at their own paths. Both earlier releases are
rebuilt from their own commits, in a fresh clone with an empty build
folder:

==========  ========  ===================================================
Release     Commit    Command
==========  ========  ===================================================
1.1         cfd6f02   ``make signoff THREADS=8`` (run c4 rebuilt it at
                      b9853d9, the last 1.1 commit, with the same flow
                      inputs)
1.2         3568c05   ``make signoff THREADS=8``, which builds 1.1 and then
                      runs ``make signoff-eco1`` on its database; on a
                      build folder that already holds the 1.1 database,
                      ``make signoff-eco1 THREADS=8`` alone (run e1)
==========  ========  ===================================================

4. Release 1.3
==============

Release 1.3 is the next layout of the block: the register function of 1.2
(STATUS.ABORTED, ID 0x4653_4302), a new layout from synthesis to GDS on the
outline, pin shapes and pin order of 1.2, with the macros and the
enable-loaded register groups clocked through explicit clock gates to
recover power and area.

4.1 Changes since 1.2
---------------------

* The 1.2 change is ordinary RTL. STATUS.ABORTED is a core register with
  the synchronous core reset, on a scan chain, and ID keeps 0x4653_4302,
  because the register function is unchanged (specification, section 14).
  Main builds no ECO of 1.2 (section 3.6).
* Each frame bank and each strip-buffer read port is clocked through a
  clock gate enabled by the memory's own enable, and each wrapper asserts
  in simulation that its gated clock rises in exactly the cycles of that
  enable (specification, section 16.2).
* 184 register gates over 2,827 flops of the core and APB domains replace
  the feedback multiplexers of the groups whose enable is high in less
  than half of the workload's cycles, and the 173 gates that synthesis
  inferred in 1.2 are gone (specification, section 16.3).
* The register request from the APB side carries address bits 5:2 only.
* The three defects of the function listed in section 2.4 are mended. Rate
  control carries each frame's error, strip 7 included, to the next
  frame's strip targets (specification, section 11.1). The frames after a
  trigger frame are counted across any number of ``pix_rst_n`` pulses: the
  first frame written after them carries a restart mark and counts from
  the reset, and a frame that takes the mark and is cut before its first
  word hands it on (specification, section 12.3). The register handshake moves with no reset of one domain alone,
  and the core answers a request that meets its reset with an error, so
  no outcome depends on the order in which reset copies assert
  (specification, section 3.1). The core copy of ``apb_rst_n`` is gone.
* The lane's correction by the low bits of the prediction stays: its
  planned removal rested on an invariant that a saturated reconstruction
  breaks (design review, G4).
* The flow repairs hold at global route by endpoint class, with margins
  measured on release 1.3's own routes, swaps scan flops that launch a
  short chain step to RVT and fits the global-route estimate to
  extraction (specification, section 16.8).
* The floorplan holds the outline, pin shapes and pin order of 1.2
  whatever the cell count (specification, section 15.1).
* The ECO stage repairs slew and hold first by threshold-voltage swaps on
  the same layout, sizes up a driver that no swap mends, then runs the
  resizer (setup to +30 ps, hold to +10 ps), and then routes every net
  but the unchanged clock nets again along the global routes in the
  database, listing the nets that moved. After that routing it repairs
  slew and hold again by swaps on the new extraction (specification,
  section 16.8). The routing of the
  changed nets with every other wire held, which left router shorts on
  every database, is kept outside the build (``eco/held_routing``).
* The clock stage orders each scan chain again by the clock net and clock
  arrival of its flops, which took the scan-in hold buffers at global
  route from 1,396 to 457 on the same placement (specification, section
  15.5). Chain membership, domains and lengths are unchanged.
* The ECO stage recovers leakage by moving logic cells with setup slack to
  spare one threshold voltage up, on the same layout, after its routing,
  and moves the clock tree's leaf buffers from SLVT to LVT; the rest of the
  clock network, found by tracing, keeps its flavour (specification,
  section 16.8).

4.2 State
---------

Release 1.3 is not signed off. Run rel15, at commit 3b7fd4b before the
repairs of the function, ended in ``SIGNOFF FAIL strahan_fsc (not signed
off): 25 passed; failed: goals; open: electrical``, with hold at FF
(+4.86 ps) short of +8 ps (run record ``runs/2026-12-26_release_1_3.rst``).

The repaired RTL, with the restart mark held until a first word is
written, was laid out from synthesis on the outline, pin shapes and pin
order of 1.2 in run rel18: ``make finish THREADS=8`` in a fresh clone of
commit 3c355cb with an empty build folder, then ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in the same clone pulled to commit f23bf68, whose
change touches only the bench. It ended in ``SIGNOFF FAIL strahan_fsc (not
signed off): 24 passed; failed: clocks, goals; open: electrical``, the
clocks check and two goals failing only on pending rows of the run before
that no longer applied. Setup (+29.6 ps at SS) and hold (+8.61 ps at FF)
are met in every mode and corner, the clock slew is within its limit, and
the goals for die area, power, the cells' part of the power (12.39 mW),
hold buffers, hold and setup are met. Twelve loads of frame bank 4's read
select are over the data slew limit at FF (worst 0.3243 ns), and cell area
(5,907.6 um2) and placed cells (42,878) miss their goals. The
``--release`` run in the project checkout on rel18's build folder ended in
``SIGNOFF FAIL strahan_fsc (not signed off): 27 passed; failed:
electrical, goals``, with the lock and the record passing.
The views of rel18 pass their checks and match the pin table of 1.2. The
figures are in the README and the run record
``runs/2026-12-27_restart_cut.rst``, and the open items in
``signoff/pending``.
