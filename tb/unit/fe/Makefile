# ============================================================================
# Makefile   Front-end unit testbenches
# ============================================================================

ROOT     := $(abspath ../../..)
BUILD    := $(ROOT)/build/fe/tb
RTL      := $(ROOT)/rtl
SIM      := $(ROOT)/tb/sim
VFLAGS   := -Wall -Wno-fatal --cc --exe --build -j 2 -I$(RTL)/generated -I$(RTL)/common
CFLAGS   := -O2 -std=c++17 -I$(ROOT)/model/generated

FE_RTL   := $(RTL)/common/dsp_multiplier.sv $(ROOT)/tb/prims/MULT18X18D.sv \
            $(RTL)/fe/fe_timing.sv $(RTL)/fe/fe_nco.sv $(RTL)/fe/fe_unit.sv $(RTL)/fe/front_end.sv \
            $(SIM)/front_end_lockstep.sv
CAL_RTL  := $(RTL)/common/dsp_multiplier.sv $(ROOT)/tb/prims/MULT18X18D.sv $(ROOT)/tb/prims/CCU2C.sv \
            $(RTL)/fe/calibration_unit.sv $(SIM)/calibration_unit_order.sv
SCHED_RTL := $(RTL)/common/acam_pkg.sv $(RTL)/fe/fe_timing.sv $(RTL)/fe/map_scheduler.sv \
             $(SIM)/map_scheduler_collisions.sv $(SIM)/gray_code_check.sv tb_map_scheduler_top.sv

CAL_TB   := $(BUILD)/calibration_unit/Vcalibration_unit

TAKE_RTL := $(RTL)/common/acam_pkg.sv $(RTL)/common/cdc_sync.sv $(RTL)/host/reg_file.sv \
            $(RTL)/fe/fe_timing.sv $(RTL)/fe/map_scheduler.sv \
            $(SIM)/reg_file_collisions.sv $(SIM)/map_scheduler_collisions.sv $(SIM)/gray_code_check.sv
TAKE_TB  := $(BUILD)/calibration_take/Vtb_calibration_take

BFTB_RTL := $(RTL)/common/acam_pkg.sv $(RTL)/common/cdc_sync.sv $(RTL)/common/dsp_multiplier.sv \
            $(RTL)/fe/fe_timing.sv $(RTL)/fe/map_scheduler.sv $(SIM)/map_scheduler_collisions.sv $(SIM)/gray_code_check.sv \
            $(RTL)/bf/ebr_512x36.sv $(RTL)/bf/carrier_rom.sv $(RTL)/bf/delay_generator.sv \
            $(RTL)/bf/focus_setup.sv $(RTL)/bf/lane.sv $(RTL)/bf/map_bank.sv $(RTL)/bf/map_store.sv \
            $(RTL)/bf/beamformer.sv \
            $(ROOT)/tb/prims/MULT18X18D.sv $(ROOT)/tb/prims/DP16KD.sv tb_map_scheduler_beamformer.sv

HEALTH_RTL := $(RTL)/common/acam_pkg.sv $(RTL)/common/dsp_multiplier.sv $(ROOT)/tb/prims/MULT18X18D.sv \
              $(RTL)/fe/fe_timing.sv $(RTL)/fe/pdm_health.sv $(RTL)/fe/level_monitor.sv \
              $(RTL)/fe/health_monitor.sv $(SIM)/level_monitor_order.sv $(SIM)/health_phase_check.sv \
              tb_health_monitor_top.sv
HEALTH_TB  := $(BUILD)/health_monitor/Vtb_health_monitor_top
PLANT_DIR  := $(BUILD)/health_faults
PLANT_RTL  := $(PLANT_DIR)/pdm_health.sv $(PLANT_DIR)/level_monitor.sv $(PLANT_DIR)/health_monitor.sv
PLANT_TB   := $(PLANT_DIR)/build/Vtb_health_monitor_top

.PHONY: all front_end calibration_unit order_plants calibration_take geometry_take map_scheduler map_scheduler_beamformer health_monitor health_monitor_bench test_map clean

# A planted copy whose edit matched nothing must not be left behind as
# up to date
.DELETE_ON_ERROR:

all: front_end calibration_unit calibration_take geometry_take map_scheduler map_scheduler_beamformer health_monitor test_map

