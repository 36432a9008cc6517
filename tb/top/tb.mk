# ============================================================================
# tb.mk   Top-level Verilator testbench targets
# ============================================================================

BUILD          ?= build
PYTHON         ?= python3
TB_BUILD       := $(BUILD)/tb
TB_MODEL_BUILD ?= $(abspath $(BUILD))/tb/model
TB_GEOMETRY    := tests/cases/geometry.csv
TB_JOBS        ?= 4
TB_SEED        ?=

TB_IMAGE       ?= upgrade
TB_UPGRADE_CASES ?= tb_focus tb_calibration tb_calibration_mark tb_full_scale tb_unity

# Microphone health and board self-test
TB_HEALTH_CASES   ?= tb_health_lines tb_health_missing tb_health_level tb_health_run \
                     tb_health_band tb_health_reset
TB_SELFTEST_CASES ?= tb_selftest_sdram tb_selftest_reset tb_selftest_exit tb_selftest_addr_stuck0 \
                     tb_testframe_pass tb_testframe_stuck

# The other planted SDRAM faults, each a whole test at stride 6, outside CI
TB_SDRAM_FAULT_CASES ?= tb_selftest_dq_stuck0 tb_selftest_dq_stuck1 tb_selftest_dq_short \
                        tb_selftest_addr_stuck1 tb_selftest_addr_short tb_selftest_bank_open

# Requests, frames and registers through a soft reset of one domain
TB_SOFT_RESET_CASES ?= tb_capture_cut_mem tb_capture_cut_waiting tb_capture_cut_host tb_cut_line_blank45 \
                       tb_cut_line_blank58 tb_testframe_host tb_keep_mem tb_keep_bf tb_keep_fe \
                       tb_keep_registers tb_keep_registers_fe tb_capture_port_cut_host \
                       tb_capture_port_cut_mem tb_capture_refused_once

TB_SHORT_CASES ?= tb_basic tb_stall tb_refused tb_reset_fe tb_reset_bf tb_reset_mem \
                  tb_reset_host tb_reset_pin tb_drift tb_grid tb_bf_swap tb_band tb_map_period \
                  tb_capture tb_apply_sweep tb_apply_sweep_late tb_imaging_off $(TB_UPGRADE_CASES) \
                  $(TB_HEALTH_CASES) $(TB_SELFTEST_CASES) tb_geometry_edges tb_capture_request_reset \
                  $(TB_SOFT_RESET_CASES)
TB_FULL_CASES  ?= tb_full

# Geometry words 0, 64 and 127 at every cycle of the copy, about ten minutes each
TB_GEOMETRY_SWEEP_CASES ?= tb_geometry_sweep_word0 tb_geometry_sweep_word64 tb_geometry_sweep_word127

# Cases of review findings R12, R14 and R16, each over two minutes
TB_REVIEW_CASES ?= tb_schedule_bound tb_reset_fe_load tb_calibration_commit
TB_REPLAY      ?= tb_basic tb_stall tb_capture

# The drift case runs once per committed seed, or with TB_SEED alone
TB_DRIFT_SEEDS   := $(or $(TB_SEED),$(shell sed -e 's/\#.*//' tests/cases/tb_drift/seeds.txt 2>/dev/null))
TB_DRIFT_RESULTS := $(TB_DRIFT_SEEDS:%=$(TB_BUILD)/tb_drift/seed-%/result)
TB_FRESH_RUNS    ?= 4
TB_SHORT_RESULTS := $(patsubst %,$(TB_BUILD)/%/result,$(filter-out tb_drift,$(TB_SHORT_CASES))) \
                    $(if $(filter tb_drift,$(TB_SHORT_CASES)),$(TB_DRIFT_RESULTS))
TB_SEED_MISSING  := $(if $(filter tb_drift,$(TB_SHORT_CASES)),$(if $(TB_DRIFT_SEEDS),,FAIL tb_drift: no seed listed))

TB_SOURCES     := $(addprefix tb/top/,tb_main.cpp tb_case.cpp sdram_model.cpp spi_master.cpp \
                    mic_array.cpp video_receiver.cpp)
