ROE integration
===============

The record readout engine is handed to the chip's top level as one hardened
block, ``roe``, in IHP SG13G2. The block is flat. Its standard cells and its 12
SRAM macros are placed in one level, with no hardened block inside it, so flat
timing across a hierarchy does not apply within it. Ports, registers and
behaviour are given in *ROE interface* and *ROE specification*. The top level
sees the block only through the views below.

Views
-----

The views of each revision are committed, so the top level takes them from
the release without building the block. The netlist, the parasitics and the
GDS are build products of the same make targets.

============================  ========================  ============================  ============================
File                          Base revision             Output-pin revision           Metal-only revision
============================  ========================  ============================  ============================
abstract                      ``views/roe/roe.lef``     ``views/roe_eco/roe.lef``     ``views/roe_meco/roe.lef``
timing models, one a corner   ``views/roe/roe_*.lib``   ``views/roe_eco/roe_*.lib``   ``views/roe_meco/roe_*.lib``
plain constraints             ``views/roe/roe.sdc``     ``views/roe_eco/roe.sdc``     ``views/roe_meco/roe.sdc``
160 MHz timing models         ``views/roe/roe_160_*``   --                            --
160 MHz plain constraints     ``roe/roe_160.sdc``       --                            --
netlist, parasitics and GDS   ``build/flow/views/``     ``build/eco/views/``          ``build/meco/views/``
                              (``make views``)          (``make eco-views``)          (``make meco-views``)
============================  ========================  ============================  ============================

Each committed file begins with a comment that names the make target that
generates it. ``make views-update`` rebuilds the three revisions' views and copies
the abstract, the models and the constraints into ``views/``. Every sign-off
run compares the committed files with the ones just built (the ``rebuilt``
check, Liberty figures within 1%), so a committed view that no longer matches
its layout fails the run.

============================  ==================================================
Built file                    Content
============================  ==================================================
``roe.lef``                   abstract with the outline, the pins and their
                              antenna figures, and the obstructions
``roe_slow_1p08V_125C.lib``   timing model at the slow corner (1.08 V, 125 C)
``roe_typ_1p20V_25C.lib``     timing model at the typical corner (1.20 V, 25 C)
``roe_fast_1p32V_m40C.lib``   timing model at the fast corner (1.32 V, -40 C)
``roe.sdc``                   the revision's constraints as plain SDC
``roe.v``                     final netlist, without fill cells
``roe.spef``                  parasitics extracted from the routed layout
``roe.gds``                   layout merged with the kit's cell and SRAM layouts
============================  ==================================================

Each timing model is written from the final database in a session of its own,
with only that corner's standard-cell and SRAM Liberty loaded and the clocks
propagated through the built tree. The standard cells' Liberty is the
platform's copy, which the sign-off times with; the kit's newer release
differs by up to 15 ps a cell. The parasitics are extracted from the final
DEF with the sign-off's extraction tool and rules, because the router's own
extraction moves the port timing by up to 65 ps. The wire capacitance is
scaled by 1.12 at the slow corner and 0.88 at the fast one, as in the
sign-off's timing. With several corners loaded, every model
would get the slow corner's clock-to-output and hide hold misses at the top
level. The SRAMs have no fast view at -40 C, so the fast model uses their
``fast_1p32V_m55C`` view.

The setup, hold and minimum-period figures of the models include the block's
derates (0.95 early, 1.05 late). The clock-to-output and clock-latency arcs
do not, and are left to the top level's own cell-delay derate. Exceptions with
``-to`` (the bounds on ``scan_out``) are left out of the models, so
``scan_out`` appears there as an ordinary ``clk`` output. Each output arc is
given twice, the early figures in the timing group that carries an
``sdf_cond``.

The models are checked against the layout (``make model-check``, run by
``make signoff`` for every revision). For each port, corner and edge, the
check times setup and hold at the inputs and the early and late clock-to-output
at the outputs on the routed layout with the sign-off's parasitics, each port
driven by ``sg13g2_buf_4`` with a 10 fF load, and again on the model at the
same input slews and load. Two differences remain legitimately. The model
writer's own offset, measured at exact table points with the same libraries
and parasitics, is at most +12.0 ps on setup (the APB address inputs into the
window data register, slow corner), within 0.1 ps on hold and -2.2 to +6.7 ps
on clock-to-output. The ports' drivers against the model's ramps at equal
slews, with the tables' interpolation, add -5.3 to +4.0 ps. The bound is
therefore -7.5 to +16.0 ps, and the check fails any row over 20 ps. It fails
as it must with the fast model against the slow layout. The figures of each
release are in its record.

