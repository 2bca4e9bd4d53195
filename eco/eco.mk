# Stripe-disable revision

ECO_BUILD = build/eco
ECO_RTL = $(ECO_BUILD)/rtl

.PHONY: eco-rtl eco-lint eco-synth eco-bench eco-tb eco-design eco-layout eco-equiv eco-changes eco-changes-bad \
        eco-gatesim eco-scan-sim eco-xcheck eco-checks eco-signoff

include tools/eco_equiv.mk

# Copy the base RTL and apply the change
# Offsets and fuzz count as failures too, because the patch must match the frozen rtl/ line for line.
eco-rtl:
	@rm -rf $(ECO_RTL) && mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL)
	@if ! patch -p1 -d $(ECO_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < eco/rtl.patch > $(ECO_BUILD)/patch.log 2>&1 || grep -Eq 'offset|fuzz' $(ECO_BUILD)/patch.log; then \
	    cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_RTL); \
	    echo "eco-rtl: FAIL, eco/rtl.patch does not apply cleanly to rtl/"; exit 1; \
	fi
	@cat $(ECO_BUILD)/patch.log
	@echo "eco-rtl: patched copy in $(ECO_RTL)"

# Lint both copies with the cell and SRAM models of the kit
# The base RTL already draws a few warnings, so only a warning that the patched copy adds fails. Bit
# ranges are taken out of the messages because the patch narrows the unused bits of cfg_write_data.
ECO_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --top-module capture_engine $(ECO_BUILD)/kit.vlt $(GATE_MODELS)
eco_warnings = sed -nE 's/^%Warning-([A-Z0-9]+): ([^:]*\/)?([^/:]+):[0-9]+:[0-9]+: (.*)/\1 \3 \4/p' $(1) | sed -E 's/\[[0-9:]+\]//g' | sort

