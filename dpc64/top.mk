# ABSTRACT IN A TOP OF ITS OWN
# Included by dpc64/dpc64.mk. The block's abstract is placed in the middle of a die with at least 20 um of room on
# each side, and the router joins every signal pin to a top pin straight across on the same edge, on M1 to M7.
# VDD and VSS are left open.
# TOP_LEF names the abstract: release 1.4.1 by default, build/views_dpc64/dpc.lef for release 2.0.

TOP_LEF ?= $(BUILD)/views_metal/dpc.lef
TOP_TECH_LEF ?= $(TECH_LEF)
TOP_DIR ?= $(BUILD)/top_abstract/$(notdir $(patsubst %/,%,$(dir $(TOP_LEF))))
TOP_SELFTEST := $(TOP_DIR)/selftest
TOP_SELFTEST_PIN ?= clk
TOP_ROUTE_SECONDS := 1800

top_route = TOP_LEF=$(1) TOP_DIR=$(2) TECH_LEF=$(TOP_TECH_LEF) timeout $(TOP_ROUTE_SECONDS) $(LAYOUT) flow/top_route.tcl \
    > $(2)/top_route.log 2>&1
top_check = python3 scripts/top_check.py $(TOP_TECH_LEF) $(1) $(2)/top_route.def $(2)/top_route.log $(2)/top_route_drc.rpt

.PHONY: top-abstract top-abstract-selftest

# ROUTED TOP

# The abstract is not made here: a missing one stops the target instead of starting the views of its release.
$(TOP_DIR)/inputs.sha: FORCE $(TOP_TECH_LEF)
	@test -f $(TOP_LEF) || { echo "no abstract at $(TOP_LEF): make the views of its release first"; exit 1; }
	@mkdir -p $(TOP_DIR)
	@sha256sum $(TOP_LEF) $(TOP_TECH_LEF) $(CELL_LEFS) scripts/top_design.py flow/top_route.tcl tech/tracks.tcl \
	    $(FLOW_HOOKS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/top_route.def: THREADS := 4
$(TOP_DIR)/top_route.def: $(TOP_DIR)/inputs.sha
	python3 scripts/top_design.py $(TOP_LEF) $(TOP_DIR)
	$(call top_route,$(TOP_LEF),$(TOP_DIR)) || { tail -20 $(TOP_DIR)/top_route.log; exit 1; }
	@grep -E '^(TOP|ROUTE)' $(TOP_DIR)/top_route.log

top-abstract: $(TOP_DIR)/top_route.def
	$(call top_check,$(TOP_LEF),$(TOP_DIR))

# SELF-TEST

# The check must refuse three bad inputs and name the pin or net at fault in a FAIL line with the reason given:
# the abstract with one pin moved under the obstructions in the middle of the block, which is routed anew, and
# copies of the good routed DEF with the longest added wire of one net cut out and with one M7 wire put on M8.
# A bad abstract may make the router fail or stop at the time limit, so its exit code is kept in the log instead.
top_refused = if $(call top_check,$(1),$(2)) > $(3) 2>&1; then echo "top abstract check passed $(4)"; exit 1; fi; \
    grep '^FAIL' $(3) | grep -F -- "$(5)" | grep -q -- "$(6)" || { echo "top abstract check refused $(4) without \"$(6)\" for $(5)"; cat $(3); exit 1; }; \
    grep '^FAIL' $(3) | head -5

top-abstract-selftest: THREADS := 4
top-abstract-selftest: $(TOP_DIR)/top_route.def scripts/top_check.py scripts/top_selftest.py
	rm -rf $(TOP_SELFTEST)
	@mkdir -p $(TOP_SELFTEST)/buried $(TOP_SELFTEST)/cut $(TOP_SELFTEST)/high
	python3 scripts/top_selftest.py buried-pin $(TOP_LEF) $(TOP_SELFTEST)/buried/dpc.lef $(TOP_SELFTEST_PIN)
	python3 scripts/top_design.py $(TOP_SELFTEST)/buried/dpc.lef $(TOP_SELFTEST)/buried
	$(call top_route,$(TOP_SELFTEST)/buried/dpc.lef,$(TOP_SELFTEST)/buried) || echo "ROUTER EXIT $$?" >> $(TOP_SELFTEST)/buried/top_route.log
	@$(call top_refused,$(TOP_SELFTEST)/buried/dpc.lef,$(TOP_SELFTEST)/buried,$(TOP_SELFTEST)/buried/check.log,a buried pin,net $(TOP_SELFTEST_PIN),enters the obstruction\|no wiring\|is not joined)
	@for case in cut high; do cp $(TOP_DIR)/top_route.log $(TOP_DIR)/top_route_drc.rpt $(TOP_SELFTEST)/$$case/; done
	@net=$$(python3 scripts/top_selftest.py cut-wire $(TOP_DIR)/top_route.def $(TOP_SELFTEST)/cut/top_route.def) && \
	    $(call top_refused,$(TOP_LEF),$(TOP_SELFTEST)/cut,$(TOP_SELFTEST)/cut/check.log,a cut wire,net $$net:,is not joined)
	@net=$$(python3 scripts/top_selftest.py high-wire $(TOP_DIR)/top_route.def $(TOP_SELFTEST)/high/top_route.def) && \
	    $(call top_refused,$(TOP_LEF),$(TOP_SELFTEST)/high,$(TOP_SELFTEST)/high/check.log,a wire on M8,net $$net,above M7)
	@echo "top abstract self-test passed: all three bad inputs were refused"
