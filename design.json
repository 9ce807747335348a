{
  "top": "dory_ecmp",
  "files": [
    "rtl/ecmp_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/dory_admission.sv",
    "rtl/dory_ahb_slave.sv",
    "rtl/dory_bank_queue.sv",
    "rtl/dory_bank_stage.sv",
    "rtl/dory_bridge.sv",
    "rtl/dory_core_regs.sv",
    "rtl/dory_crc32.sv",
    "rtl/dory_down_list.sv",
    "rtl/dory_ecmp.sv",
    "rtl/dory_gap_table.sv",
    "rtl/dory_ingress.sv",
    "rtl/dory_read_port.sv",
    "rtl/dory_rebalancer.sv",
    "rtl/dory_reorder.sv",
    "rtl/dory_reset_dist.sv",
    "rtl/dory_return_stage.sv",
    "rtl/dory_table_arbiter.sv",
    "rtl/dory_time_base.sv",
    "rtl/ecmp_bank.sv",
    "rtl/ecmp_bank_bucket_store.sv",
    "rtl/ecmp_bank_check.sv",
    "rtl/ecmp_bank_control.sv",
    "rtl/ecmp_bank_decide.sv",
    "rtl/ecmp_bank_down_list.sv",
    "rtl/ecmp_bank_down_match.sv",
    "rtl/ecmp_bank_flow_store.sv",
    "rtl/ecmp_bank_input.sv",
    "rtl/ecmp_bank_issue.sv",
    "rtl/ecmp_bank_output.sv",
    "rtl/ecmp_bank_register.sv",
    "rtl/ecmp_bank_way_check.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dory_ecmp_tb",
    "files": [
      "model/ecmp_model.sv",
      "tb/dory_ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=contention,one_bank +seed=2",
      "+test=latency +seed=3",
      "+test=same_set,bank0_load +seed=4",
      "+test=down_moves +seed=5",
      "+test=rebalance +seed=6",
      "+test=resets_core +seed=7",
      "+test=resets_fabric,fabric_reset_cut +seed=8",
      "+test=resets_both +seed=9",
      "+test=ahb_regs +seed=10",
      "+test=down_copies +seed=11",
      "+test=victims,ring_order +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecmp_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "ecmp_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dory_ecmp/config.mk",
    "sdc": [
      "constraints/dory_ecmp/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
