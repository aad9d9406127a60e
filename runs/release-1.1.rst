Release 1.1
===========

Release 1.1 recovers full-load power on both revisions by a clock tree
planned from the floorplan. The RTL stays frozen at ``38606fd``; only the
clock tree step, its tool settings, the output-pin revision's frozen list,
the power goal and the project's own checks changed. Release 1.0 (commit
``71f0dd3``) stays as it was.

Release run
-----------

The release candidate is commit ``5cd2cc4``. From a clean clone of it, with a
plain build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both
revisions from the RTL and ran the whole sign-off and the own checks on each,
in 28 min 56 s on 15 cores, and exited 0:

- ``roe`` (run L3): SIGNOFF PASS, 31 checks passed. Not applicable: frozen
  (the configuration freezes nothing), levels (no hardened block inside),
  faults (no fault is listed). The power goal (at most 73.5 mW), the outline
  goals, the lock (3 of 3), the rebuilt views (5 of 5) and the record (21 of
  21 figures within 2% of ``runs/signoff.csv``) passed.
- ``roe_eco`` (run L4): SIGNOFF PASS, 32 checks passed. Not applicable:
  levels, faults. Frozen (8 of 8), the cell goal (0 added, 262 moved), the
  lock, the rebuilt views (5 of 5) and the record (22 of 22) passed.
- Every own check passed on both layouts: scan shift (8 chains over 747
  cycles), no unknown output after reset (RTL and netlist), 99.23% of 4,945
  flops behind clock gates, the clock report, no TopMetal2 shape, idle power
  (2.1% and 2.0% of full load) and the clock network (5.468 and 5.486 mW).

Excerpt of the release run's log (some of the checks, the verdicts and some
figures), base revision first::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 6 s
  PASS  slack        39 of 39 items passed, 109 s
  PASS  power        4 of 4 items passed, 230 s
  PASS  drc          3 of 3 items passed, 429 s
  PASS  lvs          11 of 11 items passed, 443 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures (excerpt): power_mw=72.176 setup_slack_ns=0.69587 hold_slack_ns=0.043268 cell_area_um2=5.5911e+05 die_area_um2=3.4006e+06
  SIGNOFF PASS roe: 31 passed; not applicable: frozen, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  slack        39 of 39 items passed, 96 s
  PASS  frozen       8 of 8 items passed, 164 s
  PASS  power        4 of 4 items passed, 202 s
  PASS  lvs          11 of 11 items passed, 421 s
  PASS  drc          3 of 3 items passed, 427 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  figures (excerpt): power_mw=73.457 setup_slack_ns=0.096271 hold_slack_ns=0.045141 cell_area_um2=5.5911e+05 die_area_um2=3.4006e+06 eco_cells=262
  SIGNOFF PASS roe_eco: 32 passed; not applicable: levels, faults

The layouts equal those of run S2 byte for byte (SHA-256 of the base DEF
``3c1d0a17``, GDS ``1795f115``; revision DEF ``01f9fe36``, GDS
``9e8fe325``). The commits after ``5cd2cc4`` change documents only.

Targets, before and after
-------------------------

Base revision unless the row says otherwise; sign-off figures at the typical
corner with the workload's activity for power, and at every corner and mode
for timing. Release 1.0's figures are those of runs L1 and L2, and of runs
B10 and B10E: the sign-off's slack, clocks and electrical checks run again on
a clean build of ``71f0dd3`` (base DEF ``d1cce7bc``, as in L1), for the
figures that the release record did not keep. Release 1.0's clock network
and own clock report come from the same layout, rebuilt by ``make
clock-power-fails``.

