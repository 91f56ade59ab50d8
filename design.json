{
  "top": "cedrela_fg",
  "files": [
    "rtl/fg_reset_sync.sv",
    "rtl/fg_bit_sync.sv",
    "rtl/fg_clock_gate.sv",
    "rtl/fg_sram_256x128.sv",
    "rtl/fg_sram_256x64.sv",
    "rtl/fg_way.sv",
    "rtl/fg_table.sv",
    "rtl/fg_ingress.sv",
    "rtl/fg_walker.sv",
    "rtl/fg_hash.sv",
    "rtl/fg_rules.sv",
    "rtl/fg_desc.sv",
    "rtl/fg_apb.sv",
    "rtl/fg_regs.sv",
    "rtl/fg_mbist.sv",
    "rtl/cedrela_fg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cedrela_fg_tb",
    "files": [
      "tb/fg_sram_pkg.sv",
      "tb/fg_packet_pkg.sv",
      "tb/fg_model_pkg.sv",
      "tb/fg_bench_if.sv",
      "tb/fg_bench_pkg.sv",
      "tb/cedrela_fg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=table",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spacing",
      "+test=size",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mbist +sram_fault=g_way[2].u_way.u_state +sram_fault_bit=37 +sram_fault_flag=8",
      "+test=xprop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/fg_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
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
