# Equivalence of the changed layout

# The job is the one of the base revision, with the patched RTL copy as the reference and the
# stages of its own synthesis as hints. Like the base job it runs in the resolved build folder,
# with its inputs one folder below. The revision names the work folder and the logs, eco by default.
ECO_EQUIV_NAME = $(or $(4),eco)
ECO_EQUIV_WORK = $(or $(realpath $(BUILD)),$(error the build folder $(BUILD) is missing))/$(ECO_EQUIV_NAME)_equiv

# $(call run_eco_equivalence,netlist,rtl files,stages folder[,revision])
define run_eco_equivalence
rm -rf $(ECO_EQUIV_WORK) && mkdir -p $(ECO_EQUIV_WORK)/in $(BUILD)/logs
$(SYNTH) ref --top capture_engine -G PATTERNS=$(PATTERNS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(ECO_EQUIV_WORK)/in/reference.findings -o $(ECO_EQUIV_WORK)/in/reference.v $(2) 2>&1 | tee $(BUILD)/logs/$(ECO_EQUIV_NAME)_reference.log
python3 scripts/drop_ports.py scan_out < $(1) > $(ECO_EQUIV_WORK)/in/place.v
cp -r $(3) $(ECO_EQUIV_WORK)/in/stages
sed -e "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv.yaml > $(ECO_EQUIV_WORK)/job.yaml
echo "threads: $(THREADS)" >> $(ECO_EQUIV_WORK)/job.yaml
cd $(ECO_EQUIV_WORK) && $(EQUIV) --config job.yaml 2>&1 | tee $(abspath $(BUILD))/logs/$(ECO_EQUIV_NAME)_equiv.log
endef
