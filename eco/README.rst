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
  only at the ends under that.
- Each repair is timed again. If setup WNS or TNS at the slow corner falls in
  either mode, the repair's cells are taken out and its resized cells restored,
  and a refused hold repair stops the run.
- It stops if more than 2% of the instances are added or resized.
- Unchanged cells are locked while the placer legalizes, so only new and resized
  cells move. The nets on changed cells lose their wires and are routed again.
- New cells are renamed with the prefix ``eco_``.

No RTL or testbench change is needed for this ECO, so ``eco/`` holds no patch.

Checks on bad inputs
--------------------

``make eco-fails`` runs the ECO with 1 ns of hold uncertainty
(``tests/cases/hold_uncertainty.sdc``), where hold repair costs setup and must
be refused. ``make eco-record-fails`` gives the record figures with setup lost
(``tests/cases/eco_setup_lost.txt``), which it must fail.