TB_HEADERS     := $(wildcard tb/top/*.h)

# Verilator C++ at -O2 at most, four cores
TB_VERILATOR   := verilator --cc --exe --build --timing --pins-inout-enables --no-sched-zero-delay --timescale 1ps/1fs -Wno-fatal \
                  --top-module acam_top -j $(TB_JOBS) \
                  -CFLAGS "-std=c++17 -O2 -I$(abspath tb/top)" \
                  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: tb-short tb-geometry-sweep tb-sdram-faults tb-ungated tb-capture-held tb-model-check tb-cal-procedure tb-cal-procedure-model tb-upgrade tb-review tb-full tb-coverage tb-standin tb-replay tb-selftest tb-build tb-model tb-drift-fresh \
        tb-capture-full FORCE

# ============================================================================
# Source lists
# ============================================================================

# Every design file except the silicon PLL, the package first, then the
# simulation replacements and primitive models.
$(TB_BUILD)/files.f: FORCE
	mkdir -p $(TB_BUILD)
	{ echo rtl/common/acam_pkg.sv; \
	  find rtl -name '*.sv' ! -path rtl/clk/acam_pll.sv ! -path rtl/common/acam_pkg.sv | sort; \
	  ls tb/sim/*.sv tb/prims/*.sv; \
	  find rtl -type d | sort | sed 's/^/+incdir+/'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Builds
# ============================================================================

# The write probe is bound into acam_top of this build only
$(TB_BUILD)/obj/Vacam_top: $(TB_BUILD)/files.f $(TB_SOURCES) $(TB_HEADERS) tb/top/write_probe.sv \
                           $(shell find rtl tb/sim tb/prims -name '*.sv*' 2>/dev/null)
	test -f rtl/top/acam_top.sv || { echo "FAIL tb: rtl/top/acam_top.sv is missing"; exit 1; }
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/obj -f $(TB_BUILD)/files.f tb/top/write_probe.sv $(abspath $(TB_SOURCES)) \
	    > $(TB_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/verilator.log; exit 1; }

$(TB_BUILD)/standin/Vacam_top: tb/top/standin/acam_top.sv tb/sim/acam_pll.sv $(TB_SOURCES) $(TB_HEADERS)
	mkdir -p $(TB_BUILD)/standin
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/standin tb/top/standin/acam_top.sv tb/sim/acam_pll.sv \
	    $(abspath $(TB_SOURCES)) > $(TB_BUILD)/standin/verilator.log 2>&1 || \
	    { tail -40 $(TB_BUILD)/standin/verilator.log; exit 1; }

$(TB_BUILD)/selftest: tb/top/tb_selftest.cpp tb/top/sdram_model.cpp tb/top/video_receiver.cpp \
                      tb/top/mic_array.cpp tb/top/spi_master.cpp $(TB_HEADERS)
	mkdir -p $(TB_BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ $(filter %.cpp,$^)

tb-build: $(TB_BUILD)/obj/Vacam_top

tb-model:
	$(MAKE) -C model tools BUILD=$(TB_MODEL_BUILD)

# ============================================================================
# Case runs
# ============================================================================

# A case folder, or the generated one that TB_SOURCE_<case> names
tb_case_source = $(or $(TB_SOURCE_$(1)),tests/cases/$(1))

# Stage the case, then make its stimulus and the model expectations, once
# with the case events and once without its domain resets. The model takes a
# RESET_N pulse (R) as all four soft-reset bits set, because the harness
# loads the case again after the pulse and a later write releases them.
$(TB_BUILD)/%/staged: tb-model FORCE
	rm -rf $(TB_BUILD)/$* && mkdir -p $(TB_BUILD)/$*/clean/case
	cp $(call tb_case_source,$*)/case.cfg $(TB_BUILD)/$*/
	grep -qiE '^[[:space:]]*image[[:space:]]*=' $(TB_BUILD)/$*/case.cfg || echo "image = $(TB_IMAGE)" >> $(TB_BUILD)/$*/case.cfg
	touch $(TB_BUILD)/$*/model_events.txt
	if [ -f $(call tb_case_source,$*)/events.txt ]; then \
	  cp $(call tb_case_source,$*)/events.txt $(TB_BUILD)/$*/; \
	  sed -E 's/^([[:space:]]*[0-9]+)[[:space:]]+R[[:space:]].*/\1 W 0x0003 15/' $(call tb_case_source,$*)/events.txt \
	    > $(TB_BUILD)/$*/model_events.txt; \
	  $(PYTHON) tb/top/expand_events.py $(TB_BUILD)/$*/model_events.txt $(TB_BUILD)/$*/model_events.txt; fi
	grep -v '^#' $(or $(wildcard $(call tb_case_source,$*)/geometry.csv),$(TB_GEOMETRY)) > $(TB_BUILD)/$*/geometry.csv
	weights=$$(sed -n -E 's/^[[:space:]]*tb_weights[[:space:]]*=[[:space:]]*([a-z]+).*/\1/Ip' $(TB_BUILD)/$*/case.cfg); \
	$(TB_MODEL_BUILD)/acam_stimulus $(TB_BUILD)/$* $${weights:+--weights $$weights $(TB_BUILD)/$*/weights.cfg} \
	  > $(TB_BUILD)/$*/stimulus.log 2>&1 || { cat $(TB_BUILD)/$*/stimulus.log; exit 1; }; \
	if [ -n "$$weights" ]; then cat $(TB_BUILD)/$*/weights.cfg >> $(TB_BUILD)/$*/case.cfg; fi
	cp $(TB_BUILD)/$*/case.cfg $(TB_BUILD)/$*/geometry.csv $(TB_BUILD)/$*/clean/case/
	if [ -f $(call tb_case_source,$*)/events.txt ]; then \
	  grep -v -E '^[[:space:]]*[0-9]+[[:space:]]+(W[[:space:]]+(0x0*3|3)|R)[[:space:]]' $(call tb_case_source,$*)/events.txt \
	    > $(TB_BUILD)/$*/clean/case/events.txt; \
	  $(PYTHON) tb/top/expand_events.py $(TB_BUILD)/$*/clean/case/events.txt $(TB_BUILD)/$*/clean/case/events.txt; fi
	$(TB_MODEL_BUILD)/acam_model $(TB_BUILD)/$* --events $(TB_BUILD)/$*/model_events.txt --out $(TB_BUILD)/$* \
	  > $(TB_BUILD)/$*/model.log 2>&1 || { cat $(TB_BUILD)/$*/model.log; exit 1; }
	$(TB_MODEL_BUILD)/acam_model $(TB_BUILD)/$*/clean/case --pdm $(TB_BUILD)/$*/pdm.bin \
	  --out $(TB_BUILD)/$*/clean > $(TB_BUILD)/$*/clean/model.log 2>&1 || \
	  { cat $(TB_BUILD)/$*/clean/model.log; exit 1; }
	if grep -qiE '^[[:space:]]*tb_compare_image[[:space:]]*=[[:space:]]*shipping' $(TB_BUILD)/$*/case.cfg; then \
	  mkdir -p $(TB_BUILD)/$*/shipping/case; \
	  grep -viE '^[[:space:]]*image[[:space:]]*=' $(TB_BUILD)/$*/case.cfg > $(TB_BUILD)/$*/shipping/case/case.cfg; \
	  echo "image = shipping" >> $(TB_BUILD)/$*/shipping/case/case.cfg; \
	  cp $(TB_BUILD)/$*/geometry.csv $(TB_BUILD)/$*/shipping/case/; \
	  $(TB_MODEL_BUILD)/acam_model $(TB_BUILD)/$*/shipping/case --pdm $(TB_BUILD)/$*/pdm.bin \
	    --events $(TB_BUILD)/$*/model_events.txt --out $(TB_BUILD)/$*/shipping > $(TB_BUILD)/$*/shipping/model.log 2>&1 || \
	    { cat $(TB_BUILD)/$*/shipping/model.log; exit 1; }; \
	  for image in . shipping; do \
	    awk '/^# map/ { word = 0; print; next } { print (word++ == 14 ? "word 14" : $$0) }' \
	      $(TB_BUILD)/$*/$$image/maps.hex > $(TB_BUILD)/$*/$$image/maps-no14.hex; done; \
	  if cmp -s $(TB_BUILD)/$*/maps-no14.hex $(TB_BUILD)/$*/shipping/maps-no14.hex; then \
	    echo "equal, $$(grep -c '^# map' $(TB_BUILD)/$*/maps.hex) map records" > $(TB_BUILD)/$*/shipping/compare.txt; \
	  else echo "differ" > $(TB_BUILD)/$*/shipping/compare.txt; fi; \
	  echo "  upgrade and shipping model maps: $$(cat $(TB_BUILD)/$*/shipping/compare.txt)"; fi
	touch $@

$(TB_BUILD)/%/result: $(TB_BUILD)/%/staged $(TB_BUILD)/obj/Vacam_top
	{ $(TB_BUILD)/obj/Vacam_top --case $(TB_BUILD)/$* --work $(TB_BUILD)/$* \
	    $(if $(TB_SEED),--seed $(TB_SEED)) > $(TB_BUILD)/$*/tb.log 2>&1 && \
	  echo "PASS $*" > $@; } || echo "FAIL $* (see $(TB_BUILD)/$*/tb.log)" > $@
	if grep -qx differ $(TB_BUILD)/$*/shipping/compare.txt 2>/dev/null; then \
	  echo "FAIL $* (upgrade model maps differ from the shipping model maps)" > $@; fi
	$(call tb_expected_failure,$*)
	if grep -qiE '^[[:space:]]*tb_expect_(commit_offset|landing)[[:space:]]*=' $(TB_BUILD)/$*/case.cfg; then \
	  $(PYTHON) tb/top/probe_check.py $(TB_BUILD)/$*/case.cfg $(TB_BUILD)/$*/tb.log > $(TB_BUILD)/$*/probe.txt || \
	    echo "FAIL $* (write probe, see $(TB_BUILD)/$*/probe.txt)" > $@; \
	  cat $(TB_BUILD)/$*/probe.txt; fi
	grep -h -E "seed|^RESULT" $(TB_BUILD)/$*/tb.log | sed 's/^/  /'
	cat $@

# A case with tb_expect_failure plants a fault that one check must catch. It
# passes only as a completed run whose every error is of that kind, and one
# of them carries tb_expect_failure_detail. A crash, a run cut short or a
# clean pass fails it.
define tb_expected_failure
	kind=$$(sed -n -E 's/^[[:space:]]*tb_expect_failure[[:space:]]*=[[:space:]]*([^#]*[^#[:space:]]).*/\1/Ip' $(TB_BUILD)/$(1)/case.cfg); \
	detail=$$(sed -n -E 's/^[[:space:]]*tb_expect_failure_detail[[:space:]]*=[[:space:]]*([^#]*[^#[:space:]]).*/\1/Ip' $(TB_BUILD)/$(1)/case.cfg); \
	log=$(TB_BUILD)/$(1)/tb.log; \
	if [ -n "$$kind" ]; then \
	  errors=$$(grep '^ERROR' $$log); \
	  if ! grep -q '^RESULT maps checked' $$log; then \
	    echo "FAIL $(1) (planted fault: the run did not complete, see $$log)"; \
	  elif [ -z "$$errors" ]; then \
	    echo "FAIL $(1) (planted fault not caught: no $$kind error)"; \
	  elif echo "$$errors" | grep -v -q -E "^ERROR +[a-z]+ +[0-9.]+ us  $$kind: "; then \
	    echo "FAIL $(1) (planted fault: errors other than $$kind, see $$log)"; \
	  elif [ -n "$$detail" ] && ! echo "$$errors" | grep -q -F "$$detail"; then \
	    echo "FAIL $(1) (planted fault: no $$kind error names $$detail)"; \
	  else \
	    echo "PASS $(1) (fails as expected: $$(echo "$$errors" | head -1 | sed -E 's/^ERROR +[a-z]+ +[0-9.]+ us  //'))"; \
	  fi > $(TB_BUILD)/$(1)/result; \
	fi
endef

$(TB_DRIFT_RESULTS): $(TB_BUILD)/tb_drift/seed-%/result: $(TB_BUILD)/tb_drift/staged $(TB_BUILD)/obj/Vacam_top
	mkdir -p $(@D)
	{ $(TB_BUILD)/obj/Vacam_top --case $(TB_BUILD)/tb_drift --work $(TB_BUILD)/tb_drift --seed $* \
	    > $(@D)/tb.log 2>&1 && echo "PASS tb_drift seed $*" > $@; } || \
	  echo "FAIL tb_drift seed $* (see $(@D)/tb.log)" > $@
	grep -h -E "seed|^RESULT" $(@D)/tb.log | sed 's/^/  /'
	cat $@

# Model alone against the expectations that the cases state from the
# specification, so a case that no longer tests what it says fails here
# before any RTL runs.
$(TB_BUILD)/model-check.summary: $(TB_SHORT_CASES:%=$(TB_BUILD)/%/staged) tb/top/model_check.py
	$(PYTHON) tb/top/model_check.py $(TB_SHORT_CASES:%=$(TB_BUILD)/%) > $@ || true

tb-model-check: $(TB_BUILD)/model-check.summary
	@cat $<
	@! grep -qv '^PASS' $<

tb-short: $(TB_BUILD)/model-check.summary $(TB_SHORT_RESULTS)
	@{ cat $^ /dev/null; $(if $(TB_SEED_MISSING),echo "$(TB_SEED_MISSING)";) } > $(TB_BUILD)/short.summary
	@cat $(TB_BUILD)/short.summary
	@! grep -qv '^PASS' $(TB_BUILD)/short.summary

# Planted SDRAM faults outside CI, with their own model check
$(TB_BUILD)/sdram-faults-check.summary: $(TB_SDRAM_FAULT_CASES:%=$(TB_BUILD)/%/staged) tb/top/model_check.py
	$(PYTHON) tb/top/model_check.py $(TB_SDRAM_FAULT_CASES:%=$(TB_BUILD)/%) > $@ || true

tb-sdram-faults: $(TB_BUILD)/sdram-faults-check.summary $(TB_SDRAM_FAULT_CASES:%=$(TB_BUILD)/%/result)
	@cat $^ > $(TB_BUILD)/sdram-faults.summary
	@cat $(TB_BUILD)/sdram-faults.summary
	@! grep -qv '^PASS' $(TB_BUILD)/sdram-faults.summary

# ============================================================================
# Self-test commands without the memory-ready gate
# ============================================================================

# The register file passes a test start or test frame request written while
# STATUS bit 3 is low, and the top level keeps it waiting through the memory
# reset, so it reaches the memory domain after the release. The R20 case must
# then fail on its TEST_STATUS checks alone (ACAM Design Review, R20).
TB_UNGATED       := $(TB_BUILD)/ungated
TB_UNGATED_CASES ?= tb_selftest_reset

$(TB_UNGATED)/reg_file.sv: rtl/host/reg_file.sv
	mkdir -p $(@D)
	sed 's/\(test_\(start\|frame\)_pulse .*\) && memory_ready;/\1;/' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "FAIL plant: gate of reg_file not found"; rm -f $@; exit 1; }

