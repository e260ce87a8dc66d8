{
  "top": "bittern_part",
  "files": [
    "rtl/bittern_pkg.sv",
    "rtl/bittern_part.sv",
    "rtl/clock_gate.sv",
    "rtl/part_align_queue.sv",
    "rtl/part_baseline.sv",
    "rtl/part_channel.sv",
    "rtl/part_divider.sv",
    "rtl/part_lookup.sv",
    "rtl/part_results.sv",
    "rtl/part_search.sv",
    "rtl/part_table_access.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/table_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_s",
      "period_ns": 6.0,
      "target_ns": 6.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bittern_tb",
    "files": [
      "rtl/bittern_top.sv",
      "rtl/top_adc_channel.sv",
      "rtl/top_adc_if.sv",
      "rtl/top_apb.sv",
      "rtl/top_capture.sv",
      "rtl/top_cluster.sv",
      "rtl/top_config.sv",
      "rtl/top_divider.sv",
      "rtl/top_fcmd.sv",
      "rtl/top_phase.sv",
      "rtl/top_rank.sv",
      "rtl/top_time_unit.sv",
      "tb/bittern_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=fast_reset",
      "+test=gain",
      "+test=pairs",
      "+test=pileup",
      "+test=random",
      "+test=random_tables",
      "+test=reset_apb",
      "+test=reset_rst",
      "+test=tables",
      "+test=table_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bittern_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "sdc/bittern_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA-Based High Resolution PET/SPECT Signal Acquisition System Design"
    ]
  }
}
