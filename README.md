# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz with 12 SRAM macros, configured over APB.

![routed layout](doc/layout.png)

The base revision is routed and its layout passes every layout, timing and
deck check of the sign-off command. It is not signed off yet: the whole run
on the frozen outline and the recorded figures are still open, and so is the
output-pin revision (the north-pin ECO). The RTL was frozen at commit
`38606fd`. Open items stand in `signoff/pending` and in the section below.

## Targets and results

Figures are from the sign-off command unless the source says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.27 ns, setup slack >= 0 | +0.566 ns | run R4, commit `86362c8` |
| Hold, fast corner (and every other) | >= 0 | +0.078 ns | run R4 |
| Shift mode at 25 MHz, setup and hold | >= 0 | +10.40 ns, +0.078 ns | run R4 |
| AXI, capture, APB and output port budgets | 2.91 / 3.27 / 10 / 2.91 ns | met (sdc and slack checks) | run R4 |
| Throughput, worst interleave mode | 100% | 100.00% | bench workload, run R4 |
| Idle cycles of a wrapped record | <= 2 | <= 1 (offset records only) | bench workload |
| Utilization, cells and macros over the core | 52% | 52.1% | run R4 |
| Outline | 1.6:1 rectangle | 2,304.5 x 1,440.2 um core (1.600) | floorplan check, run R4 |
| Static IR drop per rail | <= 3% | 0.14% | run R4 |
| Idle standard-cell power | <= 15% of full load | 2.2% (0.955 of 43.4 mW) | own check on run R4's layout |
| Flops behind clock gates | >= 95% | 99.2% | own check, routed run R1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | run R4, own check |
| DRC, LVS | clean | 0 markers, LVS pass | run R4 |
| Cells (planned 32,000; ceiling 64,000) | <= 64,000 | 24,176 at synthesis | run R4 |
| Scan | 8 chains within 5% | 618 or 619 flops per chain | floorplan check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `roe` |
| `tb/`, `model/` | self-checking testbench and reference model; `model/murphi/` protocol models |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and finishing scripts |
| `tools/` | the synthesis script and the commands of the four tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, protocol models |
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
| `make signoff` | the whole sign-off run on the final layout, then `make own-checks` |
| `make own-checks` | scan shift through every chain, no unknown control output after reset, share of gated flops, clock report, no TopMetal2 shape |
