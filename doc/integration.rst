Integration notes
=================

``cappadocia_rdo`` is a hard block for the camera SoC's encoder pipeline. It
sits between the prediction stage in the west and the entropy coder in the
east, with its AXI4-Lite register port on the north edge. These notes list
what the SoC must provide and how software drives the block.

Clocks
------

* ``clk`` runs at up to 143 MHz (7.0 ns). ``axil_clk`` is ``clk`` divided by
  2 in the SoC's clock controller, with rising edges that coincide.
* The two clocks are timed as one family. No synchronizer lies between them,
  so the SoC must keep the arrival of the two clock ports within 0.2 ns of
  each other at every corner. The block's constraints already allow 0.2 ns
  of setup and hold uncertainty between them.
* In scan shift both clock ports carry the 25 MHz test clock.

Resets
------

* ``rst_n`` is the encoder pipeline's core reset and must be shared with the
  prediction stage and the entropy coder, so that all three restart their
  streams at a macroblock start.
* ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``axil_rst_n`` for
  at least 4 ``axil_clk`` cycles, with the clocks running. Both may be
  asserted and released at any time; each is synchronized inside the block.
* After ``rst_n`` the block accepts no candidate until software has set
  ``APPLY``. Software can see that the core was reset from
  ``STATUS.CORE_RESET_SEEN``.

Streams
-------

* The prediction stage sends at most ``SAMPLES_PER_CYCLE`` candidates per
  block, two as built. A further candidate is evaluated but counted in
  ``CAND_ERRORS`` and costs throughput.
* The source stream may run one macroblock ahead of the candidates. The
  candidate stream for a block must follow its source beats; the block holds
  ``cand_ready`` low until they have arrived.
* The next macroblock's intra prediction needs this macroblock's
  reconstruction. With ``rec_ready`` and ``lvl_ready`` held high, the last
  reconstruction beat of a block comes at most 76 cycles after the block's
  decision.
* A macroblock takes at most 500 cycles in this block from its first
  candidate beat to its last reconstruction beat (496 measured), so the
  prediction stage keeps 84 of the 584 cycles per macroblock at 1080p30 for
  its own work between one macroblock's reconstruction and the next
  macroblock's first candidate.

Software
--------

1. Write ``QP``, ``LAMBDA``, ``RATE_WEIGHTS``, ``STATIC_SAD`` and
   ``BG_SHIFT``. The dead-zone thresholds and the distortion constants follow
   from ``QP`` inside the block.
2. Write 1 to ``CTRL.APPLY``.
3. Poll ``CTRL.APPLY`` until it reads 0 before writing the next set. Writes to
   the settings or to ``CTRL`` while it reads 1 are refused with SLVERR.

The new settings apply from the next macroblock start. The level header
carries the QP that each block was quantized with.

Physical
--------

* Supply pins ``VDD`` and ``VSS`` are on TopMetal1 vertical straps. The chip's
  TopMetal2 grid must drop onto them. The block draws nothing on TopMetal2.
* The south-east corner holds a 260 um square keep-out for the chip's process
  and temperature monitor. The block puts no cell, pin, wire or strap there.
* Pins: source, candidate and reconstruction streams on the west edge, the
  level stream on the east edge, AXI4-Lite on the north edge, clocks, resets
  and test pins on the south edge.

Test
----

* ``test_mode`` is 0 in function and 1 through the scan test, shift and
  capture. It bypasses the reset synchronizers.
* ``scan_en`` is 1 while the chains shift and opens every clock gate. In
  capture it is 0, and each gate follows its functional enable (from release
  1.2; in release 1.1 ``test_mode`` opened the gates in capture too). The window in
  which ``scan_en`` may change is given in the specification's *Clocks,
  resets and modes*.
* Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. The
  AXI-domain registers form a chain of their own, so no chain crosses clocks.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and of the speed grade,
into ``build/handoff/commercial``, ``build/handoff/industrial`` and
``build/handoff/fast``, and ``make handoff-check`` checks them as an
integrator reads them. Nothing built is kept in the repository. The release run
(the README names it) built and checked them from a clean checkout.