========================================  ===========  =======================  ===============
Item                                      Release 1.0  Release 1.1              Target
========================================  ===========  =======================  ===============
Full-load power (``power_mw``)            76.6 mW      72.18 mW                 at most 73.5 mW
Clock network, own check                  9.43 mW      5.47 mW                  at most 6.0 mW
Full-load power, output-pin revision      77.7 mW      73.46 mW                 --
Clock network, output-pin revision        --           5.49 mW                  --
Setup, slow corner                        +0.566 ns    +0.696 ns                at least 0
Hold, worst corner                        +0.078 ns    +0.043 ns                at least 0
Output-pin revision setup at 4.00 ns      +0.177 ns    +0.096 ns                at least 0
Output-pin revision hold                  +0.078 ns    +0.045 ns                at least 0
Output-pin revision cells added or moved  0 + 262      0 + 262                  at most 3,500
Idle power, share of full load            2.2%         2.1% (0.799 of 38.5 mW)  at most 15%
Flops behind clock gates                  99.2%        99.2%                    at least 95%
Utilization                               52.1%        51.3%                    52%
========================================  ===========  =======================  ===============

Clock tree, before and after
----------------------------

=========================================  =======================  =======================
Figure                                     Release 1.0              Release 1.1
=========================================  =======================  =======================
Clock buffers (``clk`` + ``pclk``)         1,166 + 41               1,084 + 46
Levels of buffers and gates, ``clk``       14                       11
Leaf buffers, ``clk``                      800: 531 ``buf_8``       800: 760 ``buf_2``
Buffers above the leaves, ``clk``          366: 177 ``buf_16``      284: 183 ``buf_8``,
                                                                    no ``buf_16``
Mean ``clk`` arrival, slow / typ / fast    2.00 / 1.28 / 0.87 ns    2.53 / 1.55 / 0.99 ns
``clk`` latency range, slow corner         1.681 to 2.381 ns        1.865 to 2.821 ns
``clk`` latency range, typical corner      1.089 to 1.504 ns        1.191 to 1.789 ns
``clk`` latency range, fast corner         0.746 to 1.000 ns        0.790 to 1.176 ns
Registers' spread, slow / typ / fast       0.364 / 0.206 / 0.114    0.462 / 0.283 / 0.180
Skew (sign-off figure, worst)              0.378 ns                 0.467 ns
Clock-pin slew at typical (sign-off)       59 ps                    118 ps
Hold cells (``hold*``)                     2,360                    1,483
Repair buffers (``rebuffer*``)             4,983                    4,981
Cell area                                  586,149 um2              559,106 um2
=========================================  =======================  =======================