front_end: $(BUILD)/front_end/Vfront_end
	$<

# The two planted faults, a copy in the read window and a wrong model word,
# must each make the bench fail. A copy on the bus from cycle 327 of a write
# sample meets the last weight read and must fail, one from cycle 328 must pass.
calibration_unit: $(CAL_TB)
	$<
	! $< --late-copy > $(BUILD)/calibration_unit/late_copy.log
	grep -q "copy cycles met a weight read" $(BUILD)/calibration_unit/late_copy.log
	! $< --model-error > $(BUILD)/calibration_unit/model_error.log
	grep -q "expected mic 17" $(BUILD)/calibration_unit/model_error.log
	! $< --copy-cycle 327 > $(BUILD)/calibration_unit/copy_327.log
	grep -q "copy cycles met a weight read" $(BUILD)/calibration_unit/copy_327.log
	tail -1 $(BUILD)/calibration_unit/copy_327.log
	$< --copy-cycle 328 > $(BUILD)/calibration_unit/copy_328.log || { cat $(BUILD)/calibration_unit/copy_328.log; exit 1; }
	tail -1 $(BUILD)/calibration_unit/copy_328.log

# The written pulse one cycle early and the level monitor taking the units
# in reverse order, which the order checks must stop
CAL_EARLY     := $(BUILD)/order_faults/written_early
HEALTH_ORDER  := $(BUILD)/order_faults/reverse_units

order_plants: $(CAL_EARLY)/Vcalibration_unit $(HEALTH_ORDER)/Vtb_health_monitor_top
	! $(CAL_EARLY)/Vcalibration_unit > $(CAL_EARLY).log 2>&1
	grep -q "written 1 with unit 3 valid 0" $(CAL_EARLY).log
	grep -m1 "Fatal" $(CAL_EARLY).log
	! $(HEALTH_ORDER)/Vtb_health_monitor_top --quick > $(HEALTH_ORDER).log 2>&1
	grep -q "word of unit 3 (queued 1, mic 48, band 0) summed as mic 0 band 0" $(HEALTH_ORDER).log
	grep -m1 "Fatal" $(HEALTH_ORDER).log

$(HEALTH_ORDER).sv: $(RTL)/fe/level_monitor.sv
	mkdir -p $(@D)
	sed "s/assign take\[unit\] = taking \&\& step\[2:1\] == 2'(unit);/assign take[unit] = taking \&\& step[2:1] == 2'(3 - unit);/" $< > $@
	! cmp -s $< $@

$(HEALTH_ORDER)/Vtb_health_monitor_top: $(HEALTH_ORDER).sv $(HEALTH_RTL) tb_health_monitor.cpp
	mkdir -p $(@D)
	verilator $(VFLAGS) --Mdir $(@D) --top-module tb_health_monitor_top -CFLAGS "$(CFLAGS)" \
	  $(filter-out $(RTL)/fe/level_monitor.sv,$(HEALTH_RTL)) $< $(abspath tb_health_monitor.cpp) \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(CAL_EARLY).sv: $(RTL)/fe/calibration_unit.sv
	mkdir -p $(@D)
	sed 's/assign written = written_delay\[21\];/assign written = written_delay[20];/' $< > $@
	! cmp -s $< $@

$(CAL_EARLY)/Vcalibration_unit: $(CAL_EARLY).sv $(CAL_RTL) tb_calibration_unit.cpp
	mkdir -p $(@D)
	verilator $(VFLAGS) --public-flat-rw --Mdir $(@D) --top-module calibration_unit \
	  -CFLAGS "$(CFLAGS) -I$(ROOT)/model/include" $(filter-out $(RTL)/fe/calibration_unit.sv,$(CAL_RTL)) $< \
	  $(abspath tb_calibration_unit.cpp) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# Three planted faults in copies of the register file must each fail: the
