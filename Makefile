# Capture engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

# The level: the capture engine, or its deep-memory derivative capture_engine_deep, which the same
# RTL makes with 1,024 SRAM rows per bank (make LEVEL=capture_engine_deep, or the deep-* targets)
LEVEL ?= capture_engine
STANDARD_PERIOD = 8.695
ifeq ($(LEVEL),capture_engine)
BUILD ?= build/capture_engine
ROWS = 512
SIGNOFF_CONFIG = signoff/capture_engine.toml
SIGNOFF_NAME = capture_engine-base
# The base layout closes at the fast grade's capture period, 150 MHz. The derated and polarity
# revisions are standard-grade parts, so their layout stages and views time the standard period.
CAPTURE_PERIOD ?= 6.666
else ifeq ($(LEVEL),capture_engine_deep)
BUILD ?= build/capture_engine_deep
ROWS = 1024
SIGNOFF_CONFIG = signoff/capture_engine_deep.toml
SIGNOFF_NAME = capture_engine_deep
# The derivative has one grade, 115 MHz
CAPTURE_PERIOD ?= $(STANDARD_PERIOD)
else
$(error LEVEL is capture_engine or capture_engine_deep, not $(LEVEL))
endif
SRAM_MACRO = RM_IHPSG13_1P_$(ROWS)x64_c2_bm_bist
# The benches test the derivative when CAPTURE_ENGINE_DEEP is defined, with the derivative's own SRAM
# model, in which its bench can make one word fail (as in its sign-off configuration)
SIM_DEFINES = $(if $(filter capture_engine_deep,$(LEVEL)),CAPTURE_ENGINE_DEEP)
ifeq ($(LEVEL),capture_engine_deep)
SRAM_MODEL_FILE = tb/sram_1024x64_model.sv
endif
PATTERNS ?= 6
# The layout stages repeat exactly only at one thread count, so every build, CI's and the release
# runs' alike, takes four unless told otherwise.
THREADS ?= 4
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
OPENROAD ?= openroad
# A whole run records its figures in runs/signoff.csv, for the record check of later runs
SIGNOFF_FLAGS ?= --record
BENCH_CHECKS = lock,design,bench,coverage,mutants

include tools/tools.mk
include tools/simulate.mk

