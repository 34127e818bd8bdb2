ECOs
====

The industrial ECO runs on the routed commercial database. Release 1.2's
metal-only ECO, which changed the clock gates' test enable on release 1.1's
layout, builds from release 1.2's own commit (e5bb3d4). From release 1.4 the
change is in the RTL, and the commercial layout is laid out anew.

Industrial ECO
--------------

The industrial revision of Cappadocia-RDO is the routed commercial database with
its hold and slew repaired under tighter limits: 60 ps of hold uncertainty in
place of 40 ps, and a transition limit of 0.9 ns in place of 1.2 ns. The RTL,
SRAM placement, clock tree and pins stay as they are, so ``make`` rebuilds the
commercial database and the ECO runs on it as a script, from release 1.4's
commercial layout (``build/flow/final``).

Running it
~~~~~~~~~~

``make eco`` extracts the commercial layout, times it under the industrial
constraints one mode and corner a session (``build/eco/before``), runs
``eco/eco.tcl`` in the router and merges the GDS, all under ``build/eco``. The
stage writes the figures of its routed result into ``build/eco/after``.
``make eco-record`` writes the record from the two sets of figures and the
change list into ``doc/eco_record.rst``, which is committed as the hand-off
document. ``make eco-changes`` compares the two DEFs. ``make signoff`` does all
of this and signs off both revisions, and ``make handoff`` writes the views of
both revisions into ``build/handoff``.

The constraints are ``constraints/cappadocia_rdo_eco_func.sdc`` and
``constraints/cappadocia_rdo_eco_shift.sdc``, which read the commercial ones
unchanged and override the hold uncertainty and the transition limit. Sign-off
uses ``signoff/cappadocia_rdo_eco.toml``, which includes the industrial limits.

What the script does
~~~~~~~~~~~~~~~~~~~~

- It loads both modes at the slow, typical and fast corners on the commercial
  layout's extraction. This session judges each repair step. The figure
  sessions (``eco/figures.tcl``) judge the routed result: each reads one
  corner's libraries, the layout, its parasitics and then one mode's
  constraints, in the order that sign-off reads them.
- It repairs slew with 5% in hand, then hold to 20 ps over the uncertainty,
  only at the ends under that. The slew repair and every slew figure run with
  the case analysis on held inputs lifted (see below).
- Each repair is timed again. If setup WNS or TNS at the slow corner falls in
  either mode, over all paths or on one of the four groups (into and out of
  the SRAMs, into and out of the transpose arrays of the forward and inverse
  transforms), the repair's cells are taken out and its resized cells
  restored. A refused hold repair stops the run. The groups hold paths
  between registers and SRAMs only: a port path's budget takes the register
  nearest the mean clock arrival as its reference, and on the 1.1 layout that
  register changed with the repair, so a ``scan_out`` path from a transpose
  entry read 24 ps lower with no change on it (DR-48). Port paths stay in the
  overall figure.
- It stops if more than 2% of the instances are added or resized.
- Unchanged cells are locked while the placer legalizes, so only new and
  resized cells move. A cell that the transition repair resized and the
  placer would then move takes its old size and place back, and the repair
  runs again and buffers its net instead; the resized cells are then locked
  too. The nets on changed cells lose their wires and are routed again. A net whose cells are all of the commercial layout and in
  their old places is routed inside its old guides.
- New cells are renamed with the prefix ``eco_``.
- The routed layout is extracted and timed by the figure sessions. Where a
  setup figure at the slow corner fell by 1 ps or more, each gate of the late
  path is tried one size larger in a timing scene of the routed layout, and the
  swap that gains most is kept if no other setup figure of the mode falls
  with it. Only a larger cell that fits on free sites at its own origin is
  taken, so that it stays in place. The nets are routed again and the layout
  is timed once more, at most three rounds.
- The change list gives each added cell's place, the net that it buffers and
  the step that added it, each resized cell's masters and step, and each moved
  cell's distance.

Two hold figures
~~~~~~~~~~~~~~~~

Run 012 gave two hold figures for the same layout: 0.047 ns in the ECO's own
table and +0.064 ns from sign-off. Both are the functional mode at the fast
corner. The ECO's figure came from its one session with every mode and corner
loaded, where the port budgets (``at_mean_arrival`` in the constraints) take as
their reference the register nearest the mean clock arrival over all corners,
``u_fwd_ord.g_line[0].g_entry[6].value[10]``. Its worst hold end was the output
``rec_data[30]``, 0.047 ns against that reference. Sign-off times one corner a
session and takes ``u_recon.update_buffer[9][11]`` at the fast corner, whose
clock arrives earlier, so ``rec_data[30]`` is not its worst end and its worst
is 0.064157 ns on a register path. The figure sessions now read the constraints
after the parasitics for one corner, and give 0.064158 ns.

