Release 1.2
===========

Release 1.2 puts spare cells into the base revision and proves them with one
metal-only functional change, the ``STATUS`` bit ``STOPPED``, in a third
revision, ``roe_meco``. It also writes the hand-off timing models from the
sign-off's libraries and extraction and checks them port by port against the
layout. The RTL on main stays frozen at ``38606fd``; the change lives in a
patch in ``eco/``. Releases 1.1 (``5cd2cc4``) and 1.0 (``71f0dd3``) stay as
they were.

Release run
-----------

The release candidate is commit ``3728e90``. From a clean clone of it beside
the locked limits, with a plain build folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt the three revisions from the RTL (the
metal-only revision from the patched copy) and ran the whole sign-off, the own
checks, the model check and the SDC comparison on each, in 53 min 27 s on 15
cores, and exited 0:

- ``roe`` (run L5): SIGNOFF PASS, 31 checks passed. Not applicable: frozen,
  levels, faults. The power goal, the outline goals, the lock (3 of 3), the
  rebuilt views (5 of 5) and the record (21 of 21) passed.
- ``roe_eco`` (run L6): SIGNOFF PASS, 32 checks passed. Not applicable:
  levels, faults. Frozen (8 of 8), the goals (5 of 5: power, cells added
  and moved, outline), the lock, the rebuilt views and the record (22 of 22)
  passed.
- ``roe_meco`` (run L7): SIGNOFF PASS, 32 checks passed. Not applicable:
  levels, faults. The patched bench (16 of 16 items), coverage, mutants,
  ``equiv`` against the resynthesized patch, ``rtl`` against the patched
  sources, frozen (8 of 8), the power goal, the lock, the rebuilt views and
  the record (21 of 21) passed.
- Every own check passed: scan shift (8 chains, 747, 747 and 749 cycles), no
  unknown output after reset (RTL and netlist), 99.2% of the flops behind
  clock gates, the clock report, no TopMetal2 shape, idle power (2.1%, 2.0%,
  2.1%), the clock network (5.435, 5.454, 5.442 mW), the spare reach (base,
  94.7 um), the model check on each revision and the mask comparison
  (metal-only revision).