$(TB_UNGATED)/files.f: $(TB_BUILD)/files.f $(TB_UNGATED)/reg_file.sv
	sed -e 's|^rtl/host/reg_file.sv$$|$(TB_UNGATED)/reg_file.sv|' $< > $@
	test $$(grep -c '^$(TB_UNGATED)/' $@) -eq 1 || { echo "FAIL plant: file not replaced"; rm -f $@; exit 1; }

$(TB_UNGATED)/obj/Vacam_top: $(TB_UNGATED)/files.f $(TB_SOURCES) $(TB_HEADERS) tb/top/write_probe.sv \
                             $(shell find rtl tb/sim tb/prims -name '*.sv*' 2>/dev/null)
	$(TB_VERILATOR) -Mdir $(TB_UNGATED)/obj -f $< tb/top/write_probe.sv $(abspath $(TB_SOURCES)) \
	    > $(TB_UNGATED)/verilator.log 2>&1 || { tail -40 $(TB_UNGATED)/verilator.log; exit 1; }

# The staged case is copied so the run leaves the result of the normal build
# alone. It passes only as a complete run that reads TEST_STATUS 0xA01 (test
# waiting, both second commands refused), has no error other than the
# TEST_STATUS checks, and lands its writes as listed.
$(TB_UNGATED_CASES:%=$(TB_UNGATED)/%/result): $(TB_UNGATED)/%/result: $(TB_BUILD)/%/staged $(TB_UNGATED)/obj/Vacam_top
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(TB_BUILD)/$*/. $(@D)/
	rm -f $(@D)/result $(@D)/tb.log $(@D)/probe.txt $(@D)/received.bin
	$(TB_UNGATED)/obj/Vacam_top --case $(@D) --work $(@D) > $(@D)/tb.log 2>&1 || true
	log=$(@D)/tb.log; errors=$$(grep '^ERROR' $$log); \
	if ! grep -q '^RESULT maps checked' $$log; then \
	  echo "FAIL ungated $* (the run did not complete, see $$log)"; \
	elif ! echo "$$errors" | grep -q -E '^ERROR +tb +[0-9.]+ us  test status: .*TEST_STATUS 0x00000a01,'; then \
	  echo "FAIL ungated $* (planted fault not caught: no TEST_STATUS 0x00000a01 read)"; \
	elif echo "$$errors" | grep -v -q -E '^ERROR +tb +[0-9.]+ us  (test status|SDRAM test result): '; then \
	  echo "FAIL ungated $* (errors of other kinds, see $$log)"; \
	else \
	  echo "PASS ungated $* (fails as expected: $$(echo "$$errors" | head -1 | sed -E 's/^ERROR +tb +[0-9.]+ us  //'))"; \
	fi > $@
	$(PYTHON) tb/top/probe_check.py $(@D)/case.cfg $(@D)/tb.log > $(@D)/probe.txt || \
	  echo "FAIL ungated $* (write probe, see $(@D)/probe.txt)" > $@
	cat $(@D)/probe.txt
	grep -h -E "TEST_STATUS|^RESULT self-test" $(@D)/tb.log | sed 's/^/  /'
	cat $@

