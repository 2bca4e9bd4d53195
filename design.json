{
  "top": "capture_engine",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/capture_engine.sv",
    "rtl/clock_gate.sv",
    "rtl/command_decoder.sv",
    "rtl/line_sequence.sv",
    "rtl/memory_test.sv",
    "rtl/pattern_comparator.sv",
    "rtl/range_comparator.sv",
    "rtl/readout_engine.sv",
    "rtl/record_builder.sv",
    "rtl/record_packer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ring_controller.sv",
    "rtl/sample_input.sv",
    "rtl/sram_bank.sv",
    "rtl/stream_fifo.sv",
    "rtl/stripe_select.sv",
    "rtl/trigger_counter.sv",
    "rtl/trigger_output.sv",
    "rtl/trigger_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "capture_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "capture_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": null
}
