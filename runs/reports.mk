# Layout pictures and timing excerpts

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_sram/lef/$(SRAM_MACRO).lef
SIGNOFF_RUN ?= build/signoff/capture_engine-base
WORST_PATHS_BAD = $(BUILD)/worst_paths_bad

.PHONY: unit-picture unit-picture-final worst-paths worst-paths-bad hold-classes cell-table setup-by-unit clock-regions \
        trial-route scan-hold-trace sram-advance clock-skew clock-skew-bad

# Cells coloured by unit
$(BUILD)/%_units.png: $(BUILD)/%.def scripts/unit_picture.py
	@echo "unit-picture: $@"
	@mkdir -p $(BUILD)/logs
	$(PICTURE_PYTHON) scripts/unit_picture.py $< $@ $(addprefix --lef ,$(PICTURE_LEFS)) 2>&1 \
	    | tee $(BUILD)/logs/$*_units.log

unit-picture: $(BUILD)/place_units.png
unit-picture-final: $(BUILD)/final_units.png

# Worst paths of the last whole sign-off
worst-paths:
	@mkdir -p $(BUILD)
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) -o $(BUILD)/worst_paths.rst

# Show that the excerpt refuses a missing report, an unparsed row and a clock short of paths
# Each case is a copy of the run's reports with one fault, so the run itself is left alone.
worst-paths-bad:
	@echo "worst-paths-bad: the excerpt must refuse three broken copies of $(SIGNOFF_RUN)"
	@rm -rf $(WORST_PATHS_BAD)
	@for case in missing garbled short; do \
	    for corner in $(SIGNOFF_RUN)/timing/func/*/; do \
	        copy=$(WORST_PATHS_BAD)/$$case/timing/func/$$(basename $$corner); \
	        mkdir -p $$copy; \
	        cp $$corner/effective.sdc $$corner/setup.rpt $$corner/hold.rpt $$copy/; \
	    done; \
	done
	@rm $(WORST_PATHS_BAD)/missing/timing/func/fast_*/hold.rpt
	@sed -i '0,/library setup time/s//library setup tme/' $(WORST_PATHS_BAD)/garbled/timing/func/slow_*/setup.rpt
	@awk '/^Path Group: host_clk$$/ && ++seen > 2 { $$0 = "Path Group: spare_clk" } 1' \
	    $(SIGNOFF_RUN)/timing/func/slow_*/setup.rpt > $(WORST_PATHS_BAD)/short.rpt
	@mv $(WORST_PATHS_BAD)/short.rpt $(WORST_PATHS_BAD)/short/timing/func/slow_*/setup.rpt
	@for case in missing garbled short; do \
	    if python3 scripts/worst_paths.py $(WORST_PATHS_BAD)/$$case -o /dev/null > $(WORST_PATHS_BAD)/$$case.log 2>&1; then \
	        echo "worst-paths-bad: FAIL, the $$case case passed"; exit 1; \
	    fi; \
	    grep -q "worst_paths: FAIL" $(WORST_PATHS_BAD)/$$case.log; \
	    echo "worst-paths-bad: $$case: $$(grep 'worst_paths: FAIL' $(WORST_PATHS_BAD)/$$case.log)"; \
	done
	@echo "worst-paths-bad: PASS, every broken copy is refused"