eco-lint: eco-rtl
	$(if $(GATE_MODELS),,$(error $@: GATE_MODELS is not defined, run it through the root Makefile))
	@printf '`verilator_config\nlint_off -file "$(KIT)/*"\n' > $(ECO_BUILD)/kit.vlt
	$(ECO_LINT) $(RTL) > $(ECO_BUILD)/lint_base.log 2>&1
	$(ECO_LINT) $(ECO_RTL)/*.sv > $(ECO_BUILD)/lint.log 2>&1
	@$(call eco_warnings,$(ECO_BUILD)/lint_base.log) > $(ECO_BUILD)/lint_base.txt
	@$(call eco_warnings,$(ECO_BUILD)/lint.log) > $(ECO_BUILD)/lint.txt
	@echo "eco-lint: $$(grep -c '' < $(ECO_BUILD)/lint_base.txt) warnings on the base, $$(grep -c '' < $(ECO_BUILD)/lint.txt) on the patched copy"
	@if grep -q '^%Error' $(ECO_BUILD)/lint.log; then \
	    grep '^%Error' $(ECO_BUILD)/lint.log; echo "eco-lint: FAIL, the patched copy does not parse"; exit 1; \
	fi
	@if comm -13 $(ECO_BUILD)/lint_base.txt $(ECO_BUILD)/lint.txt | grep .; then \
	    echo "eco-lint: FAIL, the patch adds the warnings above"; exit 1; \
	fi
	@echo "eco-lint: PASS, no new warnings"

# Synthesize the patched copy
# The synthesis recipe reads rtl/ and constraints/ below CURDIR, so CURDIR is pointed at a folder of
# links that puts the patched copy in place of rtl/.
ECO_PROJECT = $(abspath $(ECO_BUILD)/project)

eco-synth: BUILD = $(ECO_BUILD)/synth
eco-synth: CURDIR := $(ECO_PROJECT)
eco-synth: eco-rtl
	@mkdir -p $(BUILD)/logs $(ECO_PROJECT)
	ln -sfn $(abspath $(ECO_RTL)) $(ECO_PROJECT)/rtl
	ln -sfn $(abspath constraints) $(ECO_PROJECT)/constraints
	$(run_synthesis)
	@cat $(BUILD)/synth_results.txt

# Run the base testbench on the patched copy with the field held at zero
# The base bench writes ones to the reserved bits 13:11 of 0x002 and expects them to read as zero, which
# the field no longer does, so its copy masks those bits out of every write to that register.
ECO_TB = $(ECO_BUILD)/base_tb/capture_engine_tb.sv

eco-bench: eco-rtl
	@mkdir -p $(dir $(ECO_TB))
	sed -e "s/send({OP_WRITE, 12'(address), 16'(data)});/send({OP_WRITE, 12'(address), 16'(address == 'h002 ? data \& 'hc7ff : data)});/" \
	    tb/capture_engine_tb.sv > $(ECO_TB)
	@grep -q "'hc7ff" $(ECO_TB) || { echo "eco-bench: FAIL, the write task of the bench has changed"; exit 1; }
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [f.replace("rtl/", "$(ECO_RTL)/", 1) for f in d["files"]]; \
	    d["bench"]["files"] = [f.replace("tb/capture_engine_tb.sv", "$(ECO_TB)") for f in d["bench"]["files"]]; \
	    json.dump(d, sys.stdout, indent=2)' > $(ECO_BUILD)/design.json
	sed -e 's|^design = .*|design = "$(ECO_BUILD)/design.json"|' signoff/revision_base.toml > $(ECO_BUILD)/revision_derated.toml
	sed -e 's|signoff/revision_[$$]{revision}.toml|$(ECO_BUILD)/revision_derated.toml|' \
	    -e 's|^revision = .*|revision = "derated"|' $(SIGNOFF_CONFIG) > $(ECO_BUILD)/capture_engine.toml
	signoff run $(ECO_BUILD)/capture_engine.toml --only design,bench --out $(ECO_BUILD)/bench

# Copy the testbench and apply the derated revision's change
ECO_TB_COPY = $(ECO_BUILD)/tb

eco-tb:
	@rm -rf $(ECO_TB_COPY) && mkdir -p $(ECO_BUILD)
	cp -r tb $(ECO_TB_COPY)
	@if ! patch -p1 -d $(ECO_BUILD) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        < eco/tb.patch > $(ECO_BUILD)/tb_patch.log 2>&1 || grep -Eq 'offset|fuzz' $(ECO_BUILD)/tb_patch.log; then \
	    cat $(ECO_BUILD)/tb_patch.log; rm -rf $(ECO_TB_COPY); \
	    echo "eco-tb: FAIL, eco/tb.patch does not apply cleanly to tb/"; exit 1; \
	fi
	@cat $(ECO_BUILD)/tb_patch.log
	@echo "eco-tb: patched copy in $(ECO_TB_COPY)"

# Describe the derated revision for sign-off
# The description lists the patched copies in build/eco, so it is written by make and never committed.
eco-design: eco-rtl eco-tb
	python3 eco/design.py design.json --rtl $(ECO_RTL) --bench $(ECO_TB_COPY) -o eco/design.json

# Carry the change into the routed base layout
# The stage reads the routed base from BUILD and the synthesized patched copy from build/eco/synth.
ECO_NETLIST = $(ECO_BUILD)/synth/synth.v

$(ECO_NETLIST): $(RTL) eco/rtl.patch $(FUNC_SDC) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory eco-synth THREADS=$(THREADS)

$(STAMPS)/eco.md5: $(BUILD)/final.odb $(ECO_NETLIST) eco/patch.py scripts/def_to_gds.py \
        $(call sources,flow/eco.tcl) $(FUNC_SDC) FORCE
	$(call stamp)

$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.gds: private CAPTURE_PERIOD = $(STANDARD_PERIOD)
$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.gds &: $(STAMPS)/eco.md5
	@echo "eco: stripe-disable change on the routed layout"
	ECO_NETLIST=$(abspath $(ECO_NETLIST)) $(call run_pnr,flow/eco.tcl,eco)

eco-layout: $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.gds

# Prove the changed layout equal to the patched RTL
$(STAMPS)/eco_equiv.md5: $(BUILD)/eco.v $(ECO_NETLIST) $(RTL) eco/rtl.patch tools/equiv.yaml tools/eco_equiv.mk \
        scripts/drop_ports.py scripts/merge_gate_copies.py FORCE
	$(call stamp,PATTERNS=$(PATTERNS))

$(BUILD)/eco_equiv.pass: $(STAMPS)/eco_equiv.md5
	@echo "eco-equiv: changed layout against the patched RTL"
	$(call run_eco_equivalence,$(BUILD)/eco.v,$(sort $(wildcard $(ECO_RTL)/*.sv)),$(ECO_BUILD)/synth/synth_stages)
	touch $@

eco-equiv: $(BUILD)/eco_equiv.pass

# Compare the changed layout with the routed base
# Fill cells are left out of the counts, because the stage fills the rows again around the new cells.
ECO_CHANGE_LIMIT = 250
ECO_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
eco_changes = python3 eco/change_report.py --base $(BUILD)/final.def --changed $(1) --netlist $(BUILD)/eco.v \
    $(addprefix --lef ,$(ECO_LEFS)) --limit $(2) --report $(3)

eco-changes: $(BUILD)/final.def $(BUILD)/eco.def $(BUILD)/eco.v eco/change_report.py
	$(call eco_changes,$(BUILD)/eco.def,$(ECO_CHANGE_LIMIT),$(BUILD)/eco_changes.txt)

# Show that the comparison refuses a change over a limit of 10 cells, and a layout whose clock leaf
# buffer of the new flops has moved by one site
ECO_BAD = $(BUILD)/eco_changes_bad
ECO_MOVED_CELL = $$(sed -n 's/.* from \([^ ]*\) (sg13g2_.*/\1/p' $(BUILD)/eco_changes.txt | head -n 1)

