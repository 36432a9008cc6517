# ============================================================================
# Makefile   Memory-domain unit tests
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/mem

RTL_MEM := $(addprefix $(ROOT)/rtl/mem/, sdram_engine.sv capture_writer.sv map_writer.sv \
                                         frame_reader.sv sdram_test.sv sdram_ctrl.sv)
RTL_ALL := $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/mem/capture_source.sv $(RTL_MEM)
IO      := $(addprefix $(ROOT)/tb/prims/, BB.sv IFS1P3DX.sv ODDRX1F.sv OFS1P3BX.sv OFS1P3DX.sv) \
           $(ROOT)/rtl/io/clock_forward.sv $(ROOT)/rtl/io/sdram_io.sv
TB_SDRAM := $(addprefix $(ROOT)/rtl/common/, cdc_sync.sv cdc_reset.sv cdc_pulse.sv) \
            $(ROOT)/tb/unit/mem/sdram_stub.sv $(ROOT)/tb/unit/mem/tb_sdram_ctrl.sv
GRAY     := $(ROOT)/tb/sim/gray_code_check.sv

# Write period, read period, depth, seed and gap between resets in ns
FIFO_RUNS := 20.0:10.0:16:1:4000 8.0:10.0:16:7:4000 10.0:16.0:16:3:4000 \
             10.0:10.0:16:11:4000 8.0:20.0:16:9:4000 8.0:20.0:1024:13:40000

# Map records drained at the full rate of one word every five clk_bf
# cycles and spaced as at the stock rate (4.92 ms). The run ends after the
# whole-window frame, the one that meets a drain, to save 60 s of CI.
MAP_PEAK := +map_word_gap=5 +map_pause=567344 +window_only

.PHONY: test lint fifo gray-plant sdram sdram-peak selftest selftest-no-precharge selftest-whole selftest-plants faults clean

test: lint fifo sdram sdram-peak selftest selftest-no-precharge

# ============================================================================
# Lint
# ============================================================================

lint:
	verilator --lint-only -Wall $(ROOT)/rtl/common/async_fifo.sv
	verilator --lint-only -Wall $(ROOT)/rtl/mem/capture_source.sv
	verilator --lint-only -Wall --top-module sdram_ctrl $(RTL_MEM)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/lint.vvp $(RTL_ALL)
	yosys -q -p "read_slang $(RTL_MEM) --top sdram_ctrl"
	yosys -q -p "read_slang $(ROOT)/rtl/common/async_fifo.sv $(ROOT)/rtl/mem/capture_source.sv"

# ============================================================================
# Dual-clock FIFO, Icarus
# ============================================================================

fifo:
	mkdir -p $(BUILD)
	@set -e; for run in $(FIFO_RUNS); do \
	    set -- $$(echo $$run | tr ':' ' '); \
	    iverilog -g2012 -o $(BUILD)/tb_async_fifo.vvp -s tb_async_fifo \
	        -Ptb_async_fifo.WR_PERIOD=$$1 -Ptb_async_fifo.RD_PERIOD=$$2 -Ptb_async_fifo.DEPTH=$$3 \
	        -Ptb_async_fifo.SEED=$$4 -Ptb_async_fifo.RESET_GAP=$$5 \
	        $(ROOT)/tb/unit/mem/tb_async_fifo.sv $(ROOT)/rtl/common/async_fifo.sv $(GRAY); \
	    vvp -n $(BUILD)/tb_async_fifo.vvp > $(BUILD)/fifo_$$1_$$2_$$3.log; \
	    grep -E '^async_fifo' $(BUILD)/fifo_$$1_$$2_$$3.log; \
	    grep -qx PASS $(BUILD)/fifo_$$1_$$2_$$3.log || { tail -5 $(BUILD)/fifo_$$1_$$2_$$3.log; exit 1; }; \
	done

# A binary write pointer in place of its Gray code must stop the first run
# in the Gray code check
gray-plant:
	mkdir -p $(BUILD)/gray_plant
	sed "s/wr_gray_next <= to_gray(wr_bin_next + 1'b1);/wr_gray_next <= wr_bin_next + 1'b1;/" \
	    $(ROOT)/rtl/common/async_fifo.sv > $(BUILD)/gray_plant/async_fifo.sv
	! cmp -s $(ROOT)/rtl/common/async_fifo.sv $(BUILD)/gray_plant/async_fifo.sv
	iverilog -g2012 -o $(BUILD)/gray_plant/tb_async_fifo.vvp -s tb_async_fifo \
	    $(ROOT)/tb/unit/mem/tb_async_fifo.sv $(BUILD)/gray_plant/async_fifo.sv $(GRAY)
	! vvp -n $(BUILD)/gray_plant/tb_async_fifo.vvp > $(BUILD)/gray_plant/run.log 2>&1
	grep -q "wr_gray stepped from" $(BUILD)/gray_plant/run.log
	grep -m1 "wr_gray stepped from" $(BUILD)/gray_plant/run.log