# Outside CI, a build of about a minute and a run of about two
tb-ungated: $(TB_UNGATED_CASES:%=$(TB_UNGATED)/%/result)
	@cat $^ > $(TB_UNGATED)/summary
	@cat $(TB_UNGATED)/summary
	@! grep -qv '^PASS' $(TB_UNGATED)/summary

# ============================================================================
# Capture frame request held through a memory reset
# ============================================================================

# The register file passes a capture frame request written while STATUS bit 3
# is low and does not refuse it, as release 2.1 did. The request waits for its crossing through the
# reset and is refused after the release, so the case must fail. A run cut
# short, a clean pass or a write landing away from its listed cycle fails the
# target.
TB_HELD       := $(TB_BUILD)/held
TB_HELD_CASES ?= tb_capture_request_reset

$(TB_HELD)/reg_file.sv: rtl/host/reg_file.sv
	mkdir -p $(@D)
	sed -e 's/\(frame_request_pulse .*\) && memory_ready;/\1;/' \
	    -e "s/\(frame_request_dropped *<=\) write_command.*;/\1 1'b0;/" $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 2 || { echo "FAIL plant: gate of reg_file not found"; rm -f $@; exit 1; }

$(TB_HELD)/files.f: $(TB_BUILD)/files.f $(TB_HELD)/reg_file.sv
	sed -e 's|^rtl/host/reg_file.sv$$|$(TB_HELD)/reg_file.sv|' $< > $@
	test $$(grep -c '^$(TB_HELD)/' $@) -eq 1 || { echo "FAIL plant: file not replaced"; rm -f $@; exit 1; }

