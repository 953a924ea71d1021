# Stepping A1: the credit overflow flags, made in metal on A0's base layers
#
# rtl/ and tb/ stay those of release 1.2. A1's RTL and bench are a patched
# copy in $(A1)/src; its netlist, synthesized from that copy, is only the
# equivalence reference of the metal change (files.synth of cmpr_a1).

A1 := build/$(TOP)_a1
A1_SRC := $(A1)/src
A1_PATCHES := eco/a1/rtl.patch eco/a1/bench.patch
A1_SOURCES = $(RTL_LIST) $(RTL_FILES) tb/cmpr_tb.sv tb/cmpr_model_pkg.sv design.json

.PHONY: a1-src a1-synth a1-bench-checks

a1-src: $(A1_SRC)/design.json
a1-synth: $(A1)/synth/$(TOP).v

# The patched copy of the RTL and bench, and its design description
$(A1_SRC)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(A1_SOURCES) $(A1_PATCHES) scripts/a1_design.py
$(A1_SRC)/design.json: $(A1_SRC)/inputs.sha
	@echo "== a1 sources"
	rm -rf $(A1_SRC)/rtl $(A1_SRC)/tb
	cp -r rtl tb $(A1_SRC)/
	for patch in $(A1_PATCHES); do \
	    patch -p1 -d $(A1_SRC) --forward --no-backup-if-mismatch --reject-file=- < $$patch || \
	        { echo "a1: $$patch does not apply to rtl/ and tb/"; exit 1; }; \
	done
	python3 scripts/a1_design.py design.json $(A1_SRC) > $@.new
	mv $@.new $@

# The patched RTL synthesized as rtl/ is, the equivalence reference
$(A1)/synth/inputs.sha: FORCE | $(A1_SRC)/design.json $(MACRO_VIEWS)/$(MACRO).lib
	@scripts/stamp.sh $@ $(A1_SRC)/rtl/$(TOP).f $(addprefix $(A1_SRC)/,$(RTL_FILES)) $(SDC_FILES) $(TOOL_SCRIPTS) \
	    $(MACRO_VIEWS)/$(MACRO).lib $(STAMP_WORDS)
$(A1)/synth/$(TOP).v: $(A1)/synth/inputs.sha
	@echo "== a1 synthesis"
	@rm -rf $(A1)/synth/stages
	sed 's|^rtl/|$(A1_SRC)/rtl/|' $(A1_SRC)/rtl/$(TOP).f > $(A1)/synth/$(TOP).f
	$(SYNTHESIZE) $(A1)/synth/$(TOP).f $(FLOW_SDC) $(A1)/synth 2>&1 | tee $(A1)/synth/log.txt

# The sign-off's design and bench checks on the patched copy, which fail
# when a change to rtl/ or tb/ breaks the patches
A1_CI_CHECKS := design,bench
a1-bench-checks: $(A1_SRC)/design.json
	signoff run signoff/$(TOP)_a1.toml --only $(A1_CI_CHECKS) --out build/signoff/ci_a1

# A1's layout: the edit list on A0's final database by the metal-only stage,
# in $(A1)/final, with A0's macro views as its kit
A1_FINAL := $(A1)/final
A1_EDITS := eco/a1/edits.tcl
A1_WATCH := u_framer.credits*/CLK>u_framer.credits*/D u_framer.credit_port*/CLK>u_framer.credits*/D \
    u_framer.credits*/D u_framer.lane_valid*/D u_framer.snapshot*/D
A1_SIGNOFF_OUT := build/signoff/a1
A1_SIGNOFF_THREADS := 8
A1_SIGNOFF_FLAGS := --release

.PHONY: a1 a1-kit a1-signoff-full a1-signoff

a1: a1-kit
	$(MAKE) metal metal-gds METAL=$(A1_FINAL) METAL_EDITS=$(A1_EDITS) METAL_WATCH="$(A1_WATCH)"

a1-kit: metal-inputs
	@mkdir -p $(A1)/kit
	@for file in $(MACRO).lib $(MACRO).lef; do \
	    cmp -s $(METAL_KIT)/$$file $(A1)/kit/$$file || cp $(METAL_KIT)/$$file $(A1)/kit/$$file; \
	done

