# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz with 12 SRAM macros, configured over APB.

![routed layout](doc/layout.png)

## Results: release 1.0

Release 1.0 is commit `71f0dd3`, and every figure below comes from its release
run unless the row names another. From a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both revisions from the RTL in 28 minutes and
gave SIGNOFF PASS with the release bars on for the base revision (`roe`, run
L1, stream on the east edge) and for the output-pin revision (`roe_eco`, run
L2, a stage on the base's routed database that puts the stream on the north
edge at 4.00 ns budgets). The project's own checks passed on both layouts, and
the committed hand-off views equal the rebuilt ones. The record is
`runs/release-1.0.rst`. The RTL was frozen at commit `38606fd`. Known
weaknesses are listed at the end.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.27 ns, setup slack >= 0 | +0.566 ns | L1 |
| Hold, fast corner (and every other) | >= 0 | +0.078 ns | L1 |
| Shift mode at 25 MHz, setup and hold | >= 0 | +13.58 ns, +0.078 ns | L1 |
| AXI, capture, APB and output port budgets | 2.91 / 3.27 / 10 / 2.91 ns | met (sdc and slack checks) | L1 |
| Throughput, worst interleave mode | 100% | 100.00% | L1, bench workload |
| Idle cycles of a wrapped record | <= 2 | <= 1 (offset records only), asserted per record | L1, bench workload |
| Latency, beat to output word | <= 8 edges | 5 + channel position, asserted exactly | L1, bench latency |
| Utilization, cells and macros over the core | 52% | 52.1% | L1 |
| Outline | 1.6:1 rectangle, die 3,400,000 to 3,401,300 um2 | 2,304.5 x 1,440.2 um core (1.600), die 3,400,623 um2 | L1 (goals); floorplan check in CI |
| Static IR drop per rail | <= 3% | 0.14% | L1 |
| Idle standard-cell power | <= 15% of full load | 2.2% (0.955 of 43.4 mW) | own check on L1's layout |
| Flops behind clock gates | >= 95% | 99.2% of 4,945 | own check on L1's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L1, own check |
| DRC, LVS | clean | 0 markers, LVS pass; the kit's extra rules pass | L1; extra rules in X1, X2 |
| Cells (planned 32,000; ceiling 64,000) | <= 64,000 | 24,176 at synthesis | L1 |
| Output-pin revision: setup, hold at 4.00 ns | >= 0 | +0.177 ns, +0.078 ns | L2 |
| Output-pin revision: cells added or moved | <= 3,500 | 0 added, 262 moved | L2 (frozen, goals) |
| Output-pin revision: equivalence to the frozen RTL | proved | equiv and rtl pass; own proof equal | L2; own proof on L2's netlist |
| Scan | 8 chains within 5% | 618 or 619 flops per chain, all shifted | floorplan check in CI, own check on L1's layout |
| Hand-off views of both revisions | rebuilt as committed | 5 of 5 views equal per revision; plain SDC reads with no warning | L1, L2 |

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
| `make views`, `make eco-views` | hand-off views of each revision (LEF, Liberty per corner, netlist, SPEF, GDS, plain SDC) and their checks, the SDC read back in a plain timer |
| `make views-update` | both revisions' views, then the abstract, models and SDC copied into `views/` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, share of gated flops, clock report, no TopMetal2 shape |

## Checks and known weaknesses

The sign-off command judges the design; the project's own checks cover what
it does not measure: scan shift through every chain, no unknown control
output after reset (four-state simulation), the share of flops behind clock
gates, utilization with clock skew and latency per corner and mode, no shape
on TopMetal2, and idle power against full load. Each was seen to fail on a
broken input (`make own-checks-fail`). The SDC sets no slew limit on clock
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
- Hold at the fast corner has 78 ps of slack.
- The ROB's drain counts a beat when its SRAM read starts, which relies on the
  macro's read port holding its output while port A writes the same address
  later; the kit's model does, and its datasheet does not say.
- The kit's extra DRC rules are left out of a release of this size. They
  passed in separate runs on both release GDS files (X1, X2). The density
  rules were not run, since the block has no metal fill, and the SRAM macros
  are black boxes to DRC and LVS.
- The hand-off SDC names one reference register per clock, the one nearest
  the mean arrival at all three corners, while the sign-off picks one at each
  corner. Timed by hand on the release layout with the same parasitics, the
  hand-off file gives up to 15 ps less hold slack and, in the revision, up to
  13 ps more setup slack (release record).
- The timing models are written from the flow's own extraction, with the
  capacitance scaled per corner as in the sign-off's timing. They were not
  compared arc by arc with the sign-off's timing of the layout.
- The output-pin revision's worst setup path, `out_ready` to the ROB's
  read-port clock gate, has 0.177 ns of slack; its sign-off configuration
  lists the 262 moved port cells by name, so a base layout built differently
  fails its frozen check until the list is renewed.
