Release 1.3
===========

Release 1.3 adds a 160 MHz speed grade on the same layout. The base is closed
at 160 MHz and signed off at both grades (``roe`` at 137.5 MHz, ``roe_160`` at
160 MHz), so the two grades ship as one design, and the output-pin and
metal-only revisions are rebuilt on the new base and signed off at 137.5 MHz.
The RTL on main stays frozen at ``38606fd``. Releases 1.2 (``3728e90``), 1.1
(``5cd2cc4``) and 1.0 (``71f0dd3``) stay as they were.

Pre-release run
---------------

Run P1 took a clean clone of ``075f3c9``, built the design from the RTL, renewed
the output-pin revision's frozen list, the metal-only revision's configuration
(``make eco-frozen-update meco-config-update``) and the committed views (``make
views-update``) from that build, and ran ``make signoff SIGNOFF_FLAGS=--record``
in 34 minutes on 15 cores, which wrote ``runs/signoff.csv``. It exited 0:

- ``roe`` (137.5 MHz): SIGNOFF PASS, 30 checks passed. Not applicable: frozen,
  levels, faults, record (written by this run). Power 71.89 mW, setup
  +1.060 ns, hold +0.039 ns.
- ``roe_160`` (160 MHz): SIGNOFF PASS, 30 passed, the same not applicable.
  Power 82.06 mW, setup +0.040 ns, hold +0.039 ns.
- ``roe_eco``: SIGNOFF PASS, 31 passed. Not applicable: levels, faults,
  record. Power 72.88 mW, 0 cells added, 262 moved, setup +0.030 ns, hold
  +0.041 ns.
- ``roe_meco``: SIGNOFF PASS, 31 passed, the same not applicable. Power
  71.91 mW, setup +1.059 ns, hold +0.038 ns.
- Own checks, on each layout: scan shift over 747 or 749 cycles, no unknown
  output after reset, 99.2% of the flops behind clock gates, the clock report,
  no TopMetal2 shape, idle power 2.4% at both grades, the clock network
  5.631 mW (137.5 MHz, bound 6.0), 6.474 mW (160 MHz, bound 6.98), 5.644 mW
  (output-pin revision) and 5.634 mW (metal-only revision), the spare reach
  (149 groups, worst 87.1 um), the mask comparison (Metal1 to Metal5 and Via1
  to Via4 only), and the model check, within 11.5 ps on the base at both
  grades and on the output-pin revision and within 15.6 ps on the metal-only
  revision (tolerance 20 ps).

The SDC comparison, which times both SDCs in the layout tool, found the plain
SDC's reference within 2 ps of the block's own on setup at every corner of the
base at both grades and of the output-pin revision, and 20 ps apart on hold at
the fast corner (0.067 against 0.047 ns). On the metal-only revision it found
51 ps on setup and 29 ps on hold at the typical corner: the plain SDC names one
register for all three corners, and the metal-only revision's registers have
a wider spread of arrivals there. The comparison has no bound.

Release run
-----------

The release candidate is commit ``222bbc6``. From a clean clone of it beside
the locked limits, with a plain build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the design from the RTL (the metal-only
revision from the patched copy) and ran the four configurations side by side,
each with the whole sign-off, its own checks, the model check and the SDC
comparison, in 40 min 12 s on 15 cores, and exited 0:

