# Trigger-polarity revision on the routed base layout

POLARITY_CHANGE = $(BUILD)/polarity_change.json
POLARITY_LAYOUT_CHECKS = polarity-map-bad polarity-layout polarity-changes polarity-changes-bad

# Map the change onto the spare cells
# Repeaters stand at most 800 um apart, well inside the slew reach of a spare buffer (plan, Spare
# cells). On the 2.1 base 72 spares have a pin under another net's Metal2 wire, and at 600 um the
# bit found no free buffer between the south band's second and fourth islands.
POLARITY_REACH = 800

# The polarity flop, its data stage and its two reset stages take the flops of the ring controller's
# island, where the write decode of 0x002 and the read-back are local, so only the bit's static output
# crosses the die.
POLARITY_MAP_FLAGS = --island 'ring_controller.trigger_polarity*=ring' --island 'ring_controller.polarity_data*=ring' \
    --island 'polarity_reset*=ring'
include eco/polarity/map.mk

.PHONY: polarity-layout polarity-changes polarity-changes-bad polarity-signoff

# Rewire the spare cells and route the changed nets alone, then splice their wires into the base
$(STAMPS)/polarity.md5: $(BUILD)/final.def $(POLARITY_CHANGE) eco/polarity/splice.py eco/polarity/hold_upper.py scripts/def_to_gds.py \
        $(call sources,flow/polarity.tcl) $(call sources,flow/polarity_finish.tcl) $(FUNC_SDC) FORCE
	$(call stamp)

$(BUILD)/polarity.odb $(BUILD)/polarity.def $(BUILD)/polarity.v $(BUILD)/polarity.gds: private CAPTURE_PERIOD = $(STANDARD_PERIOD)
$(BUILD)/polarity.odb $(BUILD)/polarity.def $(BUILD)/polarity.v $(BUILD)/polarity.gds &: $(STAMPS)/polarity.md5
	@echo "polarity: metal-only change on the spare cells of the routed base"
	python3 eco/polarity/hold_upper.py --def $(BUILD)/final.def --changes $(POLARITY_CHANGE) \
	    --out $(BUILD)/polarity_base.def
	POLARITY_CHANGE=$(abspath $(POLARITY_CHANGE)) POLARITY_BASE_DEF=$(abspath $(BUILD)/polarity_base.def) \
	    $(call run_pnr,flow/polarity.tcl,polarity)
	python3 eco/polarity/splice.py --open $(BUILD)/polarity_open.def --routed $(BUILD)/polarity_routed.def \
	    --nets $(BUILD)/polarity_nets.txt --kept $(BUILD)/polarity_kept.txt --base $(BUILD)/final.def \
	    --out $(BUILD)/polarity.def
	$(call run_pnr,flow/polarity_finish.tcl,polarity_finish)

polarity-layout: $(BUILD)/polarity.odb $(BUILD)/polarity.def $(BUILD)/polarity.v $(BUILD)/polarity.gds

# Report the spares used, the nets routed again, the layers changed and the slack from the bit to the pin
# The layout stage writes every path into trigger_out to polarity_pin_timing.txt with polarity.def.
polarity_changes = python3 eco/polarity/change_report.py --base $(BUILD)/final.def --changed $(1) --report $(2) \
    --change $(POLARITY_CHANGE) --timing $(if $(3),$(3),$(BUILD)/polarity_pin_timing.txt)

polarity-changes: $(BUILD)/final.def $(BUILD)/polarity.def $(POLARITY_CHANGE) eco/polarity/change_report.py
	$(call polarity_changes,$(BUILD)/polarity.def,$(BUILD)/polarity_changes.txt)

# Show that the report refuses a layout with one Metal4 wire shifted by a track, one with a fill cell
# moved by a site, a timing report without the path from the bit to the pin, and one in which that
# path has 0.5 ns more output delay
POLARITY_BAD = $(BUILD)/polarity_changes_bad