# The whole A1 sign-off; it refuses to start beside another whole run. It
# runs under the release bars by default; A1_SIGNOFF_FLAGS=--record writes
# runs/signoff.csv.
a1-signoff-full: a1-src a1-synth
	@test -f $(A1_FINAL)/$(TOP).def -a -f $(A1_FINAL)/$(TOP).gds || { echo "a1: make a1 first"; exit 1; }
	@if pgrep -af "[s]ignoff run" | grep -v -- "--only\|--early" > /dev/null; then \
	    echo "a1-signoff-full: another whole sign-off is running"; exit 1; fi
	signoff run signoff/$(TOP)_a1.toml --out $(A1_SIGNOFF_OUT) -j $(A1_SIGNOFF_THREADS) \
	    $(A1_SIGNOFF_FLAGS) 2>&1 | tee $(A1_FINAL)/signoff.log

# Own checks on A1: scan shift through every chain of its netlist, the
# four-state reset run of its RTL, insertion delay and skew, the spares used
# and left, and the floorplan check against A0's final layout
A1_OWN := build/ownchecks/a1
A1_FPCHECK_ENV = BLOCK_CONFIG=flow/$(TOP)/config.tcl MACRO_VIEWS=$(MACRO_VIEWS) \
    CHECK_CELLS=$(BUILD)/scan_swap/units.rpt CHECK_NAMES=$(BUILD)/scan_swap/instances.txt

.PHONY: a1-checks a1-scan-shift a1-fourstate a1-clock-skew a1-spare-report a1-fpcheck a1-mutants handoff-a1

a1-checks: a1-scan-shift a1-fourstate a1-clock-skew a1-spare-report a1-fpcheck a1-masks

a1-scan-shift:
	scripts/scan_shift.sh --netlist=$(A1_FINAL)/$(TOP).v

a1-fourstate: a1-src
	tools/fourstate.sh --source=$(A1_SRC) --build=$(A1_OWN)/fourstate

a1-clock-skew:
	@mkdir -p $(A1_OWN)/skew
	CLOCK_DEF=$(A1_FINAL)/$(TOP).def CLOCK_SPEF=$(A1_FINAL)/$(TOP).ss_100C_1v60.spef CLOCK_REPORT=$(A1_OWN)/skew/insertion.rpt \
	    openroad -no_splash -no_init -exit -threads 4 scripts/clock_skew.tcl 2>&1 | tee $(A1_OWN)/skew/log.txt

a1-spare-report:
	@mkdir -p $(A1_OWN)/spares
	$(SPARE_CHECK) --def $(A1_FINAL)/$(TOP).def --used $(A1_FINAL)/used_spares.txt --report $(A1_OWN)/spares/report.txt \
	    2>&1 | tee $(A1_OWN)/spares/log.txt

