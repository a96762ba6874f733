..
   ============================================================================
   2026-12-25_own_checks.rst : own checks on the routed trial layout
   ============================================================================

==================================================
Run record: own checks on the routed trial layout
==================================================

1. What was run
===============

The block's own checks were run on the routed trial layout r4 (RTL of
commit 1cd8167, clock script of the working tree), from its final database,
netlist and SPEF. They cover what the sign-off run does not measure: scan
shift through every chain, the controllers' capture pulses, unknowns after
reset, utilization and SLVT share, skew and insertion delay, and the
clock-gating checks of the pulse gates.

All checks ran through the ``own-checks`` target of ``flow/checks.mk``, in a
fresh clone of commit c6032a4 holding the check scripts of the working tree.
The RTL, constraints and macro models of that commit are those of 1cd8167.
The build folder held only links to the layout's views::

   make -f Makefile -f flow/checks.mk own-checks BUILD_DIR=/work/main/build/checks_r4/routed

The run used at most three threads and took 14 min 13 s. The scan step's
chain list of r4 was not kept, so the chains were traced in the netlist
alone. The target failed on the pulse gates in func and shift, which the
script has since judged as not gated (section 8). Every other check passed,
as listed below.

==================  ==========================================  ========
Check               Figure                                      Result
==================  ==========================================  ========
Scan shift          28 chains, 6,138 flops, longest 227         pass
Capture pulses      96 captures, 2 pulses each, none in shift   pass
Reset unknowns      20 signals, netlist and RTL, 3 seeds each   pass
Utilization, SLVT   54.21 %, SLVT 26.90 %                       pass
Clock trees         worst skew 72.7 ps, insertion 322.3 ps      pass
Capture and func    insertion equal at every corner             pass
Pulse gates         met in capture, not gated in func, shift    pass
==================  ==========================================  ========

2. Scan shift
=============

Each chain was traced from ``scan_in`` through buffers, SI pins and flop
outputs to the AND that drives ``scan_out``, and a random pattern was
shifted for 323 cycles (seed 763302073). The chains by domain are given
below. The specification's limit is 300 flops a chain. In every chain the
measured length equalled the traced one, and every flop held the bit
expected for its position.

==========  ======  =====  =======
Domain      Chains  Flops  Longest
==========  ======  =====  =======
apb_clk     1       102    102
core_clk    26      5,899  227
pix_clk     1       137    137
==========  ======  =====  =======

Every scan flop of the netlist is on a chain. The chain list of the current
scan stage was also compared with this netlist and differs in flop order on
all 28 chains, because the scan stage has been run again since r4 was
placed.

3. Capture pulses
=================

Three seeds each ran 16 captures between shift windows, with the functional
clocks at random phases. In each capture ``u_occ_core`` passed exactly two
core_clk pulses 1.000 ns apart and ``u_occ_pix`` two pix_clk pulses
2.000 ns apart, with no scan_clk pulse. No functional pulse passed in
shift, and every functional edge passed in the closing func window.

4. Reset unknowns
=================

The netlist was simulated with the kit's cell models (a 20 ps delay on
every flop output) and the RTL with its own sources, three seeds each. Each
reset was held for its minimum length from the specification's table. No
control output, gated clock, gate enable or domain reset was unknown after
the first release, and all 15 APB reads of each seed returned known data.

5. Utilization and SLVT share
=============================

The figures of the final database are listed below. Utilization counts
standard cells, taps and macros over the core area. The rows are cut around
the macros and give the placeable area. Every placed cell lies on a row.

===============================  ======================
Figure                           Value
===============================  ======================
Core                             281.340 x 187.380 um
Core area                        52,717.5 um2
Row area                         27,110.6 um2
Utilization                      54.21 %
Utilization of the rows          20.93 %
Logic cells                      38,711
SLVT share (limit 35 %)          26.90 %
===============================  ======================

6. Clock trees
==============

Insertion delay is the latest arrival at a register or macro clock pin,
from the clock port through the controller, and skew is the spread of
arrivals, taken from the final database and SPEF in one session a mode and
corner. In shift the arrivals are those of scan_clk through the
controllers' muxes, and the controllers' own registers have no clock. The
specification's limits are 350 ps and 80 ps. The figures in ps are given
below.

