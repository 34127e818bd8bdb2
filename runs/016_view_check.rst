Hand-off views and their check
==============================

``make handoff`` wrote the views of both revisions, each view in a session of
its own and each Liberty corner in a session of its own, and
``make handoff-check`` read them as an integrator would. The first reading
found the LEF abstract obstructing TopMetal2 over the whole block::

    OBS
      ...
      LAYER TopMetal1 ;
       RECT  0 0 2312.16 1780.38 ;
      LAYER TopMetal2 ;
       RECT  0 0 2312.16 1780.38 ;

TopMetal2 belongs to the chip, and the block draws nothing on it, so the view
writer now takes that obstruction out and the check fails on an abstract that
has it (DR-31). The obstructions on Metal1 to TopMetal1 also covered the
south-east keep-out, where the chip places its process and temperature
monitor, so the writer cuts that square out of each of them::

    LAYER Metal1 ;
     RECT  0 0 2052.160 1780.38 ;
     RECT  2052.160 260.000 2312.16 1780.38 ;

With both fixed, both revisions passed 63 of 63 items::

    pass lef size                     LEF 2312.16 x 1780.38 um, DEF die 2312.16 x 1780.38 um
    pass pin names                    340 signal pins in the LEF, 340 in the DEF, 340 netlist port bits, supplies VDD, VSS
    pass pin sides                    east 35, north 106, south 22, west 177
    pass lef chip layer               obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
    pass lef keep-out                 260 um square at the south-east corner: free on every layer
    pass liberty slow pins            340 pins, supplies VDD, VSS
    views: 63 passed, 0 failed

What was compared
-----------------

- The LEF against the routed DEF and the netlist: macro size, every pin's
  name, direction, side, layer and rectangle, the netlist's port bits, and
  the layers and area that the abstract obstructs.
- Each Liberty (slow, typical, fast) against the ports: pin names, directions
  and the supply pins.
- Four boundary paths at each corner: a west input (``src_valid``) and an
  AXI4-Lite input (``s_axil_awaddr[3]``) to their first register, as setup and
  hold arcs, and a register to an east output (``lvl_data[9]``) and to an
  AXI4-Lite output (``s_axil_rvalid``), as late and early delay arcs, rise and
  fall. The Liberty tables are read at zero input slew and at the view's 20 fF
  load plus the pin's own capacitance, and the block's own timing comes from
  OpenROAD on the routed DEF with that corner's SPEF and the functional SDC,
  one corner a session. The limit is 5 ps.

Commercial rising arcs (Liberty / own timing, ns):

========================  ===============  ===============  ===============
path and arc              slow             typical          fast
========================  ===============  ===============  ===============
src_valid setup           0.5713 / 0.5719  0.3245 / 0.3247  0.1576 / 0.1577
s_axil_awaddr[3] setup    2.8434 / 2.8407  1.7043 / 1.7014  1.0279 / 1.0252
lvl_data[9] late delay    2.9273 / 2.9261  1.8102 / 1.8100  1.1859 / 1.1858
s_axil_rvalid late delay  1.6520 / 1.6500  1.0669 / 1.0658  0.7372 / 0.7364
========================  ===============  ===============  ===============

The largest difference was 3.0 ps in the commercial views and 2.3 ps in the
industrial ones. The setup and hold arcs carry the block's 5% derate and the
clock-to-output arcs carry none (``lvl_data[9]`` takes 3.0724 ns at slow with
the derate), which the integration notes now state (DR-32).

``make handoff-check-fails`` saw the check fail on each revision on a LEF with
``lvl_last`` moved to the west edge, on a LEF that obstructs TopMetal2, on one
whose Metal1 obstruction covers the keep-out, and on a slow Liberty whose
``src_valid`` setup arc is 3% longer::

    FAIL pin sides                    east 35, north 106, south 22, west 177; differ: lvl_last LEF west DEF east
    FAIL lef chip layer               obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    FAIL lef keep-out                 260 um square at the south-east corner: obstructed on Metal1
    FAIL timing slow src_valid setup rise Liberty 0.58841 ns, own 0.57194 ns, +16.5 ps

What was not compared
---------------------

Other ports' arcs, the clock pins' latency arcs, pulse-width and period arcs,
pin capacitances and limits, slews other than zero, the shift mode (the models
are written from the functional constraints only), the GDS against the
database (sign-off's DRC and LVS do that), the SPEF beyond its use in the own
timing, and the SDC files beyond their use there.
