# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz, with a 160 MHz speed grade on the same layout, and 12 SRAM
macros, configured over APB. A compact derivative lays the same netlist out
again in a smaller slot for a second acquisition ASIC, and a two-bank
derivative, for that ASIC's second memory option, holds the segment table in
two 512x64 SRAMs in a slot smaller again.

![routed layout](doc/layout.png)

## Release 1.6: register block repair and full-load power

The register block carries STATUS across the clock boundary as one snapshot,
keeps a `STOP` in the core until the readout ends, answers with the core's
state from its first access after `presetn`, and takes each reset of the
other domain through a synchronizer before any logic uses it (*ROE
interface*, APB slave and STATUS; *ROE specification*, Registers and
crossings and Resets). After `presetn` a renewal request makes the core send
its state again, and a `STATUS` read or `CTRL` write waits until a snapshot
taken after the reset has arrived, at most 13 `pclk` cycles.

The locked testbench was renewed: its ready run clears a random `out_ready`
low run when the stall load starts, and its workload draws each readout from
a seed of its own, so every grade and layout is measured on the same records.
That workload drew 75.2 mW at 137.5 MHz and 85.8 mW at 160 MHz on the
previous layouts (run Q1), over the 73.5 and 85.5 mW goals. Three changes
bring it under them (*Full-load power on the renewed workload*,
`runs/power-01.rst`):

- the walker's and reader's register groups that load once a record or once
  a burst have clock gates of their own (2.0 mW at 137.5 MHz);
- chain links from the datapath registers pass an AND gate with `scan_en`,
  so the next flop's scan input holds still outside shift (2.2 mW; the
  two-bank derivative leaves the ROB's links plain, since with them its
  global routing overflowed);
- the tree step clocks the base's segment-table banks 0.5 ns ahead of their
  read registers, which closes the 160 MHz table read (it missed by 0.189 ns).

The two-bank derivative's reset synchronizer now takes its clock through one
more buffer on the routed layout, which closes its port skew (0.531 ns
before). The output-pin revision is the same script on the new base, and the
metal-only revision's patch applies to the new RTL unchanged.

Release 1.6 is commit `aec4b4e`. From a clean clone of it beside the locked
limits, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the
release bars on for all six configurations (runs L23 to L28), on the same
layouts as the pre-release run P13 (`make -k signoff SIGNOFF_FLAGS=--record`
on `d01138d`), and the project's own checks passed on each layout (*Release
1.6*, `runs/release-1.6.rst`).

| Target (specification) | Limit | `roe` | `roe_160` | `roe_eco` | `roe_meco` | `roe_compact` | `roe_seg512` |
|---|---|---|---|---|---|---|---|
| Sign-off (L23 to L28, release bars) | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Full-load power, typical corner, workload activity | <= 73.5 mW (160 MHz: 85.5) | 70.75 | 80.65 | 71.76 | 70.76 | 72.75 | 73.19 |
| Setup slack, slow corner with 5% OCV | >= 0 | +1.065 ns | +0.044 ns | +0.231 ns | +1.039 ns | +0.851 ns | +0.417 ns |
| Hold slack, every corner and mode | >= 0 | +0.105 ns | +0.105 ns | +0.105 ns | +0.033 ns | +0.066 ns | +0.111 ns |
| Port skew at the clock's ports | <= 0.5 ns | 0.344 ns | 0.344 ns | 0.351 ns | 0.346 ns | 0.350 ns | 0.360 ns |
| Utilization, cells and macros over the core | 52% (derivatives about 65%) | 53.4% | as `roe` | 53.4% | 53.4% | 66.6% | 65.0% |
| Static IR drop per rail | <= 3% | 0.17% | 0.20% | 0.17% | 0.17% | 0.15% | 0.11% |
| Locked bench (throughput), coverage, mutants, gate-level runs | pass | pass (100%) | pass | pass | pass | pass | pass |
| Own checks (clock network, idle power, gated flops, scan, spares, models) | each its bound | pass; clock network 5.273 mW, idle 2.7% | pass; 6.053 mW (bound 7.0), idle 2.6% | pass; 5.286 mW, idle 2.6% | pass; 5.275 mW, idle 2.7%, masks metal and via only | pass; 5.736 mW, idle 2.1% | pass; 5.354 mW, idle 2.5% |

