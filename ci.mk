# CONTINUOUS INTEGRATION
# Included by the Makefile. `make ci` is the test command that .ci/run calls.

.PHONY: ci function check-place check-place-selftest

# Function checks of the sign-off command: locked limits, design description, testbench, mutants. CI runs them on
# the RTL and bench of release 1.4.1 and on those of release 2.0, both at 1000 ps and side by side (function-current);
# those of the frozen RTL of 1.0 run in make signoff only.
function:
	signoff run signoff/dpc.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/function

.PHONY: function-current
function-current: $(METAL_DESIGN) $(DPC64_DESIGN)
	@$(MAKE) --no-print-directory function-metal > $(BUILD)/function_metal.log 2>&1 & metal=$$!; \
	    $(MAKE) --no-print-directory function-dpc64 > $(BUILD)/function_dpc64.log 2>&1; dpc64=$$?; \
	    wait $$metal; metal=$$?; \
	    for release in metal dpc64; do echo "--- function-$$release"; tail -4 $(BUILD)/function_$$release.log; done; \
	    test $$metal = 0 && test $$dpc64 = 0

# The placed design is held to its constraints, macros and supplies in every mode that times it.
CHECK_PLACE_MODES := layout func shift

$(STAMPS)/5_check.sha: FORCE | $(RESULTS)/5_place.odb
	$(call stamp,5_check,$(RESULTS)/5_place.odb flow/check_place.tcl flow/libraries.tcl $(SDC),$(CHECK_PLACE_MODES))

$(RESULTS)/5_check.ok: $(STAMPS)/5_check.sha
	@for mode in $(CHECK_PLACE_MODES); do \
	    DPC_MODE=$$mode STAGE_INPUT=5_place.odb $(LAYOUT) flow/check_place.tcl > $(RESULTS)/5_check_$$mode.log 2>&1 \
	        || { echo "placed design check failed in mode $$mode"; grep FAIL $(RESULTS)/5_check_$$mode.log; exit 1; }; \
	    grep "placed design check" $(RESULTS)/5_check_$$mode.log; \
	done
	@touch $@

check-place: $(RESULTS)/5_check.ok

# The check must refuse a constraint that matches nothing.
check-place-selftest: $(RESULTS)/5_place.odb
	@if SDC=tests/cases/unmatched_constraint.sdc DPC_MODE=func STAGE_INPUT=5_place.odb $(LAYOUT) flow/check_place.tcl \
	        > $(RESULTS)/5_check_selftest.log 2>&1; then \
	    echo "placed design check passed a constraint that matches nothing"; exit 1; fi
	@grep -q "FAIL constraint matches nothing: get_ports no_such_port" $(RESULTS)/5_check_selftest.log \
	    || { echo "placed design check failed for another reason"; tail -5 $(RESULTS)/5_check_selftest.log; exit 1; }
	@echo "placed design check self-test passed: the unmatched constraint was refused"

# CI places and checks release 2.0 (its placed database with spares), and runs the function checks of 1.4.1 and
# 2.0. The self-tests of the placed design check, the exception check and the equivalence chain run on the
# placement of release 1.0, which takes about a minute; the checks of that placement run in make signoff. The
# layout of 1.4.1 and the routed stages of 2.0 are left to make signoff.
CI_STEPS := tech-check-selftest tech-check function-current dpc64-spares dpc64-check-place check-place-selftest \
    dpc64-check-floorplan dpc64-check-outline dpc64-check-outline-selftest dpc64-check-pins-placed \
    dpc64-check-pins-selftest dpc64-check-straps dpc64-check-vt-placed dpc64-check-spares-placed \
    dpc64-check-spares-selftest dpc64-exceptions exceptions-selftest xcheck dpc64-xcheck-placed dpc64-scan-flush-placed \
    scan-flush-selftest equivalence-dpc64-placed equivalence-selftest metal-map-selftest dpc64-deep-paths-selftest \
    dpc64-early

# Every step runs even after a failure, so one landing shows all that is broken. A step whose name is a key of
# signoff/pending is an open item: it still runs, and counts as open while it fails. Listed and passing is a fault.
ci:
	@passed=0; failed=0; open=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; start=$$(date +%s); \
	    listed=$$(test -f signoff/pending && awk -v key=$$step '$$1 == key' signoff/pending); \
	    if $(MAKE) --no-print-directory $$step; then \
	        if [ -n "$$listed" ]; then failed=$$((failed + 1)); result="FAILED: passes but is listed in signoff/pending"; \
	        else passed=$$((passed + 1)); result=passed; fi; \
	    elif [ -n "$$listed" ]; then open=$$((open + 1)); result="open, listed in signoff/pending: $$listed"; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "open items: $$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
