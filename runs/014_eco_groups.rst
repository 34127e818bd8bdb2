ECO judged by group and corner
==============================

The industrial ECO (``make eco eco-record``) ran again on the commercial layout
of runs 011 and 013, now with figure sessions of one mode and one corner each
and with setup kept separately for four groups of paths at the slow corner:
into and out of the eight SRAMs, and into and out of the transpose arrays of
the forward and inverse transforms.

Two hold figures
----------------

Run 012 read hold 0.047 ns in the ECO's table and +0.064 ns from sign-off on the
same layout. Both are the functional mode at the fast corner. The ECO's session
held every mode and corner, so the port budgets took the register nearest the
mean clock arrival over all corners as reference
(``u_fwd_ord.g_line[0].g_entry[6].value[10]``), and its worst hold end was the
output ``rec_data[30]`` at 0.047 ns. Sign-off reads one corner a session and
takes ``u_recon.update_buffer[9][11]`` at the fast corner. A figure session
that reads libraries, layout, parasitics and then the constraints for one mode
and corner gives 0.064158 ns against sign-off's 0.064157 ns, and setup at the
fast corner within 0.4 ps.

Setup lost on the groups
------------------------

The first routed result with the groups judged lost setup on paths that hold
no changed cell::

    eco: routed layout loses setup: func setup_wns_sram_out 1.2215 ns from 1.2225 ns,
      func setup_wns_transpose_in 0.8138 ns from 0.8147 ns, func setup_wns_transpose_out
      1.2910 ns from 1.2928 ns, shift setup_wns 1.2691 ns from 1.2778 ns, ...

The SRAM path (``u_coef_ord_ram1.u_macro/B_DOUT[0]`` to
``b_read_data[0]``) lost 1.0 ps in its capture clock: the clock net
``clknet_2_1_0__000513_`` fell from 0.1849 to 0.1830 pF, because ``net17720``,
whose driver slew repair had made one size larger, was routed again away from
it. The transpose path (``u_fwd_ord.g_line[6].g_entry[4].value[1]`` to
``u_fwd_ord.column_even[67]``) lost 2.8 ps in its launch clock, where
``clknet_leaf_1__000636_`` rose from 0.1231 to 0.1278 pF beside a net routed
again.

Four changes followed, each tried on the full ECO.

===================================  ==========  =========  ==========  =========  ==========
figure at slow (ns)                  before ECO  first try  old guides  sizing     in place
===================================  ==========  =========  ==========  =========  ==========
setup WNS, func, SRAM outputs        1.2225      1.2215     1.2218      1.2218     1.2218
setup WNS, func, transpose outputs   1.2928      1.2910     1.2900      1.2961     1.2961
setup WNS, func, transpose inputs    0.8147      0.8138     not lower   0.8166     0.8166
setup WNS, shift                     1.2778      1.2691     1.2692      1.4670     1.4450
existing cells moved                 n/a         n/a        n/a         4          2
result                               n/a         stopped    not met     frozen     passed
                                                                         failed
===================================  ==========  =========  ==========  =========  ==========

- First try: the old driver-sizing rule sized the driver whose stage slowed
  most since routing. The slowed stage lay in the clock, so it picked gates
  with no gain, and the larger gates loaded the stage before them; the
  transpose outputs fell to 1.2418 ns in three rounds and the run stopped.
- Old guides: nets whose cells are all unchanged in place are routed inside
  their commercial guides. 13 of the 29 nets qualified. The SRAM loss fell to
  0.7 ps, but the router picks other tracks inside the same guides, so the
  coupling does not come back exactly.
- Sizing by measured gain: each gate of a late path is tried one size larger in
  a timing scene of the routed layout, and the swap that gains most is kept if
  no other setup figure of the mode falls. Four gates recovered the transpose
  and shift losses in one round. The SRAM path has no gate between the macro
  and its register, and its loss lies in the frozen clock tree.
- In place first: the four larger gates did not fit where they stood, so the
  placer moved them up to 4.75 um, and sign-off's ``frozen`` check failed on
  the four moved cells. A gate that fits on free sites at its own origin is
  now preferred, and one that does not is taken only where no fitting gate
  gains. On the shift path a larger input buffer fitted (``input21980``,
  184 ps), and on the transpose path two inverters still had to move (4.24
  and 3.90 um), which the industrial configuration lists under
  ``[frozen] except`` with its reason.

Routed setup figures are now compared to the picosecond, the resolution of the
record, and the record lists every figure that fell by less. In the final
result that is the SRAM output group in both modes, 1.2225 to 1.2218 ns.

Result
------

::

    eco: 8 cells added, 11 resized, 0.02% of 80269 instances
    eco: 2 resized cells moved to legalize
    eco: done in 191 s

``doc/eco_record.rst`` holds the cells and the figures by mode and corner:
hold WNS 0.064 ns at fast in both modes before and after, no pin over 0.9 ns
after (40 before, worst 1.091 ns at slow), setup 0.406 ns (func) unchanged and
1.278 to 1.445 ns (shift). ``make eco-changes`` reads the same from the two
DEFs. ``make eco-record-fails`` and ``make eco-changes-fails`` saw the record
fail on an SRAM group at -0.5 ns and on 18 pins over the limit, and the change
check fail on a moved flip-flop.
