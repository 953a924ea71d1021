# Port register clock arrival against B0

ARRIVAL_LAYOUT ?= build/cmpr_100/final/cmpr
ARRIVAL_SDC ?=
ARRIVAL_REFERENCE ?= build/cmpr_b0/cmpr
ARRIVAL_REFERENCE_SDC ?= constraints/b0/cmpr_func_b0.sdc
ARRIVAL_OUT ?= $(dir $(ARRIVAL_LAYOUT))arrival
ARRIVAL_WINDOW ?= 0.3
ARRIVAL_THREADS := 4
ARRIVAL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ARRIVAL_FILES = $(foreach prefix,$(ARRIVAL_LAYOUT) $(ARRIVAL_REFERENCE),$(prefix).def \
    $(foreach corner,$(ARRIVAL_CORNERS),$(prefix).$(corner).spef)) $(ARRIVAL_SDC) $(ARRIVAL_REFERENCE_SDC)

.PHONY: clock-arrival clock-arrival-inputs clock-arrival-mutant

# Run the clock check on one layout at the corner held in the shell variable
# corner, logging to OUT/NAME.log: $(call arrival_run,PREFIX,SDC,NAME,SETTINGS)
arrival_run = CLOCK_CORNER=$$corner CLOCK_DEF=$(1).def CLOCK_SPEF=$(1).$$corner.spef CLOCK_SDC=$(2) \
    CLOCK_REPORT=$(ARRIVAL_OUT)/$(3).rpt $(4) openroad -no_splash -no_init -exit -threads $(ARRIVAL_THREADS) \
    scripts/clock_skew.tcl > $(ARRIVAL_OUT)/$(3).log 2>&1

# Print the port mean at the corner from a clock check log: $(call arrival_mean,LOG)
arrival_mean = awk -v corner=$$corner '$$1 == "clock:" && $$2 == "port" && $$3 == "mean" && $$4 == corner { print $$5 }' $(1)

# The layouts are taken as they stand and never made here
clock-arrival-inputs:
	@test -n "$(ARRIVAL_SDC)" || { echo "clock-arrival: ARRIVAL_SDC must name the constraints of $(ARRIVAL_LAYOUT)"; exit 1; }
	@for file in $(ARRIVAL_FILES); do \
	    test -s $$file || { echo "clock-arrival: $$file is missing"; exit 1; }; \
	done

# The reference is measured without a window at each corner, then the layout
# is checked against that figure. A corner without both figures fails.
clock-arrival: clock-arrival-inputs
	@mkdir -p $(ARRIVAL_OUT)
	@echo "# Port register mean clock arrival, $(ARRIVAL_LAYOUT) against $(ARRIVAL_REFERENCE)" > $(ARRIVAL_OUT)/arrival.txt
	@printf '%-14s %12s %12s %14s %10s  %s\n' corner reference_ns layout_ns difference_ns window_ns result >> $(ARRIVAL_OUT)/arrival.txt
	@failed=0; \
	for corner in $(ARRIVAL_CORNERS); do \
	    echo "== clock arrival $$corner, reference $(ARRIVAL_REFERENCE)"; \
	    status=0; $(call arrival_run,$(ARRIVAL_REFERENCE),$(ARRIVAL_REFERENCE_SDC),reference_$$corner) || status=$$?; \
	    grep '^clock: \(port\|ERROR\|FAIL\|PASS\)' $(ARRIVAL_OUT)/reference_$$corner.log || true; \
	    reference=$$($(call arrival_mean,$(ARRIVAL_OUT)/reference_$$corner.log)); \
	    layout=""; result=MISSING; \
	    if [ $$status -eq 0 ] && [ -n "$$reference" ]; then \
	        echo "== clock arrival $$corner, layout $(ARRIVAL_LAYOUT)"; \
	        status=0; $(call arrival_run,$(ARRIVAL_LAYOUT),$(ARRIVAL_SDC),layout_$$corner,CLOCK_PORT_REFERENCE=$$reference CLOCK_PORT_WINDOW=$(ARRIVAL_WINDOW)) || status=$$?; \
	        grep '^clock: \(port\|ERROR\|FAIL\|PASS\)' $(ARRIVAL_OUT)/layout_$$corner.log || true; \
	        layout=$$($(call arrival_mean,$(ARRIVAL_OUT)/layout_$$corner.log)); \
	        if [ -z "$$layout" ]; then result=MISSING; \
	        elif [ $$status -eq 0 ]; then result=PASS; \
	        elif grep -q '^clock: ERROR port mean arrival' $(ARRIVAL_OUT)/layout_$$corner.log; then result=FAIL; \
	        else result=ERROR; fi; \
	    fi; \
	    [ $$result = PASS ] || failed=1; \
	    awk -v corner=$$corner -v reference="$$reference" -v layout="$$layout" -v window=$(ARRIVAL_WINDOW) -v result=$$result \
	        'BEGIN { difference = (reference != "" && layout != "") ? sprintf("%+.3f", layout - reference) : "-"; \
	        printf "%-14s %12s %12s %14s %10.3f  %s\n", corner, reference != "" ? reference : "-", layout != "" ? layout : "-", \
	        difference, window, result }' >> $(ARRIVAL_OUT)/arrival.txt; \
	done; \
	cat $(ARRIVAL_OUT)/arrival.txt; \
	if [ $$failed -ne 0 ]; then echo "clock-arrival: FAIL, see $(ARRIVAL_OUT)/arrival.txt"; exit 1; fi; \
	echo "clock-arrival: PASS"

