# Oxeye-ROE record readout engine, derivative with a two-macro segment table: the
# specification's sign-off limits. The segment table's 1,024 entries stand in two single-port
# 512x64 macros instead of four 256x64; clocks, modes, pin edges and budgets are the 137.5 MHz
# base's, and the outline is the compact's slot less the macro area saved.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 is the top level's

# core clock, shared with the memory controller: 137.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

# APB clock: 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# every port, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# AXI4 AR and R to the memory controller, west edge: 40% of the core period
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 2.91]
output_ns = [0.0, 2.91]

# segment capture from the trigger block, south edge: 45% of the core period
[[timing.port]]
name = "seg_*"
modes = ["func"]
input_ns = [0.0, 3.27]

# APB, south edge: 50% of the APB period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# output stream and its ready, base revision on the east edge: 40% of the core period
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 2.91]
output_ns = [0.0, 2.91]

# scan ports in shift: half the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# sustained readout: one output word per cycle in every interleave mode
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# outline: within the compact's slot of 1,850 x 1,480 um, and at most 2,665,000 um2 of die
# (the compact's 2,738,000 less the 72,518 um2 that two 512x64 macros save on four 256x64);
# the project's floorplan check holds width and height
[[goal]]
figure = "die_area_um2"
max = 2665000.0

# full-load power at 137.5 MHz, typical corner, workload activity: the base's bound
[[goal]]
figure = "power_mw"
max = 73.5
