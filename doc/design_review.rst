Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later
reading of the plan. Each row gives the failing case, its severity, what
changed in the plan and the test or run that covers it. Bench runs are named
by their ``+test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The inverse transform ran columns first. The decoder runs the
       horizontal pass first and rounds between the passes, so a lone
       ``W[0][1] = 6`` gives 1 in the decoder and 0 in the plan, and most
       random sparse blocks differ. The block's reconstruction would drift from the
       decoder's.
     - high
     - Dequantizer and inverse transform follow the decoder, horizontal pass
       first. The inverse gathers the stored columns first and delivers
       raster order.
     - Every reconstruction beat is compared with the model in every run;
       ``extremes`` has winners with a single nonzero level in each position.
   * - DR-02
     - The level header carried the nonzero count and last position, which
       exist only after the 64th level, while the port drains two levels a
       beat. The block deadlocks, needs a 64-level buffer, or slows the
       winner path. One-candidate blocks decided every 16 cycles also broke
       the latency.
     - high
     - Header, 32 level beats, trailer with count and last position. A
       34-level FIFO. The decision waits until the quantizer is idle and the
       level FIFO is empty.
     - ``single`` (back-to-back one-candidate blocks, latency at most 76
       cycles each) and ``backpressure`` (long ``lvl_ready`` stalls, no
       deadlock).
   * - DR-03
     - One shadow copy at a macroblock boundary was neither atomic (a QP change
       takes several writes that can straddle a boundary) nor aligned (the last
       block of one macroblock is quantized while the next is estimated).
     - high
     - ``APPLY`` bit, two settings banks loaded at a macroblock start, a bank
       bit carried by every block, QP in the level header.
     - ``settings``: changes with ``APPLY`` in free-running traffic and a
       write sequence across a boundary without ``APPLY``, each macroblock
       checked with its own settings.
   * - DR-04
     - An AXI reset alone cleared the settings that the core copied at its next
       boundary, and an asynchronous clear could hit the copy cycle.
     - medium
     - The core copies only on ``APPLY``, which the AXI reset clears. AXI
       registers take their reset synchronously.
     - ``axil_reset``: AXI reset alone in mid-traffic and in the copy cycle,
       level output unchanged, access in the first cycle after.
   * - DR-05
     - A core reset alone in mid-candidate left the candidate stream out of
       step for good.
     - medium
     - ``rst_n`` is shared with the stream partners, streams restart at a
       macroblock start marked in the tag, and misplaced beats are counted.
     - ``core_reset`` (mid-candidate and mid-macroblock, minimum length,
       transfer in the first cycle after) and ``protocol``.
   * - DR-06
     - With the core in reset the register file answered for counters held in
       the core, so an access reached logic in reset.
     - medium
     - Every software-visible register is in the AXI domain. Core events
       arrive as per-cycle increments and a status bit shows the core in
       reset.
     - ``core_reset`` (AXI accesses during a core reset) and ``axil`` (two
       core events in one AXI cycle counted exactly).
   * - DR-07
     - 66 cycles per block cannot hold if the next macroblock waits for this
       one's reconstruction (at least 75.7 cycles per block).
     - medium
     - ``block_cycles`` is defined on a free-running stream. The turnaround
       of a dependent macroblock is measured separately.
     - ``workload`` prints ``FIGURE block_cycles``; ``turnaround`` asserts the
       specification's bound.
   * - DR-08
     - At two samples per cycle, four candidates took 96 cycles per block.
     - medium
     - The candidate limit per block equals ``SAMPLES_PER_CYCLE``. A candidate
       beyond it is evaluated and counted as a protocol error. The design is
       built at four samples per cycle.
     - ``protocol`` sends one candidate beyond the limit and checks the result
       and the error count.
   * - DR-09
     - The south row had 284 um for three openings at a width of 1950 um, and
       its traffic needs about 270 um. A smaller cell area shrinks the outline
       and the openings no longer fit.
     - medium
     - Minimum width of 1950 um, checked at the first synthesis, with the
       background-difference coefficient pair as an island in the middle band
       as the fallback.
     - The floorplan check in CI measures the openings. Global-route
       congestion at the south mouths is read at trial placement (run
       records).
   * - DR-10
     - The SoC's divider makes ``axil_clk`` trail ``clk``, which coincident
       edges and 40 ps of hold uncertainty do not show.
     - medium
     - 0.2 ns of extra setup and hold uncertainty between the two clocks, and
       a matching requirement on the SoC.
     - Timing in every mode with the inter-clock uncertainty, in the early
       sign-off run and the full one.
   * - DR-11
     - The SRAM numbers were misread. Data and mask hold is up to 1.10 ns at
       slow and the enables have positive setup, so an early SRAM clock is not
       free.
     - low
     - Numbers corrected, lead set by script and measured at both corners, one
       delay cell per driven input planned, ECO hold budget counted at the
       first full pass.
     - Own SRAM clock-lead script at both corners, hold at SRAM pins in the
       sign-off report, the ECO endpoint count.
   * - DR-12
     - A column shift of 5 overflows 16 bits on a flat difference residual of
       260.
     - low
     - Column shift of 6.
     - ``extremes``: extreme residuals of both forms in every position.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - An asynchronously asserted reset of one domain reaches registers in the
       middle of a transfer from the other. An AXI reset landing inside the
       settings' setup window can clear some QP bits while ``APPLY`` stays
       set for the core to copy. A core reset can tear an AXI counter update.
       Static timing does not see clear-to-output paths.
     - high
     - Both reset edges are synchronized by plain flip-flops and every
       register resets synchronously, so each change between the domains is
       a timed path. Minimum reset lengths are counted in both clocks.
     - ``resets``: each reset swept across every cycle of a transfer between
       the clocks, at minimum length; timing of the reset paths in sign-off.
   * - DR-14
     - No rule freed a source slot. Freed after the last evaluation, a slot
       could take the next macroblock's source while a stalled reconstruction
       still had to read its background.
     - high
     - A source slot is freed only after the reconstruction's last
       background read for block Cr of that macroblock.
     - ``backpressure`` holds ``rec_ready`` low for long stretches with the
       source stream running ahead, and checks every difference-form
       reconstruction.
   * - DR-15
     - After a core reset alone the settings in use were undefined and could
       differ from what software reads back.
     - medium
     - A core reset clears both banks. ``cand_ready`` stays low until
       software sets ``APPLY`` again, and a sticky status bit records the
       reset.
     - ``core_reset``.
   * - DR-16
     - Settings written while ``APPLY`` was pending could be copied half
       updated, and a second ``APPLY`` in the copy cycle could be lost.
     - medium
     - While ``APPLY`` reads 1, writes to the settings and to ``CTRL`` are
       refused with SLVERR and change nothing.
     - ``settings`` (writes while pending, a write in the copy cycle).

