{
  "top": "mud_lane",
  "files": [
    "rtl/mud_pkg.sv",
    "rtl/mud_clock_gate.sv",
    "rtl/mud_sram_512x64.sv",
    "rtl/mud_sine_table.sv",
    "rtl/mud_gain_table.sv",
    "rtl/mud_nco.sv",
    "rtl/mud_regen.sv",
    "rtl/mud_rotator.sv",
    "rtl/mud_matched_filter.sv",
    "rtl/mud_soft_bank.sv",
    "rtl/mud_engine.sv",
    "rtl/mud_user_params.sv",
    "rtl/mud_combiner.sv",
    "rtl/mud_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.6806, "target_ns": 8.6806}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mud_tb",
    "files": [
      "rtl/mud_sync.sv",
      "rtl/mud_reset_sync.sv",
      "rtl/mud_stream_fifo.sv",
      "rtl/mud_stream_in.sv",
      "rtl/mud_record_store.sv",
      "rtl/mud_residual_buffer.sv",
      "rtl/mud_adder_tree.sv",
      "rtl/mud_broadcast.sv",
      "rtl/mud_sequencer.sv",
      "rtl/mud_axil_regs.sv",
      "rtl/mud_decision_out.sv",
      "rtl/mud.sv",
      "tb/mud_axil_checker.sv",
      "tb/mud_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=core_reset",
      "+test=registers",
      "+test=write_reset",
      "+test=pass_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mud_model.py",
  "macros": [{"name": "RM_IHPSG13_1P_512x64_c2_bm_bist"}],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mud_lane.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