# mark delayed one stage short of its value, the copy enabled by the live
# register instead of the set taken, and the copy bus one cycle late
calibration_take: $(TAKE_TB) $(BUILD)/take_faults/short_delay/Vtb_calibration_take \
                  $(BUILD)/take_faults/live_enable/Vtb_calibration_take \
                  $(BUILD)/take_faults/late_copy/Vtb_calibration_take \
                  $(BUILD)/take_faults/commit_moved/Vtb_calibration_take
	$(TAKE_TB) > $(BUILD)/calibration_take.log 2>&1; grep -E "ERROR|PASS|FAIL" $(BUILD)/calibration_take.log | head -40
	grep -q "^PASS" $(BUILD)/calibration_take.log && ! grep -q "ERROR" $(BUILD)/calibration_take.log
	$(BUILD)/take_faults/short_delay/Vtb_calibration_take > $(BUILD)/take_faults/short_delay.log 2>&1
	grep -q "^FAIL" $(BUILD)/take_faults/short_delay.log
	grep -q "^ERROR CALIBRATION at C-3: mark left" $(BUILD)/take_faults/short_delay.log
	$(BUILD)/take_faults/live_enable/Vtb_calibration_take > $(BUILD)/take_faults/live_enable.log 2>&1
	grep -q "^FAIL" $(BUILD)/take_faults/live_enable.log
	grep -q "^ERROR weight mark, CALIBRATION at C+100: weight 5 copied" $(BUILD)/take_faults/live_enable.log
	$(BUILD)/take_faults/late_copy/Vtb_calibration_take > $(BUILD)/take_faults/late_copy.log 2>&1
	grep -q "^FAIL" $(BUILD)/take_faults/late_copy.log
	grep -q "^ERROR copy bus: 128 weights off cycle L + 3 + i" $(BUILD)/take_faults/late_copy.log
	$(BUILD)/take_faults/commit_moved/Vtb_calibration_take > $(BUILD)/take_faults/commit_moved.log 2>&1
	grep -q "^FAIL" $(BUILD)/take_faults/commit_moved.log
	grep -q "commit in cycle 3 of PDM period 192 m + 11: .*, expected" $(BUILD)/take_faults/commit_moved.log
	grep "^copy bus" $(BUILD)/calibration_take.log

# A commit moved from cycle 130 to cycle 350 lets the geometry copy
# run into the next descriptor request, which the collision check must stop
map_scheduler: $(BUILD)/map_scheduler/Vtb_map_scheduler_top $(BUILD)/sched_faults/late_commit/Vtb_map_scheduler_top
	$<
	! $(BUILD)/sched_faults/late_commit/Vtb_map_scheduler_top > $(BUILD)/sched_faults/late_commit.log 2>&1
	grep -q "EBR collision, geometry word" $(BUILD)/sched_faults/late_commit.log

map_scheduler_beamformer: $(BUILD)/map_scheduler_beamformer/Vtb_map_scheduler_beamformer
	$< > $(BUILD)/map_scheduler_beamformer.log 2>&1; grep -E "ERROR|PASS|FAIL|snapshots|turnaround" $(BUILD)/map_scheduler_beamformer.log
	grep -q "^PASS" $(BUILD)/map_scheduler_beamformer.log && ! grep -q "ERROR" $(BUILD)/map_scheduler_beamformer.log

# Every planted fault of tb_health_monitor_faults.pl must fail the short run
# with an error of its own check. The bench's own timing check and its case
# count are shown to fail by moving the map starts one cycle and by leaving
# out the hold procedures.
# The bench alone, for the planted faults of tests/cases/mutants.tsv
health_monitor_bench: $(HEALTH_TB)
	$(HEALTH_TB) > $(BUILD)/health_monitor.log 2>&1; grep -E "^(ERROR|PASS|FAIL)" $(BUILD)/health_monitor.log | head -20
	grep -q "^PASS" $(BUILD)/health_monitor.log && ! grep -q "^ERROR" $(BUILD)/health_monitor.log

