# ============================================================================
# Makefile   Host port unit tests
# ============================================================================

ROOT   := ../../..
BUILD  ?= $(ROOT)/build/host/sim
COMMON := $(ROOT)/rtl/common
HOST   := $(ROOT)/rtl/host
SIM    := $(ROOT)/tb/sim

SPI_SOURCES   := $(COMMON)/acam_pkg.sv $(COMMON)/cdc_sync.sv $(HOST)/spi_slave.sv \
                 $(HOST)/reg_file.sv $(SIM)/reg_file_collisions.sv tb_spi_regs.sv
VIDEO_SOURCES := $(COMMON)/cdc_reset.sv $(COMMON)/cdc_sync.sv $(COMMON)/cdc_bus.sv \
                 $(HOST)/video_port.sv $(SIM)/video_port_collisions.sv tb_video_port.sv
CDC_SOURCES   := $(COMMON)/cdc_reset.sv $(COMMON)/cdc_sync.sv $(COMMON)/cdc_pulse.sv \
                 $(COMMON)/cdc_bus.sv tb_cdc.sv
REGS21_SOURCES := $(COMMON)/acam_pkg.sv $(COMMON)/cdc_sync.sv $(HOST)/reg_file.sv tb_regs21.sv

# SPI master at 5 MHz with each SCLK level at its minimum and the CS_N
# timing at its limits, then with the pads skewed apart and the MISO path at
# three times its assumed delay
SPI_LIMITS_HIGH := +sclk_high=30.13 +sclk_low=169.87 +cs_lead=20.3 +cs_lag=20.3 +cs_idle=40.3
SPI_LIMITS_LOW  := +sclk_high=169.89 +sclk_low=30.11 +cs_lead=20.3 +cs_lag=20.3 +cs_idle=40.3
SPI_SKEWED      := +sclk_high=30.07 +sclk_low=169.93 +cs_lead=20.1 +cs_lag=20.1 +cs_idle=40.1 +clock_offset=13.3 \
                   +pad_sclk=6.0 +pad_cs=0.5 +pad_mosi=0.5 +pad_miso=36
SPI_SKEWED_LATE := +sclk_high=169.93 +sclk_low=30.07 +cs_lead=20.1 +cs_lag=20.1 +cs_idle=40.1 +clock_offset=7.9 \
                   +pad_sclk=0.5 +pad_cs=6.0 +pad_mosi=6.0 +pad_miso=36

# Timing outside the limits must make the testbench fail: a level shorter
# than one clk_fe period, a period too short for the first bit of a read
# word, and CS_N high too briefly
SPI_SHORT_HIGH   := +sclk_high=18 +sclk_low=182
SPI_SHORT_LOW    := +sclk_high=182 +sclk_low=18
SPI_SHORT_PERIOD := +sclk_high=50 +sclk_low=50
SPI_SHORT_IDLE   := +cs_idle=15

# Planted copies that each collision check must stop: the geometry bypass
# removed, the weight copy taken in a held write, the fill let into a half
# that is being sent
PLANT := $(BUILD)/plant

.PHONY: test negative collisions regs21 regs21-plants

# A planted copy whose edit matched nothing must not be left behind as
# up to date
.DELETE_ON_ERROR:

test: $(BUILD)/tb_spi_regs.vvp $(BUILD)/tb_video_port.vvp $(BUILD)/tb_cdc.vvp negative collisions regs21 regs21-plants
	vvp -n $(BUILD)/tb_spi_regs.vvp                    | tee $(BUILD)/spi_nominal.log     | grep -q "^PASS tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_LIMITS_HIGH) | tee $(BUILD)/spi_limits_high.log | grep -q "^PASS tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_LIMITS_LOW)  | tee $(BUILD)/spi_limits_low.log  | grep -q "^PASS tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SKEWED)      | tee $(BUILD)/spi_skewed.log      | grep -q "^PASS tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SKEWED_LATE) | tee $(BUILD)/spi_skewed_late.log | grep -q "^PASS tb_spi_regs"
	vvp -n $(BUILD)/tb_video_port.vvp                  | tee $(BUILD)/video.log           | grep -q "^PASS tb_video_port"
	vvp -n $(BUILD)/tb_cdc.vvp                         | tee $(BUILD)/cdc.log             | grep -q "^PASS tb_cdc"

negative: $(BUILD)/tb_spi_regs.vvp
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SHORT_HIGH)   | tee $(BUILD)/spi_short_high.log   | grep -q "^FAIL tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SHORT_LOW)    | tee $(BUILD)/spi_short_low.log    | grep -q "^FAIL tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SHORT_PERIOD) | tee $(BUILD)/spi_short_period.log | grep -q "^FAIL tb_spi_regs"
	vvp -n $(BUILD)/tb_spi_regs.vvp $(SPI_SHORT_IDLE)   | tee $(BUILD)/spi_short_idle.log   | grep -q "^FAIL tb_spi_regs"

