..
   ============================================================================
   plan.rst : strahan_fsc specification, floorplan and clocking
   ============================================================================

===========================================
strahan_fsc frame-store slice specification
===========================================

1. Function
===========

strahan_fsc codes the frames of one 64 x 64 pixel tile of a burst image
sensor and holds them for readout. The logic die carries 64 slices, one under
each tile of the 512 x 512 array. Pixels arrive on ``pix_clk`` over the
hybrid-bond port, eight 10-bit pixels per cycle, and are written into two
two-clock strip buffers. On ``core_clk`` the coding lanes read them back, one
pixel per lane per cycle. Each lane predicts, quantizes and reconstructs, and
its Golomb-Rice coder turns the quantized residual into a variable-length
code. The packer merges the codes of each cycle behind per-block headers into
256-bit words. The allocator writes the words into eight frame banks and
keeps the start address and length of each of the last 64 frames. A trigger
freezes the ring, and the held frames then drain over the 64-bit readout
port. APB sets the budget and mode and reads status.

The main figures are given in the table below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Tile                           64 x 64 pixels, 10 bits, 512 port words
Lanes (``LANES``)              4 (2 is specified and modelled, not built)
Coding time per tile           1,026 core_clk cycles (4 lanes)
Minimum frame period           516 pix_clk cycles (4 lanes)
Frame store                    2,048 words of 256 bits in 8 banks
Frame table                    64 frames
Frames held at 2.5 bit/pixel   measured by the testbench, see ``runs/``
=============================  ==========================================

The block is one flat level. Its units are listed below with their clocks.

====================  ==========  ==========================================
Unit                  Clock       Function
====================  ==========  ==========================================
fsc_pixel_in          pix         port registers, buffer write, row pointer,
                                  trigger and drop marks, overflow
fsc_strip_buffer x2   pix, core   wrapper of fakeregfile_128x64
fsc_strip_reader      core        row pointers, read schedule, frame control
fsc_lane x LANES      core        prediction, quantizer, reconstruction
fsc_rice_coder x      core        residual map, parameter, code and length
LANES
fsc_packer            core        headers, code merge, 512-bit ring, words
fsc_rate_ctrl         core        quantizer step of each strip
fsc_allocator         core        ring address, frame table, trigger, freeze
fsc_frame_bank x8     core        wrapper of fakeram7_256x256
fsc_readout           core        bank read, read mux, beats, valid/ready
fsc_regs_apb          apb         APB slave, request side of the handshake
fsc_regs_core         core        core registers, acknowledge side
fsc_occ x2            core, pix   on-chip clock controllers
fsc_reset_sync,       all         resets, synchronizers, clock gate, mux
fsc_sync,
fsc_clock_gate,
fsc_clock_mux
====================  ==========  ==========================================

2. Clocks and modes
===================

2.1 Clocks
----------

The four clocks are created on their ports in every mode that uses them. No
clock is generated inside the block.

===========  =========  ============================  ==========================
Clock        Period     Source                        Reaches
===========  =========  ============================  ==========================
core_clk     1.0 ns     logic-die PLL                 coding pipeline, allocator,
                                                      readout, core registers,
                                                      frame banks, strip-buffer
                                                      read ports
pix_clk      2.0 ns     sensor timing generator,      pixel input registers,
                        asynchronous                  strip-buffer write ports
apb_clk      10.0 ns    control fabric, asynchronous  APB side of the registers
scan_clk     10.0 ns    tester, test modes only       every domain in shift, the
                                                      APB domain in capture
===========  =========  ============================  ==========================

2.2 Modes
---------

``test_mode`` and ``scan_en`` are static in each mode and are held there by
case analysis.

=========  =========  =======  ==========================  ==============
Mode       test_mode  scan_en  core and pix domains        APB domain
=========  =========  =======  ==========================  ==============
func       0          0        core_clk, pix_clk through   apb_clk
                               their controllers
shift      1          1        scan_clk through the        scan_clk
                               controllers' muxes
capture    1          0        two pulses of core_clk or   scan_clk
                               pix_clk per capture
=========  =========  =======  ==========================  ==============

2.3 On-chip clock controllers
-----------------------------

Each fast domain has a controller (``u_occ_core``, ``u_occ_pix``) at its clock
pin. The functional clock passes an integrated clock gate (ICGx2, SLVT) and
then a clock mux built from an inverter and an AO22, whose other input is
``scan_clk``. The mux selects ``scan_clk`` when ``test_mode`` and ``scan_en``
are both 1. The gate enable is ``~test_mode | pulse``, so in func the gate is
open and func and capture use exactly the same cells.

In capture, ``scan_en`` is synchronized by two flops on the free-running
functional clock, and its fall loads a two-bit counter with 2. The counter
counts down to 0, and ``pulse`` is high while it is not 0. The gate latches
its enable while the clock is low, so exactly two rising edges pass: the
launch and the capture pulse. The gate then stays closed until ``scan_en``
rises and falls again. In shift the mux selects ``scan_clk`` and ``pulse`` is
0, so no functional edge reaches the domain. The counter is cleared while
``test_mode`` is 0.

The controller's registers are not on a scan chain. They are clocked from a
branch taken before the gate, which the clock-tree script builds to the
domain's mean insertion delay, so that skew over all registers of the domain
stays within 80 ps (section 15).

The APB domain has a plain clock mux (``u_apb_clock_mux``) that selects
``scan_clk`` whenever ``test_mode`` is 1.

3. Resets
=========

3.1 Structure
-------------

Each domain has one reset port, active low: ``core_rst_n``, ``pix_rst_n`` and
``apb_rst_n``. Assertion is asynchronous and release is synchronized by
``fsc_reset_sync`` (two flops with asynchronous clear). Every other register
has a synchronous reset, because the kit's scan flops have no reset pin. In
``test_mode`` every synchronizer is bypassed and the port drives the domain's
reset directly.

``core_rst_n`` and ``pix_rst_n`` are also synchronized into every domain that
shares a crossing with theirs, where they clear only that domain's end of the
crossing. A copied reset passes two more flops after its synchronizer,
so that it asserts synchronously as well, since the receiving domain keeps
running. The copies are listed below.

==============  ==============  ===========================================
Copy            Domain          Clears
==============  ==============  ===========================================
pix_rst_n_core  core            strip reader pointers and synchronizer,
                                frame in progress (aborted), and sets the
                                restart mark of the next frame (section 12.3)
core_rst_n_pix  pix             row write pointer, release synchronizer,
                                frame acceptance state (a held trigger
                                and the frame counter are kept)
core_rst_n_apb  apb             request toggle and acknowledge
                                synchronizer
==============  ==============  ===========================================

A reset copy reaches its domain through a different path from the crossing
signals that the same reset clears at the far end, so the two can arrive at
the same edge, and the order then depends on the skew between the reset
paths, which only the 1.0 ns bound on each path limits. Each crossing is
therefore built so that its outcome does not depend on that order.

