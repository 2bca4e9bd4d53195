# Stripe-disable revision

ECO_BUILD = build/eco
ECO_RTL = $(ECO_BUILD)/rtl

.PHONY: eco-rtl eco-lint eco-synth eco-bench eco-tb eco-design eco-layout eco-equiv eco-signoff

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

$(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.gds &: $(STAMPS)/eco.md5
	@echo "eco: stripe-disable change on the routed layout"
	ECO_NETLIST=$(abspath $(ECO_NETLIST)) $(call run_pnr,flow/eco.tcl,eco)

eco-layout: $(BUILD)/eco.odb $(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.gds

# Prove the changed layout equal to the patched RTL
$(STAMPS)/eco_equiv.md5: $(BUILD)/eco.v $(ECO_NETLIST) $(RTL) eco/rtl.patch tools/equiv.yaml tools/eco_equiv.mk \
        scripts/drop_ports.py FORCE
	$(call stamp,PATTERNS=$(PATTERNS))

$(BUILD)/eco_equiv.pass: $(STAMPS)/eco_equiv.md5
	@echo "eco-equiv: changed layout against the patched RTL"
	$(call run_eco_equivalence,$(BUILD)/eco.v,$(sort $(wildcard $(ECO_RTL)/*.sv)),$(ECO_BUILD)/synth/synth_stages)
	touch $@

eco-equiv: $(BUILD)/eco_equiv.pass

# Sign off the derated revision
ECO_SIGNOFF_OUT = build/signoff-eco

eco-signoff: eco-layout eco-equiv eco-design
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -j $(THREADS) --out $(ECO_SIGNOFF_OUT)
