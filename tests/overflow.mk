# Long delta-overflow run

OVERFLOW_DIR = build/overflow$(if $(SIM_DEFINES),_deep)
BENCH_SOURCES = tb/capture_model.sv tb/capture_engine_tb.sv

.PHONY: overflow

overflow: $(OVERFLOW_DIR)/overflow.pass

# The overflow test holds the sample bus quiet for 16,777,215 capture cycles, three to four minutes
# in the simulator, so it runs here and not among the bench runs that sign-off repeats for mutants.
$(OVERFLOW_DIR)/overflow.pass: $(RTL) $(BENCH_SOURCES) tests/overflow.mk
	$(if $(value simulate_rtl),,$(error overflow: no simulate_rtl recipe is defined in tools/))
	@mkdir -p $(@D)
	@echo "overflow: quiet bus until the delta overflows, progress every million cycles"
	$(call simulate_rtl,$(RTL) $(BENCH_SOURCES),capture_engine_tb,+test=overflow) 2>&1 | tee $(@D)/overflow.log
	@! grep -q 'BENCH FAIL' $(@D)/overflow.log
	@tail -n 1 $(@D)/overflow.log | grep -qx 'BENCH PASS'
	@echo "overflow: passed"
	touch $@

# Run it with every full sign-off
signoff: overflow
