# Hand-off views of every revision

VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
REPORT_CORNERS = slow fast
RELEASED_VIEWS = $(LEVEL).lef $(VIEW_CORNERS:%=$(LEVEL)_%.lib)

.PHONY: views views-base views-fast views-eco views-polarity release-views

# Every view of one revision
view_files = $(addprefix $(VIEWS)/$(1)/,$(LEVEL).gds $(LEVEL).v $(LEVEL).lef \
    $(VIEW_CORNERS:%=$(LEVEL)_%.spef) $(VIEW_CORNERS:%=$(LEVEL)_%.lib) \
    $(VIEW_MODES:%=$(LEVEL)_%.sdc) \
    $(foreach mode,$(VIEW_MODES),$(REPORT_CORNERS:%=reports/timing_$(mode)_%.txt)))

# Rules of one revision, from its finished layout
# $(1) names the revision, $(2) its layout in BUILD and $(3) the capture period that its constraints
# and reports time.
define revision_views
$(VIEWS)/$(1)/%: private CAPTURE_PERIOD = $(3)

$(VIEWS)/$(1)/$(LEVEL).gds: $(BUILD)/$(2).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(2).gds $$@

$(VIEWS)/$(1)/$(LEVEL).v: $(BUILD)/$(2).odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(2).v $$@

$(VIEWS)/$(1)/$(LEVEL).lef: $(BUILD)/$(2).odb $(call sources,flow/abstract.tcl) scripts/views.py
	@echo "views: $(1) abstract"
	@mkdir -p $(BUILD)/logs
	REVISION=$(1) LAYOUT=$(2) $$(call run_pnr,flow/abstract.tcl,views_$(1)_abstract)
	python3 scripts/views.py check-lef $$@

$(VIEWS)/$(1)/$(LEVEL)_%.spef: $(BUILD)/$(2).odb $(call sources,flow/extract.tcl)
	@echo "views: $(1) parasitics, $$* corner"
	@mkdir -p $(BUILD)/logs
	REVISION=$(1) LAYOUT=$(2) CORNER=$$* $$(call run_pnr,flow/extract.tcl,views_$(1)_extract_$$*)

$(VIEWS)/$(1)/$(LEVEL)_%.sdc: constraints/%.sdc $(VIEW_CORNERS:%=$(VIEWS)/$(1)/$(LEVEL)_%.spef) \
        $(call sources,flow/resolve_sdc.tcl) scripts/views.py
	@echo "views: $(1) constraints, $$* mode"
	REVISION=$(1) LAYOUT=$(2) MODE=$$* $$(call run_pnr,flow/resolve_sdc.tcl,views_$(1)_sdc_$$*)
	python3 scripts/views.py check-sdc $$@

# Leave out the driving cells, which the timing views would count into every arc
$(VIEWS)/$(1)/timing_model.sdc: $(VIEWS)/$(1)/$(LEVEL)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS)/$(1)/$(LEVEL)_%.lib: $(VIEWS)/$(1)/timing_model.sdc $(VIEWS)/$(1)/$(LEVEL)_%.spef \
        $(call sources,flow/timing_model.tcl)
	@echo "views: $(1) timing view, $$* corner"
	REVISION=$(1) LAYOUT=$(2) CORNER=$$* $$(call run_pnr,flow/timing_model.tcl,views_$(1)_timing_model_$$*)

$(VIEWS)/$(1)/reports/timing_%.txt: $(VIEW_MODES:%=$(VIEWS)/$(1)/$(LEVEL)_%.sdc) \
        $(REPORT_CORNERS:%=$(VIEWS)/$(1)/$(LEVEL)_%.spef) $(call sources,flow/view_timing.tcl)
	@echo "views: $(1) timing report $$*"
	REVISION=$(1) LAYOUT=$(2) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    $$(call run_pnr,flow/view_timing.tcl,views_$(1)_timing_$$*)

views-$(1): $(call view_files,$(1))
endef

$(eval $(call revision_views,base,final,$(STANDARD_PERIOD)))
ifeq ($(LEVEL),capture_engine)
$(eval $(call revision_views,eco,eco,$(STANDARD_PERIOD)))
$(eval $(call revision_views,polarity,polarity,$(STANDARD_PERIOD)))

# Constraints and timing reports of the fast grade
# The fast grade is the base layout timed at 150 MHz, so its layout, netlist, abstract, timing views
# and parasitics are those of views/base, and only its constraints and reports are its own.
FAST_VIEWS = $(VIEWS)/fast
fast_view_files = $(addprefix $(FAST_VIEWS)/,$(VIEW_MODES:%=$(LEVEL)_%.sdc) \
    $(foreach mode,$(VIEW_MODES),$(REPORT_CORNERS:%=reports/timing_$(mode)_%.txt)))

$(FAST_VIEWS)/%: private CAPTURE_PERIOD = 6.666

$(FAST_VIEWS)/$(LEVEL)_%.spef: $(VIEWS)/base/$(LEVEL)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(FAST_VIEWS)/$(LEVEL)_%.sdc: constraints/%.sdc $(VIEW_CORNERS:%=$(FAST_VIEWS)/$(LEVEL)_%.spef) \
        $(call sources,flow/resolve_sdc.tcl) scripts/views.py
	@echo "views: fast grade constraints, $* mode"
	REVISION=fast LAYOUT=final MODE=$* $(call run_pnr,flow/resolve_sdc.tcl,views_fast_sdc_$*)
	python3 scripts/views.py check-sdc $@

$(FAST_VIEWS)/reports/timing_%.txt: $(VIEW_MODES:%=$(FAST_VIEWS)/$(LEVEL)_%.sdc) \
        $(REPORT_CORNERS:%=$(FAST_VIEWS)/$(LEVEL)_%.spef) $(call sources,flow/view_timing.tcl)
	@echo "views: fast grade timing report $*"
	REVISION=fast LAYOUT=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call run_pnr,flow/view_timing.tcl,views_fast_timing_$*)

views-fast: $(fast_view_files)

views: views-base views-fast views-eco views-polarity

# Copy the released views into the repository
# The built views already carry their header, so the released copies equal them byte for byte.
REVISIONS = base eco polarity

release-views: $(foreach revision,$(REVISIONS),$(RELEASED_VIEWS:%=$(VIEWS)/$(revision)/%))
	$(foreach revision,$(REVISIONS),mkdir -p views/$(revision) && cp $(RELEASED_VIEWS:%=$(VIEWS)/$(revision)/%) views/$(revision)/;)
	@echo "release-views: $(words $^) views copied to views/$(subst $(space),$(comma) views/,$(REVISIONS))"
else
# The derivative has one revision, made like the base, and its released views go to views/deep
views: views-base

release-views: $(RELEASED_VIEWS:%=$(VIEWS)/base/%)
	mkdir -p views/deep && cp $^ views/deep/
	@echo "release-views: $(words $^) views copied to views/deep"
endif
