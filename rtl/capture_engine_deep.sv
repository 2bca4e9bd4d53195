// Deep-memory capture engine
// The capture engine with twelve 1024x64 SRAMs and a ring of 3,072 lines. Its parameters, ports and
// body are those of rtl/capture_engine.sv, read again after this module line with 1,024 rows per
// bank, so that no unit is copied and the level's instance names are the capture engine's.
`define CAPTURE_ENGINE_ROWS 1024
module capture_engine_deep
`include "capture_engine.sv"
