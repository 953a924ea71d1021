# Line store paths at the slow corner, estimated

SRAM_FINAL ?= $(BUILD)/final
SRAM_KIT ?= $(MACRO_VIEWS)
SRAM_OUT ?= build/sram_estimate
SRAM_SDC ?= $(FLOW_SDC)
SRAM_INPUTS = $(SRAM_FINAL)/$(TOP).def $(SRAM_FINAL)/$(TOP).ss_100C_1v60.spef \
    $(SRAM_FINAL)/$(TOP).tt_025C_1v80.spef $(SRAM_KIT)/$(MACRO).lib $(SRAM_KIT)/$(MACRO).lef

.PHONY: sram-ss-estimate

# Time the final layout as it stands. The inputs are checked, not made, so
# that this target never starts a layout stage.
sram-ss-estimate:
	@for file in $(SRAM_INPUTS); do \
	    test -s $$file || { echo "sram-ss-estimate: $$file is missing; build it or point SRAM_FINAL and SRAM_KIT elsewhere"; exit 1; }; \
	done
	@mkdir -p $(SRAM_OUT)
	SRAM_LAYOUT=$(SRAM_FINAL)/$(TOP).def SRAM_SLOW_SPEF=$(SRAM_FINAL)/$(TOP).ss_100C_1v60.spef \
	    SRAM_TYPICAL_SPEF=$(SRAM_FINAL)/$(TOP).tt_025C_1v80.spef SRAM_KIT=$(SRAM_KIT) SRAM_MACRO=$(MACRO) SRAM_SDC=$(SRAM_SDC) SRAM_OUT=$(SRAM_OUT) \
	    openroad -no_splash -no_init -exit -threads 4 scripts/sram_ss_estimate.tcl 2>&1 | tee $(SRAM_OUT)/log.txt