- ``roe`` (run L8, 137.5 MHz): SIGNOFF PASS, 31 checks passed. Not
  applicable: frozen, levels, faults. Goals 4 of 4 (power 71.89 mW), lock,
  rebuilt (8 of 8: the abstract and both grades' models and SDC) and record
  (21 of 21) passed.
- ``roe_160`` (run L9, 160 MHz): SIGNOFF PASS, 31 passed, the same not
  applicable. Goals 4 of 4 (power 82.06 mW), rebuilt 5 of 5 (the abstract
  and the 160 MHz models and SDC), record 21 of 21.
- ``roe_eco`` (run L10): SIGNOFF PASS, 32 passed. Not applicable: levels,
  faults. Frozen 8 of 8, goals 5 of 5 (power 72.88 mW, 0 cells added,
  262 moved), record 22 of 22.
- ``roe_meco`` (run L11): SIGNOFF PASS, 32 passed. Not applicable: levels,
  faults. Frozen 8 of 8, the patched bench, coverage and mutants, ``equiv``
  and ``rtl`` against the patch, power goal, record 21 of 21.
- Every own check passed on each layout, with the same figures as P1 (listed
  above). Every sign-off figure equals P1's, and the layouts are the same
  files (DEF SHA-256 ``74a67a19``, ``2df771cb`` and ``c3fb2b29`` for the base,
  the output-pin and the metal-only revision; GDS ``028c01ed``, ``30ca3144``
  and ``f71eee79``).

The negative checks (``make own-checks-fail``) ran on P1's layouts, equal to
the release's, and every own check failed on its broken input, the clock
network check on release 1.0's layout rebuilt from its commit.

Excerpt of the release run's log for ``roe_160`` (times left out, since the four runs interleave)::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  slack        39 of 39 items passed
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       21 of 21 items passed
  SIGNOFF PASS roe_160: 31 passed; not applicable: frozen, levels, faults

The 160 MHz grade
-----------------

The constraints of both grades and of the output-pin revision are written by
``scripts/grade_sdc.py`` from one template, every budget a share of the
period (the specification's Budgets section), and CI checks that the
committed files match it and that the check fails against a changed template.
``signoff/roe_160.toml`` signs off the base's own netlist, DEF and GDS against
the locked fast-grade limits, with the workload run at the 6.25 ns period.

Release 1.2's layout missed 160 MHz by 0.434 ns at the slow corner (T0, 293
endpoints): the ROB's SRAM reads into the read-data registers, the segment
table's reads into its bank registers, and the segment table's capture state
into the bank SRAMs' address and enable pins. The same path before and after,
``u_rob.g_sram[0]`` ``B_DOUT[4]`` to ``u_rob.read_data[4]``, at 160 MHz and the
slow corner:

=================================  ================  ================
Item (ns)                          Release 1.2 (T0)  Release 1.3 (P1)
=================================  ================  ================
SRAM clock pin arrival             2.628             1.665
SRAM clock to ``B_DOUT``           5.580             5.587
Gates to the register's ``D``      0.276             0.142
Capture register clock arrival     2.231             2.218
Setup, uncertainty                 0.328, 0.220      0.323, 0.220
Common clock path credit           0.118             0.125
Slack                              -0.434            +0.656
=================================  ================  ================

Three ideas were tried, judged at the tree stage and by the sign-off's timing
on routed trials, before the one that closed:

- Flow closure at 160 MHz with the sign-off's cell library (T1): the flow's
  extraction read nominal capacitance while the sign-off's slow corner takes
  1.12 times it, so the flow saw +0.17 ns on a segment-table address path that
  the sign-off put at -0.28 ns. The flow now scales its estimates and
  extracted parasitics per corner as the sign-off does (``flow/parasitics.tcl``).
  The tree builder's own skew on data paths (T2) made the tree stage worse
  (-0.27 against -0.06 ns), and release 1.2's one-stage move of the memory
  branches stopped on a net already at the fanout limit (T4).
- A clock plan of pin latencies, memory clock pins 0.25 ns early and capture
  registers 0.25 ns late, built by the tree builder as skew (T5 to T9). It met
  160 MHz (T7: +0.141 ns setup), but the builder delayed the whole tree by
  0.46 ns and added 166 buffers, which took the 137.5 MHz grade to 73.91 mW
  (goal 73.5) and its clock network to 6.82 mW (bound 6.0). T8 and T9 showed
  that the cost did not fall with a smaller plan (1,256 and 1,258 clock
  buffers against 1,091 without one).
- Delay buffers in front of the capture registers after the tree (T10 to
  T13) kept the power (T10: 72.50 mW, clock 5.80 mW) but left the ROB reads at
  -0.15 ns, since the balanced tree clocked the ROB SRAMs 0.27 ns after their
  read-data registers; with the buffers kept from repair (T12, T13) the flow
  still saw -0.16 ns.
- The memory branches moved up the tree after it is built (T14, T15, the
  release): each buffer that drives only memory clock pins, and each
  segment-table bank gate, takes its clock from the nearest net higher up with
  room for a load, the ROB's leaves from the net below their unit gate's root
  buffer and the bank gates from two stages up, and the idle buffers are
  removed. Closed at 137.5 MHz (T14) the layout still missed 160 MHz by
  0.52 ns on the segment table's capture state; closed at 160 MHz (T15) it met
  both grades.

No RTL change was needed, and the metal-only revision's patch applies
unchanged.

Memory branches
---------------

Clock arrival at the slow corner on the release layout (P1's timer, 160 MHz),
against the mean arrival of the registers that capture each memory's reads:

==========================  ================  ==================  ===============
Memory                      Clock pin (ns)    Capture registers   Ahead (ns)
                                              (ns, mean)
==========================  ================  ==================  ===============
ROB SRAMs 0 to 6            1.567 to 1.665    2.336               0.67 to 0.77
ROB SRAM 7                  1.869             2.336               0.47
segment-table banks 0, 1    1.904, 1.909      2.181               0.27
segment-table banks 2, 3    1.840, 1.829      2.181               0.34, 0.35
==========================  ================  ==================  ===============

ROB SRAM 7's leaf buffer found no room below the unit gate's root and hangs one
stage lower. The mean arrival at all ``clk`` registers is 2.17 ns at the slow
corner (release 1.2: 2.26 ns), and 1,127 clock buffers remain (1,138).

Flow against sign-off
---------------------

The flow's final stage now times the routed layout at each corner with the
platform's cell library and its extraction scaled as the sign-off's
(``flow/final.tcl``, figures from its log on the layout of trial T15, which
equals P1's). The
sign-off's figures are the 160 MHz grade's, functional mode:

==========  ===============  ===============  ===============  ===============
Corner      Setup, flow      Setup, sign-off  Hold, flow       Hold, sign-off
==========  ===============  ===============  ===============  ===============
slow        +0.031           +0.040           +0.207           +0.207
typical     +1.670           +1.739           +0.123           +0.144
fast        +2.275           +2.265           +0.068           +0.079
==========  ===============  ===============  ===============  ===============

Two differences exceed 20 ps. The typical corner's worst setup path is
``out_ready`` to the ROB's read gate: the layout tool's timer counts an input
driver's delay in the port's own arrival, OpenSTA in the port's wires, which
moved port rows by about 60 ps at the typical corner in the model check's
comparison. The typical corner's hold differs by 21 ps because the layout
tool's timer shortens early delays where a gate's inputs carry one signal,
which the Liberty tables and OpenSTA do not (*Tools*, the tools notes).

Output-pin revision
-------------------

Release 1.2's revision needed one repair round with 461 hold cells. Before the
repair its hold had no failing end at either corner; the round was set off by
setup at ``out_ready``, and the hold repair then padded ends that met its
0.05 ns margin, 456 of 461 cells. Two causes made that worse: the script read
the constraints before any extraction, so the port budgets counted from a
register 52 ps (fast) and 121 ps (slow) later than the mean clock arrival, and
its extraction had no corner factors. The script now reads the constraints
after each extraction, scales the parasitics as the sign-off does, and pads
only the ends that miss the margin. On release 1.2's base that took the
repair to 1 hold cell; on the new base the revision needs no repair round (0
cells added, 262 moved), and its power is 72.88 mW, 0.62 mW under the goal.

Metal-only revision
-------------------

The 160 MHz netlist builds the ``STATUS`` read path of ``DONE`` over several
gates (a ``nand3``, a ``nand2`` and two ``a21oi``), where release 1.2's had one.
The metal fix now walks that path and takes as the read term every input that
must hold a fixed value for ``DONE`` to reach ``prdata[1]``: here two inputs at
1 and one at 0, ANDed by spare cells of the ``STATUS`` group and a neighbouring
one, with the part at 0 inverted. A first version that took only the first
gate's other inputs gave bit 6 without the read strobe; the sign-off's
``equiv`` and gate-level runs caught it. Where every copy of a net that the
change reads is at the fanout limit, a spare buffer takes over one of its loads
and drives the new ones. The revision uses 17 spare cells (release 1.2: 13).

Before and after
----------------

======================================  ================  ================
Figure (slow corner unless named)       Release 1.2 (L5)  Release 1.3 (P1)
======================================  ================  ================
Setup slack at 137.5 MHz                +0.586 ns         +1.060 ns
Setup slack at 160 MHz                  -0.434 ns (T0)    +0.040 ns
Hold slack, worst mode and corner       +0.052 ns         +0.039 ns
Power at 137.5 MHz                      72.21 mW          71.89 mW
Power at 160 MHz                        --                82.06 mW
Clock network at 137.5 MHz              5.435 mW          5.631 mW
Utilization                             52.4%             52.5%
Clock skew figure (sign-off)            0.667 ns          0.551 ns
Mean clock arrival                      2.26 ns           2.17 ns
Hold cells                              1,475             579
Placed standard cells                   35,250            35,729
Cells at synthesis                      24,176            24,284
Output-pin revision power               73.49 mW          72.88 mW
Output-pin revision cells added         461               0
======================================  ================  ================

Figures of release 1.3 come from run P1 and equal those of the release run (L8 to L11).

Not run or open
---------------

- The kit's extra DRC rules passed outside the release configuration on the
  release run's three GDS files (runs X7, X8 and X9: base, output-pin and
  metal-only revision, 862 rules, no marker, 25 to 26 minutes each, side by
  side, with ``[decks] extra_rules = true`` in a copy of each configuration
  and ``--only drc``). The density rules were not run, and the SRAMs are black
  boxes to DRC and LVS.
- The 160 MHz grade's setup margin is +0.040 ns on one path (the segment
  table's ``entry_waiting`` into bank 3's address), and the output-pin
  revision's +0.030 ns; the next paths have +0.144 ns and more.
- Nothing is pending, and no locked limit was found to misstate the
  requirements.
