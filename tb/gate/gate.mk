# ============================================================================
# gate.mk   Smoke test of the synthesized netlist
# ============================================================================

BUILD          ?= build
PYTHON         ?= python3
TOP            ?= acam_top
TB_BUILD       ?= $(BUILD)/tb
GATE_PRIMS     ?= project
GATE_BUILD     ?= $(BUILD)/gate$(if $(filter yosys,$(GATE_PRIMS)),-yosys)
GATE_NETLIST   ?= $(BUILD)/synth/$(TOP).json
GATE_CASE      ?= tb_gate
GATE_FAULT     ?= front.units[0].fe.
GATE_JOBS      ?= 8
YOSYS_SHARE    := $(shell yosys-config --datdir)

GATE_TB        := $(addprefix tb/top/,tb_main.cpp tb_case.cpp sdram_model.cpp spi_master.cpp \
                    mic_array.cpp video_receiver.cpp)
GATE_HEADERS   := $(wildcard tb/top/*.h)

# Project models and stand-ins come first, so that Verilator keeps them over
# the Yosys modules of the same name and reports those as duplicates. CCU2C
# is always the Yosys model. GATE_PRIMS=yosys also takes DP16KD from Yosys,
# whose DP16KD is a black box with no behaviour, so that run cannot pass.
ifeq ($(filter project yosys,$(GATE_PRIMS)),)
    $(error GATE_PRIMS must be project or yosys, not '$(GATE_PRIMS)')
endif
GATE_MODELS    := tb/gate/EHXPLLL.sv tb/gate/TRELLIS_IO.sv tb/prims/MULT18X18D.sv tb/prims/ODDRX1F.sv \
                  $(if $(filter project,$(GATE_PRIMS)),tb/prims/DP16KD.sv)
GATE_LIBRARY   := -DNO_INCLUDES +incdir+$(YOSYS_SHARE)/ecp5 -v $(YOSYS_SHARE)/ecp5/cells_sim.v \
                  -v $(YOSYS_SHARE)/simcells.v

# The cell instances leave unused pins open and the Yosys models carry
# specify blocks, so those two warnings are waived. The C++ is built at -O1,
# which takes about a quarter of the -O2 build time for a run about a fifth
# longer.
GATE_VERILATOR := verilator --cc --exe --build --timing --pins-inout-enables --no-sched-zero-delay \
                  --timescale 1ps/1fs -Wno-fatal -Wno-PINMISSING -Wno-SPECIFYIGN \
                  --top-module $(TOP) -j $(GATE_JOBS) \
                  -CFLAGS "-std=c++17 -O1 -I$(abspath tb/top)" \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

PRIMS_DP16KD     ?= tb/prims/DP16KD.sv
PRIMS_MULT18X18D ?= tb/prims/MULT18X18D.sv
PRIMS_IO         ?= tb/prims/IFS1P3DX.sv tb/prims/OFS1P3DX.sv tb/prims/OFS1P3BX.sv tb/prims/BB.sv
PRIMS_YOSYS_IO   := -DNO_INCLUDES -I$(YOSYS_SHARE)/ecp5 $(YOSYS_SHARE)/ecp5/cells_sim.v \
                    $(YOSYS_SHARE)/ecp5/cells_ff.vh $(YOSYS_SHARE)/ecp5/cells_io.vh

.PHONY: gate gate-fault gate-build prims-check

# ============================================================================
# Netlists
# ============================================================================

$(GATE_BUILD)/netlist/source.json: $(GATE_NETLIST)
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

$(GATE_BUILD)/fault/source.json: $(GATE_NETLIST) tb/gate/plant_fault.py
	mkdir -p $(@D)
	$(PYTHON) tb/gate/plant_fault.py --top $(TOP) --prefix '$(GATE_FAULT)' $< $@ > $(@D)/fault.txt || \
	    { cat $(@D)/fault.txt; exit 1; }

$(GATE_BUILD)/%/$(TOP).v: $(GATE_BUILD)/%/source.json tb/gate/prepare_netlist.py
	$(PYTHON) tb/gate/prepare_netlist.py --top $(TOP) $< $(@D)/prepared.json > $(@D)/prepare.log || \
	    { cat $(@D)/prepare.log; exit 1; }
	yosys -q -p "read_json $(@D)/prepared.json; select -module $(TOP); write_verilog -noattr -selected $@"
	rm $(@D)/prepared.json

# ============================================================================
# Builds
# ============================================================================

$(GATE_BUILD)/%/obj/V$(TOP): $(GATE_BUILD)/%/$(TOP).v $(GATE_MODELS) $(GATE_TB) $(GATE_HEADERS)
	start=$$(date +%s); \
	$(GATE_VERILATOR) -Mdir $(GATE_BUILD)/$*/obj $(abspath $< $(GATE_MODELS)) $(GATE_LIBRARY) \
	    $(abspath $(GATE_TB)) > $(GATE_BUILD)/$*/verilator.log 2>&1 || \
	    { tail -40 $(GATE_BUILD)/$*/verilator.log; exit 1; }; \
	echo "NOTE   gate   $* built in $$(( $$(date +%s) - start )) s"

gate-build: $(GATE_BUILD)/netlist/obj/V$(TOP)

# ============================================================================
# Runs
# ============================================================================

# The clean netlist must pass the case exactly as the RTL does.
gate: $(GATE_BUILD)/netlist/obj/V$(TOP) $(TB_BUILD)/$(GATE_CASE)/staged
	$< --case $(TB_BUILD)/$(GATE_CASE) --work $(TB_BUILD)/$(GATE_CASE) \
	    > $(GATE_BUILD)/netlist/run.log 2>&1; \
	status=$$?; grep -h -E "^RESULT|simulated|^PASS|^FAIL" $(GATE_BUILD)/netlist/run.log; \
	test $$status -eq 0 && grep -q "^PASS" $(GATE_BUILD)/netlist/run.log

# The netlist with one LUT changed must fail the same case on its checks,
# not on a crash.
gate-fault: $(GATE_BUILD)/fault/obj/V$(TOP) $(TB_BUILD)/$(GATE_CASE)/staged
	cat $(GATE_BUILD)/fault/fault.txt
	$< --case $(TB_BUILD)/$(GATE_CASE) --work $(TB_BUILD)/$(GATE_CASE) \
	    > $(GATE_BUILD)/fault/run.log 2>&1; \
	status=$$?; grep -h -E "^RESULT|simulated|^PASS|^FAIL" $(GATE_BUILD)/fault/run.log; \
	grep -m3 "^ERROR" $(GATE_BUILD)/fault/run.log | sed 's/^/  caught: /'; \
	if [ $$status -eq 0 ]; then echo "FAIL gate-fault: planted fault not caught"; exit 1; fi; \
	test $$status -eq 1 && grep -q "^FAIL .* failures)" $(GATE_BUILD)/fault/run.log

# ============================================================================
# Primitive models
# ============================================================================

PRIMS_BUILD     := $(BUILD)/prims
PRIMS_MEMORIES  := ram_dual_shared ram_dual_split ram_wide_shared ram_wide_split rom_table
PRIMS_MAPPED    := $(PRIMS_MEMORIES:%=$(PRIMS_BUILD)/mapped/%.v)
PRIMS_YOSYS_LIB := -I$(YOSYS_SHARE)/ecp5 $(YOSYS_SHARE)/ecp5/common_sim.vh
PRIMS_NETLISTS  ?= main=$(GATE_NETLIST)

.PHONY: prims-reference prims-io prims-ccu2c prims-ebr prims-configs

prims-check: prims-reference prims-io prims-ccu2c prims-ebr prims-configs
	@echo "PASS prims-check"

# The block RAM and multiplier models against the testbench reference
prims-reference:
	mkdir -p $(PRIMS_BUILD)
	iverilog -g2012 -s tb_prims -o $(PRIMS_BUILD)/tb_prims.vvp tb/gate/tb_prims.sv \
	    $(PRIMS_DP16KD) $(PRIMS_MULT18X18D)
	vvp -n $(PRIMS_BUILD)/tb_prims.vvp > $(PRIMS_BUILD)/tb_prims.log 2>&1; \
	    grep -E "^(NOTE|ERROR|PASS|FAIL)" $(PRIMS_BUILD)/tb_prims.log | tail -20
	grep -q "^PASS tb_prims" $(PRIMS_BUILD)/tb_prims.log

# The I/O-cell models and the pad buffer stand-in against the Yosys models
prims-io:
	mkdir -p $(PRIMS_BUILD)
	iverilog -g2012 -s tb_io_cells -o $(PRIMS_BUILD)/io_project.vvp tb/gate/tb_io_cells.sv $(PRIMS_IO) \
	    tb/gate/TRELLIS_IO.sv
	iverilog -g2012 -s tb_io_cells -o $(PRIMS_BUILD)/io_yosys.vvp tb/gate/tb_io_cells.sv $(PRIMS_YOSYS_IO)
	vvp -n $(PRIMS_BUILD)/io_project.vvp +trace=$(PRIMS_BUILD)/io_project.txt > /dev/null
	vvp -n $(PRIMS_BUILD)/io_yosys.vvp +trace=$(PRIMS_BUILD)/io_yosys.txt > /dev/null
	test $$(wc -l < $(PRIMS_BUILD)/io_project.txt) -ge 19000
	cmp $(PRIMS_BUILD)/io_project.txt $(PRIMS_BUILD)/io_yosys.txt && \
	    echo "PASS io cells, $$(wc -l < $(PRIMS_BUILD)/io_project.txt) samples equal to the Yosys models"

# ============================================================================
# CCU2C against the Yosys model
# ============================================================================

# Both models give one trace of every input of 64 settings and random
# inputs after it. A copy that carries CIN past the first half must differ.
prims-ccu2c:
	mkdir -p $(PRIMS_BUILD)
	iverilog -g2012 -s tb_ccu2c -o $(PRIMS_BUILD)/ccu2c_project.vvp tb/prims/check/tb_ccu2c.sv tb/prims/CCU2C.sv
	iverilog -g2012 -s tb_ccu2c -o $(PRIMS_BUILD)/ccu2c_yosys.vvp tb/prims/check/tb_ccu2c.sv $(PRIMS_YOSYS_LIB) \
	    $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh
	vvp -n $(PRIMS_BUILD)/ccu2c_project.vvp +trace=$(PRIMS_BUILD)/ccu2c_project.txt > /dev/null
	vvp -n $(PRIMS_BUILD)/ccu2c_yosys.vvp +trace=$(PRIMS_BUILD)/ccu2c_yosys.txt > /dev/null
	test $$(wc -l < $(PRIMS_BUILD)/ccu2c_project.txt) -eq 294912
	cmp $(PRIMS_BUILD)/ccu2c_project.txt $(PRIMS_BUILD)/ccu2c_yosys.txt && \
	    echo "PASS CCU2C, $$(wc -l < $(PRIMS_BUILD)/ccu2c_project.txt) samples equal to the Yosys model"
	sed 's/(inject_1 ? 1.b0 : carry_0)/(inject_1 ? 1'"'"'b0 : CIN)/' tb/prims/CCU2C.sv > $(PRIMS_BUILD)/CCU2C_planted.sv
	! cmp -s tb/prims/CCU2C.sv $(PRIMS_BUILD)/CCU2C_planted.sv
	iverilog -g2012 -s tb_ccu2c -o $(PRIMS_BUILD)/ccu2c_planted.vvp tb/prims/check/tb_ccu2c.sv \
	    $(PRIMS_BUILD)/CCU2C_planted.sv
	vvp -n $(PRIMS_BUILD)/ccu2c_planted.vvp +trace=$(PRIMS_BUILD)/ccu2c_planted.txt > /dev/null
	if cmp -s $(PRIMS_BUILD)/ccu2c_planted.txt $(PRIMS_BUILD)/ccu2c_yosys.txt; then \
	    echo "FAIL CCU2C planted fault not caught"; exit 1; fi
	echo "PASS CCU2C planted fault caught, $$(diff $(PRIMS_BUILD)/ccu2c_planted.txt \
	    $(PRIMS_BUILD)/ccu2c_yosys.txt | grep -c '^<') samples differ"

# ============================================================================
# DP16KD against the Yosys memory mapping
# ============================================================================

# Yosys maps each test memory onto DP16KD by its own description of the
# block. The mapped netlist on the project model must then match the source
# memory cycle by cycle.
$(PRIMS_BUILD)/mapped/%.v: tests/cases/prims/ebr_memories.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/$*.log -p "read_slang $< --top $*; synth_ecp5 -top $* -nowidelut -json $(@D)/$*.json; \
	    rename $* mapped_$*; write_verilog -noattr $@" > /dev/null
	grep -q "^module mapped_$*" $@ && grep -q "DP16KD" $@

# The first copy lets the lane 0 byte enable write every lane, the second
# no longer counts collisions between the ports.
prims-ebr: $(PRIMS_MAPPED)
	iverilog -g2012 -s tb_ebr -o $(PRIMS_BUILD)/tb_ebr.vvp tb/prims/check/tb_ebr.sv tests/cases/prims/ebr_memories.sv \
	    $(PRIMS_MAPPED) $(PRIMS_DP16KD) $(PRIMS_YOSYS_LIB)
	vvp -n $(PRIMS_BUILD)/tb_ebr.vvp > $(PRIMS_BUILD)/tb_ebr.log 2>&1; \
	    grep -E "^(NOTE|ERROR|PASS|FAIL)" $(PRIMS_BUILD)/tb_ebr.log | tail -20
	grep -q "^PASS tb_ebr" $(PRIMS_BUILD)/tb_ebr.log
	sed 's/if (address_a\[lane\])/if (address_a[0])/' $(PRIMS_DP16KD) > $(PRIMS_BUILD)/DP16KD_lanes.sv
	sed 's/return same_word &&/return 1'"'"'b0 \&\& same_word \&\&/' $(PRIMS_DP16KD) > $(PRIMS_BUILD)/DP16KD_collisions.sv
	for planted in lanes collisions; do \
	    ! cmp -s $(PRIMS_DP16KD) $(PRIMS_BUILD)/DP16KD_$$planted.sv || exit 1; \
	    iverilog -g2012 -s tb_ebr -o $(PRIMS_BUILD)/tb_ebr_$$planted.vvp tb/prims/check/tb_ebr.sv \
	        tests/cases/prims/ebr_memories.sv $(PRIMS_MAPPED) $(PRIMS_BUILD)/DP16KD_$$planted.sv \
	        $(PRIMS_YOSYS_LIB) || exit 1; \
	    vvp -n $(PRIMS_BUILD)/tb_ebr_$$planted.vvp > $(PRIMS_BUILD)/tb_ebr_$$planted.log 2>&1; \
	    grep -q "^FAIL tb_ebr" $(PRIMS_BUILD)/tb_ebr_$$planted.log || \
	        { echo "FAIL DP16KD planted fault $$planted not caught"; exit 1; }; \
	    echo "PASS DP16KD planted fault $$planted caught: $$(grep -m1 -E '^ERROR|^NOTE   collisions' \
	        $(PRIMS_BUILD)/tb_ebr_$$planted.log | tr -s ' ')"; \
	done

# Every DP16KD and CCU2C setting of the netlist must be one that the checks
# above run. PRIMS_NETLISTS takes more name=path pairs.
prims-configs: $(GATE_NETLIST) $(PRIMS_MAPPED) prims-ccu2c
	$(PYTHON) tb/prims/check/prim_configs.py $(PRIMS_NETLISTS:%=--netlist %) \
	    $(foreach memory,$(PRIMS_MEMORIES),--mapped $(memory)=$(PRIMS_BUILD)/mapped/$(memory).json) \
	    --ccu2c-trace $(PRIMS_BUILD)/ccu2c_project.txt

.PRECIOUS: $(GATE_BUILD)/%/source.json $(GATE_BUILD)/%/$(TOP).v $(GATE_BUILD)/%/obj/V$(TOP)
