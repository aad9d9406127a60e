# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz with 12 SRAM macros, configured over APB.

![routed layout](doc/layout.png)

## Results: release 1.1

Release 1.1 is commit `5cd2cc4`, and every figure below comes from its release
run unless the row names another. From a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions from the RTL in 28 min 56 s and
gave SIGNOFF PASS with the release bars on for the base revision (`roe`, run
L3, stream on the east edge) and for the output-pin revision (`roe_eco`, run
L4, a stage on the base's routed database that puts the stream on the north
edge at 4.00 ns budgets). The project's own checks passed on both layouts, and
the committed hand-off views equal the rebuilt ones. Release 1.1 rebuilt the
clock tree for power, from a plan in the specification's Clock tree section:
full-load power fell from 76.6 to 72.18 mW and the clock network's from
9.43 to 5.47 mW. The record is `runs/release-1.1.rst`. The RTL was
frozen at commit `38606fd`. Known weaknesses are listed at the end.

The previous release, 1.0, is commit `71f0dd3` (record `runs/release-1.0.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Full-load power, typical corner, workload activity | <= 73.5 mW (release 1.1 goal) | 72.18 mW (release 1.0: 76.6) | L3 (goals) |
| Clock network power, every buffer, inverter and clock gate of `clk` and `pclk` | <= 6.0 mW | 5.47 mW (release 1.0: 9.43) | own check on L3's layout |
| Core clock, slow corner with 5% OCV | 7.27 ns, setup slack >= 0 | +0.696 ns | L3 |
| Hold, fast corner (and every other) | >= 0 | +0.043 ns | L3 |
| Shift mode at 25 MHz, setup and hold | >= 0 | +13.51 ns, +0.043 ns | L3 |
| AXI, capture, APB and output port budgets | 2.91 / 3.27 / 10 / 2.91 ns | met (sdc and slack checks) | L3 |
| Throughput, worst interleave mode | 100% | 100.00% | L3, bench workload |
| Idle cycles of a wrapped record | <= 2 | <= 1 (offset records only), asserted per record | L3, bench workload |
| Latency, beat to output word | <= 8 edges | 5 + channel position, asserted exactly | L3, bench latency |
| Utilization, cells and macros over the core | 52%, outline fixed at RTL freeze | 51.3%: the outline is unchanged, and the smaller tree and 877 fewer hold cells took 0.8 points (release 1.0: 52.1%) | L3 |
| Outline | 1.6:1 rectangle, die 3,400,000 to 3,401,300 um2 | 2,304.5 x 1,440.2 um core (1.600), die 3,400,623 um2 | L3 (goals); floorplan check in CI |
| Static IR drop per rail | <= 3% | 0.12% | L3 |
| Idle standard-cell power | <= 15% of full load | 2.1% (0.799 of 38.5 mW) | own check on L3's layout |
| Flops behind clock gates | >= 95% | 99.2% of 4,945 | own check on L3's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L3, own check |
| DRC, LVS | clean | 0 markers, LVS pass; the kit's extra rules pass | L3; extra rules in X3, X4 |
| Cells (planned 32,000; ceiling 64,000) | <= 64,000 | 24,176 at synthesis | L3 |
| Output-pin revision: setup, hold at 4.00 ns | >= 0 | +0.096 ns, +0.045 ns | L4 |
| Output-pin revision: cells added or moved | <= 3,500 | 0 added, 262 moved | L4 (frozen, goals) |
| Output-pin revision: equivalence to the frozen RTL | proved | equiv and rtl pass | L4 |
| Scan | 8 chains within 5% | 618 or 619 flops per chain, all shifted | floorplan check in CI, own check on L3's layout |
| Hand-off views of both revisions | rebuilt as committed | 5 of 5 views equal per revision; plain SDC reads with no warning | L3, L4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roe` |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `eco/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts; the output-pin revision |
| `tools/` | the synthesis script and the commands of the four tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions and the specification's limits |
| `views/` | hand-off views of each revision: abstract, timing model per corner, plain SDC (`make views-update`) |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools needed are the four named in `tools/README.rst`, OpenROAD, KLayout,
Verilator and the `signoff` command, all installed on the build machine, with
the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the documents, sign-off of lock, design, bench, mutants and coverage; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off on the placed DEF; the floorplan check, and that check failing on a layout with misplaced pins |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make final` | clock tree, routing, the final DEF, netlist, SPEF and GDS |
| `make signoff` | the views of both revisions, the whole sign-off run on the final layout and `make own-checks`, then the same for the output-pin revision; the release run adds `SIGNOFF_FLAGS=--release` |
| `make eco` | the output-pin revision on the routed base layout |
| `make eco-frozen-update` | rewrites the revision's frozen list of moved port cells from its report, after the base layout changed |
| `make views`, `make eco-views` | hand-off views of each revision (LEF, Liberty per corner, netlist, SPEF, GDS, plain SDC) and their checks, the SDC read back in a plain timer |
| `make views-update` | both revisions' views, then the abstract, models and SDC copied into `views/` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, share of gated flops, clock report, no TopMetal2 shape, idle power, clock network power |
| `make tree-power` | the placed clock tree's power at the typical corner, with the workload activity of the last sign-off run where there is one |

## Checks and known weaknesses

The sign-off command judges the design; the project's own checks cover what
it does not measure: scan shift through every chain, no unknown control
output after reset (four-state simulation), the share of flops behind clock
gates, utilization with clock skew and latency per corner and mode, no shape
on TopMetal2, idle power against full load, and the clock network's power
against release 1.1's bound of 6.0 mW. Each was seen to fail on a broken
input (`make own-checks-fail`); the clock network check fails on release 1.0's
layout, rebuilt from its commit (9.43 mW). The SDC sets no slew limit on clock
paths, so no clock-slew script of the project's own is needed; the command
holds the clock pins to 150 ps at the typical corner. The beat-to-word latency
and the idle cycles of each record are asserted by the bench. `make views`
checks its own output: the abstract against the database, each model's ports
and arcs, and the plain SDC read back in a fresh OpenSTA session with only the
views and the kit's Liberty, failing on a warning or any command outside SDC's
own; that check is run on the previous, sourcing form of the file too, and
must fail there. The sign-off's `rebuilt` check compares the committed views
with the rebuilt ones.

- One mutant survives: window write data bit 31 held at 0 while the window
  request is withdrawn. The register is reloaded by every window write before
  the core reads it, so no test at the ports can see it; the bars (85% and
  70%) are met at 29 of 30 and 20 of 20.
- Hold has +0.043 ns of slack (release 1.0: 0.078), on the segment
  table's capture registers into its SRAMs' data inputs at the fast corner,
  where the SRAM's hold time is 0.38 ns. The flow repairs hold to its own
  0.05 ns margin, and the sign-off's extraction reads 7 ps less there. No
  margin was added (release record, Worst paths).
- The clock tree's latency grew: the mean arrival at the registers is 2.53 ns
  at the slow corner against 2.00 in release 1.0, since the buffers are
  smaller. The views carry it, and a top level balanced to release 1.0's
  views must be balanced again (integration notes, Views).
- The ROB's drain counts a beat when its SRAM read starts, which relies on the
  macro's read port holding its output while port A writes the same address
  later; the kit's model does, and its datasheet does not say.
- The kit's extra DRC rules are left out of a release of this size. They
  passed in separate runs on both GDS files of each release (X1 and X2 for
  release 1.0, X3 and X4 for 1.1). The density rules were not run, since the
  block has no metal fill, and the SRAM macros are black boxes to DRC and LVS.
- The hand-off SDC names one reference register per clock, the one nearest
  the mean arrival at all three corners, while the sign-off picks one at each
  corner. Timed by hand on release 1.0's layout with the same parasitics, the
  hand-off file gave up to 15 ps less hold slack and, in the revision, up to
  13 ps more setup slack (release 1.0 record); this was not repeated on
  release 1.1's layout.
- The timing models are written from the flow's own extraction, with the
  capacitance scaled per corner as in the sign-off's timing. They were not
  compared arc by arc with the sign-off's timing of the layout.
- The output-pin revision's worst setup path, `out_ready` to the ROB's
  read-port clock gate, has +0.096 ns of slack (release 1.0: 0.177). That
  gate clocks 264 registers across 1.4 mm, so it sees the clock well before
  them; a tree of only `sg13g2_buf_2` and `_4`, 0.3 mW cheaper, missed this
  budget (release record, Routed runs). The revision's sign-off configuration
  lists the 262 moved port cells by name; `make eco-frozen-update` renews the
  list from a rebuilt base layout.
- The clock network figure is an own check: the sign-off prints the same
  figure (`clock_power_mw`, version 1.6d), and has no bound on it.
