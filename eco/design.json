{
  "top": "tdc_evb",
  "files": [
    "build/eco/src/rtl/tdc_pkg.sv",
    "build/eco/src/rtl/tdc_derand.sv",
    "build/eco/src/rtl/tdc_evb.sv",
    "build/eco/src/rtl/tdc_hit_writer.sv",
    "build/eco/src/rtl/tdc_lane.sv",
    "build/eco/src/rtl/tdc_lane_scanner.sv",
    "build/eco/src/rtl/tdc_matcher.sv",
    "build/eco/src/rtl/tdc_packer.sv",
    "build/eco/src/rtl/tdc_pair_engine.sv",
    "build/eco/src/rtl/tdc_reg_file.sv",
    "build/eco/src/rtl/tdc_reg_port.sv",
    "build/eco/src/rtl/tdc_reset_sync.sv",
    "build/eco/src/rtl/tdc_sync.sv",
    "build/eco/src/rtl/tdc_timebase.sv",
    "build/eco/src/rtl/tdc_trigger_fifo.sv",
    "build/eco/src/rtl/sky130/tdc_clock_gate.sv",
    "build/eco/src/rtl/sky130/tdc_ram_256x32.sv",
    "build/eco/src/rtl/sky130/tdc_ram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_reg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdc_evb_tb",
    "files": [
      "build/eco/src/model/tdc_evb_model.sv",
      "build/eco/src/tb/tdc_evb_reg_handshake_check.sv",
      "build/eco/src/tb/tdc_evb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=edges",
      "+test=window",
      "+test=time_reset",
      "+test=backpressure",
      "+test=overflow",
      "+test=reset_both +seed=2",
      "+test=time_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tdc_evb_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdc_evb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