The latency ranges are those of the own clock report, from the earliest to
the latest arrival over every register and SRAM clock pin, with the flow's one
extraction; the typical corner was run by hand with the same script and the
typical Liberty, since ``make clock-report`` covers the slow and fast corners
only. Release 1.1's ranges start at the SRAM clock pins, which the tree now
clocks a stage early (specification, Clock tree). The registers' spread is
that of their late arrivals alone (the report's per-unit lines): it grew with
the wider skew bound, as did the sign-off's skew figure (0.378 to 0.467 ns). The clock network's
power by kind of cell, from the own check on run L3:

::

  clock  kind                      cell                count  internal_mW  switching_mW  leakage_mW
  clk    buffers above the leaves  sg13g2_buf_2           66        0.144         0.279      0.0000
  clk    buffers above the leaves  sg13g2_buf_4           35        0.148         0.249      0.0000
  clk    buffers above the leaves  sg13g2_buf_8          183        0.680         0.787      0.0001
  clk    clock gates               sg13g2_slgcp_1        114        0.331         0.063      0.0000
  clk    leaf buffers              sg13g2_buf_2          760        0.742         1.666      0.0001
  clk    leaf buffers              sg13g2_buf_4           22        0.051         0.075      0.0000
  clk    leaf buffers              sg13g2_buf_8           18        0.027         0.043      0.0000
  pclk   buffers above the leaves  sg13g2_buf_2            5        0.005         0.005      0.0000
  pclk   buffers above the leaves  sg13g2_buf_4            3        0.006         0.009      0.0000
  pclk   buffers above the leaves  sg13g2_buf_8            8        0.019         0.021      0.0000
  pclk   clock gates               sg13g2_slgcp_1          1        0.002         0.000      0.0000
  pclk   leaf buffers              sg13g2_buf_4            3        0.005         0.002      0.0000
  pclk   leaf buffers              sg13g2_buf_8           27        0.067         0.040      0.0000
  clk: 1198 network cells, 11 levels, 4771 sinks
  pclk: 47 network cells, 5 levels, 196 sinks
  clock network: internal 2.229, switching 3.239, leakage 0.0004, total 5.468 mW

Worst paths
~~~~~~~~~~~

==========  =====  ==============================================================  =======
Revision    Check  Path (release 1.0, then release 1.1)                            Slack
==========  =====  ==============================================================  =======
base        setup  segment-table bank 3 SRAM read to its bank register             +0.566
base        setup  ROB SRAM 1 read port to ``u_rob.read_data[52]``                 +0.696
base        hold   ``scan_in[7]`` to a reset-indicator flop, shift, fast           +0.078
base        hold   ``u_segtab.capture_timestamp[9]`` to bank 1 SRAM data, fast     +0.043
revision    setup  ``out_ready`` to the ROB's read gate, slow                      +0.177
revision    setup  ``out_ready`` to the ROB's read gate, slow                      +0.096
revision    hold   as the base revision                                            +0.078
revision    hold   ``u_segtab.capture_timestamp[9]`` to bank 1 SRAM data, fast     +0.045
==========  =====  ==============================================================  =======

Hold is 35 ps thinner than in release 1.0, and the paths were read before any
margin was added. The worst are the segment table's capture registers into
the bank SRAMs' data inputs at the fast corner, whose hold time is 0.38 ns.
The flow's hold repair leaves them at its own 0.05 ns margin, and the
sign-off, with its own extraction, reads 43 ps; in release 1.0 the same family
stood at +0.084 ns. The segment-table SRAMs are now clocked before the mean of
their registers, but the capture registers that feed their data are the
earliest registers of the unit (0.96 ns at the fast corner against the SRAMs'
1.00 ns). No margin was added, since the release passes with it and each
hold cell costs power; the 7 ps between the flow's timing and the sign-off's
is listed in the README. The tree needs 877 fewer hold cells than release 1.0.

How it was found
----------------

Where the power went
~~~~~~~~~~~~~~~~~~~~

The own check, run on release 1.0's layout (``make clock-power-fails``, which
rebuilds commit ``71f0dd3`` and must fail), gives 9.43 mW for the clock
network, and shows where it goes: 531 ``sg13g2_buf_8`` leaves took 3.26 mW,
177 ``sg13g2_buf_16`` above them 2.38 mW, and the 114 clock gates 0.44 mW.
The tree builder aims at a 92.5 ps slew at the register clock pins (its log
message LPN-0154), which a ``sg13g2_buf_2`` cannot give eight flops, so it
chose large leaves. The nine unit gates stood at the ``clk`` pin, so every
unit's branch crossed the die on its own. The leaf nets hold about 9 pF of
wire and 15 pF of register clock pins, which switch whatever the tree; the
buffers' own internal power and the long branches are what a plan can save.

The own check's figure equals the ``clock_power_mw`` figure that the
sign-off command (version 1.6d) prints, on every layout where both were
read (release 1.0: 9.4277 mW in both).

Trials at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~

Each trial ran the clock tree step on release 1.0's placed design (placement
is unchanged in release 1.1), with the step's settings changed by hand, and
estimated the placed tree's power at the typical corner with release 1.0's
workload activity (``make tree-power`` does the same on a build). The
estimate reads about 4% above the sign-off's figure after routing (release
1.0: 9.77 against 9.43 mW; C5 and F5: 5.40 against 5.18 mW). Latency, skew
and slew are the tree builder's own (CTS-0901, slow corner). Unless the row says
otherwise, a trial keeps the settings of the one it names.

=====  ==================================================  ======  ========  ============  ====  =====  ========
Trial  Change                                              Leaves  Cells     Latency (ns)  Skew  Slew   Estimate
                                                                                           (ps)  (ps)   (mW)
=====  ==================================================  ======  ========  ============  ====  =====  ========
A0     release 1.0: gates at the pin, ``buf_2`` to         847     1,322     2.05 to 2.12  66    92     9.77
       ``buf_16``, root ``buf_16``, skew 100 ps, the
       builder's slew aim
