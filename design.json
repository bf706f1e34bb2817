{
  "top": "seremban_bds",
  "files": [
    "rtl/bds_clock_gate.sv",
    "rtl/bds_sync.sv",
    "rtl/bds_reset_sync.sv",
    "rtl/bds_sram.sv",
    "rtl/bds_cce_store.sv",
    "rtl/bds_gold.sv",
    "rtl/bds_reg_order.sv",
    "rtl/bds_lane.sv",
    "rtl/bds_assembler.sv",
    "rtl/bds_reg_port.sv",
    "rtl/bds_regs.sv",
    "rtl/bds_dm_input.sv",
    "rtl/bds_quality_table.sv",
    "rtl/bds_enumerator.sv",
    "rtl/bds_selector.sv",
    "rtl/bds_dispatch.sv",
    "rtl/seremban_bds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0172,
      "target_ns": 1.0172
    },
    {
      "port": "reg_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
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
    "top": "seremban_bds_tb",
    "files": [
      "tb/seremban_bds_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=reg_order",
      "+test=headers",
      "+test=limits",
      "+test=stale",
      "+test=resets",
      "+test=slow_host",
      "+test=abort",
      "+test=workload",
      "+test=ranking",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=read_cycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bds_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/seremban_bds_func.sdc"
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
