{
  "top": "carrier_demod",
  "files": [
    "rtl/common/demod_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sram_512x64.sv",
    "rtl/carrier/counter16.sv",
    "rtl/carrier/pn_generator.sv",
    "rtl/carrier/sample_in.sv",
    "rtl/carrier/finger_engine.sv",
    "rtl/carrier/combiner.sv",
    "rtl/carrier/slot_buffer.sv",
    "rtl/carrier/carrier_regs.sv",
    "rtl/carrier/carrier_demod.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_demod", "period_ns": 8.477, "target_ns": 8.477}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "carrier_demod_tb",
    "files": ["tb/carrier_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases/carrier"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+case=basic", "+case=limits", "+case=strobes", "+case=release", "+case=late",
                 "+case=pn_period", "+case=enable", "+test=overrun,short_pn,long_burst", "+test=reset",
                 "+case=basic +interval=48 +workload", "+case=chan", "+case=shifts"]
  },
  "spec": "doc/spec.rst",
  "model": "model/carrier.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/carrier_demod/config.mk", "sdc": ["constraints/carrier_demod.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
