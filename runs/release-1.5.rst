Release 1.5
===========

Release 1.5 adds the two-bank derivative, the segment table in two
single-port 512x64 SRAMs beside the ROB's eight two-port SRAMs, laid out in a
die of at most 1,850 x 1,480 um and 2,665,000 um\ :sup:`2` and signed off at
137.5 MHz (specification, *Two-bank derivative*). The base, its 160 MHz grade,
its two revisions and the compact derivative are unchanged. The release
commit is ``3218c6a``. The commits after it change documents only.

Release run
-----------

From a clean clone of ``3218c6a`` beside the locked limits, with a plain
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from
the RTL and signed off the six configurations, four at a time. It took
51 min 33 s on 15 cores and exited 0.

A first release run, on ``8957ee1``, started the six sign-off runs side by
side. They took more than the machine's 47 GB of memory, and the kernel killed
the metal-only revision's run while they ran. The run was stopped, and
``3218c6a`` limits ``make signoff`` to four runs at a time
(``SIGNOFF_JOBS``); it changes nothing else.

================  ====  ===========  ======  ==========  =========  =========
Configuration     Run   Verdict      Passed  Setup (ns)  Hold (ns)  Power (mW)
================  ====  ===========  ======  ==========  =========  =========
``roe``           L17   SIGNOFF      31      +1.060      +0.039     71.89
                        PASS
``roe_160``       L18   SIGNOFF      31      +0.040      +0.039     82.06
                        PASS
``roe_eco``       L19   SIGNOFF      32      +0.030      +0.041     72.88
                        PASS
``roe_meco``      L20   SIGNOFF      32      +1.059      +0.038     71.91
                        PASS
``roe_compact``   L21   SIGNOFF      31      +0.857      +0.044     72.95
                        PASS
``roe_seg512``    L22   SIGNOFF      31      +0.722      +0.042     72.36
                        PASS
================  ====  ===========  ======  ==========  =========  =========

Not applicable in every run: levels (no hardened block inside) and faults (no
fault listed); in ``roe``, ``roe_160``, ``roe_compact`` and ``roe_seg512``
also frozen (the configuration freezes nothing). Each run had its release
bars on, its outline goal, its rebuilt views (every committed view equal to
the rebuilt one) and its record (figures within 2% of ``runs/signoff.csv``)
in.

The base, output-pin, metal-only and compact layouts are those of release
1.4: their DEF files hash to ``74a67a19``, ``2df771cb``, ``c3fb2b29`` and ``b3cc74e3``, and the first three GDS files to ``028c01ed``, ``30ca3144`` and ``f71eee79``, as in its release run, and their power,
setup and hold figures equal those of L12 to L16. The two-bank derivative's
DEF hashes to ``403464a1`` and its GDS to ``ac3b865a``, as in trial G7 and
the pre-release run P5.

Every own check passed on each layout: scan shift, no unknown output after
reset, gated flops, the clock report, no TopMetal2 shape, idle power (1.9% of
full load on the two-bank derivative, 1.7% on the compact, 2.4% on the base)
and clock network power (5.461 mW on the two-bank derivative, 5.326 mW on the
compact, 5.631 mW on the base), with the spare reach on the base (worst
87.1 um), the compact (92.7 um) and the two-bank derivative (85.6 um). The
model check passed on each configuration, within 12.6 ps on the compact,
11.8 ps on the two-bank derivative (``apb_paddr[11]`` setup at the typical
corner), 11.5 ps on the base at both grades and on the output-pin revision and
15.6 ps on the metal-only revision. The SDC comparison, which has no bound,
put the two-bank derivative's plain SDC within 3 ps of its own constraints.

The locked bench covers every line and branch of the two-bank segment table
and its SRAM wrapper (the coverage item's ``uncovered.txt`` names nothing in
``rtl/seg512/``), with 99.7% of the lines and 97.4% of the branches over the
whole derivative. Its mutant items caught 29 of 30 and 20 of 20 on the
derivative's RTL, with the base's one survivor, window write data bit 31.

Pre-release runs
----------------

P5 built the two-bank derivative from a clean clone of ``3bebdde`` and ran its
sign-off alone with ``--record`` in 10 min 14 s, build included: SIGNOFF PASS,
30 passed, the record renewed for ``roe_seg512`` only. The other five
configurations keep release 1.4's record, since their layouts did not change.

Compact against two-bank derivative
-----------------------------------

=====================================  ==========================  ==========================
Figure                                 Compact (L21)               Two-bank (L22)
=====================================  ==========================  ==========================
Die                                    1,849.92 x 1,477.98 um,     1,849.92 x 1,440.18 um,
                                       2,734,145 um\ :sup:`2`      2,664,219 um\ :sup:`2`
Core                                   1,829.76 x 1,455.30 um      1,829.76 x 1,417.50 um
Macros                                 8 ROB, 4 table 256x64,      8 ROB, 2 table 512x64,
                                       1,142,855 um\ :sup:`2`      1,070,338 um\ :sup:`2`
Utilization, cells and macros          65.3%                       63.4%
Standard cells, fill left out          35,766, 596,821             33,738, 575,167
                                       um\ :sup:`2`                um\ :sup:`2`
