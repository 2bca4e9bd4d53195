# Trigger-polarity revision

POLARITY_BUILD = build/polarity
POLARITY_RTL = $(POLARITY_BUILD)/rtl

# Layout targets that polarity-checks runs first
# Set them before this file is read, because make expands the prerequisites of a rule as it reads it.
POLARITY_LAYOUT_CHECKS ?=

.PHONY: polarity-rtl polarity-lint polarity-synth polarity-tb polarity-design polarity-bench polarity-equiv \
        polarity-gatesim polarity-scan-sim polarity-xcheck polarity-checks

# Copy the base RTL and apply the change
# Offsets and fuzz count as failures, because the patch must match the frozen rtl/ line for line.
polarity-rtl:
	@rm -rf $(POLARITY_RTL) && mkdir -p $(POLARITY_BUILD)
	cp -r rtl $(POLARITY_RTL)
	@if ! patch -p1 -d $(POLARITY_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < eco/polarity/rtl.patch > $(POLARITY_BUILD)/patch.log 2>&1 || grep -Eq 'offset|fuzz' $(POLARITY_BUILD)/patch.log; then \
	    cat $(POLARITY_BUILD)/patch.log; rm -rf $(POLARITY_RTL); \
	    echo "polarity-rtl: FAIL, eco/polarity/rtl.patch does not apply cleanly to rtl/"; exit 1; \
	fi
	@cat $(POLARITY_BUILD)/patch.log
	@echo "polarity-rtl: patched copy in $(POLARITY_RTL)"

# Lint both copies with the cell and SRAM models of the kit
# Only a warning that the patched copy adds fails. Bit lists are taken out of the messages, because
# the patch uses bit 14 of cfg_write_data and splits its unused bits into 15 and 13:11.
POLARITY_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --top-module capture_engine \
    $(POLARITY_BUILD)/kit.vlt $(GATE_MODELS)
polarity_warnings = sed -nE 's/^%Warning-([A-Z0-9]+): ([^:]*\/)?([^/:]+):[0-9]+:[0-9]+: (.*)/\1 \3 \4/p' $(1) \
    | sed -E 's/\[[0-9:,]+\]//g' | sort

polarity-lint: polarity-rtl
	$(if $(GATE_MODELS),,$(error $@: GATE_MODELS is not defined, run it through the root Makefile))
	@printf '`verilator_config\nlint_off -file "$(KIT)/*"\n' > $(POLARITY_BUILD)/kit.vlt
	$(POLARITY_LINT) $(RTL) > $(POLARITY_BUILD)/lint_base.log 2>&1
	$(POLARITY_LINT) $(POLARITY_RTL)/*.sv > $(POLARITY_BUILD)/lint.log 2>&1
	@$(call polarity_warnings,$(POLARITY_BUILD)/lint_base.log) > $(POLARITY_BUILD)/lint_base.txt
	@$(call polarity_warnings,$(POLARITY_BUILD)/lint.log) > $(POLARITY_BUILD)/lint.txt
	@echo "polarity-lint: $$(grep -c '' < $(POLARITY_BUILD)/lint_base.txt) warnings on the base, $$(grep -c '' < $(POLARITY_BUILD)/lint.txt) on the patched copy"
	@if grep -q '^%Error' $(POLARITY_BUILD)/lint.log; then \
	    grep '^%Error' $(POLARITY_BUILD)/lint.log; echo "polarity-lint: FAIL, the patched copy does not parse"; exit 1; \
	fi
	@if comm -13 $(POLARITY_BUILD)/lint_base.txt $(POLARITY_BUILD)/lint.txt | grep .; then \
	    echo "polarity-lint: FAIL, the patch adds the warnings above"; exit 1; \
	fi
	@echo "polarity-lint: PASS, no new warnings"

# Synthesize the patched copy
# The synthesis recipe reads rtl/ and constraints/ below CURDIR, so CURDIR is pointed at a folder of
# links that puts the patched copy in place of rtl/.
POLARITY_PROJECT = $(abspath $(POLARITY_BUILD)/project)

# BUILD is overridden, because a BUILD given on the command line would otherwise send the netlist there.
polarity-synth: override BUILD = $(POLARITY_BUILD)/synth
polarity-synth: CURDIR := $(POLARITY_PROJECT)
polarity-synth: polarity-rtl
	@mkdir -p $(BUILD)/logs $(POLARITY_PROJECT)
	ln -sfn $(abspath $(POLARITY_RTL)) $(POLARITY_PROJECT)/rtl
	ln -sfn $(abspath constraints) $(POLARITY_PROJECT)/constraints
	$(run_synthesis)
	@cat $(BUILD)/synth_results.txt

# Copy the testbench and apply the polarity revision's change
POLARITY_TB = $(POLARITY_BUILD)/tb
POLARITY_TB_PATCH = eco/polarity/tb.patch

polarity-tb:
	@test -f $(POLARITY_TB_PATCH) || { echo "polarity-tb: FAIL, $(POLARITY_TB_PATCH) does not exist"; exit 1; }
	@rm -rf $(POLARITY_TB) && mkdir -p $(POLARITY_BUILD)
	cp -r tb $(POLARITY_TB)
	@if ! patch -p1 -d $(POLARITY_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < $(POLARITY_TB_PATCH) > $(POLARITY_BUILD)/tb_patch.log 2>&1 || grep -Eq 'offset|fuzz' $(POLARITY_BUILD)/tb_patch.log; then \
	    cat $(POLARITY_BUILD)/tb_patch.log; rm -rf $(POLARITY_TB); \
	    echo "polarity-tb: FAIL, $(POLARITY_TB_PATCH) does not apply cleanly to tb/"; exit 1; \
	fi
	@cat $(POLARITY_BUILD)/tb_patch.log
	@echo "polarity-tb: patched copy in $(POLARITY_TB)"

# Describe the polarity revision for sign-off
# Both copies list the patched sources in build/polarity, so they are written by make and never committed.
POLARITY_RUNS = eco/polarity/runs.txt
POLARITY_DESIGN = python3 eco/design.py design.json --rtl $(POLARITY_RTL) --bench $(POLARITY_TB) --runs $(POLARITY_RUNS)

polarity-design: polarity-rtl polarity-tb
	$(POLARITY_DESIGN) -o $(POLARITY_BUILD)/design.json
	cp $(POLARITY_BUILD)/design.json eco/polarity/design.json

# Run the sign-off bench runs on the patched RTL and bench
polarity-bench: polarity-design
	sed -e 's|^design = .*|design = "$(POLARITY_BUILD)/design.json"|' signoff/revision_base.toml > $(POLARITY_BUILD)/revision_polarity.toml
	sed -e 's|signoff/revision_[$$]{revision}.toml|$(POLARITY_BUILD)/revision_polarity.toml|' \
	    -e 's|^revision = .*|revision = "polarity"|' $(SIGNOFF_CONFIG) > $(POLARITY_BUILD)/capture_engine.toml
	@grep -q 'revision_polarity.toml' $(POLARITY_BUILD)/capture_engine.toml || \
	    { echo "polarity-bench: FAIL, the sign-off configuration no longer includes the revision file"; exit 1; }
	signoff run $(POLARITY_BUILD)/capture_engine.toml --only design,bench --out $(POLARITY_BUILD)/bench

# Synthesized patched copy, which the layout stage and the checks below read
POLARITY_NETLIST = $(POLARITY_BUILD)/synth/synth.v

$(POLARITY_NETLIST): $(RTL) eco/polarity/rtl.patch $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory polarity-synth THREADS=$(THREADS)

# Prove the changed layout equal to the patched RTL
# The changed netlist polarity.v is written by the layout stage, and the checks on it fail until it exists.
# The spare flops hold the new registers under other names, so the job reads a copy of the netlist in
# which each takes the name of its register, from the list kept with the patch.
$(STAMPS)/polarity_equiv.md5: $(BUILD)/polarity.v $(POLARITY_NETLIST) $(RTL) eco/polarity/rtl.patch tools/equiv.yaml \
        tools/eco_equiv.mk scripts/drop_ports.py scripts/merge_gate_copies.py eco/polarity/register_names.py eco/polarity/registers.txt \
        $(POLARITY_CHANGE) FORCE
	$(call stamp,PATTERNS=$(PATTERNS))

$(BUILD)/polarity_equiv.pass: $(STAMPS)/polarity_equiv.md5
	@echo "polarity-equiv: changed layout against the patched RTL"
	@test -n "$(wildcard $(POLARITY_RTL)/*.sv)" || { echo "polarity-equiv: FAIL, no patched copy in $(POLARITY_RTL)"; exit 1; }
	python3 eco/polarity/register_names.py --change $(POLARITY_CHANGE) --kept eco/polarity/registers.txt \
	    $(BUILD)/polarity.v -o $(BUILD)/polarity_named.v
	$(call run_eco_equivalence,$(BUILD)/polarity_named.v,$(sort $(wildcard $(POLARITY_RTL)/*.sv)),$(POLARITY_BUILD)/synth/synth_stages,polarity)
	touch $@

polarity-equiv: $(BUILD)/polarity_equiv.pass

# Run every bench run of the polarity revision on the changed netlist with the kit's cell models
# The netlist starts at X. The bench ends with exit code 0 even when it fails, so a run passes only
# when its log holds BENCH PASS and no BENCH FAIL.
POLARITY_GATES = $(BUILD)/polarity_gates
POLARITY_GATE_BENCH = $(POLARITY_TB)/capture_model.sv $(POLARITY_TB)/capture_engine_tb.sv

polarity-gatesim: $(BUILD)/polarity.v polarity-tb
	$(need_simulator)
	@mkdir -p $(POLARITY_GATES)
	$(POLARITY_DESIGN) -o $(POLARITY_GATES)/design.json
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' \
	    $(POLARITY_GATES)/design.json > $(POLARITY_GATES)/runs.txt
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed -e 's/ +period_ns=.*//' -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(POLARITY_GATES)/$$name.log; \
	    if $(call simulate_gates,$(BUILD)/polarity.v $(POLARITY_GATE_BENCH),capture_engine_tb,$$run) > $$log 2>&1 \
	            && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "polarity-gatesim: $$name passed"; \
	    else \
	        grep -m 3 "BENCH FAIL" $$log || tail -n 3 $$log; \
	        echo "polarity-gatesim: $$name FAILED, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done < $(POLARITY_GATES)/runs.txt; \
	echo "polarity-gatesim: $$(grep -c '' < $(POLARITY_GATES)/runs.txt) runs, $$failed failed"; \
	test $$failed -eq 0

# Trace the scan chains of the changed netlist and shift through all eight
polarity-scan-sim: $(BUILD)/polarity.v
	$(need_simulator)
	$(call scan_shift,$(BUILD)/polarity.v,$(BUILD)/polarity_scan)

# Reset the synthesized patched copy and the changed netlist from X
# The reset bench expects the base revision number, so it runs from a copy that expects 0x0002.
POLARITY_XCHECK = $(BUILD)/polarity_xcheck
POLARITY_XCHECK_TB = $(POLARITY_XCHECK)/xcheck_tb.sv
POLARITY_REVISION_READ = \"READ of the revision\"

polarity-xcheck: $(POLARITY_NETLIST) $(BUILD)/polarity.v tests/xcheck/xcheck_tb.sv
	$(need_simulator)
	@mkdir -p $(POLARITY_XCHECK)
	sed -e "s/32'h0000_0001}, $(POLARITY_REVISION_READ)/32'h0000_0002}, $(POLARITY_REVISION_READ)/" \
	    tests/xcheck/xcheck_tb.sv > $(POLARITY_XCHECK_TB)
	@grep -q "32'h0000_0002}, $(POLARITY_REVISION_READ)" $(POLARITY_XCHECK_TB) || \
	    { echo "polarity-xcheck: FAIL, the revision read of the reset bench has changed"; exit 1; }
	@status=0; \
	for entry in synth:$(POLARITY_NETLIST) polarity:$(BUILD)/polarity.v; do \
	    stage=$${entry%%:*}; \
	    echo "polarity-xcheck: $$stage netlist"; \
	    $(call simulate_gates,$${entry#*:} $(POLARITY_XCHECK_TB),xcheck_tb) \
	        2>&1 | tee $(POLARITY_XCHECK)/$$stage.log || status=1; \
	done; \
	exit $$status

# Run the checks of the polarity revision
polarity-checks: $(POLARITY_LAYOUT_CHECKS) polarity-equiv polarity-design polarity-gatesim polarity-scan-sim polarity-xcheck