Review after the first full pass
--------------------------------

The first full pass closed at four samples a cycle with a quantizer that had
no position scale. The plan was changed in three places (sizing, quantizer
normalization, SRAM clock lead) and the changes were reviewed again by a
reviewer who had only the requirements and the plan. DR-17 to DR-19 come
from reading what had landed, the rest from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - The first synthesis at four samples a cycle counted 66,779 logic cells
       against about 33,000, and the value 2 had never been built although
       the plan sets the parameter to come nearest that size.
     - high
     - The forward path was built at 2. Both values were synthesized with
       the same settings and the default became 2 (66,597 against 72,409
       logic cells with the normalized quantizer). The specification states
       that size as the corrected planned size.
     - Run record 009 (trial syntheses by unit); ``make bench-runs`` runs
       every bench run at both values.
   * - DR-18
     - The quantizer had no position scale while the decoder's dequantizer is
       flat, so a lone (1, 1) coefficient came back at (442/512)^2, about 75%
       of its amplitude, at every QP.
     - high
     - The quantizer constant combines the QP step with the position scale
       of the class pair, from a table registered ahead of the multiplier.
     - ``extremes``, which opens with a single-basis residual at every
       position at QP 4, 28 and 51 in both forms, bit-exact against the model
       and within one quantizer step; ``make bench-positions-fails`` shows the
       bound failing at 180 of 192 positions with the scale taken out of the
       model.
   * - DR-19
     - The SRAM clock lead window of 0.3 to 0.5 ns at both corners cannot
       hold, because the lead is buffer delay and falls about 2.3 times from
       slow to fast. It stood as a failing own check and kept the block from
       sign-off.
     - medium
     - The lead is a design setting aimed at 0.45 ns at the slow corner.
       Setup and hold at the macro pins are timed at both corners by
       sign-off, and the lead is reported at both corners as a figure.
     - Sign-off setup at slow and hold at fast on the SRAM pins;
       ``make sram-lead`` reports the lead (specification, *Measured lead*).
   * - DR-20
     - A first draft of the normalization took the norms of rows 4 to 7 as
       mirrored. They repeat rows 0 to 3, so the mirrored table puts the
       wrong scale on 44 of 64 positions, brings (4, 4) back at 1.34 times
       and overflows the 13-bit level at QP 0.
     - high
     - The class of an index is its value mod 4; the full 8x8 scale table is
       in the specification. The largest level is 3064 (DC at QP 0).
     - ``extremes`` (all 64 positions); the bench checks the model's tables
       against the figures that the specification quotes at every start.
   * - DR-21
     - With a position scale, one threshold and one distortion constant per
       QP fit only one class. At QP 24 the first nonzero level comes at 43
       for DC but at 32 for (1, 1), so the estimate miscounts the coded
       coefficients and the last position.
     - medium
     - The threshold, the distortion weight and the distortion constant are
       tables by QP and class pair derived from the quantizer's constant and
       offset, so a coefficient is significant exactly when its level is
       nonzero. ``DZ_THRESHOLD`` and ``DIST_SIG`` left the register map.
     - Every block of every run: the model's count and last position of the
       winner equal the level trailer.
   * - DR-22
     - At two samples a cycle the column pass takes 32 cycles, so the
       decision comes later and the macroblock turnaround grows.
     - medium
     - Forward depth 51 to 53 cycles and turnaround 496 of the 500 cycles
       that are this block's share are stated; the integration notes give
       the prediction stage 84 cycles of the 584.
     - ``turnaround`` at 2 (496 cycles) and at 4 (477); the forward depth is
       checked on every block that meets a free winner path.
   * - DR-23
     - A table of cells by unit at both values in the specification would be
       a comparison of methods, which the requirements exclude.
     - low
     - The trial syntheses are kept as a run record; the specification gives
       the chosen value's size only.
     - Run record 009.
   * - DR-24
     - A mutant of ``bank_ok`` (the term ``~(apply_pending & other_busy)``
       stuck at 1) survives, and was left as looking unreachable.
     - medium
     - None in the design. The term cannot decide a macroblock start: at
       most two blocks are open and at most three are in the winner path,
       and after a bank switch six blocks of the new bank come before the
       next start, so the other bank is always free by then. The mutant is
       listed as a survivor that no port can tell apart.
     - ``make formal`` proves it at both sample rates (front, back and top
       tasks on abc pdr); ``make formal-fails`` sees the proof fail when the
       decision limit is lifted. ``settings`` ends with APPLY pending at
       macroblock starts while the other bank drains under output stalls.
   * - DR-25
     - Core event counts lose one to three events in the last core cycles
       before a core reset, and the interface did not say which.
     - low
     - The interface gives the rule by clock edge: an event is counted when
       the AXI edge that adds it comes no later than the edge at which the
       core takes the reset.
     - ``core_reset`` checks all six counters exactly across core resets
       aimed so that candidates and blocks fall on both sides of the cut;
       ``make bench-reset-rule-fails`` shows the check failing with the
       hand-over window moved by one cycle.