* Register handshake. ``apb_rst_n`` moves neither end of the handshake, so
  it needs no copy in the core. The core side's synchronizer and
  acknowledge are never cleared, and the acknowledge follows every request.
  A request that meets the core's reset is answered with an error flag and
  read data 0, which travel with the acknowledge, so a completion never
  comes from a reset alone, and a transfer in flight ends only with that
  answer. The copy of ``core_rst_n`` clears the request toggle and the APB
  side's acknowledge synchronizer. The cleared toggle reaches the core
  within three apb_clk edges and three core_clk edges after ``core_rst_n``
  falls (about 34 ns), while the core is still held in reset for the minimum
  length of section 3.3, and is answered with an error. An APB request is
  sent only while no acknowledge is outstanding.
* Row pointers. The pix domain's copy of ``core_rst_n`` stops the writer
  within three pix_clk edges of the reset's fall, about 7 ns with the
  1.0 ns bound on each reset path. The core clears its read pointer only
  after eight core_clk edges of its reset, and the cleared pointer needs two
  more pix_clk edges to reach the writer, so the writer never takes it for
  free rows, which could accept a frame start whose frame the reset then
  discards, with a held trigger. ``pix_rst_n`` clears the write pointer at
  once, and the core can see the cleared pointer up to one edge before its
  own copy asserts. The strip reader may then start a fetch, which takes
  two edges (``MARK_COUNT``) before the row's start mark is used, and the
  copy clears the fetch first, so no state outlives the copy.

3.2 Reset of one domain alone
-----------------------------

``core_rst_n`` alone clears the whole core domain: the coding pipeline, the
rate controller, the frame table (held frames are lost), the readout and the
core registers, which return to their reset values. In the pix domain the
write pointer returns to 0 and the writer discards words until the next
``pix_sof``. The frame counter of the pix domain keeps counting. In the APB
domain an access to a core register completes with ``apb_pslverr`` and read
data 0 while the copy is asserted, and so does an access whose request meets
the core's reset.

``pix_rst_n`` alone clears the pix domain, including the frame counter, and
discards words until the first ``pix_sof``. In the core domain the strip
reader aborts the frame in progress (its words are removed from the ring,
section 12) and both pointers return to 0. Held frames are kept.

``apb_rst_n`` alone clears the APB side. The request toggle, the held
address, data and direction, and both ends' acknowledge state are kept, so
an access to a core register that was in flight is performed in the core
exactly once, and no other access is. Its acknowledge is ignored, and an
access to a core register that arrives before that acknowledge completes
with ``apb_pslverr``. Core registers keep their values.

From release 1.2, STATUS.ABORTED is a core register. ``core_rst_n`` clears
it, ``apb_rst_n`` alone leaves it as it is, and ``pix_rst_n`` alone sets it
only through the abort of a frame in progress while the ring is not frozen.

While either end of a crossing is in reset, as its domain's copy shows it
(section 3.3), the pixel port drops words and flags them on
``pix_overflow``, the readout port holds ``rd_valid`` low, and an
APB access to a core register completes with ``apb_pslverr``. While
``apb_rst_n`` is asserted, ``apb_pready`` is low.

3.3 Minimum reset length
------------------------

A copied reset asserts in its receiving domain within three edges of that
domain's clock (two synchronizer edges and one for the asserting stage), and
the domain's own synchronous resets take effect at the next edge. Each reset
must be held until the last domain that it reaches has cleared its end. The
minimum lengths are given in the table below. The core_clk and pix_clk
figures follow from the nanosecond figure.

===========  ==========  ===========  ==========  ==========  =================
Reset        Minimum     core_clk     pix_clk     apb_clk     Bound by
===========  ==========  ===========  ==========  ==========  =================
core_rst_n   50 ns       50 cycles    25 cycles   5 cycles    APB copy: 3 edges
                                                              + 1, and 1 cycle
                                                              of margin
pix_rst_n    16 ns       16 cycles    8 cycles    n/a         core copy and pix
                                                              pipeline: 3 + 1
                                                              pix edges, doubled
apb_rst_n    30 ns       30 cycles    15 cycles   3 cycles    APB own release
===========  ==========  ===========  ==========  ==========  =================

After release, the own domain leaves reset two edges after the port rises,
and a copy four edges after. An access in the first cycle after its own
domain leaves reset is accepted.

4. Pixel port
=============

4.1 Framing
-----------

A port word is eight pixels of one row of one 8 x 8 block. ``pix_data[10i+9 :
10i]`` is pixel column ``8b + i`` of row ``r``. ``pix_valid`` qualifies a word.
The 512 words of a frame arrive in the order ``w = 8r + b``: row 0 blocks 0 to
7, then row 1, and so on. ``pix_sof`` is high with the first word (row 0, block
0) and low otherwise. Cycles with ``pix_valid`` low may fall anywhere.
``pix_trigger`` is sampled only with a valid ``pix_sof`` word.

4.2 Frame counter
-----------------

The pix domain counts every valid ``pix_sof`` word since ``pix_rst_n``,
including those of frames that are dropped. The first frame after reset is
frame 0, and the count wraps at 2^16. The number travels with the frame's
first buffer word and is written into the frame header, so all 64 slices,
reset together, number frames alike.

4.3 Acceptance and drops
------------------------

The writer accepts a frame at its ``pix_sof`` word if a buffer row is free,
and then writes the frame row by row. A row needs a free buffer row at its
block 0 word. A word is dropped, and ``pix_overflow`` is high in the next
cycle, in each of these cases:

* no buffer row is free at a row's block 0 word (the buffers are full),
* the writer is discarding: after any drop, and after a reset of either end,
  every word is dropped until the next ``pix_sof`` word,
* the word arrives after the 512th word of a frame without ``pix_sof``,
* the far end (``core_rst_n``) is in reset, from the word on the port at
  the third pix_clk edge after ``core_rst_n`` falls; words at the first two
  edges may be accepted, and are lost with the frame in progress,
* the pix domain itself (``pix_rst_n``) is in reset, for every valid word.

A frame that lost a word is never completed. Its rows that were written are
coded and then abandoned by the strip reader when the next frame's start mark
arrives (section 7.3). Coding restarts cleanly at the next accepted
``pix_sof``.

4.4 Trigger
-----------

A trigger sampled with an accepted ``pix_sof`` word is marked in that word.
If the frame is dropped, the trigger is held in the writer with its age, the
number of frame starts since the triggered one (saturating at 63). The next
accepted ``pix_sof`` word carries the trigger mark and the age, so the
allocator still counts from the triggered frame (section 12.3). A trigger
sampled while one is held is ignored.

4.5 Minimum frame period
------------------------

