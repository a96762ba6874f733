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
the locked limits are compared.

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
