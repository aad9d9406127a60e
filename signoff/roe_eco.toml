include = ["signoff/roe_eco.limits.toml", "signoff/roe.limits.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/roe.v"
def = "build/eco/final/roe.def"
gds = "build/eco/final/roe.gds"

[[mode]]
name = "func"
sdc = ["constraints/roe_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the outputs low"

# committed hand-off views against the ones just built (make views-update copies them)
[[rebuilt]]
committed = "views/roe_eco/roe.lef"
built = "build/eco/views/roe.lef"

[[rebuilt]]
committed = "views/roe_eco/roe_*.lib"
built = "build/eco/views/roe_*.lib"

[[rebuilt]]
committed = "views/roe_eco/roe.sdc"
built = "build/eco/views/roe.sdc"

[power]
workload = "test=workload"

[decks]
extra_rules = false

# structure
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch where chain 7 passes from pclk to clk flops"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "beat-aligned addresses, bursts of at most 16 beats, 32-byte beats and INCR bursts are fixed by the interface"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_rlast", "axi_rresp[0]"]
reason = "registers are word-addressed, beats are placed by their ID's count rather than rlast, and only SLVERR and DECERR (rresp bit 1) are errors"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_req", "u_regs.stop_req", "u_regs.window_ack", "u_regs.window_req", "u_regs.status_toggle", "u_regs.status_seen"]
reason = "four-phase start and window handshakes, the stop level, and the status snapshot's toggle and its return, each through its own two-flop synchronizer; presetn reaches the core only by clearing the start, stop and window levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage"]
to = ["u_regs.u_core_up_sync.first_stage"]
reason = "core-reset indicator: the core's synchronized reset, taken at pclk edges through its own two-flop synchronizer before the slave uses it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset, asserted at once and released through a reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "the APB reset, asserted at once and released through a reset synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mode", "u_regs.base", "u_regs.length", "u_regs.pretrig", "u_regs.first", "u_regs.count"]
to = ["u_regs.cfg_mode", "u_regs.cfg_base", "u_regs.cfg_length", "u_regs.cfg_pretrig", "u_regs.cfg_first", "u_regs.cfg_count"]
reason = "configuration held in pclk registers while the synchronized start request copies it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.window_write", "u_regs.window_half", "u_regs.window_index", "u_regs.window_wdata"]
to = ["u_regs.win_write", "u_regs.win_half", "u_regs.win_index", "u_regs.win_wdata"]
reason = "window access held in pclk registers while the synchronized window request copies it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.window_rdata_held"]
to = ["u_regs.prdata"]
reason = "window read data held in clk registers while the synchronized acknowledge loads it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_held"]
to = ["u_regs.status_copy"]
reason = "status snapshot: BUSY, DONE, the error flags and the start acknowledge are held together in clk registers while the synchronized toggle loads them into pclk, and the next snapshot waits until the toggle has come back, so every STATUS read shows the core's state at one clk edge"

# the revision against the routed base
[frozen]
start = "build/eco/start.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
# the stream's pins, the port buffers and hold cells on their nets, which follow them, and
# cells that the repair round resized and legalization shifted;
# the list is written by make eco-frozen-update (scripts/frozen_except.py)
except = [
  "out_*",
  "input11050", "output11204", "output11205", "output11206", "output11207", "output11208",
  "output11209", "output11210", "output11211", "output11212", "output11213", "output11214",
  "output11215", "output11216", "output11217", "output11218", "output11219", "output11220",
  "output11221", "output11222", "output11223", "output11224", "output11225", "output11226",
  "output11227", "output11228", "output11229", "output11230", "output11231", "output11232",
  "output11233", "output11234", "output11235", "output11236", "output11237", "output11238",
  "output11239", "output11240", "output11241", "output11242", "output11243", "output11244",
  "output11245", "output11246", "output11247", "output11248", "output11249", "output11250",
  "output11251", "output11252", "output11253", "output11254", "output11255", "output11256",
  "output11257", "output11258", "output11259", "output11260", "output11261", "output11262",
  "output11263", "output11264", "output11265", "output11266", "output11267", "output11268",
  "output11269", "output11270", "output11271", "output11272", "output11273", "output11274",
  "output11275", "output11276", "output11277", "output11278", "output11279", "output11280",
  "output11281", "output11282", "output11283", "output11284", "output11285", "output11286",
  "output11287", "output11288", "output11289", "output11290", "output11291", "output11292",
  "output11293", "output11294", "output11295", "output11296", "output11297", "output11298",
  "output11299", "output11300", "output11301", "output11302", "output11303", "output11304",
  "output11305", "output11306", "output11307", "output11308", "output11309", "output11310",
  "output11311", "output11312", "output11313", "output11314", "output11315", "output11316",
  "output11317", "output11318", "output11319", "output11320", "output11321", "output11322",
  "output11323", "output11324", "output11325", "output11326", "output11327", "output11328",
  "output11329", "output11330", "output11331", "output11332", "output11333", "output11334",
  "output11335", "output11336", "output11337", "output11338", "output11339", "output11340",
  "output11341", "output11342", "output11343", "output11344", "output11345", "output11346",
  "output11347", "output11348", "output11349", "output11350", "output11351", "output11352",
  "output11353", "output11354", "output11355", "output11356", "output11357", "output11358",
  "output11359", "output11360", "output11361", "output11362", "output11363", "output11364",
  "output11365", "output11366", "output11367", "output11368", "output11369", "output11370",
  "output11371", "output11372", "output11373", "output11374", "output11375", "output11376",
  "output11377", "output11378", "output11379", "output11380", "output11381", "output11382",
  "output11383", "output11384", "output11385", "output11386", "output11387", "output11388",
  "output11389", "output11390", "output11391", "output11392", "output11393", "output11394",
  "output11395", "output11396", "output11397", "output11398", "output11399", "output11400",
  "output11401", "output11402", "output11403", "output11404", "output11405", "output11406",
  "output11407", "output11408", "output11409", "output11410", "output11411", "output11412",
  "output11413", "output11414", "output11415", "output11416", "output11417", "output11418",
  "output11419", "output11420", "output11421", "output11422", "output11423", "output11424",
  "output11425", "output11426", "output11427", "output11428", "output11429", "output11430",
  "output11431", "output11432", "output11433", "output11434", "output11435", "output11436",
  "output11437", "output11438", "output11439", "output11440", "output11441", "output11442",
  "output11443", "output11444", "output11445", "output11446", "output11447", "output11448",
  "output11449", "output11450", "output11451", "output11452", "output11453", "output11454",
  "output11455", "output11456", "output11457", "output11458", "output11459", "output11460",
  "output11461", "output11462", "output11463", "output11464"
]
reason = "the output stream and out_ready move from the east edge to the north edge, the cell on each of their port nets moves with its pin, and cells resized by the repair round shift in legalization"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 3500

# full-load power, typical corner, workload activity, as the base
[[goal]]
figure = "power_mw"
max = 73.5
