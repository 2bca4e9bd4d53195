# Reset crossing checks

RESET_CROSSING_DIR = build/reset_crossing
RESET_CROSSING_BENCH = tests/reset_crossing/reset_crossing_tb.sv
RESET_CROSSING_CELLS = tests/reset_crossing/sequential_cells.py
RESET_CROSSING_SEEDS = 16

# Runs as name:netlist:case
RESET_CROSSING_RUNS = base_pattern_write:$(BUILD)/synth.v:pattern_write base_stop:$(BUILD)/synth.v:stop \
                      base_arm:$(BUILD)/synth.v:arm derated_stripe_write:$(ECO_NETLIST):stripe_write
POLARITY_CROSSING_RUNS = polarity:$(POLARITY_NETLIST):polarity

# Bad cases, each a patch on a copy of rtl/ and the run that must fail on it
RESET_CROSSING_BAD_PATCH = tests/cases/reset_crossing_async_stage.patch
RESET_CROSSING_BAD_RUN = async_stage:$(RESET_CROSSING_DIR)/async_stage/synth/synth.v:pattern_write
POLARITY_CROSSING_BAD_PATCH = tests/cases/polarity_load_capture_reset.patch
POLARITY_CROSSING_BAD_RUN = polarity_load:$(RESET_CROSSING_DIR)/polarity_load/synth/synth.v:polarity

.PHONY: reset-crossing polarity-reset-crossing reset-crossing-bad polarity-reset-crossing-bad

need_single_simulator = $(if $(value simulate_gates_single),,$(error $@: no simulate_gates_single recipe is defined in tools/))

# Run the bench for each entry, logging each as name.log: $(call reset_crossing,name:netlist:case ...,folder)
# A run passes only when the simulator ends with exit code 0 and the log holds PASS.
define reset_crossing
mkdir -p $(2); \
status=0; \
for entry in $(1); do \
    IFS=: read -r name netlist bench_case <<< "$$entry"; \
    log=$(2)/$$name.log; \
    echo "reset-crossing: $$name, $$bench_case on $$netlist"; \
    python3 $(RESET_CROSSING_CELLS) $$netlist -o $(2)/$${name}_cells.sv --models $(GATE_MODELS) || exit 1; \
    start=$$SECONDS; \
    if $(call simulate_gates_single,$$netlist $(2)/$${name}_cells.sv $(RESET_CROSSING_BENCH),reset_crossing_tb,+case=$$bench_case +seeds=$(RESET_CROSSING_SEEDS)) \
            2>&1 | tee $$log && grep -qx 'reset-crossing: PASS' $$log; then \
        echo "reset-crossing: $$name passed in $$((SECONDS - start)) s"; \
    else \
        echo "reset-crossing: $$name FAILED in $$((SECONDS - start)) s, see $$log"; status=1; \
    fi; \
done; \
exit $$status
endef

# Cut a command on the base and derated netlists with the host reset
reset-crossing: $(BUILD)/synth.v $(ECO_NETLIST) $(RESET_CROSSING_BENCH) $(RESET_CROSSING_CELLS)
	$(need_single_simulator)
	@$(call reset_crossing,$(RESET_CROSSING_RUNS),$(RESET_CROSSING_DIR))
	@echo "reset-crossing: PASS"

# Cut a write of the trigger polarity with the capture reset
polarity-reset-crossing: $(POLARITY_NETLIST) $(RESET_CROSSING_BENCH) $(RESET_CROSSING_CELLS)
	$(need_single_simulator)
	@$(call reset_crossing,$(POLARITY_CROSSING_RUNS),$(RESET_CROSSING_DIR))
	@echo "polarity-reset-crossing: PASS"

# Copy rtl/, apply patches in order and synthesize the copy: $(call synthesize_case,folder,patches)
# The synthesis recipe reads rtl/ and constraints/ below CURDIR, so the rules that call this point
# CURDIR at a folder of links that puts the patched copy in place of rtl/.
define synthesize_case
@rm -rf $(1) && mkdir -p $(1)/project $(BUILD)/logs
cp -r rtl $(1)/rtl
@for patch in $(2); do \
    patch -s -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || \
        { echo "$@: FAIL, $$patch does not apply to rtl/"; exit 1; }; \
done
ln -sfn $(abspath $(1)/rtl) $(1)/project/rtl
ln -sfn $(abspath constraints) $(1)/project/constraints
$(run_synthesis)
endef

# Run one bad case, which must fail with faults found in its seeds: $(call refuse_case,name:netlist:case,folder)
define refuse_case
@if ( $(call reset_crossing,$(1),$(2)) ) > $(2)/refused.log 2>&1; then \
    cat $(2)/refused.log; echo "$@: FAIL, the bad case passed"; exit 1; \
fi
@cat $(2)/refused.log
@grep -Eq '^reset-crossing: [a-z_]+, [1-9][0-9]* of [0-9]+ seeds failed' $(2)/refused.log || \
    { echo "$@: FAIL, the bad case stopped before its seeds ran"; exit 1; }
endef

# Clear the staged configuration bus asynchronously again, as before the mend
$(RESET_CROSSING_DIR)/async_stage/synth/synth.v: override BUILD = $(RESET_CROSSING_DIR)/async_stage/synth
$(RESET_CROSSING_DIR)/async_stage/synth/synth.v: CURDIR := $(abspath $(RESET_CROSSING_DIR)/async_stage/project)
$(RESET_CROSSING_DIR)/async_stage/synth/synth.v: $(RTL) $(RESET_CROSSING_BAD_PATCH) $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize_case,$(RESET_CROSSING_DIR)/async_stage,$(RESET_CROSSING_BAD_PATCH))

reset-crossing-bad: $(RESET_CROSSING_DIR)/async_stage/synth/synth.v $(RESET_CROSSING_BENCH) $(RESET_CROSSING_CELLS)
	$(need_single_simulator)
	$(call refuse_case,$(RESET_CROSSING_BAD_RUN),$(RESET_CROSSING_DIR)/async_stage)
	@echo "reset-crossing-bad: PASS, the check refuses the asynchronous clear of the staged bus"

# Load the trigger polarity from registers on the capture reset again, in the polarity revision
$(RESET_CROSSING_DIR)/polarity_load/synth/synth.v: override BUILD = $(RESET_CROSSING_DIR)/polarity_load/synth
$(RESET_CROSSING_DIR)/polarity_load/synth/synth.v: CURDIR := $(abspath $(RESET_CROSSING_DIR)/polarity_load/project)
$(RESET_CROSSING_DIR)/polarity_load/synth/synth.v: $(RTL) eco/polarity/rtl.patch $(POLARITY_CROSSING_BAD_PATCH) \
        $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize_case,$(RESET_CROSSING_DIR)/polarity_load,eco/polarity/rtl.patch $(POLARITY_CROSSING_BAD_PATCH))

polarity-reset-crossing-bad: $(RESET_CROSSING_DIR)/polarity_load/synth/synth.v $(RESET_CROSSING_BENCH) $(RESET_CROSSING_CELLS)
	$(need_single_simulator)
	$(call refuse_case,$(POLARITY_CROSSING_BAD_RUN),$(RESET_CROSSING_DIR)/polarity_load)
	@echo "polarity-reset-crossing-bad: PASS, the check refuses the polarity load on the capture reset"
