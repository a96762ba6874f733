..
   ============================================================================
   interface.rst : strahan_fsc ports, registers and request ordering
   ============================================================================

===========================
strahan_fsc interface
===========================

1. Ports
========

Every port that switches is registered next to its pins. ``pix_overflow``,
``rd_valid``, ``rd_last``, ``rd_data``, ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` come straight from flops. The ports are listed below.
``SCAN_CHAINS`` is set in ``fsc_pkg``.

==============  ===  ===========  ===========  ====  ==========================
Port            Dir  Width        Timed on     Edge  Function
==============  ===  ===========  ===========  ====  ==========================
core_clk        in   1            clock        N     core clock, 1.0 GHz
pix_clk         in   1            clock        N     pixel clock, 500 MHz
apb_clk         in   1            clock        N     APB clock, 100 MHz
scan_clk        in   1            clock        N     tester clock, 100 MHz
core_rst_n      in   1            async        N     core domain reset
pix_rst_n       in   1            async        N     pix domain reset
apb_rst_n       in   1            async        S     APB domain reset
test_mode       in   1            static       N     scan test mode
scan_en         in   1            static       N     scan shift enable
scan_in         in   SCAN_CHAINS  scan_clk     W     chain inputs
scan_out        out  SCAN_CHAINS  scan_clk     E     chain outputs, 0 in func
pix_data        in   80           pix_clk      N     eight 10-bit pixels
pix_valid       in   1            pix_clk      N     word valid
pix_sof         in   1            pix_clk      N     first word of a frame
pix_trigger     in   1            pix_clk      N     trigger, with pix_sof
pix_overflow    out  1            pix_clk      N     a word was dropped
rd_data         out  64           core_clk     S     readout beat
rd_valid        out  1            core_clk     S     beat valid
rd_last         out  1            core_clk     S     last beat of a frame
rd_ready        in   1            core_clk     S     beat accepted
apb_psel        in   1            apb_clk      S     APB select
apb_penable     in   1            apb_clk      S     APB enable
apb_pwrite      in   1            apb_clk      S     APB write
apb_paddr       in   12           apb_clk      S     byte address
apb_pwdata      in   32           apb_clk      S     write data
apb_prdata      out  32           apb_clk      S     read data
apb_pready      out  1            apb_clk      S     transfer complete
apb_pslverr     out  1            apb_clk      S     transfer error
==============  ===  ===========  ===========  ====  ==========================

2. Pixel port
=============

The framing, the frame counter, acceptance, drops and the trigger are
specified in the specification, sections 4 and 5. The port inputs are
registered at the pins, so a word on the port at edge ``n`` is accepted or
dropped at edge ``n+1``. If it is dropped, ``pix_overflow`` rises just after
edge ``n+1`` and is sampled high by the receiver at edge ``n+2``, for one
pix_clk cycle.

3. Readout port
===============

A beat transfers at a rising core_clk edge with ``rd_valid`` and ``rd_ready``
high. While ``rd_valid`` is high and ``rd_ready`` low, ``rd_valid``,
``rd_data`` and ``rd_last`` hold. ``rd_ready`` may change in any cycle. A frame
of ``n`` words is ``4n`` beats, bits 63:0 of each word first, with ``rd_last``
on the last beat. ``rd_valid`` is low outside a readout and while
``core_rst_n`` is asserted.

4. APB
======

4.1 Transfers
-------------

The slave follows APB with wait states and error response. A transfer starts
with a setup cycle (``apb_psel`` high, ``apb_penable`` low) and its access phase
lasts until ``apb_pready`` is high. ``apb_paddr[1:0]`` are ignored.
``apb_pslverr`` and ``apb_prdata`` are valid in the cycle with ``apb_pready``
high. ``apb_prdata`` then holds that value, 0 after an error, until the next
transfer completes. After a write, ``apb_prdata`` is free. Registers of the
APB domain complete in the second access cycle. Core registers complete when
the core acknowledges the request, in the fifth access cycle at the rated
clocks.

4.2 Register map
----------------

The registers are listed below. Reset values apply after ``core_rst_n`` for
core registers and after ``apb_rst_n`` for APB registers. Addresses not listed
complete in the second access cycle with ``apb_pslverr`` high, read 0, and are
not written.

=======  ==========  ======  ======  ===================================================
Offset   Name        Access  Domain  Fields
=======  ==========  ======  ======  ===================================================
0x000    ID          RO      apb     31:0 0x4653_4302 (0x4653_4301 in release 1.1),
                                     7:0 revision
0x004    PARAM       RO      apb     3:0 LANES, 11:4 frame slots (64), 23:12 ring words
                                     (2048)
0x010    CTRL        RW      core    0 RATE_EN (reset 0), shadowed
0x014    BUDGET      RW      core    19:0 code bits per frame (reset 10,240), shadowed
0x018    QINIT       RW      core    2:0 step of strip 0, or of every strip with rate
                                     control off (reset 0), shadowed
0x01C    POST        RW      core    5:0 frames after the trigger frame (reset 32)
0x020    CMD         WO      core    0 READOUT, 1 RELEASE; reads 0
0x024    STATUS      RO/W1C  core    0 FROZEN, 1 TRIG_PENDING, 2 RO_BUSY, 3 RO_DONE,
                                     4 CMD_ERROR (write 1 to clear), 5 ABORTED (write 1
                                     to clear, release 1.2 and later), 14:8 frames held
0x028    TRIGGER     RO      core    15:0 trigger frame number, valid only while
                                     TRIG_VALID is 1, 16 TRIG_VALID
0x02C    FRAMES      RO      core    15:0 frames appended, 31:16 frames aborted, both
                                     since core reset and wrapping
=======  ==========  ======  ======  ===================================================

Bits outside the listed fields read 0, and writes to them are ignored. A CMD
write with neither bit set has no effect. Reads of a shadowed register return
the last value written. The coder uses
the value loaded at the last frame header, and a write in the cycle of that
load applies from the following frame. Writes to read-only registers complete
without error and have no effect. RO_DONE stays set until the next readout
starts or the core is reset. FRAMES counts frames appended and frames aborted
while the ring is not frozen.

ABORTED is set by the event that counts an aborted frame in FRAMES 31:16, and
the count and the flag change on the same core_clk edge, so one read of STATUS
tells whether a frame was lost since the flag was last cleared. It stays set
until STATUS is written with bit 5 at 1 or ``core_rst_n`` is asserted. Bits
4 and 5 of a STATUS write clear CMD_ERROR and ABORTED each on its own. In
release 1.1 bit 5 reads 0 and ID reads 0x4653_4301.

4.3 Handshake
-------------

An access to a core register is carried by a request toggle with held
address, write data and direction, synchronized into core_clk. The core
performs the access, holds the read data and answers with an acknowledge
toggle synchronized back into apb_clk, together with an error flag that is
set when the request met the core's reset. The held values do not change
until the acknowledge has arrived, and a new request is sent only after it.
Neither toggle moves with a reset of one domain alone.

5. Requests that meet
=====================

The outcome of each case in which requests meet on one address or resource
is given below.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
APB access to a core register while            completes with ``apb_pslverr`` high, read
``core_rst_n`` is asserted or its copy has     data 0, no effect
not yet released in the APB domain
``core_rst_n`` asserts while an access waits   completes with ``apb_pslverr`` high and
for the acknowledge                            read data 0 if its request met the core's
                                               reset, or without error, with the value
                                               read, if the core answered before its
                                               reset; a write may or may not have taken
                                               effect, and is cleared by the reset in any
                                               case
``apb_rst_n`` asserts during a transfer        the transfer is abandoned without
                                               ``apb_pready``; a core access whose request
                                               was sent, which can still happen at the
                                               first apb_clk edge after the reset falls,
                                               is performed exactly once, and one whose
                                               request was not sent is not performed
Access to a core register after ``apb_rst_n``  completes with ``apb_pslverr`` high, read
while an abandoned access is still in flight   data 0, no effect
``apb_rst_n`` alone after a completed          no effect in the core
transfer
APB access while ``apb_rst_n`` is asserted     not accepted, ``apb_pready`` low
Access in the first apb_clk cycle after the    accepted; a core register completes with
APB domain leaves reset                        ``apb_pslverr`` until the core copy of
                                               ``core_rst_n`` has released
Write to a shadowed register during a frame    takes effect at the next frame header
Write of 1 to both CMD bits                    ignored, sets CMD_ERROR
CMD.READOUT while not frozen                   ignored, sets CMD_ERROR
CMD.READOUT while a readout is in progress     ignored, sets CMD_ERROR
CMD.READOUT after a readout is done            starts a new readout of the same frames
CMD.RELEASE while a readout is in progress     ignored, sets CMD_ERROR
CMD.RELEASE while not frozen                   empties the table and clears a pending
                                               trigger
Trigger mark while a trigger is pending        ignored, the first trigger counts
Trigger mark while frozen                      ignored
Trigger on a frame that is dropped             held in the pix domain and delivered with
                                               the next accepted frame and its age
Frame table full when a frame is appended      the oldest frame is removed first
Write reaches the oldest frame's first word    the oldest frame is removed first
Frame aborted (start mark inside a frame, or   write address returns to the frame's
``pix_rst_n``)                                 start; frames removed meanwhile stay
                                               removed
Frames coded while frozen                      discarded, the table is unchanged
Frame that started while frozen, aborted       discarded, counted in FRAMES 31:16 and
after CMD.RELEASE                              sets ABORTED
Frame aborted while the ring is not frozen     counted in FRAMES 31:16 and sets ABORTED
                                               on the same core_clk edge
Frame aborted while frozen                     discarded and not counted, ABORTED
                                               unchanged
Abort counted in the cycle in which a write    ABORTED stays set, so no abort is lost
of 1 to STATUS bit 5 takes effect
CMD.RELEASE while ABORTED is set               ABORTED unchanged
``core_rst_n`` alone                           clears ABORTED
``apb_rst_n`` alone                            ABORTED unchanged
``pix_rst_n`` alone                            the frame in progress, if any, is aborted
                                               and, unless the ring is frozen, counted,
                                               which sets ABORTED; otherwise ABORTED is
                                               unchanged
``pix_rst_n`` while a trigger is pending       the trigger stays pending, and the frames
                                               after the reset count on from the frames
                                               before it (specification, section 12.3)
``core_rst_n`` during a readout                ``rd_valid`` falls at the next core_clk
                                               edge, the table is emptied
``pix_rst_n`` during a readout                 no effect on the readout
Words while ``core_rst_n`` is asserted         dropped, ``pix_overflow`` high, from the
                                               word on the port at the third pix_clk
                                               edge after ``core_rst_n`` falls; words at
                                               the first two edges may be accepted, and
                                               are lost with the frame in progress
Word while the strip buffers are full          dropped with the rest of its frame,
                                               ``pix_overflow`` high for each
=============================================  ==========================================