The models give the following figures (the committed views of run P13's
layouts). Latencies are the models' clock-tree-path arcs at a
sharp clock edge, and clock-to-output is that of ``out_valid`` with no load,
early to late. The 160 MHz models differ from the 137.5 MHz ones only in the
constraints they were written with. The metal-only revision's ``clk``
latencies and clock-to-output equal the base's within 1 ps, but its ``pclk``
minimum periods are longer, and so is its ``clk`` minimum period at the slow
corner.

====================  =========  ==============  =========  ==============  ==============
Corner                ``clk``    ``clk``         ``pclk``   ``pclk``        ``clk`` to
                      minimum    latency (ns)    minimum    latency (ns)    ``out_valid``
                      period                     period                     (ns)
                      (ns)                       (ns)
====================  =========  ==============  =========  ==============  ==============
base, slow            6.205      1.269 to 2.393  4.413      0.781 to 0.829  2.845 to 2.898
base, typical         3.743      0.788 to 1.477  2.710      0.484 to 0.523  1.778 to 1.815
base, fast            2.427      0.519 to 0.957  1.771      0.325 to 0.354  1.172 to 1.192
output-pin, slow      6.205      1.270 to 2.394  4.413      0.781 to 0.829  3.276 to 3.394
output-pin, typical   3.743      0.788 to 1.477  2.710      0.484 to 0.523  2.010 to 2.096
output-pin, fast      2.427      0.519 to 0.958  1.771      0.325 to 0.354  1.311 to 1.355
metal-only, slow      6.232      1.269 to 2.393  4.897      0.782 to 0.832  2.845 to 2.898
metal-only, typical   3.743      0.788 to 1.477  2.999      0.485 to 0.523  1.778 to 1.815
metal-only, fast      2.427      0.519 to 0.957  1.952      0.325 to 0.354  1.172 to 1.192
====================  =========  ==============  =========  ==============  ==============

Release 1.3 clocks the memories from higher in the tree and closes the layout
at 160 MHz, and the present layouts keep its tree settings, with the
segment-table banks clocked 0.5 ns ahead of their read registers. At the
slow corner the ``clk`` latency spans 1.269 to 2.393 ns (release 1.3: 1.395
to 2.382 ns), and ``out_valid`` leaves 2.845 to 2.898 ns after the clock
(2.909 to 2.972 ns). The slow model's ``clk`` minimum period, 6.205 ns, is
under the 160 MHz grade's 6.25 ns.
The models are written with the layout tool's joint-input speed-up off, so
their early figures keep to the Liberty tables (*Tools*, the tools notes). A top
level balanced to an earlier release's views must be balanced again.

Plain constraints
~~~~~~~~~~~~~~~~~

``roe.sdc`` holds the revision's clocks, uncertainty, derates, case analysis,
port budgets and exceptions as plain SDC, and sources nothing. The block's own
constraints count each port budget from the mean clock arrival at its
registers, which the sign-off command's helper finds on the loaded layout. In
the hand-off file that reference is written out as the clock pin of one
register (``-reference_pin``), the one whose arrival is nearest the clock's
mean at all three corners, so the budgets read the same in any timer that
has the block's netlist. ``make sdc-compare`` times both forms on the layout,
one corner a session, with the sign-off's parasitics and without the driving
cells, so that only the reference differs. On release 1.2's layouts the
single reference gives the same worst hold slack at every corner, and the
same worst setup slack on the base and the metal-only revision; on the
output-pin revision setup differs by 4 ps (less at the slow corner, more at
the fast one) (*Release 1.2*). Release 1.0's layout had shown up to 15 ps of
hold, so the top level keeps some margin at the block's ports. The clocks are propagated, and
the ``set_driving_cell`` line is left out, because the top level sets its own
drivers (the model writer ignores them). The 10 fF port load stays.