Review of the industrial revision and the hand-off
--------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - The industrial configuration included the commercial limits, so the
       command held the industrial revision to 1.2 ns and 40 ps. Its own
       60 ps clock entries came after the included ones, where the first
       matching entry binds, and the 0.9 ns limit reached the check only
       through the constraints.
     - high
     - The configuration includes the industrial limits file and no longer
       repeats the clock entries.
     - The industrial sign-off run reads 60 ps in its ``sdc`` item and 0.9 ns
       in its ``electrical`` item (run record 015).
   * - DR-27
     - The ECO judged setup only by the worst path of each mode, so a loss on
       the SRAM or transpose paths, where the extra hold margin lands, could
       hide behind it. Its own hold figure (0.047 ns) also differed from
       sign-off's (+0.064 ns) on the same layout, because its one session
       with every corner loaded chose other reference registers for the
       port budgets.
     - medium
     - The ECO keeps setup for four groups (into and out of the SRAMs and the
       transpose arrays) and refuses a step that lowers any of them. Its
       figures come from sessions of one mode and corner, read as sign-off
       reads them. Losses after routing are recovered by sizing gates by
       measured gain, and the routed figures are compared to the picosecond.
     - ``doc/eco_record.rst`` (hold, transition and setup by mode and corner,
       and the four groups); ``make eco-record-fails`` fails on a lowered SRAM
       group; run record 014.
   * - DR-28
     - A mutant of the coefficient store that holds the half select of
       ``ram1``'s write enable at 1 (``write_high <= col_valid``) survives.
       It writes the half-0 data into ``ram1`` one cycle before the half-1
       write replaces it, and a core reset between the two writes leaves it
       there, because neither the write registers nor the SRAM are reset.
     - low
     - None in the design. No read can see it: a region is read only after
       its decision, and a region left in that state by a reset is allocated
       and written again before any read.
     - ``make formal`` proves at both sample rates, on a copy patched with
       ``tests/cases/coef_half_mutant.patch``, that every ``ram1`` read after
       the first core reset finds the word that the unchanged store holds,
       with no write in the same cycle; ``make formal-fails`` sees the proof
       fail with a trace when the half-1 write is dropped too. The step from
       equal reads to equal ports is argued, since the proof does not model
       the SRAM's contents.
   * - DR-29
     - The rules for the ECO and the hand-off views were nested ``eval`` and
       ``call`` macros that a reader could not follow.
     - low
     - ``eco/eco.mk`` and ``flow/handoff.mk`` are plain and pattern rules
       whose stem is the revision, and each revision's views are written
       again when its layout, extraction, constraints or scripts change in
       content.
     - ``make handoff`` and ``make handoff-check`` from a clean checkout in
       the release run.
   * - DR-30
     - The layout picture was dominated by the power grid, so the placement,
       the unit regions and the pin bands could not be read.
     - low
     - The picture is drawn from the routed DEF with the cells coloured by
       unit, the macros, the pin bands and the keep-out outlined, and no
       grid or fill.
     - ``make picture`` (``doc/layout.png``).
   * - DR-31
     - The LEF abstract obstructed every layer over the whole block,
       TopMetal2 too, so the chip's top grid could not pass over the block
       although TopMetal2 belongs to the chip, and the chip could not route
       to a monitor in the south-east keep-out.
     - high
     - The view writer takes the TopMetal2 obstruction out of the abstract
       and cuts the keep-out square out of every other layer's obstruction.
     - ``make handoff-check`` fails on an abstract that obstructs TopMetal2
       or the keep-out, seen on copies with the obstructions put back.
   * - DR-32
     - The timing models carry the block's 5% derate in their setup and hold
       arcs but not in their clock-to-output arcs, and fold in the clock
       tree, which the integration notes did not say. Timed without a derate
       on the block, ``lvl_data[9]`` reads 145 ps early at slow.
     - medium
     - The integration notes say that the chip must time the block with
       propagated clocks and derate its delay arcs as its own cells.
     - ``make handoff-check`` compares the arcs of four boundary paths with
       the block's own timing at every corner, and fails if either
       convention changes.

Review of the area recovery
---------------------------

