tb/capture_model.sv
tb/capture_engine_tb.sv