The port has no back-pressure. With four lanes a frame is coded in 1,026
core_clk cycles (one header cycle, 64 rows of 16 cycles, one end cycle),
1,026 ns at the nominal period. This coding time is the distance between
successive frame ends while the coder is never starved of rows, because the
header of the next frame follows its predecessor's end cycle directly. ``pix_sof`` words must be at least 516 pix_clk
cycles (1,032 ns) apart, which covers the coding time with 0.58% to spare for
the difference between the two clock sources. A frame's words may arrive back
to back. A shorter period fills the 16 buffer rows, after which words are
dropped and flagged.

With two lanes a row is coded in 32 cycles, so the port must also keep a row
period of at least 16 pix_clk cycles (block 0 words of successive rows at least
16 cycles apart), and a frame period of at least 1,032 pix_clk cycles. This
must be agreed with the timing generator before two lanes are chosen.

5. Strip buffers
================

5.1 Word layout
---------------

The two buffers are written in the same cycle at the same address. Buffer 0
takes pixels 0 to 3 and buffer 1 pixels 4 to 7. The address is ``{row[3:0],
block[2:0]}``, where ``row`` is the write row pointer modulo 16, so the buffers
hold 16 rows (two strips). The bits of an entry are given below.

=======  ============  ===================================================
Buffer   Bits          Content
=======  ============  ===================================================
0        39:0          pixels 0 to 3, pixel i in bits 10i+9 : 10i
0        40            start mark: row 0, block 0 of a frame
0        41            drop mark: a word was dropped since the previous
                       accepted frame start (a reset of the pix domain
                       clears it)
0        42            trigger mark
0        48:43         trigger age
0        63:49         0
1        39:0          pixels 4 to 7, pixel i-4 in bits 10(i-4)+9 : 10(i-4)
1        55:40         frame number
1        63:56         0
=======  ============  ===================================================

The marks are written only in a frame's first word and are 0 elsewhere.

5.2 Row pointers
----------------

The writer's 5-bit row pointer counts completed rows and advances after a
row's block 7 word is written. It crosses to core_clk in Gray code through a
two-flop synchronizer. The reader's 5-bit release pointer counts rows whose
eight words have all been read, and crosses back in Gray code. A row is free
when the write pointer minus the synchronized release pointer is less than 16.
A row is available to the reader when the synchronized write pointer differs
from its read row pointer.

6. Coding schedule
==================

A strip is eight rows. Blocks are coded independently: no neighbor outside a
block is ever used, and each block restarts at the strip boundary.

