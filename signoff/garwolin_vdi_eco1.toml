include = "signoff/garwolin_vdi.limits.toml"
design = "build/result_count/design/design.json"
patience = 4

# Release 1.1's final database, the patched RTL's synthesis and the ECO's results
[vars]
start = "build/flow/results/ihp-sg13g2/garwolin_vdi/eco"
synth = "build/flow/results/ihp-sg13g2/garwolin_vdi/result_count_synth"
results = "build/flow/results/ihp-sg13g2/garwolin_vdi/result_count"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# FROZEN
# The functional ECO on release 1.1. Only the new flops join the clock tree.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_regs.result_count_q[0]$_SDFFE_PN0P_",
    "u_regs.result_count_q[1]$_SDFFE_PP0P_",
    "u_regs.result_count_q[2]$_SDFFE_PP0P_",
    "u_regs.result_count_q[3]$_SDFFE_PP0P_",
    "u_regs.result_count_q[4]$_SDFFE_PP0P_",
    "u_regs.result_count_q[5]$_SDFFE_PP0P_",
    "u_regs.result_count_q[6]$_SDFFE_PP0P_",
    "u_regs.result_count_q[7]$_SDFFE_PP0P_",
    "u_regs.result_count_q[8]$_SDFFE_PP0P_",
    "u_regs.result_count_q[9]$_SDFFE_PP0P_",
    "u_regs.result_count_q[10]$_SDFFE_PP0P_",
    "u_regs.result_count_q[11]$_SDFFE_PP0P_",
    "u_regs.result_count_q[12]$_SDFFE_PP0P_",
    "u_regs.result_count_q[13]$_SDFFE_PP0P_",
    "u_regs.result_count_q[14]$_SDFFE_PP0P_",
    "u_regs.result_count_q[15]$_SDFFE_PP0P_",
]
reason = "the sixteen RESULT_COUNT flops of release 1.2 are new sinks of existing core_clk leaves, which keep their cells and places"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# SCAN
# The locked budget of the scan ports is for shift. In functional use scan_out is
# not read, so the SDC gives it a nominal budget and the usual load.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and scan_en low gives the functional paths"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the ahb_hclk and core_clk parts of scan chain 7, open while ahb_hclk is low"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin passes a two-stage synchroniser, and the core is reset synchronously from its second stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ahb_ready_q"]
to = ["u_cdc.u_ahb_reset_sync.stage1_q"]
reason = "the core side sees the AHB reset state through a two-stage synchroniser and then ignores the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_q", "u_cdc.ack_q"]
reason = "request and acknowledge of the four-phase handshake, each into a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.u_sync.sync_out"]
to = ["u_cdc.u_core_reset_sync.stage1_q"]
reason = "the slave sees the core's reset state through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_address_q", "u_cdc.held_write_q", "u_cdc.held_wdata_q"]
reason = "held by the slave from before the request rises until the acknowledge is seen, and taken by the core only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.host_rdata", "u_cdc.host_error"]
reason = "the answer is held by the core from before the acknowledge rises until the request falls, and taken by the slave only after the synchronised acknowledge"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: a transfer is taken on htrans[1] alone, since NONSEQ and SEQ are served alike and IDLE and BUSY alike"

# ECO TARGETS
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "power_mw"
max = 38.40

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
