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
from = ["u_regs.start_req", "u_regs.stop_req", "u_regs.window_ack", "u_regs.window_req", "u_regs.status_toggle", "u_regs.status_seen", "u_regs.status_stale"]
reason = "four-phase start and window handshakes, the stop level, and the status snapshot's toggle, its return and the renewal request that presetn sets, each through its own two-flop synchronizer; presetn reaches the core only by clearing the start, stop and window levels and by setting the renewal request"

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
  "input11526", "output11680", "output11681", "output11682", "output11683", "output11684",
  "output11685", "output11686", "output11687", "output11688", "output11689", "output11690",
  "output11691", "output11692", "output11693", "output11694", "output11695", "output11696",
  "output11697", "output11698", "output11699", "output11700", "output11701", "output11702",
  "output11703", "output11704", "output11705", "output11706", "output11707", "output11708",
  "output11709", "output11710", "output11711", "output11712", "output11713", "output11714",
  "output11715", "output11716", "output11717", "output11718", "output11719", "output11720",
  "output11721", "output11722", "output11723", "output11724", "output11725", "output11726",
  "output11727", "output11728", "output11729", "output11730", "output11731", "output11732",
  "output11733", "output11734", "output11735", "output11736", "output11737", "output11738",
  "output11739", "output11740", "output11741", "output11742", "output11743", "output11744",
  "output11745", "output11746", "output11747", "output11748", "output11749", "output11750",
  "output11751", "output11752", "output11753", "output11754", "output11755", "output11756",
  "output11757", "output11758", "output11759", "output11760", "output11761", "output11762",
  "output11763", "output11764", "output11765", "output11766", "output11767", "output11768",
  "output11769", "output11770", "output11771", "output11772", "output11773", "output11774",
  "output11775", "output11776", "output11777", "output11778", "output11779", "output11780",
  "output11781", "output11782", "output11783", "output11784", "output11785", "output11786",
  "output11787", "output11788", "output11789", "output11790", "output11791", "output11792",
  "output11793", "output11794", "output11795", "output11796", "output11797", "output11798",
  "output11799", "output11800", "output11801", "output11802", "output11803", "output11804",
  "output11805", "output11806", "output11807", "output11808", "output11809", "output11810",
  "output11811", "output11812", "output11813", "output11814", "output11815", "output11816",
  "output11817", "output11818", "output11819", "output11820", "output11821", "output11822",
  "output11823", "output11824", "output11825", "output11826", "output11827", "output11828",
  "output11829", "output11830", "output11831", "output11832", "output11833", "output11834",
  "output11835", "output11836", "output11837", "output11838", "output11839", "output11840",
  "output11841", "output11842", "output11843", "output11844", "output11845", "output11846",
  "output11847", "output11848", "output11849", "output11850", "output11851", "output11852",
  "output11853", "output11854", "output11855", "output11856", "output11857", "output11858",
  "output11859", "output11860", "output11861", "output11862", "output11863", "output11864",
  "output11865", "output11866", "output11867", "output11868", "output11869", "output11870",
  "output11871", "output11872", "output11873", "output11874", "output11875", "output11876",
  "output11877", "output11878", "output11879", "output11880", "output11881", "output11882",
  "output11883", "output11884", "output11885", "output11886", "output11887", "output11888",
  "output11889", "output11890", "output11891", "output11892", "output11893", "output11894",
  "output11895", "output11896", "output11897", "output11898", "output11899", "output11900",
  "output11901", "output11902", "output11903", "output11904", "output11905", "output11906",
  "output11907", "output11908", "output11909", "output11910", "output11911", "output11912",
  "output11913", "output11914", "output11915", "output11916", "output11917", "output11918",
  "output11919", "output11920", "output11921", "output11922", "output11923", "output11924",
  "output11925", "output11926", "output11927", "output11928", "output11929", "output11930",
  "output11931", "output11932", "output11933", "output11934", "output11935", "output11936",
  "output11937", "output11938", "output11939", "output11940"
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
