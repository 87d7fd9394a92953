include = "signoff/garwolin_vdi.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/garwolin_vdi/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/garwolin_vdi/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/garwolin_vdi/base/6_final.gds"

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
