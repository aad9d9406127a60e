# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz with 12 SRAM macros, configured over APB.

![routed layout](doc/layout.png)

## Results: release 1.2

Release 1.2 is commit `3728e90`, and every figure below comes from its
release run unless the row names another. From a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` rebuilt the three revisions from the RTL in
53 min 27 s and gave SIGNOFF PASS with the release bars on for the base
revision (`roe`, run L5), the output-pin revision (`roe_eco`, run L6, the
stream on the north edge at 4.00 ns budgets) and the metal-only revision
(`roe_meco`, run L7). The project's own checks passed on all three layouts,
and the committed hand-off views equal the rebuilt ones. Release 1.2 puts 146
groups of spare cells into the base (the specification's Spare cells
section) and proves them with `roe_meco`, which adds the `STATUS` bit
`STOPPED` on the routed base with 13 spare cells, only metal and via masks
changing (*Metal-only revision: the STOPPED status bit*). The hand-off timing
models are now written from the sign-off's libraries and extraction and are
checked port by port against the layout. The record is
`runs/release-1.2.rst`. The RTL on main is frozen at commit `38606fd`; the
metal-only change is a patch in `eco/`. Known weaknesses are listed at the
end.

The previous releases are 1.1, commit `5cd2cc4` (record
`runs/release-1.1.rst`), and 1.0, commit `71f0dd3` (record
`runs/release-1.0.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Full-load power, typical corner, workload activity | <= 73.5 mW | 72.21 mW (release 1.1: 72.18) | L5 (goals) |
| Clock network power, every buffer, inverter and clock gate of `clk` and `pclk` | <= 6.0 mW | 5.435 mW (release 1.1: 5.47) | own check on L5's layout |
| Core clock, slow corner with 5% OCV | 7.27 ns, setup slack >= 0 | +0.586 ns (release 1.1: +0.696) | L5 |
| Hold, fast corner (and every other) | >= 0 | +0.052 ns (release 1.1: +0.043) | L5 |
| Shift mode at 25 MHz, setup and hold | >= 0 | +11.26 ns, +0.052 ns | L5 |
| AXI, capture, APB and output port budgets | 2.91 / 3.27 / 10 / 2.91 ns | met (sdc and slack checks) | L5 |
| Throughput, worst interleave mode | 100% | 100.00% | L5, bench workload |
| Idle cycles of a wrapped record | <= 2 | <= 1 (offset records only), asserted per record | L5, bench workload |
| Latency, beat to output word | <= 8 edges | 5 + channel position, asserted exactly | L5, bench latency |
| Utilization, cells and macros over the core | 52%, outline fixed at RTL freeze | 52.4% (release 1.1: 51.3%); the spares take 0.5 points, more hold cells the rest | L5 |
| Outline | 1.6:1 rectangle, die 3,400,000 to 3,401,300 um2 | 2,304.5 x 1,440.2 um core (1.600), die 3,400,623 um2 | L5 (goals); floorplan check in CI |
| Spare cells | every standard cell within 100 um of a group with two spare flops; about 2% of cells | 146 groups of 12, worst 94.7 um; 5.3% of the other cells, since the reach rule sets the count | floorplan check in CI; own check on L5's layout |
| Static IR drop per rail | <= 3% | 0.17% (VDD), 0.10% (VSS) | L5 |
| Idle standard-cell power | <= 15% of full load | 2.1% (0.806 of 38.6 mW) | own check on L5's layout |
| Flops behind clock gates | >= 95% | 99.2% of 4,945 (unused spare flops, clocks tied, left out) | own check on L5's layout |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | L5, own check |
| DRC, LVS | clean | 0 markers, LVS pass | L5 |
| Cells (planned 32,000; ceiling 64,000) | <= 64,000 | 24,176 at synthesis | L5 |
| Scan | 8 chains within 5% | 618 or 619 flops per chain, all shifted | floorplan check in CI, own check on L5's layout |
| Hand-off models against the layout | within 20 ps (at most 25) | within 10.4 ps on every revision and corner; the plain SDC's reference within 4 ps of the block's own | own check on L5's layout |
| Output-pin revision: setup, hold at 4.00 ns | >= 0 | +0.127 ns, +0.088 ns | L6 |
| Output-pin revision: power | <= 73.5 mW | 73.49 mW | L6 (goals) |
| Output-pin revision: cells added or moved | <= 3,500 | 461 added (hold repair), 265 moved | L6 (frozen, goals) |
| Output-pin revision: equivalence to the frozen RTL | proved | equiv and rtl pass | L6 |
| Metal-only revision: base layers, TopMetal1, ports, pins, outline, clock tree | unchanged | frozen 8 of 8; 0 cells added, removed or moved; 3 new clock sinks listed | L7 |
| Metal-only revision: masks | metal and via only | Metal1 to Metal5 and Via1 to Via4 changed; every other layer and every cell placement equal | own check on L7's layout |
| Metal-only revision: equivalence | to the patched RTL and its synthesis | rtl and equiv pass | L7 |
| Metal-only revision: setup, hold, power | >= 0; <= 73.5 mW | +0.586 ns, +0.052 ns (the base's paths), 72.23 mW; through the new logic at least +4.85 ns setup, +0.17 ns hold | L7 |
| Metal-only revision: bench, coverage, mutants on the patched copy | every run; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs, `stopped` with two seeds; 100% lines, 97.7% branches; 29 of 30 and 20 of 20 mutants | L7 |
| Hand-off views of the three revisions | rebuilt as committed | 5 of 5 views equal per revision; plain SDC reads with no warning | L5, L6, L7 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roe` |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `eco/` | floorplan, power grid, scan, placement with spare cells, clock tree, routing, finishing and view scripts; the output-pin revision; the metal-only revision's patch and script |
| `tools/` | the synthesis script and the commands of the four tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of the three revisions and the specification's limits |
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
| `make signoff` | the views of the three revisions, then for each the whole sign-off run on the final layout, `make own-checks` and the model check with the SDC comparison (the base also `make spare-reach`); the release run adds `SIGNOFF_FLAGS=--release` |
| `make eco` | the output-pin revision on the routed base layout |
| `make eco-frozen-update` | rewrites the revision's frozen list of moved base cells from its report, after the base layout changed |
| `make meco` | the metal-only revision: the patch in `eco/` applied to copies of the sources, the patched RTL synthesized, the change made with spare cells on the routed base |
| `make meco-config-update` | rewrites the spare flop names in the metal-only revision's configuration from its report |
| `make views`, `make eco-views`, `make meco-views` | hand-off views of each revision (LEF, Liberty per corner, netlist, SPEF, GDS, plain SDC) and their checks, the SDC read back in a plain timer |
| `make views-update` | the three revisions' views, then the abstract, models and SDC copied into `views/` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, share of gated flops, clock report, no TopMetal2 shape, idle power, clock network power |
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

- One mutant survives: window write data bit 31 held at 0 while the window
  request is withdrawn. The register is reloaded by every window write before
  the core reads it, so no test at the ports can see it; the bars (85% and
  70%) are met at 29 of 30 and 20 of 20, on the base and on the patched copy.
  Two scratch mutants of the `STOPPED` logic, the new registers without their
  resets, cannot be seen at the pins because `DONE` masks the bit.
- The spares are 5.3% of the other standard cells, not the plan's guide of
  about 2%: the 100 um rule needs 146 groups on this floorplan, and 2% would
  leave fewer cells a group than two flops and one gate of each kind. Nine
  groups stand side by side east of the ROB, because their sites lay where
  the SRAMs cut the rows (release record, Spare cells).
- Hold has +0.052 ns of slack, on the segment table's capture registers into
  its SRAMs' data inputs at the fast corner (SRAM hold time 0.38 ns), repaired
  to the flow's 0.05 ns margin. No margin was added.
- The output-pin revision's power is 73.49 mW against the 73.5 mW goal, and it
  needs one repair round on the new base (461 hold cells, 26 resized cells).
- The sign-off's clock skew figure grew from 0.467 to 0.667 ns when the base
  was rebuilt with spares; no limit binds it. The mean arrival fell from 2.53
  to 2.26 ns at the slow corner, and the views carry it: a top level balanced
  to release 1.1's views must be balanced again.
- The flow's own stages time with the kit's newer cell library, while the
  sign-off and the views use the platform's; the tables differ by up to 15 ps
  a cell.
- The model check runs on the layout tool's timer, whose hold from inputs
  reads up to 45 ps apart from OpenSTA at 61 endpoints, so the models can be
  pessimistic on input hold by that much without the check seeing it.
- The ROB's drain counts a beat when its SRAM read starts, which relies on the
  macro's read port holding its output while port A writes the same address
  later; the kit's model does, and its datasheet does not say.
- The kit's extra DRC rules are left out of a release of this size. They
  passed in separate runs on the GDS files of each release (X1 and X2 for
  release 1.0, X3 and X4 for 1.1, X5 and X6 for 1.2: base and metal-only
  revision, 862 rules, no marker). The density rules were not run, since the block has no metal fill, and the
  SRAM macros are black boxes to DRC and LVS.
- The metal-only revision's configuration and the output-pin revision's frozen
  list name spare flops and moved cells of the deterministic base build; `make
  meco-config-update` and `make eco-frozen-update` renew them after the base
  changes.