health_monitor: $(HEALTH_TB) $(PLANT_TB)
	$(HEALTH_TB) > $(BUILD)/health_monitor.log 2>&1; grep -E "^(ERROR|PASS|FAIL)" $(BUILD)/health_monitor.log | head -60
	grep -q "^PASS" $(BUILD)/health_monitor.log && ! grep -q "^ERROR" $(BUILD)/health_monitor.log
	perl tb_health_monitor_faults.pl --list | while IFS="$$(printf '\t')" read -r number check text; do \
	  log=$(PLANT_DIR)/plant_$$number.log; \
	  if $(PLANT_TB) --quick --stop-after 40 +plant=$$number > $$log 2>&1; then echo "planted fault $$number ($$text) passed"; exit 1; fi; \
	  grep -Eq "^ERROR $$check" $$log || { echo "planted fault $$number ($$text) failed without ERROR $$check"; exit 1; }; \
	  echo "planted fault $$number, $$text: $$(grep -Em1 "^ERROR $$check" $$log)"; \
	done
	$(PLANT_TB) --quick --stop-after 40 --window-offset 1 > $(PLANT_DIR)/window_offset.log 2>&1; test $$? -ne 0
	grep -q "^ERROR bench timing:" $(PLANT_DIR)/window_offset.log
	$(PLANT_TB) --quick --no-hold > $(PLANT_DIR)/no_hold.log 2>&1; test $$? -ne 0
	grep -q "^ERROR coverage: hold set in the map start cycle never reached" $(PLANT_DIR)/no_hold.log

$(PLANT_DIR)/%.sv: $(RTL)/fe/%.sv tb_health_monitor_faults.pl
	mkdir -p $(PLANT_DIR)
	perl tb_health_monitor_faults.pl $< $@

$(PLANT_TB): $(PLANT_RTL) $(HEALTH_RTL) tb_health_monitor.cpp
	mkdir -p $(PLANT_DIR)/build
	verilator $(VFLAGS) --Mdir $(PLANT_DIR)/build --top-module tb_health_monitor_top \
	  -CFLAGS "$(CFLAGS)" $(filter-out $(RTL)/fe/pdm_health.sv $(RTL)/fe/level_monitor.sv $(RTL)/fe/health_monitor.sv,$(HEALTH_RTL)) \
	  $(PLANT_RTL) $(abspath tb_health_monitor.cpp) \
	  > $(PLANT_DIR)/build.log 2>&1 || { tail -20 $(PLANT_DIR)/build.log; exit 1; }

$(HEALTH_TB): $(HEALTH_RTL) tb_health_monitor.cpp
	mkdir -p $(BUILD)/health_monitor
	verilator $(VFLAGS) --Mdir $(BUILD)/health_monitor --top-module tb_health_monitor_top \
	  -CFLAGS "$(CFLAGS)" $(HEALTH_RTL) $(abspath tb_health_monitor.cpp) \
	  > $(BUILD)/health_monitor.build.log 2>&1 || { tail -20 $(BUILD)/health_monitor.build.log; exit 1; }

$(BUILD)/front_end/Vfront_end: $(FE_RTL) tb_front_end.cpp $(ROOT)/model/generated/acam_tables.h
	mkdir -p $(BUILD)/front_end
	verilator $(VFLAGS) --Mdir $(BUILD)/front_end --top-module front_end \
	  -CFLAGS "$(CFLAGS)" $(FE_RTL) $(abspath tb_front_end.cpp)

$(CAL_TB): $(CAL_RTL) tb_calibration_unit.cpp
	mkdir -p $(BUILD)/calibration_unit
	verilator $(VFLAGS) --public-flat-rw --Mdir $(BUILD)/calibration_unit --top-module calibration_unit \
	  -CFLAGS "$(CFLAGS) -I$(ROOT)/model/include" $(CAL_RTL) $(abspath tb_calibration_unit.cpp)

$(TAKE_TB): $(TAKE_RTL) tb_calibration_take.sv
	mkdir -p $(BUILD)/calibration_take
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated \
	  --Mdir $(BUILD)/calibration_take --top-module tb_calibration_take $(TAKE_RTL) tb_calibration_take.sv \
	  > $(BUILD)/calibration_take.build.log 2>&1 || { tail -20 $(BUILD)/calibration_take.build.log; exit 1; }

$(BUILD)/take_faults/short_delay.sv: $(RTL)/host/reg_file.sv
	mkdir -p $(BUILD)/take_faults
	sed 's/calibration_change_delay\[3\];/calibration_change_delay[2];/' $< > $@
	! cmp -s $< $@

$(BUILD)/take_faults/live_enable.sv: $(RTL)/host/reg_file.sv
	mkdir -p $(BUILD)/take_faults
	sed 's/copy_enable <= calibration_enable;/copy_enable <= calibration_reg;/' $< > $@
	! cmp -s $< $@