``make views`` reads the file back in a fresh OpenSTA session that has only
the kit's Liberty, ``roe.v``, ``roe.spef`` and ``roe.sdc``. The check fails on
any command outside SDC's own, on an error and on a warning, and it is run
once more on the previous form of the file, which must fail (it reports the
``if``, ``info``, ``source`` and ``at_mean_arrival`` commands as unknown).

Spare cells and metal fixes
---------------------------

From release 1.2 the base revision carries groups of spare cells, 152 on the
present layout (run P13), each with two scan flops with reset and
one each of an inverter, a buffer, NAND2, NOR2, AND2, OR2, MUX2, XOR2, AOI21
and OAI21, placed so that every standard cell lies within 100 um of a group
(the specification's Spare cells section). Their inputs sit on their own tie
cells, their outputs are open, and the flops' clock pins are tied, so the
spares draw only leakage and add no clock load.
They are marked do-not-touch in the database. The hand-off views carry them as
ordinary cells: the netlist has them, the models have no arc through them, and
the abstract's obstructions cover them.

A functional fix after tapeout is made on the routed database of the base
with spares alone, so only metal and via masks change:

#. Patch copies of the RTL, the testbench and the reference model, run the
   bench, and synthesize the patched RTL.
#. Map the changed logic onto spares of the nearest groups, by script on the
   routed database. Move each used input from its tie net to its signal, a
   register's clock pin from its tie to a leaf of the right clock branch, and
   take every added load from a net or tree leaf with room under the fanout
   limit of eight. New registers join the scan chain of a neighbour in their
   clock domain.
#. Remove the wires of the nets whose pins changed, route them on the routed
   base, and extract.
#. Sign the revision off with a frozen table that holds the base layers, the
   ports, pins, pin order, outline, the clock tree and the grid on TopMetal1,
   and prove the netlist equal to the patched RTL and to its synthesis.

``roe_meco`` is such a revision: ``STATUS`` bit 6 ``STOPPED`` from 14 spare
cells and 47 rerouted nets (*Metal-only revision: the STOPPED status bit*).
Its GDS differs from the base's on Metal1 to Metal5 and Via1 to Via4 only
(``make mask-diff``). Its views are in ``views/roe_meco``; its ports, pins and
budgets are the base's.

Outline and pins
----------------

The outline is read from the final DEF. The origin is the die's lower left
corner.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             2,324.64 x 1,462.86 um
Core                            (10.08, 11.34) to (2,314.56, 1,451.52) um
Rows                            381 of 3.78 um, 4,801 sites of 0.48 um
Signal pins                     0.2 um wide, 0.72 um deep at the die edge
Obstructions                    Metal1 to TopMetal1 over the whole outline
==============================  ==============================================

The top level therefore routes across the block on TopMetal2 only. Pins are
grouped by interface, and their positions run along the edge from the lower
or left end.

==============================  =====  =======  ===========================
Ports                           Edge   Layer    Position (um)
==============================  =====  =======  ===========================
``rst_n``                       west   Metal3   125.28
``clk``                         west   Metal3   295.20
``axi_*``                       west   Metal3   2.40 to 1,300.32
``apb_*``                       south  Metal2   2.10 to 698.46
``scan_*``                      south  Metal2   3.78 to 724.50
``presetn``                     south  Metal2   594.30
``pclk``                        south  Metal2   608.58
``seg_*``                       south  Metal2   615.30 to 723.66
``out_*``                       east   Metal3   573.60 to 1,073.76
==============================  =====  =======  ===========================

The south pins stop west of the segment table, whose SRAMs begin at
x = 734.94 um. In this revision the output stream leaves on the east edge,
beside the output register.

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal1, as vertical straps 2.2 um wide at a
pitch of 75.6 um, running from y = 11.12 to 1,452.15 um. ``VDD`` has 30 such
straps from x = 60.38 um and ``VSS`` 31 from x = 22.58 um, with four short
``VDD`` pieces and two short ``VSS`` pieces beside the reorder-buffer SRAMs.
The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to ``VDD`` and
``VSS`` inside the block.

TopMetal2 is left to the top level, and the block has no shape on it. The top
level joins the block's TopMetal1 pins from its own TopMetal2 straps, for
example with a macro grid over the block that only connects TopMetal2 to
TopMetal1. The block's static drop is held to 3% on each rail, measured with
the block alone, so the top level's own drop comes on top.

Clocks and port budgets
-----------------------

========  =================  =====================================
Clock     Period             Use
========  =================  =====================================
``clk``   7.27 ns (137.5     core, and the memory controller's AXI
          MHz)               port, segment capture and output stream
``clk``   6.25 ns (160 MHz)  the same, fast grade
``pclk``  20 ns (50 MHz)     APB, asynchronous to ``clk``
both      40 ns (25 MHz)     scan shift, from the tester
========  =================  =====================================

The two grades are one layout. The 137.5 MHz grade takes
``constraints/roe_func.sdc`` and, at the top level, ``views/roe/roe.sdc`` with
the models ``views/roe/roe_*.lib``. The 160 MHz grade takes
``constraints/roe_160_func.sdc`` and ``views/roe/roe_160.sdc`` with
``views/roe/roe_160_*.lib``. Both share the shift mode's constraints,
``constraints/roe_shift.sdc``. The output-pin and metal-only revisions are
signed off at 137.5 MHz only.

The clock uncertainty is 0.22 ns for setup and 0.05 ns for hold. The block's
own timing drives every input from an ``sg13g2_buf_4`` and loads every output
with 10 fF. The hand-off SDC keeps the load and leaves the drivers to the top
level.

The budgets below are the time that the top level takes outside the block, as
input and output delays against the port's clock. Each minimum is 0 ns, so
an input may change at the clock edge, and the top level needs no hold time
from an output.

==========================  ========  ==================  ==================
Ports                       Clock     Input (ns),         Output (ns),
                                      137.5 / 160 MHz     137.5 / 160 MHz
==========================  ========  ==================  ==================
``axi_*``                   ``clk``   2.91 / 2.50         2.91 / 2.50
``seg_*``                   ``clk``   3.28 / 2.82         --
``out_*``                   ``clk``   2.91 / 2.50         2.91 / 2.50
``apb_*``                   ``pclk``  10.0                10.0
``scan_*`` (shift)          both      20.0                20.0
==========================  ========  ==================  ==================

The block's SDC counts these budgets from the mean arrival of the clock at the
block's registers, not from the clock pin, and the hand-off SDC names the
register that stands for that mean. They hold at the top level when the
registers that talk to the block are clocked about as late as the block's
own, and the models give that latency. Inside the block, the paths from
``rst_n``, ``presetn`` and ``scan_in`` and those to ``scan_out`` are bounded
to half the period in the functional mode (3.63 and 3.12 ns).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Each is asserted
asynchronously and released through a two-flop reset synchronizer, so the
domain leaves reset at the second edge of its clock after the pin rises. Both
resets must be held low for at least 60 ns, ``rst_n`` also for at least three
rising edges of ``pclk``, and ``pclk`` may stop between APB transfers only
while ``rst_n`` is high. Both neighbours of the core are reset with
``rst_n``.

==================  =========  ===============================================
Neighbour           Reset      Rule
==================  =========  ===============================================
memory controller   ``rst_n``  reset together with the core, so that no beat
                               from before a core reset arrives after it
trigger block       ``rst_n``  must not write before the core's reset
                               synchronizer has released. The first capture
                               that is stored is one sampled at the third
                               ``clk`` edge after ``rst_n`` rises, and
                               earlier ones are dropped without a trace.
==================  =========  ===============================================

Scan
----

Full scan uses 8 chains of ``sg13g2_sdfrbpq_1`` flops. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. Chains 2, 5 and 7 hold 621 flops, and the
others 620 each. Chain 7 starts with the ``pclk`` flops and continues into
``clk`` flops through a lockup latch (4,963 flops in all, traced in the final
netlist). Both clocks shift at 25 MHz, so a full load takes 621 cycles.
Links that leave the datapath registers pass an AND gate with ``scan_en``,
so a chain shifts only while ``scan_en`` is 1.

==============  ======================================  ==================
Port            Function                                Functional mode
==============  ======================================  ==================
``scan_mode``   1 in test, bypasses the reset           0
                synchronizers
``scan_en``     shift enable, and test enable of every  0
                clock gate
``scan_in``     chain inputs                            unused
``scan_out``    chain outputs                           unused
==============  ======================================  ==================

In shift mode ``scan_mode`` and ``scan_en`` are both 1. No chain ends on a
synchronizer's first stage.

Checks
------

The block is signed off by ``make signoff``, which runs every check of the
sign-off command on the final layout and then the project's own checks.

=============  ================================================================
Group          Checks of the sign-off command
=============  ================================================================
project        lock, rebuilt, levels, goals, faults, record
function       design, bench, coverage, mutants, gatesim
logic          size, equiv, rtl, structure, crossings, frozen
layout         placement, macros, grid, routing, antenna, power, ir
decks          drc, lvs
timing         corners, parasitics, slack, clocks, electrical, sdc,
               constrained, exceptions
=============  ================================================================

The project's own checks run with ``make own-checks``, and ``make
own-checks-fail`` shows that each of them fails on a broken copy of the
layout.

====================  ========================================================
Target                Check
====================  ========================================================
``scan-shift``        a pattern shifts through every chain of the final
                      netlist, against the lengths traced in it
``x-after-reset``     no control output is unknown after both resets, on the
                      RTL in four states and on the final netlist
``clock-gating``      at least 95% of the flops are behind clock gates
``clock-report``      utilization, skew and clock latency at the slow and
                      fast corners, in the functional and shift modes
``no-topmetal2``      the GDS has no shape on TopMetal2
``idle-power``        standard-cell power with no readout at most 15% of that
                      at full load, from two power runs of the sign-off
``clock-power``       the clock network (every buffer, inverter and clock gate
                      of ``clk`` and ``pclk``) at most 6.0 mW at full load,
                      from the sign-off's per-instance power; must fail on
                      release 1.0's layout (``make clock-power-fails``)
====================  ========================================================

``make views`` checks its own output. The abstract must have a pin for every
port of the final database and the die's size, signal pins on Metal2 and
Metal3, supply pins on TopMetal1 only and nothing on TopMetal2. Each model must
be read by OpenSTA and have every port of the final netlist with its
direction, and the three models must give ``out_valid`` a clock-to-output that
grows from the fast to the slow corner. Each model holds 1,466 timing groups:
680 clock-to-output (early and late for each of the 340 outputs that are not
constant), 394 setup, 384 hold, and two each of minimum period, minimum pulse
width and early and late clock latency.

Sign-off times the top level by the block's models as given. It does not
compare the models with the block's layout, so a flat timing run of the top
level, with ``roe.v`` and ``roe.spef`` read at the block's instance
(``read_spef -path``), is left to the top level.

Left to the top level
---------------------

The SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (8) and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` (4). Their layouts are merged into
``roe.gds``, but the block's DRC and LVS treat them as black boxes. DRC does not
look inside them, and LVS compares them at their pins only. A chip-level LVS
therefore needs the kit's netlists of both macros, and a chip-level DRC sees
their insides for the first time.

The block has no metal fill, and its density rules were not run. Fill and
density are the top level's, over the block too. The kit's main DRC rules
pass in every sign-off run, and its extra rules passed once on each
revision's GDS of each release (*Release 1.0*, *Release 1.1*). The pins' antenna figures are in the abstract.

Output-pin revision
-------------------

In the output-pin revision the display pipeline stands above the block, and
the output stream and ``out_ready`` leave on the north edge with budgets of
4.00 ns in and out. The revision is a stage on the routed base layout
(``make eco``); every other pin, the outline, the clock tree and the SRAM
placement are those of the base revision. ``make eco-views`` writes its views
to ``build/eco/views/`` with the same files as above, from
``constraints/roe_eco_func.sdc``.

==============================  =====  =======  ===========================
Ports                           Edge   Layer    Position (um)
==============================  =====  =======  ===========================
``out_*``                       north  Metal4   1,825.92 to 2,298.24
==============================  =====  =======  ===========================

All other ports, the supply pins on TopMetal1 and the rule that the block has
no shape on TopMetal2 stand as in the base revision. The revision's models and
plain SDC carry the 4.00 ns budgets of the stream ports, so the top level
takes the revision's views as a set and never mixes them with the base
revision's.

The stream pins stand in the order of the output register's flops beneath
them, from west to east, with ``out_valid`` at the west end. ``out_ready`` is
placed at the mean position of the cells it feeds, which on this layout puts
it at the east end, 1.92 um east of the last stream pin. The stage writes the
order to ``build/eco/reports/eco_pin_order.txt``.

==========================  ========  ==============  ===============
Ports                       Clock     Input (ns)      Output (ns)
==========================  ========  ==============  ===============
``out_*`` (revision)        ``clk``   4.00            4.00
==========================  ========  ==============  ===============

Compact derivative
------------------

The compact derivative serves the acquisition ASIC whose slot for the engine
is at most 1,850 x 1,480 um. It is the same netlist, with the same ports,
clocks, modes and port budgets, laid out again (*Compact derivative* in
*ROE specification*). It is signed off at 137.5 MHz only, and has neither
the 160 MHz grade nor the output-pin or metal-only revision. Its views carry
the same block name, ``roe``, so a top level takes one product's views as a
set and never mixes them with the base's:

============================  ================================
File                          Compact derivative
============================  ================================
abstract                      ``views/roe_compact/roe.lef``
timing models, one a corner   ``views/roe_compact/roe_*.lib``
plain constraints             ``views/roe_compact/roe.sdc``
netlist, parasitics and GDS   ``build/compact/views/``
                              (``make compact-views``)
============================  ================================

The plain constraints are written from ``constraints/roe_func.sdc``, as the
base's 137.5 MHz grade, and the shift mode takes ``constraints/roe_shift.sdc``.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             1,849.92 x 1,477.98 um
Core                            (10.08, 11.34) to (1,839.84, 1,466.64) um
Rows                            385 of 3.78 um, 3,812 sites of 0.48 um
Signal pins                     as the base's
Obstructions                    Metal1 to TopMetal1 over the whole outline
==============================  ==============================================

==============================  =====  =======  ===========================
Ports                           Edge   Layer    Position (um)
==============================  =====  =======  ===========================
``rst_n``                       west   Metal3   124.32
``clk``                         west   Metal3   300.00
``axi_*``                       west   Metal3   2.40 to 1,474.08
``apb_*``                       south  Metal2   2.10 to 225.54
``scan_*``                      south  Metal2   3.78 to 120.54
``presetn``                     south  Metal2   124.74
``pclk``                        south  Metal2   139.86
``seg_*``                       south  Metal2   149.94 to 249.06
``out_*``                       east   Metal3   360.48 to 1,047.84
==============================  =====  =======  ===========================

The south pins stop west of the segment table, whose SRAMs begin at
x = 259.50 um, and some stand in the margin west of the core. ``VDD`` has 24
full-height TopMetal1 straps from x = 60.38 um and ``VSS`` 25 from
x = 22.58 um, 2.2 um wide at a pitch of 75.6 um, with six short ``VDD`` pieces
and three short ``VSS`` pieces beside the reorder-buffer SRAMs. TopMetal2 is
left to the top level, as in the base.

The derivative's clock tree is built from smaller buffers than the base's,
so its clock arrives later, and its outputs leave later:

==================  =========  ==============  =========  ==============  ==============
Corner              ``clk``    ``clk``         ``pclk``   ``pclk``        ``clk`` to
                    minimum    latency (ns)    minimum    latency (ns)    ``out_valid``
                    period                     period                     (ns)
                    (ns)                       (ns)
==================  =========  ==============  =========  ==============  ==============
compact, slow       6.419      1.872 to 3.402  4.474      0.712 to 0.868  4.117 to 4.230
compact, typical    3.814      1.193 to 2.102  2.758      0.439 to 0.544  2.493 to 2.572
compact, fast       2.482      0.807 to 1.374  1.806      0.290 to 0.356  1.604 to 1.642
==================  =========  ==============  =========  ==============  ==============

These are the figures of the committed views of run P13, read as for the
base. Against the base's (1.269 to 2.393 ns and 2.845 to 2.898 ns at the
slow corner), the ``clk`` latency spans 0.60 to 1.01 ns later and
``out_valid`` leaves 1.27 to 1.33 ns later, which the 40% output budget
still covers because the budgets count from the mean arrival at the block's
registers. A top level built for the
base must balance its clock to the derivative's models.

Two-bank derivative
-------------------

The two-bank derivative serves the compact ASIC's second memory option, with
the segment table in two single-port 512x64 SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) instead of four 256x64, beside the
ROB's eight two-port 256x32 SRAMs (*Two-bank derivative* in *ROE
specification*). Its ports, clocks, modes and port budgets are the base's,
and its function is the base's, with the table's bank the entry index's bit
9. It has its own synthesis and netlist, is signed off at 137.5 MHz only, and
has neither the 160 MHz grade nor the output-pin or metal-only revision. Its
views carry the block name ``roe``, so a top level takes one product's views
as a set:

============================  ================================
File                          Two-bank derivative
============================  ================================
abstract                      ``views/roe_seg512/roe.lef``
timing models, one a corner   ``views/roe_seg512/roe_*.lib``
plain constraints             ``views/roe_seg512/roe.sdc``
netlist, parasitics and GDS   ``build/seg512/views/``
                              (``make seg512-views``)
============================  ================================

The plain constraints are written from ``constraints/roe_func.sdc``, and the
shift mode takes ``constraints/roe_shift.sdc``, as for the compact derivative.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             1,849.92 x 1,440.18 um (2,664,218 um\ :sup:`2`)
Core                            (10.08, 11.34) to (1,839.84, 1,428.84) um
Rows                            375 of 3.78 um, 3,812 sites of 0.48 um
SRAMs                           8 x 2P 256x32 (ROB), 2 x 1P 512x64 (table)
Signal pins                     as the base's
Obstructions                    Metal1 to TopMetal1 over the whole outline
==============================  ==============================================

==============================  =====  =======  ===========================
Ports                           Edge   Layer    Position (um)
==============================  =====  =======  ===========================
``rst_n``                       west   Metal3   226.08
``clk``                         west   Metal3   331.68
``axi_*``                       west   Metal3   2.40 to 1,253.28
``apb_*``                       south  Metal2   2.10 to 249.06
``scan_*``                      south  Metal2   3.78 to 118.86
``presetn``                     south  Metal2   96.18
``pclk``                        south  Metal2   133.98
``seg_*``                       south  Metal2   142.38 to 247.38
``out_*``                       east   Metal3   246.24 to 821.28
==============================  =====  =======  ===========================

The south pins stop west of bank 0, which begins at x = 259.50 um. ``VDD``
has 24 full-height TopMetal1 straps from x = 60.38 um and ``VSS`` 25 from
x = 22.58 um, 2.2 um wide at a pitch of 75.6 um, with short pieces of both
beside the ROB SRAMs and the column gap. TopMetal2 is left to the top level.

The models give the following figures (the committed views of run P13, read
as for the base):

==================  =========  ==============  =========  ==============  ==============
Corner              ``clk``    ``clk``         ``pclk``   ``pclk``        ``clk`` to
                    minimum    latency (ns)    minimum    latency (ns)    ``out_valid``
                    period                     period                     (ns)
                    (ns)                       (ns)
==================  =========  ==============  =========  ==============  ==============
two-bank, slow      6.663      1.537 to 2.957  4.833      0.794 to 0.968  4.158 to 4.262
two-bank, typical   4.070      0.987 to 1.843  3.038      0.495 to 0.606  2.536 to 2.606
two-bank, fast      2.694      0.679 to 1.214  2.015      0.336 to 0.405  1.642 to 1.675
==================  =========  ==============  =========  ==============  ==============

Against the compact derivative's models the ``clk`` latency is up to 0.45 ns
shorter at the slow corner, and ``out_valid`` leaves 0.03 to 0.04 ns after the
compact's and 1.31 to 1.36 ns after the base's. The tree step aims each
segment-table bank's clock 0.8 ns ahead of the bank's read registers (the
derivative's memory lead). A top level built for the base or the compact must balance its
clock to these models.
