# ============================================================================
# crossings.mk   Clock crossing classification of the synthesized netlist
# ============================================================================

.PHONY: crossings crossings-cases hold-reconcile

crossings: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/crossings
	$(PYTHON) scripts/check_crossings.py $< --list $(BUILD)/crossings/list.txt \
	  --hold-list $(BUILD)/crossings/hold_list.txt

# Verdicts on two safe cases and six planted faults, then the routed
# bounds on a trimmed routed run with planted late arcs
crossings-cases:
	tests/cases/crossings/run_cases.sh $(BUILD)/crossings-cases $(PYTHON)
	tests/cases/cdc/run_cases.sh $(BUILD)/crossings-routed-cases $(PYTHON)

# Inputs that the hold check of the committed seed cannot time, matched to
# the list of the synthesized netlist, after make pnr and outside CI
hold-reconcile: crossings
	$(PYTHON) scripts/hold_reconcile.py $(BUILD)/pnr/seed$(SEED) $(BUILD)/crossings/hold_list.txt
