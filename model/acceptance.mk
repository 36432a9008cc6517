# ============================================================================
# acceptance.mk   200-position map peak acceptance run
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD       ?= $(ROOT)/build
MODEL_BUILD := $(abspath $(BUILD))/model
RUN_DIR     := $(abspath $(BUILD))/stim/acceptance
SHARDS      ?= 8
PYTHON      ?= /usr/bin/python3

POSITIONS   := $(ROOT)/tests/cases/positions.csv
GEOMETRY    := $(ROOT)/tests/cases/geometry.csv
TOOL        := $(MODEL_BUILD)/acam_acceptance
SHARD_IDS   := $(shell seq 0 $$(($(SHARDS) - 1)))

.DEFAULT_GOAL := acceptance
.PHONY: acceptance acceptance-inputs acceptance-tool health-acceptance

# ============================================================================
# Inputs and tool
# ============================================================================

acceptance-inputs:
	$(PYTHON) $(ROOT)/scripts/make_geometry.py --check --output $(GEOMETRY)
	$(PYTHON) $(ROOT)/scripts/make_positions.py --check --output $(POSITIONS)

acceptance-tool:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(TOOL)

# ============================================================================
# Runs
# ============================================================================

# Each run has its settings and the pass count it needs. The runs with the
# feature off are the comparison for the run above them and need no count.
ACCEPTANCE_RUNS ?= far-shipping far-upgrade near-focus near-off mismatch-calibrated mismatch-off

RUN_far-shipping        := --variant shipping
RUN_far-upgrade         := --variant upgrade --unity
RUN_near-focus          := --variant upgrade --range 0.35,1.0 --focus
RUN_near-off            := --variant upgrade --range 0.35,1.0
RUN_mismatch-calibrated := --variant upgrade --mismatch 1 --calibrate
RUN_mismatch-off        := --variant upgrade --mismatch 1

REQUIRE_far-shipping        := 200
REQUIRE_far-upgrade         := 200
REQUIRE_near-focus          := 190
REQUIRE_near-off            := 0
REQUIRE_mismatch-calibrated := 190
REQUIRE_mismatch-off        := 0

# ============================================================================
# Shards and merge
# ============================================================================

# The shards run as background processes so that the run uses SHARDS cores
# whether or not make was given -j.
acceptance: acceptance-inputs acceptance-tool
	mkdir -p $(RUN_DIR)
	rm -f $(RUN_DIR)/summary.txt
	status=0; \
	$(foreach run,$(ACCEPTANCE_RUNS),$(call acceptance_run,$(run))) \
	if [ -f $(RUN_DIR)/far-shipping/results.csv ] && [ -f $(RUN_DIR)/far-upgrade/results.csv ]; then \
	    if cmp -s $(RUN_DIR)/far-shipping/results.csv $(RUN_DIR)/far-upgrade/results.csv; then \
	        echo "far field: upgrade with unity tables equal to the shipping image, every position" | tee -a $(RUN_DIR)/summary.txt; \
	    else echo "far field: upgrade results differ from the shipping image" | tee -a $(RUN_DIR)/summary.txt; status=1; fi; \
	fi; \
	exit $$status

define acceptance_run
	mkdir -p $(RUN_DIR)/$(1); \
	rm -f $(RUN_DIR)/$(1)/shard_*.csv $(RUN_DIR)/$(1)/results.csv $(RUN_DIR)/$(1)/misses.csv; \
	pids=""; \
	for k in $(SHARD_IDS); do \
	    $(TOOL) --positions $(POSITIONS) --geometry $(GEOMETRY) --shard $$k/$(SHARDS) $(RUN_$(1)) \
	        --output $(RUN_DIR)/$(1)/shard_$$k.csv > $(RUN_DIR)/$(1)/shard_$$k.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	shards=0; for pid in $$pids; do wait $$pid || shards=1; done; \
	if [ $$shards -ne 0 ]; then grep -h acam_acceptance $(RUN_DIR)/$(1)/shard_*.log; \
	    echo "$(1): FAIL, a shard stopped" | tee -a $(RUN_DIR)/summary.txt; status=1; \
	else \
	    $(TOOL) --merge --output $(RUN_DIR)/$(1)/results.csv --misses $(RUN_DIR)/$(1)/misses.csv \
	        --require $(REQUIRE_$(1)) $(SHARD_IDS:%=$(RUN_DIR)/$(1)/shard_%.csv) > $(RUN_DIR)/$(1)/summary.txt; \
	    merged=$$?; \
	    echo "$(1) ($(RUN_$(1))): $$(grep -h '^acceptance:' $(RUN_DIR)/$(1)/summary.txt | tr '\n' ' ')" \
	        | tee -a $(RUN_DIR)/summary.txt; \
	    [ $$merged -eq 0 ] || status=1; \
	fi;
endef

# ============================================================================
# Health monitor on the acceptance positions
# ============================================================================

# Eleven streams per position on the mismatched array at 0.350 m and
# 1.000 m, the first healthy and the others with the board faults, three
# sets each. HEALTH_SEEDS moves the noise seeds to other streams. The
# streams are kept in records.bin, so that health-judge can judge them with
# other limits and no new simulation.
HEALTH_DIR     ?= $(abspath $(BUILD))/stim/health
HEALTH_THREADS ?= 4
HEALTH_SEEDS   ?= 0
HEALTH_TEST    := $(MODEL_BUILD)/tests/test_health_acceptance
HEALTH_JUDGE   ?=

.PHONY: health-judge

health-acceptance: acceptance-inputs
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(HEALTH_TEST)
	mkdir -p $(HEALTH_DIR)
	rm -f $(HEALTH_DIR)/records.bin
	$(HEALTH_TEST) --positions $(POSITIONS) --geometry $(GEOMETRY) \
	    --threads $(HEALTH_THREADS) --seeds 11 --seed-offset $(HEALTH_SEEDS) --output $(HEALTH_DIR) 2>&1 \
	    | tee $(HEALTH_DIR)/summary.txt; \
	exit $${PIPESTATUS[0]}

health-judge:
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(HEALTH_TEST)
	$(HEALTH_TEST) --positions $(POSITIONS) --records $(HEALTH_DIR)/records.bin $(HEALTH_JUDGE)