The inverse transform's two arrays became one, and the quantizer's block
interval grew from 34 to 45 cycles. The specification was changed first and
reviewed by a reviewer who had only the specification and the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - The decision rule still let a block enter when the quantizer was idle
       and the level FIFO empty. One-candidate blocks at 4 would then be
       taken 40 cycles apart, and word 0 of the next block would land in
       ``A[0][0..3]`` at the end of cycle 48, before the vertical beats of
       cycles 49 to 53 read it, so ``E[5..7][0..3]`` would be wrong.
     - high
     - *Decision* states that the winner path is free only 45 ``win_clk``
       cycles after the previous block entered. The quantizer's interval
       count, which already ran on ``win_clk``, holds the rule.
     - The assertion ``next_block_after_reads`` in every bench run. With a
       44-cycle interval it fires in ``single``, ``backpressure`` and
       ``static``, and ``make bench-interval-fails`` sees ``single`` fail on
       it and, without it, on the reconstruction check.
   * - DR-34
     - The schedule said its cycles were ``win_clk`` cycles and then gave
       core-cycle figures (64, 40, 97). Counted in core cycles, a stall from
       core cycle 21 to 60 would let the next block in at cycle 21.
     - low
     - The rule names ``win_clk`` cycles, the core-cycle figures are
       labelled, and the text says that the count stops with ``win_clk``.
     - The text. The bench's stall runs (``backpressure``, ``static``)
       reach the bound.
   * - DR-35
     - The text said that the bound acts only for one-candidate blocks and
       after a drained FIFO, but blocks of two candidates at 4, of one
       candidate at 2, and a full set after a reconstruction stall are also
       paced by it.
     - low
     - The text names every case. All of them stay within the 97 cycles of
       1080p30, and a full set of candidates is not paced.
     - ``workload`` keeps ``block_cycles`` at 64.00 and ``turnaround`` at
       496 and 477 at 2 and 4.
   * - DR-36
     - The schedule did not say when a gathered word is written. Read as
       "written at the end of cycle 9 + w", beat 0 would read the previous
       block's ``G[0][7]`` from ``A[7][0]``, and the bound would be 44.
     - low
     - Word ``w`` is written at the end of cycle ``8 + w``. The bound of 45 is
       exact: at 44 the next block's word 0 corrupts ``E[7][0..3]``.
     - ``make bench-interval-fails`` (44 cycles fails); every run passes at
       45.
   * - DR-37
     - The vertical pass was said to read the results in raster order,
       while it reads four columns of ``G`` a beat and only its output is in
       raster order. ``A[u][v]`` reused ``u``, the frequency index of
       *Arithmetic*, for a sample column.
     - low
     - The text says that the output leaves in raster order and names the
       entry ``A[j][v]``. It also says that ``rdo_recon`` keeps a static
       block's update samples, since the vertical pass runs once.
     - The text. ``static`` compares every update beat with the model.
   * - DR-38
     - The figures under *Size* (10,600 flip-flops, 66,600 logic cells)
       still counted the 1,024-bit gather array.
     - low
     - *Size* gives the synthesis figures after the area recovery, with the
       run that made them.
     - The trial synthesis of the area recovery, recorded in ``runs/``.

The storage narrowing and the new clock gates were reviewed in a second round
by a reviewer who had only the specification and the change. That review came
after their RTL had been written, and its findings changed only the text. DR-46 to DR-48
came from the ECO's own check and from the first sign-off run of the smaller
layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-39
     - "A FIFO of 34 levels" read as 34 beats, and a 13-bit entry cannot
       hold a header of QP 63, form 1, mode 15, block 5, static (0xDFBF) or
       a trailer with last index 47.
     - low
     - The header and trailer leave from the output register and never
       enter the FIFO, which the text now says: 17 entries of one beat, two
       13-bit levels each.
     - Every bench run compares each level block, header and trailer
       included, with the model.
   * - DR-40
     - The reason for 13-bit levels was stated for any coefficient up to
       24512, but at class pair (1, 1) and QP 0 such a coefficient gives
       4111, which does not fit.
     - medium
     - The text gives the bound per position: 24512 only at DC, 17428 at
       (1, 1), and at most 3064 and at least -3060 over every QP and class
       pair.
     - ``levels_fit_entry`` in every bench run; ``make level-fit-fails``
       writes 4096 and sees it fire.
   * - DR-41
     - The clock gate text did not say which groups sit behind the winner
       path's gate. An east port slice gated on ``win_clk`` would miss a
       beat while the FIFO drains during a stall.
     - medium
     - The text gives the clock of every gated group. The port slices, the
       FIFO entries and the decision queue are on ``clk``; only the inverse
       transform entries, the block registers of the quantizer and
       dequantizer and the update buffer are on ``win_clk``.
     - ``backpressure`` holds ``lvl_ready`` and ``rec_ready`` low at
       random (60% and 70% ready) and compares every beat with the model.
   * - DR-42
     - ``test_mode`` opens every gate, also in capture, so a stuck-at fault
       on a gated group's load enable is not observed there. The text gave
       an inconsistent reason for keeping multiplexers on counters, since
       the winner path's gate lets its counters run in test mode too.
     - medium
     - The reason is stated as it is (only data registers are gated, so that
       no counter moves in test mode where it would not in the functional
       mode) and the winner path's gate is named as the exception, as in
       release 1.0. Release 1.2 opens the gates from ``scan_en`` alone
       (DR-49 to DR-62).
     - Scan shift simulation through every chain (``make signoff``), and
       the capture test of release 1.2 (``make capture-test``).
   * - DR-43
     - "Every register takes its reset synchronously" no longer held for a
       gated data group whose enable is low in reset.
     - low
     - The text says that every register with a reset takes it
       synchronously. Data groups without a reset are loaded before they
       are read.
     - ``make xcheck``: no control output is unknown after either reset.
   * - DR-44
     - The shift-of-5 example named a flat residual of 260, but 256 already
       overflows: (256 * 4096 + 16) >> 5 = 32768.
     - low
     - The text says 256 or more.
     - The text.
   * - DR-45
     - The size figures and the measured SRAM lead predated the change.
     - low
     - *Size* and *Measured lead* give the figures of release 1.1.
     - The trial synthesis and the record run of release 1.1, in ``runs/``.
   * - DR-46
     - The ECO's setup groups named the inverse transform's two old arrays.
       Its check only asked for some register across all patterns, so the
       forward arrays alone passed it and the transpose groups left the
       inverse transform out.
     - medium
     - Each array's pattern must find registers, and the inverse transform
       is taken by its entries.
     - The ECO stopped on the stale pattern ("no transpose register
       matches") before the fix; ``doc/eco_record.rst`` lists the groups.
   * - DR-47
     - With the new gate enables that take the reset, synthesis merged the
       reset synchronizer's scan bypass into the logic that reads it and left
       a redundant term of the raw ``rst_n`` beside the second stage. In the
       functional mode the reset crossing check found ``rst_n`` at 927
       endpoints, the winner path's gate among them, where release 1.0 had
       one.
     - high
     - Synthesis keeps both reset synchronizers' cells as written, so the
       reset inputs reach only the first stage and the bypass multiplexer.
     - The sign-off command's ``crossings`` check in every sign-off run.
   * - DR-48
     - The ECO's transpose group held a ``scan_out`` path from a transpose
       entry, whose slack fell by 24 ps on the repaired layout only because
       the budget's reference register (the one nearest the mean clock
       arrival) was another one. The ECO then stopped, with no gate to size.
     - low
     - The SRAM and transpose groups hold paths between registers and SRAMs.
       Port paths stay in each mode's overall figure, which is compared as
       before.
     - ``make eco`` and ``doc/eco_record.rst``; ``make eco-record-fails``
       still fails on a group that lost setup.