$(TB_HELD)/obj/Vacam_top: $(TB_HELD)/files.f $(TB_SOURCES) $(TB_HEADERS) tb/top/write_probe.sv \
                          $(shell find rtl tb/sim tb/prims -name '*.sv*' 2>/dev/null)
	$(TB_VERILATOR) -Mdir $(TB_HELD)/obj -f $< tb/top/write_probe.sv $(abspath $(TB_SOURCES)) \
	    > $(TB_HELD)/verilator.log 2>&1 || { tail -40 $(TB_HELD)/verilator.log; exit 1; }

$(TB_HELD_CASES:%=$(TB_HELD)/%/result): $(TB_HELD)/%/result: $(TB_BUILD)/%/staged $(TB_HELD)/obj/Vacam_top
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(TB_BUILD)/$*/. $(@D)/
	rm -f $(@D)/result $(@D)/tb.log $(@D)/probe.txt $(@D)/received.bin
	$(TB_HELD)/obj/Vacam_top --case $(@D) --work $(@D) > $(@D)/tb.log 2>&1 || true
	log=$(@D)/tb.log; errors=$$(grep '^ERROR' $$log); \
	if ! grep -q '^RESULT maps checked' $$log; then \
	  echo "FAIL held $* (the run did not complete, see $$log)"; \
	elif [ -z "$$errors" ] || ! grep -q '^FAIL ' $$log; then \
	  echo "FAIL held $* (planted fault not caught: the case passes)"; \
	else \
	  echo "PASS held $* (fails as expected: $$(echo "$$errors" | head -1 | sed -E 's/^ERROR +[a-z]+ +[0-9.]+ us  //'))"; \
	fi > $@
	if grep -qiE '^[[:space:]]*tb_expect_(commit_offset|landing)[[:space:]]*=' $(@D)/case.cfg; then \
	  $(PYTHON) tb/top/probe_check.py $(@D)/case.cfg $(@D)/tb.log > $(@D)/probe.txt || \
	    echo "FAIL held $* (write probe, see $(@D)/probe.txt)" > $@; \
	  cat $(@D)/probe.txt; fi
	grep -h -E "register 0x0004|^RESULT" $(@D)/tb.log | sed 's/^/  /'
	cat $@

