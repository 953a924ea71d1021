# 384-sample derivative (cmpr_384): A1's function with MAX_LENGTH 384 on
# eight 1 KB line store macros, in an outline of its own, at A0's targets
#
# rtl/ and tb/ stay those of release 1.2. The derivative's RTL and bench are
# a copy patched with A1's patches and then its own, and its layout runs the
# flow's own stages in a make of its own, as the 100 MHz grade's does.

D384 := build/$(TOP)_384
D384_SRC := $(D384)/src
D384_PATCHES := eco/d384/rtl.patch eco/d384/bench.patch
D384_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: d384-src d384-bench-checks

# The patched copy of the RTL and bench, and its design description
d384-src: $(D384_SRC)/design.json
$(D384_SRC)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(A1_SOURCES) $(A1_PATCHES) $(D384_PATCHES) scripts/d384_design.py scripts/a1_design.py
$(D384_SRC)/design.json: $(D384_SRC)/inputs.sha | $(A1_SRC)/design.json
	@echo "== cmpr_384 sources"
	rm -rf $(D384_SRC)/rtl $(D384_SRC)/tb
	cp -r rtl tb $(D384_SRC)/
	for patch in $(A1_PATCHES) $(D384_PATCHES); do \
	    patch -p1 -d $(D384_SRC) --forward --no-backup-if-mismatch --reject-file=- < $$patch || \
	        { echo "cmpr_384: $$patch does not apply to rtl/ and tb/ after the patches before it"; exit 1; }; \
	done
	python3 scripts/d384_design.py $(A1_SRC)/design.json $(A1_SRC) $(D384_SRC) > $@.new
	mv $@.new $@

# The sign-off's design, bench, coverage and mutant checks on the patched
# copy, in a report folder of their own
D384_FUNCTION_CHECKS := design,bench,coverage,mutants
d384-function: $(D384_SRC)/design.json
	signoff run signoff/$(TOP)_384.toml --only $(D384_FUNCTION_CHECKS) --out build/signoff/d384_function

# The derivative's layout runs the flow's own stages with its folder, RTL
# list, macro, constraints, settings and sign-off configuration
D384_SDC := constraints/$(TOP)_384/$(TOP)_func.sdc
D384_CONFIG := flow/$(TOP)_384/config.tcl
D384_OWN := $(D384)/ownchecks
D384_SIGNOFF_FLAGS := --release
D384_VARIABLES = BUILD=$(D384) RTL_LIST=$(D384_SRC)/$(TOP).f MACRO=$(D384_MACRO) FLOW_SDC=$(D384_SDC) \
    SDC_FILES="$(D384_SDC) constraints/cmpr_electrical.sdc constraints/cmpr_shift.sdc" \
    BLOCK_CONFIG=$(D384_CONFIG) BLOCK_SETTINGS="$(D384_CONFIG) flow/$(TOP)/config.tcl" \
    SIGNOFF_CONFIG=signoff/$(TOP)_384.toml SIGNOFF_OUT=build/signoff/d384 EARLY_OUT=build/signoff/early_384 \
    SIGNOFF_FLAGS="$(D384_SIGNOFF_FLAGS)" OWN=$(D384_OWN)

.PHONY: d384-ci d384-checks d384-fourstate d384-spare-report d384-sram d384-paths d384-mutants \
    d384-paths-mutant d384-sram-mutant d384-skew-mutant d384-scan-mutants d384-fpcheck-mutant \
    d384-readme-picture d384-signoff handoff-384

# The RTL list of the patched copy, from the project's root
$(D384_SRC)/$(TOP).f: $(D384_SRC)/design.json
	sed 's|^rtl/|$(D384_SRC)/rtl/|' $(D384_SRC)/rtl/$(TOP).f > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Any stage or check of the flow, run on the derivative: make d384-place,
# d384-final, d384-signoff-full and so on
d384-%: $(D384_SRC)/$(TOP).f
	$(MAKE) $(D384_VARIABLES) $*

