{
  "top": "impairment_engine",
  "files": [
    "build/eco_src/rtl/clock_gate.v",
    "build/eco_src/rtl/event_counter.v",
    "build/eco_src/rtl/impairment_engine.v",
    "build/eco_src/rtl/impairment_slice.v",
    "build/eco_src/rtl/release_scheduler.v",
    "build/eco_src/rtl/reset_sync.v",
    "build/eco_src/rtl/sched_input_fifo.v",
    "build/eco_src/rtl/sched_search.v",
    "build/eco_src/rtl/slice_buffer.v",
    "build/eco_src/rtl/slice_control.v",
    "build/eco_src/rtl/slice_control_queue.v",
    "build/eco_src/rtl/slice_control_state.v",
    "build/eco_src/rtl/slice_decision_draw.v",
    "build/eco_src/rtl/slice_decision_issue.v",
    "build/eco_src/rtl/slice_discard.v",
    "build/eco_src/rtl/slice_egress.v",
    "build/eco_src/rtl/slice_free_list.v",
    "build/eco_src/rtl/slice_grant_fifo.v",
    "build/eco_src/rtl/slice_ingress_fifo.v",
    "build/eco_src/rtl/slice_links.v",
    "build/eco_src/rtl/slice_reader.v",
    "build/eco_src/rtl/slice_regs.v",
    "build/eco_src/rtl/slice_rng.v",
    "build/eco_src/rtl/slice_writer.v",
    "build/eco_src/rtl/sram_256x128.v",
    "build/eco_src/rtl/sram_256x32.v",
    "build/eco_src/rtl/sram_256x64.v",
    "build/eco_src/rtl/top_config_master.v",
    "build/eco_src/rtl/top_config_slave.v",
    "build/eco_src/rtl/top_egress_fifo.v",
    "build/eco_src/rtl/top_egress_port.v",
    "build/eco_src/rtl/top_reset_tree.v",
    "build/eco_src/rtl/top_station.v",
    "build/eco_src/rtl/top_timebase.v"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impairment_engine_tb",
    "files": [
      "build/eco_src/model/nie_reference_pkg.sv",
      "build/eco_src/tb/nie_bench_pkg.sv",
      "build/eco_src/tb/impairment_engine_tb.sv"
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
    ]
  },
  "spec": "build/eco_src/doc/specification.rst",
  "model": "build/eco_src/model/nie_reference_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "impairment_slice",
    "release_scheduler"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/impairment_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "build/eco_src/doc/specification.rst",
      "build/eco_src/doc/interface.rst",
      "build/eco_src/doc/eco.rst"
    ]
  }
}
