{
  "top": "regen_part",
  "files": [
    "rtl/regen_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_1p_256x64.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/regen_part_multiply.sv",
    "rtl/regen_part_half.sv",
    "rtl/regen_part_drain.sv",
    "rtl/regen_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6805,
      "target_ns": 8.6805
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "regen_tb",
    "files": [
      "rtl/regen_ctrl_axi.sv",
      "rtl/regen_ctrl_regs.sv",
      "rtl/regen_ctrl_tables.sv",
      "rtl/regen_ctrl_symbols.sv",
      "rtl/regen_ctrl_sequencer.sv",
      "rtl/regen_ctrl.sv",
      "rtl/regen_scrambler.sv",
      "rtl/regen_lane.sv",
      "rtl/regen_chipsynth.sv",
      "rtl/regen_repair.sv",
      "rtl/regen_crossbar.sv",
      "rtl/regen_update_queue.sv",
      "rtl/regen_drain_merge.sv",
      "rtl/regen_issuer.sv",
      "rtl/regen_top.sv",
      "tb/regen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=drain",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=overrun",
      "+test=table_rule",
      "+test=saturation",
      "+test=edges",
      "+test=registers",
      "+test=idle",
      "+test=stream_change"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/regen_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/regen_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
