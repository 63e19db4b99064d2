{
  "top": "kimbolton",
  "files": [
    "rtl/pad_in.sv",
    "rtl/pad_out16.sv",
    "rtl/pad_out30.sv",
    "rtl/pad_tri.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x32_2p.sv",
    "rtl/lane_bist_collar.sv",
    "rtl/pi_lane.sv",
    "rtl/lane_pair.sv",
    "rtl/adc_rx.sv",
    "rtl/averager.sv",
    "rtl/sequencer.sv",
    "rtl/code_store.sv",
    "rtl/dac_out.sv",
    "rtl/frame_writer.sv",
    "rtl/spi_port.sv",
    "rtl/reg_file.sv",
    "rtl/mem_access.sv",
    "rtl/bist_ctrl.sv",
    "rtl/kimbolton.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adc_dco",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kimbolton_tb",
    "files": [
      "tb/kimbolton_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rails",
      "+test=late",
      "+test=products",
      "+test=regs_mem",
      "+test=bist",
      "+test=resets",
      "+test=phase",
      "+test=frame_sync",
      "+test=test_mode",
      "+test=phase +latency",
      "+test=resets +sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/kimbolton_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "lane_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kimbolton_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