# ============================================================================
# Memory domain with SDRAM stub and video receiver, Verilator
# ============================================================================

$(BUILD)/obj_tb_sdram/tb_sdram: $(IO) $(RTL_ALL) $(GRAY) $(TB_SDRAM)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 --top-module tb_sdram_ctrl -Wno-fatal -Wno-lint -Wno-style \
	    --Mdir $(BUILD)/obj_tb_sdram -o tb_sdram $(IO) $(RTL_ALL) $(GRAY) $(TB_SDRAM)

sdram: $(BUILD)/obj_tb_sdram/tb_sdram
	$(BUILD)/obj_tb_sdram/tb_sdram | tee $(BUILD)/tb_sdram.log
	grep -qx PASS $(BUILD)/tb_sdram.log

sdram-peak: $(BUILD)/obj_tb_sdram/tb_sdram
	$(BUILD)/obj_tb_sdram/tb_sdram $(MAP_PEAK) | tee $(BUILD)/tb_sdram_peak.log
	grep -qx PASS $(BUILD)/tb_sdram_peak.log

# ============================================================================
# SDRAM self-test with board faults in the C++ SDRAM model, Verilator
# ============================================================================

SELFTEST     := $(BUILD)/obj_selftest/tb_sdram_selftest
SELFTEST_CPP := $(ROOT)/tb/unit/mem/tb_sdram_selftest.cpp $(ROOT)/tb/top/sdram_model.cpp \
                $(ROOT)/tb/top/video_receiver.cpp

define selftest_build
	mkdir -p $(BUILD)
	verilator --cc --exe --build --pins-inout-enables -Wno-fatal -Wno-lint -Wno-style -j 3 \
	    --top-module tb_sdram_selftest -CFLAGS "-std=c++17 -O2 -I$(ROOT)/tb/top" \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" --Mdir $(dir $@) -o tb_sdram_selftest \
	    $(IO) $(1) $(ROOT)/tb/unit/mem/tb_sdram_selftest.sv $(SELFTEST_CPP) > $(dir $@)build.log 2>&1 \
	    || { tail -40 $(dir $@)build.log; exit 1; }
endef

