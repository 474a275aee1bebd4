{
  "top": "fhc_slice",
  "files": [
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_cell.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/sram_256x256.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_1r1w_128x64.sv",
    "build/eco2/src/rtl/clock_reset.sv",
    "build/eco2/src/rtl/cfg_regs.sv",
    "build/eco2/src/rtl/event_counters.sv",
    "build/eco2/src/rtl/lane_capture.sv",
    "build/eco2/src/rtl/lane_fifo.sv",
    "build/eco2/src/rtl/hyperframe_align.sv",
    "build/eco2/src/rtl/axc_demapper.sv",
    "build/eco2/src/rtl/lane_channel.sv",
    "build/eco2/src/rtl/td_scheduler.sv",
    "build/eco2/src/rtl/bfp_compressor.sv",
    "build/eco2/src/rtl/grid_memory.sv",
    "build/eco2/src/rtl/cplane_parser.sv",
    "build/eco2/src/rtl/section_queue.sv",
    "build/eco2/src/rtl/section_tracker.sv",
    "build/eco2/src/rtl/packetizer.sv",
    "build/eco2/src/rtl/egress_fifo.sv",
    "build/eco2/src/rtl/fhc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "fwd_clk",
      "period_ns": 3.255209,
      "target_ns": 3.255209
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhc_slice_tb",
    "files": [
      "build/eco2/src/tb/fhc_model.sv",
      "build/eco2/src/tb/fhc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=fwd_reset",
      "+test=resets_together",
      "+test=reset_phase",
      "+test=cplane_errors",
      "+test=backpressure",
      "+test=fwd_stop",
      "+test=relock",
      "+test=registers,arrival_order",
      "+test=queue_reuse"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/fhc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fhc_slice.func.sdc"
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
