{
  "top": "gtc_top",
  "files": [
    "build/hold_3.1/src/rtl/common/gtc_pkg.sv",
    "build/hold_3.1/src/rtl/common/gtc_clock_gate.sv",
    "build/hold_3.1/src/rtl/common/gtc_repeater.sv",
    "build/hold_3.1/src/rtl/common/gtc_reset_sync.sv",
    "build/hold_3.1/src/rtl/common/gtc_sram.sv",
    "build/hold_3.1/src/rtl/common/gtc_sync.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_blend.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_correlator.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_detect.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_halo.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_packer.sv",
    "build/hold_3.1/src/rtl/lane/gtc_lane_window.sv",
    "build/hold_3.1/src/rtl/top/gtc_alignment_solver.sv",
    "build/hold_3.1/src/rtl/top/gtc_apb_registers.sv",
    "build/hold_3.1/src/rtl/top/gtc_revision_bit.sv",
    "build/hold_3.1/src/rtl/top/gtc_defect_merge.sv",
    "build/hold_3.1/src/rtl/top/gtc_pixel_input.sv",
    "build/hold_3.1/src/rtl/top/gtc_record_queue.sv",
    "build/hold_3.1/src/rtl/top/gtc_row_sequencer.sv",
    "build/hold_3.1/src/rtl/top/gtc_template_fill.sv",
    "build/hold_3.1/src/rtl/top/gtc_top.sv",
    "build/hold_3.1/src/rtl/top/gtc_word_sync.sv",
    "build/hold_3.1/src/rtl/top/gtc_writeback_collector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gtc_tb",
    "files": [
      "build/hold_3.1/src/model/gtc_model_pkg.sv",
      "build/hold_3.1/src/tb/gtc_tb_pkg.sv",
      "build/hold_3.1/src/tb/gtc_scene_pkg.sv",
      "build/hold_3.1/src/tb/gtc_apb_master.sv",
      "build/hold_3.1/src/tb/gtc_dr_sink.sv",
      "build/hold_3.1/src/tb/gtc_frame_store.sv",
      "build/hold_3.1/src/tb/gtc_pixel_source.sv",
      "build/hold_3.1/src/tb/gtc_protocol_checker.sv",
      "build/hold_3.1/src/tb/gtc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=fsw_hold +seed=3",
      "+test=align +seed=4",
      "+test=window +seed=5",
      "+test=dense +seed=6 +records=140000",
      "+test=flush +seed=7",
      "+test=edges +seed=8",
      "+test=apb +seed=9",
      "+test=reset +seed=10",
      "+test=fsw_last +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hold_3.1/src/model/gtc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "gtc_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/gtc_top/setup.tcl",
    "sdc": [
      "constraints/base_3/gtc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
