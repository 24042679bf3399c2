{
  "top": "impairment_slice",
  "files": [
    "rtl/event_counter.v",
    "rtl/impairment_slice.v",
    "rtl/slice_buffer.v",
    "rtl/slice_control.v",
    "rtl/slice_control_queue.v",
    "rtl/slice_control_state.v",
    "rtl/slice_decision_draw.v",
    "rtl/slice_decision_issue.v",
    "rtl/slice_discard.v",
    "rtl/slice_egress.v",
    "rtl/slice_free_list.v",
    "rtl/slice_grant_fifo.v",
    "rtl/slice_ingress_fifo.v",
    "rtl/slice_links.v",
    "rtl/slice_reader.v",
    "rtl/slice_regs.v",
    "rtl/slice_rng.v",
    "rtl/slice_writer.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "impairment_engine_tb",
    "files": [
      "rtl/clock_gate.v",
      "rtl/impairment_engine.v",
      "rtl/release_scheduler.v",
      "rtl/reset_sync.v",
      "rtl/sched_input_fifo.v",
      "rtl/sched_search.v",
      "rtl/sram_256x64.v",
      "rtl/top_config_master.v",
      "rtl/top_config_slave.v",
      "rtl/top_egress_fifo.v",
      "rtl/top_egress_port.v",
      "rtl/top_reset_tree.v",
      "rtl/top_station.v",
      "rtl/top_timebase.v",
      "model/nie_reference_pkg.sv",
      "tb/nie_bench_pkg.sv",
      "tb/impairment_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=fates",
      "+test=backpressure,held_write",
      "+test=zero_profile",
      "+test=far",
      "+test=core_reset,core_reset_ready",
      "+test=cfg_reset,cfg_reset_valids",
      "+test=config",
      "+test=limits,dropped",
      "+test=slot_lists",
      "+test=wrap",
      "+test=far_held"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/nie_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/impairment_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
