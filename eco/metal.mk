# Metal-only change on A0's final database, its GDS and sign-off
#
# METAL_FROM names A0's final stage and METAL_EDITS the list of edits. As
# for B0, the A0 files are never named as prerequisites, so that no target
# here rebuilds A0. To run another edit list on another copy of A0:
#   make metal METAL_FROM=/path/to/final METAL_EDITS=eco/NAME.tcl

METAL_FROM := $(BUILD)/final
METAL_A0 = $(patsubst %/final,%,$(METAL_FROM))
METAL_KIT = $(METAL_A0)/kit
METAL := build/$(TOP)_metal
METAL_EDITS := eco/metal_rehearsal.tcl
METAL_STEPS := tools/eco_steps.tcl
METAL_THREADS := 4
METAL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
METAL_SIGNOFF_OUT := build/signoff/metal
METAL_SIGNOFF_CHECKS := frozen,routing,antenna,drc,lvs,equiv,slack
METAL_SIGNOFF_THREADS := 4
METAL_WORDS = =$(TOOL_VERSIONS) =threads_$(METAL_THREADS) =$(PLATFORM)
METAL_START = $(METAL_FROM)/$(TOP).odb $(METAL_FROM)/$(TOP).def \
    $(foreach corner,$(METAL_CORNERS),$(METAL_FROM)/$(TOP).$(corner).spef)
METAL_SETTINGS = eco/metal.tcl $(METAL_EDITS) $(METAL_STEPS) flow/corners.tcl flow/checks.tcl flow/report.tcl \
    flow/geometry.tcl flow/macro_nets.tcl flow/$(TOP)/config.tcl $(LAYOUT_STEPS) $(FLOW_SDC) \
    constraints/cmpr_electrical.sdc /opt/signoff/sdc.tcl $(METAL_KIT)/$(MACRO).lib $(METAL_KIT)/$(MACRO).lef

.PHONY: metal metal-inputs metal-gds metal-signoff

metal: $(METAL)/$(TOP).def
metal-gds: $(METAL)/$(TOP).gds

# A0's final files, checked but never made here
metal-inputs:
	@for file in $(METAL_START) $(METAL_KIT)/$(MACRO).lib $(METAL_KIT)/$(MACRO).lef; do \
	    test -f $$file || { echo "metal: $$file is missing; A0's final stage and kit must be built first"; exit 1; }; \
	done

# The edits, routed with every cell where A0 has it
$(METAL)/inputs.sha: FORCE | metal-inputs
	@scripts/stamp.sh $@ $(METAL_START) $(METAL_SETTINGS) $(METAL_WORDS)
$(METAL)/$(TOP).def: $(METAL)/inputs.sha
	@echo "== metal"
	@mkdir -p $(METAL)
	BLOCK_CONFIG=flow/$(TOP)/config.tcl MACRO_VIEWS=$(METAL_KIT) FLOW_SDC=$(FLOW_SDC) THREADS=$(METAL_THREADS) \
	    METAL_FROM=$(METAL_FROM) METAL_EDITS=$(METAL_EDITS) ECO_PROCS=$(METAL_STEPS) STAGE_OUT=$(METAL) \
	    $(LAYOUT) eco/metal.tcl 2>&1 | tee $(METAL)/log.txt

# GDS with the kit's cells and the line store macro, merged as A0's
$(METAL)/gds.sha: FORCE | $(METAL)/$(TOP).def
	@scripts/stamp.sh $@ $(METAL)/$(TOP).def scripts/gds_merge.py $(KLAYOUT_TECH) $(TECH_LEF) \
	    $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(METAL_KIT)/$(MACRO).lef $(CELL_GDS) $(MACRO_GDS)
$(METAL)/$(TOP).gds: $(METAL)/gds.sha
	@echo "== metal gds"
	klayout -b -r scripts/gds_merge.py -rd def=$(METAL)/$(TOP).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(METAL_KIT)/$(MACRO).lef)" \
	    -rd gds="$(CELL_GDS) $(MACRO_GDS)" 2>&1 | tee $(METAL)/gds.log

# The sign-off's checks of a metal-only change: the frozen base layers, the
# routes, the decks, equivalence and slack
metal-signoff: $(METAL)/$(TOP).def $(METAL)/$(TOP).gds
	signoff run signoff/$(TOP)_metal.toml --only $(METAL_SIGNOFF_CHECKS) --out $(METAL_SIGNOFF_OUT) \
	    -j $(METAL_SIGNOFF_THREADS) -D a0=$(METAL_A0) 2>&1 | tee $(METAL)/signoff.log
