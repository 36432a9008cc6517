# ============================================================================
# Makefile   Beamformer unit testbenches
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/bf/tb
RTL      := $(ROOT)/rtl
VFLAGS   := --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -I$(RTL)/generated

PRIMS    := $(ROOT)/tb/prims
BF_RTL   := $(RTL)/common/acam_pkg.sv $(RTL)/common/cdc_sync.sv $(RTL)/common/dsp_multiplier.sv \
            $(RTL)/bf/ebr_512x36.sv $(RTL)/bf/carrier_rom.sv $(RTL)/bf/delay_generator.sv $(RTL)/bf/focus_setup.sv \
            $(RTL)/bf/lane.sv $(RTL)/bf/map_bank.sv $(RTL)/bf/map_store.sv $(RTL)/bf/beamformer.sv \
            $(PRIMS)/MULT18X18D.sv $(PRIMS)/DP16KD.sv bf_reference.sv

.PHONY: test window fullsize clean

test: $(BUILD)/tb_lane/Vtb_lane $(BUILD)/tb_beamformer/Vtb_beamformer
	$(BUILD)/tb_lane/Vtb_lane > $(BUILD)/lane.log 2>&1; grep -E "PASS|FAIL" $(BUILD)/lane.log
	grep -q "^PASS" $(BUILD)/lane.log && ! grep -q "FAIL" $(BUILD)/lane.log
	for test in window fullscale focus reset; do \
	  $(BUILD)/tb_beamformer/Vtb_beamformer +test=$$test > $(BUILD)/$$test.log 2>&1; \
	  grep -E "PASS|FAIL" $(BUILD)/$$test.log; \
	  grep -q "PASS" $(BUILD)/$$test.log && ! grep -q "FAIL" $(BUILD)/$$test.log || exit 1; \
	done

# The windowed beamformer case alone, for planted map store faults
window: $(BUILD)/tb_beamformer/Vtb_beamformer
	$< +test=window > $(BUILD)/window.log 2>&1; grep -E "PASS|FAIL" $(BUILD)/window.log
	grep -q "PASS" $(BUILD)/window.log && ! grep -q "FAIL" $(BUILD)/window.log

fullsize: $(BUILD)/tb_beamformer/Vtb_beamformer
	for test in fullsize fullfocus; do \
	  $< +test=$$test > $(BUILD)/$$test.log 2>&1; grep -E "PASS|FAIL" $(BUILD)/$$test.log; \
	  grep -q "PASS" $(BUILD)/$$test.log && ! grep -q "FAIL" $(BUILD)/$$test.log || exit 1; \
	done

define VERILATE
	mkdir -p $(BUILD)/$(1)
	verilator $(VFLAGS) --top-module $(1) -Mdir $(BUILD)/$(1) $(BF_RTL) $(1).sv > $(BUILD)/$(1).build.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1).build.log; exit 1; }
endef

$(BUILD)/tb_lane/Vtb_lane: $(BF_RTL) tb_lane.sv
	$(call VERILATE,tb_lane)

$(BUILD)/tb_beamformer/Vtb_beamformer: $(BF_RTL) tb_beamformer.sv
	$(call VERILATE,tb_beamformer)

clean:
	rm -rf $(BUILD)