The base's 137.5 MHz power figure is the project's own goal (the locked
limits set none for it); the 160 MHz grade, the compact and the two-bank
derivative are held to theirs by the locked limits. The two-bank
derivative's margin is 0.31 mW.

## Earlier releases

The sections below describe the layouts of releases 1.3 to 1.5, which the
repair has replaced; their figures are those releases' runs.

### Two-bank derivative: release 1.5

Release 1.5 adds the two-bank derivative (`roe_seg512`) for the compact
ASIC's second memory option: the segment table's 1,024 entries in two
single-port 512x64 SRAMs (`RM_IHPSG13_1P_512x64_c2_bm_bist`, bank = index
bit 9) instead of four 256x64, beside the ROB's eight two-port 256x32 SRAMs.
Its function, ports, clocks, modes, budgets and pin edges are the base's;
only the segment table and its SRAM wrapper differ (`rtl/seg512/`,
`design_seg512.json`), so it has its own synthesis. It is laid out in a die
of 1,849.92 x 1,440.18 um (2,664,219 um2, within the slot's 1,850 x 1,480 um
and 2,665,000 um2) and is signed off at 137.5 MHz only, with neither the
160 MHz grade nor the output-pin or metal-only revision. The base, its
revisions and the compact derivative are unchanged: their layouts are
byte-identical to release 1.4's. Release 1.5 is commit `3218c6a`. From a
clean checkout, `make signoff SIGNOFF_FLAGS=--release` rebuilt the six
configurations and gave SIGNOFF PASS with the release bars on for `roe`
(run L17), `roe_160` (L18), `roe_eco` (L19), `roe_meco` (L20), `roe_compact`
(L21) and `roe_seg512` (L22), and the project's own checks passed on each
layout. The record is `runs/release-1.5.rst`; the derivative's plan is the
specification's Two-bank derivative section, its review the last section of
the design review, and its trials the run record *Two-bank derivative:
closing the table read*.

The 512x64 SRAM takes 6.78 ns from its clock to its output at the slow
corner, of the 7.27 ns period. The read keeps its single cycle: the tree step
clocks each bank about 0.7 ns ahead of the register that takes its read, and
that register holds all 64 bits, so the half select runs a cycle later.

![two-bank derivative, routed](doc/layout_seg512.png)

| Target (specification) | Limit | Two-bank derivative | Run |
|---|---|---|---|
| Outline | die at most 1,850 x 1,480 um and 2,665,000 um2 | 1,849.92 x 1,440.18 um, 2,664,219 um2 | L22 (goals); floorplan check in CI |
| Utilization, cells and macros over the core | about 65% | 63.4% (compact 65.3%) | L22, own clock report |
| Memory set | 8 ROB SRAMs 2P 256x32, 2 table SRAMs 1P 512x64 | 1,070,338 um2 of macros (compact 1,142,855) | L22 (macros) |
| Full-load power at 137.5 MHz, typical corner, workload activity | <= 73.5 mW | 72.36 mW (compact 72.95) | L22 (goals) |
| Clock network power | <= 6.0 mW | 5.461 mW (compact 5.326) | own check on L22's layout |
| Core clock at 137.5 MHz, slow corner with 5% OCV | setup slack >= 0 | +0.722 ns, on the table read of bank 0 | L22 |
| Table read, SRAM to its read register | setup slack >= 0 | +0.722 and +0.747 ns with the banks clocked 0.66 and 0.73 ns ahead | L22 |
| Hold, every corner and mode | >= 0 | +0.042 ns (shift, fast) | L22 |
| AXI, capture, APB and output port budgets | the base's 137.5 MHz budgets | met (sdc and slack checks) | L22 |
| Throughput, worst interleave mode | 100% | 100.00% | L22 |
| Static IR drop per rail | <= 3% | 0.11% (VDD), 0.10% (VSS) | L22 |
| Idle standard-cell power | <= 15% of full load | 1.9% | own check on L22's layout |
| Flops behind clock gates | >= 95% | 99.2% of 4,939 | own check on L22's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L22, own check |
| DRC, LVS | clean | 0 markers, LVS pass | L22 |
| Scan | 8 chains within 5% | 617 or 618 flops per chain, all shifted | floorplan check in CI, own check |
| Spare cells | every standard cell within 100 um of a group with two spare flops | 120 groups, worst 85.6 um | floorplan check in CI, own check |
| Hand-off models against the layout | within 20 ps | within 11.8 ps | own check on L22's layout |
| Hand-off views | rebuilt as committed | every view equal | L22 |
| Segment table, two-bank mapping | the base's rules on two banks | unit bench: 8 runs pass, and fail on the base's four-bank table; 230 mutants of the changed units, 188 killed and 42 listed with their reasons | CI (`seg512-unit`, `seg512-unit-mutants`) |

