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
# the stream's pins, and the port buffers and hold cells on their nets, which follow them;
# the list is written by make eco-frozen-update (scripts/frozen_except.py)
except = [
  "out_*",
  "hold15191", "hold15195", "hold15203", "hold15204", "hold15205", "hold15206",
  "hold15207", "hold15208", "hold15209", "hold15210", "hold15211", "hold15214",
  "hold15215", "hold15216", "hold15217", "hold15218", "hold15219", "hold15220",
  "hold15222", "hold15223", "hold15388", "hold15390", "hold15391", "hold15392",
  "hold15393", "hold15394", "hold15396", "hold15397", "hold15399", "hold15400",
  "hold15401", "hold15403", "hold15404", "hold15405", "hold15406", "hold15407",
  "hold15408", "hold15409", "hold15411", "hold15412", "hold15413", "hold15414",
  "hold15415", "hold15416", "hold15417", "hold15418", "hold15420", "hold15421",
  "hold15422", "hold15424", "hold15425", "hold15426", "hold15427", "hold15428",
  "hold15429", "hold15430", "hold15431", "hold15432", "hold15433", "hold15434",
  "hold15435", "hold15436", "hold15438", "hold15439", "hold15441", "hold15442",
  "hold15444", "hold15445", "hold15447", "hold15448", "hold15449", "hold15450",
  "hold15451", "hold15452", "hold15453", "hold15454", "hold15455", "hold15456",
  "hold15457", "hold15458", "hold15459", "hold15460", "hold15461", "hold15462",
  "hold15463", "hold15464", "hold15465", "hold15466", "hold15467", "hold15468",
  "hold15469", "hold15470", "hold15472", "hold15473", "hold15474", "hold15475",
  "hold15476", "hold15477", "hold15478", "hold15480", "hold15482", "hold15483",
  "hold15484", "hold15485", "hold15486", "hold15487", "hold15488", "hold15489",
  "hold15490", "hold15491", "hold15492", "hold15493", "hold15495", "hold15496",
  "hold15497", "hold15498", "hold15499", "hold15500", "hold15501", "hold15502",
  "hold15504", "hold15505", "hold15506", "hold15507", "hold15508", "hold15509",
  "hold15510", "hold15511", "hold15512", "hold15515", "hold15516", "hold15517",
  "hold15519", "hold15520", "hold15521", "hold15522", "hold15523", "hold15524",
  "hold15525", "hold15526", "hold15527", "hold15528", "hold15530", "hold15534",
  "hold15535", "hold15536", "hold15538", "hold15539", "hold15540", "hold15542",
  "hold15543", "hold15772", "hold15773", "hold15774", "hold15775", "hold15777",
  "hold15778", "hold15779", "hold15781", "hold15782", "hold15783", "hold15784",
  "hold15785", "hold15787", "hold15788", "hold15791", "hold15792", "hold15793",
  "hold15794", "hold15795", "hold15798", "hold15799", "hold15801", "hold15803",
  "hold15805", "hold15806", "hold15807", "hold15808", "hold15809", "hold15810",
  "hold15811", "hold15812", "hold15813", "hold15817", "hold15818", "hold15819",
  "hold15820", "hold15821", "hold15822", "hold15823", "hold15828", "hold15831",
  "hold15832", "hold15833", "hold15834", "hold15836", "hold15837", "hold15839",
  "hold15840", "hold15841", "hold15843", "hold15844", "hold15845", "hold15847",
  "hold15849", "hold15852", "hold15854", "hold15855", "hold15856", "hold15857",
  "hold15858", "hold15860", "hold15862", "hold15863", "hold15865", "hold15866",
  "hold15867", "hold15868", "hold15870", "hold15872", "hold15874", "hold15875",
  "hold15877", "hold15878", "hold15879", "hold15880", "hold15881", "hold15882",
  "hold15883", "hold15885", "hold15886", "hold15887", "hold15889", "hold15890",
  "hold15891", "hold15893", "input10742", "output10906", "output10934", "output10964",
  "output10972", "output10988", "output11008", "output11011", "output11034", "output11036",
  "output11039", "output11046", "output11049", "output11053", "output11115", "output11117",
  "output11119", "output11127", "output11131", "output11134", "output11139", "output11140",
  "output11142", "output11152", "output11153", "output11157"
]
reason = "the output stream and out_ready move from the east edge to the north edge, and the cell on each of their port nets moves with its pin"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 3500