Registers, clock gates                 4,946, 115                  4,940, 111
Logic cells                            16,579                      15,979
Repair buffers                         6,176                       5,523
Port buffers                           734                         735
Clock buffers                          1,182                       1,291
Hold cells                             1,296                       917
Ties, spare cells, antenna cells       2,603, 2,128, 7             2,321, 1,920, 1
Signal wire (sign-off)                 2,624,410 um                2,458,503 um
Global-route edges over the adjusted   8, then 6 after repair      10, then 10 after repair
capacity
Setup slack, slow corner               +0.857 ns                   +0.722 ns
Hold slack, worst mode and corner      +0.044 ns                   +0.042 ns
Table read, SRAM to read register      +0.857 ns (bank 3)          +0.722 ns (bank 0), +0.747 ns
                                                                   (bank 1)
Table clock ahead of the read          0.03 ns (bank 3)            0.65 ns (bank 0), 0.73 ns
register, slow corner                                              (bank 1)
Full-load power                        72.95 mW                    72.36 mW
Clock network power                    5.326 mW                    5.461 mW
``clk`` latency at the registers,      1.652 to 3.239 ns           1.261 to 2.734 ns
slow corner
``clk`` latency, fast corner           0.699 to 1.351 ns           0.541 to 1.146 ns
``clk`` skew after the tree, slow      211 ps                      262 ps
corner (tree builder)
Spare groups, worst reach              133, 92.7 um                120, 85.6 um
Static IR drop, VDD and VSS            0.113%, 0.098%              0.109%, 0.104%
=====================================  ==========================  ==========================

Cell counts by kind are those of ``make compact-regions`` and ``make
seg512-regions``, latencies those of the own clock report, whose spread
includes the memory clock pins that move up the tree, and the skew that of
the tree builder's report in the tree stage's log. The derivative's table has
961 cells against the compact's 1,747, and it has 653 fewer repair buffers
and 379 fewer hold cells, but 109 more clock buffers: its tree has 12 levels,
and the two taps of the bank gates are sized to ``sg13g2_buf_8``.

What limits the derivative
--------------------------

Setup. The worst paths are the segment table's reads, bank 0's
``u_segtab.g_bank[0].u_sram.u_macro/A_DOUT[62]`` to
``u_segtab.g_bank_read[0].bank_value[62]`` at +0.722 ns and bank 1's at
+0.747 ns. The SRAM takes 6.78 ns of the path, the wire 0.09 ns and the
register's setup 0.31 ns, and the bank's clock comes 0.65 ns ahead of the
register's. The next path outside the table is aligner 2's
``word_data[91]`` at +0.74 ns. The paths into the banks have +1.21 ns at
worst (the capture data to bank 1's ``A_DIN[61]``), so the lead could grow by
about 0.2 ns before they bind.

Hold. The worst is ``u_rob.rin_data[134]`` into ROB SRAM 4's data input,
+0.042 ns in the shift mode at the fast corner. The flow's own extraction
reads the ROB memory clock earlier than the sign-off's does, so its repair
counts such ends about 0.05 ns better than the sign-off (*Two-bank
derivative: closing the table read*).

Power. The derivative draws 72.36 mW, 1.14 mW under its bound and 0.59 mW
under the compact. In the trials the tree builder's depth, which follows the
placement, moved power by 1.2 mW with nothing else changed (G2 against G3).

Routing. The congestion map of global routing (``doc/congestion_seg512.png``,
``make seg512-pictures``) has one gcell over capacity, in the 60 um column gap
at its mouth into the middle band (103% at 814, 662 um), and 982 gcells over
90% in the vertical layers, most of them in the gap and at the lower ROB
pair's east end, against 843 in the compact.
The horizontal layers have 6 gcells over 90% (46 in the compact). Detailed
routing ended with no violation.

Area. The die is 781 um\ :sup:`2` under its bound at full slot width, and
the middle band between the walker and the aligners keeps free rows (49%
full), so the area is set by the slot, not by the logic.

CI
--

``make ci`` places the two-bank derivative as it places the compact: its own
synthesis and the flow through placement in ``build/seg512``, equivalence of
its placed netlist with its own RTL, early sign-off on its placed DEF and the
floorplan check on it, which must fail on the compact's placement (its die
area). CI also runs the locked bench, coverage and the sign-off's mutants on
the derivative's RTL, the unit bench of its segment table (which must fail on
the base's four-bank table) and the mutants of the changed units (which must
fail on an empty or stale survivor list, a cut-down or broken bench and its
time limit). A clean clone of ``3bebdde``, with HOME empty and the cache
hidden behind an empty mount, passed all 25 steps in 699 s on an otherwise
idle machine; the derivative's ten steps took 303 s of it: 3 and 3 s (unit
bench and its failing case), 25 and 36 s (mutants and their failing cases),
110 s (bench, coverage and mutants of the sign-off), 22 s (synthesis and
placement), 9 s (equivalence), 73 s (early sign-off), 11 and 11 s (the
floorplan check and its failing case).

Not run or open
---------------

- The two-bank derivative is signed off at 137.5 MHz only and has neither the
  160 MHz grade nor the output-pin or metal-only revision.
- The kit's extra DRC rules passed on the two-bank derivative's GDS outside
  the release configuration (run X11: 862 rules, no marker, 17 min 1 s, with
  ``[decks] extra_rules = true`` in a copy of its configuration and ``--only
  drc``, on the GDS of the same build, ``ac3b865a``). The other GDS files are
  byte-identical to release 1.4's, which passed them (X7 to X10). The density
  rules were not run, and the SRAMs are black boxes to DRC and LVS.
- Nothing is pending, and no locked limit was found to misstate the
  requirements.