$(SELFTEST): $(IO) $(RTL_ALL) $(ROOT)/tb/unit/mem/tb_sdram_selftest.sv $(SELFTEST_CPP) $(wildcard $(ROOT)/tb/top/*.h)
	mkdir -p $(dir $@)
	$(call selftest_build,$(RTL_ALL))

# Stride 6 with every listed fault, three processes
selftest: $(SELFTEST)
	rm -rf $(BUILD)/selftest && mkdir -p $(BUILD)/selftest
	@set -e; cases="receiver control $$($(SELFTEST) --list)"; \
	echo $$cases | tr ' ' '\n' | xargs -P 3 -I{} sh -c \
	    '$(SELFTEST) --case "{}" > "$(BUILD)/selftest/$$(echo {} | tr : _).log" 2>&1 || true'; \
	status=0; for name in $$cases; do \
	    log="$(BUILD)/selftest/$$(echo $$name | tr : _).log"; \
	    grep -E '^(ok  |FAIL|NOTE   MODE)' $$log | sed "s/^/$$name: /"; \
	    tail -1 $$log | grep -qx PASS || { echo "FAIL selftest case $$name"; status=1; }; \
	done; exit $$status

# Whole array at s = 0, outside CI
selftest-whole: $(SELFTEST)
	$(SELFTEST) --stride 0 --case none | tee $(BUILD)/selftest_whole.log
	tail -1 $(BUILD)/selftest_whole.log | grep -qx PASS

# Each check of the harness seen failing: plant, case and the check's line
SELFTEST_PLANTS := receiver_pattern,receiver,PRBS-15 \
                   receiver_forced,receiver,names.that.line \
                   fault_unknown,dq_stuck0:5,equal.to.the.reference \
                   naming_wrong,addr_stuck0:A7,names.exactly \
                   violation,addr_stuck0:BA1,no.protocol.violation \
                   timing_stride,none,within.1% \
                   refuse_outside,control,outside.test.mode.refused \
                   frame_forced,control,fails.with.VID_D \
                   third_request_skipped,control,a.third.while.it.waits \
                   abort_kept,control,leaving.test.mode.ends.the.test \
                   waiting_abort_kept,control,ends.a.waiting.test \
                   clear_by_start,control,clears.every.result \
                   no_reset,control,read.0.in.and.after \
                   no_reset,control,after.the.reset.has.count.0 \
                   start_skipped,control,accepted.start.leaves.state.0 \
                   running_start_skipped,control,start.while.running.refused \
                   running_frame_skipped,control,sent.while.the.test.runs \
                   start_in_test_mode,control,after.the.abort \
                   dq9_missing,control,DQ9.stuck.at.1.fails \
                   repair_skipped,control,repaired.board.passes \
                   repair_skipped,control,before.the.initialisation.passes \
                   reset_start_skipped,control,waits.in.state.1 \
                   waiting_start_skipped,control,start.while.waiting.refused \
                   mode_word,addr_stuck0:A0,mode.word.and.the.bank \
                   fault_after_mode,addr_stuck1:BA1,the.MODE.with.a.bank.line.high

selftest-plants: $(SELFTEST) selftest-no-precharge
	rm -rf $(BUILD)/selftest_plants && mkdir -p $(BUILD)/selftest_plants
	@set -e; for entry in $(SELFTEST_PLANTS); do \
	    set -- $$(echo $$entry | tr ',' ' '); \
	    log=$(BUILD)/selftest_plants/$$1.log; \
	    $(SELFTEST) --case $$2 --plant $$1 > $$log 2>&1 || true; \
	    if grep -E "^FAIL .*$$3" $$log > /dev/null && tail -1 $$log | grep -qx FAIL; then \
	        echo "caught  $$1: $$(grep -E "^FAIL .*$$3" $$log | head -1)"; \
	    else echo "MISSED  $$1 ($$2, $$3)"; exit 1; fi; \
	done

# ============================================================================
# Self-test without its precharge at a change of bank
# ============================================================================

# Each bank-line fault then sends an ACTIVE to a bank whose row is still open
# (ACAM Design Review, R19), so every case must fail that check.
NO_PRECHARGE      := $(BUILD)/obj_selftest_no_precharge/tb_sdram_selftest
NO_PRECHARGE_LINE := request_precharge <= !bank_known || next_address[23:22] != last_bank;
NO_PRECHARGE_RTL  := $(filter-out %/sdram_test.sv,$(RTL_ALL)) $(BUILD)/obj_selftest_no_precharge/sdram_test.sv

$(NO_PRECHARGE): $(IO) $(RTL_ALL) $(ROOT)/tb/unit/mem/tb_sdram_selftest.sv $(SELFTEST_CPP) $(wildcard $(ROOT)/tb/top/*.h)
	mkdir -p $(dir $@)
	grep -qF '$(NO_PRECHARGE_LINE)' $(ROOT)/rtl/mem/sdram_test.sv || { echo "FAIL plant: precharge line not found"; exit 1; }
	sed 's/$(subst [,\[,$(subst ],\],$(NO_PRECHARGE_LINE)))/request_precharge <= 1'"'"'b0;/' \
	    $(ROOT)/rtl/mem/sdram_test.sv > $(dir $@)sdram_test.sv
	! cmp -s $(ROOT)/rtl/mem/sdram_test.sv $(dir $@)sdram_test.sv
	$(call selftest_build,$(NO_PRECHARGE_RTL))

BANK_FAULTS := addr_stuck0:BA0 addr_stuck0:BA1 addr_stuck1:BA0 addr_stuck1:BA1 \
               addr_short:BA0:BA1 addr_short:BA0:BA1:or bank_open:0 bank_open:1

selftest-no-precharge: $(NO_PRECHARGE)
	rm -rf $(BUILD)/no_precharge && mkdir -p $(BUILD)/no_precharge
	echo $(BANK_FAULTS) | tr ' ' '\n' | xargs -P 3 -I{} sh -c \
	    '$(NO_PRECHARGE) --case "{}" > "$(BUILD)/no_precharge/$$(echo {} | tr : _).log" 2>&1 || true'
	@status=0; for fault in $(BANK_FAULTS); do \
	    log="$(BUILD)/no_precharge/$$(echo $$fault | tr : _).log"; \
	    count=$$(sed -n -E 's/^ +sdram +ACTIVE to open bank +([0-9]+)$$/\1/p' $$log); \
	    if grep -qx 'ok   test accepted and ended' $$log && grep -qx 'FAIL no ACTIVE to an open bank' $$log \
	       && [ -n "$$count" ] && tail -1 $$log | grep -qx FAIL; then \
	        echo "caught  no_precharge $$fault: $$count ACTIVE to an open bank"; \
	    else echo "MISSED  no_precharge $$fault (see $$log)"; status=1; fi; \
	done; exit $$status

# ============================================================================
# Planted faults, each must make its testbench fail
# ============================================================================

faults:
	python3 $(ROOT)/tb/unit/mem/plant_faults.py

clean:
	rm -rf $(BUILD)/obj_tb_sdram $(BUILD)/obj_selftest $(BUILD)/obj_selftest_no_precharge $(BUILD)/selftest $(BUILD)/no_precharge $(BUILD)/selftest_plants $(BUILD)/faults $(BUILD)/*.vvp $(BUILD)/*.log
