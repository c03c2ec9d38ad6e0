{
  "top": "roc_chip",
  "files": [
    "build/w12/src/rtl/roc_pkg.sv",
    "build/w12/src/rtl/roc_sync.sv",
    "build/w12/src/rtl/roc_reset_sync.sv",
    "build/w12/src/rtl/roc_clock_gate.sv",
    "build/w12/src/rtl/roc_clock_mux.sv",
    "build/w12/src/rtl/roc_pad_in.sv",
    "build/w12/src/rtl/roc_pad_out.sv",
    "build/w12/src/rtl/roc_pad_supply.sv",
    "build/w12/src/rtl/roc_sram.sv",
    "build/w12/src/rtl/roc_clkrst.sv",
    "build/w12/src/rtl/roc_rx.sv",
    "build/w12/src/rtl/roc_lane_front.sv",
    "build/w12/src/rtl/roc_lane_store.sv",
    "build/w12/src/rtl/roc_lane_cfd.sv",
    "build/w12/src/rtl/roc_lane_divider.sv",
    "build/w12/src/rtl/roc_lane_fit.sv",
    "build/w12/src/rtl/roc_lane_hits.sv",
    "build/w12/src/rtl/roc_lane.sv",
    "build/w12/src/rtl/roc_readout.sv",
    "build/w12/src/rtl/roc_merge_node.sv",
    "build/w12/src/rtl/roc_merge.sv",
    "build/w12/src/rtl/roc_frame_crc.sv",
    "build/w12/src/rtl/roc_frame_assembler.sv",
    "build/w12/src/rtl/roc_frame_port.sv",
    "build/w12/src/rtl/roc_frame.sv",
    "build/w12/src/rtl/roc_spi.sv",
    "build/w12/src/rtl/roc_regs.sv",
    "build/w12/src/rtl/roc_bist.sv",
    "build/w12/src/rtl/roc_core.sv",
    "build/w12/src/rtl/roc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "adc_a_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_b_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_c_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_d_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roc_tb",
    "files": [
      "build/w12/src/tb/roc_tb.sv"
    ],
    "inc": [
      "build/w12/src/tb"
    ],
    "data": [
      "build/w12/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=bist",
      "+test=resets",
      "+test=spi",
      "+test=phases",
      "+test=stopclk",
      "+test=wrap",
      "+test=disable",
      "+test=cfd",
      "+test=sparse",
      "+test=testmode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/w12/src/model/roc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/roc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