RTL = $(sort $(wildcard rtl/*.sv))
STAMPS = $(BUILD)/stamps
FUNC_SDC = constraints/func.sdc

# A stage's inputs are its script and the project files that the script sources.
sources = $(shell LEVEL=$(LEVEL) python3 scripts/tcl_sources.py $(1))

.PHONY: all synth floorplan pdn place reset cts grt route finish picture equiv early check-floorplan check-floorplan-bad bench ci ci-level signoff signoff-base signoff-fast release release-base release-fast release-eco release-polarity clean FORCE

all: place

# Content stamps
# A stamp is rewritten only when the hashes of its inputs change, so touching a file without changing it redoes nothing.
define stamp
@mkdir -p $(@D) $(BUILD)/logs
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $(@F) changed"; fi
endef

# Synthesis
$(STAMPS)/synth.md5: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/cell_counts.py tools/tools.mk FORCE
	$(call stamp,LEVEL=$(LEVEL) PATTERNS=$(PATTERNS) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(BUILD)/synth.v: $(STAMPS)/synth.md5
	@echo "synth: $(words $(RTL)) sources, PATTERNS=$(PATTERNS)"
	$(run_synthesis)

synth: $(BUILD)/synth.v

# Floorplan, power grid and placement
$(STAMPS)/floorplan.md5: $(BUILD)/synth.v $(call sources,flow/floorplan.tcl) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(STAMPS)/pdn.md5: $(BUILD)/floorplan.odb $(call sources,flow/pdn.tcl) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(STAMPS)/place.md5: $(BUILD)/pdn.odb $(call sources,flow/place.tcl) $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.md5
	@echo "floorplan: outline, macros, pins and scan flops"
	$(call run_pnr,flow/floorplan.tcl,floorplan)

$(BUILD)/pdn.odb: $(STAMPS)/pdn.md5
	@echo "pdn: power grid"
	$(call run_pnr,flow/pdn.tcl,pdn)

$(BUILD)/place.odb $(BUILD)/place.def &: $(STAMPS)/place.md5
	@echo "place: placement and scan stitching"
	$(call run_pnr,flow/place.tcl,place)

floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb $(BUILD)/place.def

# Reset tree
$(STAMPS)/reset.md5: $(BUILD)/place.odb $(call sources,flow/reset_tree.tcl) $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(BUILD)/reset.odb: $(STAMPS)/reset.md5
	@echo "reset: capture reset tree"
	$(call run_pnr,flow/reset_tree.tcl,reset_tree)

reset: $(BUILD)/reset.odb

# Clock tree, routing and finish
$(STAMPS)/cts.md5: $(BUILD)/reset.odb $(call sources,flow/cts.tcl) $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(STAMPS)/grt.md5: $(BUILD)/cts.odb $(call sources,flow/grt.tcl) $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(STAMPS)/route.md5: $(BUILD)/grt.odb $(call sources,flow/route.tcl) $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(STAMPS)/finish.md5: $(BUILD)/route.odb $(call sources,flow/finish.tcl) scripts/def_to_gds.py $(FUNC_SDC) FORCE
	$(call stamp,LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(BUILD)/cts.odb: $(STAMPS)/cts.md5
	@echo "cts: clock trees"
	$(call run_pnr,flow/cts.tcl,cts)

$(BUILD)/grt.odb: $(STAMPS)/grt.md5
	@echo "grt: global routing"
	$(call run_pnr,flow/grt.tcl,grt)

$(BUILD)/route.odb: $(STAMPS)/route.md5
	@echo "route: detailed routing"
	$(call run_pnr,flow/route.tcl,route)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v &: $(STAMPS)/finish.md5
	@echo "finish: final layout"
	$(call run_pnr,flow/finish.tcl,finish)

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb $(BUILD)/final.def

# Picture of the placed layout
$(BUILD)/place.png: $(BUILD)/place.def $(call sources,scripts/picture.tcl)
	@echo "picture: $@"
	BUILD=$(BUILD) PROJECT=$(CURDIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit scripts/picture.tcl 2>&1 | tee $(BUILD)/logs/picture.log

# Picture of the finished layout
$(BUILD)/final.png: $(BUILD)/final.def $(call sources,scripts/picture.tcl)
	@echo "picture: $@"
	STAGE=final BUILD=$(BUILD) PROJECT=$(CURDIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -gui -exit scripts/picture.tcl 2>&1 | tee $(BUILD)/logs/picture_final.log

picture: $(BUILD)/place.png $(BUILD)/final.png

# Equivalence of the placed netlist with the RTL
$(BUILD)/place.v: $(BUILD)/place.odb scripts/write_netlist.tcl
	$(call run_pnr,scripts/write_netlist.tcl,write_netlist)

$(STAMPS)/equiv.md5: $(BUILD)/place.v $(RTL) tools/equiv.yaml tools/tools.mk scripts/drop_ports.py FORCE
	$(call stamp,LEVEL=$(LEVEL) PATTERNS=$(PATTERNS) CAPTURE_PERIOD=$(CAPTURE_PERIOD))

$(BUILD)/equiv.pass: $(STAMPS)/equiv.md5
	@echo "equiv: placed netlist against the RTL"
	$(run_equivalence)
	touch $@

equiv: $(BUILD)/equiv.pass

# Sign-off
FAST_CONFIG = signoff/capture_engine_fast.toml

ifeq ($(LEVEL),capture_engine)
early: $(BUILD)/place.def $(BUILD)/design_fast.json
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff-early
	signoff run $(FAST_CONFIG) --early $(BUILD)/place.def --out build/signoff-early-fast
else
early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff-early-deep
endif

# Design description of the fast grade
# The bench runs at the first clock's period, so the fast grade's copy sets the capture clock to 6.666 ns.
$(BUILD)/design_fast.json: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    clock = next(c for c in d["clocks"] if c["port"] == "capture_clk"); \
	    clock["period_ns"] = clock["target_ns"] = 6.666; \
	    json.dump(d, sys.stdout, indent=2)' > $@

check-floorplan: $(BUILD)/place.odb $(call sources,flow/check_floorplan.tcl)
	$(call run_pnr,flow/check_floorplan.tcl,check_floorplan)

# Show that the check fails on a placed design with a pin on the wrong edge, on one with a spare
# flop out of its island, and on one whose stripe select logic left its fence
FLOORPLAN_CASES = pin_on_wrong_edge:pin_sides spare_flop_moved:spares_west select_unfenced:fence_channels_2_A

check-floorplan-bad: $(BUILD)/place.odb $(call sources,flow/check_floorplan.tcl) $(foreach case,$(FLOORPLAN_CASES),tests/cases/$(firstword $(subst :, ,$(case))).tcl)
	@for entry in $(FLOORPLAN_CASES); do \
	    case=$${entry%%:*}; check=$${entry##*:}; \
	    echo "check-floorplan-bad: the check must refuse tests/cases/$$case.tcl"; \
	    if CHECK_CASE=tests/cases/$$case.tcl $(call run_pnr,flow/check_floorplan.tcl,check_floorplan_$$case) > /dev/null; then \
	        echo "check-floorplan-bad: FAIL, the case $$case passed"; exit 1; \
	    fi; \
	    grep "FAIL $$check" $(BUILD)/logs/check_floorplan_$$case.log || { echo "check-floorplan-bad: FAIL, $$case did not fail $$check"; exit 1; }; \
	done
	@echo "check-floorplan-bad: PASS, every bad case is refused"

ifeq ($(LEVEL),capture_engine)
bench: $(BUILD)/design_fast.json
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage --out build/signoff-bench-fast
else
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff-bench-deep
endif

# The derivative's checks in CI, as make deep-ci-level
ci-level: bench synth place equiv early check-floorplan scan-sim xcheck clock-gate-checks sram-model-compare sram-model-compare-bad

ci: bench command-order-bad stop-cutoff-bad clock-gate-checks clock-gate-checks-bad synth place equiv early check-floorplan check-floorplan-bad scan-sim xcheck spare-reach spare-reach-bad polarity-bench polarity-reset-bench polarity-reset-bench-bad reset-crossing reset-crossing-bad polarity-reset-crossing polarity-reset-crossing-bad release-figures-bad deep-ci-level

# The deep-memory derivative
# make deep-TARGET makes TARGET at the derivative's level, in its own build folder.
deep-%:
	$(MAKE) --no-print-directory LEVEL=capture_engine_deep $*

# The project's own checks, then the whole sign-off of every level, revision and grade
signoff: signoff-base signoff-fast eco-signoff polarity-signoff deep-signoff-base

BASE_CHECKS = $(BUILD)/final.def views-base scan-sim scan-sim-final xcheck overflow merge-gate-copies-bad
ifeq ($(LEVEL),capture_engine_deep)
BASE_CHECKS += sram-model-compare sram-model-compare-bad clock-gate-checks clock-skew clock-skew-bad
else
BASE_CHECKS += reset-crossing reset-crossing-bad polarity-reset-crossing polarity-reset-crossing-bad \
    area-bound capture-arrival-bound release-figures-bad
endif

signoff-base: $(BASE_CHECKS)
	@cat $(BUILD)/route_report.txt $(BUILD)/route_clocks.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-report POWER_RUN=build/signoff/$(SIGNOFF_NAME) POWER_OUT=$(BUILD)/power_base.rst

# The fast grade signs off the same layout at 150 MHz
FAST_CHECKS = $(BASE_CHECKS) views-fast fast-setup-bound $(BUILD)/design_fast.json

signoff-fast: $(FAST_CHECKS)
	signoff run $(FAST_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-report power-report-bad POWER_RUN=build/signoff/capture_engine_fast \
	    POWER_OUT=$(BUILD)/power_fast.rst

# The release bars of every revision and grade, against the figures of the last recorded run
# The runs are independent, so make -j3 release runs three side by side; four at once (-j4)
# ran out of memory on a machine of 47 GB.
release: release-base release-fast release-eco release-polarity deep-release-base

release-base: $(BASE_CHECKS)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release

release-fast: $(FAST_CHECKS)
	signoff run $(FAST_CONFIG) -j $(THREADS) --release

release-eco: eco-checks views-eco
	signoff run $(SIGNOFF_CONFIG) -D revision=eco -j $(THREADS) --release

release-polarity: polarity-checks views-polarity
	signoff run $(SIGNOFF_CONFIG) -D revision=polarity -j $(THREADS) --release

clean:
	rm -rf $(BUILD)

include tests/tests.mk
include tests/command_order.mk
include tests/stop_cutoff.mk
include tests/clock_gate.mk
include tests/sram_model.mk
include tests/overflow.mk
include tests/lost_gate.mk
include eco/eco.mk
include eco/polarity/layout.mk
include eco/polarity/polarity.mk
include tests/polarity_reset.mk
include tests/reset_crossing.mk
include views/views.mk
include runs/reports.mk
include runs/power.mk
include runs/decap.mk
include doc/spares.mk
