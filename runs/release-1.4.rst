Release 1.4
===========

Release 1.4 adds the compact derivative, the base's synthesized netlist laid
out again in a slot of at most 1,850 x 1,480 um of die and signed off at
137.5 MHz (specification, *Compact derivative*). The base, its 160 MHz grade
and its two revisions are unchanged. The release commit is ``04f8ed0``. The
commits after it change documents only.

Release run
-----------

From a clean clone of ``04f8ed0`` beside the locked limits, with a plain
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from
the RTL and signed off the five configurations side by side. It took
36 min 17 s on 15 cores and exited 0.

===============  ====  ===========  ======  ==========  =========  =========
Configuration    Run   Verdict      Passed  Setup (ns)  Hold (ns)  Power (mW)
===============  ====  ===========  ======  ==========  =========  =========
``roe``          L12   SIGNOFF      31      +1.060      +0.039     71.89
                       PASS
``roe_160``      L13   SIGNOFF      31      +0.040      +0.039     82.06
                       PASS
``roe_eco``      L14   SIGNOFF      32      +0.030      +0.041     72.88
                       PASS
``roe_meco``     L15   SIGNOFF      32      +1.059      +0.038     71.91
                       PASS
``roe_compact``  L16   SIGNOFF      31      +0.857      +0.044     72.95
                       PASS
===============  ====  ===========  ======  ==========  =========  =========

Not applicable in every run: levels (no hardened block inside) and faults (no
fault listed); in ``roe``, ``roe_160`` and ``roe_compact`` also frozen (the
configuration freezes nothing). Each run had its release bars on, its
outline goal, its rebuilt views (every committed view equal to the rebuilt
one) and its record (figures within 2% of ``runs/signoff.csv``) in.

The base, output-pin and metal-only layouts are those of release 1.3: their
DEF files hash to ``74a67a19``, ``2df771cb`` and ``c3fb2b29`` and their GDS
files to ``028c01ed``, ``30ca3144`` and ``f71eee79``, as in its release run,
and the power, setup and hold figures of L12 to L15 equal those of L8 to
L11. The compact
derivative's DEF hashes to ``b3cc74e3``, as in P3.

Every own check passed on each layout: scan shift, no unknown output after
reset, gated flops, the clock report, no TopMetal2 shape, idle power (1.7% of
full load on the derivative, 2.4% on the base) and clock network power (5.326
mW on the derivative), with the spare reach on the base (worst 87.1 um) and
on the derivative (92.7 um). The model check passed on each configuration,
within 12.6 ps on the derivative (``apb_paddr[11]`` setup at the typical
corner), 11.5 ps on the base at both grades and on the output-pin revision and
15.6 ps on the metal-only revision. The SDC comparison, which has no bound,
put the plain SDC's reference within 6 ps of the block's own on the
derivative.

Pre-release runs
----------------

P2 ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``df51915`` in 35 min 31 s. The four configurations of the base passed with
release 1.3's figures. The compact derivative, then trial D9's layout, failed
the slack check in the shift mode (``scan_in[1]`` to the ROB's first chain
flop, -0.067 ns at the fast corner), which led to the hold stage in the shift
mode (*Compact derivative: closing the slot*). P3 built the derivative from a
clean clone of ``83a0f73`` with P2's record and ran its sign-off alone with ``--record`` in
7 min 57 s: SIGNOFF PASS, 30 passed, the record renewed for ``roe_compact``
only.

Base against derivative
-----------------------

=====================================  ==========================  ==========================
Figure                                 Base (L12)                  Compact (L16)
=====================================  ==========================  ==========================
Die                                    2,324.64 x 1,462.86 um,     1,849.92 x 1,477.98 um,
                                       3,400,623 um\ :sup:`2`      2,734,145 um\ :sup:`2`
Core                                   2,304.48 x 1,440.18 um      1,829.76 x 1,455.30 um
Utilization, cells and macros          52.5%                       65.3%
Standard cells, fill left out          35,729, 600,180             35,766, 596,821
                                       um\ :sup:`2`                um\ :sup:`2`