$(BUILD)/take_faults/late_copy.sv: $(RTL)/host/reg_file.sv
	mkdir -p $(BUILD)/take_faults
	perl -0pe 's/(    logic       copy_enable;\n)/$$1    logic       load_late;\n    always_ff \@(posedge clk_fe) load_late <= calibration_load;\n/; \
	  s/if \(calibration_load\) begin/if (load_late) begin/; s/!calibration_load;/!load_late;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 4

# The commit one cycle later, which the pinned commit cycle must catch
$(BUILD)/take_faults/commit_moved.sv: $(RTL)/fe/map_scheduler.sv
	mkdir -p $(BUILD)/take_faults
	sed "s/COMMIT_CYCLE = 9'd130;/COMMIT_CYCLE = 9'd131;/" $< > $@
	! cmp -s $< $@

$(BUILD)/take_faults/commit_moved/Vtb_calibration_take: $(BUILD)/take_faults/commit_moved.sv $(TAKE_RTL) tb_calibration_take.sv
	mkdir -p $(BUILD)/take_faults/commit_moved
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated \
	  --Mdir $(BUILD)/take_faults/commit_moved --top-module tb_calibration_take \
	  $(filter-out $(RTL)/fe/map_scheduler.sv,$(TAKE_RTL)) $< tb_calibration_take.sv \
	  > $(BUILD)/take_faults/commit_moved.build.log 2>&1 || { tail -20 $(BUILD)/take_faults/commit_moved.build.log; exit 1; }

$(BUILD)/take_faults/%/Vtb_calibration_take: $(BUILD)/take_faults/%.sv $(TAKE_RTL) tb_calibration_take.sv
	mkdir -p $(BUILD)/take_faults/$*
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated \
	  --Mdir $(BUILD)/take_faults/$* --top-module tb_calibration_take \
	  $(filter-out $(RTL)/host/reg_file.sv,$(TAKE_RTL)) $< tb_calibration_take.sv \
	  > $(BUILD)/take_faults/$*.build.log 2>&1 || { tail -20 $(BUILD)/take_faults/$*.build.log; exit 1; }

# Geometry writes from the last cycle of PDM period 192 m + 10 to the first
# cycle after the copy. A copy whose held write reaches the RAM one cycle
# early lets a write of cycle C - 3 into the set and must fail.
GEOMETRY_TB    := $(BUILD)/geometry_take/Vtb_geometry_take
GEOMETRY_EARLY := $(BUILD)/geometry_faults/early_release/Vtb_geometry_take
GEOMETRY_FLAGS := -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

geometry_take: $(GEOMETRY_TB) $(GEOMETRY_EARLY)
	$(GEOMETRY_TB) > $(BUILD)/geometry_take.log 2>&1; grep -E "^(ERROR|PASS|FAIL)" $(BUILD)/geometry_take.log | head -20
	grep -q "^PASS tb_geometry_take" $(BUILD)/geometry_take.log && ! grep -q "^ERROR" $(BUILD)/geometry_take.log
	$(GEOMETRY_EARLY) +first_offset=-4 +last_offset=-2 > $(BUILD)/geometry_faults/early_release.log 2>&1
	grep -q "^FAIL tb_geometry_take" $(BUILD)/geometry_faults/early_release.log
	grep -q "^ERROR word 0 at C-3: 1 words copied off the set" $(BUILD)/geometry_faults/early_release.log

$(GEOMETRY_TB): $(TAKE_RTL) tb_geometry_take.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated $(GEOMETRY_FLAGS) \
	  --Mdir $(@D) --top-module tb_geometry_take $(TAKE_RTL) tb_geometry_take.sv \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(BUILD)/geometry_faults/early_release.sv: $(RTL)/host/reg_file.sv
	mkdir -p $(BUILD)/geometry_faults
	sed "s/held_wait  <= 3'd4;/held_wait  <= 3'd3;/" $< > $@
	! cmp -s $< $@

$(GEOMETRY_EARLY): $(BUILD)/geometry_faults/early_release.sv $(TAKE_RTL) tb_geometry_take.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated $(GEOMETRY_FLAGS) \
	  --Mdir $(@D) --top-module tb_geometry_take $(filter-out $(RTL)/host/reg_file.sv,$(TAKE_RTL)) $< tb_geometry_take.sv \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