Setup by group
~~~~~~~~~~~~~~

With the groups judged separately, the first routed result lost 0.7 ps on the
SRAM outputs (``u_coef_ord_ram1.b_read_data[0]``), 2.8 ps on the transpose
outputs (``u_fwd_ord.column_even[67]``) and 8.6 ps on the shift mode's worst
path. None of these paths holds a changed cell. The SRAM path lost its time in
the capture clock: ``clknet_2_1_0__000513_`` lost 1.9 fF of coupling when
``net17720``, whose driver was resized for slew, was routed again elsewhere,
so the capture edge came 1 ps earlier. The transpose path lost it in the
launch clock, where a rerouted net added 4.7 fF beside
``clknet_leaf_1__000636_``.

Routing the unchanged-cell nets inside their old guides brought the SRAM loss
to 0.7 ps but did not remove it, since the router picks other tracks inside
the same guides. The driver-sizing rule of the first ECO then made the
transpose loss worse (to 50 ps over three rounds), because a larger gate loads
the stage before it and the slowed stage lay in the clock, not the data path.
Trying each gate of the late path and keeping the best measured gain recovered
the transpose and shift losses in one round (four gates). The SRAM path has no
gate between the macro and its capture register, and its 0.7 ps loss lies in
the frozen clock tree. Setup figures after routing are therefore compared to
the picosecond, and the record lists every figure that fell by less.

On release 1.4's layout the sizing first measured each endpoint's worst path
over all startpoints. For a group's endpoint that can be a path from outside
the group, and sizing it left the group's figure as it was, three rounds in a
row (run 037). A group's endpoint is now timed and sized on the group's own
paths, and the ECO's new routes keep twice the layer's spacing, so that a new
wire does not take the next track beside an unchanged net, clock nets among
them.

The larger gates on the transpose path did not fit where they stood, and
sign-off's ``frozen`` check failed on the cells that the placer moved. With
the preference for cells that fit in place, two inverters still had to move
(4.24 and 3.90 um), and the industrial configuration lists them under
``[frozen] except`` with its reason. On the smaller layout of release 1.1 five
resized cells moved, by 0.48 to 3.78 um, and the list followed them. On
release 1.4's layout none moved (run 034), and the list is empty. On release
1.5's layout the transition repair resized two cells that the placer then
moved by 0.48 and 3.78 um, and ``frozen`` failed (run 041). Such a size is now
taken back and the net buffered instead, and sizing for setup takes only
cells that fit in place, so no cell of the commercial layout moves.

Setup lost to a rerouted neighbour
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two samples a cycle, the first run of the ECO passed its own checks but
failed the record: shift setup WNS fell from 1.2778 to 1.2692 ns. The worst shift
path runs from ``rst_n`` through the reset synchronizer's test bypass to
``u_regs.bank1[86]``, and 9 ps of it sat on net ``_001066_`` (driver ``_059608_``,
``sg13g2_inv_2``), whose wires were not touched.

Both extractions and both DEFs were compared. Only the 23 nets on changed cells had
new wires. The extra load of ``_001066_`` (2.3 fF, 0.107 to 0.109 pF at the slow
corner) sat on the two nodes of its 126 um Metal5 run at y = 1124.34 um. Net
``net26653`` (``load_slew27503/X`` to the enable of ``u_regs.u_bank0_gate``) lost
its wires when slew repair resized its driver, and was routed again with a
593 um Metal5 run on the next track, beside ``_001066_`` for 92 um. Its old route
lay 3.8 um away. The extraction grounds that coupling, so it shows only as
ground capacitance on ``_001066_``.

A wire that is routed again can land beside any net, and the estimate before
routing does not see the load it adds there. Instead of steering the router, the
ECO now times its routed layout and sizes the driver of the slowed stage. Here
that was ``_059608_``, from ``sg13g2_inv_2`` to ``sg13g2_inv_4``, in one round.

