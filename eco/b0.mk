# B0 change order: the ECO on stepping A1's final database, its GDS, checks
# and sign-off
#
# ECO_FROM names the final stage that B0 starts from (odb, DEF and SPEF of
# each corner), from release 1.3 A1's; its macro views are read from the kit
# folder beside it. Those files are taken as they stand and are never named
# as prerequisites, so that no B0 target rebuilds them. To run on another
# copy, or on A0's final stage as releases 1.0 to 1.2 did:
#   make b0 ECO_FROM=/path/to/final

ECO_FROM := build/$(TOP)_a1/final
START_FOLDER = $(patsubst %/final,%,$(ECO_FROM))
ECO_KIT = $(START_FOLDER)/kit
B0_A0 := $(BUILD)/final
B0 := build/$(TOP)_b0
B0_CHECKS := $(B0)/checks
B0_THREADS := 4
B0_SDC := constraints/b0/$(TOP)_func_b0.sdc
B0_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
B0_SIGNOFF_OUT := build/signoff/b0
B0_SIGNOFF_THREADS := 8
B0_SIGNOFF_FLAGS := --release
B0_WORDS = =$(TOOL_VERSIONS) =threads_$(B0_THREADS) =$(PLATFORM)
B0_START = $(ECO_FROM)/$(TOP).odb $(ECO_FROM)/$(TOP).def $(foreach corner,$(B0_CORNERS),$(ECO_FROM)/$(TOP).$(corner).spef)
B0_STEPS := tools/eco_steps.tcl
B0_SETTINGS = eco/cmpr_b0.tcl $(B0_STEPS) flow/cmpr_100/pins.tcl flow/corners.tcl flow/checks.tcl flow/report.tcl flow/$(TOP)/config.tcl \
    $(LAYOUT_STEPS) $(B0_SDC) constraints/cmpr_electrical.sdc /opt/signoff/sdc.tcl \
    $(ECO_KIT)/$(MACRO).lib $(ECO_KIT)/$(MACRO).lef

.PHONY: b0 b0-inputs b0-gds b0-picture b0-signoff-full b0-signoff b0-checks b0-eco-check b0-clock-skew b0-mutants \
    b0-scan-shift b0-fpcheck

b0: $(B0)/$(TOP).def
b0-gds: $(B0)/$(TOP).gds
b0-picture: $(B0)/routed.png

# The start's final files, checked but never made here
b0-inputs:
	@for file in $(B0_START) $(ECO_KIT)/$(MACRO).lib $(ECO_KIT)/$(MACRO).lef; do \
	    test -f $$file || { echo "b0: $$file is missing; the start's final stage and kit must be built first"; exit 1; }; \
	done

# The ECO: moved pins, their repair, incremental routes, fillers and views
$(B0)/inputs.sha: FORCE | b0-inputs
	@scripts/stamp.sh $@ $(B0_START) $(B0_SETTINGS) $(B0_WORDS)
$(B0)/$(TOP).def: $(B0)/inputs.sha
	@echo "== b0"
	@mkdir -p $(B0)
	BLOCK_CONFIG=flow/$(TOP)/config.tcl MACRO_VIEWS=$(ECO_KIT) FLOW_SDC=$(B0_SDC) THREADS=$(B0_THREADS) \
	    ECO_FROM=$(ECO_FROM) ECO_PROCS=$(B0_STEPS) STAGE_OUT=$(B0) $(LAYOUT) eco/cmpr_b0.tcl 2>&1 | tee $(B0)/log.txt

# GDS with the kit's cells and the line store macro, merged as A0's
$(B0)/gds.sha: FORCE | $(B0)/$(TOP).def
	@scripts/stamp.sh $@ $(B0)/$(TOP).def scripts/gds_merge.py $(KLAYOUT_TECH) $(TECH_LEF) \
	    $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(ECO_KIT)/$(MACRO).lef $(CELL_GDS) $(MACRO_GDS)