# Test-map bit against TEST_CONTROL writes at the last arrival cycle that
# counts and the first that does not. A copy that samples the bit one stage
# short takes a write one cycle too late for map 4 and must fail.
TESTMAP_TB    := $(BUILD)/test_map/Vtb_testmap
TESTMAP_SHORT := $(BUILD)/test_map_faults/short_delay/Vtb_testmap

test_map: $(TESTMAP_TB) $(TESTMAP_SHORT)
	$(TESTMAP_TB) > $(BUILD)/test_map.log 2>&1; grep -E "^(ERROR|PASS|FAIL)" $(BUILD)/test_map.log | head -20
	grep -q "^PASS tb_testmap" $(BUILD)/test_map.log && ! grep -q "^ERROR" $(BUILD)/test_map.log
	$(TESTMAP_SHORT) > $(BUILD)/test_map_faults/short_delay.log 2>&1
	grep -q "^FAIL tb_testmap" $(BUILD)/test_map_faults/short_delay.log
	grep -q "^ERROR test bit of map 4 (epoch 1): 0, expected 1" $(BUILD)/test_map_faults/short_delay.log

$(TESTMAP_TB): $(TAKE_RTL) tb_testmap.sv
	mkdir -p $(BUILD)/test_map
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated \
	  --Mdir $(BUILD)/test_map --top-module tb_testmap $(TAKE_RTL) tb_testmap.sv \
	  > $(BUILD)/test_map.build.log 2>&1 || { tail -20 $(BUILD)/test_map.build.log; exit 1; }

$(BUILD)/test_map_faults/short_delay.sv: $(RTL)/fe/map_scheduler.sv
	mkdir -p $(BUILD)/test_map_faults
	sed 's/test_sample <= test_delay\[2\];/test_sample <= test_delay[1];/' $< > $@
	! cmp -s $< $@

$(TESTMAP_SHORT): $(BUILD)/test_map_faults/short_delay.sv $(TAKE_RTL) tb_testmap.sv
	mkdir -p $(@D)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)/generated \
	  --Mdir $(@D) --top-module tb_testmap $(filter-out $(RTL)/fe/map_scheduler.sv,$(TAKE_RTL)) $< tb_testmap.sv \
	  > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; exit 1; }

$(BUILD)/map_scheduler/Vtb_map_scheduler_top: $(SCHED_RTL) tb_map_scheduler.cpp
	mkdir -p $(BUILD)/map_scheduler
	verilator $(VFLAGS) --Mdir $(BUILD)/map_scheduler --top-module tb_map_scheduler_top \
	  -CFLAGS "$(CFLAGS)" $(SCHED_RTL) $(abspath tb_map_scheduler.cpp)

$(BUILD)/sched_faults/late_commit.sv: $(RTL)/fe/map_scheduler.sv
	mkdir -p $(BUILD)/sched_faults
	sed "s/COMMIT_CYCLE = 9'd130;/COMMIT_CYCLE = 9'd350;/" $< > $@
	! cmp -s $< $@

$(BUILD)/sched_faults/%/Vtb_map_scheduler_top: $(BUILD)/sched_faults/%.sv $(SCHED_RTL) tb_map_scheduler.cpp
	mkdir -p $(BUILD)/sched_faults/$*
	verilator $(VFLAGS) --Mdir $(BUILD)/sched_faults/$* --top-module tb_map_scheduler_top \
	  -CFLAGS "$(CFLAGS)" $(filter-out $(RTL)/fe/map_scheduler.sv,$(SCHED_RTL)) $< $(abspath tb_map_scheduler.cpp) \
	  > $(BUILD)/sched_faults/$*.build.log 2>&1 || { tail -20 $(BUILD)/sched_faults/$*.build.log; exit 1; }

$(BUILD)/map_scheduler_beamformer/Vtb_map_scheduler_beamformer: $(BFTB_RTL)
	mkdir -p $(BUILD)/map_scheduler_beamformer
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTH -I$(RTL)/generated \
	  --Mdir $(BUILD)/map_scheduler_beamformer --top-module tb_map_scheduler_beamformer $(BFTB_RTL) \
	  > $(BUILD)/map_scheduler_beamformer.build.log 2>&1 || { tail -20 $(BUILD)/map_scheduler_beamformer.build.log; exit 1; }

clean:
	rm -rf $(BUILD)
