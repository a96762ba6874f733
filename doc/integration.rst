..
   ============================================================================
   integration.rst : strahan_fsc supplies, die grid and clock ports
   ============================================================================

=======================
strahan_fsc integration
=======================

strahan_fsc is delivered as one hard block of 285.66 x 191.70 um in ASAP7,
with its origin at the lower left corner of its outline. It draws its supply
from the die's power grid on M8 and M9 through the M7 straps that form its
supply pins, and uses no metal above M7. Every coordinate in this note is
given in the block's own frame, with the block placed in orientation N.

1. Supplies
===========

The block has one supply and one ground, both on for the whole of
operation. The supply figures are listed below. The power is that of the
sign-off workload at the slow corner on the ECO's final views (7_eco,
flow of commit a158c45), and the drop limit is the specification's.

==========  ===========  ==================  ==========  ===================
Net         Use          Voltage at SS       Current     Static drop limit
==========  ===========  ==================  ==========  ===================
VDD         power        0.63 V              108 mA      3% (18.9 mV)
VSS         ground       0 V                 108 mA      3% (18.9 mV)
==========  ===========  ==================  ==========  ===================

The block dissipates 68.3 mW in that workload, of which 53.0 mW is in the
ten SRAM macros. Averaged over the outline this is 1.25 W/mm2
(1.98 uA/um2). The drop limit applies to the block's own grid, fed at the
crossings of section 4. The drop in the die grid, its vias to the block and
the bumps lies outside the block and must be budgeted by the die.

2. Block power grid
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

3. Supply pins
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

4. Die grid over the block
==========================

4.1 M8 straps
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

4.2 Choice of pitch and width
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

4.3 Vias at the crossings
-------------------------

Each crossing of an M8 strap with an M7 strap of its net overlaps
0.544 x 1.6 um and carries a V7 array. V7 cuts are 0.032 um with 0.046 um of
space, so the array must be drawn at a cut pitch of at least 0.078 um in
both directions. Crossings of opposite nets carry no via.

The block's static drop is judged with the supply fed at the centre of
every crossing, 234 points for each net. The die grid and these vias are not
part of the block's layout, so they add nothing to that figure.

5. Clock ports
==============

The block has four clock inputs on M5 at its north edge. core_clk and
pix_clk each pass an on-chip clock controller, and apb_clk a clock mux,
ahead of their trees. The insertion delays below are those of the ECO's
final views built by make (7_eco, extracted, 5% OCV). For core_clk and
pix_clk the latest register or macro clock pin is given, from the block's
clock-tree check, and for every clock the mean arrival at the port
registers, from the sign-off command's port-skew items.

==========  ======  ===============  ==============  ===============  ===============
Port        Period  Pin (x, y) um    Latest, SS/FF   Port registers,  Port registers,
                                                     SS               FF
==========  ======  ===============  ==============  ===============  ===============
core_clk    1.0 ns  141.180, 191.604 323.9 / 219.9   282.4 ps         191.7 ps
pix_clk     2.0 ns  142.284, 191.604 152.6 / 101.6   135.5 ps         88.9 ps
apb_clk     10 ns   143.388, 191.604 not measured    175.7 ps         119.6 ps
scan_clk    10 ns   144.444, 191.604 not measured    262.7 ps (shift) 179.1 ps (shift)
==========  ======  ===============  ==============  ===============  ===============

The specification's budget for insertion delay is 350 ps and for skew 80 ps
in every mode (section 15.3). The die's clock tree must allow for these
figures at each port, and its input budgets are those of the block's
constraints.
