# Stepping C0 (cmpr_c0): A1's function with the memory self-test of the line
# store macros and observation of their input cones, in A0's die on B0's pins
#
# rtl/ and tb/ stay those of release 1.2. C0's RTL and bench are a copy
# patched with A1's patches and then its own, and its layout runs the flow's
# own stages in a make of its own, as the grade's and the derivative's do.

C0 := build/$(TOP)_c0
C0_SRC := $(C0)/src
C0_PATCHES := eco/c0/rtl.patch eco/c0/bench.patch

.PHONY: c0-src c0-function

# The patched copy of the RTL and bench, and its design description
c0-src: $(C0_SRC)/design.json
$(C0_SRC)/inputs.sha: FORCE
	@mkdir -p $(C0_SRC)
	@scripts/stamp.sh $@ $(A1_SOURCES) $(A1_PATCHES) $(C0_PATCHES) scripts/c0_design.py scripts/a1_design.py
$(C0_SRC)/design.json: $(C0_SRC)/inputs.sha | $(A1_SRC)/design.json
	@echo "== cmpr_c0 sources"
	rm -rf $(C0_SRC)/rtl $(C0_SRC)/tb
	cp -r rtl tb $(C0_SRC)/
	for patch in $(A1_PATCHES) $(C0_PATCHES); do \
	    test -s $$patch || { echo "cmpr_c0: $$patch is empty, not applied"; continue; }; \
	    patch -p1 -d $(C0_SRC) --forward --no-backup-if-mismatch --reject-file=- < $$patch || \
	        { echo "cmpr_c0: $$patch does not apply to rtl/ and tb/ after the patches before it"; exit 1; }; \
	done
	python3 scripts/c0_design.py $(A1_SRC)/design.json $(A1_SRC) $(C0_SRC) > $@.new
	mv $@.new $@

# The sign-off's design, bench, coverage and mutant checks on the patched
# copy, in a report folder of their own
C0_FUNCTION_CHECKS := design,bench,coverage,mutants
c0-function: $(C0_SRC)/design.json
	signoff run signoff/$(TOP)_c0.toml --only $(C0_FUNCTION_CHECKS) --out build/signoff/c0_function

# C0's layout runs the flow's own stages with its folder, RTL list,
# constraints, settings, pin plan and sign-off configuration
C0_SDC := constraints/$(TOP)_c0/$(TOP)_func.sdc

# Synthesis takes A0's port budgets. The ports are registered at the pins,
# so B0's budgets change only the port registers' paths, yet with them the
# synthesis grew the coders by about 7,000 um2 and the slice started at
# 46.4%, over its 46% bound (physical notes). The layout's repairs and the
# sign-off time B0's budgets.
C0_SYNTH_SDC := constraints/$(TOP)_func.sdc
C0_CONFIG := flow/$(TOP)_c0/config.tcl
C0_OWN := $(C0)/ownchecks
C0_SIGNOFF_FLAGS := --release
C0_VARIABLES = BUILD=$(C0) RTL_LIST=$(C0_SRC)/$(TOP).f FLOW_SDC=$(C0_SDC) SYNTH_SDC=$(C0_SYNTH_SDC) \
    SDC_FILES="$(C0_SDC) $(C0_SYNTH_SDC) constraints/cmpr_electrical.sdc constraints/cmpr_shift.sdc" \
    BLOCK_CONFIG=$(C0_CONFIG) BLOCK_SETTINGS="$(C0_CONFIG) flow/$(TOP)/config.tcl $(GRADE_PINS)" \
    SIGNOFF_CONFIG=signoff/$(TOP)_c0.toml SIGNOFF_OUT=build/signoff/c0 EARLY_OUT=build/signoff/early_c0 \
    SIGNOFF_FLAGS="$(C0_SIGNOFF_FLAGS)" OWN=$(C0_OWN)