# Check the reference against its own slow corner figure moved 0.5 ns either
# way. Each run must fail on the port mean alone.
clock-arrival-mutant:
	@for file in $(ARRIVAL_REFERENCE).def $(ARRIVAL_REFERENCE).ss_100C_1v60.spef $(ARRIVAL_REFERENCE_SDC); do \
	    test -s $$file || { echo "clock-arrival-mutant: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(ARRIVAL_OUT)
	@corner=ss_100C_1v60; \
	echo "== clock arrival mutant, measuring $(ARRIVAL_REFERENCE) at $$corner"; \
	$(call arrival_run,$(ARRIVAL_REFERENCE),$(ARRIVAL_REFERENCE_SDC),mutant_reference) || \
	    { echo "clock-arrival-mutant: the reference fails its own check, see $(ARRIVAL_OUT)/mutant_reference.log"; exit 1; }; \
	reference=$$($(call arrival_mean,$(ARRIVAL_OUT)/mutant_reference.log)); \
	test -n "$$reference" || { echo "clock-arrival-mutant: no port mean in $(ARRIVAL_OUT)/mutant_reference.log"; exit 1; }; \
	echo "clock: port mean $$corner $$reference"; \
	for mutant in later:+0.5 earlier:-0.5; do \
	    name=$${mutant%%:*}; shift=$${mutant#*:}; \
	    shifted=$$(awk -v mean=$$reference -v shift=$$shift 'BEGIN { printf "%.3f", mean + shift }'); \
	    echo "== clock arrival mutant $$name, reference moved $$shift ns to $$shifted ns"; \
	    status=0; $(call arrival_run,$(ARRIVAL_REFERENCE),$(ARRIVAL_REFERENCE_SDC),mutant_$$name,CLOCK_PORT_REFERENCE=$$shifted CLOCK_PORT_WINDOW=$(ARRIVAL_WINDOW)) || status=$$?; \
	    log=$(ARRIVAL_OUT)/mutant_$$name.log; \
	    grep '^clock: \(port mean arrival\|ERROR\|FAIL\|PASS\)' $$log || true; \
	    test $$status -eq 1 && [ $$(grep -c '^clock: ERROR' $$log) -eq 1 ] && grep -q '^clock: ERROR port mean arrival .* outside the' $$log || \
	        { echo "clock-arrival-mutant: mutant $$name was not caught"; exit 1; }; \
	    echo "clock-arrival-mutant: mutant $$name caught"; \
	done
