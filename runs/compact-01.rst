Compact derivative: closing the slot
====================================

Trials D1 to D8 laid out the base's synthesized netlist in the compact
derivative's slot (specification, *Compact derivative*), each in a build folder
of its own, and closed it at 137.5 MHz. Setup is the flow's own worst slack at
the slow corner after routing and extraction, hold the worst of its three
corners. Global-route edges are those over the adjusted capacity after the
first global route. Wire is the routed signal wire. Power is the sign-off's
power item alone (``signoff run signoff/roe_compact.toml -D layout=build/CN
--only power``), and the clock network is ``scripts/clock_power.py`` on that
run's table. The base's figures are those of its release 1.3 layout (run L8 and
the same layout rebuilt, DEF ``74a67a19``).

====  ==================================  ======  ======  =====  =========  =====  =====
Run   Change                              Setup   Hold    Edges  Wire (m)   Clock  Power
                                          (ns)    (ns)                      (mW)   (mW)
====  ==================================  ======  ======  =====  =========  =====  =====
Base  release 1.3 layout, 160 MHz flow    --      --      --     2.647      5.631  71.89
D1    the base's flow settings            +0.537  +0.064  6      2.762      5.821  73.72
D2    bins to 65% (0.55)                  +0.668  +0.035  8      2.660      5.780  73.23
D3    D2, output pins beside the ROB      +1.038  +0.034  9      2.666      5.929  73.76
D4    D2, ROB 20 um from the west edge    --      --      --     --         --     --
D5    D2, tree of buf_2 and buf_4         +0.976  +0.055  6      2.668      5.898  73.56
D6    D5, pins placed after placement     +0.507  +0.040  5      2.633      5.370  72.74
D7    D2, pins placed after placement     +0.783  +0.021  8      2.592      5.857  73.31
D8    D7, crossbar held east of the ROB   --      --      21     --         --     --
D9    D6, spare rows up to 100 um away    +0.843  +0.027  8      2.634      5.326  72.95
K1    D9, hold stage in the shift mode    +0.857  +0.044  8      2.635      5.326  72.95
====  ==================================  ======  ======  =====  =========  =====  =====

D4 stopped at spare placement and D8 at global route. Every routed trial had
no detailed-routing violation and met timing at every
corner, so power decided. D1 also ran the whole sign-off: 28 checks passed and
the power goal failed at 73.721 mW, with setup +0.539 ns and hold +0.023 ns.

Cause
-----

D1 carried 4.3% more signal wire than the base in 20% less die. The output
side (crossbar, aligners, output select, about 304,000 um\ :sup:`2` with its
buffers) did not fit the 314 um east strip at the placer's 55% bin density and
spread over 765 um of the middle band. The output register's Q nets grew from
26 to 66 mm and the crossbar registers' from 101 to 125 mm, and the
crossbar's 299 registers sat in the lower ROB channel, so the upper channel's
read data turned down the 40 um column gap, where the only global-route
overflow lay. Against the base, by the sign-off's per-instance table:

============================  =========  =========  =======
Group                         Base (mW)  D1 (mW)    Change
============================  =========  =========  =======
Buffers, ties and ports       4.67       5.34       +0.67
Crossbar registers            2.90       3.17       +0.27
Output select registers       2.07       2.32       +0.25
Aligner 0 logic               1.36       1.63       +0.28
Clock network (own check)     5.63       5.82       +0.19
============================  =========  =========  =======

Fix
---

Bins may fill to 65% (D2), since the east strip holds 346,000 um\ :sup:`2` of
rows against the output side's 304,000, and the pins are placed again after a
first global placement (D6). The floorplan's pin placer sees no placed cells,
and put the 262 output pins between 369 and 942 um of the east edge while the
output register spread over 970 um. The clock tree is built from ``buf_2``
and ``buf_4``, since the derivative has no output-pin revision whose
``out_ready`` enables needed ``buf_8`` below the unit gates. D6 has 0.5% less
signal wire than the base, 72.74 mW and a clock network of 5.37 mW:

============================  =========  =========  =======
Group                         Base (mW)  D6 (mW)    Change
============================  =========  =========  =======
Buffers, ties and ports       4.67       5.21       +0.54
Crossbar registers            2.90       3.26       +0.36
Output select logic           0.62       0.44       -0.18
Clock buffers (table group)   5.24       4.96       -0.27
============================  =========  =========  =======

What did not work. Output pins held beside the ROB (D3) pulled the output
side north but left the aligners in the middle band, and cost 0.5 mW. Moving
the ROB 20 um from the west edge (D4) to widen the east strip left the port
cells west of the ROB out of reach of every spare site (``spares: 14 bins of
cells can't be reached from a candidate site``). The crossbar held in the east
strip beside the ROB (D8) overflowed global routing at the strip's south end
(21 edges, ``Tightest area (1814.4, 316.8) (1849.9, 345.6) um: 123%``).

Spare reach. D6's whole sign-off passed, but the own spare-reach check failed
on its layout: 9 cells, the first a buffer at (40, 688) um in the corner below
the ROB's west flank, lay more than 100 um from a group. Groups aimed at the
AXI ports west of the ROB look for rows within 40 um above or below their aim,
and there the rows stand only at the channels' heights, so they landed in the
east strip, 1.5 mm away. With 100 um allowed in the derivative's settings
(D9) the groups take the rows of the middle band's top edge, every cell lies
within 92.7 um of a group, and the placed design passes the floorplan check.
D9, with the hold stage below, is the committed layout. Two groups aimed at ports beside the upper ROB
pair (y = 1,046 and 1,386 um) still land in the east strip and serve little.

Shift-mode hold. The pre-release run on D9's layout failed the sign-off's
slack check in the shift mode: ``scan_in[1] to
u_rob.fifo_entry[1][0]$_DFFE_PN0P_/SCD`` missed hold by 0.027, 0.053 and
0.067 ns at the slow, typical and fast corners. The routed stage repairs hold
with the functional constraints, where the scan inputs have none, and this
chain's first flop is clocked late in the derivative's slower tree. A stage
on the routed database now reads the shift mode's constraints, repairs the
ends that miss 0.05 ns and routes the changed nets again (``flow/hold.tcl``):
12 hold cells, 3 resized cells and 30 nets. Its first version repaired
without the tools setting that limits repair to the missing ends, and put in
885 hold cells for 15 ends. K1, the whole sign-off with the
own checks on the resulting layout, passed every check but the record, which
the release run renews; its setup and hold figures are the sign-off's.

Open points. The tree of ``buf_2`` and ``buf_4`` cost 0.12 mW with D2's
placement (D5) and saved 0.49 mW with pins placed after placement (D6 against
D7), so a placement change alone moves power by about 0.5 mW: the margin of
D6 (0.76 mW) is of that size. The runs repeat exactly at four threads. The
crossbar still sits in the lower ROB channel, whose east end and the column
gap are the most crowded places on the die (D9: no gcell over 100%, 843
vertical gcells over 90%, in the congestion map of ``make compact-pictures``);
detailed routing finished clean. The clock tree of ``buf_2`` and ``buf_4`` is
slower: latency 2.73 to 2.94 ns at the slow corner after the tree in D9 (base
2.26 to 2.47 ns).