A1     A0, unit gates at their sinks' median               842     1,294     2.25 to 2.33  83    93     8.75
A2     A1, leaves forced to ``buf_2``, tree ``buf_2`` to   1,335   1,998     2.68 to 2.85  170   167    7.65
       ``buf_8``: a ``buf_2`` meets the slew aim only
       with 3.6 sinks on average
B1     A1, slew aim 200 ps                                 849     1,259     2.50 to 2.67  174   177    6.70
B2     B1, leaves forced to ``buf_2``, tree ``buf_2`` to   1,142   1,798     2.97 to 3.14  164   184    7.49
       ``buf_8``
B3     B2 with ``buf_4`` leaves                            983     1,527     2.72 to 2.92  200   150    7.72
B4     B2 with the gates at the pin                        1,136   1,731     2.60 to 2.74  142   194    7.62
C1     B1, slew aim 250 ps: flop clock pins reach 143 ps   774     1,100     2.03 to 2.24  207   220    6.38
       at typical, too near the sign-off's 150
C2     B1, tree ``buf_2`` to ``buf_8``, root ``buf_16``    841     1,355     2.77 to 2.94  168   186    7.53
C3     B1, skew 200 ps                                     776     1,126     2.25 to 2.41  157   175    6.42
C4     B1, tree ``buf_2`` and ``buf_4``, root ``buf_8``    988     1,508     2.79 to 2.95  161   178    6.21
C6     C4, slew aim 220 ps                                 997     1,525     2.50 to 2.74  235   197    6.25
C5     C6, skew 200 ps                                     844     1,259     2.59 to 2.76  178   197    5.40
C10    C5 with the gates at the pin                        1,007   1,598     2.53 to 2.72  185   210    6.86
C8     C5, leaf clusters at most 50 um across              1,540   2,236     2.69 to 2.92  230   218    6.68
C9     C5, leaf clusters up to 120 um across               945     1,476     2.96 to 3.17  207   167    5.99
C7     B1 with slew aim 220 ps and skew 200 ps             792     1,120     2.27 to 2.48  206   194    6.02
G0     C5 with the memory clocks a stage early (first      844     1,252     2.59 to 2.76  178   197    5.37
       form: the memory pins moved to the net above)
G1     G0 with ``buf_8`` in the tree                       843     1,235     2.44 to 2.68  241   199    5.70
G2     C7 with the memory clocks a stage early             792     1,114     2.27 to 2.48  206   194    6.04
G3     G0, tree ``buf_4`` and ``buf_8``, leaves ``buf_2``  954     1,346     2.50 to 2.73  233   213    6.15
=====  ==================================================  ======  ========  ============  ====  =====  ========

What the trials settled:

- The gates at their sinks save 1.0 mW at the builder's settings (A0, A1) and
  1.5 mW at the final ones (C5, C10).
- The slew aim decides the leaves. At 92.5 ps the builder needs ``buf_8``
  leaves or small clusters (A2); at 200 to 220 ps a ``buf_2`` drives eight
  sinks (B1). The flops' clock-pin energy does not depend on the slew over
  that range (specification, Clock tree).
- Forcing the leaf cell (A2, B2 to B4, G3) always cost power: the builder
  then splits clusters.
- The skew bound of 100 ps costs 0.85 mW of balancing buffers with the small
  cells (C6, C5); with the builder's cells it costs 0.3 mW (B1, C3).
- The cluster diameter is best left to the builder (C8, C9).
- Two runs with the builder's options for skew on purpose (``-useful_skew``
  and ``-may_skew``, 200 ps) built the same tree as C5, and were stopped.

Routed runs
~~~~~~~~~~~

Each routed run took a copy of the repository through the flow (and, from
F14 on, the output-pin revision), then ran the sign-off's power, slack,
clocks and electrical checks on the base layout and slack, clocks,
electrical and frozen on the revision. All their checks passed unless the row
says otherwise.

