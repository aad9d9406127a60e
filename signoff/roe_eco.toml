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
from = ["u_regs.start_ack", "u_regs.start_req", "u_regs.stop_req", "u_regs.window_ack", "u_regs.window_req", "u_walker.active", "u_walker.done", "u_walker.id_err", "u_walker.range_err", "u_walker.resp_err"]
reason = "four-phase start and window handshakes, the stop level and the status flags, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_seen.first_stage", "u_core_reset_seen.second_stage", "u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_seen.first_stage", "u_apb_reset_seen.second_stage", "u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
modes = ["func"]
reason = "the APB reset, asserted at once and released through a reset synchronizer in each domain"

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

# the revision against the routed base
[frozen]
start = "build/eco/start.def"
keep = ["ports", "clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
# the stream's pins, the port buffers and hold cells on their nets, which follow them, and
# cells that the repair round resized and legalization shifted;
# the list is written by make eco-frozen-update (scripts/frozen_except.py)
except = [
  "out_*",
  "hold16888", "hold16899", "hold16900", "hold16905", "hold16908", "hold16910",
  "hold16915", "hold16916", "hold16918", "hold16919", "hold16920", "hold16921",
  "hold16923", "hold16924", "hold16925", "hold16928", "hold16930", "hold16933",
  "hold16934", "input10942", "output11096", "output11097", "output11098", "output11099",
  "output11100", "output11101", "output11102", "output11103", "output11105", "output11107",
  "output11109", "output11110", "output11112", "output11113", "output11114", "output11115",
  "output11116", "output11117", "output11118", "output11119", "output11120", "output11121",
  "output11122", "output11123", "output11124", "output11125", "output11126", "output11127",
  "output11128", "output11129", "output11130", "output11131", "output11132", "output11133",
  "output11134", "output11135", "output11136", "output11137", "output11138", "output11139",
  "output11141", "output11142", "output11143", "output11144", "output11145", "output11146",
  "output11147", "output11151", "output11153", "output11154", "output11155", "output11156",
  "output11157", "output11158", "output11159", "output11160", "output11161", "output11162",
  "output11164", "output11165", "output11166", "output11167", "output11168", "output11169",
  "output11170", "output11171", "output11172", "output11173", "output11174", "output11175",
  "output11176", "output11177", "output11179", "output11180", "output11181", "output11182",
  "output11183", "output11184", "output11185", "output11186", "output11187", "output11188",
  "output11189", "output11190", "output11191", "output11192", "output11193", "output11194",
  "output11195", "output11196", "output11197", "output11198", "output11199", "output11200",
  "output11201", "output11202", "output11203", "output11204", "output11205", "output11206",
  "output11207", "output11208", "output11209", "output11210", "output11211", "output11212",
  "output11213", "output11214", "output11215", "output11216", "output11217", "output11218",
  "output11219", "output11220", "output11221", "output11222", "output11224", "output11225",
  "output11226", "output11227", "output11228", "output11229", "output11230", "output11231",
  "output11232", "output11235", "output11236", "output11237", "output11238", "output11240",
  "output11241", "output11242", "output11243", "output11244", "output11245", "output11246",
  "output11247", "output11248", "output11249", "output11251", "output11252", "output11253",
  "output11254", "output11255", "output11256", "output11257", "output11258", "output11259",
  "output11260", "output11261", "output11262", "output11263", "output11264", "output11265",
  "output11266", "output11267", "output11268", "output11269", "output11270", "output11271",
  "output11272", "output11273", "output11274", "output11275", "output11276", "output11277",
  "output11278", "output11279", "output11280", "output11281", "output11282", "output11283",
  "output11284", "output11285", "output11286", "output11287", "output11289", "output11292",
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
  "output11353", "output11354", "output11355", "output11356"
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
