# Spare-cell mapping

SPARE_LIB = $(firstword $(SLOW_LIBS))

# Map a module of assignments onto the cells that the barred list leaves
# $(call map_spare_logic,top,logic,barred cells,netlist)
define map_spare_logic
$(SYNTH) --top $(1) --lib $(SPARE_LIB) --threads $(THREADS) $$(sed 's/^/--dont-use /' $(3)) -o $(4) $(2) 2>&1 | tee $(4:.v=.log)
endef