# What CI runs of the derivative: its design and bench checks, and its flow
# through the first global route with equivalence, the early sign-off on the
# placed DEF and the floorplan check
D384_CI_CHECKS := design,bench
d384-ci: $(D384_SRC)/design.json
	signoff run signoff/$(TOP)_384.toml --only $(D384_CI_CHECKS) --out build/signoff/ci_384
	$(MAKE) d384-place d384-equivalence d384-early d384-fpcheck

d384-fourstate: d384-src
	tools/fourstate.sh --source=$(D384_SRC) --build=$(D384_OWN)/fourstate --macro=$(D384_MACRO)

d384-spare-report:
	@mkdir -p $(D384_OWN)/spares
	scripts/spare_report.py --config $(D384_CONFIG) --placed $(D384)/place/$(TOP).def --macro-views $(D384)/kit \
	    --def $(D384)/final/$(TOP).def --report $(D384_OWN)/spares/report.txt 2>&1 | tee $(D384_OWN)/spares/log.txt

# Worst path of each class on the final layout; the one-cycle loops must
# carry no hold delay
D384_PATHS = PATHS_DEF=$(D384)/final/$(TOP).def PATHS_SPEF=$(D384)/final/$(TOP).ss_100C_1v60.spef \
    PATHS_SDC=$(D384_SDC) PATHS_KIT=$(D384)/kit PATHS_MACRO=$(D384_MACRO)
d384-paths:
	@mkdir -p $(D384_OWN)/paths
	$(D384_PATHS) PATHS_LOOPS="packer_fill credit_loop" PATHS_REPORT=$(D384_OWN)/paths/classes.rpt \
	    PATHS_LABEL="384-sample derivative" \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl 2>&1 | tee $(D384_OWN)/paths/log.txt

# Seen to fail: the credit inputs, which carry hold cells on this layout
# (the sample bus of run 31 did, that of run 32 does not), named as a loop
d384-paths-mutant:
	@mkdir -p $(D384_OWN)/paths
	status=0; $(D384_PATHS) PATHS_LOOPS=credits_in PATHS_REPORT=$(D384_OWN)/paths/mutant.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/path_classes.tcl > $(D384_OWN)/paths/mutant.log 2>&1 || status=$$?; \
	    grep 'paths: ERROR' $(D384_OWN)/paths/mutant.log; \
	    test $$status -eq 1 && grep -q 'paths: ERROR credits_in carries' $(D384_OWN)/paths/mutant.log
	@echo "d384-paths-mutant: caught"

d384-sram:
	$(MAKE) sram-ss-estimate MACRO=$(D384_MACRO) SRAM_FINAL=$(D384)/final SRAM_KIT=$(D384)/kit SRAM_SDC=$(D384_SDC) \
	    SRAM_OUT=$(D384_OWN)/sram

# The same estimate seen to fail at a 1.6 ns clock, whose half period is
# shorter than the macro's pulse width at the design's ratio
d384-sram-mutant:
	@mkdir -p $(D384_OWN)/sram_mutant
	sed 's/-period 12.5 /-period 1.6 /' $(D384_SDC) > $(D384_OWN)/sram_mutant/func_short.sdc
	grep -q -- '-period 1.6 ' $(D384_OWN)/sram_mutant/func_short.sdc
	status=0; $(MAKE) sram-ss-estimate MACRO=$(D384_MACRO) SRAM_FINAL=$(D384)/final SRAM_KIT=$(D384)/kit \
	    SRAM_SDC=$(D384_OWN)/sram_mutant/func_short.sdc SRAM_OUT=$(D384_OWN)/sram_mutant > $(D384_OWN)/sram_mutant/make.log 2>&1 || status=$$?; \
	    grep 'sram: FAIL' $(D384_OWN)/sram_mutant/log.txt; \
	    test $$status -ne 0 && grep -q 'sram: FAIL, clk0 high time .* short of the minimum pulse width' $(D384_OWN)/sram_mutant/log.txt
	@echo "d384-sram-mutant: caught"

