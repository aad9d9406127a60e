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
  "hold17655", "hold17664", "hold17671", "hold17675", "hold17679", "hold17681",
  "hold17682", "hold17685", "hold17686", "hold17688", "hold17690", "hold17691",
  "hold17692", "hold17693", "hold17694", "hold17695", "hold17696", "hold17697",
  "hold17698", "hold17699", "hold17700", "hold17701", "hold17702", "hold17703",
  "hold17704", "hold17707", "hold17709", "hold17710", "hold17711", "hold17712",
  "hold17713", "hold17714", "hold17715", "hold17716", "hold17717", "hold17718",
  "hold17719", "hold17720", "hold17721", "hold17722", "hold17724", "hold17726",
  "hold17727", "hold17728", "hold17729", "hold17730", "hold17732", "hold17733",
  "hold17734", "hold17735", "hold17736", "hold17737", "hold17739", "hold17740",
  "hold17741", "hold17742", "hold17743", "hold17744", "hold17745", "hold17792",
  "hold17793", "hold17794", "hold17796", "hold17797", "hold17799", "hold17800",
  "hold17801", "hold17802", "hold17803", "hold17806", "hold17808", "hold17809",
  "hold17810", "hold17811", "hold17817", "hold17818", "hold17820", "hold17821",
  "hold17824", "hold17825", "hold17826", "hold17827", "hold17828", "hold17829",
  "hold17831", "hold17832", "hold17833", "hold17836", "hold17838", "hold17841",
  "hold17844", "hold17845", "hold17846", "hold17847", "hold17849", "hold17850",
  "hold17851", "hold17852", "hold17855", "hold17857", "hold17858", "hold17860",
  "hold17862", "hold17863", "hold17865", "hold17866", "hold17867", "hold17869",
  "hold17870", "hold17871", "hold17872", "hold17873", "hold17874", "hold17876",
  "hold17877", "hold17879", "hold17881", "hold17882", "hold17883", "hold17884",
  "hold17885", "hold17886", "hold17887", "hold17888", "hold17889", "hold17890",
  "hold17891", "hold17892", "hold17893", "hold17894", "hold17895", "hold17896",
  "hold17897", "hold17898", "hold17899", "hold17900", "hold17902", "hold17903",
  "hold17904", "hold17905", "hold17906", "hold17907", "hold17908", "hold17909",
  "hold17911", "hold17912", "hold17913", "hold17915", "hold17916", "hold17917",
  "hold17918", "hold17920", "hold17921", "hold17922", "hold17923", "hold17924",
  "hold17926", "hold17927", "hold17928", "hold17929", "hold17930", "hold17931",
  "hold17932", "hold17934", "hold17937", "hold17939", "hold17940", "hold17941",
  "hold17944", "hold17945", "hold17946", "hold17947", "hold17949", "hold17950",
  "hold17951", "hold17954", "hold17956", "hold17958", "hold17959", "hold17960",
  "hold17962", "hold17963", "hold17964", "hold17965", "hold17966", "hold17968",
  "hold17970", "hold17971", "hold17972", "hold17973", "hold17974", "hold17975",
  "hold17976", "hold17977", "hold17978", "hold17979", "hold17980", "hold17981",
  "hold17982", "hold17983", "hold17984", "hold17985", "hold17986", "hold17987",
  "hold17988", "hold17989", "hold17990", "hold17991", "hold17992", "hold17993",
  "hold17994", "hold17995", "hold17996", "hold17997", "hold17998", "hold17999",
  "hold18000", "hold18001", "hold18002", "hold18003", "hold18004", "hold18005",
  "hold18006", "hold18007", "hold18008", "hold18009", "hold18010", "hold18011",
  "hold18012", "hold18013", "hold18014", "hold18015", "hold18016", "hold18017",
  "hold18018", "hold18019", "hold18020", "hold18021", "hold18022", "hold18023",
  "hold18024", "hold18025", "hold18026", "hold18027", "hold18028", "hold18029",
  "hold18030", "hold18031", "hold18032", "input10993", "output11186", "output11189",
  "output11226", "output11260", "output11270", "output11327", "output11338", "output11360",
  "output11367", "output11368", "output11369", "output11407"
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
