Release 1.0
===========

Release 1.0 is commit ``71f0dd3``. Its RTL is the one frozen at ``38606fd``,
and its layout is the one of runs R5 and E3, rebuilt from the RTL. Both
revisions gave SIGNOFF PASS with the release bars on, and every own check
passed on both layouts.

Release run (L1, L2)
--------------------

A clean clone of ``71f0dd3``, with a plain ``build/`` folder of its own, ran::

    make signoff SIGNOFF_FLAGS=--release

on 15 cores in 27 min 52 s of wall time. The command synthesized the RTL,
built the layout and the output-pin revision, wrote and checked the views of
both, and then ran the sign-off and the own checks of each revision (``roe``
is L1, ``roe_eco`` is L2). It exited with 0::

    SIGNOFF PASS roe: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS roe_eco: 32 passed; not applicable: levels, faults

===========  ========================================================
N/A check    Reason
===========  ========================================================
frozen       ``roe``: the configuration freezes nothing (the base
             revision has no earlier layout to hold)
levels       no macro is a hardened block with a GDS and no netlist
             (the SRAMs are the kit's)
faults       no ``[[fault]]`` is listed (the project plants no fault of
             its own in the sign-off run)
===========  ========================================================

The ``record`` check compared the run's figures with ``runs/signoff.csv``:
21 of 21 for ``roe`` and 22 of 22 for ``roe_eco`` lay within 2%, and the file
was not rewritten. The main ones equal the recorded values to the digits printed:

===================  =====================  ======================
Figure               ``roe``, L1 / file     ``roe_eco``, L2 / file
===================  =====================  ======================
``setup_slack_ns``   0.56633 / 0.566327     0.17704 / 0.177037
``hold_slack_ns``    0.078226 / 0.078226    0.078226 / 0.078226
``synth_cells``      24,176 / 24,176        24,176 / 24,176
``cell_area_um2``    586,149 / 586,149      586,155 / 586,155
``power_mw``         76.618 / 76.6177       77.697 / 77.6966
``wire_length_um``   2.6529e6 / 2.65287e6   2.8277e6 / 2.82772e6
``eco_cells``        --                     262 / 262
===================  =====================  ======================

The ``goals`` check passed 3 of 3 and 4 of 4 items,
the outline goal among them::

    die_area_um2/min: 3.4006e+06 (at least 3.4e+06)
    die_area_um2/max: 3.4006e+06 (at most 3.4013e+06)
    eco_cells: 262 (at most 3500)

The ``rebuilt`` check passed 5 of 5 items for each revision: the committed
abstract, the three timing models and the plain SDC in ``views/roe`` and
``views/roe_eco`` equal the ones that the run built (Liberty entries within
1%, 0 entries differing).

========================  ==================  ==================
Figure                    ``roe`` (L1)        ``roe_eco`` (L2)
========================  ==================  ==================
setup, func slow          +0.566 ns           +0.177 ns
setup, func typ / fast    +2.256 / +2.727 ns  +1.304 / +1.933 ns
setup, shift slow         +13.58 ns           +13.58 ns
hold, worst (shift fast)  +0.078 ns           +0.078 ns
hold, func fast           +0.084 ns           +0.084 ns
cells at synthesis        24,176              24,176
cells added / moved       --                  0 / 262
cell area                 586,149 um2         586,155 um2
utilization               52.10%              52.10%
wire length               2.653 m             2.828 m
power (workload)          76.6 mW             77.7 mW
static IR drop            0.140%              0.140%
DRC markers, router       0, 0                0, 0
LVS                       11 of 11 pass       11 of 11 pass
========================  ==================  ==================

The worst setup path of ``roe`` runs from a segment-table SRAM output to its
read register, and that of ``roe_eco`` from ``out_ready`` to the ROB's
read-port clock gate. Both layouts are byte for byte those built before the
flow scripts' comments were cut: the final DEF and GDS of each revision have
the same SHA-256 as in that build (base DEF ``d1cce7bc``, GDS ``9fc69d2d``;
revision DEF ``efe7f57c``, GDS ``78ce9dc2``; the GDS is written without time
stamps since ``ed914b4``).

Own checks and views
--------------------

``make own-checks`` and ``make eco-own-checks`` ran in the same command on
each layout::

    SCAN SHIFT PASS 8 chains over 747 cycles
    rtl: X AFTER RESET PASS 64 cycles of clk from 60 ns
    netlist: X AFTER RESET PASS 64 cycles of clk from 60 ns
    clock_gating: PASS 99.23% of 4945 flops behind clock gates, at least 95%
    clock_report: PASS func slow utilization 52.10% clk skew 0.700 latency 1.681-2.381 ns pclk skew 0.135 latency 0.730-0.865 ns
    no_topmetal2: PASS no shape on TopMetal2 (134/*) in roe
    idle_power: PASS idle 0.955 mW, full load 43.445 mW of standard cells, 2.2% (at most 15%)

The revision's lines are the same, except its clock report (skew 0.692 ns at
the slow corner) and its idle power (2.1% of 44.644 mW). The project's own
equivalence proof (``make equiv`` with ``EQUIV_NETLIST`` set to each final
netlist), run afterwards in the same checkout, found both final netlists
equal to the frozen RTL.

The views step read each revision's plain SDC back in a fresh OpenSTA
session with only the kit's Liberty and the views, and ran the same check on
the previous form of the file, which failed as it must::

    views: sdc PASS roe.sdc read, worst setup 0.527 ns, worst hold 0.148 ns at slow_1p08V_125C
    views: sdc PASS roe.sdc read, worst setup 0.333 ns, worst hold 0.149 ns at slow_1p08V_125C
    views: FAIL build/flow/views/logs/bad/roe.sdc: unknown command at line 8: if, line 8: info, line 24: source, line 25: at_mean_arrival, line 26: at_mean_arrival

These slacks use the block's one nominal extraction at the slow corner, so
they differ from the sign-off's, which scales the capacitance by 1.12 there.

The hand-off SDC names one reference register per clock for all corners,
while the block's own constraints pick one at each corner. Both were timed by
hand in OpenSTA on the release layout, one corner a session, with the
sign-off's parasitics of that corner and the block's constraints without
their driving cells, so that only the reference differs:

============  ========  ===========================  ===========================
Revision      Corner    Setup (ns), hand-off / own   Hold (ns), hand-off / own
============  ========  ===========================  ===========================
``roe``       slow      0.530 / 0.530                0.132 / 0.142
``roe``       typical   2.170 / 2.170                0.095 / 0.110
``roe``       fast      2.669 / 2.669                0.037 / 0.045
``roe_eco``   slow      0.166 / 0.153                0.131 / 0.146
``roe_eco``   typical   1.285 / 1.274                0.094 / 0.104
``roe_eco``   fast      1.914 / 1.905                0.036 / 0.048
============  ========  ===========================  ===========================

The hand-off file is up to 15 ps less generous in hold and, in the
revision's setup, up to 13 ps more generous. These slacks are not
the sign-off's, which drives the inputs through ``sg13g2_buf_4`` (for
``roe``, +0.566 ns of setup at the slow corner and +0.084 ns of hold at the
fast one).

Fresh checkout
--------------

A second clean clone of ``71f0dd3`` ran ``.ci/run`` with ``HOME`` empty, in a
mount namespace where ``/var/cache`` was an empty file system, so that no
cache folder of the project existed. It printed ``7 passed, 0 failed`` after
211 s, and a following ``make place`` found the placed design up to date (the
CI's own ``place`` step had built it). An earlier clone of ``3a5c93a`` gave
the same result in 186 s.

Extra DRC rules
---------------

A release of over 10,000 cells leaves the kit's extra DRC rules out, so they
ran once on each revision's GDS, with a scratch copy of its configuration that
turns them on, ``--only drc``:

=====  ==============  ============  ==============================  =============
Run    Revision        GDS           Result                          Wall time
=====  ==============  ============  ==============================  =============
X1     ``roe_eco``     ``78ce9dc2``  PASS, 3 of 3 items (0 markers)  20 min 6 s
X2     ``roe``         ``9fc69d2d``  PASS, 3 of 3 items (0 markers)  20 min 25 s
=====  ==============  ============  ==============================  =============

Each ran 862 rules of the kit's deck, against 590 in the release run, with no
marker. The base revision's extra rules had passed once before, on run R5's
GDS. The wall times are those of the DRC check alone.

Round trip at full rate
-----------------------

The workload run was repeated by hand with the memory's longest round trip
raised by ``+round_trip=N``, outside the sign-off's bench runs:

============  ==========  =================================================
Round trip    Seeds       Result
============  ==========  =================================================
239 (bench)   1, 2        100.00% in every mode
250 to 253    1 to 4      100.00% in every mode
254           1           1 idle cycle inside a record (99.87%), fails
254           2           100.00%
============  ==========  =================================================

Not run
-------

- The density rules: the block has no metal fill, which the top level adds.
- The SRAMs' insides: DRC and LVS treat both macros as black boxes.
- Faults planted by the sign-off command in a copy of the project: none is
  listed, so the ``faults`` check had nothing to run.
- The release run used the sign-off's own bench runs only. The round-trip
  runs above and the Murphi models (``make model``) were not part of it.
