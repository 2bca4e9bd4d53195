include tools/spare_map.mk

POLARITY_BUILD ?= build/polarity
POLARITY_BASE ?= final
POLARITY_PATCHED ?= $(POLARITY_BUILD)/synth/synth.v
POLARITY_CHANGE ?= $(BUILD)/polarity_change.json
POLARITY_REACH ?= 600
POLARITY_MAP_FLAGS ?=
POLARITY_MAP_WITHHELD ?= sg13g2_sdfrbpq_1
POLARITY_MAP = $(BUILD)/polarity_map/$(POLARITY_BASE)
POLARITY_MAP_ARGS = --base-netlist $(BUILD)/$(POLARITY_BASE).v --base-def $(BUILD)/$(POLARITY_BASE).def \
    --patched $(POLARITY_PATCHED) $(addprefix --liberty ,$(SLOW_LIBS)) \
    --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    --lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    --skip-port 'scan_out\[\d+\]' --reach $(POLARITY_REACH) --logic $(POLARITY_MAP)/logic.v $(POLARITY_MAP_FLAGS)
POLARITY_MAP_INPUTS = $(BUILD)/$(POLARITY_BASE).v $(BUILD)/$(POLARITY_BASE).def $(POLARITY_PATCHED) eco/polarity/spare_map.py

.PHONY: polarity-map polarity-map-bad

$(POLARITY_MAP)/logic.v $(POLARITY_MAP)/dont_use.txt &: $(POLARITY_MAP_INPUTS)
	@mkdir -p $(POLARITY_MAP)
	python3 eco/polarity/spare_map.py $(POLARITY_MAP_ARGS) --dont-use $(POLARITY_MAP)/dont_use.txt

$(POLARITY_MAP)/mapped.v: $(POLARITY_MAP)/logic.v $(POLARITY_MAP)/dont_use.txt tools/spare_map.mk
	$(call map_spare_logic,polarity_logic,$(POLARITY_MAP)/logic.v,$(POLARITY_MAP)/dont_use.txt,$@)

$(POLARITY_MAP)/changes.json $(POLARITY_MAP)/report.txt &: $(POLARITY_MAP)/mapped.v $(POLARITY_MAP_INPUTS)
	python3 eco/polarity/spare_map.py $(POLARITY_MAP_ARGS) --mapped $(POLARITY_MAP)/mapped.v \
	    --changes $(POLARITY_MAP)/changes.json --report $(POLARITY_MAP)/report.txt

ifeq ($(POLARITY_BASE),final)
$(POLARITY_CHANGE): $(POLARITY_MAP)/changes.json
	cp $< $@
endif

polarity-map: $(POLARITY_MAP)/changes.json
	@cat $(POLARITY_MAP)/report.txt

polarity-map-bad: $(POLARITY_MAP)/mapped.v
	@mkdir -p $(POLARITY_MAP)/bad
	@echo "polarity-map-bad: the mapping must fail with every spare of type $(POLARITY_MAP_WITHHELD) withheld"
	@if python3 eco/polarity/spare_map.py $(POLARITY_MAP_ARGS) --mapped $(POLARITY_MAP)/mapped.v \
	        --withhold $(POLARITY_MAP_WITHHELD) --changes $(POLARITY_MAP)/bad/changes.json \
	        --report $(POLARITY_MAP)/bad/report.txt > $(POLARITY_MAP)/bad/withheld.log 2>&1; then \
	    echo "polarity-map-bad: FAIL, the mapping passed without $(POLARITY_MAP_WITHHELD)"; exit 1; \
	fi
	@grep "spare-map: FAIL" $(POLARITY_MAP)/bad/withheld.log
	@grep -q "no free spare of type $(POLARITY_MAP_WITHHELD)" $(POLARITY_MAP)/bad/withheld.log || \
	    { echo "polarity-map-bad: FAIL, the mapping failed for another reason"; exit 1; }
	@echo "polarity-map-bad: PASS, the missing $(POLARITY_MAP_WITHHELD) is refused"
