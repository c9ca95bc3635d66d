{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_arbiter.v",
    "rtl/lpm_clock_gate.v",
    "rtl/lpm_bank_queue.v",
    "rtl/lpm_entry_check.v",
    "rtl/lpm_ram_256x128.v",
    "rtl/lpm_bank.v",
    "rtl/lpm_context.v",
    "rtl/lpm_hash.v",
    "rtl/lpm_mask.v",
    "rtl/lpm_probe_queue.v",
    "rtl/lpm_ready_picker.v",
    "rtl/lpm_step.v",
    "rtl/lpm_context_group.v",
    "rtl/lpm_ingress.v",
    "rtl/lpm_lane.v",
    "rtl/lpm_round_robin.v",
    "rtl/lpm_drain.v",
    "rtl/lpm_nexthop.v",
    "rtl/lpm_sync.v",
    "rtl/lpm_regs_core.v",
    "rtl/lpm_regs_host.v",
    "rtl/lpm_reset_sync.v",
    "rtl/lpm_result_queue.v",
    "rtl/lpm_search.v",
    "rtl/lpm_tile_config.v",
    "rtl/lpm_tile.v",
    "rtl/lpm_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "lpm_tb",
    "files": [
      "tb/lpm_tb_pkg.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +reg_period_ns=1.3",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=bank_conflict",
      "+test=nexthop",
      "+test=parity",
      "+test=edges",
      "+test=registers",
      "+test=reset_phase",
      "+test=drain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "lpm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable High Speed IP Routing Lookups"
    ]
  }
}