Release 1.2 changes the clock gates' test enable to ``scan_en`` alone, by a
metal-only ECO. A reviewer who had only the specification and the change
worked through the cases that the change touches, while the ECO and the
capture test were being written: capture with an enable low and high, the
gates behind the winner path's gate, the AXI-domain gates, the reset bypass,
the fall and rise of ``scan_en`` around a capture edge, the functional mode
and the industrial revision. DR-49 to DR-62 are the findings. They changed
the specification, and the checks of the ECO and the capture test, and
DR-42 is closed by the change.
The metal-only level and the files and targets that these rows name for it
(``eco/metal.tcl``, ``make metal-equiv``, ``make mask-diff``) are release
1.2's, at commit e5bb3d4. From release 1.4 on the level is not built, and
those files and targets are not in the tree; the capture test rows still
stand for the current layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-49
     - The text did not say when a gate samples its enable in capture, or
       that a closed group keeps its shifted-in value, so a stuck-at 1 shows
       only where a register of the group would change.
     - low
     - The latch is open while the clock is low, so capture takes the enable
       from the state of the last shift edge and the inputs. A closed group
       keeps its value.
     - ``make capture-test``: each fault counts only where the unloaded
       chains differ from the fault-free run.
   * - DR-50
     - "A stuck enable, and the logic that computes it, can be observed"
       overstated the test. The resets are inactive in capture, so a stuck
       reset term of an enable, such as ``~core_rst_n`` in the winner path's
       enable, is never observed.
     - medium
     - The text claims observation of the enable pins only and says that the
       reset terms are not tested this way.
     - ``make capture-test`` injects faults on the enable pins alone.
   * - DR-51
     - The winner path's enable and its reset term were not stated. "Its
       own" enable had no meaning for registers clocked by ``win_clk``
       without a gate of their own, and "only data registers are gated"
       contradicted the winner path's counters.
     - low
     - The text gives ``win_advance | ~core_rst_n``, says that such
       registers load wherever ``win_advance`` is 1, and names the winner
       path as the one gated block with counters.
     - ``make capture-test``: a second-level enable fault counts only on a
       pattern where the winner path's gate is open as well.
   * - DR-52
     - The AXI-domain gates follow enables that depend on the AXI inputs,
       and the text did not say how the inputs are driven in capture, or that
       ``scan_en`` is also timed against ``scan_axil_clk``.
     - medium
     - The tester drives the stream and AXI inputs from the pattern.
       ``scan_en`` is an input on both scan clocks, with the 0.2 ns
       uncertainty between them.
     - The capture test drives the inputs from its patterns. The sign-off
       command times shift mode at every corner.
   * - DR-53
     - In release 1.1 the OR of ``scan_en`` and ``test_mode`` was constant in
       both modes, so the path to the 264 test enables had no setup or hold
       check. Release 1.2 makes it a timed path on a layout where
       no cell may be added.
     - high
     - The text says so, and the sign-off of release 1.2 times the path in
       shift mode at every corner.
     - The sign-off runs of ``cappadocia_rdo_metal`` and
       ``cappadocia_rdo_eco``; the run record gives shift-mode setup, hold
       and transition before and after.
   * - DR-54
     - The text gave one arrival of 15 ns for ``scan_en``, which makes the
       hold check trivial and does not cover a tester that switches it at the
       edge.
     - high
     - ``scan_en`` changes between 0 and 15 ns after a rising edge, as the
       shift constraints already set (minimum 0, maximum 15 ns).
     - Shift-mode hold at the fast corner in every sign-off run.
   * - DR-55
     - The text did not say that capture uses the shift waveform, that the
       shift constraints time capture, or whether the gates' enable pins,
       which the test enable held open in release 1.1, are timed in shift
       mode.
     - medium
     - Capture is one period after the last shift edge and the shift
       constraints leave ``scan_en`` free, so they time the test enable at
       every gate. The enable pins were already timed in shift mode in
       release 1.1, since the timer keeps the latch's check on them.
     - Shift-mode timing in every sign-off run; a session on both layouts
       timed every gate's enable pin in shift mode, with 0.277 ns of hold
       at the fast corner on each.
   * - DR-56
     - The equivalence claim did not say which netlists, or that release
       1.2 equals release 1.1 only with ``test_mode`` at 0.
     - medium
     - Each revision equals the release 1.2 RTL. The metal-only netlist
       equals release 1.1's with ``test_mode`` and ``scan_en`` at 0 and
       must differ with ``test_mode`` at 1 in capture.
     - ``make metal-equiv`` and ``make metal-equiv-fails``; the sign-off
       command's ``equiv`` and ``rtl`` checks against the patched RTL.
   * - DR-57
     - The industrial revision's targets, its full mask set and whether its
       ECO may touch the test enable tree were not stated.
     - medium
     - The text gives its limits in both modes, the test enable paths
       included, its bounds, and that it needs a full mask set.
     - ``doc/eco_record.rst`` and the sign-off of ``cappadocia_rdo_eco``.
   * - DR-58
     - "Fill included" mixed filler cells with metal fill, and Cont is
       neither a metal nor a via mask.
     - medium
     - Every layer below Metal1, Cont included, and every filler cell stays
       as in release 1.1. The layout has no metal fill.
     - The ``[frozen]`` ``base_layers`` item of ``cappadocia_rdo_metal`` and
       ``make mask-diff``, which fails on a change of any other layer.
   * - DR-59
     - That one OR cell drives every test enable was stated, not checked.
     - medium
     - The ECO finds the cell by tracing every test enable pin back through
       buffers and inverters, and stops unless they all reach the same OR
       cell without inversion.
     - ``eco/metal.tcl``; the sign-off command's ``equiv`` check against
       the patched RTL.
   * - DR-60
     - "A capture edge moves every register as a functional edge would"
       needed conditions.
     - medium
     - The text names an edge on which both clocks rise, the same state and
       inputs, and inactive resets, and leaves the SRAM contents out.
     - The text. ``make metal-equiv`` proves the functional mode unchanged.
   * - DR-61
     - The capture test's patterns, inputs, unknown SRAM data, revisions and
       reference were not stated, and the run on release 1.1 was not kept.
     - medium
     - *Capture test* gives them. The reference is the fault-free run of the
       same netlist, since the equivalence checks prove its function; the
       run on release 1.1 is the test's failing case.
     - ``make capture-test`` and ``make capture-test-fails``.
   * - DR-62
     - The views that change at release 1.2, and a sign-off of both modes
       with the new parasitics, were not stated.
     - low
     - The hand-off views are written again, the LEF and pins unchanged, and
       both revisions are signed off again.
     - ``make handoff handoff-check``; the release run.

