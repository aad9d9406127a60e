Placement 1 and 2: segment-table read path
==========================================

The first placement of the full design (run P1, 22,939 cells at synthesis,
4,769 flops behind 110 clock gates) missed setup by 0.59 ns at the slow
corner, with 19 failing endpoints. Eighteen of them ran from a segment-table
SRAM's ``A_DOUT`` to the one 32-bit read-data register that the four banks
shared::

    u_segtab.g_bank[2].u_sram.u_macro/A_DOUT[..]   5.30 ns  (macro clock to output)
    a22oi_1, about 90 fF across the table           0.93 ns  (slew 1.18 ns)
    nand4_1 -> u_segtab.read_data[..]

The macro takes 5.3 of the 7.05 ns left after uncertainty, and the bank
select was a wire of about 1.6 mm. Each bank now has its own read register
beside it, and the bank select runs in the next cycle (commit ``6a6a411``).
Entry and window reads take one cycle more, which the walker's prefetch of
the next entry hides.

Run P2 placed the changed RTL: WNS -0.50 ns, TNS -1.20 ns. No segment-table
path was left among the failing ones; the new worst path is the subject of
the record of run P3.

Not checked in these runs: hold, the clock tree and routing.
