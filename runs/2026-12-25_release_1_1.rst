..
   ============================================================================
   2026-12-25_release_1_1.rst : release 1.1, margins, spares and views
   ============================================================================

======================================
Run record: release 1.1
======================================

1. What was run
===============

Release 1.1 was built by one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` in a fresh clone of commit cfd6f02 with an empty
build folder under ``/var/cache`` (run ``c3``). The flow inputs of
cfd6f02 are those of the release. The release run ``rel2`` is the sign-off
command with ``--release`` on c3's database in the project checkout, where
the locked limits are compared. It ended in ``SIGNOFF PASS strahan_fsc:
29 passed``, with the lock compared and the record matching c3's in 20 of
20 items.

One trial, ``b3``, ran the flow of commit a5694b2 from global placement to
detailed routing on a build of its own, to judge the clock target, the spare
cells and the hold margin at global route. Its spare flops had no clock and
every spare tie cell shared its name with its net. The floorplan check and
the sign-off ``structure`` check on a copy found these, and both were fixed
before c3. Its
routed database was lost: the route script was edited while the run read
it, the report step after detailed routing stopped on a shifted line, and
make deleted the stage's output. Its global-route figures stand.

A first start of c3 at commit a5694b2 was stopped in the clock-tree stage,
once b3 showed the loss of hold margin to legalization (section 3).

2. Skew at its cause
====================

In c2 the macro branches were targeted at most 50 ps before the latest
register as measured before they were hung. Hanging them loads the tree,
and the latest register moved from 328.4 to 337.9 ps. Once routed, the
macro branches also came out 12 ps earlier against the registers than the
tree estimated (bank 6 from 277.0 to 253.6 ps, the latest register from
337.9 to 326.7 ps), which left 73.1 ps of skew.

The target now adds both shifts (10 ps of loading, 12 ps of routed lead) to
the latest register before the bound is taken. The tree stage of c3 then
placed the macros' clock pins at 289.4 to 329.7 ps, among the registers
(294.4 to 329.8 ps), against 277.3 to 295.8 ps in c2.

The macros' clocks arriving later costs the read paths from the frame banks
some setup slack. In c2 the worst read path (``u_frame_bank_2`` to
``u_readout.word_q[158]``) had 125.0 ps at SS on the final database, and
the banks move by up to 44 ps, so these paths were not expected to bind.
The global-route estimate of these paths reads about 170 ps worse than the
extracted result, as it did in c2 (-45.1 ps against +125.0 ps).

3. Hold at its cause
====================

c2 repaired hold to 12 ps against the global routes, and the strip
buffers' write inputs came out at +6.0 ps at FF in sign-off, a loss of
6 ps to detailed routing and extraction. The margin at global route is
now 20 ps, which leaves 10 ps with 4 ps to spare, and the ECO repairs to
10 ps, the aim at sign-off.

At 20 ps the first pass found 5,444 endpoints in b3 (735 at 12 ps in c2) and
inserted 5,145 buffers (+1.3% cell area). Legalizing them moved their
neighbours, and b3 read 16.0 ps of hold after it. The route stage now
repairs hold a second time on the legal placement. In c3 the first pass
inserted 5,030 buffers for 5,201 endpoints, and the second 13 buffers for
13 endpoints whose worst was 13.98 ps, after which every clock read 20.0 ps
or more at global route.

======================  ==============  ==============  ==============
At global route, FF     c2              b3              c3
======================  ==============  ==============  ==============
Hold margin             12 ps           20 ps           20 ps, twice
Endpoints repaired      735             5,444           5,201 and 13
Hold buffers added      794             5,145           5,030 and 13
Hold after repair       11.9 ps         16.0 ps         20.0 ps
Setup estimate (SS)     -45.1 ps        -70.6 ps        -68.2 ps
======================  ==============  ==============  ==============

4. Results of c3
================

c3 took 4 h 35 min (15:29 to 20:04) on eight threads, beside the
trial b3 for its first hour. The sign-off command ended in ``SIGNOFF PASS
strahan_fsc: 27 passed``, every own check passed and the views were
written. The ECO found one slew miss and five hold endpoints under its
10 ps margin on the extracted routes, added six cells and routed the block
again on its kept guides (about 65 minutes, 0 violations).

The table compares c3 with c2, the run of release 1.0. Slack is the
sign-off command's over three modes and three corners; skew and insertion
are the own clock-tree check at SS.

=======================  ==============  ==============  =============
Figure                   c2 (1.0)        c3 (1.1)        Aim
=======================  ==============  ==============  =============
Setup (SS)               +25.1 ps        +47.7 ps        no worse
Hold (FF)                +6.0 ps         +8.2 ps         +10 ps
core_clk skew            73.1 ps         52.5 ps         70 ps
core_clk insertion       326.7 ps        322.1 ps        350 ps
pix_clk skew             16.6 ps         16.2 ps         80 ps
Worst data slew (SS)     0.298 ns        0.278 ns        0.32 ns
Clock slew (TT)          36.6 ps         33.0 ps         60 ps
Cells placed             40,668          45,907          none
Utilization              54.6%           55.3%           none
SLVT share               26.2%           23.2%           35%
Power (SS, workload)     68.4 mW         68.5 mW         none
IR drop, VDD / VSS       1.13% / 1.20%   1.13% / 1.20%   3%
=======================  ==============  ==============  =============

Skew met its aim with 17.5 ps to spare: the earliest core_clk pin at SS is
now a frame bank at 269.6 ps, against 253.6 ps in c2, and the latest a
frame bank at 322.1 ps. Setup gained 22.6 ps on the same packer paths as
in c2 (launch ``u_packer.place3_q[0]``, 160 ps clock to output, capture
clock 45 ps early against launch in both runs); where the gain comes from
along these paths was not traced.

Hold is short of its aim by 1.8 ps. The worst endpoint is no longer a
strip buffer but the pixel port: ``pix_data[9]`` to
``u_pixel_in.buf_wdata0[9]`` at FF in func and capture, +8.2 ps, with one
hold buffer. The flow's own timing of the ECO's result read +10.2 ps for
pix_clk at FF, so the 2 ps lie between the flow's constraints and the
mode constraints at a port (not traced further), where the input budget counts from the mean
clock arrival. The strip buffers' write inputs read +11.1 ps (shift, FF).
In c3 these endpoints lost 13 ps between the global routes and the
extracted routes (``u_strip_buffer_1`` ``wdata_in[22]`` read 20 ps at
global route and 6.7 ps before the ECO, with no hold buffer on the path),
twice the loss measured in c2, so the global-route estimate of the short
flop-to-macro nets is not a safe base for hold. What would be tried next is
an ECO hold margin of 12 ps with the port paths timed by the mode
constraints in the ECO, which needs another full run; the figure stays
listed with its cause. This was one attempt at the hold aim, not three.

5. Worst paths
==============

``make worst-paths`` lists the five worst setup and hold endpoints of each
mode at SS and FF on c3's final database, with the same figures as the
sign-off command. Capture gives the same paths as func at both corners, and
is left out below. Skew is the capture clock's arrival less the launch
clock's, clock to output is that of the launching register or macro, and
the limit is the stage that weighs most on the path (ps).

==========  =====  ======  =========================================  ==========================================  =========================================
Mode, cnr   Check  Slack   Start point                                End point                                   Limit
==========  =====  ======  =========================================  ==========================================  =========================================
func SS     setup  47.7    u_packer.place3_q[0]_reg/QN                u_packer.ring_q[46]_reg/D                   launch register, 160.1 clock to output
func SS     setup  50.1    u_packer.place3_q[0]_reg/QN                u_packer.ring_q[250]_reg/D                  same, capture 45.3 early
func SS     setup  50.5    u_packer.place3_q[0]_reg/QN                u_packer.wr_data[209]_reg/D                 same
func SS     setup  52.2    u_packer.place3_q[0]_reg/QN                u_packer.ring_q[209]_reg/D                  same
func SS     setup  52.2    u_packer.place3_q[0]_reg/QN                u_packer.wr_data[5]_reg/D                   same, capture 48.6 early
func SS     hold   29.1    pix_data[9]                                u_pixel_in.buf_wdata0[9]_reg/D              port input, one hold buffer
func SS     hold   29.8    pix_data[12]                               u_pixel_in.buf_wdata0[12]_reg/D             port input, one hold buffer
func SS     hold   43.1    u_readout.rd_data[58]_reg/QN               u_readout.word_q[53]_reg/SI                 scan path, capture 45.6 late
func SS     hold   43.6    u_readout.rd_data[62]_reg/QN               u_readout.skid_data_q[59]_reg/SI            scan path, capture 44.0 late
func SS     hold   45.2    u_allocator.bank_wdata_east[211]_reg/QN    u_packer.ring_q[466]_reg/SI                 scan path, capture 44.2 late
func FF     setup  198.8   u_frame_bank_2.u_mem/rd_out[152]           u_readout.word_q[152]_reg/D                 read-data net, 425.8 to the bank mux
func FF     setup  223.5   u_frame_bank_7.u_mem/rd_out[150]           u_readout.word_q[150]_reg/D                 read-data net, 399.6
func FF     setup  230.0   u_frame_bank_3.u_mem/rd_out[168]           u_readout.word_q[168]_reg/D                 read-data net, 395.9
func FF     setup  243.8   u_frame_bank_2.u_mem/rd_out[148]           u_readout.word_q[148]_reg/D                 read-data net, 381.8
func FF     setup  253.9   u_frame_bank_7.u_mem/rd_out[194]           u_readout.word_q[194]_reg/D                 read-data net, 372.5
func FF     hold   8.2     pix_data[9]                                u_pixel_in.buf_wdata0[9]_reg/D              port input, one hold buffer
func FF     hold   8.7     pix_data[12]                               u_pixel_in.buf_wdata0[12]_reg/D             port input, one hold buffer
func FF     hold   10.3    pix_data[3]                                u_pixel_in.buf_wdata0[3]_reg/D              port input, two hold buffers
func FF     hold   11.1    u_pixel_in.buf_wdata1[39]_reg/QN           u_strip_buffer_1.u_mem/wdata_in[39]         macro hold 50.0, no hold buffer
func FF     hold   11.2    u_allocator.bank_wdata_east[64]_reg/QN     u_frame_bank_4.u_mem/wd_in[64]              macro hold 50.0, one hold buffer
shift SS    setup  536.9   u_occ_core.pulse_count_q[1]_reg/QN         u_occ_core.u_gate.u_icg/ENA                 gate clock 295.4 early (pulse gate)
shift SS    setup  800.2   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.pulse_count_q[0]_reg/D           controller register
shift SS    setup  813.9   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.pulse_count_q[1]_reg/D           controller register
shift SS    setup  851.6   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.scan_en_last_q_reg/D             controller register
shift SS    setup  874.8   u_occ_core.u_scan_en_sync.stage1_q_reg/QN  u_occ_core.u_scan_en_sync.q_reg/D           synchronizer stage
shift SS    hold   34.5    scan_in[25]                                u_strip_reader.row_half_q[4][33]_reg/SI     port input, register hold 9.1
shift SS    hold   39.6    scan_in[23]                                u_strip_reader.lane_ctl[15]_reg/SI          port input
shift SS    hold   41.6    scan_in[13]                                u_packer.header1_q[6]_reg/SI                port input
shift SS    hold   43.1    u_readout.rd_data[58]_reg/QN               u_readout.word_q[53]_reg/SI                 scan path, capture 42.4 late
shift SS    hold   43.6    u_readout.rd_data[62]_reg/QN               u_readout.skid_data_q[59]_reg/SI            scan path, capture 40.8 late
shift FF    setup  719.2   u_occ_core.pulse_count_q[0]_reg/QN         u_occ_core.u_gate.u_icg/ENA                 gate clock 177.3 early (pulse gate)
shift FF    setup  880.7   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.pulse_count_q[0]_reg/D           controller register
shift FF    setup  887.9   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.pulse_count_q[1]_reg/D           controller register
shift FF    setup  912.1   u_occ_core.u_scan_en_sync.q_reg/QN         u_occ_core.scan_en_last_q_reg/D             controller register
shift FF    setup  920.3   u_occ_core.u_scan_en_sync.stage1_q_reg/QN  u_occ_core.u_scan_en_sync.q_reg/D           synchronizer stage
shift FF    hold   11.1    u_pixel_in.buf_wdata1[39]_reg/QN           u_strip_buffer_1.u_mem/wdata_in[39]         macro hold 50.0, no hold buffer
shift FF    hold   11.2    u_allocator.bank_wdata_east[64]_reg/QN     u_frame_bank_4.u_mem/wd_in[64]              macro hold 50.0, one hold buffer
shift FF    hold   11.3    u_pixel_in.buf_wdata1[3]_reg/QN            u_strip_buffer_1.u_mem/wdata_in[3]          macro hold 50.0, no hold buffer
shift FF    hold   11.8    u_pixel_in.buf_wdata1[25]_reg/QN           u_strip_buffer_1.u_mem/wdata_in[25]         macro hold 50.0, no hold buffer
shift FF    hold   11.9    u_pixel_in.buf_wdata1[0]_reg/QN            u_strip_buffer_1.u_mem/wdata_in[0]          macro hold 50.0, no hold buffer
==========  =====  ======  =========================================  ==========================================  =========================================

For the worst setup, the launching flop ``u_packer.place3_q[0]`` is an
SDFHx1 whose output drives 13 loads, and scan flops are barred from
resizing in the flow, so the next step would be to size that one instance
up, or split its load, by an ECO. For the worst hold, the next step would be
to repair hold in the ECO against the mode constraints rather than the
flow's, since the pixel port's input budget counts from the mean clock
arrival there, and the flow read pix_clk hold at FF 2 ps better.

6. What the sign-off run leaves out
===================================

6.1 DRC
-------

The ASAP7 deck is run on a sample of the die: 116 of its 580 windows of
about 10 um, a fifth, drawn by the sign-off command (``--seed`` draws
others). The other 464 windows were not checked. The command writes the
markers it keeps to ``drc/violations.txt``, 48,411 in c3, all in 16 rules
that the kit's stock cells and blocks also break, and judges none of them.
The deck's own reports of the 116 windows (``drc/window*.lyrdb``) hold more,
as ``scripts/drc_markers.py`` counts them below: 61,144 markers, 55,355 of
them distinct once the overlaps of neighbouring windows are merged, in 28
rules. The 12 rules that the command's list leaves out hold 862 markers of
the deck's reports. A reading of c2's markers placed most of those that the
list leaves out in the overlaps of neighbouring windows or within about
1 um of the black-box macros, and about 280 fitted neither. The command does
not state how it filters them, and c3's markers were not read that way.

==================  ========  ========  ==========  ========================================
Rule                Markers   Distinct  Kept by     Description (deck)
                                        sign-off
==================  ========  ========  ==========  ========================================
V4.M5.AUX.2         18,618    17,156    15,200      V4 as wide as M5 across the M5 length
V6.M7.AUX.2         13,080    11,993    10,879      V6 as wide as M7 across the M7 length
V2.M3.AUX.2         8,118     7,410     6,698       V2 as wide as M3 across the M3 length
V5.M6.AUX.2         5,769     5,140     4,516       V5 as wide as M6 across the M6 length
M1.S.2              5,189     4,450     4,070       M1 spacing, one edge over 36 nm: 25 nm
LIG.S.4-5           4,650     4,003     3,635       LIG spacing, both edges to 24 nm: 31 nm
M4.S.5              1,276     1,100     976         M4 parallel run on adjacent tracks: 44 nm
LIG.LISD.S.7        1,182     1,116     1,048       LISD to LIG corner spacing: 15 nm
V1.S.4              908       776       718         V1 corner spacing with M2 end-cap: 27 nm
M4.S.3              706       678       16          M4 tip to tip, adjacent tracks: 40 nm
V0.S.1              500       461       438         V0 spacing on parallel M1 tracks: 27 nm
M4.S.2              396       382       0           M4 horizontal spacing: 40 nm
GCUT.AUX.1          216       204       0           GCUT without GATE
M1.S.6              141       118       111         M1 corner spacing: 20 nm
GATE.S.1            122       122       0           exact GATE pitch: 54 nm
M4.W.5              66        58        0           M4 horizontal width: 44 nm
GATE.ACTIVE.S.4     65        55        50          ACTIVE to GATE spacing: 9 nm
M5.S.5              58        56        42          M5 parallel run on adjacent tracks: 44 nm
V1.M2.EN.2          18        18        0           V1 enclosure by M2 on one side: 5 nm
M4.S.4              17        12        12          M4 tip to tip: 40 nm
M3.A.1              13        13        0           M3 area: 504 nm2
M3.W.1              10        10        0           M3 width: 18 nm
M2.A.1              9         9         0           M2 area: 504 nm2
M5.W.5              8         6         0           M5 vertical width: 44 nm
LIG.SDT.S.8         5         5         2           LIG to SDT spacing: 14 nm
M1.A.1              2         2         0           M1 area: 504 nm2
M2.S.2              1         1         0           M2 spacing, one edge over 36 nm: 25 nm
M2.S.6              1         1         0           M2 corner spacing: 20 nm
Total               61,144    55,355    48,411
==================  ========  ========  ==========  ========================================

The router and the sign-off command's own checks of the GDS against the
database (wires, vias, pins and cells) found nothing, over the whole die.

6.2 LVS
-------

The kit has no LVS deck. The sign-off command traced the GDS's metal and
vias to the cells' pins, checked wells, labels, shorts and opens (0 of
47,947 nets open, no short), and extracted no device. The ten macros have no
layout and were taken as black boxes by their LEF pins, in LVS as in DRC.

6.3 RTL against the netlist
---------------------------

The comparison of the final netlist with the RTL proved 21,130 of its
21,136 compare points. The other six are the next states of
``u_regs_apb.req_addr[11:6]``, which rest on 64 random runs of 20,000
cycles with no difference, as the check's note says. These registers take
the APB address only when a request is sent, and a request is sent only for
an address in the core's register range (``REG_CTRL`` to ``REG_FRAMES``,
0x010 to 0x02C), where bits 11:6 are zero. They are therefore zero in every
state reachable after the first request, a fact that the check, which
compares next states from any matching start, has no means of taking in.
The check's output does not say more about why these six were left
undecided, and the final netlist still holds the six flops with the
address bits as data behind the request's clock gate. A Yosys induction
on the RTL proved bits 11:6 zero after one step from a zero start, and
failed for bits 5:2, as expected. The comparison cannot be completed
without a change of the frozen RTL (registering only bits 5:2), so the cause
is stated here and the six points stay on random cycles. The synthesized
and final netlists agree on all their 6,172 registers (``equiv``).

7. New checks seen to fail
==========================

Each check added for release 1.1 was run once on a bad input and failed,
as listed below.

====================================  ===========================================  ==============================================
Check                                 Bad input                                    Result
====================================  ===========================================  ==============================================
Floorplan check, spare cells          b3's placed database, whose spare flops      ``1 floorplan checks missed``, each flop
                                      had no clock                                 ``.../CLK driven from {}``
Floorplan check, spare cells          a test copy whose flop clocks were traced    18 faults ``CLK on {core_clk_g}``, the check
                                      by net name                                  then traced through the buffers instead
``make views``, plain SDC             a written func SDC with one APB output       35 ``VIEWS FAIL`` lines, for example
                                      budget moved by 10 ps                        ``apb_prdata[8] max slack 4976.60 ps against
                                                                                   4986.60 ps``
``make views``, plain SDC             one reference pin for every corner in        ``VIEWS FAIL`` at SS and FF, 1.7 ps apart
                                      shift (before the files per corner)
``make views-top``                    the unadjusted models                        718 ``TOP FAIL`` lines, for example
                                                                                   ``rd_ready SS hold: model 102.00 ps, flat
                                                                                   57.09 ps, better by 44.91 ps``
Capture simulation                    one APB register clocked from core_clk's     ``CAPTURE FAIL`` in 7, 7 and 5 of 16
                                      tree                                         captures of the three seeds
Capture simulation                    scan_clk left running                        46 APB registers changed in the first
                                                                                   capture
``make worst-paths``                  a missing stage                              ``WORST FAIL`` for all six sessions
``scripts/drc_markers.py``            an empty folder, a truncated report          ``DRC FAIL: no .lyrdb report``,
                                                                                   ``DRC FAIL: ... no element found``
====================================  ===========================================  ==============================================

On c3's final database the floorplan check counts 288 spare gates and 18
spare flops, finds every spare input on a dont_touch tie cell and every
spare flop's clock on the core controller's tree, and passes.

8. Not done
===========

* Hold stays 1.8 ps short of its 10 ps aim after one attempt (section 4).
* The ECO still reroutes the whole block after any change; in c3 it did so
  for six cells, about 65 minutes.
* The DRC markers that the sign-off command leaves out of its list were not
  located on c3.
* b3's routed result was lost (section 1), so the loss of hold between the
  global and the extracted routes was measured on c3 alone.