# Insertion and skew held to limits below the measured figures
d384-skew-mutant:
	@mkdir -p $(D384_OWN)/skew
	status=0; CLOCK_DEF=$(D384)/final/$(TOP).def CLOCK_MACRO=$(D384_MACRO) CLOCK_LIMITS=below \
	    CLOCK_REPORT=$(D384_OWN)/skew/below.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/clock_skew.tcl > $(D384_OWN)/skew/below.log 2>&1 || status=$$?; \
	    grep '^clock:' $(D384_OWN)/skew/below.log; \
	    test $$status -eq 1 && grep -q 'clock: ERROR insertion delay' $(D384_OWN)/skew/below.log
	@echo "d384-skew-mutant: caught"

# Scan shift through a cut chain, a skipped flop and a chain of the wrong
# length, each on the derivative's final netlist
d384-scan-mutants:
	for mutant in cut skip length; do \
	    scripts/scan_shift.sh --netlist=$(D384)/final/$(TOP).v --macro=$(D384_MACRO) --mutant=$$mutant || exit 1; \
	done

# The floorplan check seen to fail on bounds that the placed layout misses
d384-fpcheck-mutant:
	@mkdir -p $(D384_OWN)/fpcheck_mutant
	{ echo "source $(D384_CONFIG)"; echo "set utilization_min 0.47"; echo "set utilization_max 0.48"; } \
	    > $(D384_OWN)/fpcheck_mutant/config.tcl
	status=0; BLOCK_CONFIG=$(D384_OWN)/fpcheck_mutant/config.tcl MACRO_VIEWS=$(D384)/kit CHECK_IN=$(D384)/place/$(TOP).odb \
	    CHECK_CELLS=$(D384)/scan_swap/units.rpt CHECK_NAMES=$(D384)/scan_swap/instances.txt \
	    $(LAYOUT) scripts/fpcheck.tcl > $(D384_OWN)/fpcheck_mutant/log.txt 2>&1 || status=$$?; \
	    grep 'fpcheck: FAIL' $(D384_OWN)/fpcheck_mutant/log.txt; \
	    test $$status -ne 0 && grep -q 'fpcheck: FAIL .*starting utilization' $(D384_OWN)/fpcheck_mutant/log.txt
	@echo "d384-fpcheck-mutant: caught"

# Own checks: scan shift, insertion and skew, the four-state run, the
# floorplan, the spares, the SRAM estimate and the path classes
d384-checks: d384-scan-shift-final d384-clock-skew d384-fourstate d384-fpcheck d384-spare-report d384-sram d384-paths

# Each own check of the derivative seen to fail on a bad input
d384-mutants: d384-paths-mutant d384-sram-mutant d384-skew-mutant d384-scan-mutants d384-fpcheck-mutant \
    d384-spare-report-mutants
	tools/fourstate.sh --source=$(D384_SRC) --build=$(D384_OWN)/fourstate --macro=$(D384_MACRO) --mutant

# The derivative's routed picture, reduced for the documents
d384-readme-picture: d384-picture
	convert $(D384)/final/routed.png -resize 400x -colors 64 doc/images/$(TOP)_384_routed.png

# Hand-off views of the derivative
handoff-384: d384-handoff

# The derivative in make signoff: its layout, whole sign-off, own checks,
# the checks seen to fail and hand-off views, all made even where one fails
d384-signoff:
	status=0; $(MAKE) d384-gds || status=1; $(MAKE) d384-signoff-full || status=1; \
	    $(MAKE) d384-checks || status=1; $(MAKE) d384-mutants || status=1; $(MAKE) handoff-384 || status=1; exit $$status

# The derivative's placed picture, reduced for its run record
.PHONY: d384-placed-picture
d384-placed-picture: d384-pictures
	convert $(D384)/pictures/placed.png -resize 400x -colors 64 doc/images/$(TOP)_384_placed.png
