{
  "top": "hcu",
  "files": [
    "rtl/hcu_pkg.sv",
    "rtl/hcu_clock_gate.sv",
    "rtl/hcu_reset_sync.sv",
    "rtl/hcu_sram_bank.sv",
    "rtl/hcu_rmw_pipe.sv",
    "rtl/hcu_bist_march.sv",
    "rtl/hcu_slice_control.sv",
    "rtl/hcu_readout_queue.sv",
    "rtl/hcu_slice_input.sv",
    "rtl/hcu_slice_combine.sv",
    "rtl/hcu_slice_cache.sv",
    "rtl/hcu_slice_front.sv",
    "rtl/hcu_slice.sv",
    "rtl/hcu_lane_intake.sv",
    "rtl/hcu_crossbar.sv",
    "rtl/hcu_readout_merge.sv",
    "rtl/hcu_registers.sv",
    "rtl/hcu_sequencer.sv",
    "rtl/hcu_color_station.sv",
    "rtl/hcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcu_tb",
    "files": [
      "tb/hcu_model.sv",
      "tb/hcu_traffic.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/hcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=collide",
      "+test=collide +seed=2",
      "+test=flush",
      "+test=flush +seed=2",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_slice_ne.u_bank_2",
      "+test=bist_coupling +sram_fault=u_slice_sw.u_bank_1 +sram_fault_kind=coupling",
      "+test=bist_coupling_down +sram_fault=u_slice_nw.u_bank_3 +sram_fault_kind=coupling_down",
      "+test=reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hcu_model.sv",
  "macros": [
    "hcu_slice",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hcu/setup.tcl",
    "sdc": [
      "constraints/hcu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hot_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