$(B0)/$(TOP).gds: $(B0)/gds.sha
	@echo "== b0 gds"
	klayout -b -r scripts/gds_merge.py -rd def=$(B0)/$(TOP).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	    -rd lefs="$(TECH_LEF) $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(ECO_KIT)/$(MACRO).lef)" \
	    -rd gds="$(CELL_GDS) $(MACRO_GDS)" 2>&1 | tee $(B0)/gds.log

# Picture of the routed B0 layout
$(B0)/routed.png: $(B0)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    MACRO_LEF=$(ECO_KIT)/$(MACRO).lef LAYOUT_DEF=$(B0)/$(TOP).def OUT=$@ \
	    openroad -gui -exit flow/picture.tcl 2>&1 | grep "picture:\|ERROR"

# The whole B0 sign-off, on the start's folder as ECO_FROM gives it; it refuses to
# start beside another whole run. It runs under the release bars by default;
# B0_SIGNOFF_FLAGS=--record writes runs/signoff.csv.
b0-signoff-full: $(B0)/$(TOP).def $(B0)/$(TOP).gds
	@if pgrep -af "[s]ignoff run" | grep -v -- "--only\|--early" > /dev/null; then \
	    echo "b0-signoff-full: another whole sign-off is running"; exit 1; fi
	signoff run signoff/$(TOP)_b0.toml --out $(B0_SIGNOFF_OUT) -j $(B0_SIGNOFF_THREADS) \
	    -D start=$(START_FOLDER) $(B0_SIGNOFF_FLAGS) 2>&1 | tee $(B0)/signoff.log

# Own checks: changed instances, clock network, macros and pins against the
# start and against A0, the clock insertion delay and skew of B0, scan shift
# and the floorplan. The sign-off's own constraint check holds the B0 port
# budgets, since cmpr_b0 includes only its own limits.
b0-checks: b0-eco-check b0-clock-skew b0-scan-shift b0-fpcheck

# Scan shift through every chain of B0's netlist
b0-scan-shift: $(B0)/$(TOP).def
	scripts/scan_shift.sh --netlist=$(B0)/$(TOP).v

# The floorplan check holds the placed stage's targets and A0's pin sides, so
# B0 must give A0's final results but for the pin line, since B0 moves the
# lane and credit pins on purpose (b0-eco-check judges their new places)
B0_FPCHECK_ENV = BLOCK_CONFIG=flow/$(TOP)/config.tcl MACRO_VIEWS=$(ECO_KIT) \
    CHECK_CELLS=$(BUILD)/scan_swap/units.rpt CHECK_NAMES=$(BUILD)/scan_swap/instances.txt
