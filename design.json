{
  "top": "potteryl_vtd",
  "files": [
    "rtl/vtd_apb_slave.sv",
    "rtl/vtd_channel.sv",
    "rtl/vtd_clock_gate.sv",
    "rtl/vtd_control.sv",
    "rtl/vtd_cordic.sv",
    "rtl/vtd_core_regs.sv",
    "rtl/vtd_correlator_bank.sv",
    "rtl/vtd_cov_controller.sv",
    "rtl/vtd_discriminator.sv",
    "rtl/vtd_divider.sv",
    "rtl/vtd_dump_packer.sv",
    "rtl/vtd_epoch_timer.sv",
    "rtl/vtd_filter_engine.sv",
    "rtl/vtd_filter_predict.sv",
    "rtl/vtd_filter_scalar.sv",
    "rtl/vtd_filter_sequencer.sv",
    "rtl/vtd_fma_lane.sv",
    "rtl/vtd_fp_fma.sv",
    "rtl/vtd_gold_code.sv",
    "rtl/vtd_history_port.sv",
    "rtl/vtd_loop_outputs.sv",
    "rtl/vtd_meas_fifo.sv",
    "rtl/vtd_nco_carrier.sv",
    "rtl/vtd_nco_code.sv",
    "rtl/vtd_read_scheduler.sv",
    "rtl/vtd_reciprocal.sv",
    "rtl/vtd_reset_sync.sv",
    "rtl/vtd_sample_tree.sv",
    "rtl/vtd_skid_buffer.sv",
    "rtl/vtd_sram.sv",
    "rtl/vtd_sync.sv",
    "rtl/vtd_table_controller.sv",
    "rtl/vtd_vector_regfile.sv",
    "rtl/potteryl_vtd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "potteryl_vtd_tb",
    "files": [
      "tb/potteryl_vtd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=overflow",
      "+test=meeting",
      "+test=memory_map",
      "+test=fp_edges",
      "+test=reset_memory",
      "+test=reciprocal",
      "+test=test_mode",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/potteryl_vtd_func.sdc",
      "constraints/potteryl_vtd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "filter_cycles_at_12_channels",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
