# Decap cells and the kit's Metal1 rules

DECAP_WORK ?= $(BUILD)/decap
DECAP_ROUTED_DEF ?= $(BUILD)/route.def
DECAP_ROUTED_RULES ?= --table=metal1 --no_density
DECAP_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
DECAP_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
DECAP_GDS_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
DECAP_CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
DECAP_CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
DECAP_SRAM_LEF = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
DECAP_SRAM_GDS = $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

.PHONY: decap-drc decap-drc-bad decap-drc-routed

# Run the kit's deck: $(call decap_kit_drc,gds,top,folder,options)
# The deck exits 1 whenever it finds a marker, so only a run that names its violated rules may go on.
define decap_kit_drc
rm -rf $(3) && mkdir -p $(3)
python3 $(DECAP_DRC_DECK)/run_drc.py --path=$(1) --topcell=$(2) --run_dir=$(3) --run_mode=deep $(4) \
    > $(3).log 2>&1 || grep -q "Violated rules are" $(3).log
grep -E "Violated rules|Total DRC Run time" $(3).log
endef

# Stream a DEF with the kit's drawn cells: $(call decap_stream,def,top,lefs,gds files,out)
define decap_stream
klayout -zz -r scripts/def_to_gds.py -rd def_file=$(1) -rd top=$(2) -rd lefs="$(3)" \
    -rd gds="$(4)" -rd layer_map=$(DECAP_GDS_LAYER_MAP) -rd out=$(5)
endef

# Every master of the design between two decap cells, checked by the main deck
# Density needs a whole die, so it is left out.
decap-drc:
	@echo "decap-drc: decap abutments against the kit's main DRC rules, in $(DECAP_WORK)"
	@mkdir -p $(DECAP_WORK)
	python3 tests/decap/decap_case.py --lef $(DECAP_CELL_LEF) --def $(DECAP_WORK)/decap_case.def \
	    --segments $(DECAP_WORK)/segments.csv
	$(call decap_stream,$(DECAP_WORK)/decap_case.def,decap_case,$(DECAP_TECH_LEF) $(DECAP_CELL_LEF),$(DECAP_CELL_GDS),$(DECAP_WORK)/decap_case.gds)
	$(call decap_kit_drc,$(DECAP_WORK)/decap_case.gds,decap_case,$(DECAP_WORK)/drc,--mp=$(THREADS) --disable_extra_rules --no_density)
	python3 tests/decap/decap_report.py $(DECAP_WORK)/drc/decap_case_decap_case_full.lyrdb \
	    $(DECAP_WORK)/segments.csv --table $(DECAP_WORK)/results.csv | tee $(DECAP_WORK)/report.txt

# Show that the report refuses a run without the control's markers and a missing run
decap-drc-bad:
	@echo "decap-drc-bad: the report must refuse two broken runs of $(DECAP_WORK)"
	@test -f $(DECAP_WORK)/drc/decap_case_decap_case_full.lyrdb || { echo "decap-drc-bad: FAIL, run make decap-drc first"; exit 1; }
	@rm -f $(DECAP_WORK)/missing.lyrdb
	@python3 tests/decap/drop_markers.py M1.b < $(DECAP_WORK)/drc/decap_case_decap_case_full.lyrdb > $(DECAP_WORK)/no_control.lyrdb
	@for case in no_control missing; do \
	    if python3 tests/decap/decap_report.py $(DECAP_WORK)/$$case.lyrdb $(DECAP_WORK)/segments.csv > $(DECAP_WORK)/$$case.log 2>&1; then \
	        echo "decap-drc-bad: FAIL, the $$case run passed"; exit 1; \
	    fi; \
	    grep -q "decap_report: FAIL" $(DECAP_WORK)/$$case.log; \
	    echo "decap-drc-bad: $$case: $$(grep 'decap_report: FAIL' $(DECAP_WORK)/$$case.log)"; \
	done
	@echo "decap-drc-bad: PASS, both broken runs are refused"

# The routed layout with decap in every gap, checked by the Metal1 rules alone
# The whole deck takes far longer on the die, and only Metal1 is in question.
decap-drc-routed: $(DECAP_ROUTED_DEF)
	@echo "decap-drc-routed: decap fill of $(DECAP_ROUTED_DEF) against the Metal1 rules, in $(DECAP_WORK)"
	@mkdir -p $(DECAP_WORK)
	BUILD=$(DECAP_WORK) PROJECT=$(CURDIR) DECAP_ROUTED_DEF=$(DECAP_ROUTED_DEF) DECAP_FILLED_DEF=$(DECAP_WORK)/routed.def \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit tests/decap/decap_fill.tcl 2>&1 | tee $(DECAP_WORK)/routed_fill.log
	$(call decap_stream,$(DECAP_WORK)/routed.def,capture_engine,$(DECAP_TECH_LEF) $(DECAP_CELL_LEF) $(DECAP_SRAM_LEF),$(DECAP_CELL_GDS) $(DECAP_SRAM_GDS),$(DECAP_WORK)/routed.gds)
	$(call decap_kit_drc,$(DECAP_WORK)/routed.gds,capture_engine,$(DECAP_WORK)/routed_drc,$(DECAP_ROUTED_RULES))
	python3 tests/decap/routed_markers.py $$(ls $(DECAP_WORK)/routed_drc/routed_capture_engine_*.lyrdb) \
	    $(DECAP_WORK)/routed.def --lef $(DECAP_CELL_LEF) --lef $(DECAP_SRAM_LEF) --tech-lef $(DECAP_TECH_LEF) --control 1.5 1.5 6.5 6.5 \
	    | tee $(DECAP_WORK)/routed_report.txt
