# Equivalence of the changed layout

# The job is the one of the base revision, with the patched RTL copy as the reference and the
# stages of its own synthesis as hints. Like the base job it runs in the resolved build folder,
# with its inputs one folder below. The revision names the work folder and the logs, eco by default.
# The routed base runs the same job with the base RTL and its own stages. The clock tree stage splits
# clock gates into copies, which the checker cannot pair with any register of the reference, so each
# copy is merged back into its gate once its clock and enables are shown to come from the gate's.
ECO_EQUIV_NAME = $(or $(4),eco)
ECO_EQUIV_WORK = $(or $(realpath $(BUILD)),$(error the build folder $(BUILD) is missing))/$(ECO_EQUIV_NAME)_equiv
ECO_EQUIV_LOG = $(abspath $(BUILD))/logs/$(ECO_EQUIV_NAME)_equiv.log

# The checker's answer can depend on its thread count (the refused case gave no answer at 4
# threads and a difference at 6), so every equivalence job runs at one fixed count, whatever
# THREADS the build has.
ECO_EQUIV_THREADS = 6

# $(call prepare_eco_equivalence,netlist,rtl files,stages folder[,revision])
define prepare_eco_equivalence
rm -rf $(ECO_EQUIV_WORK) && mkdir -p $(ECO_EQUIV_WORK)/in $(BUILD)/logs
$(SYNTH) ref --top $(LEVEL) -G PATTERNS=$(PATTERNS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(ECO_EQUIV_WORK)/in/reference.findings -o $(ECO_EQUIV_WORK)/in/reference.v $(2) 2>&1 | tee $(BUILD)/logs/$(ECO_EQUIV_NAME)_reference.log
python3 scripts/drop_ports.py scan_out < $(1) | python3 scripts/merge_gate_copies.py > $(ECO_EQUIV_WORK)/in/place.v
cp -r $(3) $(ECO_EQUIV_WORK)/in/stages
sed -e "s|@TOP@|$(LEVEL)|" -e "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv.yaml > $(ECO_EQUIV_WORK)/job.yaml
echo "threads: $(ECO_EQUIV_THREADS)" >> $(ECO_EQUIV_WORK)/job.yaml
endef

# $(call run_eco_equivalence,netlist,rtl files,stages folder[,revision])
define run_eco_equivalence
$(call prepare_eco_equivalence,$(1),$(2),$(3),$(4))
cd $(ECO_EQUIV_WORK) && $(EQUIV) --config job.yaml 2>&1 | tee $(ECO_EQUIV_LOG)
endef

# $(call refuse_eco_equivalence,netlist,rtl files,stages folder[,revision])
# Only a proven difference (exit 1) passes. No answer (exit 2) or a refused input fails, because it
# shows nothing about the netlist.
define refuse_eco_equivalence
$(call prepare_eco_equivalence,$(1),$(2),$(3),$(4))
cd $(ECO_EQUIV_WORK); status=0; $(EQUIV) --config job.yaml > $(ECO_EQUIV_LOG) 2>&1 || status=$$?; \
grep -E 'diagnosis: suspect|Verdict' $(ECO_EQUIV_LOG) | cut -d ' ' -f 5- || true; \
if [ $$status -ne 1 ]; then \
    echo "$(ECO_EQUIV_NAME)_equiv: FAIL, the checker ended with exit $$status, not with a difference (exit 1)"; exit 1; \
fi
endef
