..
   ============================================================================
   integration.rst : strahan_fsc hand-off views, supplies, pins, modes and test
   ============================================================================

=======================
strahan_fsc integration
=======================

strahan_fsc is delivered as one hard block of 285.66 x 191.70 um in ASAP7,
with its origin at the lower left corner of its outline. It draws its supply
from the die's power grid on M8 and M9 through the M7 straps that form its
supply pins, and uses no metal above M7. Every coordinate in this note is
given in the block's own frame, with the block placed in orientation N.
The outline, pin shapes and pin order are those of releases 1.1 and 1.2,
and the floorplan holds them whatever the cell count.

1. Views
========

The hand-off set is written from the ECO's final layout by ``make views``
into ``build/strahan_fsc/views``. ``make signoff`` runs that target after
the sign-off command, so the views come from the layout that was judged.
The set holds the views listed below.

==========  ==========================  =======================================
View        Files                       Content
==========  ==========================  =======================================
GDS         1                           the whole layout, with decap and filler
                                        cells in the rows
Netlist     1                           final Verilog netlist of the layout
LEF         1                           abstract with the outline, signal pins,
                                        supply pins on the M7 straps and
                                        obstructions on M1 to M7
Liberty     3 (SS, TT, FF)              timing model of func mode
SPEF        1                           parasitics of the one extraction, for
                                        every corner
SDC         9 (func, shift, capture     the block's mode constraints in plain
            at SS, TT, FF)              SDC (section 8)
Pin order   1                           order of the signal pins along each
                                        edge (section 6)
==========  ==========================  =======================================

The ten SRAM macros are empty cells in the GDS, because the kit's memories
have no layout. Sign-off took them as black boxes by their LEF pins in DRC
and LVS.

The kit has one set of extraction rules, so the wiring parasitics are the
same at every corner, and one SPEF file (``strahan_fsc.spef``) serves SS, TT
and FF alike.

1.1 Mode constraints
--------------------

The project's constraints place the port budgets at the mean clock arrival
of the layout's registers through a helper of the sign-off installation.
``make views`` resolves that reference for the final layout and writes each
mode's constraints as plain SDC, with no sourced file, variable or
procedure. Sign-off times each corner in a session of its own, and the
register nearest the mean can differ between corners (in shift it does), so
there is one file for each mode and corner. Each file names its reference
pin, the clock pin of the register nearest the mean clock arrival at that
corner, in a comment above the port delays. The pins are those of the
sign-off run's own effective constraints.

The die applies each file in the block's scope. In OpenSTA or OpenROAD that
is ``current_instance`` set to the block's instance before ``read_sdc``, and
``current_instance`` reset after it. A tool that cannot read constraints in
an instance's scope needs the instance path put in front of every
``-reference_pin`` (for example ``u_fsc/u_readout.word_q[145]_reg/CLK``) and
the port names mapped to the instance's pins.

OpenSTA passes no rising edge through the kit's clock gate while its ENA or
SE input is held at 1, because the gate's arc carries that condition. The
controllers' gates have ENA held at 1 in func, and every macro and register
gate has SE held at 1 in shift (specification, section 16.5), so a plain
session with the kit's Liberty leaves most registers untimed in those
modes. The block's own sessions and sign-off read
a run-time copy of the kit's sequential Liberty with the condition removed
from that arc, and the die must do the same, or time the block with another
timer that passes the edge.

``make views`` checks the written files. A plain ``sta`` session that reads
only the hand-off netlist, the SPEF and one written file must give the same
worst setup, the same worst hold and the same slack at every port as the
project's constraints for that mode on the same netlist and SPEF, within
1 ps, at SS, TT and FF, or the target fails.

1.2 Timing models
-----------------

Each Liberty file is written in a session that loads only its own corner,
from the written func constraints of that corner without the driving cell of
the clock ports. The model writer counts that cell into every arc (about
25 ps in ASAP7), and with several corners loaded every file would take the
slow clock-to-output. The models cover func alone. Shift and capture are
timed at the die on the netlist and SPEF with the block's shift and capture
constraints.

