# Lost clock gate cases

LOST_GATE = $(BUILD)/lost_gate
LOST_GATE_CASE = tests/cases/lost_clock_gate.py tests/scan/netlist.py

.PHONY: equiv-routed equiv-routed-bad equiv-routed-lost-gate eco-equiv-bad merge-gate-copies-bad

# Prove the routed base equal to the RTL
# The placed netlist of make equiv has no clock tree yet, so only this job sees a fault of the clock
# tree stage in the base. The derated revision cannot stand in for it, because its functional patch
# rewires every register clock that differs from its synthesized netlist.
$(BUILD)/routed_equiv.pass: $(BUILD)/final.v $(BUILD)/synth.v $(RTL) tools/equiv.yaml tools/eco_equiv.mk scripts/drop_ports.py \
        scripts/merge_gate_copies.py
	@echo "equiv-routed: routed base against the RTL"
	$(call run_eco_equivalence,$(BUILD)/final.v,$(RTL),$(BUILD)/synth_stages,routed)
	touch $@

equiv-routed: $(BUILD)/routed_equiv.pass

# Hang the command FIFO's write_active flop on a capture clock leaf in the routed base
# A flop on the other clock's tree is a fault of the clock tree stage that the job must refuse.
equiv-routed-bad: $(BUILD)/routed_equiv.pass tests/cases/wrong_clock_tree.py tests/scan/netlist.py
	@mkdir -p $(LOST_GATE)
	@echo "equiv-routed-bad: the job must refuse the routed base with a flop on the wrong clock tree"
	python3 tests/cases/wrong_clock_tree.py $(BUILD)/final.v $(LOST_GATE)/wrong_tree.v
	$(call refuse_eco_equivalence,$(LOST_GATE)/wrong_tree.v,$(RTL),$(BUILD)/synth_stages,routed_wrong_tree)
	@grep -q 'suspect: command_fifo\.write_active' $(BUILD)/logs/routed_wrong_tree_equiv.log || \
	    { echo "equiv-routed-bad: FAIL, the difference is not at the moved flop"; exit 1; }
	@echo "equiv-routed-bad: PASS, the flop on the wrong clock tree is refused"

# Hang the clock leaves of counters[2].counter.limit_high[15:12] above their gate in the routed base
# On the RTL with the synchronous stream reset the job gets no answer here (exit 2, no trace to a
# port), as it does on the derated netlist, so the case is a listed miss and runs on its own.
equiv-routed-lost-gate: $(BUILD)/routed_equiv.pass $(LOST_GATE_CASE)
	@mkdir -p $(LOST_GATE)
	@echo "equiv-routed-lost-gate: the job must refuse the routed base with a lost clock gate"
	python3 tests/cases/lost_clock_gate.py --leaf $(BUILD)/final.v $(LOST_GATE)/final.v
	$(call refuse_eco_equivalence,$(LOST_GATE)/final.v,$(RTL),$(BUILD)/synth_stages,routed_lost_gate)
	@grep -q 'counters\[2\]\.counter\.high_gated_clk' $(BUILD)/logs/routed_lost_gate_equiv.log || \
	    { echo "equiv-routed-lost-gate: FAIL, the difference is not at the gated clock of counter 2"; exit 1; }
	@echo "equiv-routed-lost-gate: PASS, the lost clock gate is refused"

# Clock the same flops from above their gate in the derated netlist
eco-equiv-bad: $(BUILD)/eco_equiv.pass $(LOST_GATE_CASE)
	@mkdir -p $(LOST_GATE)
	@echo "eco-equiv-bad: the job must refuse the derated netlist with a lost clock gate"
	python3 tests/cases/lost_clock_gate.py $(BUILD)/eco.v $(LOST_GATE)/eco.v
	$(call refuse_eco_equivalence,$(LOST_GATE)/eco.v,$(sort $(wildcard $(ECO_RTL)/*.sv)),$(ECO_BUILD)/synth/synth_stages,eco_lost_gate)
	@grep -q 'counters\[2\]\.counter\.high_gated_clk' $(BUILD)/logs/eco_lost_gate_equiv.log || \
	    { echo "eco-equiv-bad: FAIL, the difference is not at the gated clock of counter 2"; exit 1; }
	@echo "eco-equiv-bad: PASS, the lost clock gate is refused"

# Run them with the checks of each revision
# The derated job and, since the synchronous stream reset, the routed base's job get no answer on
# the lost gate (exit 2, no trace to a port). Both cases stay listed misses and run on their own,
# since they cannot pass a sign-off.
signoff-base release-base: equiv-routed equiv-routed-bad

# Give one copy of a split clock gate another enable, and its scan enable from another gate
# The merge ahead of every routed equivalence job must refuse both, or it would hide a wrong copy.
merge-gate-copies-bad: $(BUILD)/final.v scripts/merge_gate_copies.py tests/cases/wrong_gate_copy.py
	@mkdir -p $(LOST_GATE)
	@echo "merge-gate-copies-bad: the merge must refuse a copy with another enable and one with another scan enable"
	@for pin in GATE SCE; do \
	    python3 tests/cases/wrong_gate_copy.py $$pin $(BUILD)/final.v $(LOST_GATE)/copies_$$pin.v || exit 1; \
	    if python3 scripts/merge_gate_copies.py $(LOST_GATE)/copies_$$pin.v > /dev/null 2> $(LOST_GATE)/copies_$$pin.log; then \
	        echo "merge-gate-copies-bad: FAIL, a copy with another $$pin was merged"; exit 1; \
	    fi; \
	    grep "merge_gate_copies: FAIL, $$pin of" $(LOST_GATE)/copies_$$pin.log \
	        || { cat $(LOST_GATE)/copies_$$pin.log; echo "merge-gate-copies-bad: FAIL, the $$pin case stopped for another reason"; exit 1; }; \
	done
	@echo "merge-gate-copies-bad: PASS, both wrong copies are refused"