=============================  ===========================  ==================================================
view                           serves                       leaves out
=============================  ===========================  ==================================================
``cappadocia_rdo.gds``         the chip's GDS merge         nothing of the block: kit cells and the SRAM
                                                            layouts are merged in. No seal ring or metal fill
                                                            beyond the filler cells.
``cappadocia_rdo.v``           gate-level simulation and    filler cells, which have no function, and the
                               the chip's netlist           supply connections.
``cappadocia_rdo.lef``         floorplan and routing at     the interior. Metal1 to TopMetal1 are obstructed
                               the chip                     over the block less the south-east keep-out, where
                                                            the chip places its process and temperature
                                                            monitor; the block draws nothing there. The supply
                                                            pins ``VDD`` and ``VSS`` are on TopMetal1, and
                                                            TopMetal2 is left free for the chip.
``spef/{slow,typ,fast}.spef``  flat timing at the chip      one nominal extraction with the kit's rules,
                                                            whose wire capacitance is scaled by 1.12 (slow),
                                                            1.00 (typical) and 0.88 (fast). Resistance stays
                                                            nominal.
``cappadocia_rdo_func.sdc``,   the block's own timing in    nothing of the block's constraints. The port
``cappadocia_rdo_shift.sdc``   each mode                    budgets are written against a reference register
                                                            chosen at the slow corner.
``cappadocia_rdo_slow.lib``,   timing of the block as one   the shift mode, power, and every path inside the
``cappadocia_rdo_typ.lib``,    cell at the chip             block, the SRAM paths among them. The SRAMs are
``cappadocia_rdo_fast.lib``
                                                            timed at block level only, and their inputs and
                                                            outputs never reach a port without a register.
=============================  ===========================  ==================================================

The timing models are written from the functional constraints without
``set_driving_cell``, one corner a session. Each input's arcs are timed with
every other input at the block's max transition (1.2 ns, 0.9 ns on the
industrial revision), so they hold for any driver within that limit, and a
gate's inputs are timed one at a time, as sign-off times them. Their arcs fold
in the block's clock tree, so the chip must time the block with propagated
clocks. Their setup and hold arcs carry the block's 5% OCV derate, and their
clock-to-output arcs carry none, so the chip must derate the block's delay
arcs as it derates its own cells. At the slow corner ``lvl_data[9]`` (rise)
reads 2.709 ns in the model and 2.842 ns with the derate (views of run 044).

Each revision has its own views. The industrial revision differs only by the
ECO's cells (``doc/eco_record.rst``), so both have the same LEF, the same pins
and the same ports.

The views of release 1.2 replace those of release 1.1. Its change moved one
pin and rerouted two nets, so the netlist, the SPEF, the Liberty and the SDC
change, and the LEF, the pins and the ports stay as they were. The Liberty is
written from the functional constraints, where ``scan_en`` and ``test_mode``
are 0 and the test enables are constant.


Speed grade 160 MHz
-------------------

Release 1.3 adds ``cappadocia_rdo_fast``, the commercial revision at a 160 MHz
core clock. It has release 1.2's function, module name, outline, pins,
supply pins and obstructions: ``make fast-lef`` compares its LEF with release
1.2's commercial one, outline and every pin's name, layer and shape, and
passes. The grade takes the same place in the chip. What changes for the chip:

* **Clocks.** ``clk`` at 6.25 ns and ``axil_clk``, divided by two from it, at
  12.5 ns, with coinciding rising edges and the two pins within 0.2 ns of each
  other, as before. Scan shift stays at 40 ns. The block's clock tree is new,
  so its insertion delay differs from release 1.2's: the mean arrival at the
  registers at the slow corner is 1.766 ns for ``clk`` and 1.103 ns for
  ``axil_clk``, against 1.694 ns and 1.167 ns in release 1.2 (sign-off of run
  029 and run 025). The Liberty of the grade folds it into its arcs, and the
  chip times the block with propagated clocks.
* **Port budgets.** The neighbours get less time: the west streams 2.5 ns of
  the period outside the block (2.8 ns before), the east stream 3.125 ns
  (3.5 ns), the AXI4-Lite port 5.625 ns of 12.5 ns (6.3 ns of 14 ns), and the
  scan pins 2.5 ns in the functional mode.
