{
  "top": "estevan_wce",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/ingress_port.sv",
    "rtl/write_pipeline.sv",
    "rtl/config_regs.sv",
    "rtl/line_table.sv",
    "rtl/order_control.sv",
    "rtl/slot_pool.sv",
    "rtl/write_path.sv",
    "rtl/line_buffer.sv",
    "rtl/closed_lists.sv",
    "rtl/drain_scheduler.sv",
    "rtl/egress_fifo.sv",
    "rtl/egress_port.sv",
    "rtl/rx_pass.sv",
    "rtl/estevan_wce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "estevan_wce_tb",
    "files": [
      "model/wce_model.sv",
      "tb/estevan_wce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2 +shared",
      "+test=sameline +seed=3",
      "+test=ordering +seed=4",
      "+test=packing +seed=5",
      "+test=credits +seed=6",
      "+test=config +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_pcie +seed=33",
      "+test=review +seed=10",
      "+test=workload +seed=11",
      "+test=linklimited +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/wce_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
