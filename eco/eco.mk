# Stripe-disable revision

ECO_BUILD = build/eco
ECO_RTL = $(ECO_BUILD)/rtl

.PHONY: eco-rtl eco-lint eco-synth eco-bench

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
	sed -e 's|^design = .*|design = "$(ECO_BUILD)/design.json"|' \
	    -e 's|^revision = .*|revision = "derated"|' $(SIGNOFF_CONFIG) > $(ECO_BUILD)/capture_engine.toml
	signoff run $(ECO_BUILD)/capture_engine.toml --only design,bench --out $(ECO_BUILD)/bench