# Outside CI, a build of about a minute and a short run
tb-capture-held: $(TB_HELD_CASES:%=$(TB_HELD)/%/result)
	@cat $^ > $(TB_HELD)/summary
	@cat $(TB_HELD)/summary
	@! grep -qv '^PASS' $(TB_HELD)/summary

# The upgrade cases alone, which the planted faults of the upgrade logic use
tb-upgrade: $(TB_BUILD)/model-check.summary $(TB_UPGRADE_CASES:%=$(TB_BUILD)/%/result)
	@cat $^ > $(TB_BUILD)/upgrade.summary
	@cat $(TB_BUILD)/upgrade.summary
	@! grep -qv '^PASS' $(TB_BUILD)/upgrade.summary

# The review cases, with their own model check
$(TB_BUILD)/review-check.summary: $(TB_REVIEW_CASES:%=$(TB_BUILD)/%/staged) tb/top/model_check.py
	$(PYTHON) tb/top/model_check.py $(TB_REVIEW_CASES:%=$(TB_BUILD)/%) > $@ || true

tb-review: $(TB_BUILD)/review-check.summary $(TB_REVIEW_CASES:%=$(TB_BUILD)/%/result)
	@cat $^ > $(TB_BUILD)/review.summary
	@cat $(TB_BUILD)/review.summary
	@! grep -qv '^PASS' $(TB_BUILD)/review.summary

# Geometry writes over the whole copy, outside CI
$(TB_BUILD)/geometry-sweep-check.summary: $(TB_GEOMETRY_SWEEP_CASES:%=$(TB_BUILD)/%/staged) tb/top/model_check.py
	$(PYTHON) tb/top/model_check.py $(TB_GEOMETRY_SWEEP_CASES:%=$(TB_BUILD)/%) > $@ || true

tb-geometry-sweep: $(TB_BUILD)/geometry-sweep-check.summary $(TB_GEOMETRY_SWEEP_CASES:%=$(TB_BUILD)/%/result)
	@cat $^ > $(TB_BUILD)/geometry-sweep.summary
	@cat $(TB_BUILD)/geometry-sweep.summary
	@! grep -qv '^PASS' $(TB_BUILD)/geometry-sweep.summary

