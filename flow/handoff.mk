# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN := $(HANDOFF)/run
HANDOFF_FROM := $(BUILD)/final
HANDOFF_THREADS := 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_WORDS = =$(TOOL_VERSIONS) =threads_$(HANDOFF_THREADS) =$(PLATFORM)
HANDOFF_SETTINGS := $(BLOCK_SETTINGS) flow/checks.tcl $(SDC_FILES) /opt/signoff/sdc.tcl \
    $(MACRO_VIEWS)/$(MACRO).lib $(MACRO_VIEWS)/$(MACRO).lef
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF)/$(TOP).v $(HANDOFF_SPEFS) \
    $(HANDOFF)/$(TOP).sdc $(HANDOFF)/$(TOP).gds
HANDOFF_COPIED := $(HANDOFF_FROM)/$(TOP).v $(HANDOFF_FROM)/$(TOP).gds \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/$(TOP).$(corner).spef)
HANDOFF_MODEL_SDC := $(HANDOFF_RUN)/$(TOP)_func_models.sdc
HANDOFF_MUTANTS := $(HANDOFF_RUN)/mutants

# Commit of the manifest
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_TREE = $(if $(shell git --no-optional-locks status --porcelain),changed,clean)

.PHONY: handoff handoff-inputs handoff-mutants handoff-b0
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/model_$(corner)/inputs.sha)

handoff: $(HANDOFF)/manifest.txt

# The same views of the B0 layout, timed by its own constraints
handoff-b0:
	$(MAKE) handoff HANDOFF=$(B0)/handoff HANDOFF_FROM=$(B0) FLOW_SDC=$(B0_SDC)

# Run one session on the final database: $(call handoff_session,LOG,SCRIPT,VARIABLES)
define handoff_session
	@echo "== handoff $(1)"
	@mkdir -p $(HANDOFF_RUN)
	$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) STAGE_IN=$(HANDOFF_FROM)/$(TOP).odb STAGE_OUT=$(HANDOFF) $(3) \
	    $(LAYOUT) flow/$(2).tcl 2>&1 | tee $(HANDOFF_RUN)/$(1).log
endef

# The final views are taken as they stand. Naming them as prerequisites
# would let make rebuild the final stage, so only the stamps read them.
handoff-inputs:
	@for file in $(HANDOFF_FROM)/$(TOP).odb $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_COPIED); do \
	    test -f $$file || { echo "handoff: $$file is missing; make final and make gds write it"; exit 1; }; \
	done

# Block constraints, written from the committed ones on the final database
$(HANDOFF_RUN)/sdc/inputs.sha: FORCE | handoff-inputs
	@scripts/stamp.sh $@ $(HANDOFF_FROM)/$(TOP).odb $(HANDOFF_FROM)/$(TOP).ss_100C_1v60.spef flow/handoff_timing.tcl \
	    $(HANDOFF_SETTINGS) $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_WORDS)
$(HANDOFF)/$(TOP).sdc: $(HANDOFF_RUN)/sdc/inputs.sha
	$(call handoff_session,sdc,handoff_timing,CORNER=ss_100C_1v60 HANDOFF_TAG=committed HANDOFF_SDC=$(FLOW_SDC) HANDOFF_SDC_OUT=$@)

# Read the written constraints back; they must time the block as the
# committed ones do
$(HANDOFF_RUN)/sdc_checked: $(HANDOFF)/$(TOP).sdc
	$(call handoff_session,sdc_check,handoff_timing,CORNER=ss_100C_1v60 HANDOFF_TAG=written HANDOFF_SDC=$<)
	cmp $(HANDOFF_RUN)/committed_slack.rpt $(HANDOFF_RUN)/written_slack.rpt
	@echo "handoff: $< gives the committed constraints' slack"
	@touch $@

# Abstract, grid straps and the constraints of the timing models
$(HANDOFF_RUN)/views/inputs.sha: FORCE | handoff-inputs
	@scripts/stamp.sh $@ $(HANDOFF_FROM)/$(TOP).odb flow/handoff.tcl $(BLOCK_SETTINGS) $(SDC_FILES) $(HANDOFF_WORDS)
$(HANDOFF)/$(TOP).lef $(HANDOFF_RUN)/straps.txt $(HANDOFF_MODEL_SDC) &: $(HANDOFF_RUN)/views/inputs.sha
	$(call handoff_session,views,handoff,HANDOFF_STEP=views)

# Timing model of each corner, in a session of its own
$(HANDOFF_RUN)/model_%/inputs.sha: FORCE | $(HANDOFF_MODEL_SDC)
	@scripts/stamp.sh $@ $(HANDOFF_FROM)/$(TOP).odb $(HANDOFF_FROM)/$(TOP).$*.spef $(HANDOFF_MODEL_SDC) \
	    flow/handoff_timing.tcl $(HANDOFF_SETTINGS) $(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib $(HANDOFF_WORDS)
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_RUN)/model_%/inputs.sha
	$(call handoff_session,model_$*,handoff_timing,CORNER=$* HANDOFF_TAG=model_$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_MODEL_OUT=$@)

# Netlist, parasitics and GDS, copied from the final stage
$(HANDOFF_RUN)/copies/inputs.sha: FORCE | handoff-inputs
	@scripts/stamp.sh $@ $(HANDOFF_COPIED)
$(HANDOFF)/$(TOP).v: $(HANDOFF_RUN)/copies/inputs.sha
	cp $(HANDOFF_FROM)/$(TOP).v $@
