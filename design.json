{
  "top": "tdc_evb",
  "files": [
    "rtl/tdc_pkg.sv",
    "rtl/tdc_derand.sv",
    "rtl/tdc_evb.sv",
    "rtl/tdc_hit_writer.sv",
    "rtl/tdc_lane.sv",
    "rtl/tdc_lane_scanner.sv",
    "rtl/tdc_matcher.sv",
    "rtl/tdc_packer.sv",
    "rtl/tdc_pair_engine.sv",
    "rtl/tdc_reg_file.sv",
    "rtl/tdc_reg_port.sv",
    "rtl/tdc_reset_sync.sv",
    "rtl/tdc_sync.sv",
    "rtl/tdc_timebase.sv",
    "rtl/tdc_trigger_fifo.sv",
    "rtl/sky130/tdc_clock_gate.sv",
    "rtl/sky130/tdc_ram_256x32.sv",
    "rtl/sky130/tdc_ram_512x32.sv"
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
      "model/tdc_evb_model.sv",
      "tb/tdc_evb_reg_handshake_check.sv",
      "tb/tdc_evb_tb.sv"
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
  "model": "model/tdc_evb_model.sv",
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
