{
  "top": "gtc_lane",
  "files": [
    "rtl/common/gtc_pkg.sv",
    "rtl/common/gtc_clock_gate.sv",
    "rtl/common/gtc_repeater.sv",
    "rtl/common/gtc_reset_sync.sv",
    "rtl/common/gtc_sram.sv",
    "rtl/common/gtc_sync.sv",
    "rtl/lane/gtc_lane.sv",
    "rtl/lane/gtc_lane_blend.sv",
    "rtl/lane/gtc_lane_correlator.sv",
    "rtl/lane/gtc_lane_detect.sv",
    "rtl/lane/gtc_lane_halo.sv",
    "rtl/lane/gtc_lane_packer.sv",
    "rtl/lane/gtc_lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gtc_tb",
    "files": [
      "rtl/top/gtc_alignment_solver.sv",
      "rtl/top/gtc_apb_registers.sv",
      "rtl/top/gtc_defect_merge.sv",
      "rtl/top/gtc_pixel_input.sv",
      "rtl/top/gtc_record_queue.sv",
      "rtl/top/gtc_row_sequencer.sv",
      "rtl/top/gtc_template_fill.sv",
      "rtl/top/gtc_top.sv",
      "rtl/top/gtc_word_sync.sv",
      "rtl/top/gtc_writeback_collector.sv",
      "model/gtc_model_pkg.sv",
      "tb/gtc_tb_pkg.sv",
      "tb/gtc_scene_pkg.sv",
      "tb/gtc_apb_master.sv",
      "tb/gtc_dr_sink.sv",
      "tb/gtc_frame_store.sv",
      "tb/gtc_pixel_source.sv",
      "tb/gtc_protocol_checker.sv",
      "tb/gtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gtc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/gtc_lane/setup.tcl",
    "sdc": [
      "constraints/gtc_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