With four lanes, lane ``l`` codes blocks ``2l`` and ``2l+1`` of the strip and
alternates between them every cycle. With two lanes, lane ``l`` rotates among
blocks ``4l`` to ``4l+3``. In both cases, in strip cycle ``c`` (counted from 0
at the strip's first pixel), lane ``l`` codes block ``l * BPL + (c mod BPL)``,
pixel ``p = c / BPL`` of that block in raster order (``x = p mod 8``, ``y = p /
8``), where ``BPL = 8 / LANES``. A strip takes ``64 * BPL`` cycles and a frame
eight strips. All lanes run in lockstep.

7. Strip reader
===============

7.1 Operations
--------------

The reader issues one operation per core_clk cycle into the pipeline:

======  ===================================================================
Op      Meaning
======  ===================================================================
HDR     start a frame: insert its frame header
PIX     one pixel per lane, with block, position, strip and step
END     end the frame: pad to the next word and commit it
ABORT   abandon the frame in progress: its words are removed
IDLE    nothing
======  ===================================================================

7.2 Normal sequence
-------------------

The reader fetches a row's eight words (both buffers at each address) into a
staging register, then issues its ``8 * BPL`` PIX cycles. It starts a row only
when the whole row is in the buffers, and never stalls inside a row. When it
fetches a row whose start mark is set, and no frame is in progress, it issues
HDR with the frame number, trigger mark, age and drop mark of that word, then
the frame's 64 rows, then END. The core registers' shadowed values (section
14) are loaded in the cycle before HDR and hold for the whole frame. The reader
holds the step ``q`` of the current strip and carries it in every PIX
operation. It sets ``q_0`` at HDR by the rule of section 11 and takes
``q_(s+1)`` from the rate controller at the start of each later strip. A row
is released when its last word has been fetched.

7.3 Abort
---------

If a fetched row carries the start mark while a frame is in progress, the
reader issues ABORT and then starts the new frame from that row. If
``pix_rst_n_core`` asserts while a frame is in progress, the reader issues
ABORT, clears both pointers and waits for a start mark. Rows without a start
mark outside a frame are released without coding.

8. Lane
=======

8.1 Prediction
--------------

For pixel ``(x, y)`` of a block, ``a``, ``b`` and ``c`` are the reconstructed
values of the left, upper and upper-left neighbors in the same block. The
prediction is:

* ``P = 512`` for ``x = 0, y = 0``,
* ``P = a`` for ``y = 0, x > 0``,
* ``P = b`` for ``x = 0, y > 0``,
* otherwise the median edge predictor: ``min(a, b)`` if ``c >= max(a, b)``,
  ``max(a, b)`` if ``c <= min(a, b)``, else ``a + b - c``.

8.2 Quantizer and reconstruction
--------------------------------

The residual is ``e = x - P`` (-1,023 to 1,023). With step ``2^q`` (``q`` = 0
to 7), the quantized residual is ``r = floor((e + h) / 2^q)`` with ``h = 0``
for ``q = 0`` and ``h = 2^(q-1)`` otherwise, that is, an arithmetic right shift
of ``e + h``. The reconstruction is ``R = clamp(P + r * 2^q, 0, 1023)``. ``R``
of pixel ``(x, y)`` serves its block's next pixels. ``q = 0`` is lossless.

8.3 Timing
----------

The loop is two cycles. The first forms ``P`` and ``e``, the second forms
``r`` and ``R``, and ``R`` is registered for the same block's next pixel, which
is at least two cycles later.

9. Golomb-Rice coder
====================

9.1 Mapping
-----------

``r`` (-1,024 to 1,023) is mapped to ``m = 2r`` for ``r >= 0`` and ``m = -2r - 1``
for ``r < 0`` (0 to 2,047).

9.2 Parameter
-------------

Each block has a parameter ``k`` (0 to 10). It is set to 2 at the block's
first pixel of a frame and carried from strip to strip within the frame.
After a pixel is coded with ``k``, with ``u = floor(m / 2^k)``, the parameter
becomes ``k - 1`` if ``u = 0`` and ``k > 0``, ``k + 1`` if ``u >= 2`` and ``k < 10``,
and is unchanged otherwise. The value of ``k`` used for a block's first pixel
of a strip is the block's start parameter ``k0``.

9.3 Code
--------

Codes are written least significant bit first (section 10.1). For ``u < 20``
the code is ``u`` zeros, a one, then the ``k`` low bits of ``m``, least
significant first: value ``(m mod 2^k) * 2^(u+1) + 2^u``, length ``u + 1 + k``
(at most 30). For ``u >= 20`` the code is the escape: 20 zeros, a one, then the
11 bits of ``m``: value ``m * 2^21 + 2^20``, length 32. A decoder reads zeros
up to the first one, and 20 zeros mark the escape.

10. Bitstream
=============

10.1 Bit order
--------------

A frame is a bit string packed into 256-bit words. Bit ``i`` of the frame is
bit ``i mod 256`` of its word ``floor(i / 256)``. A field of ``n`` bits placed at
bit ``i`` occupies bits ``i`` to ``i + n - 1``, least significant bit first.

10.2 Frame
----------

A frame is, in order: the frame header (64 bits), then for each strip the
eight block headers (64 bits) followed by the strip's codes, then zeros up to
the end of the last word. A frame that ends exactly on a word boundary gets
no padding. The next frame starts on a new word.

The frame header fields are given below.

======  =======================================================
Bits    Field
======  =======================================================
7:0     sync, 0xF5
23:8    frame number (section 4.2)
26:24   lanes (``LANES``)
27      trigger mark
33:28   trigger age
34      drop mark
63:35   0
======  =======================================================

The block header of block ``b`` occupies bits ``8b`` to ``8b+7`` of the strip's
64 header bits: bits 2:0 hold ``q``, bits 6:3 hold ``k0`` and bit 7 is 0.

10.3 Code interleave
--------------------

The codes of a strip follow its block headers cycle by cycle. In strip cycle
``c`` the codes of lanes 0 to ``LANES-1`` are placed one after another, lane 0
first, each lane coding the block and pixel of section 6. To decode a strip,
read the eight block headers, set each block's ``k`` to its ``k0``, then for
``c`` = 0 to ``64 * BPL - 1`` and for each lane decode one code with its block's
``k`` and update ``k``.

A cycle inserts at most 128 code bits, and the first cycle of a strip at most
192 including the headers, so no cycle is lost to headers. The frame header
takes the HDR cycle.

11. Rate control
================

11.1 Rule
---------

The rate controller sets the step ``q_s`` of strip ``s`` (0 to 7) for all eight
blocks of the strip. ``B`` is the frame budget in code bits (``BUDGET``), and
``C_s`` is the number of code bits of strip ``s`` (headers and padding are not
counted). ``B`` is the value that the frame took at its header, and
``S = floor(B / 8)`` is a strip's share.

* With rate control off (``CTRL.RATE_EN = 0``), ``q_s = QINIT`` for every strip.
* The carry ``K`` is the error of the frames before. A frame that ends with
  rate control on sets it for the next frame to
  ``K' = K + C_0 + ... + C_7 - 8 S``, held within ``-4 S`` and ``4 S``, with
  that frame's ``S``. ``K = 0`` for the first frame after core reset, after
  a frame that was aborted and after a frame coded with rate control off.
* Each strip's target is ``T = max(S - floor(K / 8), 0)``. It lies between
  ``S / 2`` and ``3 S / 2`` while ``BUDGET`` is unchanged, and after a
  decrease it can fall further, since ``K`` is held within the bound of the
  frame that formed it.
* The step update is ``U(q, s) = q + 1`` if ``E_s > floor(B / 32)`` and
  ``q < 7``, ``q - 1`` if ``E_s < -floor(B / 32)`` and ``q > 0``, else ``q``,
  with ``E_s = C_0 + ... + C_(s-1) - s T``.
* ``q_0`` is ``QINIT`` for the first frame after core reset, after a frame
  that was aborted and after a frame coded with rate control off. Otherwise
  ``q_0 = U(q_0', 7)``, where ``q_0'`` and ``E_7`` are those of the previous
  frame, with that frame's ``B`` and ``K``.
* ``q_1 = q_0``.
* For ``s`` = 1 to 6, ``q_(s+1) = U(q_s, s)``.

The in-frame updates correct a frame that runs over or under its target,
and the first step integrates the error of the frames before. The carry
makes the targets pay back what earlier frames overspent, strip 7 included,
so the code bits per frame follow ``B`` over many frames whatever the strips'
content. ``C_7`` is complete only at the end of the frame, after the next
frame's ``q_0`` has been chosen (design review, P1), so it enters through
``K`` one frame late. Spreading ``K`` over the eight targets, rather than
adding it to each ``E_s``, keeps the loop from swinging between frames of
high and low steps, and the bound on ``K`` limits what a run of frames that
no step brings within budget leaves to the frames after it.

The rule was measured on the reference model at ``B`` = 10,240 and
``QINIT`` = 3, with 75 frames back to back and the trigger on the last one
(``model/rate_study.py``, run record of the release 1.3 repairs). The table
gives the frames held and the mean code bits per held frame.

=====================================  ==============  ===================
Content                                Frames held     Code bits per frame
=====================================  ==============  ===================
Moving disc on a gradient, noise +-4   48 (42)         10,192 (11,676)
Flat 500, noise +-4                    48 (43)         10,228 (11,313)
Flat 500, noise +-16                   47 (50)         10,249 (9,617)
Flat 500, noise +-3, rows 56 to 63     47 (37)         10,259 (13,219)
+-48
=====================================  ==============  ===================

The figures in parentheses are those of the rule of releases 1.1 and 1.2,
whose next first step saw strips 0 to 6 only.

11.2 Timing
-----------

``q_(s+1)`` depends only on ``q_s`` and on strips before ``s``, so the rate
controller computes it when strip ``s`` reaches the end of the pipeline, and it
is ready long before strip ``s + 1`` starts (128 cycles with four lanes). In
the same way the next frame's ``U(q_0, 7)`` is computed when strip 7 reaches
the end of the pipeline. Whether the previous frame ended or was aborted is
known to the strip reader when it issues HDR, so the reader makes the choice
between ``QINIT`` and the rate controller's value. ``K'`` is formed in the
two cycles after the frame's END reaches the end of the pipeline, and the
strip target follows it a cycle later, long before the next frame's strip 1.
``CTRL`` and ``BUDGET`` are shadowed, so each frame sees one ``RATE_EN`` and
one ``B`` throughout. A frame dropped whole in the pix domain is never coded
and leaves ``K`` and ``q_0`` as they were.

12. Allocator
=============

12.1 Ring
---------

Words are written to consecutive addresses of the 2,048-word ring. Address
bits 10:8 select the bank and bits 7:0 the word in the bank. The write
address wraps from 2,047 to 0. A frame starts where the previous one ended.

12.2 Frame table
----------------

The table holds the start address and length of up to 64 frames, oldest
first. Before a word is written at the start address of the oldest frame in
the table, that frame is removed, so a frame in the table is always whole.
When a frame ends it is appended, after removing the oldest frame if the
table is full. When a frame is aborted, the write address returns to the
aborted frame's start, and frames already removed stay removed.

12.3 Trigger and freeze
-----------------------

A frame whose header carries the trigger mark sets the trigger frame number
``T = frame number - age`` when its first word is written, if no trigger is
pending and the ring is not frozen, and loads the post-trigger count ``N``
from ``POST``. The trigger stays taken if that frame is later aborted. The
trigger is pending from then until the ring freezes. Later trigger marks are
ignored until the ring is released.

The allocator counts the frames after the trigger frame. The trigger frame's
own first word sets the count to its age. At the first word of each later
frame the count grows by the step in frame number from the previous frame
whose first word was written, so frames that were dropped in the pix domain
or aborted after the trigger frame count as well. Frame numbers restart at
0 with ``pix_rst_n`` (section 4.2). The strip reader therefore sets a restart
mark on any ``pix_rst_n`` and clears it when it takes the information of the
next frame, which carries the mark into the lanes. The packer holds the mark
from that frame's header until a first word is written. The first frame
whose first word is written after the reset thus carries the mark, whatever
frames before it took the mark and were aborted or cut short before their
first word. A frame with the mark adds its number plus 1, so the frames
since the last reset count, while frames that the pix domain dropped
between the last frame written and the first reset do not. The count is the
same for one reset or any number of them. A frame whose first word is still
in the lanes when the reset comes keeps its own mark and, aborted by the
reset, still counts once its first word is written. When a frame is appended with a count of at least ``N``, the ring
freezes. While frozen, coding continues so that the strip buffers drain, but
words, ends and aborts are discarded and the table is unchanged.

12.4 Release
------------

``CMD.RELEASE`` empties the table, clears the trigger and unfreezes the ring,
unless a readout is in progress. The write address is kept. A frame that
started while the ring was frozen is discarded whole, and writing resumes
with the next frame's first word, so no partial frame is ever appended.

13. Readout
===========

``CMD.READOUT`` while frozen and idle starts a readout. The held frames are
sent oldest first. Each frame's words are sent in address order, each as
four 64-bit beats, bits 63:0 first. ``rd_last`` is high on the last beat of
each frame. A beat transfers at a rising core_clk edge with ``rd_valid`` and
``rd_ready`` both high, and ``rd_data`` and ``rd_last`` do not change while
``rd_valid`` is high and ``rd_ready`` low. After the last frame the readout is
done. The frames stay held and can be read again until release.

A bank read passes a 2:1 mux in its pair's channel and a wing mux into a
256-bit read register at the centre, which feeds the beat register with a
skid stage next to the port pins.

14. Registers
=============

Configuration is on APB. The register map, the handshake and the outcome of
every conflicting request are specified in the interface document. Values
that the coder reads (``CTRL``, ``BUDGET``, ``QINIT``) are shadowed and take
effect at the next frame header. ``POST`` is sampled when a trigger is
accepted.

Release 1.2 adds STATUS bit 5, ABORTED, and raises the revision in ID to
0x02. The flag sits in the core register block beside CMD_ERROR. It is set by
the allocator's event that counts an aborted frame (the registered abort that
advances FRAMES 31:16, one core cycle after the abort, and only while the
ring is not frozen), cleared by a STATUS write with bit 5 at 1, and a set in
the cycle of the clear wins. In release 1.2, a metal-only change of 1.1,
the flag was a spare flop with no reset and on no scan chain (section 15.7).
From release 1.3 it is ordinary RTL in the core register unit: a register
with the synchronous core reset like every other core register, on a scan
chain like every other functional flop.

ID keeps 0x4653_4302 in release 1.3. Its low byte names the revision of the
register-visible function, and 1.3 changes the layout, the clocking and the
power but no register, field or reset value, so the function read through
the registers is that of 1.2.

15. Floorplan and clocking
==========================

15.1 Outline
------------

The core outline was sized from the first synthesis as (standard-cell area
with scan flops + macro area) / 0.53, with width to height 3:2. The macro
area is 8 x 33.25 x 84.00 + 2 x 8.36 x 33.60 = 22,906 um2. Since the RTL
freeze (section 15.6) the floorplan sets that outline, with its pin shapes
and order, whatever the cell count, and the floorplan check fails a
starting utilization above 56%. The measured cell area and starting
utilization are recorded in ``runs/`` with the run that produced them.

15.2 Regions
------------

The frame banks stand in two wings against the west and east edges, from the
south edge up. Each wing holds two facing pairs stacked. In each pair the
western bank is mirrored (MY), so that its pins face east, and the eastern
bank is R0, with its pins facing west, and a channel of about 16 um lies
between them. In the west wing the mirrored bank is the outer one and in the
east wing the inner one, so no pin edge faces the die edge. The stacked pairs
stand 2.16 um apart, a multiple of the row height and the M4 pitch, because
an upper bank's lowest read pin otherwise comes within M4 spacing of the
lower bank's obstruction. The write data
crosses each channel on M4, and the pair's read 2:1 mux sits in the channel.
Wires to the centre run over the inner bank on M5 to M7.

The regions follow the data flow from north to south. The pixel input
registers sit along the north edge under their pins. The two strip buffers
form a facing pair at the top of the centre column. The lanes and coders lie
below them, then the rate controller, the packer and the allocator, with a
registered copy of the write bus at each wing's channel mouth. The readout
and the APB registers sit at the south of the centre column beside their
pins. The clock controllers sit under the clock pins at the north centre.

15.3 Clock trees
----------------

Insertion delay from the pin through the controller must stay under 350 ps
and skew within 80 ps in every mode. The port buffer, gate and mux take about
90 to 110 ps at SS, so the tree below the controller is budgeted at 230 ps.
The whole clock path is SLVT, and the core_clk trunk runs on wide M7 from the
controller to the sink centroid. The macros' clock pins hang on the
register tree at a target 50 ps before the latest register, with
allowances for the loading that hanging them adds to the tree (10 ps) and
for the lead that their routed branches gain over the registers (12 ps),
so that skew, counted over registers and macros, stays well inside its
limit while their 50 ps input hold needs few buffers. The controllers' registers sit on
a free-running branch built to the domain's mean insertion delay.

15.4 Power
----------

The grid has M1 and M2 rails, M5 and M6 straps and M7 straps as the top
supply layer, which carry the block's supply pins for the die grid on M8 and
M9. M5 straps cross every bank to reach its M4 supply pins.

15.5 Scan
---------

Every functional flop except the controllers' and the reset synchronizers'
is replaced by a scan flop after global placement, and chains are stitched by
location, one clock domain per chain, at most 300 flops per chain. No chain
ends on a synchronizer's first stage. Each ``scan_out`` is driven by an AND of
``test_mode`` and its chain's last flop.

From release 1.3 on, the clock stage orders each chain again once the tree
is built. A chain step has no logic between QN and the next SI, so its
hold slack at FF is the launching flop's clock-to-output less the SI hold
time, the uncertainty, the capture clock's lateness over the launch clock,
and the early-late difference on the tree below the two flops' common
point. Each chain's flops are therefore grouped by the clock net at their
CLK pin (leaf buffer, trim buffer or clock gate), the groups in the order
of their first flop in the stitched chain, and each group's flops ordered
by clock arrival, latest first. A chain keeps its flops, domain, ports and
length, and the scan shift check reads the order that the clock stage
writes. On run t4's placement the steps between two clock nets fell from
4,395 to 969, and the steps with a later capture clock from 3,023 to 517,
for 12% more chain wire (18.6 to 20.9 mm).

15.6 RTL freeze
---------------

The RTL is frozen at the commit that declares the freeze in the README. The
outline of the frozen design is given below. It joins the targets of the
specification from then on.

==============  =====================  ==========
Outline         Width x height         Area
==============  =====================  ==========
Die             285.66 x 191.70 um     54,761 um2
Core            281.34 x 187.38 um     52,717 um2
==============  =====================  ==========

A change after the freeze that touches only a few gates is made as an ECO
on the frozen database, so that make still rebuilds it. A change of
function that spreads through the pipelines is laid out again from
synthesis on the same outline, pins and floorplan, as the repairs of
release 1.3 were.

15.7 Spare cells
----------------

Spare cells allow a logic fix after tape-out to be made in the metal layers
alone. Their mix follows the synthesized netlist, which holds 27,345 logic
gates, 6,170 flops, 2,904 buffers and 175 clock gates. The eight gate kinds
below make up 71.9% of the gates. NOR2 is taken before AND3 and OR2,
because with NAND2 and INV it builds any function that a fix may need.

==========  ===========  ============
Kind        In netlist   Per group
==========  ===========  ============
INV         4,214        1
AO21        4,158        1
AND2        2,944        1
OA211       2,396        1
NAND2       1,893        1
OA21        1,753        1
OR3         1,729        1
NOR2        573          1
DFFHQN      6,170        1 in every
                         second group
==========  ===========  ============

The count is about 1% of the gates and 0.3% of the flops: 36 groups, or 288
gates and 18 flops, in the smallest drive and the primary Vt, so they add
nothing to the SLVT share. The groups are shared out among the units in
proportion to each unit's standard-cell count, and inside a unit among 25 um
bins in proportion to the cells in each bin, each group at its bin's centroid.
Spares are created once the scan chains are stitched on the global
placement, so that legalization places them among the logic they may serve.
Every gate input is tied low through a tie cell of its own, and gates and
ties are dont_touch. The flops take their clock from the core clock
controller and their data from a tie cell, and are not dont_touch, so that
the tree builder can buffer their clock. They are not on a scan chain.
Release 1.2 takes seven gates and one flop of allocator group 00 for
STATUS.ABORTED and one OR3 of the APB group for the ID (integration note,
section 13).

16. Clock gating
================

From release 1.3 the eight frame banks, the two strip-buffer read ports and
the enable-loaded register groups of the core and APB domains are clocked
through clock gates. Release 1.3 is a new layout from synthesis to GDS on
the outline, pin shapes and pin order of release 1.2, with the register
function of 1.2, so section 15.6 applies to it from its own release commit.

16.1 Gate cell and test enable
------------------------------

Every macro and register gate is an instance of ``fsc_clock_gate``, which
holds one kit ICG (ICGx2, SLVT, grown by the flow where its load needs it).
Its test enable is ``scan_en``, so every such gate is open in shift and every
flop behind it shifts on ``scan_clk``. In capture ``scan_en`` is 0, and the
functional enables decide which of the two pulses each gate passes, as they
would in func. Synthesis infers no gate of its own. The clock controllers'
gates are the exception: their test enable is tied low (section 2.3),
because a gate opened by ``scan_en`` would pass a third, short pulse when
``scan_en`` falls while the functional clock is high.

The gate latches its enable while its clock is low and passes the next
rising edge when the latched value is 1. A gated clock therefore rises in
exactly the cycles in which the enable, as set by the previous edge, is 1.

16.2 Macro gates
----------------

Each frame bank and each strip-buffer read port has one gate, enabled by
the memory's own enable. The gate changes no data, because the memory
ignores an edge with its enable low, and serves only to stop the clock
energy of the idle memory. The table lists the gates.

============================================  =========  ================
Gate                                          Clock      Enable
============================================  =========  ================
``u_frame_bank_0..7.u_clock_gate``            core_clk   ``bank_ce[n]``
``u_strip_buffer_0..1.u_read_clock_gate``     core_clk   ``buf_ren``
============================================  =========  ================

The strip buffers' write ports and the pixel port's input registers are not
gated. They load in every pix_clk cycle of a burst, and their tree sets the
pixel port's hold. The clock controllers, the reset synchronizers and the
synchronizers are not gated either.

A macro gate held open or shut would change no data that a test sees, so
each wrapper asserts, in simulation and outside shift, that its gated clock
rises in exactly the cycles in which the memory's enable is set. Every
bench run evaluates the assertions, and a mutant that holds one bank's gate
open must fail them.

16.3 Register gates
-------------------

A register group gets a gate when at least 8 flops of the core or APB
domain load on one common enable and the enable is high in less than half
of the cycles of the group's own clock in the workload run. The gate sits in
the unit that owns the registers and replaces their feedback multiplexers.
The gate's enable is the load enable OR every reset that clears the group,
the copies of other domains' resets included (section 3.1), so that each
reset alone reaches registers whose load is idle. The reset term in the
enable and in the registers' data path is the same signal, so an open gate
with the load idle loads only the reset value. A group whose registers take
no reset is enabled by its load alone. The pix_clk domain has no register
gates.

The register gates of the workload run are listed below by group, with the
share of their own clock's cycles in which the enable is high (``make
gate-activity``, RTL of release 1.3). The 184 gates serve 2,827 flops of the
RTL. Instances written with ``*`` are one gate per index.