* **Views.** The LEF is release 1.2's. The GDS, netlist, SPEF, constraints and
  Liberty are the grade's own, in ``build/handoff/fast``, written and checked
  by ``make handoff handoff-check`` as release 1.2's.
* **Test.** The chains are stitched anew on the grade's placement: eight
  chains as before, the AXI-domain registers in their own, but another order,
  so the tester's patterns are the grade's own. The test enable is
  ``scan_en`` alone, as in release 1.2.
* **SRAM.** At 6.25 ns the SRAM read takes up to 89% of the cycle at the slow
  corner. The macro's model gives no minimum cycle time, so the grade rests on
  its timing model as given (the specification, *Speed grade 160 MHz*).
* **Industrial temperature.** There is no industrial revision of the speed
  grade; the industrial part stays at 143 MHz.


Release 1.4
-----------

Release 1.4 has release 1.2's function at every port, cycle for cycle, and
release 1.2's module name, outline, pins, supply pins and obstructions, so it
takes release 1.2's place in the chip with nothing changed at the pins.
``make lef-check`` compares the commercial LEF with a table of release 1.2's,
outline and every pin's name, layer and shape. Every output except the scan
outputs behaves as release 1.2's in every cycle in the lockstep runs against
release 1.2's RTL. What changes for the chip:

* **Power.** The workload power at 143 MHz and the typical corner falls from
  80.0 mW to 65.8 mW (sign-off of run 038), and the speed grade's at 160 MHz
  from 89.2 to 74.1 mW. The SRAMs keep their 24 mW, so a larger share of the
  block's current is drawn at the macros.
* **Clock tree.** All three layouts are new, with more clock gates (287
  against 264) and leaves aimed at slower edges, so the insertion delay
  differs from release 1.2's: the mean arrival at the registers at the slow
  corner is 2.163 ns for ``clk`` and 1.309 ns for ``axil_clk`` in the
  commercial revision, against 1.694 ns and 1.167 ns in release 1.2 (sign-off
  of runs 038 and 025). The Liberty views fold it into their
  arcs, and the chip times the block with propagated clocks, as before.
* **Views.** The LEF is release 1.2's. The GDS, netlist, SPEF, constraints and
  Liberty of all three are new, written and checked by ``make handoff
  handoff-check``.
* **Test.** The chains are stitched anew on the new placements: eight chains,
  the AXI-domain registers in their own, but another order and other lengths,
  so the tester's patterns are release 1.4's own. The test enable is
  ``scan_en`` alone, and the capture test observes both stuck-at faults of
  every clock gate's functional enable.



Release 1.5
-----------

Release 1.5 mends two defects that every earlier release has at its ports.
The module name, outline, pins, supply pins and obstructions are release
1.2's, and ``make lef-check`` passes as before. What changes for the chip:

* **Reconstruction.** The dequantizer takes its scale and shift from the AVS
  decoder's tables by QP. At the 30 QPs where the old pair differed from the
  decoder's, a block's reconstruction, and the background update that
  follows it, can now differ from earlier releases' by the amount that
  brings it to the decoder's. At QP 1 a flat residual of 50 comes back as 51,
  where earlier releases gave 50. For the same inputs the levels sent east
  do not change.
* **Readies at a reset.** ``src_ready``, ``cand_ready``, ``awready``,
  ``wready`` and ``arready`` are low at the edge at which their domain's
  registers first take the reset, the third rising edge of its clock after
  the pin falls, one edge earlier than before. A request or beat still valid
  at that edge is no longer taken and lost. It waits and is served after the
  reset, so a master that keeps its request valid across a reset is answered.
* **Power.** The workload draws 65.3 mW at 143 MHz and the speed grade 74.1
  mW at 160 MHz (sign-off of runs 043 and 044), within 0.5 mW of release 1.4's.
* **Views.** All three layouts are new, so the GDS, netlist, SPEF, constraints
  and Liberty are new, written and checked by ``make handoff handoff-check``.
  The chains are stitched anew, so the tester's patterns are release 1.5's
  own.
