First sign-off run
==================

The first full sign-off ran on the layout of commit 3d6c6e3 with the route
adjustments of run 003 (``build/flow/final``, output in
``build/signoff/full``). It was stopped after 40 minutes, in the extra DRC
rules, to start the next run with the fixes below. The lines that it printed:

::

    PASS  lock, design, size, bench, coverage, mutants, placement, antenna, grid,
          macros, slack, corners, exceptions, constrained, clocks, sdc, routing, lvs
    ERROR rtl          error run: yosys exited with 1: .../layout/final.v:298920: ERROR: Cannot add
                       cell `\u_bg_ram.u_macro_clock_tap' because a signal with the same name was
                       already created
    ERROR structure, crossings, equiv, gatesim, power, ir    (the same)
    FAIL  parasitics   8 of 80400 loaded nets have no or partial parasitics (unrouted or open?):
                       u_bg_ram.u_macro_clock_tap, ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 6 pins over; worst
                       u_regs.u_bank0_gate.u_cell/SCE 1.258 ns (at most 1.2)
                       port_buffers: 267 ports meet logic with no buffer or pad between

Causes and fixes:

* The clock tree stage named each SRAM's tap buffer and the net behind it
  alike (``u_bg_ram.u_macro_clock_tap``), which the DEF allows and Verilog does
  not. The netlist checks could not read the netlist, and the extraction left
  the eight tap nets without parasitics. The buffers are now named
  ``<wrapper>_clock_tap_buffer`` and ``<wrapper>_clock_pin_buffer``.
* Ports met logic directly. The repair stage after placement now runs
  ``buffer_ports`` (198 input and 120 output buffers).
* The scan enable is held at 0 by case analysis in the functional
  constraints, so repair left its nets alone, and six clock-gate test enables
  came out 5% over the slew limit after extraction. Repair now runs with
  ``-case_ports`` and a slew margin of 10%.

======================================  ============  ============
figure (sign-off, extracted)            slow          fast
======================================  ============  ============
setup WNS, func (ns)                    0.475         2.572
hold WNS, func (ns)                     0.289         0.095
hold endpoints under 20 ps              0             0
======================================  ============  ============

The router left no violation and LVS passed. Four of the six extra DRC rule
sets had ended, with no marker.

The main DRC rule set had not run when the run was stopped. The SRAM clock
lead read from this run's parasitics is not valid, because the tap nets had
none.