================================================  =====  ==============  =====  ========
Gate                                              Flops  Enable from     Reset  Duty (%)
================================================  =====  ==============  =====  ========
``u_allocator.u_clock_gate_wr_addr``              11     write, rewind   yes    3.24
``u_allocator.u_clock_gate_frame_start``          27     frame start     yes    0.29
``u_allocator.g_entry[*].u_clock_gate`` (64)      11     frame end       no     0.00
``u_allocator.u_clock_gate_trigger``              22     trigger         yes    0.21
``u_allocator.u_clock_gate_done_count``           16     frame end       yes    0.29
``u_allocator.u_clock_gate_abort_count``          16     abort           yes    0.21
``u_strip_reader.u_clock_gate_read_row``          10     last fetch      yes    5.43
``u_strip_reader.g_block[*].g_half[*]`` (16)      40     row load        no     5.22
``u_strip_reader.u_clock_gate_info``              24     frame start     yes    0.29
``g_lane[*].u_lane.g_upleft[*]`` (8)              10     pixel of block  no     41.76
``g_lane[*].u_lane.g_block[*]`` left (8)          10     pixel of block  no     41.76
``g_lane[*].u_lane.g_block[*].g_column[*]`` (64)  10     pixel, column   no     5.22
``g_lane[*].u_rice_coder.u_clock_gate_hdr_k``     8      strip start     yes    0.86
``u_rate_ctrl.u_clock_gate_target``               20     strip, clear    yes    0.86
``u_rate_ctrl.u_clock_gate_spent``                21     strip           no     0.57
``u_rate_ctrl.u_clock_gate_excess``               25     evaluation      no     0.57
``u_packer.u_clock_gate_info``                    24     header          yes    0.29
``u_readout.u_clock_gate_words_left``             11     start, issue    yes    3.32
``u_readout.u_clock_gate_addr``                   11     entry, issue    no     3.10
``u_readout.u_clock_gate_rd_addr``                11     issue           no     3.03
``u_readout.u_clock_gate_word``                   257    move            no     3.03
``u_regs_core.u_clock_gate_budget``               20     write           yes    0.21
``u_regs_core.u_clock_gate_active``               24     frame begin     yes    0.29
``u_regs_core.u_clock_gate_ack_rdata``            32     access          no     0.58
``u_regs_apb.u_clock_gate_request``               37     send            no     5.79
``u_regs_apb.u_clock_gate_prdata``                32     reply           no     5.90
================================================  =====  ==============  =====  ========