eco-changes-bad: eco-changes
	@mkdir -p $(ECO_BAD)
	@echo "eco-changes-bad: the comparison must refuse a limit of 10"
	@if $(call eco_changes,$(BUILD)/eco.def,10,$(ECO_BAD)/limit.txt) > $(ECO_BAD)/limit.log 2>&1; then \
	    echo "eco-changes-bad: FAIL, the change passed a limit of 10"; exit 1; \
	fi
	@grep "FAULT" $(ECO_BAD)/limit.log
	@grep -q "over the limit of 10" $(ECO_BAD)/limit.txt
	@echo "eco-changes-bad: the comparison must refuse a moved clock buffer, $(ECO_MOVED_CELL)"
	@test -n "$(ECO_MOVED_CELL)" || { echo "eco-changes-bad: FAIL, no clock leaf of the new flops in the report"; exit 1; }
	@awk -v cell="$(ECO_MOVED_CELL)" '!moved && $$1 == "-" && $$2 == cell { \
	        for (i = 3; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 480; moved = 1 } } { print }' \
	    $(BUILD)/eco.def > $(ECO_BAD)/moved.def
	@if $(call eco_changes,$(ECO_BAD)/moved.def,$(ECO_CHANGE_LIMIT),$(ECO_BAD)/moved.txt) > $(ECO_BAD)/moved.log 2>&1; then \
	    echo "eco-changes-bad: FAIL, the layout with a moved clock buffer passed"; exit 1; \
	fi
	@grep "FAULT" $(ECO_BAD)/moved.log
	@grep -q "^Cells moved: 1$$" $(ECO_BAD)/moved.txt
	@grep -q "whose driver $(ECO_MOVED_CELL) changed" $(ECO_BAD)/moved.txt
	@echo "eco-changes-bad: PASS, both cases are refused"

# Run the bench of the derated revision on the changed netlist with the kit's cell models
# The netlist starts at X. The bench ends with exit code 0 even when it fails, so a run passes only
# when its log holds BENCH PASS and no BENCH FAIL.
ECO_GATES = $(BUILD)/eco_gates
ECO_GATE_BENCH = $(ECO_TB_COPY)/capture_model.sv $(ECO_TB_COPY)/capture_engine_tb.sv

eco-gatesim: $(BUILD)/eco.v eco-tb
	$(need_simulator)
	@mkdir -p $(ECO_GATES)
	python3 eco/design.py design.json --rtl $(ECO_RTL) --bench $(ECO_TB_COPY) -o $(ECO_GATES)/design.json
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
	    print("\n".join(f"{run} +period_ns={period}" for run in design["bench"]["plusargs"]))' \
	    $(ECO_GATES)/design.json > $(ECO_GATES)/runs.txt
	@failed=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed -e 's/ +period_ns=.*//' -e 's/^+//' -e 's/ +/,/g'); \
	    log=$(ECO_GATES)/$$name.log; \
	    if $(call simulate_gates,$(BUILD)/eco.v $(ECO_GATE_BENCH),capture_engine_tb,$$run) > $$log 2>&1 \
	            && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "eco-gatesim: $$name passed"; \
	    else \
	        grep -m 3 "BENCH FAIL" $$log || tail -n 3 $$log; \
	        echo "eco-gatesim: $$name FAILED, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done < $(ECO_GATES)/runs.txt; \
	echo "eco-gatesim: $$(grep -c '' < $(ECO_GATES)/runs.txt) runs, $$failed failed"; \
	test $$failed -eq 0

# Trace the scan chains of the changed netlist and shift through all eight
eco-scan-sim: $(BUILD)/eco.v
	$(need_simulator)
	$(call scan_shift,$(BUILD)/eco.v,$(BUILD)/eco_scan)

# Reset the synthesized patched copy and the changed netlist from X
eco-xcheck: $(ECO_NETLIST) $(BUILD)/eco.v
	$(need_simulator)
	$(call reset_check,synth:$(ECO_NETLIST) eco:$(BUILD)/eco.v,$(BUILD)/eco_xcheck)

# Sign off the derated revision
eco-checks: eco-layout eco-equiv eco-design eco-changes eco-changes-bad eco-gatesim eco-scan-sim eco-xcheck

eco-signoff: eco-checks views-eco
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -j $(THREADS) $(SIGNOFF_FLAGS)
