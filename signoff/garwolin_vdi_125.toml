include = "signoff/garwolin_vdi_125.limits.toml"
design = "build/grade125/design/design.json"
patience = 4

# The 125 MHz speed grade of release 1.2: the patched copy with the grade's own
# constraints, from synthesis to GDS. Its flow ends in the variant grade125_eco.
[vars]
flow = "build/flow/results/ihp-sg13g2/garwolin_vdi/grade125"
results = "build/flow/results/ihp-sg13g2/garwolin_vdi/grade125_eco"
start = "build/flow/results/ihp-sg13g2/garwolin_vdi/result_count"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# FROZEN
# The grade drops into release 1.2's place on the chip: the same ports, pins,
# pin order and outline. Everything inside the outline is new.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip swaps the grade's views for release 1.2's and changes nothing else"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["grade125/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade125/constraints/shift.sdc"]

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

# TARGETS OF THE GRADE
# Release 1.2's 38.31 mW scaled to 125 MHz is 45.6 mW.
[[goal]]
figure = "power_mw"
max = 47.0