The previous releases are 1.4, commit `04f8ed0` (record
`runs/release-1.4.rst`), 1.3, commit `222bbc6` (record
`runs/release-1.3.rst`), 1.2, commit `3728e90` (record
`runs/release-1.2.rst`), 1.1, commit `5cd2cc4` (record
`runs/release-1.1.rst`), and 1.0, commit `71f0dd3` (record
`runs/release-1.0.rst`).

### Compact derivative: release 1.4

Release 1.4 adds the compact derivative (`roe_compact`): the base's
synthesized netlist, clocks, modes, budgets and pin edges in a die of
1,849.92 x 1,477.98 um, inside the slot of 1,850 x 1,480 um, at 65%
utilization. It is signed off at 137.5 MHz only and has neither the 160 MHz
grade nor the output-pin or metal-only revision. The base and its three
configurations are unchanged: their layouts are byte-identical to release
1.3's and their figures are release 1.3's, in the table further below.
Release 1.4 is commit `04f8ed0`. From a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the five configurations and gave SIGNOFF
PASS with the release bars on for `roe` (run L12), `roe_160` (L13), `roe_eco`
(L14), `roe_meco` (L15) and `roe_compact` (L16), and the project's own checks
passed on each layout. The record is `runs/release-1.4.rst`; the
derivative's plan is the specification's Compact derivative section, its
review the last section of the design review, and its trials the run record
*Compact derivative: closing the slot*.

![compact derivative, routed](doc/layout_compact.png)

| Target (specification) | Limit | Compact derivative | Run |
|---|---|---|---|
| Outline | die at most 1,850 x 1,480 um and 2,738,000 um2 | 1,849.92 x 1,477.98 um, 2,734,145 um2 | L16 (goals); floorplan check in CI |
| Utilization, cells and macros over the core | planned 65% | 65.3% (base 52.5%) | L16 |
| Full-load power at 137.5 MHz, typical corner, workload activity | <= 73.5 mW | 72.95 mW (base 71.89) | L16 (goals) |
| Clock network power | <= 6.0 mW | 5.326 mW (base 5.631) | own check on L16's layout |
| Core clock at 137.5 MHz, slow corner with 5% OCV | setup slack >= 0 | +0.857 ns | L16 |
| Hold, every corner and mode | >= 0 | +0.044 ns (functional and shift, fast) | L16 |
| AXI, capture, APB and output port budgets | the base's 137.5 MHz budgets | met (sdc and slack checks) | L16 |
| Throughput, worst interleave mode | 100% | 100.00% | L16 |
| Static IR drop per rail | <= 3% | 0.11% | L16 |
| Idle standard-cell power | <= 15% of full load | 1.7% | own check on L16's layout |
| Flops behind clock gates | >= 95% | 99.2% of 4,945 | own check on L16's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L16, own check |
| DRC, LVS | clean | 0 markers, LVS pass | L16 |
| Scan | 8 chains within 5% | 618 or 619 flops per chain, all shifted | floorplan check in CI, own check |
| Spare cells | every standard cell within 100 um of a group with two spare flops | 133 groups, worst 92.7 um | floorplan check in CI, own check |
| Hand-off models against the layout | within 20 ps | within 12.6 ps; plain SDC within 6 ps of the block's own | own check on L16's layout |
| Hand-off views | rebuilt as committed | every view equal | L16 |

