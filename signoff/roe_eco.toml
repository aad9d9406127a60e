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
  "hold16298", "hold16300", "hold16301", "hold16302", "hold17075", "hold17080",
  "hold17086", "hold17087", "hold17089", "hold17091", "hold17093", "hold17096",
  "hold17097", "hold17100", "hold17101", "hold17106", "hold17110", "hold17113",
  "hold17114", "hold17117", "hold17119", "hold17120", "hold17122", "hold17127",
  "hold17128", "hold17129", "hold17130", "hold17131", "hold17132", "hold17133",
  "hold17134", "hold17138", "hold17139", "hold17140", "hold17142", "hold17143",
  "hold17217", "hold17218", "hold17219", "hold17221", "hold17222", "hold17223",
  "hold17335", "hold17336", "hold17337", "hold17338", "hold17339", "hold17340",
  "hold17341", "hold17342", "hold17344", "hold17346", "hold17347", "hold17348",
  "hold17349", "hold17350", "hold17351", "hold17353", "hold17354", "hold17355",
  "hold17356", "hold17357", "hold17358", "hold17360", "hold17361", "hold17362",
  "hold17363", "hold17364", "hold17365", "hold17367", "hold17368", "hold17369",
  "hold17370", "hold17371", "hold17372", "hold17373", "hold17374", "hold17375",
  "hold17377", "hold17378", "hold17381", "hold17382", "hold17383", "hold17384",
  "hold17385", "hold17386", "hold17387", "hold17388", "hold17389", "hold17390",
  "hold17391", "hold17392", "hold17396", "input11498", "output11653", "output11654",
  "output11655", "output11656", "output11666", "output11669", "output11670", "output11671",
  "output11672", "output11673", "output11674", "output11675", "output11676", "output11677",
  "output11678", "output11679", "output11680", "output11681", "output11682", "output11683",
  "output11684", "output11685", "output11686", "output11687", "output11688", "output11689",
  "output11690", "output11691", "output11692", "output11693", "output11694", "output11695",
  "output11696", "output11697", "output11698", "output11699", "output11700", "output11701",
  "output11702", "output11703", "output11704", "output11706", "output11710", "output11713",
  "output11721", "output11722", "output11723", "output11724", "output11725", "output11726",
  "output11727", "output11728", "output11729", "output11730", "output11731", "output11734",
  "output11735", "output11736", "output11737", "output11738", "output11739", "output11740",
  "output11741", "output11742", "output11744", "output11745", "output11746", "output11747",
  "output11748", "output11749", "output11750", "output11751", "output11752", "output11753",
  "output11754", "output11755", "output11756", "output11757", "output11758", "output11759",
  "output11760", "output11761", "output11762", "output11763", "output11764", "output11766",
  "output11767", "output11768", "output11769", "output11770", "output11771", "output11772",
  "output11773", "output11774", "output11780", "output11781", "output11782", "output11788",
  "output11789", "output11810", "output11811", "output11812", "output11813", "output11814",
  "output11815", "output11816", "output11817", "output11818", "output11819", "output11820",
  "output11822", "output11823", "output11824", "output11825", "output11826", "output11827",
  "output11833", "output11839", "output11844", "output11846", "output11850", "output11852",
  "output11853", "output11854", "output11855", "output11856", "output11857", "output11858",
  "output11859", "output11860", "output11861", "output11862", "output11863", "output11864",
  "output11865", "output11866", "output11867", "output11868", "output11869", "output11870",
  "output11871", "output11872", "output11873", "output11874", "output11875", "output11876",
  "output11877", "output11878", "output11879", "output11880", "output11881", "output11882",
  "output11883", "output11884", "output11885", "output11886", "output11887", "output11888",
  "output11890", "output11893", "output11895", "output11899", "output11900", "output11904",
  "output11910", "output11911", "output11912", "output11913"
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