Review of the 160 MHz speed grade
---------------------------------

The section *Speed grade 160 MHz* of the specification was written with the
trial of run 027 and reviewed by a reviewer who had only the requirements and
that section. The reviewer worked through each SRAM path for setup at the slow
corner and hold at both, the multiply stages, the transpose wiring, the ports
on fixed pins, the divided clock at the boundary, scan shift on the new tree,
the reset synchronizers, the capture test, and power and IR drop, with the
kit's Liberty figures and without running a tool. DR-63 to DR-78 are the
findings. They changed the section, the path class report and the LEF
comparison, and are covered by run 028 and its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-63
     - The hold budget of the SRAM inputs added the clock lead to the
       macro's hold. The launching register sees the edge the lead after
       the macro, so the lead comes off: at fast, 0.46 - 0.2 + 0.04 = 0.30 ns
       for data, not 0.70 ns. The text also made the lead a trade between
       read setup and write hold, where it is one between read setup and
       enable setup.
     - high
     - The budget row and the paragraph on the lead are corrected: the lead
       is bounded by read setup below and enable setup above.
     - The text; sign-off's setup and hold at the macro pins at every
       corner.
   * - DR-64
     - Hold at the SRAM inputs was budgeted at the fast corner only. The
       macro's slow-corner hold is 2.2 to 2.8 times the fast one (up to
       1.20 ns for data, 1.38 ns for the address), the enables were left
       out, and the write class's figure was taken before the hold cells
       that these need.
     - high
     - The row gives the hold of data, mask, address and enables at both
       corners, says that the slow corner sizes the delay cells, and the
       write class is reported on the routed layout after hold repair.
     - ``make fast-path-classes`` on the routed layout (run 028: write
       +0.862 ns); sign-off's hold at slow and fast.
   * - DR-65
     - The only evidence of closure was a trial at global routing with
       +0.177 ns on other logic and +0.217 ns on the multiply, below 5% of
       such a path, with its derate, parasitics and correlation to sign-off
       unstated, and no fallback that keeps the RTL.
     - high
     - The text states the trial's corner, derate and parasitics, gives
       sign-off of the trial's own layout (+0.148 ns against +0.177 ns at
       global routing), and lists the layout means before the RTL. Run 028
       used two of them, with the routed layout signed off.
     - Runs 027 and 028; the sign-off of ``cappadocia_rdo_fast``.
   * - DR-66
     - The multiply's first stage starts at the quantizer's level register,
       and a dequantizer placed away from it loses about 0.4 ns a mm of
       wire. The +0.217 ns held only for the trial's placement.
     - medium
     - The class and the unit table are reported after every placement and
       on the routed layout, so a far placement shows.
     - ``make fast-path-classes`` (run 028: +0.291 ns routed).
   * - DR-67
     - The read path rests on the lead, which was not defined under derate
       or clock slew, and had no pass window. The clock-to-output grows with
       the clock pin's transition.
     - medium
     - The text defines the reported lead, says that it is a figure and that
       sign-off's setup and hold with derate are the criteria, and that the
       tree drives each SRAM clock pin from a buffer next to it.
     - ``make fast-sram-lead``; sign-off's slack and transition checks.
   * - DR-68
     - Placement showed -0.100 ns on 12 endpoints, and the text did not say
       what closes them, nor what the continuous integration judges there.
     - medium
     - The text names the repair stage before the tree and the tree's lead,
       and that the flow checks judge constraints and floorplan, not setup.
     - ``make fast-path-classes`` after the tree (run 028: no failing
       endpoint).
   * - DR-69
     - The crossing budget between ``clk`` and ``axil_clk`` left out the two
       trees' latencies and the 0.24 ns of hold uncertainty between the
       clocks.
     - medium
     - The row names both, and its figures come from propagated clocks.
     - The AXI4-Lite class of ``make fast-path-classes``; sign-off's hold
       at every corner.
   * - DR-70
     - The reset bound of 6.25 ns covers a few tens of microns, and the
       distribution behind the synchronizer, recovery and removal, and the
       minimum reset length at 160 MHz were not given.
     - medium
     - Behind the synchronizers every register takes its reset synchronously,
       so the distribution is timed as data; the minimum lengths stay 4
       cycles, 25 ns and 50 ns.
     - The text; sign-off's ``crossings`` and slack; the bench's reset runs
       on the RTL.
   * - DR-71
     - The capture test's 528 faults and any exception proof belong to
       release 1.2's netlist.
     - medium
     - The test takes the gates from the grade's own routed netlist, where
       synthesis keeps all 264, and no exception is listed.
     - ``make fast-capture-test``.
   * - DR-72
     - New chains on the new placement change the tester's patterns, and
       shift hold on the new tree had no figure.
     - low
     - The text says that the chains and patterns are the grade's own, and
       the integration notes say so; shift hold is sign-off's at every
       corner.
     - ``make fast-scan-shift``; sign-off's shift mode.
   * - DR-73
     - Utilization, cell area and hold-cell share were checked but not
       given for the fixed outline.
     - medium
     - The text gives run 028's routed figures: 53.03% and 0.44% of the cell
       area in hold cells.
     - ``make fast-layout-checks``.
   * - DR-74
     - Power was scaled from release 1.2, with no activity at 6.25 ns, and
       the chip needs its currents.
     - low
     - Sign-off's power check on the workload at 6.25 ns gives the figure,
       and its IR check the drop; the README quotes both.
     - The sign-off of ``cappadocia_rdo_fast``.
   * - DR-75
     - "Drops into the same place" was checked on pins only, while the chip
       also sees the clock latency, the tighter neighbour budgets, the new
       chains and the obstructions.
     - medium
     - The LEF comparison also takes the supply pins and the obstructions,
       and the integration notes list what else changes.
     - ``make fast-lef`` and ``make fast-lef-fails``; the integration
       notes.
   * - DR-76
     - The constraints' change was given as "only these values", and the
       budget of the AXI chain's scan pins was ambiguous.
     - low
     - The text lists what changes and what stays, and gives the AXI chain's
       scan pins 2.5 ns on ``axil_clk``.
     - Sign-off's ``sdc`` and ``constrained`` checks.
   * - DR-77
     - Port and clock gate budgets were written without the clock latency
       inside the block.
     - low
     - The text says the budgets are at the pins and the figures include
       the propagated latency.
     - ``make fast-path-classes``.
   * - DR-78
     - The SRAM's cycle time at 6.25 ns rests on a model with no minimum
       period; the read access takes up to 89% of the cycle at slow.
     - medium
     - Recorded as an assumption of the speed grade in the specification
       and the integration notes.
     - Not covered by a check: the kit gives no figure to check against.