Three groups of 8 or more flops stay ungated because their enable is high
in most cycles: each lane's upper neighbour ``up_q`` (10 flops, 83.5%) and
the readout's output and skid registers (64 and 65 flops, 100%). The APB
groups' duty counts apb_clk cycles (2,934 in the run) and the others
core_clk cycles (29,424).

16.4 Placement in the clock tree
--------------------------------

A gate that serves a register group is placed with that group, and the tree
below it is built and balanced with the rest of its domain. A bank gate
takes the place of the first repeater of its bank's branch, or the branch
taps the tree one stage earlier, so that the gate adds no stage. The bank
clock pins keep the target of section 15.3, 50 ps before the latest
register, and no bank pin is earlier than the earliest register, so that
the registers alone set the skew. The hold at a bank's inputs is set by
the bank's lead over the registers that launch them (the write bus copies
at each wing's channel mouth), not over the register mean.

The gate costs about one buffer stage (20 to 40 ps at SS). Release 1.2 had
322.1 ps of core_clk insertion against the 350 ps limit, with some banks
later than the target of section 15.3 (269.6 to 322.1 ps against a
register mean of about 304 ps), so the clock stage fails if any macro
clock pin, or the clock pin of a gate, arrives later than 330 ps at SS.
That leaves 20 ps for routing and extraction. The registers are held to
the 350 ps limit by the sign-off command and the clock-tree check, but not
yet by the clock stage (design review, G6). Skew within 80 ps and insertion under
350 ps hold over every register and macro clock pin, gated or not, in
func, shift and capture, and capture stays within 20 ps of func.

