{
  "top": "gtc_lane",
  "files": [
    "build/variance_floor/src/rtl/common/gtc_pkg.sv",
    "build/variance_floor/src/rtl/common/gtc_clock_gate.sv",
    "build/variance_floor/src/rtl/common/gtc_repeater.sv",
    "build/variance_floor/src/rtl/common/gtc_reset_sync.sv",
    "build/variance_floor/src/rtl/common/gtc_sram.sv",
    "build/variance_floor/src/rtl/common/gtc_sync.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_blend.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_correlator.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_detect.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_halo.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_packer.sv",
    "build/variance_floor/src/rtl/lane/gtc_lane_window.sv"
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
      "build/variance_floor/src/rtl/top/gtc_alignment_solver.sv",
      "build/variance_floor/src/rtl/top/gtc_apb_registers.sv",
      "build/variance_floor/src/rtl/top/gtc_defect_merge.sv",
      "build/variance_floor/src/rtl/top/gtc_pixel_input.sv",
      "build/variance_floor/src/rtl/top/gtc_record_queue.sv",
      "build/variance_floor/src/rtl/top/gtc_row_sequencer.sv",
      "build/variance_floor/src/rtl/top/gtc_template_fill.sv",
      "build/variance_floor/src/rtl/top/gtc_top.sv",
      "build/variance_floor/src/rtl/top/gtc_word_sync.sv",
      "build/variance_floor/src/rtl/top/gtc_writeback_collector.sv",
      "build/variance_floor/src/model/gtc_model_pkg.sv",
      "build/variance_floor/src/tb/gtc_tb_pkg.sv",
      "build/variance_floor/src/tb/gtc_scene_pkg.sv",
      "build/variance_floor/src/tb/gtc_apb_master.sv",
      "build/variance_floor/src/tb/gtc_dr_sink.sv",
      "build/variance_floor/src/tb/gtc_frame_store.sv",
      "build/variance_floor/src/tb/gtc_pixel_source.sv",
      "build/variance_floor/src/tb/gtc_protocol_checker.sv",
      "build/variance_floor/src/tb/gtc_tb.sv"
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
  "model": "build/variance_floor/src/model/gtc_model_pkg.sv",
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
