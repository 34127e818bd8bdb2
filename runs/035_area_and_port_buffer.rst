Utilization and a port without a buffer
=======================================

Two checks failed on the layouts of run 034, and a first fix of the second
made the industrial ECO lose setup.

Utilization at the stitched placement
-------------------------------------

CI's floorplan check on the stitched placement of commit 844db56::

    FAIL utilization  54.20% (cells 1217689 um2, macros 770133 um2, core less keep-out 3667792 um2)

The check holds the core less the keep-out to 52% within 2 points, and
release 1.4 has release 1.2's outline, so the added cells count in full.
Synthesis gave 1,721,795 um2 with macros against 1,694,463 um2 for release
1.2's RTL. The largest addition for the least power was the inverse
transform's write data isolation, an AND-OR in place of each of 1,216 entry
multiplexers: 16,100 um2 for 0.34 mW by the per-flop estimate. It was taken out
(commit 857ae12). The stitched placement then read 53.70% and the routed
layout 52.69% (release 1.2: 52.66%).

A port that meets logic
-----------------------

Sign-off's electrical check on the routed commercial layout::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_awaddr[4]

``buffer_ports`` puts a buffer on every input port before repair. Setup
repair in the resize stage then hung ``_055605_`` beside that buffer on the
port's own net, and repair after the tree did the same again once the resize
stage's copy was mended. Two fixes were tried:

- Marking the 318 nets between the ports and their buffers as not to be
  touched. Repair then took other choices all over the layout, and the
  industrial ECO stopped::

      eco: routed layout loses setup: func setup_wns_transpose_out 1.0599 ns from 1.0655 ns
      Error: eco.tcl, 529 eco: setup still lost after 3 rounds of sizing

  The 5.6 ps were lost at ``_098744_`` on the path from
  ``u_inv_transform.g_column[7].g_entry[1].value[1]`` to
  ``u_inv_transform.sum_odd[1][22]``, a stage whose net was routed again
  beside a changed one; three rounds of sizing on that path won it back and
  lost it again.
- Giving logic that repair hangs beside a port's buffer a buffer of its own
  after each stage's repair, before it legalizes (``buffer_port_loads`` in
  ``flow/load.tcl``). It acted once in the resize stage and once after the
  tree, on ``s_axil_awaddr[4]``, and nowhere else; the speed grade needed
  none.

With the second, the industrial ECO added 3 cells and resized 4, moved none,
and lost no setup, and sign-off's slack, electrical, clocks and frozen checks
passed on both 143 MHz revisions (commit 0917a6f).