Each register gate drives its registers without a tree of its own. A gate
with more than 16 registers is cloned, one clone for each group of at most
16 that lie together, and each gate or clone is placed at the centre of its
registers. The gate's own delay then stands in for a leaf buffer's, and
since it is the larger of the two, a gate whose registers arrive more than
10 ps after the ungated registers' median is moved to the input of the leaf
buffer that drives it, one stage up the tree, for up to two rounds. The
ungated leaf groups that are still early by more than 30 ps get one more
buffer, as in release 1.2.

16.5 Enable timing
------------------

A gate's enable is launched by flops of its own domain and must be set up
at the gate's clock pin, which is earlier in the tree than most registers
that launch it. The enable therefore has one period less the difference of
the two arrivals (up to about 150 ps) and the latch's setup, where a
feedback multiplexer's select had the full period less the flop's setup.
A group whose enable cannot meet that budget after placement stays
ungated. Hold at the gate is not assumed: a launching flop that is earlier
than the gate can make it tight. Sign-off times every gate's enable against
its clock pin as setup and hold in every mode and corner.

OpenSTA passes no rising edge through the kit's gate while its ENA or SE
input is held at 1, because one of the gate's clock arcs carries that
condition and the timer then propagates no clock through the cell (seen in
OpenSTA on this kit, and the reason the sign-off command times such gates
itself).
The controllers' gates have ENA held at 1 in func, and every functional gate
has SE held at 1 in shift, so a plain session with the kit's Liberty leaves
every register behind them untimed in that mode. The block's own timing
sessions therefore read a run-time copy of the kit's sequential Liberty
whose clock arc has the condition removed, which covers every ICG of the
block.

16.6 Resets and mode changes
----------------------------

A gate's latch and AND hold no state that outlives a clock cycle, so a reset
needs no action on a gate. While the core reset is asserted, the reset
term opens every gate whose group has a synchronous reset, and the
registers are cleared on the next edges as before. The frame banks' enables
come from allocator flops that reset to 0, so the bank gates stay closed
during a reset and no bank sees a stray access.

On entry to shift, ``scan_en`` rises while the functional clocks are held
by the controllers, and every gate opens for ``scan_clk``. On the fall of
``scan_en`` the gates follow their functional enables as loaded by the
last shift, so capture tests the gates' enable logic. ``scan_en`` must
reach every SE pin, the gates' included, before its domain's first capture
pulse, which follows its fall by the controller's two synchronizer stages
and one more cycle, about 2.9 ns at SS for core_clk. The tester changes
``scan_en`` only while ``scan_clk`` is low. An own check on the final layout
measures the arrival at every SE pin against that budget at each corner.

16.7 Targets
------------

Release 1.3 recovers power and area with every locked limit still met. The
project's own goals, beside the locked limits, are given below. Power is
the sign-off figure at SS on the workload run, whose macro part rests on
the typical-only macro model, which charges every clock edge.

==============================================  ============  ============
Goal                                            Release 1.2   Release 1.3
==============================================  ============  ============
Power, workload at SS                           68.5 mW       55.0 mW
Power less the macros' part                     15.5 mW       13.2 mW
Standard-cell area                              6,063.75 um2  5,750 um2
Routed cells                                    45,907        42,000
Hold buffers                                    5,043         2,000
Hold at FF                                      +8.2 ps       +8 ps
Setup at SS                                     +47.7 ps      +20 ps
==============================================  ============  ============

16.8 Hold repair and estimates
------------------------------

Hold is repaired once the global routes are known, and not at the clock
stage. Each class of endpoint gets the margin that covers its loss from the
global routes to extraction, plus the 10 ps aimed at for sign-off. The loss is
the 99th percentile over endpoints within 30 ps of their margin at FF,
with the corrected estimates below. It was first measured on release 1.2's
database (run c3), and then on release 1.3's first routed database (run
t4), whose figures set the margins from run t5 on.

