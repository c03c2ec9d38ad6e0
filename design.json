{
  "top": "roc_chip",
  "files": [
    "rtl/roc_pkg.sv",
    "rtl/roc_sync.sv",
    "rtl/roc_reset_sync.sv",
    "rtl/roc_clock_gate.sv",
    "rtl/roc_clock_mux.sv",
    "rtl/roc_pad_in.sv",
    "rtl/roc_pad_out.sv",
    "rtl/roc_pad_supply.sv",
    "rtl/roc_sram.sv",
    "rtl/roc_clkrst.sv",
    "rtl/roc_rx.sv",
    "rtl/roc_lane_front.sv",
    "rtl/roc_lane_store.sv",
    "rtl/roc_lane_cfd.sv",
    "rtl/roc_lane_divider.sv",
    "rtl/roc_lane_fit.sv",
    "rtl/roc_lane_hits.sv",
    "rtl/roc_lane.sv",
    "rtl/roc_readout.sv",
    "rtl/roc_merge_node.sv",
    "rtl/roc_merge.sv",
    "rtl/roc_frame_crc.sv",
    "rtl/roc_frame_assembler.sv",
    "rtl/roc_frame_port.sv",
    "rtl/roc_frame.sv",
    "rtl/roc_spi.sv",
    "rtl/roc_regs.sv",
    "rtl/roc_bist.sv",
    "rtl/roc_core.sv",
    "rtl/roc_chip.sv"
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
      "tb/roc_tb.sv"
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
  "model": "model/roc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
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