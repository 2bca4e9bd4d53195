{
  "top": "capture_engine",
  "files": [
    "rtl/bit_synchronizer.sv",
    "rtl/capture_engine.sv",
    "rtl/clock_gate.sv",
    "rtl/command_decoder.sv",
    "rtl/config_stage.sv",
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
  "bench": {
    "top": "capture_engine_tb",
    "files": [
      "tb/capture_model.sv",
      "tb/capture_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sequencer",
      "+test=gaps",
      "+test=ring",
      "+test=depth",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ending",
      "+test=cutoff"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/capture_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
