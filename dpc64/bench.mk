# LATE CROSSBAR (FINDING RM-1)
# The crossbar of a 1.0 GHz switch forwards the reads that it holds for a blocked port for up to 28 cycles. The test
# late_xbar of dpc64/bench.patch must pass on the RTL of 2.0 and 1.4.1, whose drain time is at least 32 cycles, and
# must fail on that of 1.4 at DRAIN_CYCLES 16 with reads that reach the port after their UR completion. The benches
# of 1.4 and 1.4.1 get the test from the bench part of the patch, in copies of their own.

LATE_XBAR := $(BUILD)/late_xbar

.PHONY: dpc64-late-xbar dpc64-late-xbar-selftest

dpc64-late-xbar: eco-source metal-source dpc64-source dpc64/bench.patch scripts/late_xbar.py
	rm -rf $(LATE_XBAR)/1.4 $(LATE_XBAR)/1.4.1
	for copy in 1.4=$(ECO_SOURCE) 1.4.1=$(METAL_SOURCE); do \
	    folder=$(LATE_XBAR)/$${copy%%=*}; mkdir -p $$folder && cp -r $${copy#*=}/rtl $${copy#*=}/tb $${copy#*=}/design.json $$folder/ && \
	    awk '/^diff /{ keep = $$0 ~ / a\/tb\// } keep' dpc64/bench.patch | patch -p1 --quiet --no-backup-if-mismatch -d $$folder || exit 1; \
	done
	python3 scripts/late_xbar.py --out $(LATE_XBAR) \
	    2.0=$(DPC64_SOURCE):pass 1.4.1=$(LATE_XBAR)/1.4.1:pass 1.4=$(LATE_XBAR)/1.4:late

# The verdicts must refuse the 1.4 log as a pass, the 2.0 log as the expected failure, and a 1.4 log that also
# fails on another check.
dpc64-late-xbar-selftest: scripts/late_xbar.py
	@test -f $(LATE_XBAR)/1.4.log && test -f $(LATE_XBAR)/2.0.log || { echo "run make dpc64-late-xbar first"; exit 1; }
	rm -rf $(LATE_XBAR)/selftest && mkdir -p $(LATE_XBAR)/selftest
	cp $(LATE_XBAR)/1.4.log $(LATE_XBAR)/selftest/swapped_1.4.log
	cp $(LATE_XBAR)/2.0.log $(LATE_XBAR)/selftest/swapped_2.0.log
	sed '0,/^BENCH FAIL at /s//BENCH FAIL at 1.0 ns, cycle 1: port_block[3] raised with no trigger\n&/' \
	    $(LATE_XBAR)/1.4.log > $(LATE_XBAR)/selftest/other_1.4.log
	! python3 scripts/late_xbar.py --logs-only --out $(LATE_XBAR)/selftest swapped_1.4=-:pass
	! python3 scripts/late_xbar.py --logs-only --out $(LATE_XBAR)/selftest swapped_2.0=-:late
	! python3 scripts/late_xbar.py --logs-only --out $(LATE_XBAR)/selftest other_1.4=-:late
	! python3 scripts/late_xbar.py --logs-only --out $(LATE_XBAR)/selftest missing=-:pass
	@echo "dpc64-late-xbar-selftest passed: every bad log was refused"
