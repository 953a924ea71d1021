# Tool commands of the make flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions, which the stage stamps include
TOOL_VERSIONS := $(subst $(space),_,$(strip \
    $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1) \
    $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1) \
    $(shell $(EQUIVALENCE_TOOL) --version 2>&1 | head -1)))

# Synthesis: $(SYNTHESIZE) FILE_LIST SDC OUT_FOLDER. gatesyn lets an SDC
# file read only below its own folder, /opt/signoff and DESIGN_HOME, so
# DESIGN_HOME names the project's root for constraints in a folder of their
# own that source the shared electrical constraints.
SYNTHESIZE = THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(MACRO_VIEWS)/$(MACRO).lib \
    TECH_LEF=$(TECH_LEF) DESIGN_HOME=$(CURDIR) $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout stage: $(LAYOUT) SCRIPT, with the stage's inputs in the environment;
# the stage scripts source the router's own steps from LAYOUT_PROCS
LAYOUT_STEPS := tools/layout.tcl
LAYOUT = LAYOUT_PROCS=$(LAYOUT_STEPS) $(LAYOUT_TOOL) -exit

# Equivalence of a layout netlist with the RTL:
# $(EQUIVALENCE) NETLIST STAGES_FOLDER FILE_LIST OUT_FOLDER
EQUIVALENCE = THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(MACRO_VIEWS)/$(MACRO).lib \
    sh tools/eqcheck.sh

TOOL_SCRIPTS := tools/synth.tcl tools/eqcheck.sh tools/eqcheck.yaml.in tools/tools.mk tools/layout.tcl

# The check's own name as a target
.PHONY: eqcheck
eqcheck: equivalence