b0-fpcheck: $(B0)/$(TOP).def
	@mkdir -p $(B0_CHECKS)/fpcheck
	for name in a0:$(B0_A0) b0:$(B0); do \
	    $(B0_FPCHECK_ENV) CHECK_IN=$${name#*:}/$(TOP).odb $(LAYOUT) scripts/fpcheck.tcl \
	        > $(B0_CHECKS)/fpcheck/$${name%%:*}.log 2>&1 || true; \
	    grep '^fpcheck: ' $(B0_CHECKS)/fpcheck/$${name%%:*}.log | grep -v '^fpcheck: [a-zA-Z]*  *pins: \|^fpcheck: [0-9]* failed' \
	        > $(B0_CHECKS)/fpcheck/$${name%%:*}.txt; \
	    test -s $(B0_CHECKS)/fpcheck/$${name%%:*}.txt || { echo "b0-fpcheck: no result for $$name"; exit 1; }; \
	done
	diff $(B0_CHECKS)/fpcheck/a0.txt $(B0_CHECKS)/fpcheck/b0.txt && \
	    echo "b0-fpcheck: PASS, $$(wc -l < $(B0_CHECKS)/fpcheck/b0.txt) results as on A0's final layout, the pin line aside"

$(B0_CHECKS)/inventory.sha: FORCE | b0-inputs
	@scripts/stamp.sh $@ $(ECO_FROM)/$(TOP).odb scripts/eco_check.tcl $(B0_WORDS)
$(B0_CHECKS)/start.inventory: $(B0_CHECKS)/inventory.sha
	CHECK_DB=$(ECO_FROM)/$(TOP).odb CHECK_INVENTORY=$@ $(LAYOUT) scripts/eco_check.tcl 2>&1 | tee $(B0_CHECKS)/inventory.log
$(B0_CHECKS)/a0_inventory.sha: FORCE
	@scripts/stamp.sh $@ $(B0_A0)/$(TOP).odb scripts/eco_check.tcl $(B0_WORDS)
$(B0_CHECKS)/a0.inventory: $(B0_CHECKS)/a0_inventory.sha
	CHECK_DB=$(B0_A0)/$(TOP).odb CHECK_INVENTORY=$@ $(LAYOUT) scripts/eco_check.tcl 2>&1 | tee $(B0_CHECKS)/a0_inventory.log

b0-eco-check: $(B0)/$(TOP).def $(B0_CHECKS)/start.inventory $(B0_CHECKS)/a0.inventory
	CHECK_DB=$(B0)/$(TOP).odb CHECK_START=$(B0_CHECKS)/start.inventory CHECK_REPORT=$(B0_CHECKS)/eco_check.rpt \
	    $(LAYOUT) scripts/eco_check.tcl 2>&1 | tee $(B0_CHECKS)/eco_check.log
	CHECK_DB=$(B0)/$(TOP).odb CHECK_START=$(B0_CHECKS)/a0.inventory CHECK_REPORT=$(B0_CHECKS)/eco_check_a0.rpt \
	    $(LAYOUT) scripts/eco_check.tcl 2>&1 | tee $(B0_CHECKS)/eco_check_a0.log

b0-clock-skew: $(B0)/$(TOP).def
	@mkdir -p $(B0_CHECKS)
	CLOCK_DEF=$(B0)/$(TOP).def CLOCK_SPEF=$(B0)/$(TOP).ss_100C_1v60.spef CLOCK_SDC=$(B0_SDC) \
	    CLOCK_REPORT=$(B0_CHECKS)/insertion.rpt \
	    openroad -no_splash -no_init -exit -threads $(B0_THREADS) scripts/clock_skew.tcl 2>&1 | tee $(B0_CHECKS)/clock_skew.log

# The change check seen to fail on B0 with one fault planted: a clock buffer
# resized, and a moved pin put in the middle of the north edge
# $(call b0_mutant,NAME,MESSAGE)
define b0_mutant
	@echo "== b0 mutant $(1)"
	@status=0; CHECK_MUTANT=$(1) CHECK_DB=$(B0)/$(TOP).odb CHECK_START=$(B0_CHECKS)/start.inventory \
	    CHECK_REPORT=$(B0_CHECKS)/mutant_$(1).rpt $(LAYOUT) scripts/eco_check.tcl \
	    > $(B0_CHECKS)/mutant_$(1).log 2>&1 || status=$$?; \
	    grep 'eco_check: \(mutant\|ERROR\|FAIL\|PASS\)' $(B0_CHECKS)/mutant_$(1).log; \
	    test $$status -eq 1 && grep -q 'eco_check: ERROR $(2)' $(B0_CHECKS)/mutant_$(1).log
	@echo "b0 mutant $(1): caught"
endef

b0-mutants: $(B0)/$(TOP).def $(B0_CHECKS)/start.inventory
	$(call b0_mutant,clock_size,clock cell .* resized)
	$(call b0_mutant,pin_place,pin .* outside the east third)

# B0 after A0 in make signoff: its whole sign-off, own checks, the checks
# seen to fail, and its hand-off views, all made even where one fails
b0-signoff:
	status=0; $(MAKE) b0-signoff-full || status=$$?; $(MAKE) b0-checks || status=1; \
	    $(MAKE) b0-mutants || status=1; $(MAKE) handoff-b0 || status=1; exit $$status