Review of the power recovery
----------------------------

The section *Power* of the specification was written with the breakdown of
release 1.2 (run 032) and the first layout of release 1.4's RTL, and reviewed
by a reviewer who had only the requirements and that section. The reviewer
worked through a gated register that must load in the first cycle after each
reset, back-pressure on ``lvl_ready`` and ``rec_ready`` while the winner path
is gated, an SRAM read and a write to one address in one cycle, a losing
candidate whose data path is isolated, an AXI4-Lite access to a gated
register, scan capture with the new gates, hold on the new enable paths,
skew between gated and ungated groups, and the speed grade's paths through
the added logic, and found no port that changes with the changes as built.
DR-79 to DR-88 are the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-79
     - The checks could not see a reader that uses a gated stage without its
       valid bit. Release 1.2 reloads a meaningless value where release 1.4
       holds, but with the pipeline idle the two values usually agree, so
       the two-state lockstep and the unit proofs (which give both versions
       the same inputs) pass while a later block's ``rec_data`` could differ.
     - high
     - An X-injection lockstep: every register behind a gate that release
       1.4 added turns unknown on each edge where it holds and release 1.2
       would load, and every port is compared in four states in every cycle.
     - ``make lockstep-x``: 24 runs, 1,440,000 cycles, 17.2 million
       injections, no unknown at a port. ``make lockstep-x-fails`` drops the
       drain term of the reconstruction's background gate, which the
       two-state lockstep passes and the X-injection run fails at cycle 351.
   * - DR-80
     - The argument named no reader for the reconstruction's own delay,
       address and base stages, while ``rec_data`` is compared in cycles
       with ``rec_valid`` at 0.
     - medium
     - The reconstruction's unit proof compares ``out_data`` and the other
       outputs in every cycle from the same inputs, and the X-injection run
       covers the inputs that the inverse transform now holds.
     - ``make formal`` (``power_recon``); ``make lockstep-x``.
   * - DR-81
     - The capture test could not observe the enables of two kinds of new
       gate: the SRAM capture gates, since the macros' read data is unknown
       in capture, and gates that open exactly where the value changes
       (AXI counter words, dequantizer parameters), whose stuck-at-1 loads
       the value already held.
     - medium
     - Those gates were left out (1.8 mW given up). The capture test found
       25 unobserved faults of 606 on the first layout, and 0 of 574 once
       they were gone.
     - ``make capture-test`` on both revisions.
   * - DR-82
     - Cell area is added into release 1.2's fixed outline, whose floorplan
       aims at 52% utilization, and into the transpose wiring.
     - medium
     - The floorplan check holds the placed design within 2 points of 52%.
       It failed on the first layout's stitched placement at 54.20%, so the
       inverse transform's array isolation (16,100 um2 for 0.3 mW) was taken
       out again (run 035). Global and detailed routing are judged on every
       run.
     - The floorplan check in CI and ``make check-utilization``; sign-off's
       ``routing`` and ``placement``.
   * - DR-83
     - The hold and skew evidence for the slower clock edges came from
       release 1.2's placement, without the new gates' insertion delay; new
       short paths run from ``array_line`` to every transpose entry and from
       ungated registers to gates under ``win_clk``.
     - medium
     - The tree's slew aim was taken down to 0.18 ns at slow once sign-off
       read 202 ps at the register clock pins at typical against its 150 ps
       (run 034); hold, skew, the hold cells' share and the clock slew are
       read from the routed release 1.4 layouts at every corner.
     - Sign-off's ``slack``, ``clocks`` and ``electrical`` on all three
       levels; ``make check-hold-cells``.
   * - DR-84
     - At 160 MHz logic is added on the transpose write paths, the port
       registers' enables and the intake's input-driven enables, with no
       timing of release 1.4 at 6.25 ns.
     - medium
     - The speed grade is laid out from release 1.4's RTL and timed by
       sign-off; ``make fast-path-classes`` gives the classes.
     - The sign-off of ``cappadocia_rdo_fast``.
   * - DR-85
     - The dequantizer's parameters were described as loading "when the
       table gives a new value", which a write during a stall or an AXI
       reset alone could miss; the AXI increments' enable was described by
       events.
     - medium
     - The parameter gate was left out (DR-81). The increments' gate opens
       at every AXI edge with an increment to take or to clear, and the text
       says so.
     - ``make formal`` (``power_axil_regs``); ``make lockstep`` and
       ``lockstep-x`` (the ``increments`` group holds its release 1.2
       value on every closed edge).
   * - DR-86
     - The register file's proof covers 64-bit sums, where the installed
       Yices can pass a false property.
     - medium
     - The proof runs on smtbmc z3, and its failing cases must fail.
     - ``make formal`` and ``formal-fails``.
   * - DR-87
     - The estimates used 5.6 uW a flop where the gated groups measured 5.0
       to 5.4, the clock tree figure was gross, and the SRAM text said that
       no access goes unused, while the losing candidates' writes are never
       read.
     - low
     - The table carries net figures, and the SRAM text gives the real
       reason: the decision follows the writes and the ports keep their
       timing.
     - The breakdown of each layout (runs 034 and later).
   * - DR-88
     - The scan outputs show the last register of each chain, and the chains
       are stitched anew, so they differ from release 1.2 with ``scan_en``
       at 0.
     - low
     - The specification excepts the scan outputs, as for the speed grade;
       the lockstep compares every other port.
     - ``make scan-shift`` on each layout.