=====================================  ==========  ===========  ===========
figure                                 before ECO  first route  after sizing
=====================================  ==========  ===========  ===========
setup WNS, func, slow (ns)             0.4057      0.4057       0.4057
setup WNS, shift, slow (ns)            1.2778      1.2692       1.4565
setup TNS, both modes (ns)             0           0            0
hold WNS (ns)                          0.047       0.047        0.047
worst transition (ns)                  0.993       0.854        0.854
cells added / resized                  n/a         8 / 3        8 / 4
nets routed again                      n/a         23           25
=====================================  ==========  ===========  ===========

Slew on held inputs
~~~~~~~~~~~~~~~~~~~

The first layout of this ECO passed its own record (no net over a slew limit),
but sign-off failed electrical at the slow corner in both modes, with 18 pins
over the 0.9 ns limit:

.. code-block:: text

   slew/func/slow_1p08V_125C   18 pins over; worst u_regs.u_bank0_gate.u_cell/SCE 1.079 ns (at most 0.9)
   slew/shift/slow_1p08V_125C  18 pins over; worst u_regs.u_bank0_gate.u_cell/SCE 1.079 ns (at most 0.9)

They were the test enables of 15 clock gates and the three buffers that drive
them from ``test_mode`` (``rebuffer12668``, ``rebuffer12680``, ``rebuffer12689``).
The functional mode holds ``test_mode`` and ``scan_en`` at 0 by case analysis,
and shift mode holds ``test_mode`` at 1, so the ECO's timer found no transition
on these nets in any mode. Its repair left them alone and its slew figure did
not count them, while sign-off checks slew on them anyway.

The ECO now finds the inputs that each mode holds by case analysis, lifts it
for the slew repair and for every slew figure, and sets it again before timing.
This is what the commercial flow does for ``scan_en`` during its own repair.
The slew figure counts pins, as sign-off does, not nets. On the first layout it
now reads 18 pins, worst 1.078 ns, against sign-off's 18 pins and 1.079 ns.
The repair made the three ``test_mode`` buffers one size larger.

=====================================  ==========  ===========  ==========
figure                                 before ECO  first ECO    this ECO
=====================================  ==========  ===========  ==========
pins over 0.9 ns, ECO figures          40          18           0
worst transition, ECO figures (ns)     1.091       1.078        0.854
pins over 0.9 ns, sign-off slow        n/a         18           0
worst transition, sign-off slow (ns)   n/a         1.079        0.855
setup WNS, func, slow (ns)             0.4057      0.4057       0.4057
setup WNS, shift, slow (ns)            1.2778      1.4565       1.4549
hold WNS, sign-off (ns)                n/a         0.0644       0.0642
cells added / resized                  n/a         8 / 4        8 / 7
nets routed again                      n/a         25           31
=====================================  ==========  ===========  ==========

Sign-off of this layout (``--only slack,electrical,frozen``) passes all three
groups. At that time the ECO's figures covered the slow and fast corners only; they
now cover the typical corner too.

No RTL or testbench change is needed for this ECO, so ``eco/`` holds no patch.

Checks on bad inputs
~~~~~~~~~~~~~~~~~~~~

``make eco-fails`` runs the ECO with 1 ns of hold uncertainty
(``tests/cases/hold_uncertainty.sdc``), where hold repair costs setup and must
be refused. ``make eco-record-fails`` edits a copy of the figures after the ECO
with ``tests/cases/eco_sram_setup_lost.sed`` (the SRAM output group at -0.5 ns)
and ``tests/cases/eco_slew_over.sed`` (18 pins over the limit at the typical
corner), and the record must fail on both. ``make eco-changes-fails`` moves one
flip-flop in a copy of the ECO's DEF, and the change check must fail on it.

Speed grade ECO
---------------

The 160 MHz speed grade (``flow/fast.mk``) ends with the same script on its
own routed layout: ``make fast-eco`` runs ``eco/eco.tcl`` with the grade's
constraints in both modes, the extraction of ``build/fast/final`` and figure
sessions of that layout, and writes ``build/fast/eco``, which sign-off, the
checks and the hand-off views read. The script's bounds stand as for the
industrial revision: at most 2% of the instances added or resized, no setup
lost at the slow corner over all paths or on the SRAM and transpose groups,
and only the touched nets routed again. The grade has no ``[frozen]``
placement or clock tree to keep, so its ECO needs no except list. In run 028
it repaired three pins of one scan enable net over 1.2 ns with 2 cells added
and 2 resized, and 7 nets routed again (``runs/028_fast_closure.rst``).
``make build/fast/eco/eco_record.rst`` writes its record as for the
industrial revision; it is not committed.