The writer holds ``test_mode`` at 0 on every load but the two pulse-gate
enables, so that the core and pix registers get arcs (section 1.1). OpenSTA's
model writer also removes the derates, port delays and loads while it builds
the model, keeps the largest margin for hold checks as for setup, and builds
each clock-to-output arc from the late arrival alone, so a raw model reads
hold up to 45 ps better than flat timing of the block with the same budgets.
``make views`` therefore times each raw model at a small top, times the block
flat (netlist, SPEF and the written func constraints of the corner), and
moves every setup, hold and clock-to-output arc that reads better than flat
timing by the difference and a guard of 2 ps. Each clock-to-output arc is
written as a pair, a late one for setup and an early one for hold, with two
conditions that always hold, because the timer keeps only one of two equal
arcs.

``make views-top`` loads the LEF and the three Liberty files in one OpenROAD
session at a small top that instantiates the block, times every port at SS,
TT and FF with the func budgets, and compares each port's setup and hold
slack with flat timing. It fails where a model reads better than flat timing
by more than 1 ps.

On the views of run c3, ``make views`` moved the arcs of 183, 154 and 152
ports at SS, TT and FF, setup by up to 182.1 ps (the reset ports, whose
bound without clock latency the model cannot carry) and hold by up to
49.9 ps. ``make views-top`` then found every one of the 1,317 port checks
between 1.6 and 18.7 ps worse in the model than in flat timing, and none
better. The worst model slacks are listed below with flat timing beside
them (ps).

======  ======  =================  =============  ============
Corner  Check   Port               Flat timing    Model
======  ======  =================  =============  ============
SS      setup   ``rd_ready``       191.9          189.9
SS      hold    ``pix_data[9]``    29.1           27.1
TT      setup   ``rd_ready``       296.8          294.8
TT      hold    ``pix_data[9]``    18.5           16.5
FF      setup   ``rd_ready``       352.4          350.4
FF      hold    ``pix_data[9]``    8.2            6.2
======  ======  =================  =============  ============

The die's own derates should not be applied to the models again, since
the block's derates are already in them.

2. Supplies
===========

The block has one supply and one ground, both on for the whole of
operation. The supply figures are listed below. The power is that of the
sign-off workload at the slow corner on the final views of run c3 (the
clean ``make signoff`` at commit cfd6f02, release 1.1) and of run rel18
(release 1.3's release invocation, stages to the final database at commit
3c355cb and the ECO and sign-off at f23bf68, not signed off: see the
README), and the drop limit is the specification's. The power and current
rest on the SRAM models and are estimates (section 10).

==========  ===========  ==================  ==============  ==============  ===================
Net         Use          Voltage at SS       Current, c3     Current,        Static drop limit
                                                             rel18
==========  ===========  ==================  ==============  ==============  ===================
VDD         power        0.63 V              109 mA          68 mA           3% (18.9 mV)
VSS         ground       0 V                 109 mA          68 mA           3% (18.9 mV)
==========  ===========  ==================  ==============  ==============  ===================

