Industrial ECO on release 1.4's layout
======================================

With the pins taken from release 1.2's table (commit 43de0e0), the industrial
ECO stopped on release 1.4's commercial layout::

    eco: routed layout loses setup: func setup_wns_transpose_out 1.1163 ns from 1.1226 ns, ...
    Error: eco.tcl, 529 eco: setup still lost after 3 rounds of sizing

It had added 12 buffers and resized 6 cells for 12 pins over the 0.9 ns
transition limit. The worst path of the group runs from
``u_inv_transform.g_column[7].g_entry[2].value[7]`` to
``u_inv_transform.sum_odd[0][22]``. Timed before and after, the launch clock
arrived 3.1 ps later, 1.8 ps of it on ``clkbuf_1_1__f__000516_`` and 1.2 ps
on the leaf after it, and the data path lost 3.2 ps more at
``remap22517``, all from new wires beside unchanged nets. Each round's sizing
reported gains on that endpoint (42.1 ps at ``_075245_``), yet the group's
figure did not move.

The sizing measured each endpoint's worst path over all startpoints. For
``sum_odd[0][22]`` that path starts outside the transpose arrays, at 0.414 ns
of slack, so the gates it sized lay on that path and the group's path, at
1.12 ns, kept its loss. The ECO now times and sizes a group's endpoint on the
group's own paths (``-from`` the group's registers). The new routes also keep
twice the layer's spacing, so that a new wire does not run on the next track
beside an unchanged net; with that alone the loss after the first routing
fell from 6.3 to 1.4 ps on the transpose-out group, and three rounds of the
old sizing still did not recover it.

With both, one round recovered every figure: 12 cells added and 10 resized
(0.03%), none moved, 0 router violations (commit 1fd44bc).
