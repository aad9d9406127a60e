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
# the stream's pins, and the port buffers and hold cells on their nets, which follow them
except = [
  "out_*",
  "hold15373", "hold15375", "hold15386", "hold15387", "hold15388", "hold15390",
  "hold15394", "hold15397", "hold15399", "hold15404", "hold15406", "hold15407",
  "hold15411", "hold15412", "hold15413", "hold15414", "hold15419", "hold15421",
  "hold15426", "hold15428", "hold15431", "hold15438", "hold15440", "hold15443",
  "hold15475", "hold15476", "hold15478", "hold15484", "hold15487", "hold15489",
  "hold15490", "hold15491", "hold15492", "hold15494", "hold15500", "hold15503",
  "hold15506", "hold15510", "hold15517", "hold15521", "hold15524", "hold15525",
  "hold15527", "hold15536", "hold15537", "hold15540", "hold15549", "hold15551",
  "hold15556", "hold15560", "hold15562", "hold15565", "hold15569", "hold15571",
  "hold15579", "hold15583", "hold15597", "hold15601", "hold15607", "hold15609",
  "hold15613", "hold15615", "hold15620", "hold15624", "hold15627", "hold15630",
  "hold15631", "hold15632", "hold15633", "hold15640", "hold15643", "hold15673",
  "hold16641", "hold16653", "hold16656", "hold16672", "hold16683", "hold16698",
  "hold16714", "hold16720", "hold16722", "hold16723", "hold16724", "hold16728",
  "hold16737", "hold16738", "hold16739", "hold16740", "hold16745", "hold16750",
  "hold16752", "hold16755", "hold16756", "hold16760", "hold16763", "hold16765",
  "hold16767", "hold16768", "hold16770", "hold16773", "hold16774", "hold16780",
  "hold16782", "hold16783", "hold16784", "input10742", "output10897", "output10899",
  "output10900", "output10901", "output10907", "output10908", "output10909",
  "output10910", "output10913", "output10914", "output10915", "output10916",
  "output10917", "output10918", "output10919", "output10920", "output10921",
  "output10922", "output10923", "output10924", "output10925", "output10926",
  "output10927", "output10928", "output10929", "output10930", "output10931",
  "output10932", "output10933", "output10934", "output10935", "output10936",
  "output10937", "output10938", "output10940", "output10941", "output10942",
  "output10943", "output10944", "output10945", "output10946", "output10953",
  "output10954", "output10957", "output10959", "output10960", "output10965",
  "output10967", "output10968", "output10969", "output10973", "output10974",
  "output10979", "output10980", "output10981", "output10989", "output10992",
  "output10994", "output10995", "output11001", "output11002", "output11003",
  "output11004", "output11005", "output11006", "output11007", "output11011",
  "output11012", "output11013", "output11014", "output11015", "output11016",
  "output11017", "output11018", "output11021", "output11022", "output11023",
  "output11030", "output11032", "output11035", "output11037", "output11039",
  "output11040", "output11041", "output11042", "output11044", "output11045",
  "output11047", "output11048", "output11049", "output11051", "output11052",
  "output11053", "output11055", "output11056", "output11057", "output11058",
  "output11059", "output11060", "output11061", "output11062", "output11063",
  "output11064", "output11066", "output11067", "output11068", "output11069",
  "output11070", "output11071", "output11074", "output11076", "output11077",
  "output11078", "output11079", "output11081", "output11082", "output11083",
  "output11086", "output11087", "output11088", "output11089", "output11094",
  "output11095", "output11096", "output11099", "output11101", "output11102",
  "output11106", "output11108", "output11111", "output11113", "output11114",
  "output11115", "output11116", "output11117", "output11118", "output11119",
  "output11120", "output11121", "output11122", "output11123", "output11124",
  "output11125", "output11126", "output11127", "output11128", "output11129",
  "output11130", "output11131", "output11132", "output11137", "output11143",
  "output11144", "output11148", "output11154", "output11156"
]
reason = "the output stream and out_ready move from the east edge to the north edge, and the cell on each of their port nets moves with its pin"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 3500
