# ============================================================================
# Makefile   Build, test and implementation targets of the image
# ============================================================================

BUILD      ?= build
PYTHON     ?= /usr/bin/python3
JOBS       ?= 8
# The committed seed is set here or on the command line, never taken from
# an environment variable of the same name. Release 2.2 commits seed 1,
# which closed with clk_bf and clk_mem both above their bars once capture
# frame requests ended at the video port, while seed 3, committed before,
# closed with clk_bf at 130.62 MHz (runs/capture-ends-2.2). Releases 1.0 to
# 2.1 committed seed 4.
SEED       := 1
TOP        := acam_top

DEVICE     := --85k --package CABGA381 --speed 8 --threads 1
LPF        := constraints/acam.lpf

RTL_PKG    := rtl/common/acam_pkg.sv
RTL_ALL    := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*.sv')))
RTL_SIM    := $(filter-out rtl/clk/acam_pll.sv,$(RTL_ALL))
SIM_EXTRA  := $(sort $(wildcard tb/sim/*.sv tb/prims/*.sv))

.PHONY: ci assert-plants gray-checks floorplan-cases names hold-cases io-cases io-check release-pins release-pins-cases lint check fourstate unit unit-host unit-fe unit-mem unit-mem-faults unit-bf unit-bf-window model-test synth pack pnr seeds ooc growth growth-cases acceptance health-acceptance selftest-whole full mutants clean

# ============================================================================
# Continuous integration
# ============================================================================

# The short cases are the longest chain, so their testbench build and then
# the cases start first, and synthesis, which the netlist checks wait for,
# starts beside the build
ci: $(BUILD)/tb/obj/Vacam_top $(BUILD)/synth/$(TOP).json tb-short check lint fourstate assert-plants unit unit-mem-faults model-test prims-check synth pack crossings gray-checks names crossings-cases flash flash-faults golden-cases release-pins release-pins-cases mutants hold-cases io-cases growth-cases floorplan-cases

# ============================================================================
# Static checks
# ============================================================================

check:
	$(PYTHON) scripts/check_pins.py $(LPF)
	$(PYTHON) scripts/design_filters.py --check
	$(PYTHON) scripts/check_docs.py

# The simulation clock generator and the primitive models carry timescales
# and delays that the RTL does not, so those two warnings are waived here.
lint:
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl/generated --top-module $(TOP) $(RTL_SIM) $(SIM_EXTRA)
	iverilog -g2012 -Irtl/generated -s $(TOP) -o $(BUILD)/lint/acam_top.vvp $(RTL_SIM) $(SIM_EXTRA)
	yosys -q -p "read_slang --empty-blackboxes -D SYNTHESIS -I rtl/generated flow/ecp5_cells.sv $(RTL_ALL) --top $(TOP); hierarchy -check -top $(TOP)"

# Control outputs known after reset, in a four-state simulator
fourstate:
	mkdir -p $(BUILD)/fourstate
	iverilog -g2012 -Irtl/generated -s tb_fourstate -o $(BUILD)/fourstate/tb.vvp \
	  tb/fourstate/tb_fourstate.sv $(RTL_SIM) $(SIM_EXTRA)
	vvp -n $(BUILD)/fourstate/tb.vvp > $(BUILD)/fourstate/run.log 2>&1; tail -3 $(BUILD)/fourstate/run.log
	grep -q "^PASS tb_fourstate" $(BUILD)/fourstate/run.log

# ============================================================================
# Lockstep and Gray code checks
# ============================================================================

# Each planted copy must stop its bench in the check named. The health
# monitor phase one ahead and unit 3 released from reset one cycle late run
# in the four-state bench, the early written pulse and the level monitor
# taking the units in reverse order in their unit benches, and the binary
# pointer in the dual-clock FIFO bench.
PLANTS := $(BUILD)/assert-plants

define fourstate_plant
	mkdir -p $(PLANTS)/$(1)
	$(2) > $(PLANTS)/$(1)/$(notdir $(3))
	! cmp -s $(3) $(PLANTS)/$(1)/$(notdir $(3))
	iverilog -g2012 -Irtl/generated -s tb_fourstate -o $(PLANTS)/$(1)/tb.vvp tb/fourstate/tb_fourstate.sv \
	  $(filter-out $(3),$(RTL_SIM)) $(PLANTS)/$(1)/$(notdir $(3)) $(SIM_EXTRA) 2> $(PLANTS)/$(1)/build.log
	! vvp -n $(PLANTS)/$(1)/tb.vvp > $(PLANTS)/$(1)/run.log 2>&1
	grep -q "$(4)" $(PLANTS)/$(1)/run.log && ! grep -q "^PASS" $(PLANTS)/$(1)/run.log
	echo "planted $(1) caught: $$(grep -m1 "$(4)" $(PLANTS)/$(1)/run.log)"
endef

# The timing copy of unit 3 takes the reset one cycle longer
UNIT_LATE = perl -0pe 's/(  for \(genvar unit = 0; unit < 4; unit\+\+\) begin : units\n)/  logic rst_late;\n  logic [3:0] unit_reset;\n  always_ff \@(posedge clk_fe) rst_late <= rst_fe;\n  assign unit_reset = {rst_late, {3{rst_fe}}};\n\n$$1/; \
            s/(      \.rst_fe            \()rst_fe\),/$$1unit_reset[unit]),/' rtl/fe/front_end.sv

assert-plants:
	$(call fourstate_plant,phase_ahead,sed "s/      phase       <= '0;/      phase       <= 4'd1;/" rtl/fe/pdm_health.sv,rtl/fe/pdm_health.sv,health monitor at phase 1)
	$(call fourstate_plant,unit_late,$(UNIT_LATE),rtl/fe/front_end.sv,timing copy of unit 3)
	$(MAKE) -C tb/unit/fe order_plants BUILD=$(abspath $(BUILD))/unit/fe
	$(MAKE) -C tb/unit/mem gray-plant BUILD=$(abspath $(BUILD))/unit/mem

# Every Gray code source that the crossing check names is covered by a
# Gray code check, and every check by a source. The script must fail with
# the written count left unchecked and with a check of a binary pointer.
GRAY_CASES := $(BUILD)/gray-checks

gray-checks: crossings
	$(PYTHON) scripts/check_gray_checks.py $(BUILD)/synth/$(TOP).json $(BUILD)/crossings/list.txt tb/sim
	rm -rf $(GRAY_CASES) && mkdir -p $(GRAY_CASES)/unchecked $(GRAY_CASES)/stray
	sed '/^bind map_scheduler gray_code_check/,/^);/d' tb/sim/gray_code_check.sv > $(GRAY_CASES)/unchecked/gray_code_check.sv
	! cmp -s tb/sim/gray_code_check.sv $(GRAY_CASES)/unchecked/gray_code_check.sv
	! $(PYTHON) scripts/check_gray_checks.py $(BUILD)/synth/$(TOP).json $(BUILD)/crossings/list.txt \
	  $(GRAY_CASES)/unchecked > $(GRAY_CASES)/unchecked.log
	grep -q "^ERROR Gray source written_gray of rtl/fe/map_scheduler.sv (scheduler) has no check" $(GRAY_CASES)/unchecked.log
	cp tb/sim/gray_code_check.sv $(GRAY_CASES)/stray/
	echo "bind async_fifo gray_code_check stray (.clock (wr_clk), .clearing (wr_rst), .code (wr_bin));" \
	  >> $(GRAY_CASES)/stray/gray_code_check.sv
	! $(PYTHON) scripts/check_gray_checks.py $(BUILD)/synth/$(TOP).json $(BUILD)/crossings/list.txt \
	  $(GRAY_CASES)/stray > $(GRAY_CASES)/stray.log
	grep -q "^ERROR check of async_fifo.wr_bin has no Gray source" $(GRAY_CASES)/stray.log

# Unit testbenches, each against a reference of the specification formulas
unit: unit-host unit-fe unit-mem unit-bf

unit-host:
	$(MAKE) -C tb/unit/host test BUILD=$(abspath $(BUILD))/unit/host

unit-fe:
	$(MAKE) -C tb/unit/fe all BUILD=$(abspath $(BUILD))/unit/fe

unit-mem:
	$(MAKE) -C tb/unit/mem test BUILD=$(abspath $(BUILD))/unit/mem

# Planted memory-domain faults, four at a time, each caught by its bench
unit-mem-faults:
	$(MAKE) -C tb/unit/mem faults BUILD=$(abspath $(BUILD))/unit/mem

unit-bf:
	$(MAKE) -C tb/unit/bf test BUILD=$(abspath $(BUILD))/unit/bf

unit-bf-window:
	$(MAKE) -C tb/unit/bf window BUILD=$(abspath $(BUILD))/unit/bf

# ============================================================================
# Model
# ============================================================================

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

acceptance:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
	$(MAKE) -f model/acceptance.mk BUILD=$(abspath $(BUILD))

# SDRAM self-test over the whole array at stride 0, about a minute
selftest-whole:
	$(MAKE) -C tb/unit/mem selftest-whole BUILD=$(abspath $(BUILD))/unit/mem

# Health monitor rows of the release 2.1 checks on the acceptance positions
health-acceptance:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model
	$(MAKE) -f model/acceptance.mk BUILD=$(abspath $(BUILD)) health-acceptance

# ============================================================================
# Synthesis and implementation
# ============================================================================

$(BUILD)/synth/files.f: $(RTL_ALL)
	mkdir -p $(BUILD)/synth
	printf '%s\n' $(RTL_ALL) > $@

$(BUILD)/synth/$(TOP).json: $(BUILD)/synth/files.f flow/synth.tcl flow/ecp5_cells.sv
	yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl -- $(BUILD)/synth/files.f $(TOP) $@ $(BUILD)/synth/stat.txt

synth: $(BUILD)/synth/$(TOP).json

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $< --pack-only -l $(BUILD)/synth/pack.log
	$(PYTHON) scripts/check_resources.py $(BUILD)/synth/pack.log

pnr: $(BUILD)/synth/$(TOP).json
	flow/pnr.sh $< $(LPF) $(SEED) $(BUILD)/pnr/seed$(SEED) $(PYTHON)

# Fails when any seed fails, after all four have ended
seeds: $(BUILD)/synth/$(TOP).json
	pids=""; for seed in 1 2 3 4; do flow/pnr.sh $< $(LPF) $$seed $(BUILD)/pnr/seed$$seed $(PYTHON) & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

ooc:
	$(PYTHON) flow/ooc.py --build $(BUILD)/ooc --jobs $(JOBS)

# Generator and heterodyne unit growth over the shipping image
growth:
	$(PYTHON) flow/unit_counts.py --build $(BUILD)/growth $(if $(GROWTH_TREE),--upgrade $(GROWTH_TREE))

# Every cell of the health monitor and the register file under its own
# instance name, which the floor plan places by
names: $(BUILD)/synth/$(TOP).json
	$(PYTHON) scripts/check_names.py $<

# Growth check against planted front-end units with known verdicts
growth-cases:
	tests/cases/growth/run_cases.sh $(BUILD)/growth-cases $(PYTHON)

# Floorplan check on the netlist and two planted floorplans, and a pass
# stopped by its time limit
floorplan-cases: $(BUILD)/synth/$(TOP).json
	tests/cases/floorplan/run_cases.sh $(BUILD)/floorplan-cases $< $(PYTHON)

# Hold check against small routed cases with known verdicts
hold-cases:
	tests/cases/hold/run_cases.sh $(BUILD)/hold $(PYTHON)

# I/O check against trimmed routed run folders with known verdicts
io-cases:
	tests/cases/io/run_cases.sh $(BUILD)/io $(PYTHON)

# Pins, I/O standards and PLL settings against the frozen shipping release,
# and the same check seen to fail on a moved pin, a changed I/O standard and
# a changed PLL phase
release-pins:
	$(PYTHON) scripts/check_release_pins.py

release-pins-cases:
	mkdir -p $(BUILD)/release-pins
	sed 's/SITE "A2"/SITE "A4"/' $(LPF) > $(BUILD)/release-pins/moved_pin.lpf
	sed 's/IO_TYPE=LVCMOS18/IO_TYPE=LVCMOS25/' $(LPF) > $(BUILD)/release-pins/io_standard.lpf
	sed 's/CLKOP_CPHASE     (2)/CLKOP_CPHASE     (3)/' rtl/clk/acam_pll.sv > $(BUILD)/release-pins/pll_phase.sv
	$(PYTHON) scripts/check_release_pins.py --commit HEAD
	! $(PYTHON) scripts/check_release_pins.py --commit HEAD --lpf $(BUILD)/release-pins/moved_pin.lpf
	! $(PYTHON) scripts/check_release_pins.py --commit HEAD --lpf $(BUILD)/release-pins/io_standard.lpf
	! $(PYTHON) scripts/check_release_pins.py --commit HEAD --pll $(BUILD)/release-pins/pll_phase.sv

# Port registers and pad delays of the routed seed
io-check:
	$(PYTHON) scripts/check_io.py $(BUILD)/pnr/seed$(SEED) > $(BUILD)/pnr/seed$(SEED)/io.txt; \
	  status=$$?; cat $(BUILD)/pnr/seed$(SEED)/io.txt; exit $$status

# ============================================================================
# Full-size runs outside CI
# ============================================================================

full: acceptance health-acceptance tb-full tb-capture-full gate gate-fault pnr golden-rebuild
	$(MAKE) flash-release

clean:
	rm -rf $(BUILD)/*

-include tb/top/tb.mk
-include tb/top/sdram_sweep.mk
-include tb/gate/gate.mk
-include flow/mutants.mk
-include flow/flash.mk
-include flow/crossings.mk
