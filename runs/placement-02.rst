Placement 3: channel mode on the stage enables
==============================================

In run P2 the two failing endpoints were the read-port enables of two ROB
SRAMs (``B_MEN``), both from the clock-domain copy of the channel mode in
``u_regs``::

    u_regs.cfg_mode[1]/Q                        0.35
    four buffers to the east side                1.54
    u_outsel: last-channel decode, word check   3.25
    u_xbar: stage-load term                     3.71
    u_rob: head check, read enable               4.52
    buffer tree to 16 macro pins                 7.05   slack -0.50 ns

The mode register stands in the APB block in the south-west, the output
select in the east and the ROB in the north-west, so the path crossed the
die twice. The mode is static for a readout, so the output select, the
crossbar and each aligner now keep their own registered copy of it, loaded
while the readout runs (commit ``5457c6a``).

Run P3: WNS -0.09 ns, TNS -0.43 ns, within the 5% of the period that the
trial netlist aims at.

====================================  ========  ========
Path (slow corner, func)              P2 (ns)   P3 (ns)
====================================  ========  ========
worst setup slack                     -0.50     -0.09
mode to ROB read enable               -0.50     met
core reset to ROB data (recovery)     -0.05     -0.09
``out_ready`` to ROB read enable      --        -0.03
``out_ready`` to clock-gate enables   --        +1.09 at 4.00 ns
====================================  ========  ========

The remaining misses are the recovery of the core reset at flops of the ROB,
at the end of a reset net of about 4,700 loads before the tree is built, and
``out_ready`` to the ROB read enables. The latter passes six gates and a weak
wire of 0.75 ns before the macros, and the output-pin revision gives it 1.1 ns
less, so its logic is restructured before the RTL is frozen.
