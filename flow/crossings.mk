# ============================================================================
# crossings.mk   Clock crossing classification of the synthesized netlist
# ============================================================================

.PHONY: crossings crossings-cases

crossings: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/crossings
	$(PYTHON) scripts/check_crossings.py $< --list $(BUILD)/crossings/list.txt

# Verdicts on a safe case and four planted crossings
crossings-cases:
	tests/cases/crossings/run_cases.sh $(BUILD)/crossings-cases $(PYTHON)
