{
  "top": "rcfl_top",
  "files": [
    "build/final/rtl/common/rcfl_pkg.sv",
    "build/final/rtl/common/rcfl_clock_gate.sv",
    "build/final/rtl/common/rcfl_ram_256x128.sv",
    "build/final/rtl/common/rcfl_reset_sync.sv",
    "build/final/rtl/common/rcfl_rf_128x64.sv",
    "build/final/rtl/common/rcfl_sync.sv",
    "build/final/rtl/cbank/rcfl_cbank.sv",
    "build/final/rtl/cbank/rcfl_cbank_bank.sv",
    "build/final/rtl/cbank/rcfl_cbank_free_arbiter.sv",
    "build/final/rtl/cbank/rcfl_cbank_free_fifo.sv",
    "build/final/rtl/cbank/rcfl_cbank_queue.sv",
    "build/final/rtl/cbank/rcfl_cbank_update.sv",
    "build/final/rtl/flist/rcfl_flist.sv",
    "build/final/rtl/flist/rcfl_flist_alloc.sv",
    "build/final/rtl/flist/rcfl_flist_epoch.sv",
    "build/final/rtl/flist/rcfl_flist_fence.sv",
    "build/final/rtl/flist/rcfl_flist_stack.sv",
    "build/final/rtl/top/rcfl_alloc_port.sv",
    "build/final/rtl/top/rcfl_counter.sv",
    "build/final/rtl/top/rcfl_deq_order.sv",
    "build/final/rtl/top/rcfl_deq_port.sv",
    "build/final/rtl/top/rcfl_dispatch.sv",
    "build/final/rtl/top/rcfl_event_sum.sv",
    "build/final/rtl/top/rcfl_fifo.sv",
    "build/final/rtl/top/rcfl_merge.sv",
    "build/final/rtl/top/rcfl_middle.sv",
    "build/final/rtl/top/rcfl_pool.sv",
    "build/final/rtl/top/rcfl_reg_core.sv",
    "build/final/rtl/top/rcfl_reg_frontend.sv",
    "build/final/rtl/top/rcfl_reset_ctrl.sv",
    "build/final/rtl/top/rcfl_set_port.sv",
    "build/final/rtl/top/rcfl_top.sv"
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
      "build/final/tb/rcfl_random.sv",
      "build/final/tb/rcfl_ref_model.sv",
      "build/final/tb/rcfl_scoreboard.sv",
      "build/final/tb/rcfl_traffic.sv",
      "build/final/tb/rcfl_requests.sv",
      "build/final/tb/rcfl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credits",
      "+test=same_cycle +then=back_to_back",
      "+test=slow_fast",
      "+test=long_latency +then=dispatch_wait",
      "+test=core_reset",
      "+test=resets +then=errors",
      "+test=registers +then=pool_underflow",
      "+test=one_port +then=pool_stall_denial",
      "+test=pools +then=pool_release",
      "+test=random +seed=1",
      "+test=turn_disable +then=pool_counts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/final/tb/rcfl_ref_model.sv",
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