$(BUILD)/tb_spi_regs.vvp: $(SPI_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_spi_regs -o $@ $(SPI_SOURCES)

$(BUILD)/tb_video_port.vvp: $(VIDEO_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_video_port -o $@ $(VIDEO_SOURCES)

$(BUILD)/tb_cdc.vvp: $(CDC_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_cdc -o $@ $(CDC_SOURCES)

collisions: $(PLANT)/no_bypass/tb_spi_regs.vvp $(PLANT)/copy_through/tb_spi_regs.vvp \
            $(PLANT)/fill_free/tb_video_port.vvp
	vvp -n $(PLANT)/no_bypass/tb_spi_regs.vvp > $(PLANT)/no_bypass.log 2>&1 || true
	grep -q "EBR collision, scheduler took geometry word" $(PLANT)/no_bypass.log
	vvp -n $(PLANT)/copy_through/tb_spi_regs.vvp > $(PLANT)/copy_through.log 2>&1 || true
	grep -q "EBR collision, weight word" $(PLANT)/copy_through.log
	vvp -n $(PLANT)/fill_free/tb_video_port.vvp > $(PLANT)/fill_free.log 2>&1 || true
	grep -q "EBR collision, line word" $(PLANT)/fill_free.log

$(PLANT)/no_bypass.sv: $(HOST)/reg_file.sv
	mkdir -p $(PLANT)
	sed 's/assign shadow_geo_data = bypass ? bypass_data : scheduler_read_data;/assign shadow_geo_data = scheduler_read_data;/' $< > $@
	! cmp -s $< $@

$(PLANT)/copy_through.sv: $(HOST)/reg_file.sv
	mkdir -p $(PLANT)
	sed 's/= copy_active && !weight_access && !weight_pending;/= copy_active \&\& !weight_access;/' $< > $@
	! cmp -s $< $@

$(PLANT)/fill_free.sv: $(HOST)/video_port.sv
	mkdir -p $(PLANT)
	sed 's/assign fill_free    = !half_ready\[fill_half\];/assign fill_free    = 1'"'"'b1;/' $< > $@
	! cmp -s $< $@

# Release 2.1 registers
regs21: $(BUILD)/tb_regs21.vvp
	vvp -n $(BUILD)/tb_regs21.vvp | tee $(BUILD)/regs21.log | grep -E "^(PASS|FAIL)"
	grep -q "^PASS tb_regs21" $(BUILD)/regs21.log

$(BUILD)/tb_regs21.vvp: $(REGS21_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_regs21 -o $@ $(REGS21_SOURCES)

# Copies with the memory-ready gate taken off the SDRAM test start, the
# test frame request or the capture frame request, which must each fail
READY_START   := test_start_pulse    <= write_command \&\& bus_write_data\[4\]
READY_FRAME   := test_frame_pulse    <= write_command \&\& bus_write_data\[5\]
READY_CAPTURE := frame_request_pulse <= write_command \&\& bus_write_data\[3\]

regs21-plants: $(PLANT)/start_ungated/tb_regs21.vvp $(PLANT)/frame_ungated/tb_regs21.vvp \
               $(PLANT)/capture_ungated/tb_regs21.vvp
	vvp -n $(PLANT)/start_ungated/tb_regs21.vvp > $(PLANT)/start_ungated.log 2>&1 || true
	grep -q "^FAIL STATUS bit 3 low, test starts" $(PLANT)/start_ungated.log
	grep -q "^FAIL tb_regs21" $(PLANT)/start_ungated.log
	vvp -n $(PLANT)/frame_ungated/tb_regs21.vvp > $(PLANT)/frame_ungated.log 2>&1 || true
	grep -q "^FAIL STATUS bit 3 low, frame requests" $(PLANT)/frame_ungated.log
	grep -q "^FAIL tb_regs21" $(PLANT)/frame_ungated.log
	vvp -n $(PLANT)/capture_ungated/tb_regs21.vvp > $(PLANT)/capture_ungated.log 2>&1 || true
	grep -q "^FAIL STATUS bit 3 low, capture requests" $(PLANT)/capture_ungated.log
	grep -q "^FAIL tb_regs21" $(PLANT)/capture_ungated.log

$(PLANT)/start_ungated.sv: $(HOST)/reg_file.sv
	mkdir -p $(PLANT)
	sed 's/$(READY_START) \&\& memory_ready;/$(READY_START);/' $< > $@
	! cmp -s $< $@

$(PLANT)/frame_ungated.sv: $(HOST)/reg_file.sv
	mkdir -p $(PLANT)
	sed 's/$(READY_FRAME) \&\& memory_ready;/$(READY_FRAME);/' $< > $@
	! cmp -s $< $@

$(PLANT)/capture_ungated.sv: $(HOST)/reg_file.sv
	mkdir -p $(PLANT)
	sed 's/$(READY_CAPTURE) \&\& memory_ready;/$(READY_CAPTURE);/' $< > $@
	! cmp -s $< $@

$(PLANT)/%/tb_regs21.vvp: $(PLANT)/%.sv $(REGS21_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -s tb_regs21 -o $@ $(filter-out $(HOST)/reg_file.sv,$(REGS21_SOURCES)) $<

$(PLANT)/%/tb_spi_regs.vvp: $(PLANT)/%.sv $(SPI_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -s tb_spi_regs -o $@ $(filter-out $(HOST)/reg_file.sv,$(SPI_SOURCES)) $<

$(PLANT)/%/tb_video_port.vvp: $(PLANT)/%.sv $(VIDEO_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -s tb_video_port -o $@ $(filter-out $(HOST)/video_port.sv,$(VIDEO_SOURCES)) $<