The negative checks (``make own-checks-fail``) were run afterwards on the
release base in the working checkout. Their first run failed: the scan-shift
check's broken netlist cut the scan enable of the first scan flop in the
netlist, which is now an unused spare on no chain, so the check still passed
on it. ``scripts/bad_inputs.py`` now cuts the first chained flop (``ca3b308``),
and the second run saw every own check fail on its broken
input, the new ones included (model check 2,913 of 2,916 rows, the mask
comparison on the output-pin revision, the spare reach with the spares
stripped, the clock network at 9.428 mW on release 1.0's layout).

Excerpt of the release run's log, in the order of the revisions::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  rebuilt      5 of 5 items passed, 6 s
  PASS  slack        39 of 39 items passed, 103 s
  PASS  power        4 of 4 items passed, 237 s
  PASS  drc          3 of 3 items passed, 438 s
  PASS  lvs          11 of 11 items passed, 438 s
  PASS  record       21 of 21 items passed, 0 s
  figures (excerpt): power_mw=72.215 setup_slack_ns=0.58584 hold_slack_ns=0.05218 cell_area_um2=5.9611e+05
  SIGNOFF PASS roe: 31 passed; not applicable: frozen, levels, faults
  PASS  frozen       8 of 8 items passed, 141 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  figures (excerpt): power_mw=73.488 setup_slack_ns=0.1266 hold_slack_ns=0.088041 eco_cells=726
  SIGNOFF PASS roe_eco: 32 passed; not applicable: levels, faults
  PASS  bench        16 of 16 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 110 s
  PASS  frozen       8 of 8 items passed, 179 s
  PASS  mutants      2 of 2 items passed, 305 s
  PASS  rtl          6 of 6 items passed, 313 s
  figures (excerpt): power_mw=72.231 setup_slack_ns=0.58584 hold_slack_ns=0.052181
  SIGNOFF PASS roe_meco: 32 passed; not applicable: levels, faults
  spare_reach: PASS 35250 standard cells within 100 um of 146 groups, worst 94.7 um at max_cap10324
  mask_diff: PASS cells unchanged; changed layers: Metal1 (8/0), Metal2 (10/0), Via1 (19/0), Via2 (29/0),
    Metal3 (30/0), Via3 (49/0), Metal4 (50/0), Via4 (66/0), Metal5 (67/0)
  model_check: PASS 8748 rows in 3 corners within 20 ps (each revision)

The layouts equal those of the working build byte for byte (SHA-256 of the
DEF: base ``7c02a8fe``, output-pin revision ``6f594033``, metal-only revision
``504bc8d2``; GDS ``968e2bc4``, ``bb16d076``, ``e0e25266``). The commits after
``3728e90`` change documents, and the negative scan-shift check's input
(below), which no release step runs.

Spare cells
-----------

The plan is in the specification's Spare cells section. Figures of the
release base, from the placement script's reports and the floorplan check:

==========================================  =================================
Item                                        Release 1.2 base
==========================================  =================================
Groups                                      146: 138 at placement (6 after
                                            legalization), 5 after the tree,
                                            3 after repair on global routes
Spare cells                                 1,752 (292 ``sg13g2_sdfrbpq_1``,
                                            146 of each of ten gates)
Tie cells of the spares                     584
Share of the other standard cells           5.3% of 32,914
Area                                        36,900 um\ :sup:`2`
Farthest standard cell from a group         94.7 um (final layout), 89.9 um
                                            at placement (limit 100 um)
Largest group                               30.2 x 7.6 um
==========================================  =================================

The floorplan check passes on the placed design and fails, as it must, on the
same placement with the spares stripped (``make
floorplan-check-spares-fails``) and on release 1.1's placement::

  PASS spares: 138 groups, 1656 spare cells (...) and 552 ties, 7.4% of 29803 standard cells;
    29803 cells (100.0%) within 100 um of a group with two spare flops, worst 81.3 um at rebuffer1139
  FAIL spares: 0 groups, 0 spare cells (none) and 0 ties, 0.0% of 27595 standard cells; ...
    reach 1: 27595 standard cells out of reach

On the final layout, ``make spare-reach`` finds every one of the 35,250
standard cells within 94.7 um of a group (worst ``max_cap10324``), and fails
with the spares stripped.

The plan was judged at placement first: utilization there went from 49.8%
(release 1.1's placement) to 50.9%, the slow corner with ideal clocks kept
WNS and TNS at 0.00, and the picture in the specification's Spare cells
section shows the groups over the logic of every unit, the registers' APB
corner included.

The share at placement (7.4%) is higher than at the end because the tree,
repair and hold cells come later.

Nine groups stand beside one another at x = 1,526 to 1,556 um, y = 1,017 to
1,096 um. Their sites lay along the west edge and in the channel between the
ROB columns, where global placement had left cells on places that have no
rows; the nearest row pair that holds a group is that far east. Two changes
that would have skipped or moved such sites were tried and left out (runs
SP2 and SP3 below), because each perturbed the tree and repair enough to
break a sign-off item.

Trials at the spare stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial built the flow to the final layout in a scratch folder and ran the
sign-off's timing and power checks (SP1 also placement and routing).

=====  ===============================================  =========  =========  ========  ========================
Run    Change                                           Setup      Hold       Power     Result
                                                        (ns)       (ns)       (mW)
=====  ===============================================  =========  =========  ========  ========================
SP1    groups by greedy cover at 85 um, top-ups after   +0.586     +0.052     72.215    kept: release 1.2
       legalization, tree and global-route repair
SP2    cells off the rows counted at the nearest row,   +0.457     -0.198     72.744    left out: two segment-
       ports only with a row within 85 um                                               table SRAMs' clock
                                                                                        branches could not move
                                                                                        up (full leaf), hold
                                                                                        missed
SP3    no group for a site with no row pair within      +0.813     +0.043     72.326    left out: an ROB SRAM
       80 um                                                                            output pin at 94 fF
                                                                                        (limit 64)
=====  ===============================================  =========  =========  ========  ========================

Metal-only revision
-------------------

The change and its design are in *Metal-only revision: the STOPPED status
bit*. The review of its plan (DR-16 to DR-27 in the design review) changed no
logic; the plan gained the reasons the review asked for.

Bench. The patched bench passes every run in both simulators, the new
``stopped`` run with two seeds included. The new checks were seen to fail on
the unpatched RTL (72 misses in ``stopped``, one in each ``control`` run). In
the revision's sign-off, lines are covered at 100% (764 of 764) and branches
at 97.7%; 29 of 30 mutants and 20 of 20 control mutants are caught. The
survivor is the old one (window data bit 31). Two scratch mutants of the new
logic were not caught and cannot be at the pins: the core register without its
reset and the synchronizer without its reset, both masked by ``DONE``.

Metal fix. ``eco/metal_fix.tcl`` on the base's routed database:

==========================================  =================================
Item                                        ``roe_meco``
==========================================  =================================
Spare cells used                            13 of three groups: 3
                                            ``sdfrbpq_1``, 2 NOR2, 2 OR2,
                                            2 AND2, 2 AOI21, 1 MUX2, 1 INV
Cells added, removed, moved, resized        0, 0, 0, 0 (sign-off ``frozen``)
Nets with changed pins                      42: 13 new, 10 tie nets that
                                            lost loads, 19 signal, clock,
                                            reset, scan-enable and chain
                                            nets that gained or moved loads
Nets rerouted (sign-off figure)             43
Clock sinks added                           3: one on a leaf of the walker's
                                            gated tree, two on a free ``pclk``
                                            leaf
Scan                                        chains of 618 to 621 flops; the
                                            register after
                                            ``issue_state[0]``, the
                                            synchronizer inside chain 7's
                                            ``pclk`` part
Masks changed (``make mask-diff``)          Metal1 to Metal5, Via1 to Via4;
                                            every other layer equal, every
                                            cell in its place
Router                                      0 violations, 0 antenna
                                            violations
==========================================  =================================

The layer comparison reads both GDS files with KLayout and compares, on each
layer, the geometry outside the library's cells, and the placed cells by
master and transformation::

  layer Metal2 10/0: 406117 shapes outside cells in the base, 218 differing shapes, 153.48 um2, changed
  layer TopMetal1 126/0: 9035 shapes outside cells in the base, 0 differing shapes, 0.00 um2, same
  cells: 145923 placed in the base, 145923 in the revision, 0 differ in master or place
  mask_diff: PASS cells unchanged; changed layers: Metal1 (8/0), Metal2 (10/0), Via1 (19/0), Via2 (29/0),
    Metal3 (30/0), Via3 (49/0), Metal4 (50/0), Via4 (66/0), Metal5 (67/0)

On the output-pin revision, whose port cells moved, the same comparison fails
as it must.

Attempts. The change routed on the first attempt, with no violation and
the base layers frozen. The script's first form (run M1, on SP1's layout)
took the synchronizer's clock from the net with room nearest it, which was
the ``pclk`` port's own net: the sign-off found two registers with no tree
between them and the port (``clocks``) and a hold miss of 0.206 ns on the
synchronizer's scan path. Clock, reset and scan-enable loads now go only to
nets that already drive such pins of flops, that is to tree leaves (run M2,
then L7).

Worst paths. The revision's worst paths are the base's (setup +0.586 ns, ROB
SRAM 0 read data into ``read_data[4]`` at the slow corner; hold +0.052 ns,
segment-table capture into bank 1's data input at the fast corner). Through
the new logic, timed with the sign-off's parasitics and constraints:

==========================================  =========  ==========  ===========
Endpoint                                    Corner     Check       Slack (ns)
==========================================  =========  ==========  ===========
``prdata[6]`` (``pclk``)                    slow       setup       +4.85
``stopped`` register (``clk``)              slow       setup       +5.04
synchronizer first stage, crossing bound    slow       max delay   +6.31
synchronizer second stage, scan input       fast       hold        +0.17
``stopped`` register, functional input      fast       hold        +0.19
==========================================  =========  ==========  ===========

The crossing path from the ``stopped`` register to its synchronizer takes
0.57 ns at the slow corner, against 0.44 ns from ``done`` to its own, so
``stopped`` keeps more than 6 ns of its one-cycle lead over ``done`` (DR-20).


Hand-off models
---------------

The model check (``make model-check``) compares 2,916 rows a corner, every
port's setup and hold or early and late clock-to-output, per clock and edge:

=============  ============================  ============================  ============================
Corner         Base                          Output-pin revision           Metal-only revision
=============  ============================  ============================  ============================
slow           +10.4 ps, ``apb_paddr[7]``    +10.4 ps, ``apb_paddr[7]``    +10.5 ps, ``apb_paddr[7]``
typical        +8.1 ps, ``apb_paddr[7]``     +8.1 ps, ``apb_paddr[7]``     +8.1 ps, ``apb_paddr[7]``
fast           +6.5 ps, ``apb_paddr[6]``     +6.5 ps, ``apb_paddr[6]``     +6.6 ps, ``apb_paddr[7]``
=============  ============================  ============================  ============================

The tolerance (20 ps) is derived in the integration notes. Release 1.1's
models, written from the router's extraction and the kit's newer cell
library, differed by up to +190 ps (slow), +133 ps (typical) and +101 ps
(fast) on its own layout; the sign-off times with the platform's library and
its own extraction, and the views now use both. With the fast model against
the slow layout the check fails (2,913 of 2,916 rows over the tolerance, on
the release base).

The plain SDC's single reference register against the block's own
per-corner references (``make sdc-compare``), worst slack in ns, hand-off /
own:

=============  ===================  ===================  ===================
Corner         Base                 Output-pin revision  Metal-only revision
=============  ===================  ===================  ===================
slow setup     0.586 / 0.586        0.167 / 0.171        0.586 / 0.586
slow hold      0.082 / 0.082        0.262 / 0.262        0.082 / 0.082
typical setup  2.017 / 2.017        1.317 / 1.317        2.017 / 2.017
typical hold   0.087 / 0.087        0.196 / 0.196        0.087 / 0.087
fast setup     2.661 / 2.661        1.972 / 1.968        2.661 / 2.661
fast hold      0.052 / 0.052        0.111 / 0.111        0.052 / 0.052
=============  ===================  ===================  ===================

Before and after
----------------

Base revision unless the row says otherwise; sign-off figures at the typical
corner with the workload's activity for power, and at every corner and mode
for timing. Release 1.1's figures are those of its record (runs L3, L4).

========================================  =======================  =======================  ===============
Item                                      Release 1.1              Release 1.2              Target
========================================  =======================  =======================  ===============
Full-load power (``power_mw``)            72.18 mW                 72.21 mW                 at most 73.5 mW
Clock network, own check                  5.47 mW                  5.435 mW                 at most 6.0 mW
Full-load power, output-pin revision      73.46 mW                 73.49 mW                 at most 73.5 mW
Full-load power, metal-only revision      --                       72.23 mW                 at most 73.5 mW
Setup, slow corner                        +0.696 ns                +0.586 ns                at least 0
Hold, worst corner                        +0.043 ns                +0.052 ns                at least 0
Output-pin revision setup at 4.00 ns      +0.096 ns                +0.127 ns                at least 0
Output-pin revision hold                  +0.045 ns                +0.088 ns                at least 0
Output-pin revision cells added + moved   0 + 262                  461 + 265                at most 3,500
Utilization                               51.3%                    52.4%                    52%
Cell area                                 559,106 um2              596,108 um2              --
Idle power, share of full load            2.1%                     2.1% (0.806 of 38.6 mW)  at most 15%
Flops behind clock gates                  99.2%                    99.2%                    at least 95%
Static IR drop, VDD / VSS                 0.12%                    0.17% / 0.10%            at most 3%
Hold cells / repair buffers               1,483 / 4,981            1,475 / 4,809            --
Clock buffers                             1,130                    1,138                    --
Mean ``clk`` arrival, slow corner         2.53 ns                  2.26 ns                  --
Skew (sign-off figure, worst)             0.467 ns                 0.667 ns                 --
Clock-pin slew at typical (sign-off)      118 ps                   113 ps                   at most 150 ps
Hand-off models against the layout        not compared             within 10.4 ps           within 20 ps
========================================  =======================  =======================  ===============

The spares cost 36,900 um2 and no power beyond leakage (9.4 uW for the whole
block), since their flops' clocks are tied. The base layout was rebuilt with
them, so its tree, repair and timing moved: setup lost 0.11 ns on the same
ROB read path, hold gained 9 ps, and the sign-off's skew figure grew from
0.467 to 0.667 ns while the mean arrival fell by 0.27 ns. The clock tree
step and its settings are those of release 1.1. The output-pin revision needs
one repair round on the new base, which resized 26 cells (three of them
shifted in legalization and stand in its frozen list) and added 461 hold
cells at the flow's 0.05 ns margin; its power is 12 uW under the goal.


Not run or left open
--------------------

- The spare count is 5.3% of the other standard cells, against about 2% in
  the plan's guide: the 100 um rule needs 146 groups on this floorplan, and
  about 2% would allow fewer cells a group than two flops and one gate of
  each kind (specification, Spare cells).
- Nine groups stand side by side east of the ROB (Spare cells above); two
  changes that would have placed them better broke other items (SP2, SP3).
- The output-pin revision's power is 73.49 mW against the 73.5 mW goal.
- The hand-off models differ from the layout by up to 10.4 ps, most of it
  the model writer's own offset on the APB address inputs; the check runs on
  the layout tool's timer, whose hold from inputs reads up to 45 ps apart
  from OpenSTA at 61 endpoints, so the models can be pessimistic on input
  hold by that much, which the check cannot see.
- The flow's own stages time with the kit's newer cell library, while the
  sign-off and the views use the platform's; the flow repairs to slightly
  different tables than those signed off. Left as it is for this release.
- The sign-off's clock skew figure grew to 0.667 ns; no limit binds it, and
  the own clock report reads 0.922 ns of latency spread at the slow corner,
  SRAM clock pins included.
- The kit's extra DRC rules ran outside the release configuration on the
  base's and the metal-only revision's GDS files (X5, 22 min 46 s, and X6,
  both PASS, 862 rules, no marker), not on the output-pin revision's. The
  density rules were not run (the block has no metal fill), and the SRAMs
  are black boxes to DRC and LVS.
- Two scratch mutants of the new logic (the new registers without their
  resets) are invisible at the pins, since ``DONE`` masks the bit.