Registers, clock gates                 4,946, 115                  4,946, 115
Logic cells                            16,548                      16,579
Repair buffers                         6,693                       6,176
Port buffers                           731                         734
Clock buffers                          1,127                       1,182
Hold cells                             579                         1,296
Ties, spare cells, antenna cells       2,603, 2,384, 3             2,603, 2,128, 7
Signal wire (sign-off)                 2,636,845 um                2,624,410 um
Global-route edges over capacity       0                           8, then 6 after repair
Setup slack, slow corner               +1.060 ns                   +0.857 ns
Hold slack, worst mode and corner      +0.039 ns                   +0.044 ns
Full-load power                        71.89 mW                    72.95 mW
Clock network power                    5.631 mW                    5.326 mW
``clk`` latency at the registers,      1.335 to 2.508 ns           1.652 to 3.239 ns
slow corner
``clk`` latency, fast corner           0.578 to 1.064 ns           0.699 to 1.351 ns
``clk`` skew after the tree, slow      215 ps                      211 ps
corner (tree builder)
Spare groups, worst reach              149, 87.1 um                133, 92.7 um
Static IR drop, VDD and VSS            0.164%, 0.130%              0.113%, 0.098%
=====================================  ==========================  ==========================

Cell counts by kind are those of ``make floorplan-regions`` and ``make
compact-regions``, latencies those of the own clock report, whose spread
includes the memory clock pins that move up the tree (1.173 ns at the slow
corner on the base, 1.587 ns on the derivative), and the skew that of the
tree builder's report in the tree stage's log. The derivative has 517
fewer repair buffers and 256 fewer spare cells, but 717 more hold cells, most
of them from the repair on global routes (1,284 before the shift-mode stage
added 12), and 55 more clock buffers in a tree of smaller buffers.

What limits the derivative
--------------------------

Power. The derivative is 0.55 mW under its 73.5 mW bound, 1.06 mW above the
base. The output side (crossbar, aligners and output select) needs about
304,000 um\ :sup:`2` and the east strip beside the ROB has 346,000 um\
:sup:`2` of rows, so it stands in the strip and the east of the middle band,
and its registers' nets are longer than in the base (trials D1 to D9).

Setup. The worst paths are the segment table's bank 3 reads into its value
registers (``u_segtab.g_bank[3].u_sram.u_macro/A_DOUT[41]`` to
``u_segtab.g_bank_read[3].bank_value[9]``, +0.857 ns), with the next seven
ends of the same bank within 0.03 ns. Bank 3 is the east bank of the upper
pair, so its read data cross the table channel to the west mouth.

Hold. The worst is ``u_rob.rin_data[131]`` into ROB SRAM 4's data input
(+0.044 ns at the fast corner, in both modes), repaired to the flow's 0.05 ns
margin.

Routing. The congestion map of global routing (``doc/congestion_compact.png``,
``make compact-pictures``) has no gcell over capacity. 843 gcells are over 90%
in the vertical layers, in the 40 um gap between the ROB columns and at the
lower ROB channel's east end, where the crossbar stands, and 46 in the
horizontal layers. Detailed routing ended with no violation.

CI
--

``make ci`` places the derivative as it places the base: the flow through
placement in ``build/compact``, equivalence of its placed netlist with the
RTL, early sign-off on its placed DEF, and the floorplan check on it, which
must fail on the base's placement. A clean clone of ``2df846b``, with HOME empty and
the cache hidden behind an empty mount, passed all 15 steps in 292 s on an
otherwise idle machine; the derivative's steps took 87 s of it: 11 s
(placement), 5 s (equivalence), 57 s (early sign-off), 6 s and 8 s (the
floorplan check and its failing case). A clean clone of ``d1e2295`` run
beside the release run took 886 s.

Not run or open
---------------

- The kit's extra DRC rules passed outside the release configuration on the
  derivative's release GDS (run X10: 862 rules, no marker, 15 min 13 s, with
  ``[decks] extra_rules = true`` in a copy of its configuration and ``--only
  drc``). The base's three GDS files are byte-identical to release 1.3's,
  which passed them (X7 to X9). The density rules were not run, and the SRAMs
  are black boxes to DRC and LVS.
- Nothing is pending, and no locked limit was found to misstate the
  requirements.