# Fresh drift seeds outside CI. A seed that fails goes into seeds.txt.
tb-drift-fresh: $(TB_BUILD)/tb_drift/staged $(TB_BUILD)/obj/Vacam_top
	@status=0; \
	for run in $$(seq $(TB_FRESH_RUNS)); do \
	  seed=$$(od -An -N4 -tu4 /dev/urandom | tr -d ' '); \
	  echo "tb_drift seed $$seed"; \
	  mkdir -p $(TB_BUILD)/tb_drift/fresh-$$seed; \
	  if $(TB_BUILD)/obj/Vacam_top --case $(TB_BUILD)/tb_drift --work $(TB_BUILD)/tb_drift --seed $$seed \
	       > $(TB_BUILD)/tb_drift/fresh-$$seed/tb.log 2>&1; then \
	    echo "PASS tb_drift seed $$seed"; \
	  else \
	    echo "FAIL tb_drift seed $$seed (see $(TB_BUILD)/tb_drift/fresh-$$seed/tb.log), add it to tests/cases/tb_drift/seeds.txt"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

tb-full: $(TB_FULL_CASES:%=$(TB_BUILD)/%/result)
	@grep -h "map period" $(TB_FULL_CASES:%=$(TB_BUILD)/%/tb.log) || echo "FAIL tb-full: no map period reported"
	@cat $^
	@! grep -qv '^PASS' $^
	@grep -q "map period" $(TB_FULL_CASES:%=$(TB_BUILD)/%/tb.log)

# The whole capture window at the real ring depth with imaging running. It
# simulates 2.65 s at about 1 ms per second, so it stays outside CI.
tb-capture-full: $(TB_BUILD)/tb_capture_full/result
	@grep -h "^RESULT" $(TB_BUILD)/tb_capture_full/tb.log
	@cat $<
	@grep -q '^PASS' $<

# ============================================================================
# Calibration procedure end to end
# ============================================================================

# The reference capture is offloaded through capture frames, the weights are
# computed from the frames as the host receives them, and the imaging case is
# staged with those weights loaded by one SPI burst. The model path runs the
# host steps on the model's frames; the RTL path runs both cases in the
# testbench and requires the same weights from the RTL's frames.
TB_CAL_BUILD     := $(TB_BUILD)/cal
TB_CAL_REFERENCE ?= 0,0,1.0
TB_SOURCE_tb_cal_image = $(TB_CAL_BUILD)/tb_cal_image
TB_CAL_HOST      := $(PYTHON) tb/top/calibration_procedure.py

define tb_cal_weights
	mkdir -p $(TB_CAL_BUILD)/$(2)
	$(TB_CAL_HOST) captures $(1) $(TB_CAL_BUILD)/$(2)/capture.hex
	$(TB_MODEL_BUILD)/acam_calibrate $(TB_CAL_BUILD)/$(2)/capture.hex $(TB_BUILD)/tb_cal_capture/geometry.csv \
	  --source $(TB_CAL_REFERENCE) --out $(TB_CAL_BUILD)/$(2)/weights.cfg
endef

define tb_cal_image_source
	rm -rf $(TB_SOURCE_tb_cal_image) && mkdir -p $(TB_SOURCE_tb_cal_image)
	cp tests/cases/tb_cal_image/case.cfg $(TB_SOURCE_tb_cal_image)/
	$(TB_CAL_HOST) events $(1) tests/cases/tb_cal_image/events.txt $(TB_SOURCE_tb_cal_image)/events.txt \
	  --period $$(sed -n -E 's/^tb_weights_period[[:space:]]*=[[:space:]]*([0-9]+).*/\1/p' tests/cases/tb_cal_image/case.cfg)
endef

tb-cal-procedure-model: tb-model
	$(MAKE) $(TB_BUILD)/tb_cal_capture/staged
	$(call tb_cal_weights,$(TB_BUILD)/tb_cal_capture/frames.bin,model)
	mkdir -p $(TB_CAL_BUILD)/ideal
	cp tests/cases/tb_cal_image/case.cfg $(TB_BUILD)/tb_cal_capture/geometry.csv $(TB_CAL_BUILD)/ideal/
	$(TB_MODEL_BUILD)/acam_stimulus $(TB_CAL_BUILD)/ideal --weights ideal $(TB_CAL_BUILD)/ideal/weights.cfg \
	  > $(TB_CAL_BUILD)/ideal/stimulus.log
	$(TB_CAL_HOST) compare $(TB_CAL_BUILD)/model/weights.cfg $(TB_CAL_BUILD)/ideal/weights.cfg
	$(call tb_cal_image_source,$(TB_CAL_BUILD)/model/weights.cfg)
	$(MAKE) $(TB_BUILD)/tb_cal_image/staged
	$(PYTHON) tb/top/model_check.py $(TB_BUILD)/tb_cal_capture $(TB_BUILD)/tb_cal_image

