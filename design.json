{
  "top": "carthage_dil",
  "files": [
    "rtl/dil_pkg.sv",
    "rtl/answer_queue.sv",
    "rtl/back_frame_size.sv",
    "rtl/carthage_dil.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_parser.sv",
    "rtl/context_table.sv",
    "rtl/deint_writer.sv",
    "rtl/demapper.sv",
    "rtl/demapper_merge.sv",
    "rtl/demapper_metrics.sv",
    "rtl/demapper_network.sv",
    "rtl/east_port.sv",
    "rtl/frame_scheduler.sv",
    "rtl/gold_descrambler.sv",
    "rtl/memory_interface.sv",
    "rtl/modcod_table.sv",
    "rtl/read_packer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x64.sv",
    "rtl/status_counters.sv",
    "rtl/stripper.sv",
    "rtl/west_receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 11.428, "target_ns": 11.428}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_div2_n", "active": "low", "sync": false},
    {"port": "rst_div4_n", "active": "low", "sync": false}
  ],
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "spec": "doc/interface.rst",
  "model": "model/carthage_model.py",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "bench": {
    "top": "carthage_dil_tb",
    "files": ["tb/carthage_dil_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=short_frames", "+test=long_frames", "+test=pilots_spread", "+test=overlap", "+test=descriptor", "+test=config", "+test=reset_core", "+test=reset_div2", "+test=reset_div4", "+test=strobe", "+test=scan_clock"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