Release 1.5's run repeated the compact derivative's figures on the same
layout (run L21).

### Base, both grades and the revisions: release 1.3

Release 1.3 adds a faster speed grade, 160 MHz, on the same layout: the base
is closed at 160 MHz and signed off at both grades, so the two grades ship as
one design. Release 1.3 is commit `222bbc6`, and every figure below comes
from its release run unless the row names another. From a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt the design from the RTL and
gave SIGNOFF PASS with the release bars on for the 137.5 MHz grade (`roe`,
run L8), the 160 MHz grade (`roe_160`, run L9), the output-pin revision
(`roe_eco`, run L10, at 137.5 MHz) and the metal-only revision (`roe_meco`,
run L11, at 137.5 MHz), and the project's own checks passed on each.
The fast grade needed the memories clocked ahead of the registers that capture
their reads; the flow now moves the memory clock branches up the tree after
it is built (the specification's Clock tree and Budgets sections). The flow
times with the sign-off's cell library and capacitance factors, and the
timing models and the model check keep to the Liberty tables. The record is
`runs/release-1.3.rst`. The RTL on main is frozen at commit `38606fd`; the
metal-only change is a patch in `eco/`. Neither revision is signed off at
160 MHz in this release. Known weaknesses are listed at the end.

Release 1.4's and 1.5's runs repeated every figure below on the same layouts
(runs L12 to L15 and L17 to L20).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Full-load power at 137.5 MHz, typical corner, workload activity | <= 73.5 mW | 71.89 mW (release 1.2: 72.21) | L8 (goals) |
| Full-load power at 160 MHz | <= 85.5 mW | 82.06 mW | L9 (goals) |
| Clock network power, every buffer, inverter and clock gate of `clk` and `pclk` | <= 6.0 mW at 137.5 MHz; 6.98 mW at 160 MHz (same energy a cycle) | 5.631 mW (release 1.2: 5.435); 6.474 mW | own check on L8's and L9's layouts |
| Core clock at 137.5 MHz, slow corner with 5% OCV | 7.27 ns, setup slack >= 0 | +1.060 ns (release 1.2: +0.586) | L8 |
| Core clock at 160 MHz, slow corner with 5% OCV | 6.25 ns, setup slack >= 0 | +0.040 ns (release 1.2's layout: -0.434) | L9 |
| Hold, every corner and mode | >= 0 | +0.039 ns (shift, fast; release 1.2: +0.052), functional +0.079 ns | L8, L9 |
| Shift mode at 25 MHz, setup and hold | >= 0 | +10.67 ns, +0.039 ns | L8, L9 |
| AXI, capture, APB and output port budgets | 40%, 45%, 50% and 40% of the period: 2.91 / 3.28 / 10 / 2.91 ns and 2.50 / 2.82 / 10 / 2.50 ns | met (sdc and slack checks) | L8, L9 |
| Throughput, worst interleave mode | 100% | 100.00% at both periods | L8, L9, bench workload |
| Idle cycles of a wrapped record | <= 2 | <= 1 (offset records only), asserted per record | L8, bench workload |
| Latency, beat to output word | <= 8 edges | 5 + channel position, asserted exactly | L8, bench latency |
| Utilization, cells and macros over the core | 52%, outline fixed at RTL freeze | 52.5% (release 1.2: 52.4%) | L8 |
| Outline | 1.6:1 rectangle, die 3,400,000 to 3,401,300 um2 | 2,304.5 x 1,440.2 um core (1.600), die 3,400,623 um2 | L8 (goals); floorplan check in CI |
| Spare cells | every standard cell within 100 um of a group with two spare flops; about 2% of cells | 149 groups of 12, worst 87.1 um; 5.4% of the other cells, since the reach rule sets the count | floorplan check in CI; own check on L8's layout |
| Static IR drop per rail | <= 3% | 0.16% at 137.5 MHz, 0.19% at 160 MHz | L8, L9 |
| Idle standard-cell power | <= 15% of full load | 2.4% at both grades | own check on L8's and L9's layouts |
| Flops behind clock gates | >= 95% | 99.2% of 4,945 (unused spare flops, clocks tied, left out) | own check on L8's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L8, own check |
| DRC, LVS | clean | 0 markers, LVS pass | L8 |
| Cells (planned 32,000; ceiling 64,000) | <= 64,000 | 24,284 at synthesis | L8 |
| Scan | 8 chains within 5% | 618 or 619 flops per chain, all shifted | floorplan check in CI, own check on L8's layout |
| Hand-off models against the layout, in the sign-off's timer | within 20 ps | within 11.5 ps on the base at both grades and on the output-pin revision, 15.6 ps on the metal-only revision; the plain SDC's reference within 20 ps of the block's own (51 ps at the typical corner on the metal-only revision) | own check on each layout |
| Output-pin revision: setup, hold at 4.00 ns | >= 0 | +0.030 ns, +0.041 ns | L10 |
| Output-pin revision: power | <= 73.5 mW | 72.88 mW (release 1.2: 73.49) | L10 (goals) |
| Output-pin revision: cells added or moved | <= 3,500 | 0 added (release 1.2: 461 hold cells), 262 moved | L10 (frozen, goals) |
| Output-pin revision: equivalence to the frozen RTL | proved | equiv and rtl pass | L10 |
| Metal-only revision: base layers, TopMetal1, ports, pins, outline, clock tree | unchanged | frozen 8 of 8; 0 cells added, removed or moved; 3 new clock sinks listed | L11 |
| Metal-only revision: masks | metal and via only | Metal1 to Metal5 and Via1 to Via4 changed; every other layer and every cell placement equal | own check on L11's layout |
| Metal-only revision: equivalence | to the patched RTL and its synthesis | rtl and equiv pass | L11 |
| Metal-only revision: setup, hold, power | >= 0; <= 73.5 mW | +1.059 ns, +0.038 ns, 71.91 mW | L11 |
| Hand-off views | rebuilt as committed | every view equal; plain SDC of both grades reads with no warning | L8 to L11 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roe`; `rtl/seg512/` holds the two-bank derivative's segment table and SRAM wrapper, listed with the rest in `design_seg512.json` |
| `tb/`, `model/` | self-checking testbench and reference model (both locked); `tb/pending` lists the sign-off items left open, each with its reason; `model/murphi/` protocol models |
| `tests/` | unit benches of the register block (with a synchronizer model that takes a change one edge late at random, and the previous register block as the input on which it must fail) and of the two-bank segment table, their make targets, and the survivors of the table's mutants with their reasons |
| `constraints/` | SDC for the modes `func` and `shift`; the functional SDC of each grade and of the output-pin revision is written from `roe_func.sdc.in` by `scripts/grade_sdc.py` |
| `flow/`, `eco/` | floorplan, power grid, scan, placement with spare cells, clock tree, routing, hold repair in a second mode, finishing and view scripts, and the two derivatives' settings (`flow/compact.tcl`, `flow/seg512.tcl`) and make targets; the output-pin revision; the metal-only revision's patch and script, and in `eco/release-1.5/` the script, patch and configuration updater that made that revision on release 1.5's base (they run only at commit `3218c6a`, outside the build and CI) |
| `tools/` | the synthesis script and the commands of the four tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both grades, the two revisions and the two derivatives, and the specification's limits |
| `views/` | hand-off views of each revision and of the two derivatives (`views/roe_compact/`, `views/roe_seg512/`): abstract, timing model per corner, plain SDC, and for the base both grades' models and SDC (`make views-update`) |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools needed are the four named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and the `signoff` command, all installed on the build machine, with
the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the documents, the grade constraints against their template (and failing against a changed one), sign-off of lock, design, bench, mutants and coverage; the register block's unit bench, and the same bench failing on the previous register block; synthesis and the flow through placement, for the base and both derivatives; equivalence of each placed netlist with its RTL; early sign-off on each placed DEF; the floorplan checks, the base's failing on a layout with misplaced pins or without spares, the compact's on the base's placement, which exceeds its slot, and the two-bank derivative's on the compact's, which exceeds its area; for the two-bank derivative also the locked bench, coverage and mutants on its RTL, its segment table's unit bench (failing on the base's four-bank table) and the mutants of its changed units (failing on a bad survivor list or bench) |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make final` | clock tree, routing, the final DEF, netlist, SPEF and GDS |
| `make signoff` | the views, then the six configurations, four at a time (`SIGNOFF_JOBS`; `roe`, `roe_160`, `roe_eco`, `roe_meco`, `roe_compact`, `roe_seg512`), each with the whole sign-off run, its own checks and the model check with the SDC comparison (the base and the derivatives also `make spare-reach`); the release run adds `SIGNOFF_FLAGS=--release` |
| `make compact`, `make compact-place` | the compact derivative from the base's netlist in `build/compact`, to GDS or through placement |
| `make compact-views`, `make compact-own-checks`, `make compact-pictures`, `make compact-regions` | its views, its own checks, its layout picture and global-route congestion map in `doc/`, and its cell area by unit, kind and floorplan region |
| `make seg512`, `make seg512-place`, `make seg512-views`, `make seg512-own-checks`, `make seg512-pictures`, `make seg512-regions` | the two-bank derivative from its own RTL and synthesis in `build/seg512`, to GDS or through placement, and as for the compact |
| `make regs-unit`, `make regs-unit-fails` | the register block's unit bench, which checks every `STATUS` read against the core's state and core resets in each phase of the start handshake, and the same bench on the previous register block, where it must fail |
| `make seg512-unit`, `make seg512-unit-mutants` | the two-bank segment table's unit bench, and its mutants, each killed or listed in `tests/seg512_survivors.txt` |
| `make eco` | the output-pin revision on the routed base layout |
| `make eco-frozen-update` | rewrites the revision's frozen list of moved base cells from its report, after the base layout changed |
| `make meco` | the metal-only revision: the patch in `eco/` applied to copies of the sources, the patched RTL synthesized, the change made with spare cells on the routed base |
| `make meco-config-update` | rewrites the spare flop names in the metal-only revision's configuration from its report |
| `make views`, `make views-160`, `make eco-views`, `make meco-views` | hand-off views of each grade and revision (LEF, Liberty per corner, netlist, SPEF, GDS, plain SDC) and their checks, the SDC read back in a plain timer |
| `make views-update` | all views, then the abstract, models and SDC copied into `views/` |
| `make own-checks`, `make own-checks-160` | scan shift through every chain, no unknown control output after reset, share of gated flops, clock report, no TopMetal2 shape, idle power, clock network power |
| `make model-check`, `make sdc-compare` | each port's model timing against the layout with the sign-off's parasitics; the plain SDC's reference against the block's own |
| `make mask-diff` | the metal-only revision's GDS against the base's, layer by layer |
| `make spare-reach` | every standard cell of the final base within 100 um of a spare group |
| `make own-checks-fail` | every own check on a broken input, each of which must fail |
| `make tree-power` | the placed clock tree's power at the typical corner, with the workload activity of the last sign-off run where there is one |

## Checks and known weaknesses

The sign-off command judges the design; the project's own checks cover what
it does not measure: scan shift through every chain, no unknown control
output after reset (four-state simulation), the share of flops behind clock
gates, utilization with clock skew and latency per corner and mode, no shape
on TopMetal2, idle power against full load, the clock network's power against
release 1.1's bound of 6.0 mW, the hand-off models against the layout (20 ps),
the spare cells' reach on the final base, and the metal-only revision's masks
against the base's. Each was seen to fail on a broken input (`make
own-checks-fail`); the clock network check fails on release 1.0's layout,
rebuilt from its commit (9.43 mW), the model check on a model from the wrong
corner, and the mask comparison on the output-pin revision. The floorplan
check in CI holds the placement to the spare plan and fails on a placement
without spares. The SDC sets no slew limit on clock paths; the command holds
the clock pins to 150 ps at the typical corner. The beat-to-word latency and
the idle cycles of each record are asserted by the bench. `make views` checks
its own output: the abstract against the database, each model's ports and
arcs, and the plain SDC read back in a fresh OpenSTA session with only the
views and the kit's Liberty, failing on a warning or any command outside SDC's
own; that check is run on the previous, sourcing form of the file too, and
must fail there. The sign-off's `rebuilt` check compares the committed views
with the rebuilt ones.

- Thin margins of P13: the 160 MHz grade's setup is +0.044 ns, from the
  capture register into a segment-table bank's address, which the bank's
  0.5 ns clock lead shortens; the metal-only revision's hold is +0.033 ns in
  the shift mode at its new flop's chain link; the two-bank derivative's
  power is 0.31 mW under its goal and the compact's 0.75 mW.
- The power goals hold on the renewed workload only with the finer clock
  gates and the quiet scan links. The ROB memories draw 38.9 mW of the
  base's 70.75 mW (one write and one read per beat). The ROB's hold register
  still draws about 0.7 mW from its data inputs without ever loading on the
  workload; not changed.
- The scan link gates add 3,067 cells (about 27,800 um2) to the base and the
  compact and 2,556 to the two-bank derivative, whose ROB links stay plain
  because with them global routing overflowed between its ROB columns.
  Utilization is 53.4% on the base (planned 52%) and 66.6% on the compact
  (planned 65%).
- The start side after a core reset has two listed hazards (*ROE
  specification*, Registers and crossings; design review RR-18). With `rst_n`
  at its minimum length and the indicator late, `BUSY` can read 1 for up to
  ten `pclk` periods after `CORE_RESET` reads 0 again. A `STATUS` read that
  takes its value at the `pclk` edge after `rst_n` falls can mix the old state
  with the reset state. `make regs-unit-misses` keeps the failing unit-bench
  run as a listed miss. A core reset must hold three rising edges of `pclk`,
  and `pclk` may stop only while `rst_n` is high (*ROE specification*,
  Resets; Clocks, resets and modes).
- The first slot of a readout that a record's wrap splits into 15 beats and 1
  can cost one idle output cycle in record 0 with the locked bench's memory
  model, because the two ARs leave two cycles apart and the head slot's last
  beat then arrives a cycle late. The final block's workload draws do not
  meet it; a trial build's draw did (99.87%).
- The compact derivative is signed off at 137.5 MHz only, with neither the
  160 MHz grade nor the output-pin or metal-only revision. Its repair before
  the tree keeps 25% of capacitance in hand, since routed loads came out up
  to 18% above the estimate (P10: a ROB memory read pin at 64.07 fF against
  64). Its tree of `sg13g2_buf_2` and `_4` gives it clock latencies and an
  `out_valid` time of its own (*ROE integration*); the views carry
  them, and a top level built for the base must balance its clock again.
- The derivative's crossbar stands in the lower ROB channel, so the upper
  channel's read data turn down the 40 um gap between the ROB columns, the
  most crowded place on its die (congestion map in `doc/`). Three of its
  spare groups, aimed at AXI ports beside the ROB pairs, land in the east
  strip and serve little.
- The two-bank derivative is signed off at 137.5 MHz only, with neither the
  160 MHz grade nor the output-pin or metal-only revision. Its table read
  closes only because the tree step clocks each bank ahead of its read
  register (+0.474 ns at worst). Its column gap is 60 um, since 40 and 45 um
  overflowed global routing and 44 to 50 um put the power grid's TopMetal1
  pieces within spacing.
- Every layout's routed hold repair aims at 0.12 ns in the shift mode,
  because the sign-off read scan inputs up to 0.075 ns below the flow's
  extraction.
- The register block's status crosses as a snapshot under a handshake, so a
  change in the core reaches `STATUS` up to ten `pclk` periods later, and a
  `STATUS` read takes one wait state. The snapshot register is reset
  asynchronously by the core's reset while `pclk` may be loading it; a load in
  that instant can take a mix of the old state and the reset state, in the
  two `pclk` edges before the core-reset indicator masks the flags. The
  synchronizer model of the unit bench covers one late edge per change, not a
  metastable value.
- The two-bank segment table's unit bench and mutants cover the changed units
  only; 42 of their 230 mutants survive and are listed with their reasons
  (capture registers read only when loaded, clock enables forced on, SRAM
  pins that the kit's model ignores).
- The command's mutant draws in P13 left one survivor on the base, the
  160 MHz grade and the output-pin revision: `start_ack` without its reset.
  It shows only after a core reset with `clk` stopped while a start is
  acknowledged; the register block's unit bench kills it on every seed. The
  metal-only revision's draw left another: the out_ready term of aligner 3's
  lane 7 clock-gate enable stuck at 0. That term can matter only when a chunk
  that completes a word covers lane 7 while aligner 3 is in use, and in
  four-channel mode, the only one that uses aligner 3, no completing chunk
  covers lane 7 (an enumeration of the crossbar's windows and completions over
  every mode, phase and offset, run outside the repository), so no legal input
  shows it. The bars (85% and 70%) were met at 29 of 30 and 20 of 20; the
  two-bank derivative's at 30 of 30 and 20 of 20.
- The spares are about 5% of the other standard cells, not the plan's guide
  of about 2%: the 100 um rule needs 158 groups on the repaired base (149 in
  release 1.3), and 2% would leave fewer cells a group than two flops and one
  gate of each kind. A few groups stand side by side where the SRAMs cut the
  rows, east of the ROB and on the west edge beside it (`doc/spares.png`).
- The memories are clocked 0.3 to 0.8 ns before the registers that capture
  their reads, and every layout of this repair has a clock tree of its own;
  the views carry both. A top level balanced to release 1.5's views must be
  balanced again to the views in `views/`.
- The layout tool's own timer reads early delays below the Liberty tables where
  a gate's inputs carry one signal (its joint-input setting), so the flow's
  hold repair is pessimistic by up to about 20 ps against the sign-off; the
  timing models are written with that setting off, and the model check times
  both sides in the sign-off's own timer (see `tools/`).
- The ROB's drain counts a beat when its SRAM read starts, which relies on the
  macro's read port holding its output while port A writes the same address
  later; the kit's model does, and its datasheet does not say.
- The kit's extra DRC rules are left out of a release of this size. They
  passed in separate runs on the GDS files of each release (X1 and X2 for
  release 1.0, X3 and X4 for 1.1, X5 and X6 for 1.2, X7 to X9 for 1.3: base,
  output-pin and metal-only revision, 862 rules, no marker; releases 1.4 and
  1.5 leave those three unchanged, X10 passed on the compact derivative, and
  X11 on the two-bank derivative). They were not run on the repaired
  layouts. The density
  rules were not run, since the block has no metal fill, and the SRAM macros
  are black boxes to DRC and LVS.
- The metal-only revision's configuration and the output-pin revision's frozen
  list name spare flops and moved cells of the deterministic base build; `make
  meco-config-update` and `make eco-frozen-update` renew them after the base
  changes.