=====  ======================================  ========  ========  ========  ========  ===================
Run    Tree                                    Power     Clock     Setup     Hold      Revision setup,
                                               (mW)      network   (ns)      (ns)      hold, cells added
                                                         (mW)
=====  ======================================  ========  ========  ========  ========  ===================
F4     C4                                      73.13     5.99      +0.547    +0.066    --
F5     C5                                      71.92     5.18      +0.625    +0.043    --
F13    G0 (memory pins moved up)               72.01     5.13      +0.778    +0.050    --
S1     F13, whole sign-off of both revisions   72.01     5.13      +0.778    +0.050    -0.016, fails, 594
F14    G1, memory pins moved up                71.95     5.42      +0.492    +0.029    +0.181, +0.084, 0;
                                                                                       electrical fails
F15    G1, memory branches moved by their top  72.18     5.47      +0.696    +0.043    +0.096, +0.045, 0
F16    F15 without ``buf_8``                   72.08     5.17      +0.428    +0.052    +0.048, +0.087, 527
=====  ======================================  ========  ========  ========  ========  ===================

S1 was the whole ``make signoff`` on commit ``a8763ec`` with the power goal,
the views and the frozen list of the next commits: the base revision passed
(SIGNOFF PASS, 30 checks), and the output-pin revision failed its slack and
frozen checks. Its worst path, ``out_ready`` to the ROB's read gate, missed
the 4.00 ns budget by 16 ps after the revision's repair had added 594 cells,
and those cells moved 31 hold cells that the frozen list does not name. The
read gate drives 264 registers spread over 1.4 mm; with only ``buf_2`` and
``buf_4`` below it, it received the clock 1.59 ns before the registers' mean
arrival, against 1.11 ns in release 1.0, and the enable path lost that
difference. In the placed trees that gate's clock came 1.25 ns ahead of the
registers' mean with G0 and 0.82 ns with ``buf_8`` allowed (G1).

F14 then failed the electrical check of both revisions (and its hold was
+0.029 ns): moving the memory clock pins to the net above their leaf buffer
put nine loads on one net of the ROB's tree, against the library's fanout limit of eight. From F15 on, the
top cell of each memory's private branch moves instead, which adds one load
to the net above, and the step stops with an error before a net would pass
eight. F15 is the release's tree. F16, the same without ``buf_8``, saves
0.3 mW but needs 527 repair cells in the revision, and leaves it 48 ps of
setup.

The own check failing
~~~~~~~~~~~~~~~~~~~~~

``make clock-power-fails`` rebuilt commit ``71f0dd3`` from the repository's
history in a folder of its own, ran the sign-off's power check on it and the
own check against the 6.0 mW bound::

  clk: 1280 network cells, 14 levels, 4770 sinks
  pclk: 42 network cells, 5 levels, 196 sinks
  clock network: internal 5.368, switching 4.058, leakage 0.0009, total 9.428 mW
  clock_power: FAIL clock network 9.428 mW of 1322 cells (at most 6.0 mW)

Extra DRC rules
---------------

A release of over 10,000 cells leaves the kit's extra DRC rules out, so they
ran once on each revision's GDS of the release, with a scratch copy of its
configuration that turns them on, ``--only drc``:

=====  ==============  ============  ==============================  =============
Run    Revision        GDS           Result                          Wall time
=====  ==============  ============  ==============================  =============
X3     ``roe_eco``     ``9e8fe325``  PASS, 3 of 3 items (0 markers)  21 min 11 s
X4     ``roe``         ``1795f115``  PASS, 3 of 3 items (0 markers)  19 min 24 s
=====  ==============  ============  ==============================  =============

Each ran 862 rules of the kit's deck with no marker. The density rules were
not run (no metal fill), and the SRAMs are black boxes to the deck.

Not run
-------

- The density rules: the block has no metal fill.
- The comparison of the hand-off SDC's single reference register with the
  sign-off's per-corner references, which release 1.0 made by hand, was not
  repeated on this layout.
- The timing models were not compared arc by arc with the sign-off's timing.
- The round-trip sweep of the workload (release 1.0) was not repeated: the
  RTL and the bench are unchanged.