$(HANDOFF)/$(TOP).gds: $(HANDOFF_RUN)/copies/inputs.sha
	cp $(HANDOFF_FROM)/$(TOP).gds $@
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_RUN)/copies/inputs.sha
	cp $(HANDOFF_FROM)/$(TOP).$*.spef $@

# Abstract and models read back in a fresh session
$(HANDOFF_RUN)/check/inputs.sha: FORCE | $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS)
	@scripts/stamp.sh $@ $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_RUN)/straps.txt $(HANDOFF_FROM)/$(TOP).def \
	    flow/handoff.tcl $(BLOCK_SETTINGS) $(TECH_LEF) $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(HANDOFF_WORDS)
$(HANDOFF_RUN)/checked: $(HANDOFF_RUN)/check/inputs.sha
	$(call handoff_session,check,handoff,HANDOFF_STEP=check)
	@touch $@

# Manifest of the views, with the commit and database they come from
$(HANDOFF_RUN)/manifest/inputs.sha: FORCE | $(HANDOFF_VIEWS)
	@scripts/stamp.sh $@ $(HANDOFF_VIEWS) $(HANDOFF_FROM)/$(TOP).odb =commit_$(HANDOFF_COMMIT) =tree_$(HANDOFF_TREE)
$(HANDOFF)/manifest.txt: $(HANDOFF_RUN)/manifest/inputs.sha $(HANDOFF_RUN)/checked $(HANDOFF_RUN)/sdc_checked
	@echo "== handoff manifest"
	@{ echo "# Iolaus-CMPR hand-off views"; \
	    echo "# commit $(HANDOFF_COMMIT), working tree $(HANDOFF_TREE)"; \
	    echo "# database $$(sha256sum < $(HANDOFF_FROM)/$(TOP).odb | cut -d' ' -f1) $(HANDOFF_FROM)/$(TOP).odb"; \
	    cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@
	@cd $(HANDOFF) && sha256sum --check --quiet manifest.txt
	@echo "handoff: $@ lists $(words $(HANDOFF_VIEWS)) views"

# Run the check on a copy of the views with one fault put in:
# $(call handoff_mutant,NAME,EDIT,MESSAGE)
define handoff_mutant
	@echo "== handoff mutant $(1)"
	@rm -rf $(HANDOFF_MUTANTS)/$(1)
	@mkdir -p $(HANDOFF_MUTANTS)/$(1)/run
	@cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_MUTANTS)/$(1)/
	@cp $(HANDOFF_RUN)/straps.txt $(HANDOFF_MUTANTS)/$(1)/run/
	cd $(HANDOFF_MUTANTS)/$(1) && $(2)
	@status=0; $(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) STAGE_IN=$(HANDOFF_FROM)/$(TOP).odb \
	    STAGE_OUT=$(HANDOFF_MUTANTS)/$(1) HANDOFF_STEP=check $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF_MUTANTS)/$(1)/check.log 2>&1 || status=$$?; \
	    grep -A6 'faults in the hand-off views' $(HANDOFF_MUTANTS)/$(1)/check.log || true; \
	    test $$status -ne 0 && grep -q '$(3)' $(HANDOFF_MUTANTS)/$(1)/check.log
	@echo "handoff mutant $(1): caught"
endef

# Each hand-off check seen to fail on a bad input
handoff-mutants: $(HANDOFF)/manifest.txt
	$(call handoff_mutant,size,sed -i 's/^\( *SIZE \)[0-9.]*/\11600/' $(TOP).lef,differs from the die)
	$(call handoff_mutant,raw_abstract,cp $(CURDIR)/$(HANDOFF_RUN)/abstract.lef $(TOP).lef,outside met1 met2 met3 met4)
	$(call handoff_mutant,corners,sed 's/$(TOP)_ff_n40C_1v95/$(TOP)_ss_100C_1v60/' $(TOP)_ff_n40C_1v95.lib > $(TOP)_ss_100C_1v60.lib,no more than)
	@echo "== handoff mutant lane_budget"
	@rm -rf $(HANDOFF_MUTANTS)/lane_budget
	@mkdir -p $(HANDOFF_MUTANTS)/lane_budget/run
	sed '/^set_output_delay .* -max .*lane/s/ 5\.0000 / 6.0000 /' $(HANDOFF)/$(TOP).sdc > $(HANDOFF_MUTANTS)/lane_budget/$(TOP).sdc
	@$(LAYOUT_ENV) THREADS=$(HANDOFF_THREADS) STAGE_IN=$(HANDOFF_FROM)/$(TOP).odb STAGE_OUT=$(HANDOFF_MUTANTS)/lane_budget \
	    CORNER=ss_100C_1v60 HANDOFF_TAG=written HANDOFF_SDC=$(HANDOFF_MUTANTS)/lane_budget/$(TOP).sdc \
	    $(LAYOUT) flow/handoff_timing.tcl > $(HANDOFF_MUTANTS)/lane_budget/check.log 2>&1
	! cmp $(HANDOFF_RUN)/committed_slack.rpt $(HANDOFF_MUTANTS)/lane_budget/run/written_slack.rpt
	@diff $(HANDOFF_RUN)/committed_slack.rpt $(HANDOFF_MUTANTS)/lane_budget/run/written_slack.rpt || true
	@echo "handoff mutant lane_budget: caught"
