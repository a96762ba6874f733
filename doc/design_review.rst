..
   ============================================================================
   design_review.rst : review findings, fixes and covering tests
   ============================================================================

====================================
strahan_fsc design review
====================================

The plan was reviewed in two rounds by reviewers who had only the
requirements and the plan, and the faults they could show are listed below
with the project's own findings. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument (testbench test plan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The port delivers a tile every 1,024 ns while coding takes 1,026
       cycles and the clocks are independent, so the 16 buffer rows fill
       after a few dozen tiles and every later frame loses words.
     - high
     - A minimum frame period of 516 pix_clk cycles (specification 4.5),
       which covers the coding time with 0.58% for clock difference.
     - ``min_period`` (240 tiles, ``pix_overflow`` low throughout),
       ``below_period`` (period 508 raises the flag)
   * - R2
     - A trigger written over APB reaches each slice after its own
       handshake, so the 64 slices freeze on different frames.
     - high
     - ``pix_trigger`` sampled with ``pix_sof``, carried as a mark in the
       frame's first buffer word, and a frame number in the frame header.
     - ``trigger_sweep`` (trigger in each cycle from -3 to +3 around a
       frame start, held frame numbers checked)
   * - R3
     - The frame banks' pins are all on their west edge; mirroring each
       wing's outer bank puts 523 pins of the east wing on the die edge.
     - high
     - In each pair the western bank is MY and the eastern bank R0, so the
       channel faces both pin edges.
     - CI floorplan check (pin edge of each bank against its channel)
   * - R4
     - "Lane l takes blocks 2l and 2l+1" leaves blocks uncoded with fewer
       than four lanes, and three lanes cannot split eight blocks.
     - medium
     - ``LANES`` is 2 or 4; with two, lane l rotates among blocks 4l to
       4l+3, and the frame header records ``LANES``.
     - Model round trip at ``LANES`` = 2 (model tests); the RTL is built and
       simulated at 4 only, so 2 is untested in RTL
   * - R5
     - Bypassed resets in test modes reach ordinary flops, and a
       synchronizer entry for the static ``scan_en`` matches nothing.
     - medium
     - Reset entries in func only, an "other" entry with its reason for the
       bypassed resets, ``scan_en`` as static.
     - Crossings check in all three modes; ``signoff run --early``; whole
       run on the ECO's database: crossings 14 of 14 items
   * - R6
     - The controllers' registers are clocked near the pin, far ahead of
       the rest of the domain, which breaks the 80 ps skew.
     - medium
     - The controllers' registers sit on a free-running branch built to the
       domain's mean insertion delay.
     - Skew script over every register and macro clock pin of each
       domain, every mode and corner (``make own-checks``): core_clk at
       most 73.9 ps, pix_clk at most 14.9 ps on the ECO's database
   * - R7
     - APB ports in capture, functional outputs in shift and ``scan_out`` in
       func have no timing.
     - medium
     - APB timed on ``scan_clk`` in capture, every unheld port on
       ``scan_clk`` in shift, ``scan_out`` gated by ``test_mode``, a false
       path to ``scan_out`` in capture with its reason.
     - ``signoff run --early`` in CI; constrained (26 of 26) and sdc (35 of
       35) checks in all modes on the ECO's database
   * - R8
     - An LVT tree from the north edge gives about 410 ps of insertion.
     - medium
     - SLVT clock path, wide M7 trunk to the sink centroid, 230 ps budgeted
       below the controller.
     - Insertion script, every mode and corner (``make own-checks``):
       core_clk at most 323.9 ps, pix_clk 152.6 ps at SS on the ECO's
       database; capture equal to func
   * - R9
     - Strip headers need a cycle of their own when four codes fill the
       cycle, which adds 8 cycles a tile.
     - medium
     - Block headers enter the ring with the strip's first codes, so one
       insert is at most 192 bits.
     - ``worst_codes`` (escape codes on every lane in every strip's first
       cycle); ``workload`` tile_cycles figure
   * - R10
     - Hold buffers on about 1,220 bank input nets push the block to about
       54,500 cells.
     - medium
     - Bank clock pins clocked about 50 ps early on the register tree;
       hold buffers counted in the budgets.
     - Hold buffers counted by kind after the tree (``make
       count-hold-buffers``): 1,387 in all, 42 at frame-bank inputs, 47 at
       strip-buffer inputs, 835 on scan inputs, 410 on register data, 41 at
       output ports; the block has 39,555 cells after the tree
   * - R11
     - Whole-word frame starts make a frame 47 words, so the ring holds 43
       frames.
     - medium
     - Block headers of 8 bits and a frame header of 64 bits.
     - ``capacity`` (frames held at 2.5 bits per pixel, printed)
   * - S1
     - After a drop or a core reset alone, the writer and reader lose step
       and later frames are coded with shifted rows or blocks.
     - high
     - After any drop the writer discards words until ``pix_sof`` and starts
       that frame on a fresh row; a start mark inside a frame makes the
       reader abort the frame, and the allocator removes its words.
     - ``below_period``, ``resets_alone``
   * - S2
     - A copied reset asserts asynchronously inside a running domain, so an
       APB write completes without error although it was lost.
     - high
     - Each copied reset passes two more flops so that it also asserts
       synchronously; the error response has priority over the
       acknowledge; minimum reset lengths follow (specification 3.3).
     - ``apb_reset``, ``resets_min``
   * - S3
     - A trigger is lost when the first word of its frame is dropped, so
       the slice never freezes and overwrites the burst.
     - high
     - The writer holds a dropped trigger with its age and delivers both
       with the next accepted frame; the allocator counts from the
       triggered frame.
     - ``trigger_sweep``; allocator rule in the model tests
   * - S4
     - With two lanes the frame's words can arrive back to back and fill
       the buffers within a legal frame period.
     - medium
     - A minimum row period of 16 pix_clk cycles with two lanes
       (specification 4.5); four lanes are built.
     - Specification only; two lanes are not built
   * - C1
     - ``core_clk`` and ``pix_clk`` were held at 0 by case analysis in
       shift, so the controllers' sequencers and pulse gates were untimed
       there, although both clocks run through shift and each controller
       must see ``scan_en`` fall on its own clock.
     - high
     - Both clocks defined in shift at their functional periods and
       uncertainties; the muxes' select, held by the case analysis on
       ``test_mode`` and ``scan_en``, keeps them off every other register.
     - Whole sign-off run in all modes (slack, clocks, crossings,
       constrained, sdc pass in shift); pulse-gate check in shift and
       capture at SS, TT and FF (``make own-checks``), which fails on the
       old shift constraints
   * - C2
     - Data-pin slew on the frame-bank write bus: 35 pins over 0.32 ns at
       SS on eco7, worst 0.757 ns. The nets cross the inner bank and run 2
       to 3 times their half perimeter in the crowded channel, beyond the
       placement estimate, and the ECO's whole reroute recreated the
       misses it had just repaired.
     - high
     - Slew, capacitance and hold repaired against the global routes with
       20%, 20% and 12 ps of margin before detailed routing; the ECO routes
       on the database's kept guides and repairs with 5% and 5 ps.
     - Electrical check of the clean ``make signoff`` (run c2: no data pin over 0.32 ns at any corner, worst 0.298 ns at SS; the ECO's repair on the routed database found no slew miss)
   * - C3
     - core_clk skew 73.9 ps against 80 ps and hold +2.9 ps at FF on eco7.
     - medium
     - Macro branches at most 50 ps before the latest register (the strip
       buffers' rclk was the earliest sink); hold repaired at global route
       with 12 ps of margin and in the ECO to 5 ps.
     - Skew script and slack check of the clean ``make signoff``
       (run c2: hold +6.0 ps at FF; core_clk skew 73.1 ps, 2.5 ps better than c1, since the macro branches arrive about 24 ps earlier once routed than the tree estimates; both margins stay under 10 ps, and the remaining fix is listed in the closure record)
   * - C4
     - The own simulations drew fresh seeds each run, so a sign-off run
       could not be repeated exactly.
     - low
     - Fixed seeds in ``make signoff`` (scan shift 20261, capture 11, 23,
       37, reset 41, 53, 67); ``OWN_SEEDS=random`` draws new ones.
     - Own checks of the clean ``make signoff``, seeds printed in each log
   * - C5
     - The bench measured throughput by polling FRAMES over APB, to about
       1.5 cycles, and did not judge ``pix_overflow`` during the pix
       domain's own reset.
     - medium
     - The bench times each FRAMES read to the core_clk edge and keeps the
       only tile time that fits every read (1,026 cycles, as specified);
       ``resets_alone`` sends words during and after the pix reset and
       judges every flag.
     - ``workload`` and ``worst_codes`` (tile_cycles 1,026, exact);
       ``resets_alone`` and ``resets_min`` (pix reset flags); both seen to
       fail on a faulty copy
   * - C6
     - The README picture showed mostly M7 straps and not the floorplan.
     - low
     - A floorplan picture by unit with the macros, the standard cells by
       unit and the clock trunk, straps left out (``make
       picture-floorplan``).
     - ``runs/floorplan.png`` from the final database
   * - H1
     - The hand-off SDCs source a file of the sign-off installation and test
       a flow variable to place the port budgets, so none of them loads at
       the die.
     - high
     - ``make views`` writes each mode's constraints in plain SDC, with the
       port budgets' reference resolved to the register clock pin nearest
       the mean clock arrival of the final layout.
     - ``make views``: a plain OpenSTA session on the hand-off netlist, SPEF
       and each written SDC gives the project constraints' worst setup,
       worst hold and port slacks within 1 ps at SS, TT and FF
   * - H2
     - The Liberty models drop the derates and give one clock-to-output for
       setup and hold, so at the readout port their hold reads 20 to 35 ps
       better than flat timing.
     - medium
     - Each raw model is timed at a small top, and every arc that reads
       better than flat timing of the block with the same budgets is moved
       by the difference and a guard of 2 ps (integration note, section
       1.2). The writer's own source shows why it cannot be set to do this.
     - ``make views-top``: port-by-port comparison of models against flat
       timing at SS and FF, failing where a model reads better by more than
       1 ps
   * - H3
     - The views held three identical SPEF files named for corners that the
       single extraction does not have.
     - low
     - One SPEF file, named for the extraction, which serves every corner.
     - ``make views`` file list
   * - H4
     - The capture netlist simulation kept scan_clk running through
       capture, while the documented protocol stops it low.
     - medium
     - The simulation stops scan_clk low from the last shift edge through
       the scan_en fall, the two pulses and one period after scan_en rises,
       and checks that the APB domain's 108 registers hold their state.
     - Capture simulation of the clean ``make signoff`` (seeds 11, 23, 37);
       seen to fail with one APB register on core_clk's tree and with
       scan_clk left running
   * - H5
     - Hold was +6.0 ps at FF on the strip buffers' write inputs and
       core_clk skew 73.1 of 80 ps, both from known causes.
     - medium
     - The macro branches' target allows for the tree's loading and for
       the 12 ps by which routed macro branches come out early. Hold is
       repaired to 20 ps at global route, sized from the 6 ps lost on these
       endpoints, a second time after legalization, and to 10 ps by the
       ECO on the extracted routes.
     - Slack check and clock-tree check of the clean ``make signoff``
   * - H6
     - The block had no spare cells, so every logic fix after tape-out
       would need new base layers.
     - medium
     - 36 groups of eight gates and 18 flops, spread by the standard-cell
       density of each unit (specification, section 15.7).
     - Floorplan check's spare count in CI and on the final layout; seen to
       fail on spare flops without a clock
   * - H7
     - In shift and capture the reset ports reach every register past the
       synchronizers, yet their hold false path gave the reason that an
       asynchronous reset has no hold relation to the clock.
     - low
     - The tester holds the resets inactive through shift and capture, and
       the shift and capture constraints hold them so by case analysis. The
       func and flow exceptions state their real reasons.
     - ``sdc``, ``exceptions``, ``constrained`` and ``crossings`` checks of
       the clean ``make signoff``
   * - H8
     - The README called DRC and LVS clean without the sign-off run's own
       limits on them, and the six compare points left to random cycles
       were not written down.
     - medium
     - The README, the run record and the release notes state the sampled
       DRC windows with the markers by rule, the LVS limits and the cause
       of the six points.
     - README, run record and release notes of release 1.1
   * - P1
     - The rate controller sees a frame's end several cycles after the
       strip reader has started the next frame, so it cannot choose the
       next frame's first step in time.
     - medium
     - The rate controller forms the next frame's ``q_0`` at the start of
       strip 7, and the strip reader takes it or ``QINIT`` by whether the
       previous frame ended with rate control on. Strip 7's code bits,
       complete only at the frame's end, reach the following frames through
       the carry ``K`` of the strip targets (specification, section 11.1).
     - ``workload`` and ``capacity`` (exact bitstreams with rate control);
       the model's rate tests on three contents
   * - P2
     - The kit's strip-buffer model has ports that differ from its LEF, and
       both shipped models OR a write into the stored word.
     - medium
     - The project's own behavioral models of both macros, named under
       ``[[macro]]``.
     - Every bench run; the macros check of the sign-off
   * - P3
     - Every prediction within a strip is a multiple of the step ``2^q``,
       because each block starts from 512 and every reconstruction is
       rounded to the step, so ``R = clamp((x + h) & ~(2^q - 1))`` and the
       lane's correction by the low bits of ``P`` never applies. The
       mutation analysis shows it: inverting a condition of the registered
       prediction survives every run.
     - low
     - None yet. The logic is correct and small (about ten flops and a
       q-bit compare per lane); it is to be removed at the next change of
       the lane, with a proof of the invariant.
     - Mutant survivor in ``fsc_lane`` (recorded in the run records)
   * - P4
     - In shift the pix controller's mux can pass the gated functional
       clock beside ``scan_clk`` only if the gate were open, and the gate
       is closed whenever ``test_mode`` is 1 and no capture is under way. A
       select stuck on the functional side is therefore invisible.
     - low
     - None needed; the capture netlist simulation checks that no
       functional pulse reaches either domain in shift.
     - Capture netlist simulation; mutant survivor in ``fsc_clock_mux``
   * - P5
     - At a frame's end on a word boundary, an offset moved to the other
       half of the packer's ring instead of staying gives the same words:
       the halves are symmetric and nothing but the offset's position within
       a half reaches the output.
     - low
     - None needed; no padding word is emitted either way, which
       ``worst_codes`` checks on frames that end exactly on a word.
     - ``worst_codes`` (word_boundary case); mutant survivor in
       ``fsc_packer``

Release 1.3 review
==================

The clock gating of release 1.3 (specification, section 16) was reviewed
in the same way before its RTL. The rows below give the findings on the
plan and on the specification's section, each with its covering test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Each macro keeps its own enable, so a frame-bank or strip-buffer
       gate held open (a mutant or a decode slip) changes no data. The
       bench, equivalence and scan capture all pass, and only power moves:
       three banks held open (2.0 mW each) still meet the 55.0 mW goal.
     - medium
     - Each macro wrapper asserts that its gated clock rises in exactly
       the cycles in which the memory's enable is set, which every bench
       and mutant run evaluates, and an own check counts each macro's
       clock edges against its accesses in the workload.
     - The wrappers' assertions in every bench run; the held-open bank
       mutant (``make gate-mutant``); the gate activity check
   * - G2
     - The banks were the latest core_clk sinks in release 1.2 (269.6 to
       322.1 ps against a register mean of about 304 ps) and the latest
       bank's branch held only repeaters. A gate added as a new stage
       (16 to 40 ps) takes insertion to about 362 ps and skew to about
       92 ps in every mode.
     - medium
     - The bank gate takes the place of the first repeater of its branch,
       or the branch taps the tree one stage earlier, the bank pins move
       toward 50 ps ahead of the registers, and the clock stage fails if a
       macro clock pin is later than 330 ps at SS.
     - The clock stage's own bound; the clock-tree check in every mode
   * - G3
     - Release 1.2 had 5,043 hold buffers. Removing the expected 3,000
       leaves about 2,043 against a goal of 2,000. The 1.2 losses between
       global route and extraction already contain the estimate error
       that the correlation removes, so taking them as margins with
       corrected RC counts it twice, and a margin equal to the loss aims
       at 0 ps, below the +8 ps goal.
     - medium
     - Each class's loss is measured on a 1.3 trial with the corrected
       estimates, hold is repaired on extracted parasitics in the ECO
       stage to +10 ps at FF, and buffers are counted after the ECO.
     - Hold buffers by class after the ECO (run record); sign-off hold at
       FF
   * - G4
     - Row P3's invariant is false. With ``q = 1``, ``P = 512`` and
       ``x = 1023``, ``r = 256`` and ``R = clamp(1024, 0, 1023) = 1023``,
       so the next prediction is odd and the lane's correction by the low
       bits of ``P`` does apply on saturated pixels. Removing it would
       change the bitstream.
     - high
     - The correction stays and no proof is claimed (specification,
       section 16.9). The survivor of P3 is a missing saturated-pixel
       case in the bench, which is locked, so it stays a listed miss.
     - ``make formal-lane``: the invariant is proved by abc pdr only
       while no pixel lies within half a step of full scale, and the
       bounded check without that assumption finds the saturated case;
       pending list
   * - G5
     - Section 16.4 placed the bank pins 50 ps ahead of the register mean,
       against section 15.3's 50 ps before the latest register. With a
       symmetric register spread of 70 ps that gives 85 ps of skew, and
       the hold at the bank inputs depends on the lead over the write-bus
       copies that launch them, not over the mean.
     - high
     - Section 16.4 keeps section 15.3's target, no bank pin earlier than
       the earliest register, and states that bank input hold follows the
       lead over the launching copies.
     - The clock-tree check in every mode; hold buffers by class
   * - G6
     - A bound of 330 ps on macro and gate pins alone passes a tree whose
       banks sit at 300 ps and whose registers reach 380 ps, which only the
       full sign-off run would reject hours later.
     - medium
     - Open. The bound is to cover every clock sink, registers included.
       The clock stage of release 1.3 bounds macro and gate pins only,
       and its registers reached 340.5 ps there (run t4), under the
       350 ps limit, which the sign-off command and the clock-tree check
       hold on the routed block.
     - The clock stage's own bound (macros and gates); the clock-tree
       check on the final layout
   * - G7
     - The reset term of a register gate named only the core reset. A
       group cleared by a copy of the pix or APB reset (for example the
       strip reader's release pointer) keeps its old value when that reset
       acts alone with the load idle, and the pointers then disagree.
     - medium
     - The enable is the load OR every reset that clears the group, the
       copies included, and the data path uses the same reset term
       (section 16.3).
     - ``resets_alone``, ``resets_min`` and ``apb_reset`` bench runs;
       the four-state reset check on the netlist
   * - G8
     - "Every gate" with ``scan_en`` as test enable would include the
       clock controllers' gates, which would then pass a third, short
       pulse when ``scan_en`` falls while the functional clock is high.
     - medium
     - Section 16.1 excludes the controllers' gates, whose test enable is
       tied low as before.
     - Capture netlist simulation (two pulses a capture)
   * - G9
     - The kit's Liberty has no condition on the gate's rising arc, so a
       run-time copy with the fall arc's condition removed would differ
       from the kit's view without need.
     - medium
     - None. OpenSTA propagates no clock through the kit's gate while ENA
       or SE is held at 1 (seen in the block's sessions, and the reason
       the sign-off command times such gates itself), so the copy stays
       and section 16.5 gives the reason.
     - Sign-off's slack check, which times the gated registers
   * - G10
     - Moving an enable from a multiplexer select to a gate that is
       clocked up to 150 ps earlier costs about 130 ps of setup, and an
       enable with less slack in release 1.2 fails. A launching flop
       earlier than the gate can also make the gate's hold tight.
     - medium
     - Section 16.5 keeps a group ungated where its enable cannot meet the
       budget after placement, and states that hold at the gate is timed,
       not assumed.
     - Sign-off's setup and hold in every mode and corner
   * - G11
     - The enable duty of an APB group was to be counted in core cycles,
       ten times its own clock's, so every APB group would pass the rule.
     - low
     - The duty is counted in the cycles of the group's own clock.
     - The gate activity check's table
   * - G12
     - ``scan_en`` must reach every SE pin, the gates' included, before the
       first capture pulse, and section 16 gave no budget for it.
     - low
     - Section 16.6 gives the budget and the tester's rule. The own check
       of ``scan_en`` against the first capture pulse already covers every
       SE pin, the gates' included.
     - Own check ``scan_enable`` at SS, TT and FF
   * - G13
     - The plan for release 1.3 takes no functional register as clock
       gated in release 1.2, but synthesis inferred 173 gates over 2,668
       of the 6,170 flops (groups of 10 to 257 flops). The register lever
       therefore acts on fewer flops than the plan assumed, and its share
       of the 13.2 mW goal is smaller.
     - medium
     - Synthesis infers no gate any more. Every register gate is written
       in the RTL by the rule of section 16.3, and the power goal stands.
     - Synthesized cell report (no gate outside the RTL's); sign-off power
