{
  "top": "demod_top",
  "files": [
    "rtl/common/demod_pkg.sv",
    "rtl/top/vector_pkg.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/carrier/counter16.sv",
    "rtl/carrier/pn_generator.sv",
    "rtl/carrier/sample_in.sv",
    "rtl/carrier/finger_engine.sv",
    "rtl/carrier/combiner.sv",
    "rtl/carrier/slot_buffer.sv",
    "rtl/carrier/carrier_regs.sv",
    "rtl/carrier/carrier_demod.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/config_bus.sv",
    "rtl/top/slot_timing.sv",
    "rtl/top/slot_reader.sv",
    "rtl/top/wht_bank.sv",
    "rtl/top/energy_sum.sv",
    "rtl/top/preamble_cover.sv",
    "rtl/top/hyp_scheduler.sv",
    "rtl/top/symbol_writer.sv",
    "rtl/top/elastic_fifo.sv",
    "rtl/top/demod_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_demod",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "clk_fab",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_demod_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_top_tb",
    "files": [
      "tb/demod_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +toggle_after_stall",
      "+test=ahb_reset",
      "+test=irq_reset",
      "+test=ahb_map",
      "+test=demod_reset_short"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "carrier_demod"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod_top/config.mk",
    "sdc": [
      "constraints/demod_top.func.sdc"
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