# The RTL list of the patched copy, from the project's root
$(C0_SRC)/$(TOP).f: $(C0_SRC)/design.json
	sed 's|^rtl/|$(C0_SRC)/rtl/|' $(C0_SRC)/rtl/$(TOP).f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Any stage or check of the flow, run on C0: make c0-synth, c0-place,
# c0-final, c0-signoff-full and so on
c0-%: $(C0_SRC)/$(TOP).f
	$(MAKE) $(C0_VARIABLES) $*

.PHONY: c0-ci c0-checks c0-mutants c0-pins c0-fourstate c0-arrival c0-spare-report c0-sram c0-sram-worst c0-paths \
    c0-observe c0-observe-a0 c0-memtest c0-paths-mutant c0-sram-mutant c0-skew-mutant c0-scan-mutants \
    c0-fpcheck-mutant c0-observe-mutant c0-memtest-mutant c0-readme-picture c0-placed-picture c0-signoff handoff-c0

# What CI runs of C0: its design and bench checks, the algorithm test, and
# its flow through the first global route with equivalence, the early
# sign-off on the placed DEF and the floorplan check
C0_CI_CHECKS := design,bench
c0-ci: $(C0_SRC)/design.json
	signoff run signoff/$(TOP)_c0.toml --only $(C0_CI_CHECKS) --out build/signoff/ci_c0
	$(MAKE) c0-memtest
	$(MAKE) c0-place c0-equivalence c0-early c0-fpcheck

# The algorithm test: the controller and wrappers around a behavioural
# memory with planted faults, and the same test seen to fail
c0-memtest: $(C0_SRC)/design.json
	tests/memtest/run.sh --source=$(C0_SRC) --build=build/memtest

c0-memtest-mutant: $(C0_SRC)/design.json
	tests/memtest/run.sh --source=$(C0_SRC) --build=build/memtest --mutant

# The committed pin plan must be B0's pins exactly
c0-pins:
	@mkdir -p $(C0_OWN)
	scripts/pin_plan.py $(B0)/$(TOP).def --title "Pins of B0 of release 1.3" > $(C0_OWN)/pins.tcl
	diff $(GRADE_PINS) $(C0_OWN)/pins.tcl
	@echo "c0-pins: PASS, $(GRADE_PINS) gives B0's $$(grep -c ' met[0-9] ' $(GRADE_PINS)) pins"

c0-fourstate: c0-src
	tools/fourstate.sh --source=$(C0_SRC) --build=$(C0_OWN)/fourstate

c0-arrival:
	$(MAKE) clock-arrival ARRIVAL_LAYOUT=$(C0)/final/$(TOP) ARRIVAL_SDC=$(C0_SDC) ARRIVAL_OUT=$(C0_OWN)/arrival

c0-spare-report:
	@mkdir -p $(C0_OWN)/spares
	scripts/spare_report.py --placed $(C0)/place/$(TOP).def --macro-views $(C0)/kit --config $(C0_CONFIG) \
	    --def $(C0)/final/$(TOP).def --report $(C0_OWN)/spares/report.txt 2>&1 | tee $(C0_OWN)/spares/log.txt

# The SRAM estimate at the design's ss/tt ratio, which it measures, and at
# the library's worst
c0-sram:
	$(MAKE) sram-ss-estimate SRAM_FINAL=$(C0)/final SRAM_KIT=$(C0)/kit SRAM_SDC=$(C0_SDC) SRAM_OUT=$(C0_OWN)/sram

# Worst path of each class on the final layout, with the memory test's own;
# the one-cycle loops must carry no hold delay
C0_PATHS = PATHS_DEF=$(C0)/final/$(TOP).def PATHS_SPEF=$(C0)/final/$(TOP).ss_100C_1v60.spef \
    PATHS_SDC=$(C0_SDC) PATHS_KIT=$(C0)/kit PATHS_MEMORY_TEST=1
c0-paths:
	@mkdir -p $(C0_OWN)/paths
	$(C0_PATHS) PATHS_LOOPS="packer_fill credit_loop" PATHS_REPORT=$(C0_OWN)/paths/classes.rpt PATHS_LABEL="stepping C0" \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl 2>&1 | tee $(C0_OWN)/paths/log.txt

