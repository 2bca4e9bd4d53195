`verilator_config
// The polarity bit's enable takes the capture reset as data, to keep the bit through a capture
// reset alone. The reset is released synchronously, and its asynchronous assertion drops the write
// strobe of the decoder at the same time, so the bit sees no new hazard from it.
lint_off -rule SYNCASYNCNET -file "*capture_engine.sv" -match "*capture_reset_n*"
