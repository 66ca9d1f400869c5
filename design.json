{
  "top": "detmold_tpu",
  "files": [
    "rtl/tpu_pkg.sv",
    "rtl/detmold_tpu.sv",
    "rtl/tpu_ahb_slave.sv",
    "rtl/tpu_alu.sv",
    "rtl/tpu_channel.sv",
    "rtl/tpu_clock_gate.sv",
    "rtl/tpu_clock_mux.sv",
    "rtl/tpu_clock_reset.sv",
    "rtl/tpu_code_store.sv",
    "rtl/tpu_event_unit.sv",
    "rtl/tpu_host_bridge.sv",
    "rtl/tpu_param_ram.sv",
    "rtl/tpu_pipeline.sv",
    "rtl/tpu_reg_banks.sv",
    "rtl/tpu_request_lines.sv",
    "rtl/tpu_reset_sync.sv",
    "rtl/tpu_scheduler.sv",
    "rtl/tpu_sram_256x32.sv",
    "rtl/tpu_sram_512x32.sv",
    "rtl/tpu_sync2.sv",
    "rtl/tpu_time_base.sv",
    "rtl/tpu_time_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.658,
      "target_ns": 12.658
    },
    {
      "port": "hclk",
      "period_ns": 25.316,
      "target_ns": 25.316
    },
    {
      "port": "tb_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpu_tb",
    "files": [
      "model/tpu_model_pkg.sv",
      "tb/tpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=isa",
      "+test=scheduler",
      "+test=host",
      "+test=channel",
      "+test=timebase",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_host_release",
      "+test=reset_tb",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpu_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