# Observation of the macros' input cones: none unobserved on C0's final
# netlist, and the cones of review row C1 listed on A0's
OBSERVE_LIBERTY := --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
c0-observe:
	@mkdir -p $(C0_OWN)/observe
	scripts/observe_check.py --netlist $(C0)/final/$(TOP).v $(OBSERVE_LIBERTY) --liberty $(C0)/kit/$(MACRO).lib \
	    --macro $(MACRO) --expect none --report $(C0_OWN)/observe/report.txt 2>&1 | tee $(C0_OWN)/observe/log.txt

c0-observe-a0:
	@mkdir -p $(C0_OWN)/observe
	scripts/observe_check.py --netlist $(BUILD)/final/$(TOP).v $(OBSERVE_LIBERTY) --liberty $(MACRO_VIEWS)/$(MACRO).lib \
	    --macro $(MACRO) --expect cones --report $(C0_OWN)/observe/a0.txt 2>&1 | tee $(C0_OWN)/observe/a0.log

# Seen to fail: C0's final netlist with one observation tap moved back onto
# the net before its macro pin's buffer, and A0's judged as if it observed
c0-observe-mutant:
	@mkdir -p $(C0_OWN)/observe
	python3 scripts/observe_mutant.py $(C0)/final/$(TOP).v $(C0_OWN)/observe/mutant.v
	status=0; scripts/observe_check.py --netlist $(C0_OWN)/observe/mutant.v $(OBSERVE_LIBERTY) --liberty $(C0)/kit/$(MACRO).lib \
	    --macro $(MACRO) --expect none --report $(C0_OWN)/observe/mutant.txt > $(C0_OWN)/observe/mutant.log 2>&1 || status=$$?; \
	    grep 'observe: FAIL' $(C0_OWN)/observe/mutant.log; rm -f $(C0_OWN)/observe/mutant.v; \
	    test $$status -eq 1 && grep -q 'observe: FAIL, 1 nets of the macros' $(C0_OWN)/observe/mutant.log
	status=0; scripts/observe_check.py --netlist $(BUILD)/final/$(TOP).v $(OBSERVE_LIBERTY) --liberty $(MACRO_VIEWS)/$(MACRO).lib \
	    --macro $(MACRO) --expect none --report $(C0_OWN)/observe/a0_none.txt > $(C0_OWN)/observe/a0_none.log 2>&1 || status=$$?; \
	    test $$status -eq 1 && grep -q 'observe: FAIL, .* nets of the macros' $(C0_OWN)/observe/a0_none.log
	@echo "c0-observe-mutant: caught"

# Seen to fail: the one-cycle loops' rule applied to the lane outputs,
# which carry hold repair cells at B0's output budget (7 on run 37's
# layout). The sample bus carried them on run 35's layout but carries none
# on run 37's, so it is no bad input there.
c0-paths-mutant:
	@mkdir -p $(C0_OWN)/paths
	status=0; $(C0_PATHS) PATHS_LOOPS=lanes_out PATHS_REPORT=$(C0_OWN)/paths/mutant.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl > $(C0_OWN)/paths/mutant.log 2>&1 || status=$$?; \
	    grep 'paths: ERROR' $(C0_OWN)/paths/mutant.log; \
	    test $$status -eq 1 && grep -q 'paths: ERROR lanes_out carries' $(C0_OWN)/paths/mutant.log
	@echo "c0-paths-mutant: caught"

