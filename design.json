{
  "top": "lmux",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/segmenter.sv",
    "rtl/buffer_manager.sv",
    "rtl/write_xbar.sv",
    "rtl/read_xbar.sv",
    "rtl/framer.sv",
    "rtl/close_register.sv",
    "rtl/slice_timer.sv",
    "rtl/apb_regs.sv",
    "rtl/lmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmux_tb",
    "files": [
      "tb/lmux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=instep",
      "+test=hot",
      "+test=closes",
      "+test=lockout",
      "+test=remap",
      "+test=phases",
      "+test=resets",
      "+test=directed",
      "+test=allocation",
      "+test=tear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lmux_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/lmux.sdc"
    ]
  },
  "goal": {
    "figure": "bench_workload_drained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
