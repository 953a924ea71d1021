# 100 MHz grade: A1's function closed from the RTL at 10 ns, in A0's slot
# on B0's pins
#
# The grade runs the flow's own stages in a make of its own, with the
# level's build folder, RTL list, constraints, settings and sign-off
# configuration in place of A0's.

GRADE := build/$(TOP)_100
GRADE_SRC := $(GRADE)/src
GRADE_SDC := constraints/$(TOP)_100/$(TOP)_func.sdc
GRADE_CONFIG := flow/$(TOP)_100/config.tcl
GRADE_PINS := flow/$(TOP)_100/pins.tcl
GRADE_OWN := $(GRADE)/ownchecks
GRADE_SIGNOFF_FLAGS := --release
GRADE_VARIABLES = BUILD=$(GRADE) RTL_LIST=$(GRADE_SRC)/$(TOP).f FLOW_SDC=$(GRADE_SDC) \
    SDC_FILES="$(GRADE_SDC) constraints/cmpr_electrical.sdc constraints/cmpr_shift.sdc" \
    BLOCK_CONFIG=$(GRADE_CONFIG) BLOCK_SETTINGS="$(GRADE_CONFIG) flow/$(TOP)/config.tcl $(GRADE_PINS)" \
    SIGNOFF_CONFIG=signoff/$(TOP)_100.toml SIGNOFF_OUT=build/signoff/g100 EARLY_OUT=build/signoff/early_100 \
    SIGNOFF_FLAGS="$(GRADE_SIGNOFF_FLAGS)" OWN=$(GRADE_OWN)

.PHONY: grade-src grade-ci grade-checks grade-pins grade-fourstate grade-arrival grade-spare-report grade-sram \
    grade-paths grade-paths-mutant grade-sram-mutant grade-mutants grade-readme-picture grade-signoff handoff-100

# The RTL list of A1's patched copy, from the project's root
grade-src: $(GRADE_SRC)/$(TOP).f
$(GRADE_SRC)/$(TOP).f: $(A1_SRC)/design.json
	@mkdir -p $(GRADE_SRC)
	sed 's|^rtl/|$(A1_SRC)/rtl/|' $(A1_SRC)/rtl/$(TOP).f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Any stage or check of the flow, run on the grade: make grade-place,
# grade-final, grade-signoff-full and so on
grade-%: $(GRADE_SRC)/$(TOP).f
	$(MAKE) $(GRADE_VARIABLES) $*

# What CI runs of the grade: the flow through the first global route, the
# early sign-off on the placed DEF and the floorplan check
grade-ci: grade-place grade-equivalence grade-early grade-fpcheck

# The committed pin plan must be B0's pins exactly
grade-pins:
	@mkdir -p $(GRADE_OWN)
	scripts/pin_plan.py $(B0)/$(TOP).def --title "Pins of B0 of release 1.3" > $(GRADE_OWN)/pins.tcl
	diff $(GRADE_PINS) $(GRADE_OWN)/pins.tcl
	@echo "grade-pins: PASS, $(GRADE_PINS) gives B0's $$(grep -c ' met[0-9] ' $(GRADE_PINS)) pins"

grade-fourstate: a1-src
	tools/fourstate.sh --source=$(A1_SRC) --build=$(GRADE_OWN)/fourstate

grade-spare-report:
	@mkdir -p $(GRADE_OWN)/spares
	scripts/spare_report.py --placed $(GRADE)/place/$(TOP).def --macro-views $(GRADE)/kit \
	    --def $(GRADE)/final/$(TOP).def --report $(GRADE_OWN)/spares/report.txt 2>&1 | tee $(GRADE_OWN)/spares/log.txt

grade-arrival:
	$(MAKE) clock-arrival ARRIVAL_LAYOUT=$(GRADE)/final/$(TOP) ARRIVAL_SDC=$(GRADE_SDC) ARRIVAL_OUT=$(GRADE_OWN)/arrival