# Hold slack by endpoint class on the finished layout
# Loss runs from the global routing estimate to the sign-off extraction of the fast corner.
HOLD_SPEF ?= $(SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef

hold-classes: $(BUILD)/final.odb scripts/hold_classes.tcl scripts/hold_summary.py
	@test -f $(HOLD_SPEF) || { echo "hold-classes: FAIL, no extraction at $(HOLD_SPEF)"; exit 1; }
	HOLD_DB=$(BUILD)/final.odb HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(BUILD)/hold_classes.csv \
	    $(call run_pnr,scripts/hold_classes.tcl,hold_classes)
	python3 scripts/hold_summary.py $(BUILD)/hold_classes.csv | tee $(BUILD)/hold_classes.txt

# Cells and standard-cell area by unit, placed and routed
$(BUILD)/%_cells.txt: $(BUILD)/%.def scripts/cell_table.py scripts/unit_picture.py
	$(PICTURE_PYTHON) scripts/cell_table.py $< $(addprefix --lef ,$(PICTURE_LEFS)) | tee $@

cell-table: $(BUILD)/place_cells.txt $(BUILD)/final_cells.txt

# Setup and recovery misses by unit and path family, of a stage's database
SLACK_STAGE ?= cts

$(BUILD)/setup_by_unit_$(SLACK_STAGE).txt: $(BUILD)/$(SLACK_STAGE).odb scripts/setup_by_unit.tcl $(FUNC_SDC)
	SLACK_DB=$< SLACK_OUT=$@ $(call run_pnr,scripts/setup_by_unit.tcl,setup_by_unit_$(SLACK_STAGE))
	@cat $@

setup-by-unit: $(BUILD)/setup_by_unit_$(SLACK_STAGE).txt

# Clock insertion delay and skew by region of the finished layout
$(BUILD)/clock_regions.txt: $(BUILD)/final.odb scripts/clock_regions.tcl scripts/clock_report.tcl $(FUNC_SDC)
	REGIONS_DB=$(abspath $<) REGIONS_OUT=$@ $(call run_pnr,scripts/clock_regions.tcl,clock_regions)
	@cat $@

clock-regions: $(BUILD)/clock_regions.txt

# Capture register skew of the finished layout at the slow corner, against the specification's 0.30 ns
clock-skew: $(BUILD)/clock_regions.txt scripts/clock_skew.py
	python3 scripts/clock_skew.py $< --clock capture_clk --corner slow --limit 0.30 | tee $(BUILD)/clock_skew.txt

# Show that the skew check refuses a table whose west region ends 0.05 ns past the limit, and one without its rows
# The late register is placed from the earliest register of the table, so the case fails on any layout.
clock-skew-bad: $(BUILD)/clock_regions.txt scripts/clock_skew.py
	@mkdir -p $(BUILD)/clock_skew_bad
	awk 'NR == FNR { if ($$1 == "capture_clk" && $$2 == "slow" && $$3 != "all" && $$3 != "sram" && (earliest == "" || $$5 < earliest)) earliest = $$5; next } \
	    $$1 == "capture_clk" && $$2 == "slow" && $$3 == "west" { $$7 = sprintf("%.3f", earliest + 0.35) } 1' $< $< > $(BUILD)/clock_skew_bad/late.txt
	grep -v '^capture_clk' $< > $(BUILD)/clock_skew_bad/missing.txt
	@for case in late missing; do \
	    if python3 scripts/clock_skew.py $(BUILD)/clock_skew_bad/$$case.txt --limit 0.30 > $(BUILD)/clock_skew_bad/$$case.log 2>&1; then \
	        echo "clock-skew-bad: FAIL, the $$case table passed"; exit 1; \
	    fi; \
	    echo "clock-skew-bad: $$case: $$(grep 'clock_skew: FAIL' $(BUILD)/clock_skew_bad/$$case.log)"; \
	done
	@echo "clock-skew-bad: PASS, both broken tables are refused"

# Trial global route of the placed layout, with its congestion map
$(BUILD)/trial_route.txt $(BUILD)/trial_gcells.csv &: $(BUILD)/place.odb $(call sources,scripts/trial_route.tcl)
	$(call run_pnr,scripts/trial_route.tcl,trial_route)

$(BUILD)/trial_congestion.png: $(BUILD)/trial_gcells.csv scripts/congestion_map.py
	python3 scripts/congestion_map.py $< $@

trial-route: $(BUILD)/trial_route.txt $(BUILD)/trial_congestion.png

# Hold buffers on the scan chains, step by step, on the routed layout
scan-hold-trace: $(BUILD)/final.odb $(call sources,scripts/scan_hold_trace.tcl)
	TRACE_DB=$(BUILD)/final.odb TRACE_OUT=$(BUILD)/scan_hold_trace.csv \
	    $(call run_pnr,scripts/scan_hold_trace.tcl,scan_hold_trace)

# Clock advance of every SRAM on the extracted wires of the finished layout
sram-advance: $(BUILD)/final.odb $(call sources,scripts/sram_advance.tcl)
	ADVANCE_DB=$(BUILD)/final.odb ADVANCE_SPEF=$(BUILD)/sram_advance.spef ADVANCE_OUT=$(BUILD)/sram_advance_final.txt \
	    $(call run_pnr,scripts/sram_advance.tcl,sram_advance)

# Release figures of the base layout, each held to its bound
# The standard-cell area with spares stays within release 2.0's. The capture clock's mean register
# arrival, by make clock-regions, stays within its bound of release 2.0's (REL10) at the slow and the
# fast corner, and the fast grade's worst capture setup slack at the slow corner, in the timing
# report of its hand-off views, stays at or above its bound.
AREA_BOUND_UM2 = 755413
CAPTURE_ARRIVAL_REFERENCE_NS = 2.393 0.999
CAPTURE_ARRIVAL_BOUND_NS = 0.145 0.056
FAST_SETUP_BOUND_NS = 0.090
FAST_TIMING_REPORT = $(BUILD)/views/fast/reports/timing_func_slow.txt
RELEASE_FIGURE_CASES = tests/cases/release_3.1

.PHONY: area-bound capture-arrival-bound fast-setup-bound release-figures-bad

area-bound: $(BUILD)/final_cells.txt scripts/figure_bounds.py
	python3 scripts/figure_bounds.py area $< --max $(AREA_BOUND_UM2)

capture-arrival-bound: $(BUILD)/clock_regions.txt scripts/figure_bounds.py
	python3 scripts/figure_bounds.py arrival $< --clock capture_clk \
	    --reference $(CAPTURE_ARRIVAL_REFERENCE_NS) --bound $(CAPTURE_ARRIVAL_BOUND_NS)

fast-setup-bound: $(FAST_TIMING_REPORT) scripts/figure_bounds.py
	python3 scripts/figure_bounds.py setup $< --clock capture_clk --min $(FAST_SETUP_BOUND_NS)

# Show that each bound refuses release 3.1's layout (run REL14), whose reports the cases keep, and a
# missing report
release-figures-bad: scripts/figure_bounds.py $(wildcard $(RELEASE_FIGURE_CASES)/*.txt)
	@mkdir -p $(BUILD)/release_figures_bad
	@for case in "area $(RELEASE_FIGURE_CASES)/final_cells.txt --max $(AREA_BOUND_UM2)" \
	        "arrival $(RELEASE_FIGURE_CASES)/clock_regions.txt --clock capture_clk --reference $(CAPTURE_ARRIVAL_REFERENCE_NS) --bound $(CAPTURE_ARRIVAL_BOUND_NS)" \
	        "setup $(RELEASE_FIGURE_CASES)/timing_func_slow.txt --clock capture_clk --min $(FAST_SETUP_BOUND_NS)" \
	        "setup $(RELEASE_FIGURE_CASES)/missing.txt --clock capture_clk --min $(FAST_SETUP_BOUND_NS)"; do \
	    if python3 scripts/figure_bounds.py $$case > $(BUILD)/release_figures_bad/case.log 2>&1; then \
	        echo "release-figures-bad: FAIL, the bound passed: $$case"; exit 1; \
	    fi; \
	    grep -q "figure_bounds: FAIL" $(BUILD)/release_figures_bad/case.log || { cat $(BUILD)/release_figures_bad/case.log; exit 1; }; \
	    echo "release-figures-bad: $$(grep 'figure_bounds: FAIL' $(BUILD)/release_figures_bad/case.log)"; \
	done
	@echo "release-figures-bad: PASS, every bound refuses release 3.1's figures and a missing report"