# The SRAM estimate seen to fail at a 4 ns clock, whose half period is
# shorter than the macro's pulse width at the design's ratio
c0-sram-mutant:
	@mkdir -p $(C0_OWN)/sram_mutant
	sed 's/-period 12.5 /-period 4.0 /' $(C0_SDC) > $(C0_OWN)/sram_mutant/func_4ns.sdc
	grep -q -- '-period 4.0 ' $(C0_OWN)/sram_mutant/func_4ns.sdc
	status=0; $(MAKE) sram-ss-estimate SRAM_FINAL=$(C0)/final SRAM_KIT=$(C0)/kit \
	    SRAM_SDC=$(C0_OWN)/sram_mutant/func_4ns.sdc SRAM_OUT=$(C0_OWN)/sram_mutant > $(C0_OWN)/sram_mutant/make.log 2>&1 || status=$$?; \
	    grep 'sram: FAIL' $(C0_OWN)/sram_mutant/log.txt; \
	    test $$status -ne 0 && grep -q 'sram: FAIL, clk0 high time .* short of the minimum pulse width' $(C0_OWN)/sram_mutant/log.txt
	@echo "c0-sram-mutant: caught"

# Insertion and skew held to limits below the measured figures
c0-skew-mutant:
	@mkdir -p $(C0_OWN)/skew
	status=0; CLOCK_DEF=$(C0)/final/$(TOP).def CLOCK_LIMITS=below CLOCK_REPORT=$(C0_OWN)/skew/below.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/clock_skew.tcl > $(C0_OWN)/skew/below.log 2>&1 || status=$$?; \
	    grep '^clock:' $(C0_OWN)/skew/below.log; \
	    test $$status -eq 1 && grep -q 'clock: ERROR insertion delay' $(C0_OWN)/skew/below.log
	@echo "c0-skew-mutant: caught"

# Scan shift through a cut chain, a skipped flop and a chain of the wrong
# length, each on C0's final netlist
c0-scan-mutants:
	for mutant in cut skip length; do \
	    scripts/scan_shift.sh --netlist=$(C0)/final/$(TOP).v --macro=$(MACRO) --mutant=$$mutant || exit 1; \
	done

# The floorplan check seen to fail on bounds that the placed layout misses,
# and on a die one database unit off A0's
c0-fpcheck-mutant:
	@mkdir -p $(C0_OWN)/fpcheck_mutant
	{ echo "source $(C0_CONFIG)"; echo "set utilization_min 0.47"; echo "set utilization_max 0.48"; } \
	    > $(C0_OWN)/fpcheck_mutant/config.tcl
	{ echo "source $(C0_CONFIG)"; echo "set die_expected {1634.381 2205.92}"; } > $(C0_OWN)/fpcheck_mutant/die.tcl
	for mutant in config:'starting utilization' die:'die '; do \
	    name=$${mutant%%:*}; status=0; \
	    BLOCK_CONFIG=$(C0_OWN)/fpcheck_mutant/$$name.tcl MACRO_VIEWS=$(C0)/kit CHECK_IN=$(C0)/place/$(TOP).odb \
	        CHECK_CELLS=$(C0)/scan_swap/units.rpt CHECK_NAMES=$(C0)/scan_swap/instances.txt \
	        $(LAYOUT) scripts/fpcheck.tcl > $(C0_OWN)/fpcheck_mutant/$$name.log 2>&1 || status=$$?; \
	    grep 'fpcheck: FAIL' $(C0_OWN)/fpcheck_mutant/$$name.log; \
	    test $$status -ne 0 && grep -q "fpcheck: FAIL  $${mutant#*:}" $(C0_OWN)/fpcheck_mutant/$$name.log || \
	        { echo "c0-fpcheck-mutant: $$name was not caught"; exit 1; }; \
	done
	@echo "c0-fpcheck-mutant: caught"

# Power at tt and static IR drop during the memory self-test, from a
# gate-level run of the final netlist: make c0-selftest-power, or with
# SELFTEST_LAYOUT=DIR SELFTEST_SDC=FILE for another final layout folder
SELFTEST_LAYOUT ?= $(C0)/final
SELFTEST_SDC ?= $(C0_SDC)
SELFTEST_POWER = scripts/selftest_power.sh --layout=$(SELFTEST_LAYOUT) --sdc=$(SELFTEST_SDC) \
    --limits=signoff/$(TOP)_c0.limits.toml

