include = "signoff/roe.limits.toml"
design = "build/meco/src/design.json"
patience = 3

[files]
synth = "build/meco/synth/roe.v"
def = "build/meco/final/roe.def"
gds = "build/meco/final/roe.gds"

[[mode]]
name = "func"
sdc = ["constraints/roe_func.sdc"]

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
committed = "views/roe_meco/roe.lef"
built = "build/meco/views/roe.lef"

[[rebuilt]]
committed = "views/roe_meco/roe_*.lib"
built = "build/meco/views/roe_*.lib"

[[rebuilt]]
committed = "views/roe_meco/roe.sdc"
built = "build/meco/views/roe.sdc"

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
from = ["u_regs.status_held", "spare_25_flop0"]
to = ["u_regs.status_copy", "spare_25_flop1"]
reason = "status snapshot: BUSY, DONE, STOPPED, the error flags and the start acknowledge are held together in clk registers while the synchronized toggle loads them into pclk, and the next snapshot waits until the toggle has come back, so every STATUS read shows the core's state at one clk edge"

# full-load power, typical corner, workload activity, as the base
[[goal]]
figure = "power_mw"
max = 73.5

# the revision against the routed base: metal and vias only
[frozen]
start = "build/meco/start.def"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
# the new registers' clock pins join leaves of the walker's gated clock and of the status
# snapshot's gated clk and pclk;
# the list is written by make meco-config-update (scripts/frozen_except.py)
except = [
  "spare_13_flop0", "spare_25_flop0", "spare_25_flop1"
]
reason = "the STOPPED register and its bits in the status snapshot and copy are spare flip-flops whose clock pins move from their tie cells to existing clock leaves"