Defects found at the ports of release 1.4
-----------------------------------------

Two defects of release 1.4, and of every earlier release, were found by cases
driven at the ports after release 1.4. Release 1.5 mends both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-89
     - The dequantizer took its scale by ``QP % 8`` and its shift by
       ``QP / 8``, where the decoder looks both up by the full QP. The pair
       differs at 30 of the 64 QPs, so the reconstruction drifts from the
       decoder's: at QP 1 a flat residual of 50 comes back as 50 instead of
       51.
     - high
     - The scale and the shift come from the decoder's two 64-entry tables
       by QP. The largest scale is 65535, which the multiplier takes.
     - ``make ports-tests`` (``dequant_qp``: every level and reconstruction
       beat at nine QPs); the locked model's reconstruction checks.
   * - DR-90
     - A ready output was a register loaded at the edge before the
       synchronized reset acts, so a request or beat presented as a reset pin
       falls was taken at the edge at which the domain takes the reset, and
       lost: a write or read got no response ever, and a stream beat was
       dropped.
     - high
     - Each ready output is its register ANDed with its domain's
       synchronized reset, taken from the synchronizer's last stage ahead of
       the scan bypass, and the handshake uses the gated ready.
     - ``make ports-tests`` (``reset_edge``: 168 trials of each reset pin's
       fall with requests held across it, which fails without the stream or
       the AXI readies' gates); the testbench's check that neither
       ``src_ready`` nor ``cand_ready`` is high in a cycle that ends at or
       after the core's reset edge, which fails the core_reset, resets, axil
       and protocol runs without the gates (run 043); ``make lockstep``
       against release 1.2 with the same repairs.
