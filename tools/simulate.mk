# Gate-level simulation

SIM ?= poppy

# Cell and SRAM models
# The SRAM model is read in its functional form, because its timed form waits for delays that
# the netlists do not carry. Timing paths and checks are off, so every cell switches at once.
# A level may name its own SRAM model in SRAM_MODEL_FILE.
SRAM_MODEL_FILE ?= $(KIT)/sg13g2_sram/verilog/$(SRAM_MACRO).v
GATE_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_MODEL_FILE)

# Run a testbench on a netlist from an all-X start: $(call simulate_gates,sources,top,options)
# SIM_DEFINES names the level's defines, such as the one that makes a bench test the derivative.
simulate_gates = $(SIM) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) $(GATE_MODELS) $(1) --top $(2) $(3)

# Run a testbench on the RTL with the same models: $(call simulate_rtl,sources,top,options)
simulate_rtl = $(SIM) sim -nospecify -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) $(GATE_MODELS) $(1) --top $(2) $(3)

# Run a testbench on a netlist on one thread: $(call simulate_gates_single,sources,top,options)
# The simulator builds its model beside the run, so one run still takes up to two cores.
simulate_gates_single = $(call simulate_gates,$(1),$(2),--threads 1 --build-threads 1 $(3))

# Run a testbench on the RTL on one thread: $(call simulate_rtl_single,sources,top,options)
simulate_rtl_single = $(call simulate_rtl,$(1),$(2),--threads 1 --build-threads 1 $(3))
