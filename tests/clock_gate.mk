# Clock gate checks

CLOCK_GATE_CHECKS = tb/clock_gate_checks.sv
CLOCK_GATE_BENCH = tb/capture_model.sv tb/capture_engine_tb.sv $(CLOCK_GATE_CHECKS)
CLOCK_GATE_ORDER_BENCH = tb/capture_model.sv tb/command_order_tb.sv $(CLOCK_GATE_CHECKS)

# The level's runs, periods and SRAM model (make clock-gate-checks LEVEL=capture_engine_deep)
ifeq ($(LEVEL),capture_engine_deep)
CLOCK_GATE_DIR ?= build/clock_gate_deep
CLOCK_GATE_DESIGN = design_deep.json
CLOCK_GATE_EXTRA ?= signoff/capture_engine_deep.toml
CLOCK_GATE_PERIODS = 8.695
else
CLOCK_GATE_DIR ?= build/clock_gate
CLOCK_GATE_DESIGN = design.json
CLOCK_GATE_EXTRA ?= signoff/revision_base.toml
CLOCK_GATE_PERIODS = 8.695 6.666
endif

# Broken copies as patch:run:group, where the run of the bench must stop on the group's check
# The bench alone passes the registers run of packer_overlap, and every run of sram_open, whose gate is
# held open, which changes no output.
CLOCK_GATE_CASES = sram_unloaded:workload:read_gate \
                   sram_open:workload:read_gate \
                   fifo_decode:workload:g_word \
                   packer_overlap:registers:g_line_word
CLOCK_GATE_RUNS = $(sort $(foreach case,$(CLOCK_GATE_CASES),$(word 2,$(subst :, ,$(case)))))

.PHONY: clock-gate-checks clock-gate-checks-bad

need_simulate_rtl = $(if $(value simulate_rtl),,$(error $@: no simulate_rtl recipe is defined in tools/))

# Run the bench and the command order bench with the checks bound in: $(call clock_gate_run,sources,top,plusargs,log)
# A run passes only with exit code 0, BENCH PASS on its last line and no failed check.
define clock_gate_run
$(call simulate_rtl,$(1),$(2),$(3)) > $(4) 2>&1 \
    && tail -n 1 $(4) | grep -qx 'BENCH PASS' && ! grep -q 'clock gate check failed' $(4)
endef

# Every run of both benches on rtl/, at the periods of the level's grades
# The runs are read from the level's design description and sign-off file, so they stay those of sign-off.
clock-gate-checks: $(RTL) $(CLOCK_GATE_BENCH) tb/command_order_tb.sv $(CLOCK_GATE_DESIGN) $(CLOCK_GATE_EXTRA)
	$(need_simulate_rtl)
	@mkdir -p $(CLOCK_GATE_DIR)/rtl
	@python3 -c 'import json, tomllib; \
	    bench = json.load(open("$(CLOCK_GATE_DESIGN)"))["bench"]; \
	    extra = tomllib.load(open("$(CLOCK_GATE_EXTRA)", "rb")).get("extra_bench", []); \
	    order = [entry for entry in extra if entry["top"] == "command_order_tb"]; \
	    assert bench["top"] == "capture_engine_tb" and len(order) == 1, "the benches have changed"; \
	    print("\n".join("capture_engine_tb " + run for run in bench["plusargs"])); \
	    print("\n".join("command_order_tb " + run for run in order[0]["plusargs"]))' > $(CLOCK_GATE_DIR)/runs.txt \
	    || { echo "clock-gate-checks: FAIL, cannot read the bench runs"; exit 1; }
	@failed=0; total=0; \
	while read -r top run; do \
	    sources="$(CLOCK_GATE_BENCH)"; \
	    test $$top = command_order_tb && sources="$(CLOCK_GATE_ORDER_BENCH)"; \
	    for period in $(CLOCK_GATE_PERIODS); do \
	        name=$$(echo "$$top $$run" | sed -e 's/ *+/,/g'); \
	        log=$(CLOCK_GATE_DIR)/rtl/$$name.$$period.log; \
	        total=$$((total + 1)); \
	        if $(call clock_gate_run,$(RTL) $$sources,$$top,$$run +period_ns=$$period,$$log); then \
	            echo "clock-gate-checks: $$top $$run at $$period ns passed"; \
	        else \
	            grep -m 2 -E 'clock gate check failed|BENCH FAIL' $$log || tail -n 2 $$log; \
	            echo "clock-gate-checks: $$top $$run at $$period ns FAILED, see $$log"; failed=$$((failed + 1)); \
	        fi; \
	    done; \
	done < $(CLOCK_GATE_DIR)/runs.txt; \
	echo "clock-gate-checks: $$total runs, $$failed failed"; \
	test $$total -gt 0 && test $$failed -eq 0

# Break one gate enable at a time and see its check stop the bench
# The patches edit the enables of rtl/ line for line, so a rework of a gate can leave one unable to apply, and the target then fails.
clock-gate-checks-bad: $(RTL) $(CLOCK_GATE_BENCH) $(wildcard tests/cases/clock_gate_*.patch)
	$(need_simulate_rtl)
	@mkdir -p $(CLOCK_GATE_DIR)
	@for test in $(CLOCK_GATE_RUNS); do \
	    log=$(CLOCK_GATE_DIR)/rtl.$$test.log; \
	    echo "clock-gate-checks-bad: $$test must pass on rtl/"; \
	    $(call clock_gate_run,$(RTL) $(CLOCK_GATE_BENCH),capture_engine_tb,+test=$$test,$$log) \
	        || { grep -m 2 -E 'clock gate check failed|BENCH FAIL' $$log; echo "clock-gate-checks-bad: FAIL, $$test fails on rtl/, see $$log"; exit 1; }; \
	done
	@for entry in $(CLOCK_GATE_CASES); do \
	    set -- $${entry//:/ }; case=$$1; test=$$2; group=$$3; \
	    copy=$(CLOCK_GATE_DIR)/$$case; log=$(CLOCK_GATE_DIR)/$$case.$$test.log; \
	    rm -rf $$copy; mkdir -p $$copy; cp $(RTL) $$copy/; \
	    patch -s -d $$copy -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/cases/clock_gate_$$case.patch \
	        || { echo "clock-gate-checks-bad: FAIL, clock_gate_$$case.patch does not apply to rtl/"; exit 1; }; \
	    echo "clock-gate-checks-bad: $$test must stop on the $$group check of $$case"; \
	    if $(call simulate_rtl,$$copy/*.sv $(CLOCK_GATE_BENCH),capture_engine_tb,+test=$$test) > $$log 2>&1; then \
	        echo "clock-gate-checks-bad: FAIL, $$test passed on $$case"; exit 1; \
	    fi; \
	    grep -m 2 "clock gate check failed in .*$$group" $$log \
	        || { echo "clock-gate-checks-bad: FAIL, $$test on $$case failed without a $$group check, see $$log"; exit 1; }; \
	done
	@echo "clock-gate-checks-bad: PASS, every broken gate is caught"