==========================  ===============  =========  ===============  =========
Endpoint class              Loss, 1.2 (c3)   Margin     Loss, 1.3 (t4)   Margin
                                             to t4                       from t5
==========================  ===============  =========  ===============  =========
Flop to macro input         12.8 ps          23.0 ps    8.9 ps           18.9 ps
Port input                  7.4 ps           17.5 ps    8.5 ps           18.5 ps
Flop to flop                3.2 ps           13.5 ps    4.8 ps           14.8 ps
==========================  ===============  =========  ===============  =========

The ECO stage works on the routed database and its extraction, in this
order (``flow/lib/eco.tcl``, ``flow/lib/eco_vt.tcl``,
``scripts/eco_vt_recover.tcl``):

1. Clock tree leaves. The tree's buffers that drive only register and
   clock-gate clock pins, not a macro's, move from SLVT to LVT, all alike,
   for their power. Their sinks' clocks arrive a few ps later and the
   tree's balance stays as built: on run rel13's final database (trial
   x6) 493 of the 917 tree buffers moved, and core_clk at SS in func went
   from 323.4 to 327.9 ps of insertion and from 54.1 to 56.6 ps of skew,
   with the registers' mean arrival 2.9 ps later and the macros' 6.6 ps
   (the bank gates' clock pins are among the leaves' sinks). With every
   tree buffer in LVT, run rel13b had reached 358.4 ps and 87.7 ps.
2. Repairs by threshold-voltage swap. The kit's flavours of a cell share
   one layout, which the stage compares pin by pin for each pair, so a
   swap moves no cell and no wire. A driver whose net's slew, at any
   corner, at its output or a load, is over 310 ps (3% under the 320 ps
   limit, for the difference between the flow's extraction and
   sign-off's) moves one threshold voltage down. A driver still over at
   SLVT takes the next larger drive of its function, one size at a time,
   until its net is under 310 ps, and one that no drive mends is left to
   the resizer. The cells on a path whose
   hold slack at FF is under 10 ps move one up, unless that takes a path
   under 27 ps of setup, and then they go back. Registers, clock gates and
   the rest of the clock network keep their flavour.
3. The resizer's repairs for what is left: slew and capacitance with 10%
   margin (20% in a pass after a whole-block routing, since the resizer
   judges slew at the slow corner and the loads' pins are larger at FF),
   setup to +30 ps at SS and hold to +10 ps at FF, keeping +20 ps of
   setup. A bound of 48 loads on every net
   was tried on run rel16 and left out: the resizer met it with weak
   buffers, two of them in series on the packer's critical path, and setup
   fell from +35.2 to -79.7 ps on the stage's extraction.
4. Routing of the whole block again from the ECO's edited database, along
   the global routes that it holds: the route stage's, and the
   incremental ones of the changed nets. The clock nets that the repairs
   did not change keep their wiring, since routed again they moved the
   clock arrivals and took hold at FF from +10.4 to +2.8 ps on rel17. The nets whose wiring moved are
   counted and listed in the stage's report. A new global routing of the
   whole block, as runs rel15 to rel16b took, found other paths for
   repeater and placement-buffered nets and took setup on rel16b from
   +35.2 to -126.2 ps. Routing only the changed nets with every other
   wire held left router shorts on M2 between changed and held nets on
   every database it met (runs rel14, rel15, rel15b, n1 and rel16), and
   that script is kept outside the build (``eco/held_routing``).
5. A new extraction, and on it the repairs of step 2 again, for what the
   routing changed, followed by the leakage recovery: a logic cell with
   50 ps of setup slack at SS moves one threshold voltage up (SLVT to LVT,
   LVT to RVT), as long as no path falls below 27 ps of setup and its slew
   at SS, at its output and loads, stays under 200 ps. Higher thresholds
   are slower, so hold only gains on data paths. Since nothing here moves
   a wire, the extraction stays that of the final database.

The make file can run steps 2 to 4 again on each whole-block routing's
extraction (``ECO_PASSES``); a release runs them once, since each
whole-block routing takes about 50 minutes on this block and moves timing
by a few ps again.

The clock network is found by tracing: from each clock port through every
cell that its nets reach, clock gates by their clock pin only, up to the
clock pins of registers, latches, gates and macros (1,192 cells, 917 of
them buffers and inverters, on run rel13b's ECO database). Slack alone did
not keep it out: a clock buffer's pins carry the slack of the paths that
its registers launch and capture, and on run rel13b, whose leakage
recovery had no tracing, 886 of the 915 buffers named as clock tree cells
moved from SLVT to LVT, and the block's own clock-tree check failed
core_clk at SS (insertion 358.4 ps, skew 87.7 ps).

Three ways to keep the held wiring were tried and left out (trials x3 and
x5). Further rounds, each clearing the held nets at the last round's
markers and routing them again with the changed nets, rippled outwards:
8, 20, 2 and 25 held nets cleared in rounds 1 to 4 in trial x3, and in
trial x5 a second round that cleared the one held net at round 1's marker
left 32 markers on the changed nets (29 corner spacing, 3 end of line).
The router keeps the corner spacing among regular nets, not towards the
special wiring that holds the other nets, and held shapes grown at
corner-spacing markers left the router 5 markers that it could not clear.
The router on the edited database with the other wiring in place stopped
at a pin with no access point, and once that net was cleared it set out
to mend the about 900 markers that its check reads on the routed block,
15 minutes an iteration. Swapping a register's flavour in the hold repair stopped the
timer on an assertion in trial x6, so registers stay out of it.

The global-route estimate takes layer resistance and capacitance fitted to
the extraction of release 1.2 (31,040 signal nets). The platform's values
read M2 and M3 resistance high (46.2 and 36.3 against 29.7 and 31.3
ohm/um) and its capacitance within 2% in total. With the fitted values the
worst bank read paths read 108 ps pessimistic at SS instead of 236 ps, and
register-to-register paths about 45 ps optimistic instead of 11 ps, which
the ECO's setup repair on extracted parasitics covers. The placement
estimate keeps the platform's single value.

16.9 Other changes of release 1.3
---------------------------------

The lane keeps its correction of the prediction by the low bits of the
step. Its removal was planned on the claim that every prediction within a
strip is a multiple of ``2^q``, but a reconstruction that saturates is not:
with ``q = 1``, ``P = 512`` and ``x = 1023``, ``R = clamp(1024, 0, 1023) =
1023``, and the next pixel's prediction is odd (design review, G4).

The register request from the APB side to the core side carries address
bits 5:2 only. The APB side sends a request only for the core registers
(0x010 to 0x02C), so bits 11:6 are 0 in every request and bits 1:0 are
ignored.
