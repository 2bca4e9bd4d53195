# Command order bench on broken copies of the RTL

COMMAND_ORDER_BENCH = tb/capture_model.sv tb/command_order_tb.sv

# The level's folder and the periods of its grades (make command-order-bad LEVEL=capture_engine_deep)
ifeq ($(LEVEL),capture_engine_deep)
COMMAND_ORDER_DIR = build/command_order_deep
COMMAND_ORDER_PERIODS = 8.695
else
COMMAND_ORDER_DIR = build/command_order
COMMAND_ORDER_PERIODS = 8.695 6.666
endif

# Broken copies as patch:run, where the run must fail on the copy and pass on rtl/
# The patches edit the pattern comparator and the command decoder, so a rework of either can leave one unable to apply, and the target then fails.
# A decoder that answers WRITE and ARM without waiting is left out, because no port shows it. The next command's strobe still
# comes three cycles after the write's, so a read samples the register two cycles after it loads, and an ARM's first compare comes four cycles after.
COMMAND_ORDER_CASES = staged_data:write_after_write staged_data:arm_after_write \
                      early_read:read_after_write \
                      late_landing:read_after_write late_landing:arm_after_write
COMMAND_ORDER_RUNS = $(sort $(foreach case,$(COMMAND_ORDER_CASES),$(lastword $(subst :, ,$(case)))))

.PHONY: command-order-bad

command-order-bad: $(RTL) $(COMMAND_ORDER_BENCH) $(wildcard tests/cases/command_order_*.patch)
	$(if $(value simulate_rtl),,$(error command-order-bad: no simulate_rtl recipe is defined in tools/))
	@mkdir -p $(COMMAND_ORDER_DIR)
	@for test in $(COMMAND_ORDER_RUNS); do \
	    for period in $(COMMAND_ORDER_PERIODS); do \
	        log=$(COMMAND_ORDER_DIR)/rtl.$$test.$$period.log; \
	        echo "command-order-bad: $$test at $$period ns must pass on rtl/"; \
	        $(call simulate_rtl,$(RTL) $(COMMAND_ORDER_BENCH),command_order_tb,+test=$$test +period_ns=$$period) > $$log 2>&1 \
	            || { echo "command-order-bad: FAIL, $$test fails on rtl/, see $$log"; exit 1; }; \
	        tail -n 1 $$log | grep -qx 'BENCH PASS' || { echo "command-order-bad: FAIL, $$test ended without BENCH PASS on rtl/"; exit 1; }; \
	    done; \
	done
	@for entry in $(COMMAND_ORDER_CASES); do \
	    case=$${entry%%:*}; test=$${entry##*:}; copy=$(COMMAND_ORDER_DIR)/$$case; \
	    rm -rf $$copy; mkdir -p $$copy; cp $(RTL) $$copy/; \
	    patch -s -d $$copy -p1 < tests/cases/command_order_$$case.patch \
	        || { echo "command-order-bad: FAIL, command_order_$$case.patch does not apply to rtl/"; exit 1; }; \
	    for period in $(COMMAND_ORDER_PERIODS); do \
	        log=$(COMMAND_ORDER_DIR)/$$case.$$test.$$period.log; \
	        echo "command-order-bad: $$test at $$period ns must fail on $$case"; \
	        if $(call simulate_rtl,$$copy/*.sv $(COMMAND_ORDER_BENCH),command_order_tb,+test=$$test +period_ns=$$period) > $$log 2>&1; then \
	            echo "command-order-bad: FAIL, $$test passed on $$case"; exit 1; \
	        fi; \
	        grep -m 2 '^BENCH FAIL' $$log || { echo "command-order-bad: FAIL, $$test on $$case stopped without a mismatch"; exit 1; }; \
	    done; \
	done
	@echo "command-order-bad: PASS, every broken copy is caught"
