# Own SRAM model of the derivative against the kit's

SRAM_MODEL = tb/sram_1024x64_model.sv
SRAM_MODEL_BENCH = tb/sram_model_compare_tb.sv
SRAM_MODEL_DIR = build/sram_model

.PHONY: sram-model-compare sram-model-compare-bad

# The kit's wrapper of the same name and the level's model leave the run, and the bench drives the kit's
# core model beside the own one.
sram-model-compare sram-model-compare-bad: GATE_MODELS := $(filter-out %/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODEL),$(GATE_MODELS))

# Compare both models over random cycles of both ports
sram-model-compare: $(SRAM_MODEL) $(SRAM_MODEL_BENCH)
	$(need_simulate_rtl)
	@mkdir -p $(SRAM_MODEL_DIR)
	$(call simulate_rtl,$(SRAM_MODEL) $(SRAM_MODEL_BENCH),sram_model_compare_tb) 2>&1 | tee $(SRAM_MODEL_DIR)/compare.log
	@tail -n 1 $(SRAM_MODEL_DIR)/compare.log | grep -qx 'BENCH PASS'
	@echo "sram-model-compare: PASS"

# Show that the comparison fails on a model whose read word has one bit inverted
sram-model-compare-bad: $(SRAM_MODEL) $(SRAM_MODEL_BENCH)
	$(need_simulate_rtl)
	@mkdir -p $(SRAM_MODEL_DIR)
	sed -e 's/assign A_DOUT = data_out;/assign A_DOUT = data_out ^ 64'"'"'h1;/' $(SRAM_MODEL) > $(SRAM_MODEL_DIR)/inverted_bit.sv
	@grep -q "data_out ^ 64'h1" $(SRAM_MODEL_DIR)/inverted_bit.sv || { echo "sram-model-compare-bad: FAIL, the model's read line has changed"; exit 1; }
	@if $(call simulate_rtl,$(SRAM_MODEL_DIR)/inverted_bit.sv $(SRAM_MODEL_BENCH),sram_model_compare_tb) \
	    > $(SRAM_MODEL_DIR)/inverted_bit.log 2>&1 && tail -n 1 $(SRAM_MODEL_DIR)/inverted_bit.log | grep -qx 'BENCH PASS'; then \
	    echo "sram-model-compare-bad: FAIL, the model with an inverted bit passed"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(SRAM_MODEL_DIR)/inverted_bit.log
	@echo "sram-model-compare-bad: PASS, the broken model is refused"
