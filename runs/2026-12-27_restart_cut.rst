..
   ============================================================================
   2026-12-27_restart_cut.rst : restart mark of a cut first frame, run rel18
   ============================================================================

==========================================================
Run record: restart mark of a cut first frame, run rel18
==========================================================

1. What was run
===============

A first frame after ``pix_rst_n`` that the next start mark cut short
before its first word was written lost the restart mark, so the frames
after a pending trigger were miscounted. The mark is now held in the
packer, a bench test was added, and the block was laid out again from
synthesis with the flow of main.

=========================  ========  ===============================================
Run                        Commit    What
=========================  ========  ===============================================
model tests, gen_cases     3c355cb   ``pytest tests/test_model.py``, ``gen_cases.py
                                     --check``
``make unit``              3c355cb   the two unit benches of the reset crossings
bench, ``restart_cut``     f23bf68   the new trials alone and inside
                                     ``resets_alone``, on the RTL and on the RTL
                                     of 30f1ff7; the other eleven runs on the RTL
rel18                      3c355cb,  fresh clone, empty build folder, ``make
                           f23bf68   finish THREADS=8`` at 3c355cb, then the clone
                                     pulled to f23bf68 and ``make signoff
                                     THREADS=8 SIGNOFF_ARGS=--record``
=========================  ========  ===============================================

2. Cause and mend
=================

The strip reader sets the restart mark on any ``pix_rst_n`` and clears it
when it takes the next frame's information, so only that frame carries
the mark through the lanes. The allocator read the mark only at a frame's
written first word. Row 0 of a flat frame at QINIT 4 codes 216 bits with
its headers (64 of frame header, 64 of block headers, 88 of codes), so a
frame cut after row 0 is aborted before the packer completes its first
256-bit word, and the mark never reached the allocator. The next frame,
number 1, then stepped by (1 - 4) mod 2^16 = 65,533 from frame 4 and froze
the ring at once, with six frames held.

The packer now holds the mark from the header that brings it until the
next first word is written, and passes it to the allocator with that
word. A frame aborted before its first word thus hands the mark on, and
the first frame written after the reset counts its number plus 1 whatever
frames before it were lost (specification, section 12.3). The mark takes
one flop in the packer, in place of the copy in its frame information,
which nothing reads any more. The reference model holds the mark the same
way, and a new model test of a cut first frame fails on the previous
model. ``gen_cases.py --check`` finds no case file changed, and ``make
unit`` passes (0 of 8,600 and 0 of 5,120 trials failing).

3. Test
=======

``restart_cut`` runs at the end of ``resets_alone`` and alone. From reset
with POST 8 and a trigger on frame 2, it sends frames 0 to 4, then 1, 3
or 8 ``pix_rst_n`` pulses, a new frame 0 of flat 512 cut by frame 1 after
8 or 64 words, and frames 1 to 10. Every trial must freeze at new frame 5
with ``STATUS`` 0x0A21, ``FRAMES`` 0x0001_000A, ``TRIGGER`` 2, and old
frames 0 to 4 and new frames 1 to 5 read out. On the RTL of 30f1ff7 it
fails at the first trial::

   BENCH FAIL 1 pulse, frame 0 cut at 8 words: STATUS 0x00000621, expected 0x00000a21 (restart_cut, 19511.4 ns)

On f23bf68 all six trials pass, ``resets_alone`` passes (1,320 checks,
451 us simulated), and so do ``reset_pulses`` (outcomes 0111122) and the
other eleven runs, each with seed 1. The trials cut at 64 words write two
words and pass on both RTLs, so only the 8-word cut tells them apart.

4. Layout, run rel18
====================

rel18 ran ``make finish THREADS=8`` in a fresh clone of 3c355cb with an
empty build folder, on the fixed outline, pin shapes and pin order of 1.2
and with the flow of main, whose ECO keeps the wiring of the clock nets
that its repairs do not change. The clone was then pulled to f23bf68, whose
only change is the bench's, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran the ECO and sign-off. Synthesis gave 38,275
cells (sign-off counts 38,265, against 38,228 at rel17), so the mark cost
no cells worth counting. The stages read, on the flow's extraction:

=================================  ==============  ==============
Figure                             rel17           rel18
=================================  ==============  ==============
Placed cell area, 3_3_place        5,420.5 um2     5,546.8 um2
Cell area after the clock tree     5,633.8 um2     5,731.2 um2
Setup, global route after repair   +51.3 ps        +81.1 ps
Setup, 6_final                     +21.5 ps        +15.3 ps
Hold, 6_final                      +5.8 ps         +8.3 ps
=================================  ==============  ==============

From a netlist 37 cells larger, rel18's cell area was 126 um2 over
rel17's after placement and 97 um2 over it after the clock tree. The worst setup at 6_final runs
from ``u_packer.place3_q[7]_reg`` to ``u_packer.wr_data[32]_reg``.

