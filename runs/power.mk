# Power breakdown

POWER_RUN ?= build/signoff/capture_engine_fast
POWER_NETLIST ?=
POWER_REPORT = python3 scripts/power_report.py
POWER_REPORT_BAD = $(BUILD)/power_report_bad
POWER_OUT ?= $(BUILD)/power_report.rst

.PHONY: power-report power-report-bad

# Power by group, unit and held register of a sign-off run
# The netlist defaults to the run's own layout/final.v, which matches its power table.
power-report:
	@mkdir -p $(BUILD)
	$(POWER_REPORT) $(POWER_RUN) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) -o $(POWER_OUT)

# Show that the breakdown refuses a missing power table, an unparsed row and a register without activity
# Each case links the run's files and writes its one broken file anew, so the run itself is left alone.
power-report-bad:
	@echo "power-report-bad: the breakdown must refuse three broken copies of $(POWER_RUN)"
	@test -f $(POWER_RUN)/power/instances.tsv -a -f $(POWER_RUN)/activity/activity.tcl \
	    || { echo "power-report-bad: FAIL, no power table or activity in $(POWER_RUN)"; exit 1; }
	@rm -rf $(POWER_REPORT_BAD)
	@run=$$(cd $(POWER_RUN) && pwd); \
	for case in missing garbled unheld; do \
	    copy=$(POWER_REPORT_BAD)/$$case; \
	    mkdir -p $$copy/power $$copy/activity $$copy/layout; \
	    ln -s $$run/report.json $$copy/report.json; \
	    ln -s $$run/power/instances.tsv $$copy/power/instances.tsv; \
	    ln -s $$run/activity/activity.tcl $$copy/activity/activity.tcl; \
	    if [ -f $$run/layout/final.v ]; then ln -s $$run/layout/final.v $$copy/layout/final.v; fi; \
	done
	@rm $(POWER_REPORT_BAD)/missing/power/instances.tsv
	@rm $(POWER_REPORT_BAD)/garbled/power/instances.tsv
	@awk 'BEGIN { FS = OFS = "\t" } $$2 ~ /sdfrbpq/ && !done { $$0 = $$1 OFS $$2 OFS $$3 OFS $$4 OFS $$5 " " $$6; done = 1 } 1' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_REPORT_BAD)/garbled/power/instances.tsv
	@rm $(POWER_REPORT_BAD)/unheld/activity/activity.tcl
	@awk '/_DFF[^"]*\.Q\)"/ && !done { done = 1; next } 1' \
	    $(POWER_RUN)/activity/activity.tcl > $(POWER_REPORT_BAD)/unheld/activity/activity.tcl
	@for case in missing:"missing power table" garbled:"unparsed row" unheld:"no activity line for"; do \
	    name=$${case%%:*}; reason=$${case#*:}; \
	    if $(POWER_REPORT) $(POWER_REPORT_BAD)/$$name $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	        > $(POWER_REPORT_BAD)/$$name.log 2>&1; then \
	        echo "power-report-bad: FAIL, the $$name case passed"; exit 1; \
	    fi; \
	    grep -q "power_report: FAIL, $$reason" $(POWER_REPORT_BAD)/$$name.log \
	        || { tail -3 $(POWER_REPORT_BAD)/$$name.log; echo "power-report-bad: FAIL, the $$name case stopped for another reason"; exit 1; }; \
	    echo "power-report-bad: $$name: $$(grep 'power_report: FAIL' $(POWER_REPORT_BAD)/$$name.log)"; \
	done
	@echo "power-report-bad: PASS, every broken copy is refused"
