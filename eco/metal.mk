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
METAL_EDITS := eco/metal_flops.tcl
METAL_STEPS := tools/eco_steps.tcl
METAL_THREADS := 4
METAL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
METAL_SIGNOFF_OUT := build/signoff/metal
METAL_SIGNOFF_CHECKS := frozen,routing,antenna,drc,lvs,equiv,slack
METAL_SIGNOFF_THREADS := 4
METAL_WATCH :=
METAL_WORDS = =$(TOOL_VERSIONS) =threads_$(METAL_THREADS) =$(PLATFORM) =watch_$(shell echo '$(METAL_WATCH)' | sha1sum | cut -c1-12)
METAL_START = $(METAL_FROM)/$(TOP).odb $(METAL_FROM)/$(TOP).def \
    $(foreach corner,$(METAL_CORNERS),$(METAL_FROM)/$(TOP).$(corner).spef)
METAL_ENV = BLOCK_CONFIG=flow/$(TOP)/config.tcl MACRO_VIEWS=$(METAL_KIT) FLOW_SDC=$(FLOW_SDC) THREADS=$(METAL_THREADS) \
    METAL_FROM=$(METAL_FROM) ECO_PROCS=$(METAL_STEPS) STAGE_OUT=$(METAL) METAL_WATCH="$(METAL_WATCH)"
METAL_SETTINGS = eco/metal.tcl eco/metal_route.tcl eco/metal_finish.tcl scripts/metal_splice.py $(METAL_EDITS) $(METAL_STEPS) flow/corners.tcl flow/checks.tcl flow/report.tcl \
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

# The edits on A0's final database, their routing with every other wire held
# (in a session of its own, from the DEF), the routed wires spliced into the
# edited design, and its checks, database and parasitics
$(METAL)/inputs.sha: FORCE | metal-inputs
	@scripts/stamp.sh $@ $(METAL_START) $(METAL_SETTINGS) $(METAL_WORDS)
$(METAL)/$(TOP).def: $(METAL)/inputs.sha
	@echo "== metal"
	@mkdir -p $(METAL)
	rm -f $(METAL)/edited.def $(METAL)/routed.def $(METAL)/spliced.def
	$(METAL_ENV) METAL_EDITS=$(METAL_EDITS) $(LAYOUT) eco/metal.tcl 2>&1 | tee $(METAL)/log.txt
	$(METAL_ENV) $(LAYOUT) eco/metal_route.tcl 2>&1 | tee $(METAL)/route_log.txt
	python3 scripts/metal_splice.py $(METAL_FROM)/$(TOP).def $(METAL)/edited.def $(METAL)/routed.def $(METAL) \
	    $(METAL)/spliced.def 2>&1 | tee $(METAL)/splice_log.txt
	$(METAL_ENV) $(LAYOUT) eco/metal_finish.tcl 2>&1 | tee $(METAL)/finish_log.txt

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
