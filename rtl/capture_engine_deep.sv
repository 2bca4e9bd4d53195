// Deep-memory capture engine
// The capture engine with twelve 1024x64 SRAMs and a ring of 3,072 lines: rtl/capture_engine.sv read
// once more under this module's name, with 1,024 rows per bank, so that no unit is copied and the
// level's instance names are those of the capture engine.
`define CAPTURE_ENGINE_MODULE capture_engine_deep
`define CAPTURE_ENGINE_ROWS 1024
`include "capture_engine.sv"
