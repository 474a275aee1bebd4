{
  "top": "fhc_slice",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/clock_reset.sv",
    "rtl/cfg_regs.sv",
    "rtl/event_counters.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/hyperframe_align.sv",
    "rtl/axc_demapper.sv",
    "rtl/lane_channel.sv",
    "rtl/td_scheduler.sv",
    "rtl/bfp_compressor.sv",
    "rtl/grid_memory.sv",
    "rtl/cplane_parser.sv",
    "rtl/section_queue.sv",
    "rtl/section_tracker.sv",
    "rtl/packetizer.sv",
    "rtl/egress_fifo.sv",
    "rtl/fhc_slice.sv"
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
      "tb/fhc_model.sv",
      "tb/fhc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset,strobe_timing",
      "+test=fwd_reset",
      "+test=resets_together",
      "+test=reset_phase",
      "+test=cplane_errors",
      "+test=backpressure",
      "+test=fwd_stop",
      "+test=relock",
      "+test=registers,arrival_order",
      "+test=queue_reuse,arrival_window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/fhc_model.sv",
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