# The floorplan check holds the placed stage's targets; on a final layout
# repair buffers move a unit's share of a region, so A1 must give exactly
# the results that A0's final layout gives
a1-fpcheck:
	@mkdir -p $(A1_OWN)/fpcheck
	for name in a0:$(BUILD)/final a1:$(A1_FINAL); do \
	    $(A1_FPCHECK_ENV) CHECK_IN=$${name#*:}/$(TOP).odb $(LAYOUT) scripts/fpcheck.tcl \
	        > $(A1_OWN)/fpcheck/$${name%%:*}.log 2>&1 || true; \
	    grep '^fpcheck: ' $(A1_OWN)/fpcheck/$${name%%:*}.log > $(A1_OWN)/fpcheck/$${name%%:*}.txt; \
	    test -s $(A1_OWN)/fpcheck/$${name%%:*}.txt || { echo "a1-fpcheck: no result for $$name"; exit 1; }; \
	done
	diff $(A1_OWN)/fpcheck/a0.txt $(A1_OWN)/fpcheck/a1.txt && \
	    echo "a1-fpcheck: PASS, $$(wc -l < $(A1_OWN)/fpcheck/a1.txt) results as on A0's final layout, $$(grep -c FAIL $(A1_OWN)/fpcheck/a1.txt) of them failed there too"

# Mutants of the flag logic against the bench
a1-mutants: a1-src
	scripts/a1_mutants.sh

# A1's hand-off views
handoff-a1:
	$(MAKE) handoff HANDOFF=$(A1)/handoff HANDOFF_FROM=$(A1_FINAL)

# A1 in make signoff: its layout, whole sign-off, own checks, mutants and
# hand-off views, all made even where one fails
a1-signoff:
	status=0; $(MAKE) a1 || status=1; $(MAKE) a1-signoff-full || status=1; $(MAKE) a1-checks || status=1; \
	    $(MAKE) a1-mutants a1-spare-report-mutants a1-masks-mutant || status=1; $(MAKE) handoff-a1 || status=1; exit $$status

# The spare report on A1 seen to fail on a used list that names a spare the
# edits left alone, and on one that leaves out a spare they wired
.PHONY: a1-spare-report-mutants
a1-spare-report-mutants:
	@mkdir -p $(A1_OWN)/spares
	{ cat $(A1_FINAL)/used_spares.txt; echo spare_00_inv_2_0; } > $(A1_OWN)/spares/extra.txt
	grep -v '^spare_25_buf_4_0$$' $(A1_FINAL)/used_spares.txt > $(A1_OWN)/spares/missing.txt
	for mutant in extra:'spare_00_inv_2_0 is listed as used but keeps its ties' \
	    missing:'spare_25_buf_4_0 X output is connected to a1_clear_far'; do \
	    name=$${mutant%%:*}; status=0; \
	    $(SPARE_CHECK) --def $(A1_FINAL)/$(TOP).def --used $(A1_OWN)/spares/$$name.txt \
	        --report $(A1_OWN)/spares/$$name.rpt > $(A1_OWN)/spares/$$name.log 2>&1 || status=$$?; \
	    grep -m 3 '^spares: FAIL' $(A1_OWN)/spares/$$name.log || true; \
	    test $$status -eq 1 && grep -q "spares: FAIL .*$${mutant#*:}" $(A1_OWN)/spares/$$name.log || \
	        { echo "spares: A1 mutant $$name was not caught"; exit 1; }; \
	    echo "spares: A1 mutant $$name caught"; \
	done

# A1's masks against A0's by XOR of the GDS layers: the base layers and via3
# to met5 must be the same. The same comparison of met3 alone, held, must fail.
.PHONY: a1-masks a1-masks-mutant
a1-masks:
	@mkdir -p $(A1_OWN)/masks
	klayout -b -r scripts/mask_compare.py -rd before=$(BUILD)/final/$(TOP).gds -rd after=$(A1_FINAL)/$(TOP).gds \
	    -rd report=$(A1_OWN)/masks/report.txt -rd held="nwell diff tap poly licon li1 via3 met4 via4 met5" \
	    2>&1 | tee $(A1_OWN)/masks/log.txt

a1-masks-mutant:
	@mkdir -p $(A1_OWN)/masks
	status=0; klayout -b -r scripts/mask_compare.py -rd before=$(BUILD)/final/$(TOP).gds -rd after=$(A1_FINAL)/$(TOP).gds \
	    -rd report=$(A1_OWN)/masks/mutant.txt -rd held=met3 -rd only=met3 > $(A1_OWN)/masks/mutant.log 2>&1 || status=$$?; \
	    grep '^masks: FAIL' $(A1_OWN)/masks/mutant.log; \
	    test $$status -eq 1 && grep -q 'masks: FAIL met3 is held but differs' $(A1_OWN)/masks/mutant.log
	@echo "masks: mutant caught"

# Picture of the A1 change over A0's layout, and its reduced copy for the documents
.PHONY: a1-picture
a1-picture: $(A1)/pictures/changes.png
	convert $< -resize 800x -colors 64 doc/images/$(TOP)_a1_changes.png

$(A1)/pictures/changes.png: $(A1_FINAL)/$(TOP).def $(A1_FINAL)/changed_nets.txt $(A1_FINAL)/used_spares.txt scripts/a1_picture.tcl
	@mkdir -p $(A1)/pictures
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEF=$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    MACRO_LEF=$(A1)/kit/$(MACRO).lef LAYOUT_DEF=$(A1_FINAL)/$(TOP).def \
	    CHANGED_NETS=$(A1_FINAL)/changed_nets.txt USED_SPARES=$(A1_FINAL)/used_spares.txt \
	    OUT=$@ OUT_ZOOM=$(A1)/pictures/changes_zoom.png \
	    openroad -gui -exit scripts/a1_picture.tcl 2>&1 | grep "picture:\|ERROR"
