{
  "top": "rcfl_top",
  "files": [
    "rtl/common/rcfl_pkg.sv",
    "rtl/common/rcfl_clock_gate.sv",
    "rtl/common/rcfl_ram_256x128.sv",
    "rtl/common/rcfl_reset_sync.sv",
    "rtl/common/rcfl_rf_128x64.sv",
    "rtl/common/rcfl_sync.sv",
    "rtl/cbank/rcfl_cbank.sv",
    "rtl/cbank/rcfl_cbank_bank.sv",
    "rtl/cbank/rcfl_cbank_free_arbiter.sv",
    "rtl/cbank/rcfl_cbank_free_fifo.sv",
    "rtl/cbank/rcfl_cbank_queue.sv",
    "rtl/cbank/rcfl_cbank_update.sv",
    "rtl/flist/rcfl_flist.sv",
    "rtl/flist/rcfl_flist_alloc.sv",
    "rtl/flist/rcfl_flist_epoch.sv",
    "rtl/flist/rcfl_flist_fence.sv",
    "rtl/flist/rcfl_flist_stack.sv",
    "rtl/top/rcfl_alloc_port.sv",
    "rtl/top/rcfl_counter.sv",
    "rtl/top/rcfl_deq_order.sv",
    "rtl/top/rcfl_deq_port.sv",
    "rtl/top/rcfl_dispatch.sv",
    "rtl/top/rcfl_event_sum.sv",
    "rtl/top/rcfl_fifo.sv",
    "rtl/top/rcfl_merge.sv",
    "rtl/top/rcfl_middle.sv",
    "rtl/top/rcfl_reg_core.sv",
    "rtl/top/rcfl_reg_frontend.sv",
    "rtl/top/rcfl_reset_ctrl.sv",
    "rtl/top/rcfl_set_port.sv",
    "rtl/top/rcfl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "rcfl_tb",
    "files": [
      "tb/rcfl_random.sv",
      "tb/rcfl_ref_model.sv",
      "tb/rcfl_scoreboard.sv",
      "tb/rcfl_traffic.sv",
      "tb/rcfl_requests.sv",
      "tb/rcfl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credits",
      "+test=same_cycle",
      "+test=back_to_back",
      "+test=slow_fast",
      "+test=long_latency +then=dispatch_wait",
      "+test=core_reset",
      "+test=resets +then=errors",
      "+test=registers",
      "+test=one_port",
      "+test=random +seed=1",
      "+test=turn_disable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rcfl_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "rcfl_cbank",
    "rcfl_flist"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcfl_top.mk",
    "sdc": [
      "constraints/rcfl_top.func.sdc"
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
