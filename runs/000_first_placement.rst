First placement
===============

The first synthesis of the whole RTL (commit 46bc59a, with the quantizer as
first written) gave 69,866 cells, 67,110 of them without buffers and ties,
and 10,260 registers: 1,067,785 um2 of standard cells and 770,133 um2 of
SRAM. At 52% of the core less the keep-out this gives a 2306 x 1773 um
outline, 356 um wider than the 1950 um that the south row needs, so the
fallback of an island pair was not taken. The south openings came to 216,
212 and 213 um, 641 um together against the 270 um needed.

After scan replacement, stitching into eight chains and detailed placement,
with ideal clocks and no repair, the slow corner read::

    setup WNS -0.220 ns, TNS -0.719 ns, 6 failing endpoints
    -0.220  u_quant.coef[54]               -> u_quant.product_low[3][25]
    -0.159  u_orig_ram.b_read_data[13]     -> u_cand_intake.sad[12]

That is within 5% of the 7.0 ns period. Both paths were cut in the RTL at
once: the quantizer's rounding term moved out of the multiplier stage
(commit 195cff6) and the source differences got a register before the SAD sum
(commit 3d6c6e3). A trial global route showed 43 gcell edges over the
adjusted capacity, all with free tracks, in the channel of the source pair.