The block dissipated 68.5 mW in that workload in releases 1.1 and 1.2, of
which 53.0 mW was in the ten SRAM macros; averaged over the outline this is
1.25 W/mm2 (1.98 uA/um2). On rel18, with the macros and 184 register
groups behind clock gates, it dissipates 42.8 mW, 30.4 mW of it in the
macros (22.0 mW of that the specification's fixed addition), 0.78 W/mm2
(1.24 uA/um2), and the block's own grid drops 1.00% (6.3 mV) on VDD and
1.06% (6.6 mV) on VSS at SS. The
drop limit applies to the block's own grid, fed at the crossings of
section 5. The drop in the die grid, its vias to the block and the bumps
lies outside the block and must be budgeted by the die.

3. Block power grid
===================

The block's grid follows the specification, section 15.4. Its layers are
listed below, with the offsets that the grid generator is given from the
core's edge.

=====  ==========  ========  =========  ========  ==========================
Layer  Direction   Width     Pitch      Offset    Role
=====  ==========  ========  =========  ========  ==========================
M1     horizontal  0.018 um  0.54 um    0         cell rails
M2     horizontal  0.018 um  0.54 um    0         cell rails, over M1
M5     vertical    0.120 um  5.4 um     0.300 um  straps, 2.7 um over macros
M6     horizontal  0.288 um  5.4 um     0.513 um  straps
M7     vertical    0.544 um  10.8 um    2.0 um    straps and supply pins
=====  ==========  ========  =========  ========  ==========================

Each M7 strap is joined to every M6 strap of its net, every 5.4 um, by an
array of 28 V6 cuts.

4. Supply pins
==============

The supply pins are the M7 straps themselves, 26 for each net, each running
the full height of the core. VSS and VDD straps stand in pairs, 1.088 um
apart between centres. The pins are listed below, with ``k`` from 0 to 25.

=====  =====  ========  ======================  ==========================
Pin    Layer  Width     Centre x                Extent in y
=====  =====  ========  ======================  ==========================
VDD    M7     0.544 um  5.248 + 10.8 k um       2.151 to 189.549 um
VSS    M7     0.544 um  4.160 + 10.8 k um       2.151 to 189.549 um
=====  =====  ========  ======================  ==========================

5. Die grid over the block
==========================

5.1 M8 straps
-------------

The die grid crosses the block on M8 with horizontal straps, VDD and VSS
alternating. Each strap crosses all 26 M7 straps, and joins those of its own
net. The straps over the block are given below, with ``n`` from 0 to 8.

=====  ======  ========  =========  ======================  ==========
Net    Layer   Width     Pitch      Centre y                Straps
=====  ======  ========  =========  ======================  ==========
VDD    M8      1.6 um    21.6 um    4.0 + 21.6 n um         9
VSS    M8      1.6 um    21.6 um    14.8 + 21.6 n um        9
=====  ======  ========  =========  ======================  ==========

The offsets place every strap wholly on the M7 straps, whose ends lie at
2.151 and 189.549 um, so that no crossing is cut short. The die must place
the block so that its own straps fall at these positions. Any other
orientation or offset moves the crossings, and the block's drop must then be
judged again at the new points.

5.2 Choice of pitch and width
-----------------------------

The width of 1.6 um lies within the kit's maximum of 2.0 um for M8.
Sign-off takes 0.401 ohm per square for M8, as for M7, because the kit gives
M8 no resistance of its own, so such a strap has 0.25 ohm/um.

The pitch of 21.6 um is two M7 pitches, 80 rows and 270 M8 tracks. It is set
by the current that each strap carries and by the length of M7 between two
feed points. Each VDD strap serves a band 21.6 um tall, which is 42.8 uA for
every um of strap and 12.2 mA across the block. With M9 straps at the same
pitch, the drop along an M8 strap between two M9 feeds is about 0.6 mV
(0.1%). Along an M7 strap (0.74 ohm/um, carrying 21.4 uA/um) the drop
between two crossings of its net is about 0.9 mV. The figures for the
pitches considered are compared below, for a uniform load and M7 alone.

=========  =============  ================  =====================
M8 pitch   M8 used        Current a strap   Drop on M7 between
                                            crossings
=========  =============  ================  =====================
10.8 um    30%            6.1 mA            0.2 mV
21.6 um    15%            12.2 mA           0.9 mV
43.2 um    7%             24.4 mA           3.7 mV
=========  =============  ================  =====================

At 43.2 um the M7 term alone takes a fifth of the limit, before the M5 and
M6 straps and the cell rails, and the SRAM macros draw nearly twice the
average current density. At 10.8 um the die would give up twice the M8
tracks for a gain of 0.7 mV.

5.3 Vias at the crossings
-------------------------

Each crossing of an M8 strap with an M7 strap of its net overlaps
0.544 x 1.6 um and carries a V7 array. V7 cuts are 0.032 um with 0.046 um of
space, so the array must be drawn at a cut pitch of at least 0.078 um in
both directions. Crossings of opposite nets carry no via.

The block's static drop is judged with the supply fed at the centre of
every crossing, 234 points for each net. The die grid and these vias are not
part of the block's layout, so they add nothing to that figure.

6. Signal pins
==============

Signal pins on the north and south edges are on M5, and those on the west
and east edges on M4. Each pin is 0.024 x 0.192 um, with its long side
normal to the edge. The groups lie as follows:

* north: ``pix_data[39:0]`` west of the centre and ``pix_data[79:40]`` east
  of it, each half over the strip buffer that stores it, with the clocks,
  ``test_mode``, ``scan_en``, the pixel controls and the pix and core resets
  at the centre,
* south: the readout port at the centre and the APB port west of it,
  within the centre column,
* west and east: ``scan_in`` and ``scan_out``, in the band above the bank
  wings.

The signal pins are listed below in their order along each edge.

.. include:: pin_order.rst

7. Clock ports
==============

The block has four clock inputs on M5 at its north edge. core_clk and
pix_clk each pass an on-chip clock controller, and apb_clk a clock mux,
ahead of their trees. The insertion delays below are those of the final
views of run c3 (release 1.1, extracted, 5% OCV) and of run rel18
(release 1.3's release invocation, not signed off). For core_clk and pix_clk
the latest register or macro clock pin is given, from the block's
clock-tree check, and for every clock the mean arrival at the port
registers, from the sign-off command's port-skew items (func, and shift
for scan_clk).

==========  ======  ================  ================  ================  ================
Port        Period  Pin (x, y) um     Latest, SS/FF     Port registers,   Port registers,
                                      c3; rel18         SS, c3; rel18     FF, c3; rel18
==========  ======  ================  ================  ================  ================
core_clk    1.0 ns  141.180, 191.604  322.1 / 217.2;    282.2; 270.0 ps   191.2; 179.9 ps
                                      333.8 / 225.5
pix_clk     2.0 ns  142.284, 191.604  153.9 / 103.0;    135.6; 148.7 ps   89.0; 96.5 ps
                                      165.2 / 108.4
apb_clk     10 ns   143.388, 191.604  not measured      176.3; 192.2 ps   119.6; 125.4 ps
scan_clk    10 ns   144.444, 191.604  not measured      262.4; 251.9 ps   178.6; 168.4 ps
==========  ======  ================  ================  ================  ================

On rel18 the tree's leaf buffers are LVT and the rest SLVT; core_clk's
latest sink at SS is ``u_packer.ring_q[320]_reg`` (333.8 ps), on a leaf
buffer with no clock gate, and its skew 65.9 ps. An earlier database of
1.3 (rel13b), with every tree buffer in LVT, read 358.4 ps, over the
budget.

The specification's budget for insertion delay is 350 ps and for skew 80 ps
in every mode (section 15.3). The die's clock tree must allow for these
figures at each port, and its input budgets are those of section 8.3.

8. Modes at the die
===================

8.1 Clocks
----------

The block is timed in three modes, each by its own constraint file, and the
die must apply the same clocks and case analysis at the block's pins. Every
clock is created on its port, and the clocks of each mode are listed below.
Hold uncertainty is 8 ps on every clock.

==========  ======  =============  ==============  ===============  ==============
Clock       Period  Setup          func            shift            capture
                    uncertainty
==========  ======  =============  ==============  ===============  ==============
core_clk    1.0 ns  30 ps          core domain     controller only  two pulses
pix_clk     2.0 ns  60 ps          pix domain      controller only  two pulses
apb_clk     10 ns   300 ps         APB domain      not created      not created
scan_clk    10 ns   300 ps         not created     every domain     APB domain
==========  ======  =============  ==============  ===============  ==============

core_clk and pix_clk must run at their periods in shift as well as in
capture. Each controller's own registers sit on a branch taken before its
gate, and they must see ``scan_en`` fall on their own clock (section 9.3).
In shift the muxes keep the functional clocks off every other register, and
the pulse gates are timed as in capture. apb_clk reaches no register while
``test_mode`` is 1, so the die may stop it in both test modes.

8.2 Case analysis and clock muxes
---------------------------------

``test_mode`` and ``scan_en`` are held by case analysis in every mode, the
resets are held inactive in shift and capture, and ``scan_in`` is held at 0
where no flop takes its SI input. Each controller's
mux selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both 1, and
its gate enable is ``~test_mode | pulse``. The APB mux selects ``scan_clk``
whenever ``test_mode`` is 1. The settings of each mode are given below.

=========  =========  =======  ======  =======  ==================  ===========  ========
Mode       test_mode  scan_en  Resets  scan_in  Core and pix muxes  Pulse gates  APB mux
=========  =========  =======  ======  =======  ==================  ===========  ========
func       0          0        free    0        gated clock         open         apb_clk
shift      1          1        1       free     scan_clk            closed       scan_clk
capture    1          0        1       0        gated clock         two pulses   scan_clk
=========  =========  =======  ======  =======  ==================  ===========  ========

Because the mode constraints hold ``test_mode`` and ``scan_en``, no mode
times their own transitions. Repair bounded the paths from both pins at
5.2 ns, and the fall of ``scan_en`` into capture is timed by the block's
own check (section 9.3), which also gives the timing that the tester must
keep.

8.3 Port budgets
----------------

Input and output delays count from the mean clock arrival at the block's
port registers (section 7), so the die's share of each path is measured from
that same point. The maximum and minimum delay outside the block, and the
clock that each is taken against, are given below for each mode.

==========================  ==================  ==================  ==================
Ports                       func                shift               capture
==========================  ==================  ==================  ==================
pix_data, pix_valid,        1.30 / 0 ns,        4.5 / 0 ns,         1.30 / 0 ns,
pix_sof, pix_trigger        pix_clk             scan_clk            pix_clk
pix_overflow                1.30 / 0 ns,        4.5 / 0 ns,         1.30 / 0 ns,
                            pix_clk             scan_clk            pix_clk
rd_ready, rd_data,          0.45 / 0 ns,        4.5 / 0 ns,         0.45 / 0 ns,
rd_valid, rd_last           core_clk            scan_clk            core_clk
apb_p*                      4.5 / 0 ns,         4.5 / 0 ns,         4.5 / 0 ns,
                            apb_clk             scan_clk            scan_clk
scan_in                     held at 0           4.5 / 0 ns,         held at 0
                                                scan_clk
scan_out                    0 (AND with         4.5 / 0 ns,         not timed
                            test_mode)          scan_clk
core_rst_n, pix_rst_n,      1.0 ns max          held at 1           held at 1
apb_rst_n                   delay, no hold      (inactive)          (inactive)
==========================  ==================  ==================  ==================

The clock ports are driven by BUFx4_ASAP7_75t_R and every other input by
BUFx2_ASAP7_75t_R in every mode. ``pix_overflow`` is loaded with 3 fF in
func and capture, and every other output with 5 fF. In shift every output
carries the tester's 5 fF. scan_out is not timed in capture, because the
tester strobes it only in shift.

In func each reset reaches the asynchronous clear of its own domain's
synchronizer, and ``core_rst_n`` and ``pix_rst_n`` also those of their copies
in the domains that share a crossing with them. The synchronizers retime the
release, so removal at their pins is not checked. Each path is bounded at
1.0 ns, but the skew between two paths of one reset is not, and the
crossings are built so that their outcome does not depend on it
(specification, section 3.1). In shift and
capture ``test_mode`` takes the reset ports past the synchronizers to the
synchronous reset of every register. The tester holds the three resets
inactive from the first shift to the last capture (section 9.3), and the
shift and capture constraints hold them at 1 by case analysis.

The crossings between domains are bounded at 1.0 ns without clock latency
and have no hold check. In func these are pix to core and back and apb to
core and back. In capture they are pix to core and back and the APB domain,
on scan_clk, to core and back. Shift has no crossing, since every domain
runs on scan_clk.

9. Test
=======

9.1 Scan ports
--------------

Every functional flop except those of the clock controllers and the reset
synchronizers is a scan flop. The test ports are listed below.

==========  ===  =====  =====  ======  ========================================
Port        Dir  Width  Edge   Layer   Function
==========  ===  =====  =====  ======  ========================================
scan_clk    in   1      N      M5      tester clock, 10 ns
test_mode   in   1      N      M5      1 in shift and capture
scan_en     in   1      N      M5      1 in shift, 0 in capture
scan_in     in   28     W      M4      chain inputs
scan_out    out  28     E      M4      chain outputs, the AND of test_mode and
                                       the chain's last flop, 0 in func
==========  ===  =====  =====  ======  ========================================

9.2 Chains
----------

The 28 chains hold 6,256 flops, one clock domain to a chain, and run from
``scan_in[i]`` to ``scan_out[i]``. A scan flop has only an inverted output,
so every flop inverts. ``scan_out`` repeats ``scan_in`` after the chain's
length in shift cycles, inverted where that length is odd. The chains of
the release 1.3 layout are listed below by domain.

=======================  ========  ======  =========  ============
Chains                   Domain    Flops   Inverted   Flops in all
=======================  ========  ======  =========  ============
0                        APB       96      no         96
1, 3, 6, 9, 12, 15, 18,  core      231     yes        2,079
21, 24
2, 4, 5, 7, 8, 10, 11,   core      232     no         3,944
13, 14, 16, 17, 19, 20,
22, 23, 25, 26
27                       pix       137     yes        137
=======================  ========  ======  =========  ============

The longest chain sets a load at 232 shift cycles, 2.32 us at the 10 ns
period of scan_clk. The chains are those of run rel18.

The chains are stitched by place after global placement and ordered again
once the clock tree is built: within a chain, the flops on one clock net
(leaf buffer or clock gate) follow each other, latest clock first, which
keeps the chain steps' hold within the tree's common path (specification,
section 15.5). The order of each chain is the routed netlist's, from
``scan_in[i]`` through the SI pins to ``scan_out[i]``; a test program takes
it from the netlist and not from the RTL, which has no chain.

Every macro and register clock gate has ``scan_en`` as its test enable, so
in shift each gate is open and every flop behind a gate shifts on
``scan_clk``. In capture the gates follow their functional enables, as
loaded by the last shift, so the capture pulses test the gates' enable
logic. The clock controllers' own gates keep their test enable tied low.

From release 1.3 the flop of STATUS.ABORTED is an ordinary scan flop
(``u_regs_core.aborted_flag_q_reg``, on chain 2), which scan controls and
observes like every other core register. In release 1.2 it was a spare
flop on no chain.

9.3 Capture protocol
--------------------

A capture is launched and captured on core_clk and pix_clk by their
controllers (``u_occ_core``, ``u_occ_pix``). Each controller passes
``scan_en`` through a two-stage synchronizer (``fsc_sync``) clocked by its
own functional clock, and an edge register behind it detects the fall. The
fall loads a two-bit counter with 2, which counts down to 0, and the gate is
open while the counter is not 0. The gate latches its enable while the
clock is low, so exactly the next two rising edges pass. The sequence is:

#. ``core_rst_n``, ``pix_rst_n`` and ``apb_rst_n`` are held high from the
   first shift to the last capture.
#. After the last shift edge scan_clk is stopped low, and it gives no rising
   edge until shift resumes. The APB domain runs on scan_clk in capture, so
   any scan_clk edge there would change its state.
#. scan_en falls while scan_clk is low. core_clk and pix_clk keep running.
#. Each controller synchronizes the fall and loads its counter, which takes
   three edges of its own clock.
#. Each controller passes its launch pulse at the fourth edge and its capture
   pulse at the fifth, one period apart. Its gate is closed from the sixth
   edge on.
#. scan_en rises while scan_clk is low, once both controllers have passed
   their pulses.
#. scan_clk restarts for the next shift, at least one scan_clk period after
   scan_en has risen.

The numbers are given below. Edges are counted from the first rising edge
of the domain's clock at which the synchronizer's first stage takes
``scan_en`` low, and times from the fall of ``scan_en`` at the controller.
If that fall meets the first stage inside its setup and hold window, the
stage may resolve one edge late, and every later time moves by one period.
The last row includes that period.

==========================================  ===============  ===============
Quantity                                    u_occ_core       u_occ_pix
==========================================  ===============  ===============
Clock                                       core_clk, 1 ns   pix_clk, 2 ns
Synchronizer depth of scan_en               2 cycles         2 cycles
Edge that loads the counter                 3rd              3rd
Launch pulse                                4th edge,        4th edge,
                                            3 to 4 ns        6 to 8 ns
Capture pulse                               5th edge,        5th edge,
                                            4 to 5 ns        8 to 10 ns
Spacing of the two pulses                   1 ns             2 ns
Gate closed and clock low by                5.5 ns           11 ns
scan_en held low at least                   6.5 ns           13 ns
==========================================  ===============  ===============

The pix controller sets the bound, so scan_en must stay low for at least 13 ns, two
periods of scan_clk on the tester's grid. Between captures scan_en must be
high for at least two cycles of each controller's clock (4 ns for pix_clk),
so that its edge register sees the next fall. Any shift of one scan_clk
cycle or more covers that.

scan_en also reaches the SE pin of every scan flop, which must settle before
the launch pulse. No mode times this path, so the block's own check
(``make own-checks``, scan enable) times it without constraints at SS, TT
and FF with 5% derates, against three periods of each domain's clock less
100 ps. In run c3 the fall reached the latest core SE pin
(``u_allocator.bank_wdata_east[19]_reg``) in 2,594.6 ps at SS, against
2,900 ps, and the latest pix SE pin in 288.5 ps, against 5,900 ps. The
core_clk launch pulse comes at least 3 ns after the fall reaches its
controller. When scan_en rises, the first
shift edge must likewise come after it has reached every SE pin, which the
wait of one scan_clk period in step 7 covers.

Each mux switches while both of its inputs are low. The controllers' gates
are closed in shift and behind the capture pulses, and scan_clk is low at
every change of scan_en, so the core and pix domains see no extra edge. The
APB domain runs on scan_clk in capture, so with scan_clk held low it takes
no capture edge and keeps its shifted values, from which the core domain
captures across the crossing.

9.4 Entering and leaving test mode
----------------------------------

The synchronizers and counters are cleared while ``test_mode`` is 0, so the
first capture after entering test mode needs a shift before it. The APB mux
switches on ``test_mode`` alone, so ``test_mode`` must change while both
apb_clk and scan_clk are low. The stitched chains hold no functional state
across shift, so func resumes after all three resets.

10. Figures on the typical-only SRAM models
===========================================

The eight frame banks (fakeram7_256x256) and two strip buffers
(fakeregfile_128x64) have only a typical timing view, at 0.7 V and 25 C.
The same tables are read at SS, TT and FF, with a derate of 10% early and
late on the macros against 5% on every other cell. Every figure below rests
on these views and is an estimate.

The figures are listed below with their source.

==============================  ===========================  =========================
Figure                          Value                        Source
==============================  ===========================  =========================
Read, clock to data out         218 ps at every slew and     macro Liberty
                                load, 196 to 240 ps derated
Setup and hold at every macro   50 ps each                   macro Liberty
input
Minimum clock period            0.157 ns, slack 0.843 ns     macro Liberty, sign-off
                                at SS, TT and FF alike       run c3
Worst setup at TT and FF        +124.6 ps and +158.6 ps      sign-off run rel18
Macro clock pins against the    5.6 ps behind at SS (297.6   clock-tree check, rel18
register mean, core_clk         against 292.0 ps)
core_clk skew at SS             65.9 ps, between the         clock-tree check, rel18
                                allocator's count of
                                aborted frames behind its
                                clock gate and a ring
                                register of the packer
Macro power at SS               30.4 mW of 42.8 mW, with     sign-off run rel18
                                22.0 mW of it added by
                                the specification
Supply current and static drop  68 mA, 1.00% VDD and         sign-off run rel18
                                1.06% VSS
==============================  ===========================  =========================

The macro power is the specification's addition of 2.5 mW for each frame
bank and 1.0 mW for each strip buffer, 22.0 mW in all, and 8.4 mW from the
typical Liberty's internal energy and leakage on rel18, whose macros are
clocked only on their accesses (31.0 mW on c3). The supply current and the drop
follow from that power, so they are estimates too. No arc of the block's
own Liberty passes a macro, because every port that switches is registered
next to its pins (interface, section 1).

11. Measured results
====================

The two results that the requirements ask to be measured are given below,
from the own checks of run c3 (``make signoff`` at commit cfd6f02).

==============================  ===============================================
Result                          Run c3
==============================  ===============================================
Capture pulses                  96 controller captures in the netlist
                                simulation (seeds 11, 23, 37), two functional
                                pulses in each and none in shift, with
                                scan_clk stopped low through every capture
                                and the APB domain's 108 registers held
                                through all 48 captures
Pulse-gate timing, every mode   setup and hold met in shift and capture at SS,
                                TT and FF, worst hold 103.7 ps (pix, FF);
                                in func the enable is held at 1 by case
                                analysis and the gates stay open
Capture insertion against func  equal at every corner: core_clk 322.1, 253.4
                                and 217.2 ps, pix_clk 153.9, 120.1 and
                                103.0 ps at SS, TT and FF
==============================  ===============================================

On run rel18 (release 1.3's release invocation, not signed off) the same
checks gave 96 controller captures with two functional pulses in each and
none in shift, scan_clk stopped low through every capture and the APB
domain's 102 registers held through all 48 captures; the pulse gates'
setup and hold met in shift and capture at SS, TT and FF; and capture
insertion equal to func at every corner, core_clk 333.8, 260.8 and 225.5
ps and pix_clk 165.2, 127.8 and 108.4 ps at SS, TT and FF.

12. Spare cells
===============

The block holds 36 groups of spare gates and 18 spare flops for metal-only
changes after tape-out (specification, section 15.7). All are LVT cells of
the smallest drive, named ``spare_UNIT_GROUP_KIND``, and every input of a
spare gate is tied low by a TIELOx1 of its own, named after the gate with
``_tie``. The gates and their ties are dont_touch. A flop's clock comes from
the core clock tree and its data from its own tie, so a flop that is put to
use runs on core_clk. None of them is on a scan chain. The kinds are listed
below.

============  ======  ===========================================
Kind          Count   Cell
============  ======  ===========================================
Inverter      36      INVx1_ASAP7_75t_L
NAND2         36      NAND2x1_ASAP7_75t_L
NOR2          36      NOR2x1_ASAP7_75t_L
AND2          36      AND2x2_ASAP7_75t_L
OR3           36      OR3x1_ASAP7_75t_L
AO21          36      AO21x1_ASAP7_75t_L
OA21          36      OA21x2_ASAP7_75t_L
OA211         36      OA211x2_ASAP7_75t_L
Flop          18      DFFHQNx1_ASAP7_75t_L, in every second group
Tie-low       306     TIELOx1_ASAP7_75t_L, one for each spare
============  ======  ===========================================

The groups follow the density of each unit's standard cells, so most lie in
the packer and the allocator. Their regions in the final layout are given
below, as the floorplan check reports them (``make check-floorplan``). The
unit ``top`` stands for the areas that hold no unit's registers, such as the
port buffers and the bank channels.

==============  ======  ==============  ==============
Unit            Groups  x (um)          y (um)
==============  ======  ==============  ==============
u_packer        11      113 to 188      86 to 113
u_allocator     8       111 to 243      43 to 111
g_lane[0]       5       94 to 116       113 to 138
u_strip_reader  3       138 to 166      134 to 137
g_lane[2]       3       184 to 188      117 to 139
top             3       43 to 244       13 to 64
u_rate_ctrl     1       94 to 97        87 to 88
u_readout       1       140 to 142      12 to 13
g_lane[3]       1       115 to 117      156
==============  ======  ==============  ==============

The coordinates are those of the spare cells' origins in the final layout
of run rel18. The flops lie in the even-numbered groups.

13. Release 1.2
===============

Release 1.2 changes the metal of release 1.1 and nothing else. The die
sees the same outline, pins, pin order, supplies and clock ports, and the
abstract and pin table of 1.2 equal those of 1.1. ID reads 0x4653_4302, and
STATUS bit 5 is the sticky abort flag ABORTED (interface document, section
4.2). The timing models, netlist, SPEF and GDS of 1.2 replace those of 1.1.

The change uses eight spare cells, listed below with their places and the
distance to the cells that their outputs drive.

============================  ============  ============  ================  =========================
Spare                         Cell          Role          Centre (um)       Drives (distance)
============================  ============  ============  ================  =========================
spare_u_allocator_00_dffhqn   DFFHQNx1      flag          114.48, 41.45     INV, OR3 (3.3, 2.1 um)
spare_u_allocator_00_oa211    OA211x2       clear         113.72, 41.72     OR3 (1.1 um)
spare_u_allocator_00_or3      OR3x1         hold          112.64, 41.72     NAND2 (1.5 um)
spare_u_allocator_00_nand2    NAND2x1       set or hold   111.40, 41.45     AND2 (1.2 um)
spare_u_allocator_00_and2     AND2x2        reset         112.32, 41.72     flag D (2.4 um)
spare_u_allocator_00_inv      INVx1         flag out      111.48, 41.17     AO21 (1.8 um)
spare_u_allocator_00_ao21     AO21x1        STATUS read   112.97, 41.45     ``ack_rdata[5]`` (43.4 um)
spare_u_regs_apb_34_or3       OR3x1         ID bit 1      112.59, 6.62      ``apb_prdata[1]`` (10.1 um)
============================  ============  ============  ================  =========================

The other 280 gates and 17 flops remain spare. The flop of the flag is on
no scan chain (section 9.2).

The figures of this note hold for 1.2 as measured by run e1 (``make
signoff-eco1`` at commit 3568c05 on the 1.1 database): the clock ports'
insertion and skew, the capture pulses, the pulse gates, scan_en's fall
into capture, the supplies and the IR drop are those of c3, and setup and
hold keep +47.7 and +8.2 ps at the same endpoints. The new paths through
the spares keep at least 351 ps of setup slack and 24 ps of hold slack in
every mode at SS and FF (run record of release 1.2, section 5).
