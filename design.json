{
  "top": "titanite_bti",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/signature_former.sv",
    "rtl/march_engine.sv",
    "rtl/part_mbist.sv",
    "rtl/lane_mac.sv",
    "rtl/lane_array.sv",
    "rtl/geo_stream.sv",
    "rtl/step_scale.sv",
    "rtl/stencil.sv",
    "rtl/vector_unit.sv",
    "rtl/recip_unit.sv",
    "rtl/part_ctrl.sv",
    "rtl/bti_partition.sv",
    "rtl/ahb_slave.sv",
    "rtl/chord_fifo.sv",
    "rtl/chord_store.sv",
    "rtl/reduce4.sv",
    "rtl/step_div.sv",
    "rtl/frame_seq.sv",
    "rtl/em_out.sv",
    "rtl/spine_pipe.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/titanite_bti.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "acq_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "acq_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "titanite_bti_tb",
    "files": [
      "tb/bench_ahb_master.sv",
      "tb/bench_ahb_monitor.sv",
      "tb/bench_chord_source.sv",
      "tb/bench_em_sink.sv",
      "tb/bench_tap_driver.sv",
      "tb/titanite_bti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_acq",
      "+test=reset_all",
      "+test=reset_all +start=core",
      "+test=ahb",
      "+test=bist",
      "+test=zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bti_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "bti_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/titanite_bti.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}