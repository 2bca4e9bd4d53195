# STOP cut off by a host reset, on broken copies

STOP_CUTOFF_BENCH = tb/capture_model.sv tb/capture_engine_tb.sv

STOP_CUTOFF_DIR = build/$(subst capture_engine,stop_cutoff,$(LEVEL))
STOP_CUTOFF_PERIODS = 8.695 6.666

# Broken copies as folder:case:periods, where folder is rtl or tb and the patch is
# tests/cases/stop_cutoff_CASE.patch. In late the design takes every STOP one capture cycle late, so a STOP
# that would take effect at edge 2 after the fall records the sample of edge 3. The run's falls come one
# capture cycle apart, and at 8.695 ns none lands in the cycle in which the design takes the STOP at edge 2,
# so late is run at 6.666 ns alone. In model_early and model_late the bench goes on with a model stopped one
# edge before or after the edge that the readout shows.
STOP_CUTOFF_CASES = rtl:late:6.666 tb:model_early:8.695,6.666 tb:model_late:8.695,6.666

# The run fails in the part that cuts off a STOP when its first mismatch comes between these two notes
STOP_CUTOFF_PART = awk '/host reset at each capture cycle after a STOP word/ { part = 1 } \
    /STOPs discarded/ { part = 0 } /^BENCH FAIL/ { print part ? "inside" : "outside"; exit }'

# Run +test=resets on a copy: $(call stop_cutoff_run,rtl files,bench files,period,log)
stop_cutoff_run = $(call simulate_rtl_single,$(1) $(2),capture_engine_tb,+test=resets +period_ns=$(3)) > $(4) 2>&1

.PHONY: stop-cutoff-bad

stop-cutoff-bad: $(RTL) $(STOP_CUTOFF_BENCH) $(wildcard tests/cases/stop_cutoff_*.patch)
	$(if $(value simulate_rtl_single),,$(error stop-cutoff-bad: no simulate_rtl_single recipe is defined in tools/))
	@mkdir -p $(STOP_CUTOFF_DIR)
	@for period in $(STOP_CUTOFF_PERIODS); do \
	    log=$(STOP_CUTOFF_DIR)/unchanged.$$period.log; \
	    echo "stop-cutoff-bad: resets at $$period ns must pass on rtl/ and tb/"; \
	    $(call stop_cutoff_run,$(RTL),$(STOP_CUTOFF_BENCH),$$period,$$log) || true; \
	    if grep -q '^BENCH FAIL' $$log || ! tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	        echo "stop-cutoff-bad: FAIL, resets does not pass on rtl/ and tb/, see $$log"; exit 1; \
	    fi; \
	done
	@for entry in $(STOP_CUTOFF_CASES); do \
	    folder=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; periods=$${rest#*:}; \
	    copy=$(STOP_CUTOFF_DIR)/$$case; \
	    rm -rf $$copy; mkdir -p $$copy; cp $$folder/*.sv $$copy/; \
	    patch -s -d $$copy -p1 --fuzz=0 < tests/cases/stop_cutoff_$$case.patch \
	        || { echo "stop-cutoff-bad: FAIL, stop_cutoff_$$case.patch does not apply to $$folder/"; exit 1; }; \
	    if [ $$folder = rtl ]; then design="$$(ls $$copy/*.sv)"; bench="$(STOP_CUTOFF_BENCH)"; \
	    else design="$(RTL)"; bench="$$copy/capture_model.sv $$copy/capture_engine_tb.sv"; fi; \
	    for period in $${periods//,/ }; do \
	        log=$(STOP_CUTOFF_DIR)/$$case.$$period.log; \
	        echo "stop-cutoff-bad: resets at $$period ns must fail on $$case"; \
	        $(call stop_cutoff_run,$$design,$$bench,$$period,$$log) || true; \
	        grep -B 1 -m 2 '^BENCH FAIL' $$log || { echo "stop-cutoff-bad: FAIL, $$case stopped without a mismatch, see $$log"; exit 1; }; \
	        [ "$$($(STOP_CUTOFF_PART) $$log)" = inside ] \
	            || { echo "stop-cutoff-bad: FAIL, $$case failed outside the STOP cutoff, see $$log"; exit 1; }; \
	    done; \
	done
	@echo "stop-cutoff-bad: PASS, every broken copy fails where a STOP is cut off"
