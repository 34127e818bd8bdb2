Industrial ECO
==============

The industrial revision of Cappadocia-RDO is the routed commercial database with
its hold and slew repaired under tighter limits: 60 ps of hold uncertainty in
place of 40 ps, and a transition limit of 0.9 ns in place of 1.2 ns. The RTL,
SRAM placement, clock tree and pins stay as they are, so ``make`` rebuilds the
commercial database and the ECO runs on it as a script.

Running it
----------

``make eco`` extracts the commercial layout, runs ``eco/eco.tcl`` in the router
and merges the GDS, all under ``build/eco``. ``make eco-record`` extracts the
new layout, times it and writes ``build/eco/eco_record.rst`` with the cells
added, resized and moved and the figures before and after. ``make handoff``
writes the views of both revisions into ``build/handoff``.

The constraints are ``constraints/cappadocia_rdo_eco_func.sdc`` and
``constraints/cappadocia_rdo_eco_shift.sdc``, which read the commercial ones
unchanged and override the hold uncertainty and the transition limit. Sign-off
uses ``signoff/cappadocia_rdo_eco.toml``.

What the script does
--------------------

- It times both modes at the slow and fast corner on the commercial layout's
  own extraction, which agreed with the sign-off's hold slack to 0.1 ps.
- It repairs slew with 5% in hand, then hold to 20 ps over the uncertainty,
  only at the ends under that. The slew repair and every slew figure run with
  the case analysis on held inputs lifted in both modes (see below), and it is
  set again before any timing.
- Each repair is timed again. If setup WNS or TNS at the slow corner falls in
  either mode, the repair's cells are taken out and its resized cells restored,
  and a refused hold repair stops the run.
- It stops if more than 2% of the instances are added or resized.
- Unchanged cells are locked while the placer legalizes, so only new and resized
  cells move. The nets on changed cells lose their wires and are routed again.
- New cells are renamed with the prefix ``eco_``.
- The routed layout is extracted and timed as the record does. If a mode's setup
  WNS or TNS at the slow corner is worse than before the ECO, each endpoint under
  that mode's old WNS is traced, and the driver whose stage slowed most since
  routing is made one drive strength larger. Its nets are routed again and the
  layout is extracted and timed once more. After three such rounds, or with no
  driver left to size, the run stops with an error.

Setup lost to a rerouted neighbour
----------------------------------

With two samples a cycle, the first run of the ECO passed its own checks but
failed the record: shift setup WNS fell from 1.2778 to 1.2692 ns. The worst shift
path runs from ``rst_n`` through the reset synchronizer's test bypass to
``u_regs.bank1[86]``, and 9 ps of it sat on net ``_001066_`` (driver ``_059608_``,
``sg13g2_inv_2``), whose wires were not touched.

We compared both extractions and both DEFs. Only the 23 nets on changed cells had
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
-------------------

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
groups. The ECO's figures cover the slow and fast corners only, while sign-off
also checks slew at the typical corner, where the worst pin reads 0.200 ns
against its limit of 0.476 ns.

No RTL or testbench change is needed for this ECO, so ``eco/`` holds no patch.

Checks on bad inputs
--------------------

``make eco-fails`` runs the ECO with 1 ns of hold uncertainty
(``tests/cases/hold_uncertainty.sdc``), where hold repair costs setup and must
be refused. ``make eco-record-fails`` gives the record figures with setup lost
(``tests/cases/eco_setup_lost.txt``) and the figures of the first ECO layout
with 18 pins over the slew limit (``tests/cases/eco_slew_over.txt``), and the
record must fail on both.