========  =======  ======  =====  =========  ======  ==============
Clock     Mode     Corner  Sinks  Insertion  Skew    Register mean
========  =======  ======  =====  =========  ======  ==============
core_clk  func     SS      5,924  322.3      72.7    299.1
core_clk  func     TT      5,924  249.2      56.8    234.9
core_clk  func     FF      5,924  212.9      51.7    200.8
core_clk  shift    SS      5,919  301.0      67.9    282.5
core_clk  shift    TT      5,919  236.5      56.8    222.1
core_clk  shift    FF      5,919  202.3      51.7    190.1
core_clk  capture  SS      5,924  322.3      72.7    299.1
core_clk  capture  TT      5,924  249.2      56.8    234.9
core_clk  capture  FF      5,924  212.9      51.7    200.8
pix_clk   func     SS      150    162.0      21.3    156.1
pix_clk   func     TT      150    126.7      20.5    120.8
pix_clk   func     FF      150    108.4      20.8    102.1
pix_clk   shift    SS      145    145.1      21.3    139.2
pix_clk   shift    TT      145    113.9      20.5    107.9
pix_clk   shift    FF      145    97.8       20.8    91.5
pix_clk   capture  SS      150    162.0      21.3    156.1
pix_clk   capture  TT      150    126.7      20.5    120.8
pix_clk   capture  FF      150    108.4      20.8    102.1
========  =======  ======  =====  =========  ======  ==============

The earliest sink is a strip buffer's clock pin in every case, hung early on
purpose (specification, section 15.3). At SS in func and capture the latest
sink of core_clk is the controller's own register
``u_occ_core.scan_en_last_q_reg`` at 322.3 ps, 23 ps above the register
mean. Its branch is a chain of 18 BUFx2 cells from the port, which tracks
the register tree at TT (239.7 ps against 234.9 ps) but not at SS.