# Worst path of each class on the final layout; the one-cycle loops (the
# packer's fill level and the credit counters) must carry no hold delay
GRADE_PATHS = PATHS_DEF=$(GRADE)/final/$(TOP).def PATHS_SPEF=$(GRADE)/final/$(TOP).ss_100C_1v60.spef \
    PATHS_SDC=$(GRADE_SDC) PATHS_KIT=$(GRADE)/kit
grade-paths:
	@mkdir -p $(GRADE_OWN)/paths
	$(GRADE_PATHS) PATHS_LOOPS="packer_fill credit_loop" PATHS_REPORT=$(GRADE_OWN)/paths/classes.rpt PATHS_LABEL="100 MHz grade" \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl 2>&1 | tee $(GRADE_OWN)/paths/log.txt

# The same check seen to fail on a class that does carry hold delay
grade-paths-mutant:
	@mkdir -p $(GRADE_OWN)/paths
	status=0; $(GRADE_PATHS) PATHS_LOOPS=lanes_out PATHS_REPORT=$(GRADE_OWN)/paths/mutant.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl > $(GRADE_OWN)/paths/mutant.log 2>&1 || status=$$?; \
	    grep 'paths: ERROR' $(GRADE_OWN)/paths/mutant.log; \
	    test $$status -eq 1 && grep -q 'paths: ERROR lanes_out carries' $(GRADE_OWN)/paths/mutant.log
	@echo "grade-paths-mutant: caught"

grade-sram:
	$(MAKE) sram-ss-estimate SRAM_FINAL=$(GRADE)/final SRAM_KIT=$(GRADE)/kit SRAM_SDC=$(GRADE_SDC) SRAM_OUT=$(GRADE_OWN)/sram

# The same estimate seen to fail at a 4 ns clock, whose half period is
# shorter than the macro's pulse width at the design's ratio
grade-sram-mutant:
	@mkdir -p $(GRADE_OWN)/sram_mutant
	sed 's/-period 10.0 /-period 4.0 /' $(GRADE_SDC) > $(GRADE_OWN)/sram_mutant/func_4ns.sdc
	grep -q -- '-period 4.0 ' $(GRADE_OWN)/sram_mutant/func_4ns.sdc
	status=0; $(MAKE) sram-ss-estimate SRAM_FINAL=$(GRADE)/final SRAM_KIT=$(GRADE)/kit \
	    SRAM_SDC=$(GRADE_OWN)/sram_mutant/func_4ns.sdc SRAM_OUT=$(GRADE_OWN)/sram_mutant > $(GRADE_OWN)/sram_mutant/make.log 2>&1 || status=$$?; \
	    grep 'sram: FAIL' $(GRADE_OWN)/sram_mutant/log.txt; \
	    test $$status -ne 0 && grep -q 'sram: FAIL, clk0 high time .* short of the minimum pulse width' $(GRADE_OWN)/sram_mutant/log.txt
	@echo "grade-sram-mutant: caught"

# Own checks: scan shift, insertion and skew, the port registers' mean clock
# arrival against B0's at every corner, the four-state run, the floorplan,
# the spares, the SRAM estimate and the pin plan
grade-checks: grade-scan-shift-final grade-clock-skew grade-arrival grade-fourstate grade-fpcheck grade-spare-report \
    grade-sram grade-pins grade-paths

# The grade's routed picture, reduced for the documents
grade-readme-picture: grade-picture
	convert $(GRADE)/final/routed.png -resize 400x -colors 64 doc/images/$(TOP)_100_routed.png

# Hand-off views of the grade
handoff-100: grade-handoff

# Each own check of the grade seen to fail on a bad input
grade-mutants: grade-paths-mutant grade-sram-mutant clock-arrival-mutant

# The grade in make signoff: its layout, whole sign-off, own checks, the
# checks seen to fail and hand-off views, all made even where one fails
grade-signoff:
	status=0; $(MAKE) grade-gds || status=1; $(MAKE) grade-signoff-full || status=1; \
	    $(MAKE) grade-checks || status=1; $(MAKE) grade-mutants || status=1; $(MAKE) handoff-100 || status=1; exit $$status
