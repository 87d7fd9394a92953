{
  "top": "garwolin_vdi",
  "files": [
    "rtl/vdi_sync.sv",
    "rtl/vdi_reset_sync.sv",
    "rtl/vdi_clock_gate.sv",
    "rtl/vdi_sram_mask.sv",
    "rtl/vdi_sram_acc.sv",
    "rtl/vdi_ahb_slave.sv",
    "rtl/vdi_cdc_handshake.sv",
    "rtl/vdi_regs.sv",
    "rtl/vdi_pixel_in.sv",
    "rtl/vdi_mask_store.sv",
    "rtl/vdi_weight_lane.sv",
    "rtl/vdi_adder_tree.sv",
    "rtl/vdi_moments.sv",
    "rtl/vdi_running_sum.sv",
    "rtl/vdi_accumulator.sv",
    "rtl/vdi_result_out.sv",
    "rtl/garwolin_vdi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.523, "target_ns": 9.523},
    {"port": "ahb_hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "garwolin_vdi_tb",
    "files": ["tb/garwolin_vdi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=random", "+test=saturation", "+test=abort", "+test=ahb", "+test=core_reset", "+test=ahb_reset", "+test=both_resets", "+test=review", "+test=started"]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdi_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pattern", "claimed": 2048},
  "lineage": {"kind": "own", "documents": []}
}