The insertion delay of capture must stay within 20 ps of that of func for
each fast domain. The two were equal at every corner, as the table below
shows. The script times func with ``test_mode`` released (otherwise the
timer passes no rising edge through the controllers' gates), which leaves
the same arcs as capture. This comparison can therefore catch only a
difference of constraints or of case-dependent arcs.

========  ======  =====  =======  ==========
Clock     Corner  Func   Capture  Difference
========  ======  =====  =======  ==========
core_clk  SS      322.3  322.3    0.0
core_clk  TT      249.2  249.2    0.0
core_clk  FF      212.9  212.9    0.0
pix_clk   SS      162.0  162.0    0.0
pix_clk   TT      126.7  126.7    0.0
pix_clk   FF      108.4  108.4    0.0
========  ======  =====  =======  ==========

7. Clock-path slew
==================

The mode constraints set no maximum transition, neither on the clock paths
nor on the clocks, so no slew check was written.

8. Pulse gates
==============

Each session read the final database, the SPEF and one mode's constraints
at one corner, and reported setup and hold at the ENA pin of the gate in
``u_occ_core`` and ``u_occ_pix`` (ICGx2, checked by the cell's own arcs).
The slacks in capture are given below in ps.

==========  ======  ==========  =========  ==========  =========
Gate        Corner  Setup       Hold       Clock       Result
==========  ======  ==========  =========  ==========  =========
u_occ_core  SS      534.0       346.5      core_clk    pass
u_occ_core  TT      651.2       251.4      core_clk    pass
u_occ_core  FF      717.6       198.7      core_clk    pass
u_occ_pix   SS      1,667.5     202.6      pix_clk     pass
u_occ_pix   TT      1,743.0     144.1      pix_clk     pass
u_occ_pix   FF      1,785.4     112.0      pix_clk     pass
==========  ======  ==========  =========  ==========  =========

In func and shift the timer makes no check at either gate. In func
``test_mode`` is held at 0 and the enable is constant 1, so the gate is held
open, and in shift the functional clock ports are held at 0. The first
version of the script counted that as a miss::

   PULSE MISS func SS u_occ_core.u_gate.u_icg/ENA setup: no check (CLK=X, ENA=1, SE=0)
   PULSE MISS shift SS u_occ_core.u_gate.u_icg/ENA setup: no check (CLK=0, ENA=X, SE=0)

A gate that never switches needs no gating check, so the script now reports
such a gate as not gated in func and shift, with the pin values that hold
it, and still counts a missing check in capture as a miss. Run again on r4
at SS it gave::

   PULSE HELD func SS u_occ_core.u_gate.u_icg setup: no gating in this mode (CLK=X, ENA=1, SE=0)
   PULSE PASS: func SS, setup and hold met where a gate switches, 4 of 4 checks held by case analysis
   PULSE HELD shift SS u_occ_core.u_gate.u_icg setup: no gating in this mode (CLK=0, ENA=X, SE=0)
   PULSE PASS: shift SS, setup and hold met where a gate switches, 4 of 4 checks held by case analysis
   PULSE PASS: capture SS, setup and hold met where a gate switches, 0 of 4 checks held by case analysis

9. Each check on a bad input
============================

Each check was run once on a scratch copy with one fault, under
``build/checks_r4/bad/``. The copies were made from the r4 views. The
database copies keep the SPEF of r4, so the timer warns about the moved
pins. The faults and the checks' verdicts are listed below.

===================  ==================================================  ==============
Check                Fault in the copy                                   Verdict
===================  ==================================================  ==============
Scan shift           SI of ``u_allocator.table_next[546]_reg`` (chain    fail, chain 5
                     5, position 100) tied low
Capture pulses       the ENA logic of ``u_occ_core`` takes the           fail, 3 pulses
                     synchronized ``scan_en`` in place of count bit 0
Reset unknowns       D of ``u_core_rst_core.release1_q_reg`` undriven    fail
Utilization          the full-width row ROW_662 removed                  fail
Clock trees          HB4xp67 before the clock pin of                     fail, 12 misses
                     ``u_readout.word_q[40]_reg``, and 30 ps of source
                     latency on core_clk in a copy of the capture SDC
Pulse gates          ENA of the ``u_occ_core`` gate tied high            fail, no check
Pulse gates          400 ps of hold uncertainty on core_clk in a copy    fail, -45.5 ps
                     of the capture SDC
===================  ==================================================  ==============

The commands and the failing lines follow, with ``B`` for
``build/checks_r4/bad``::

   python3 scripts/scan_shift_sim.py $B/scan_chain_broken.v --work $B/scan_shift --seed 7
   SCAN FAIL: chain 5: broken after u_allocator.table_next[563]_reg, which reaches no SI pin and no scan_out
   SCAN FAIL: 127 scan flops on no chain, such as u_allocator.frame_no_q[11]_reg
   SCAN FAIL: chain 5: no path to its scan_out
   SCAN FAIL: chain 5: length none, traced 100

   python3 scripts/capture_sim.py $B/capture_extra_pulse.v --work $B/capture --seeds 101
   CAPTURE FAIL: seed 101: window 2 (capture, 104.3 to 152.4 ns), u_occ_core: 1 pulses from neither clock, first at 104.285 ns
   CAPTURE FAIL: seed 101: window 2 (capture, 104.3 to 152.4 ns), u_occ_core: 3 functional pulses, not 2

   python3 scripts/reset_xcheck.py --netlist $B/reset_sync_unknown.v --work $B/reset_xcheck --seeds 11
   XCHECK FAIL: seed 11: read of 0x024 at 584.171 ns: no apb_pready within 40 cycles
   XCHECK FAIL: seed 11: core_rst_n_core unknown, first at 65.983 ns
   XCHECK FAIL: seed 11: 371030 unknown samples in all

   FIGURES_DB=$B/row_removed.odb openroad -exit -no_init -threads 1 scripts/design_figures.tcl
   FIGURES FAIL: 289 placed cells on no row, such as place5565, so the figures leave them out

   CLOCK_DB=$B/clock_delayed.odb CLOCK_SDC_DIR=$B/constraints_latency THREADS=3 ... scripts/check_clock_tree.tcl
   core_clk  func     SS       5924     10      398.1      249.7    148.4     299.1     257.7     322.3  MISS
   core_clk  func     FF       5924     10      250.9      161.3     89.6     200.8     168.7     193.3  MISS
   core_clk  SS        398.1       428.1    +30.0  MISS
   CLOCK FAIL 12 misses

   PULSE_DB=$B/gate_enable_tied.odb PULSE_MODE=capture PULSE_CORNER=SS ... scripts/check_pulse_gates.tcl
   PULSE MISS capture SS u_occ_core.u_gate.u_icg/ENA setup: no check (CLK=X, ENA=1, SE=0)
   PULSE FAIL: capture SS: 2 misses

   PULSE_SDC_DIR=$B/constraints_uncertainty PULSE_MODE=capture PULSE_CORNER=SS ... scripts/check_pulse_gates.tcl
   capture  SS     u_occ_core.u_gate.u_icg/ENA  hold   core_clk  library      -45.5  MISS
   PULSE FAIL: capture SS: 1 misses

10. Not checked
===============

The clock-tree database ``4_cts.odb`` of r4 was not used. No chain list of
r4 exists, so the scan stage's own order was not compared with its netlist.
The pulse-gate check was run again after the change above at SS only; TT
and FF of func and shift were not repeated on r4.
