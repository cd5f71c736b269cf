{
  "top": "trm",
  "files": [
    "rtl/trm_pkg.sv",
    "rtl/trm.sv",
    "rtl/trm_clock_gate.sv",
    "rtl/trm_epoch.sv",
    "rtl/trm_heat.sv",
    "rtl/trm_host.sv",
    "rtl/trm_mem.sv",
    "rtl/trm_migrate.sv",
    "rtl/trm_redirect.sv",
    "rtl/trm_regfile_heat.sv",
    "rtl/trm_regs.sv",
    "rtl/trm_regs_fifo.sv",
    "rtl/trm_remap.sv",
    "rtl/trm_replay.sv",
    "rtl/trm_reset_sync.sv",
    "rtl/trm_sram_buffer.sv",
    "rtl/trm_sram_entry.sv",
    "rtl/trm_sram_tag.sv",
    "rtl/trm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trm_tb",
    "files": [
      "tb/models/fakeram7_256x34.v",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/trm_codec.sv",
      "tb/trm_ref_model.sv",
      "tb/trm_tb.sv",
      "tb/trm_tb_compressor.sv",
      "tb/trm_tb_host.sv",
      "tb/trm_tb_memory.sv",
      "tb/trm_tb_register_port.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=miss_full",
      "+test=migrate_quiet",
      "+test=migrate_loaded",
      "+test=merge_cancel",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regs",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/trm_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trm_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
