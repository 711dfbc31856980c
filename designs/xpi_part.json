{
  "top": "xpi_part",
  "files": [
    "rtl/xpi_clock_gate.sv",
    "rtl/xpi_part_booth.sv",
    "rtl/xpi_part_booth_encode.sv",
    "rtl/xpi_part_csa.sv",
    "rtl/xpi_part_delay.sv",
    "rtl/xpi_part_gradient.sv",
    "rtl/xpi_part_input.sv",
    "rtl/xpi_part_loop.sv",
    "rtl/xpi_part_mac.sv",
    "rtl/xpi_part_row.sv",
    "rtl/xpi_part_slicer.sv",
    "rtl/xpi_part_tap_read.sv",
    "rtl/xpi_part_tap_update.sv",
    "rtl/xpi_part_writeback.sv",
    "rtl/xpi_reset_sync.sv",
    "rtl/xpi_sync_2ff.sv",
    "rtl/xpi_tap_sram.sv",
    "rtl/xpi_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xpi_part_tb",
    "files": [
      "tb/xpi_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early",
      "+test=psk",
      "+test=saturate",
      "+test=steps",
      "+test=reset",
      "+test=test_mode +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpi_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xpi_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}