# About 0.7 s of simulated time for the capture, so outside CI
tb-cal-procedure: tb-cal-procedure-model $(TB_BUILD)/obj/Vacam_top
	$(MAKE) $(TB_BUILD)/tb_cal_capture/result
	grep -q '^PASS' $(TB_BUILD)/tb_cal_capture/result
	$(call tb_cal_weights,$(TB_BUILD)/tb_cal_capture/received.bin,rtl)
	$(TB_CAL_HOST) compare --exact $(TB_CAL_BUILD)/rtl/weights.cfg $(TB_CAL_BUILD)/model/weights.cfg
	$(call tb_cal_image_source,$(TB_CAL_BUILD)/rtl/weights.cfg)
	$(MAKE) $(TB_BUILD)/tb_cal_image/result
	grep -q '^PASS' $(TB_BUILD)/tb_cal_image/result

# ============================================================================
# Line coverage of the RTL over the short cases
# ============================================================================

TB_COVERAGE_MIN ?= 90

$(TB_BUILD)/cov/Vacam_top: $(TB_BUILD)/obj/Vacam_top
	mkdir -p $(TB_BUILD)/cov
	$(TB_VERILATOR) --coverage-line -Mdir $(TB_BUILD)/cov -f $(TB_BUILD)/files.f $(abspath $(TB_SOURCES)) \
	    > $(TB_BUILD)/cov/verilator.log 2>&1 || { tail -40 $(TB_BUILD)/cov/verilator.log; exit 1; }

$(TB_BUILD)/%/coverage.dat: $(TB_BUILD)/%/staged $(TB_BUILD)/cov/Vacam_top
	$(TB_BUILD)/cov/Vacam_top --case $(TB_BUILD)/$* --work $(TB_BUILD)/$* \
	    $(if $(filter tb_drift,$*),--seed $(firstword $(TB_DRIFT_SEEDS))) > $(TB_BUILD)/$*/cov.log 2>&1 || true
	test -f $@

tb-coverage: $(TB_SHORT_CASES:%=$(TB_BUILD)/%/coverage.dat)
	verilator_coverage --write $(TB_BUILD)/cov/merged.dat $^
	verilator_coverage --write-info $(TB_BUILD)/cov/merged.info $(TB_BUILD)/cov/merged.dat
	$(PYTHON) tb/top/coverage_summary.py $(TB_BUILD)/cov/merged.info rtl $(TB_COVERAGE_MIN) $(TB_BUILD)/files.f

# ============================================================================
# Bring-up against the stand-in, and agent self-test
# ============================================================================

tb-standin: $(TB_BUILD)/standin/Vacam_top tb-model
	rm -rf $(TB_BUILD)/standin/run && mkdir -p $(TB_BUILD)/standin/run
	cp tests/cases/tb_standin/case.cfg $(TB_BUILD)/standin/run/
	grep -v '^#' $(TB_GEOMETRY) > $(TB_BUILD)/standin/run/geometry.csv
	$(TB_MODEL_BUILD)/acam_stimulus $(TB_BUILD)/standin/run > $(TB_BUILD)/standin/run/stimulus.log 2>&1
	$(TB_BUILD)/standin/Vacam_top --standin --case $(TB_BUILD)/standin/run --work $(TB_BUILD)/standin/run \
	    $(if $(TB_SEED),--seed $(TB_SEED)) > $(TB_BUILD)/standin/run/tb.log 2>&1; \
	    status=$$?; tail -25 $(TB_BUILD)/standin/run/tb.log; exit $$status

tb-selftest: $(TB_BUILD)/selftest
	$(TB_BUILD)/selftest

# The stand-in replays the model frames; each case must pass clean and must
# fail with one map or record bit inverted.
tb-replay: $(TB_BUILD)/standin/Vacam_top $(TB_REPLAY:%=$(TB_BUILD)/%/staged)
	@for case in $(TB_REPLAY); do \
	  $(TB_BUILD)/standin/Vacam_top --replay --case $(TB_BUILD)/$$case --work $(TB_BUILD)/$$case \
	    > $(TB_BUILD)/$$case/replay.log 2>&1 || { echo "FAIL replay $$case"; exit 1; }; \
	  echo "PASS replay $$case"; \
	  if $(TB_BUILD)/standin/Vacam_top --replay --plant 7 --case $(TB_BUILD)/$$case --work $(TB_BUILD)/$$case \
	    > $(TB_BUILD)/$$case/plant.log 2>&1; then echo "FAIL planted fault not caught in $$case"; exit 1; fi; \
	  grep -m1 ERROR $(TB_BUILD)/$$case/plant.log | sed 's/^/  caught: /'; \
	done

.PRECIOUS: $(TB_BUILD)/%/staged $(TB_BUILD)/%/coverage.dat $(TB_BUILD)/%/result