.PHONY: c0-selftest-power c0-selftest-power-mutant

c0-selftest-power:
	$(SELFTEST_POWER)

# Seen to fail: the same check with an IR limit and a power limit below the
# figures, and on the 100 MHz grade, whose netlist has no memory test
SELFTEST_MUTANTS := build/selftest_power/mutants
c0-selftest-power-mutant:
	@mkdir -p $(SELFTEST_MUTANTS)
	status=0; $(SELFTEST_POWER) --out=$(SELFTEST_MUTANTS)/below --ir-limit-pct=0.001 --power-limit-mw=1 \
	    > $(SELFTEST_MUTANTS)/below.log 2>&1 || status=$$?; \
	    grep 'selftest-power: FAIL' $(SELFTEST_MUTANTS)/below.log; \
	    test $$status -eq 1 \
	    && grep -q 'selftest-power: FAIL, IR drop of VDD .* above the limit of 0.001%' $(SELFTEST_MUTANTS)/below.log \
	    && grep -q 'selftest-power: FAIL, IR drop of VSS .* above the limit of 0.001%' $(SELFTEST_MUTANTS)/below.log \
	    && grep -q 'selftest-power: FAIL, power .* above the limit of 1 mW' $(SELFTEST_MUTANTS)/below.log
	status=0; scripts/selftest_power.sh --layout=$(GRADE)/final --sdc=$(GRADE_SDC) --limits=signoff/$(TOP)_c0.limits.toml \
	    --out=$(SELFTEST_MUTANTS)/grade > $(SELFTEST_MUTANTS)/grade.log 2>&1 || status=$$?; \
	    grep 'selftest-power: FAIL' $(SELFTEST_MUTANTS)/grade.log; \
	    test $$status -eq 1 && grep -q 'selftest-power: FAIL, the memory test did not run' $(SELFTEST_MUTANTS)/grade.log
	@echo "c0-selftest-power-mutant: caught"

# Own checks: scan shift, insertion and skew, the port registers' mean clock
# arrival against B0's at every corner, the four-state run, the floorplan,
# the spares, the SRAM estimate, the pin plan, the path classes, the
# observation of the macros' input cones on C0 and on A0, the algorithm
# test, and power and IR drop during the self-test
c0-checks: c0-scan-shift-final c0-clock-skew c0-arrival c0-fourstate c0-fpcheck c0-spare-report c0-sram c0-pins \
    c0-paths c0-observe c0-observe-a0 c0-memtest c0-selftest-power

# Each own check of C0 seen to fail on a bad input
c0-mutants: c0-paths-mutant c0-sram-mutant c0-skew-mutant c0-scan-mutants c0-fpcheck-mutant c0-observe-mutant \
    c0-memtest-mutant c0-selftest-power-mutant c0-spare-report-mutants
	tools/fourstate.sh --source=$(C0_SRC) --build=$(C0_OWN)/fourstate --mutant
	$(MAKE) clock-arrival-mutant ARRIVAL_OUT=$(C0_OWN)/arrival

# C0's routed and placed pictures, reduced for the documents
c0-readme-picture: c0-picture
	convert $(C0)/final/routed.png -resize 400x -colors 64 doc/images/$(TOP)_c0_routed.png

c0-placed-picture: c0-pictures
	convert $(C0)/pictures/placed.png -resize 400x -colors 64 doc/images/$(TOP)_c0_placed.png

# Hand-off views of C0
handoff-c0: c0-handoff

# C0 in make signoff: its layout, whole sign-off, own checks, the checks
# seen to fail and hand-off views, all made even where one fails
c0-signoff:
	status=0; $(MAKE) c0-gds || status=1; $(MAKE) c0-signoff-full || status=1; \
	    $(MAKE) -k c0-checks || status=1; $(MAKE) -k c0-mutants || status=1; $(MAKE) handoff-c0 || status=1; exit $$status
