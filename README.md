# Oxeye-ROE record readout engine

The record readout engine (`roe`) reads captured oscilloscope records back from
acquisition DDR over a 256-bit AXI4 read port, puts the returning beats back in
order, separates 1, 2 or 4 interleaved channels, removes each record's
sub-word trigger offset and sends the result as a 256-bit valid/ready stream
with a channel tag and record start and end. It is one flat block in IHP SG13G2
at 137.5 MHz with 12 SRAM macros, configured over APB.

![placed layout](doc/layout.png)

STATUS

## Targets and results

RESULTS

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

The tools needed are the four named in `tools/README.rst`, OpenROAD and the
`signoff` command, all installed on the build machine, with the IHP SG13G2 kit
in `$PDK_ROOT` and the flow platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench; synthesis and the flow through placement; equivalence of the placed netlist with the RTL; early sign-off on the placed DEF; the floorplan check, and that check failing on a layout with misplaced pins |
| `make model` | the Murphi protocol models (needs the `rumur` package) |
| `make place` | synthesis, floorplan, power grid, scan and placement |
| `make final` | clock tree, routing and GDS |
| `make signoff` | the full sign-off run and the project's own checks |