The ECO's first pass moved 498 clock-tree leaf buffers and inverters from
SLVT to LVT, moved 6 cells up for hold, and the resizer changed 22 cells
and 47 nets (13 hold buffers). One driver stayed over 310 ps
(``place7794``, 352.4 ps even at BUFx24). The whole-block routing kept the
wiring of 1,162 unchanged clock nets, cleared 43,670 nets, left 0
violations and moved 34,797 nets' wiring. On the new extraction setup read
+62.3 ps and hold +5.1 ps, and ``place7799`` (BUFx10 SLVT, 93 loads) read
335.2 ps, with no lower threshold voltage left. The leakage recovery kept
14,328 swaps and put back 401, ending at setup +29.6 ps.

5. Sign-off
===========

The sign-off command ended in ``SIGNOFF FAIL strahan_fsc (not signed off):
24 passed; failed: clocks, goals; open: electrical``. The clocks check and
two goals failed only on pending rows of rel17 that nothing fails under
any more (clock slew, cells' power and hold), and those rows were removed.
Excerpts:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 351 s
         fail slew/func/FF: 12 pins over; worst _63522_/A 0.3243 ns (at most 0.32), _63633_/A 0.3243 ns (at most 0.32)
   PASS  slack        57 of 57 items passed, 352 s
   FAIL  clocks       27 of 28 items passed, 766 s
         fail pending/*: nothing fails under the pending row strahan_fsc:clocks: remove the row
   PASS  mutants      2 of 2 items passed, 1136 s
   FAIL  goals        6 of 10 items passed, 0 s
         fail cell_area_um2: 5907.6 (at most 5750)
         fail placed_cells: 42878 (at most 42000)

=========================  ==============  ==============
Figure at sign-off         rel17           rel18
=========================  ==============  ==============
Setup, SS                  +30.7 ps        +29.6 ps
Hold, FF                   +2.85 ps        +8.61 ps
Slew pins over, SS / FF    10 / 22         0 / 12
Clock slew, worst          61.92 ps        41.33 ps
Power                      43.67 mW        42.84 mW
Cells' part of the power   13.215 mW       12.393 mW
Clock network power        6.24 mW         5.39 mW
Cell area                  5,814.3 um2     5,907.6 um2
Placed cells               42,666          42,878
Synthesized cells          38,228          38,265
Static drop                1.05%           1.06%
=========================  ==============  ==============

Every pin over the slew limit is a load of ``net7799``, the read select
of frame bank 4, at FF only (worst 0.3029 ns at SS and 0.3067 ns at TT).
Its driver was within 310 ps before the whole-block routing. After it, the
ECO only swaps threshold voltages, and the resizer, which judges the net
by wire load, did not split it. Keeping the clock wiring removed the hold
loss and the clock-slew misses of rel17, and the clock network's power
fell by 0.85 mW.

Every own check of ``make signoff`` passed (``CHECKS PASS``): scan shift
through 28 chains of 6,256 flops, longest 232; 96 controller captures; the
four-state checks after reset on both netlists; SLVT 2.41% of 42,878
cells; the clock tree (core_clk at SS in func 333.8 ps of insertion and
65.9 ps of skew, pix_clk 165.2 and 23.1 ps); the pulse gates; scan enable;
and the gates' activity (196 gates, 10 macros clocked only on access).
``make views`` gave ``VIEWS PASS: 17 views`` and ``PINS PASS``, and ``make
count-hold-buffers`` counts 1,788 hold buffers (807 flop to macro, 309
port input, 652 flop to flop, 14 output, 6 other).

6. Release run
==============

``signoff run signoff/strahan_fsc.toml --release`` ran in the project
checkout at cdaa0cc, which holds rel18's record and pending rows, with
``build`` linked to rel18's build folder and its own output folder::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  electrical   16 of 19 items passed, 153 s
   FAIL  goals        6 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL strahan_fsc (not signed off): 27 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

7. Not done
===========

* The slew of ``net7799`` was not repaired. The ECO's drive step runs
  only before its whole-block routing, and the net's driver was within
  310 ps there. This run used the flow of main unchanged.
* Cell area and placed cells were not worked on. rel18's cell area was
  93 um2 over rel17's at sign-off from a netlist 37 cells larger, most of
  it from the placement's repairs (126 um2 over rel17's at 3_3_place),
  not from the mark's one flop.
* The bench ran with seed 1 only. The pulse lengths of the 3- and 8-pulse
  bursts of ``restart_cut`` are drawn at random, so other seeds place them
  differently.
* The sign-off mutation run drew no mutant of the packer's held mark. One
  was made by hand in a scratch copy of the RTL, with the mark never
  cleared once set, and the bench caught it in both runs that reach it::

     BENCH FAIL 1 pulse, frame 0 cut at 8 words: STATUS 0x00000501 before the reset (restart_cut, 7451.4 ns)
     BENCH FAIL after pix reset: 5 frames held, expected 6 (resets_alone, 21671.4 ns)

  A mutant that never sets the mark was not run. It would step the first
  frame after any reset from the last number written before it.
