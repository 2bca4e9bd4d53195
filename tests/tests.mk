# Gate-level scan and reset checks

SCAN_WORK = $(BUILD)/scan
XCHECK_WORK = $(BUILD)/xcheck

# Broken netlists that the scan checks must refuse, as fault:chain:position
SCAN_FAULTS = cut:2:400 bypass:5:17 invert:7:100

# Flops whose reset is tied off in the netlist that the reset check must refuse
XCHECK_FAULT = command_fifo.write_*

.PHONY: scan-sim scan-sim-final scan-faults xcheck xcheck-faults

need_simulator = $(if $(value simulate_gates),,$(error $@: no simulate_gates recipe is defined in tools/))

# Trace the chains of a netlist and shift through them: $(call scan_shift,netlist,folder)
define scan_shift
@mkdir -p $(2)
python3 tests/scan/trace_chains.py $(1) --report $(2)/chains.txt \
    --lengths $(2)/lengths.f 2>&1 | tee $(2)/trace.log
$(call simulate_gates,$(1) tests/scan/scan_tb.sv,scan_tb,-f $(2)/lengths.f) \
    2>&1 | tee $(2)/shift.log
endef

# Trace the chains and shift through them
scan-sim: $(BUILD)/place.v
	$(need_simulator)
	$(call scan_shift,$(BUILD)/place.v,$(SCAN_WORK))

# Shift through the chains of the finished layout too
# The derivative stitches its chains again by clock leaf at the tree stage, so its placed chains are not
# those it ships with.
scan-sim-final: $(BUILD)/final.v
	$(need_simulator)
	$(call scan_shift,$(BUILD)/final.v,$(SCAN_WORK)_final)

# Break one chain at a time and see both checks fail
# Each broken netlist is shifted with the lengths of the good one, so the simulation judges it alone.
scan-faults: scan-sim
	$(need_simulator)
	@for fault in $(SCAN_FAULTS); do \
	    set -- $${fault//:/ }; \
	    netlist=$(SCAN_WORK)/fault_$$1.v; \
	    python3 tests/scan/break_chain.py $(BUILD)/place.v $$netlist --fault $$1 --chain $$2 --position $$3; \
	    if python3 tests/scan/trace_chains.py $$netlist > $(SCAN_WORK)/fault_$$1_trace.log 2>&1; then \
	        echo "scan-faults: FAIL, tracing passed the $$1 netlist"; exit 1; \
	    fi; \
	    grep FAULT $(SCAN_WORK)/fault_$$1_trace.log; \
	    if $(call simulate_gates,$$netlist tests/scan/scan_tb.sv,scan_tb,-f $(SCAN_WORK)/lengths.f) \
	        > $(SCAN_WORK)/fault_$$1_shift.log 2>&1; then \
	        echo "scan-faults: FAIL, shifting passed the $$1 netlist"; exit 1; \
	    fi; \
	    grep -E 'FAILED|FAIL,' $(SCAN_WORK)/fault_$$1_shift.log; \
	    echo "scan-faults: the $$1 netlist is refused"; \
	done
	@echo "scan-faults: PASS"

# Reset each netlist from X, logging each as name.log: $(call reset_check,name:netlist ...,folder)
define reset_check
@mkdir -p $(2)
@status=0; \
for entry in $(1); do \
    stage=$${entry%%:*}; \
    echo "xcheck: $$stage netlist"; \
    $(call simulate_gates,$${entry#*:} tests/xcheck/xcheck_tb.sv,xcheck_tb) \
        2>&1 | tee $(2)/$$stage.log || status=1; \
done; \
exit $$status
endef

# Reset the synthesized and the placed netlist from X
xcheck: $(BUILD)/synth.v $(BUILD)/place.v
	$(need_simulator)
	$(call reset_check,synth:$(BUILD)/synth.v place:$(BUILD)/place.v,$(XCHECK_WORK))

# Leave some flops without reset and see the reset check fail
xcheck-faults: $(BUILD)/synth.v
	$(need_simulator)
	@mkdir -p $(XCHECK_WORK)
	python3 tests/xcheck/drop_reset.py $(BUILD)/synth.v $(XCHECK_WORK)/fault_reset.v --instances '$(XCHECK_FAULT)'
	@if $(call simulate_gates,$(XCHECK_WORK)/fault_reset.v tests/xcheck/xcheck_tb.sv,xcheck_tb) \
	    > $(XCHECK_WORK)/fault_reset.log 2>&1; then \
	    echo "xcheck-faults: FAIL, the netlist without resets passed"; exit 1; \
	fi
	@grep -m 3 FAULT $(XCHECK_WORK)/fault_reset.log
	@echo "xcheck-faults: PASS"