polarity-changes-bad: polarity-changes
	@mkdir -p $(POLARITY_BAD)
	@echo "polarity-changes-bad: the report must refuse a shifted Metal4 wire"
	@awk '!done && /^NETS /{nets = 1} nets && !done && /NEW Metal4 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ { \
	        $$4 += 480; done = 1 } { print }' $(BUILD)/polarity.def > $(POLARITY_BAD)/metal4.def
	@if $(call polarity_changes,$(POLARITY_BAD)/metal4.def,$(POLARITY_BAD)/metal4.txt) > $(POLARITY_BAD)/metal4.log 2>&1; then \
	    echo "polarity-changes-bad: FAIL, the shifted Metal4 wire passed"; exit 1; \
	fi
	@grep "FAULT" $(POLARITY_BAD)/metal4.log
	@grep -q "on the frozen layer Metal4" $(POLARITY_BAD)/metal4.txt
	@echo "polarity-changes-bad: the report must refuse a moved fill cell"
	@awk '!done && /^COMPONENTS /{cells = 1} cells && !done && / sg13g2_fill_1 .*\+ PLACED/ { \
	        for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 480; done = 1 } } { print }' \
	    $(BUILD)/polarity.def > $(POLARITY_BAD)/fill.def
	@if $(call polarity_changes,$(POLARITY_BAD)/fill.def,$(POLARITY_BAD)/fill.txt) > $(POLARITY_BAD)/fill.log 2>&1; then \
	    echo "polarity-changes-bad: FAIL, the moved fill cell passed"; exit 1; \
	fi
	@grep "FAULT" $(POLARITY_BAD)/fill.log
	@grep -q "^Cells resized or moved: 1$$" $(POLARITY_BAD)/fill.txt
	@echo "polarity-changes-bad: the report must refuse a timing report without the path from the bit to the pin"
	@sed -e 's/^Endpoint: trigger_out (/Endpoint: scan_out[0] (/' $(BUILD)/polarity_pin_timing.txt > $(POLARITY_BAD)/missing_timing.txt
	@if $(call polarity_changes,$(BUILD)/polarity.def,$(POLARITY_BAD)/missing.txt,$(POLARITY_BAD)/missing_timing.txt) \
	        > $(POLARITY_BAD)/missing.log 2>&1; then \
	    echo "polarity-changes-bad: FAIL, the report passed without the path"; exit 1; \
	fi
	@grep "FAULT no setup path" $(POLARITY_BAD)/missing.log
	@echo "polarity-changes-bad: the report must refuse the path from the bit to the pin with its slack and 0.1 ns more output delay"
	@late=$$(awk '/ slack \(MET\)$$/ && $$1 > worst { worst = $$1 } END { printf "%.3f", worst + 0.1 }' $(BUILD)/polarity_pin_timing.txt); \
	awk -v late=$$late '/^Startpoint: /{pin = 0} /^Endpoint: trigger_out \(/{pin = 1} \
	        pin && / output external delay$$/ { $$0 = sprintf("%32.3f %8.3f   output external delay", $$1 - late, $$2 - late) } \
	        pin && / data required time$$/ { $$0 = sprintf("%41.3f   data required time", $$1 - late) } \
	        pin && / slack \(MET\)$$/ { $$0 = sprintf("%41.3f   slack (VIOLATED)", $$1 - late) } { print }' \
	    $(BUILD)/polarity_pin_timing.txt > $(POLARITY_BAD)/late_timing.txt
	@if $(call polarity_changes,$(BUILD)/polarity.def,$(POLARITY_BAD)/late.txt,$(POLARITY_BAD)/late_timing.txt) \
	        > $(POLARITY_BAD)/late.log 2>&1; then \
	    echo "polarity-changes-bad: FAIL, the report passed the late path"; exit 1; \
	fi
	@grep "FAULT the path from .* to trigger_out misses its budget" $(POLARITY_BAD)/late.log
	@echo "polarity-changes-bad: PASS, all four cases are refused"

# Sign off the polarity revision
polarity-signoff: polarity-checks views-polarity
	signoff run $(SIGNOFF_CONFIG) -D revision=polarity -j $(THREADS) $(SIGNOFF_FLAGS)
