# ============================================================================
# flash.mk   Multi-boot flash build, layout check and boot decode
# ============================================================================

BUILD          ?= build
PYTHON         ?= /usr/bin/python3
LPF            ?= constraints/acam.lpf
DEVICE         ?= --85k --package CABGA381 --speed 8

GOLDEN_ADDRESS := 0x300000
FLASH_DIR      := $(BUILD)/flash
FLASH_STANDIN  := $(FLASH_DIR)/standin
SHIPPING       ?= $(FLASH_STANDIN)/shipping.bit
UPGRADE        ?= $(FLASH_STANDIN)/upgrade.bit
FLASH_DECODE   := $(PYTHON) scripts/decode_flash.py
GOLDEN_RECORD  := flow/golden.txt
GOLDEN_DIR     := $(BUILD)/golden

.PHONY: flash flash-release flash-standin flash-images flash-check flash-boot flash-faults golden-rebuild golden-cases

# ============================================================================
# Stand-in images
# ============================================================================

# Small designs on the image's own pins, used until the routed images exist
define FLASH_STANDIN_SV
module flash_standin #(parameter int DIVIDE = 23, parameter int TABLES = 0) (
  input  logic CLK25,
  output logic IRQ
);
  logic [DIVIDE-1:0] count = '0;
  logic [TABLES:0]   parity;

  always_ff @(posedge CLK25) count <= count + 1'b1;

  assign parity[0] = count[DIVIDE-1];
  for (genvar t = 0; t < TABLES; t++) begin : g_table
    logic [17:0] pattern [0:1023];
    logic [17:0] word;
    initial for (int i = 0; i < 1024; i++) pattern[i] = 18'((i + 3 * t) * 40503);
    always_ff @(posedge CLK25) word <= pattern[count[9:0] ^ 10'(t)];
    assign parity[t + 1] = parity[t] ^ (^word);
  end

  assign IRQ = parity[TABLES];
endmodule
endef
export FLASH_STANDIN_SV

FLASH_STANDIN_shipping := -set DIVIDE 23 -set TABLES 0
FLASH_STANDIN_upgrade  := -set DIVIDE 22 -set TABLES 1

$(FLASH_STANDIN)/flash_standin.sv:
	mkdir -p $(FLASH_STANDIN)
	printf '%s\n' "$$FLASH_STANDIN_SV" > $@

$(FLASH_STANDIN)/%.config: $(FLASH_STANDIN)/flash_standin.sv $(LPF)
	yosys -q -l $(FLASH_STANDIN)/$*.yosys.log -p "read_verilog -sv $<; chparam $(FLASH_STANDIN_$*) flash_standin; synth_ecp5 -top flash_standin -json $(FLASH_STANDIN)/$*.json"
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(FLASH_STANDIN)/$*.json --textcfg $@ -q -l $(FLASH_STANDIN)/$*.nextpnr.log

# Every one of the 208 EBRs initialised, the largest uncompressed image
$(FLASH_STANDIN)/worst.config: $(FLASH_STANDIN)/shipping.config
	cp $< $@
	awk 'BEGIN { for (n = 0; n < 208; n++) { print ".bram_init " n; for (r = 0; r < 256; r++) print "1ff 000 1ff 000 1ff 000 1ff 000"; print "" } }' >> $@

$(FLASH_STANDIN)/%.bit: $(FLASH_STANDIN)/%.config
	ecppack $< $@

.SECONDARY: $(FLASH_STANDIN)/shipping.config $(FLASH_STANDIN)/upgrade.config $(FLASH_STANDIN)/worst.config

flash-standin: $(FLASH_STANDIN)/shipping.bit $(FLASH_STANDIN)/upgrade.bit $(FLASH_STANDIN)/worst.bit
	ls -l $^

# ============================================================================
# Flash images and layout check
# ============================================================================

flash: flash-check flash-boot

# Release flashes. The shipping image is the frozen one rebuilt from its
# release commit and must carry the recorded checksum. The upgrade is the
# routed image of the committed seed, and an empty RELEASE_UPGRADE puts the
# stand-in in its place.
RELEASE_SHIPPING ?= $(GOLDEN_DIR)/shipping.bit
RELEASE_UPGRADE  ?= $(BUILD)/pnr/seed$(SEED)/acam_top.bit

flash-release: $(RELEASE_SHIPPING)
	flow/golden.sh check $(GOLDEN_RECORD) $(RELEASE_SHIPPING)
	$(if $(RELEASE_UPGRADE),test -f $(RELEASE_UPGRADE) || { echo "FAIL flash-release: $(RELEASE_UPGRADE) is missing"; exit 1; })
	$(MAKE) flash SHIPPING=$(RELEASE_SHIPPING) $(if $(RELEASE_UPGRADE),UPGRADE=$(RELEASE_UPGRADE)) \
	  FLASH_DIR=$(BUILD)/flash/release

flash-images: $(SHIPPING) $(UPGRADE)
	flow/flash.sh $(SHIPPING) $(UPGRADE) $(FLASH_DIR) $(GOLDEN_ADDRESS)

flash-check: flash-images
	$(FLASH_DECODE) check --factory $(FLASH_DIR)/factory.bin --upgraded $(FLASH_DIR)/upgraded.bin \
	  --shipping $(SHIPPING) --upgrade $(UPGRADE) --install $(FLASH_DIR)/install.bin \
	  --golden-address $(GOLDEN_ADDRESS) > $(FLASH_DIR)/check.log || (cat $(FLASH_DIR)/check.log; false)
	cat $(FLASH_DIR)/check.log

# ============================================================================
# Boot decode
# ============================================================================

# The decoder applies the documented boot rule to each flash image. Nothing
# here is booted on a device.
FLASH_BOOT = $(FLASH_DECODE) boot $(FLASH_DIR)/$(1).bin --golden-address $(GOLDEN_ADDRESS) --expect $(2) \
  --expect-refresh $(2) --source $(3) > $(FLASH_DIR)/$(1).log || (cat $(FLASH_DIR)/$(1).log; false); \
  cat $(FLASH_DIR)/$(1).log

flash-boot: flash-images
	mkdir -p $(FLASH_DIR)/boot
	cp $(FLASH_DIR)/factory.bin $(FLASH_DIR)/boot/factory.bin
	$(call FLASH_BOOT,boot/factory,primary,$(SHIPPING))
	cp $(FLASH_DIR)/upgraded.bin $(FLASH_DIR)/boot/upgraded.bin
	$(call FLASH_BOOT,boot/upgraded,primary,$(UPGRADE))

	cp $(FLASH_DIR)/upgraded.bin $(FLASH_DIR)/boot/corrupted.bin
	printf '\245\245\245\245\245\245\245\245' | dd of=$(FLASH_DIR)/boot/corrupted.bin \
	  bs=1 seek=$$((0x100000)) conv=notrunc status=none
	$(call FLASH_BOOT,boot/corrupted,golden,$(SHIPPING))

	cp $(FLASH_DIR)/upgraded.bin $(FLASH_DIR)/boot/erased.bin
	head -c $$(($(GOLDEN_ADDRESS))) /dev/zero | tr '\000' '\377' | \
	  dd of=$(FLASH_DIR)/boot/erased.bin conv=notrunc status=none
	$(call FLASH_BOOT,boot/erased,golden,$(SHIPPING))

# Install cut off after 1 MiB of the erased primary region was programmed
	cp $(FLASH_DIR)/boot/erased.bin $(FLASH_DIR)/boot/interrupted.bin
	head -c 1048576 $(FLASH_DIR)/install.bin | \
	  dd of=$(FLASH_DIR)/boot/interrupted.bin conv=notrunc status=none
	$(call FLASH_BOOT,boot/interrupted,golden,$(SHIPPING))

# ============================================================================
# Decoder on faulty flash images
# ============================================================================

# Each image must make the decoder exit 1 and name the planted fault.
FLASH_FAULT = ! $(FLASH_DECODE) check --factory $(1) --upgraded $(2) --shipping $(SHIPPING) --upgrade $(UPGRADE) \
  --golden-address $(3) > $(FLASH_DIR)/faults/$(4).log; grep 'FAULT $(5)' $(FLASH_DIR)/faults/$(4).log

flash-faults: flash-boot $(FLASH_STANDIN)/worst.bit
	mkdir -p $(FLASH_DIR)/faults

	cp $(FLASH_DIR)/factory.bin $(FLASH_DIR)/faults/truncated.bin
	head -c 2097152 /dev/zero | tr '\000' '\377' | dd of=$(FLASH_DIR)/faults/truncated.bin \
	  bs=65536 seek=$$(($(GOLDEN_ADDRESS) / 65536 + 16)) conv=notrunc status=none
	$(call FLASH_FAULT,$(FLASH_DIR)/faults/truncated.bin,$(FLASH_DIR)/upgraded.bin,$(GOLDEN_ADDRESS),truncated,golden-incomplete)

	cp $(FLASH_DIR)/upgraded.bin $(FLASH_DIR)/faults/jump.bin
	printf '\061' | dd of=$(FLASH_DIR)/faults/jump.bin bs=1 seek=$$((0xffff00 + 37)) \
	  conv=notrunc status=none
	$(call FLASH_FAULT,$(FLASH_DIR)/factory.bin,$(FLASH_DIR)/faults/jump.bin,$(GOLDEN_ADDRESS),jump,jump-address)

# Worst-case primary, with the golden image and jump page moved to 0x200000
	head -c 16777216 /dev/zero | tr '\000' '\377' > $(FLASH_DIR)/faults/overlap.bin
	dd if=$(FLASH_STANDIN)/worst.bit of=$(FLASH_DIR)/faults/overlap.bin bs=256 seek=1 \
	  conv=notrunc status=none
	dd if=$(FLASH_DIR)/factory.bin of=$(FLASH_DIR)/faults/overlap.bin bs=65536 \
	  skip=$$(($(GOLDEN_ADDRESS) / 65536)) seek=32 count=64 conv=notrunc status=none
	dd if=$(FLASH_DIR)/factory.bin of=$(FLASH_DIR)/faults/overlap.bin bs=256 \
	  skip=65535 seek=65535 conv=notrunc status=none
	printf '\040' | dd of=$(FLASH_DIR)/faults/overlap.bin bs=1 seek=$$((0xffff00 + 37)) \
	  conv=notrunc status=none
	$(call FLASH_FAULT,$(FLASH_DIR)/faults/overlap.bin,$(FLASH_DIR)/upgraded.bin,0x200000,overlap,primary-overlap)

	$(call FLASH_FAULT,$(FLASH_DIR)/boot/corrupted.bin,$(FLASH_DIR)/upgraded.bin,$(GOLDEN_ADDRESS),corrupted,primary-incomplete)

# Factory flash as ecpmulti alone builds it, the primary pointing at the golden image
	cp $(FLASH_DIR)/factory.bin $(FLASH_DIR)/faults/bootaddr.bin
	dd if=$(FLASH_DIR)/golden.images of=$(FLASH_DIR)/faults/bootaddr.bin bs=65536 \
	  count=$$(($(GOLDEN_ADDRESS) / 65536)) conv=notrunc status=none
	$(call FLASH_FAULT,$(FLASH_DIR)/faults/bootaddr.bin,$(FLASH_DIR)/upgraded.bin,$(GOLDEN_ADDRESS),bootaddr,primary-bootaddr)
	! $(FLASH_DECODE) boot $(FLASH_DIR)/faults/bootaddr.bin --golden-address $(GOLDEN_ADDRESS) --expect primary \
	  --expect-refresh primary --source $(SHIPPING) > $(FLASH_DIR)/faults/bootaddr-refresh.log
	grep 'FAULT refresh-unexpected' $(FLASH_DIR)/faults/bootaddr-refresh.log
	@echo "flash-faults: every planted fault was reported"

# ============================================================================
# Frozen shipping image
# ============================================================================

# Whole-device place and route of the release commit, 30 to 60 minutes
golden-rebuild:
	flow/golden.sh rebuild $(GOLDEN_RECORD) $(GOLDEN_DIR) 'build/pnr/seed*/acam_top.bit' synth pnr

$(GOLDEN_DIR)/shipping.bit: $(GOLDEN_RECORD)
	$(MAKE) golden-rebuild

# The rebuild on a stand-in release, the commit that added the stand-in
# designs, and on records that must fail
GOLDEN_CASES   := tests/cases/golden
GOLDEN_STANDIN := build/flash/standin/shipping.bit
GOLDEN_CASE     = flow/golden.sh rebuild $(GOLDEN_CASES)/$(1).txt $(BUILD)/golden-cases/$(2) $(GOLDEN_STANDIN) $(3) \
  > $(BUILD)/golden-cases/$(2).log
GOLDEN_FAILS    = grep 'golden: FAIL, $(2)' $(BUILD)/golden-cases/$(1).log

golden-cases: $(FLASH_STANDIN)/upgrade.bit
	mkdir -p $(BUILD)/golden-cases
	$(call GOLDEN_CASE,standin,standin,$(GOLDEN_STANDIN)) || (cat $(BUILD)/golden-cases/standin.log; false)
	cat $(BUILD)/golden-cases/standin.log
	flow/golden.sh check $(GOLDEN_CASES)/standin.txt $(BUILD)/golden-cases/standin/shipping.bit

	! $(call GOLDEN_CASE,wrong,wrong,$(GOLDEN_STANDIN))
	$(call GOLDEN_FAILS,wrong,the bitstream differs)
	! $(call GOLDEN_CASE,unknown,unknown,$(GOLDEN_STANDIN))
	$(call GOLDEN_FAILS,unknown,commit .* is not in this clone)
	! $(call GOLDEN_CASE,standin,broken,no-such-goal)
	$(call GOLDEN_FAILS,broken,the build of commit .* failed)
	! $(call GOLDEN_CASE,unset,unset,$(GOLDEN_STANDIN))
	$(call GOLDEN_FAILS,unset,record .* holds no release commit)
	! $(call GOLDEN_CASE,missing,missing,$(GOLDEN_STANDIN))
	$(call GOLDEN_FAILS,missing,record .* is missing)
	! flow/golden.sh check $(GOLDEN_CASES)/standin.txt $(FLASH_STANDIN)/upgrade.bit > $(BUILD)/golden-cases/check.log
	$(call GOLDEN_FAILS,check,the bitstream differs)
	@echo "golden-cases: the stand-in release rebuilds, and every bad record or build fails"
