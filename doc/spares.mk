# Spare cell checks

SPARE_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_REACH = python3 scripts/spare_reach.py --settings flow/settings.tcl --liberty $(SPARE_LIBERTY)
SPARE_BAD_PITCH = 20000

.PHONY: spare-reach spare-reach-bad

# Reach of the spare buffers against the south band's pitch
spare-reach:
	$(if $(KIT),,$(error $@: KIT is not defined, run it through the root Makefile))
	$(SPARE_REACH)

# Show that the check refuses a pitch beyond the reach
spare-reach-bad:
	$(if $(KIT),,$(error $@: KIT is not defined, run it through the root Makefile))
	@echo "spare-reach-bad: the check must refuse a pitch of $(SPARE_BAD_PITCH) um"
	@if output=$$($(SPARE_REACH) --pitch $(SPARE_BAD_PITCH) 2>&1); then \
	    echo "$$output"; echo "spare-reach-bad: FAIL, the pitch of $(SPARE_BAD_PITCH) um passed"; exit 1; \
	fi; \
	echo "$$output" | grep "spare_reach: FAIL, a pitch of" \
	    || { echo "$$output"; echo "spare-reach-bad: FAIL, the check stopped for another reason"; exit 1; }
	@echo "spare-reach-bad: PASS, the pitch is refused"
