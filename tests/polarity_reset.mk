# Polarity reset bench

POLARITY_RESET_DIR = $(POLARITY_BUILD)/reset_bench
POLARITY_RESET_BENCH = tb/capture_model.sv tb/polarity_reset_tb.sv
POLARITY_RESET_PERIOD = 8.695
POLARITY_RESET_RUNS = capture_then_host_1 capture_then_host_2 host_then_capture_1 host_then_capture_2 \
                      host_alone both_together capture_then_host_window

# Runs that must fail on the change of release 2.0, whose bit reset is the OR of the two synchronized
# resets. The two-cycle runs pass there in the simulator, because its synchronized reset releases
# at the second edge without delay, 0.1 ns before the other port falls.
POLARITY_RESET_BAD_PATCH = tests/cases/polarity_reset_overlap.patch
POLARITY_RESET_BAD_RUNS = capture_then_host_1 host_then_capture_1 capture_then_host_window

polarity_reset_run = $(call simulate_rtl,$(1)/*.sv $(POLARITY_RESET_BENCH),polarity_reset_tb,+test=$(2) +period_ns=$(POLARITY_RESET_PERIOD))

.PHONY: polarity-reset-bench polarity-reset-bench-bad

# Run every case on the patched copy, and fail at the end if any failed
polarity-reset-bench: polarity-rtl $(POLARITY_RESET_BENCH)
	$(if $(value simulate_rtl),,$(error polarity-reset-bench: no simulate_rtl recipe is defined in tools/))
	@mkdir -p $(POLARITY_RESET_DIR)
	@passed=0; failed=0; \
	for test in $(POLARITY_RESET_RUNS); do \
	    log=$(POLARITY_RESET_DIR)/$$test.log; \
	    echo "polarity-reset-bench: $$test at $(POLARITY_RESET_PERIOD) ns"; \
	    if $(call polarity_reset_run,$(POLARITY_RTL),$$test) > $$log 2>&1 && tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	        passed=$$((passed + 1)); \
	    else \
	        grep -m 3 '^BENCH FAIL' $$log || tail -n 5 $$log; \
	        echo "polarity-reset-bench: $$test FAILED, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "polarity-reset-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that the bench refuses the change of release 2.0
# Offsets are allowed here, because the case is kept as it was released while rtl/ moves on.
polarity-reset-bench-bad: $(POLARITY_RESET_BAD_PATCH) $(POLARITY_RESET_BENCH)
	$(if $(value simulate_rtl),,$(error polarity-reset-bench-bad: no simulate_rtl recipe is defined in tools/))
	@rm -rf $(POLARITY_RESET_DIR)/overlap && mkdir -p $(POLARITY_RESET_DIR)/overlap
	cp -r rtl $(POLARITY_RESET_DIR)/overlap/rtl
	@patch -s -p1 -d $(POLARITY_RESET_DIR)/overlap --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $(POLARITY_RESET_BAD_PATCH) || \
	    { echo "polarity-reset-bench-bad: FAIL, $(POLARITY_RESET_BAD_PATCH) does not apply to rtl/"; exit 1; }
	@for test in $(POLARITY_RESET_BAD_RUNS); do \
	    log=$(POLARITY_RESET_DIR)/overlap/$$test.log; \
	    echo "polarity-reset-bench-bad: $$test must fail on the overlapping synchronized resets"; \
	    if $(call polarity_reset_run,$(POLARITY_RESET_DIR)/overlap/rtl,$$test) > $$log 2>&1; then \
	        echo "polarity-reset-bench-bad: FAIL, $$test passed, see $$log"; exit 1; \
	    fi; \
	    grep -m 1 '^BENCH FAIL .*trigger_out 0 where 1 is expected' $$log || \
	        { echo "polarity-reset-bench-bad: FAIL, $$test stopped without losing bit 14, see $$log"; exit 1; }; \
	done
	@echo "polarity-reset-bench-bad: PASS, the bench refuses the overlapping synchronized resets"
