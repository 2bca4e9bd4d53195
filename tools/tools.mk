# Team tools

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck
THREADS ?= 8

PNR_FLAGS = -exit -threads $(THREADS)
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
define run_synthesis
BUILD=$(BUILD) PROJECT=$(CURDIR) LEVEL=$(LEVEL) ROWS=$(ROWS) PATTERNS=$(PATTERNS) THREADS=$(THREADS) CAPTURE_PERIOD=$(CAPTURE_PERIOD) $(SYNTH) tools/synth.tcl 2>&1 | tee $(BUILD)/logs/synth.log
python3 tools/cell_counts.py $(BUILD)/synth_cells.txt | tee $(BUILD)/synth_units.txt
endef

# Layout script
define run_pnr
BUILD=$(BUILD) PROJECT=$(CURDIR) LEVEL=$(LEVEL) CAPTURE_PERIOD=$(CAPTURE_PERIOD) $(PNR) $(PNR_FLAGS) $(1) 2>&1 | tee $(BUILD)/logs/$(2).log
endef

# Equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs inside its working folder,
# so it runs in the resolved folder and reads its inputs from the folder below.
EQUIV_WORK = $(or $(realpath $(BUILD)),$(error the build folder $(BUILD) is missing))/equiv
define run_equivalence
rm -rf $(EQUIV_WORK) && mkdir -p $(EQUIV_WORK)/in
$(SYNTH) ref --top $(LEVEL) -G PATTERNS=$(PATTERNS) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
    --findings $(EQUIV_WORK)/in/reference.findings -o $(EQUIV_WORK)/in/reference.v $(RTL) 2>&1 | tee $(BUILD)/logs/reference.log
python3 scripts/drop_ports.py scan_out < $(BUILD)/place.v > $(EQUIV_WORK)/in/place.v
cp -r $(BUILD)/synth_stages $(EQUIV_WORK)/in/stages
sed -e "s|@TOP@|$(LEVEL)|" -e "s|@SLOW_LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))|" tools/equiv.yaml > $(EQUIV_WORK)/job.yaml
cd $(EQUIV_WORK) && $(EQUIV) --config job.yaml 2>&1 | tee $(abspath $(BUILD))/logs/equiv.log
endef
