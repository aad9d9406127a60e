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
  "hold14738", "hold14786", "hold14787", "hold14788", "hold14790", "hold14791",
  "hold14792", "hold14793", "hold14794", "hold14797", "hold14798", "hold14800",
  "hold14801", "hold14803", "hold14804", "hold14805", "hold14807", "hold14808",
  "hold14809", "hold14812", "hold14813", "hold14814", "hold14815", "hold14816",
  "hold14817", "hold14818", "hold14819", "hold14821", "hold14822", "hold14823",
  "hold14824", "hold14825", "hold14828", "hold14830", "hold14831", "hold14832",
  "hold14834", "hold14836", "hold14837", "hold14838", "hold14843", "hold14845",
  "hold14847", "hold14848", "hold14849", "hold14850", "hold14852", "hold14855",
  "hold14856", "hold14857", "hold14859", "hold14860", "hold14862", "hold14863",
  "hold14864", "hold14865", "hold14866", "hold14867", "hold14868", "hold14870",
  "hold14871", "hold14874", "hold14875", "hold14877", "hold14880", "hold14881",
  "hold14883", "hold14884", "hold14885", "hold14888", "hold14890", "hold14891",
  "hold14892", "hold14895", "hold14896", "hold14897", "hold14899", "hold14903",
  "hold14905", "hold14906", "hold14909", "hold14920", "hold15335", "hold15336",
  "hold15337", "hold15344", "hold15345", "hold15347", "hold15348", "hold15351",
  "hold15352", "hold15353", "hold15354", "hold15355", "hold15358", "hold15360",
  "hold15361", "hold15366", "hold15368", "hold15369", "hold15371", "hold15373",
  "hold15374", "hold15375", "hold15376", "hold15377", "hold15378", "hold15379",
  "hold15380", "hold15383", "hold15384", "hold15385", "hold15386", "hold15388",
  "hold15677", "hold15679", "hold15681", "hold15684", "hold15685", "hold15687",
  "hold15688", "hold15689", "hold15690", "hold15698", "hold15703", "hold15704",
  "hold15760", "hold15763", "hold15764", "hold15767", "hold15768", "hold15771",
  "hold15772", "hold15775", "hold15779", "hold15780", "hold15782", "hold15788",
  "hold15789", "hold15790", "hold15791", "hold15794", "hold15795", "hold15798",
  "hold15800", "hold15802", "hold15803", "hold15804", "hold15805", "hold15806",
  "hold15807", "hold15808", "hold15809", "hold15810", "input10742", "output10885",
  "output10897", "output10899", "output10906", "output10909", "output10910", "output10913",
  "output10914", "output10917", "output10918", "output10920", "output10921", "output10922",
  "output10925", "output10927", "output10929", "output10930", "output10932", "output10934",
  "output10935", "output10937", "output10940", "output10944", "output10945", "output10946",
  "output10948", "output10952", "output10954", "output10964", "output10966", "output10971",
  "output10988", "output10991", "output11001", "output11002", "output11003", "output11004",
  "output11005", "output11006", "output11007", "output11008", "output11011", "output11012",
  "output11013", "output11014", "output11015", "output11016", "output11017", "output11018",
  "output11027", "output11034", "output11036", "output11037", "output11039", "output11041",
  "output11042", "output11044", "output11047", "output11049", "output11051", "output11053",
  "output11055", "output11057", "output11058", "output11059", "output11060", "output11062",
  "output11066", "output11067", "output11071", "output11076", "output11077", "output11082",
  "output11085", "output11086", "output11088", "output11089", "output11099", "output11104",
  "output11108", "output11110", "output11111", "output11115", "output11116", "output11117",
  "output11118", "output11119", "output11120", "output11121", "output11122", "output11123",
  "output11124", "output11125", "output11126", "output11127", "output11128", "output11129",
  "output11130", "output11131", "output11132", "output11134", "output11139", "output11142",
  "output11143", "output11144", "output11153", "output11154", "output11156", "output11157",
  "u_outsel._0991_"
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
