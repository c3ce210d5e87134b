.PHONY: equivalence equivalence-selftest

# eqcheck refuses a path through a link and inputs in its working folder, so each job runs in the real folder of
# the build with its inputs one folder below.
EQ_RESULTS = $(or $(realpath $(RESULTS)),$(error $(RESULTS) does not exist))
EQ_WORK = $(EQ_RESULTS)/eqcheck
EQ_LIBS = $(LIB_SS) $(MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

# JOB KEYS

# An x of the RTL must be matched by the netlist at every value, so a read past the end of a vector (SV-276)
# leaves this job with no answer.
EQ_RTL_GOLDEN = ['in/golden.v', 'in/golden.v.boxes']
EQ_RTL_CANDIDATE = ['in/net.v', 'in/golden.v.boxes']
EQ_RTL_KEYS = 'mode: replace' 'golden_x: free' 'coarse_cells: true' "hints: ['in/stages']" 'budget_wall_s: 420'

# Layout keeps every register and its name, so the placed netlist is held to the synthesized one flop by flop.
EQ_LAYOUT_GOLDEN = 'in/golden.v'
EQ_LAYOUT_CANDIDATE = 'in/net.v'
EQ_LAYOUT_KEYS = 'mode: strict' 'budget_wall_s: 180'

# JOB FOLDERS

# RTL against a synthesized netlist (folder, netlist; the ECO adds its RTL files and synthesis folder)
define eq_rtl_job
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top dpc $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(1)/in/findings.txt -o $(1)/in/golden.v $(or $(3),$(RTL_FILES)) > $(1)/ref.log 2>&1 \
	    || { tail -5 $(1)/ref.log; exit 1; }
	cp -r $(or $(4),$(RESULTS)/synth)/stages $(1)/in/stages
	python3 tools/drop_port.py scan_out $(2) $(1)/in/net.v
	$(call eq_job_file,$(1),$(EQ_RTL_GOLDEN),$(EQ_RTL_CANDIDATE),$(EQ_RTL_KEYS))
endef

# Synthesized against placed netlist (folder, synthesized, placed, keys if not those above)
define eq_layout_job
	rm -rf $(1) && mkdir -p $(1)/in
	python3 tools/drop_port.py scan_out $(2) $(1)/in/golden.v
	python3 tools/drop_port.py scan_out $(3) $(1)/in/net.v
	$(call eq_job_file,$(1),$(EQ_LAYOUT_GOLDEN),$(EQ_LAYOUT_CANDIDATE),$(or $(4),$(EQ_LAYOUT_KEYS)))
endef

define eq_job_file
	@{ sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(3)|" tools/eqcheck.yml.in; printf '%s\n' $(4); } > $(1)/job.yml
endef

# Run, verdict and exit code (folder)
define eq_run
	@start=$$(date +%s); status=0; cd $(1) && $(EQUIVALENCE) job.yml > run.log 2>&1 || status=$$?; \
	    echo $$status > $(1)/status; \
	    echo "$(notdir $(1)): exit $$status in $$(( $$(date +%s) - start )) s"; \
	    grep -h -o 'Verdict: .*' $(1)/eqcheck.log || tail -3 $(1)/run.log; \
	    test $$status = 0 || grep -h -o -m 3 'diagnosis: .*' $(1)/eqcheck.log || true
endef

# CHAIN

equivalence: $(RESULTS)/6_repair.odb
	rm -rf $(EQ_WORK)
	$(call eq_rtl_job,$(EQ_WORK)/rtl,$(NETLIST))
	$(call eq_run,$(EQ_WORK)/rtl)
	$(call eq_layout_job,$(EQ_WORK)/layout,$(NETLIST),$(RESULTS)/6_repair.v)
	$(call eq_run,$(EQ_WORK)/layout)
	@test "$$(cat $(EQ_WORK)/rtl/status)" = 0 && test "$$(cat $(EQ_WORK)/layout/status)" = 0
	@echo "equivalence proved: RTL = synthesized netlist = placed netlist"

# SELF-TEST

# Each link must find a difference (exit 1) in a bad copy. A gate changed deep in the logic can leave the RTL link
# with no answer (exit 2), which would show nothing here, so its copy has an output inverted behind its driver.
EQ_TEST = $(EQ_RESULTS)/eqcheck_selftest

equivalence-selftest: $(RESULTS)/6_repair.odb
	rm -rf $(EQ_TEST) && mkdir -p $(EQ_TEST)
	sed -e 's/\.Y(st0_rel_ready)/.Y(eq_fault)/' -e 's/^\( *\)output st0_rel_ready;/&\n\1wire eq_fault;/' \
	    -e '/^module dpc\b/,/^endmodule/s/^endmodule/  INVx1_ASAP7_75t_L eq_fault_inverter (.A(eq_fault), .Y(st0_rel_ready));\nendmodule/' \
	    $(NETLIST) > $(EQ_TEST)/synth_inverted_output.v
	sed '0,/ NAND2x1_ASAP7_75t_L /s// AND2x2_ASAP7_75t_L /' $(RESULTS)/6_repair.v > $(EQ_TEST)/placed_changed_gate.v
	@test $$(diff $(NETLIST) $(EQ_TEST)/synth_inverted_output.v | grep -c '^>') = 3 || { echo "output not inverted"; exit 1; }
	@test $$(diff $(RESULTS)/6_repair.v $(EQ_TEST)/placed_changed_gate.v | grep -c '^>') = 1 || { echo "gate not changed"; exit 1; }
	$(call eq_rtl_job,$(EQ_TEST)/rtl,$(EQ_TEST)/synth_inverted_output.v)
	$(call eq_run,$(EQ_TEST)/rtl)
	$(call eq_layout_job,$(EQ_TEST)/layout,$(NETLIST),$(EQ_TEST)/placed_changed_gate.v)
	$(call eq_run,$(EQ_TEST)/layout)
	@test "$$(cat $(EQ_TEST)/rtl/status)" = 1 || { echo "the RTL link did not refuse the inverted output"; exit 1; }
	@test "$$(cat $(EQ_TEST)/layout/status)" = 1 || { echo "the layout link did not refuse the changed gate"; exit 1; }
	@echo "equivalence self-test passed: both bad netlists were refused"

# ECO

# The patched RTL against its synthesized netlist, and that netlist against the final netlist of the ECO, which
# is the layout of release 1.0 with the changed cones carried in.
ECO_EQ_WORK = $(or $(realpath $(ECO_RESULTS)),$(error $(ECO_RESULTS) does not exist))/eqcheck

# The layout of 1.0 keeps seven registers of pair counter (9, 9) that the synthesis of the patched RTL drops as
# unread, so registers cannot pair one to one: the link runs in mode replace, as the RTL link does.
EQ_ECO_LAYOUT_KEYS = 'mode: replace' 'budget_wall_s: 420'
.PHONY: equivalence-eco

equivalence-eco:
	rm -rf $(ECO_EQ_WORK)
	$(call eq_rtl_job,$(ECO_EQ_WORK)/rtl,$(ECO_NETLIST),$(shell python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json),$(ECO_RESULTS)/synth)
	$(call eq_run,$(ECO_EQ_WORK)/rtl)
	$(call eq_layout_job,$(ECO_EQ_WORK)/layout,$(ECO_NETLIST),$(ECO_RESULTS)/final.v,$(EQ_ECO_LAYOUT_KEYS))
	$(call eq_run,$(ECO_EQ_WORK)/layout)
	@test "$$(cat $(ECO_EQ_WORK)/rtl/status)" = 0 && test "$$(cat $(ECO_EQ_WORK)/layout/status)" = 0
	@echo "equivalence proved: patched RTL = its synthesized netlist = final netlist of the ECO"

# The layout link of the ECO runs in mode replace, where a difference deep in the logic can end with no answer
# (exit 2), which fails the step but shows no difference. Its self-test must see a copy with an output inverted
# behind its driver refused as different (exit 1), and a copy with one gate of the patch changed not proved.
ECO_EQ_TEST = $(or $(realpath $(ECO_RESULTS)),$(error $(ECO_RESULTS) does not exist))/eqcheck_selftest
.PHONY: equivalence-eco-selftest

equivalence-eco-selftest:
	rm -rf $(ECO_EQ_TEST) && mkdir -p $(ECO_EQ_TEST)
	sed -e 's/\.Y(st0_rel_ready)/.Y(eq_fault)/' -e 's/^\( *\)output st0_rel_ready;/&\n\1wire eq_fault;/' \
	    -e '/^module dpc\b/,/^endmodule/s/^endmodule/  INVx1_ASAP7_75t_L eq_fault_inverter (.A(eq_fault), .Y(st0_rel_ready));\nendmodule/' \
	    $(ECO_RESULTS)/final.v > $(ECO_EQ_TEST)/final_inverted_output.v
	sed '0,/ AND2x2_ASAP7_75t_L eco_trigger_cell_/s// OR2x2_ASAP7_75t_L eco_trigger_cell_/' $(ECO_RESULTS)/final.v \
	    > $(ECO_EQ_TEST)/final_changed_gate.v
	@test $$(diff $(ECO_RESULTS)/final.v $(ECO_EQ_TEST)/final_inverted_output.v | grep -c '^>') = 3 || { echo "output not inverted"; exit 1; }
	@test $$(diff $(ECO_RESULTS)/final.v $(ECO_EQ_TEST)/final_changed_gate.v | grep -c '^>') = 1 || { echo "gate not changed"; exit 1; }
	$(call eq_layout_job,$(ECO_EQ_TEST)/inverted,$(ECO_NETLIST),$(ECO_EQ_TEST)/final_inverted_output.v,$(EQ_ECO_LAYOUT_KEYS))
	$(call eq_run,$(ECO_EQ_TEST)/inverted)
	$(call eq_layout_job,$(ECO_EQ_TEST)/changed,$(ECO_NETLIST),$(ECO_EQ_TEST)/final_changed_gate.v,$(EQ_ECO_LAYOUT_KEYS))
	$(call eq_run,$(ECO_EQ_TEST)/changed)
	@test "$$(cat $(ECO_EQ_TEST)/inverted/status)" = 1 || { echo "the ECO layout link did not refuse the inverted output"; exit 1; }
	@test "$$(cat $(ECO_EQ_TEST)/changed/status)" != 0 || { echo "the ECO layout link proved the changed gate"; exit 1; }
	@echo "ECO equivalence self-test passed: the inverted output was refused and the changed gate was not proved"

# RELEASE 1.2

# The RTL of release 1.1 against its synthesized netlist, and that netlist against a netlist of the layout of
# release 1.2, which is made from it and keeps every register and its name, so the layout link is strict.
REC_EQ_WORK = $(or $(realpath $(REC_RESULTS)),$(error $(REC_RESULTS) does not exist))/eqcheck
.PHONY: equivalence-recovery equivalence-recovery-placed

# Chain (folder name, layout netlist, what was proved)
define rec_equivalence
	rm -rf $(REC_EQ_WORK)/$(1)
	$(call eq_rtl_job,$(REC_EQ_WORK)/$(1)/rtl,$(ECO_NETLIST),$(shell python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json),$(ECO_RESULTS)/synth)
	$(call eq_run,$(REC_EQ_WORK)/$(1)/rtl)
	$(call eq_layout_job,$(REC_EQ_WORK)/$(1)/layout,$(ECO_NETLIST),$(2))
	$(call eq_run,$(REC_EQ_WORK)/$(1)/layout)
	@test "$$(cat $(REC_EQ_WORK)/$(1)/rtl/status)" = 0 && test "$$(cat $(REC_EQ_WORK)/$(1)/layout/status)" = 0
	@echo "equivalence proved: $(3)"
endef

# Their layouts are prerequisites in recovery.mk, which make reads after this file.
equivalence-recovery-placed:
	$(call rec_equivalence,placed,$(REC_RESULTS)/6_ties.v,RTL of 1.2 = its synthesized netlist = placed netlist of 1.2)

equivalence-recovery:
	$(call rec_equivalence,final,$(REC_RESULTS)/final.v,RTL of 1.2 = its synthesized netlist = final netlist of 1.2)

# RELEASE 1.3

# The RTL of release 1.1 against its synthesis at the period of release 1.3, and that netlist against a netlist of
# the layout of 1.3, which keeps every register and its name, so the layout link is strict.
GRADE_EQ_WORK = $(or $(realpath $(GRADE_RESULTS)),$(error $(GRADE_RESULTS) does not exist))/eqcheck

.PHONY: equivalence-grade equivalence-grade-placed

# Chain (folder name, layout netlist, what was proved)
define grade_equivalence
	rm -rf $(GRADE_EQ_WORK)/$(1)
	$(call eq_rtl_job,$(GRADE_EQ_WORK)/$(1)/rtl,$(GRADE_NETLIST),$(shell python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json),$(GRADE_RESULTS)/synth)
	$(call eq_run,$(GRADE_EQ_WORK)/$(1)/rtl)
	$(call eq_layout_job,$(GRADE_EQ_WORK)/$(1)/layout,$(GRADE_NETLIST),$(2))
	$(call eq_run,$(GRADE_EQ_WORK)/$(1)/layout)
	@test "$$(cat $(GRADE_EQ_WORK)/$(1)/rtl/status)" = 0 && test "$$(cat $(GRADE_EQ_WORK)/$(1)/layout/status)" = 0
	@echo "equivalence proved: $(3)"
endef

# Their layouts are prerequisites in grade.mk, which make reads after this file.
equivalence-grade-placed:
	$(call grade_equivalence,placed,$(GRADE_RESULTS)/6_ties.v,RTL of 1.3 = its synthesized netlist = placed netlist of 1.3)

equivalence-grade:
	$(call grade_equivalence,final,$(GRADE_RESULTS)/final.v,RTL of 1.3 = its synthesized netlist = final netlist of 1.3)

# RELEASE 1.4

# The netlist of 1.3 against the final netlist of 1.4, which adds spare cells with tied inputs and open outputs.
# Its spare flops join the scan chains, which the links leave out with scan_en held at 0.
BASE_EQ_WORK = $(or $(realpath $(BASE_RESULTS)),$(error $(BASE_RESULTS) does not exist))/eqcheck
.PHONY: equivalence-base equivalence-base-placed

# The spare flops have no partner in the synthesized netlist, and a strict link refuses them. eqcheck's 'unread:
# spare' needs registers with resets, which this design does not have, so the layout link reads a copy without
# the free spares (scripts/drop_spares.py). Their outputs are open or feed only scan inputs, which the links hold
# still with scan_en at 0; the scan flush runs through the spare flops.
# Chain (folder name, layout netlist, what was proved)
define base_equivalence
	rm -rf $(BASE_EQ_WORK)/$(1) && mkdir -p $(BASE_EQ_WORK)/$(1)
	$(call eq_rtl_job,$(BASE_EQ_WORK)/$(1)/rtl,$(GRADE_NETLIST),$(shell python3 scripts/eco_design.py --files $(ECO_SOURCE)/design.json),$(GRADE_RESULTS)/synth)
	$(call eq_run,$(BASE_EQ_WORK)/$(1)/rtl)
	python3 scripts/drop_spares.py $(2) $(BASE_EQ_WORK)/$(1)/no_spares.v
	$(call eq_layout_job,$(BASE_EQ_WORK)/$(1)/layout,$(GRADE_NETLIST),$(BASE_EQ_WORK)/$(1)/no_spares.v)
	$(call eq_run,$(BASE_EQ_WORK)/$(1)/layout)
	@test "$$(cat $(BASE_EQ_WORK)/$(1)/rtl/status)" = 0 && test "$$(cat $(BASE_EQ_WORK)/$(1)/layout/status)" = 0
	@echo "equivalence proved: $(3)"
endef

# Their layouts are prerequisites in base.mk.
equivalence-base-placed:
	$(call base_equivalence,placed,$(BASE_RESULTS)/6_spares.v,RTL of 1.4 = its synthesized netlist = placed netlist of 1.4)

equivalence-base:
	$(call base_equivalence,final,$(BASE_RESULTS)/final.v,RTL of 1.4 = its synthesized netlist = final netlist of 1.4)

# RELEASE 1.4.1

# The patched RTL against its own synthesis, and that netlist against the final netlist of the metal-only change,
# which is the layout of 1.4 with spares rewired. As in the ECO of 1.1, the synthesis of the patched RTL drops
# seven registers of a pair counter (5, 5) that the layout keeps, so the layout link runs in mode replace.
METAL_EQ_WORK = $(or $(realpath $(METAL_RESULTS)),$(error $(METAL_RESULTS) does not exist))/eqcheck
.PHONY: equivalence-metal

equivalence-metal:
	rm -rf $(METAL_EQ_WORK) && mkdir -p $(METAL_EQ_WORK)
	$(call eq_rtl_job,$(METAL_EQ_WORK)/rtl,$(METAL_NETLIST),$(shell python3 scripts/eco_design.py --files $(METAL_SOURCE)/design.json),$(dir $(METAL_NETLIST)))
	$(call eq_run,$(METAL_EQ_WORK)/rtl)
	python3 scripts/drop_spares.py $(METAL_RESULTS)/final.v $(METAL_EQ_WORK)/final_no_spares.v
	$(call eq_layout_job,$(METAL_EQ_WORK)/layout,$(METAL_NETLIST),$(METAL_EQ_WORK)/final_no_spares.v,$(EQ_ECO_LAYOUT_KEYS))
	$(call eq_run,$(METAL_EQ_WORK)/layout)
	@test "$$(cat $(METAL_EQ_WORK)/rtl/status)" = 0 && test "$$(cat $(METAL_EQ_WORK)/layout/status)" = 0
	@echo "equivalence proved: patched RTL of 1.4.1 = its synthesized netlist = final netlist of 1.4.1"

# RELEASE 2.0

# The RTL of 2.0 against its synthesis, and that netlist against the placed or final netlist of 2.0 without its
# free spares, as for 1.4.
DPC64_EQ_WORK = $(or $(realpath $(DPC64_RESULTS)),$(error $(DPC64_RESULTS) does not exist))/eqcheck
.PHONY: equivalence-dpc64 equivalence-dpc64-placed

define dpc64_equivalence
	rm -rf $(DPC64_EQ_WORK)/$(1) && mkdir -p $(DPC64_EQ_WORK)/$(1)
	$(call eq_rtl_job,$(DPC64_EQ_WORK)/$(1)/rtl,$(DPC64_NETLIST),$(shell python3 scripts/eco_design.py --files $(DPC64_SOURCE)/design.json),$(dir $(DPC64_NETLIST)))
	$(call eq_run,$(DPC64_EQ_WORK)/$(1)/rtl)
	python3 scripts/drop_spares.py $(2) $(DPC64_EQ_WORK)/$(1)/no_spares.v
	$(call eq_layout_job,$(DPC64_EQ_WORK)/$(1)/layout,$(DPC64_NETLIST),$(DPC64_EQ_WORK)/$(1)/no_spares.v)
	$(call eq_run,$(DPC64_EQ_WORK)/$(1)/layout)
	@test "$$(cat $(DPC64_EQ_WORK)/$(1)/rtl/status)" = 0 && test "$$(cat $(DPC64_EQ_WORK)/$(1)/layout/status)" = 0
	@echo "equivalence proved: $(3)"
endef

# Their layouts are prerequisites in dpc64/dpc64.mk.
equivalence-dpc64-placed:
	$(call dpc64_equivalence,placed,$(DPC64_RESULTS)/6_spares.v,RTL of 2.0 = its synthesized netlist = placed netlist of 2.0)

equivalence-dpc64:
	$(call dpc64_equivalence,final,$(DPC64_RESULTS)/final.v,RTL of 2.0 = its synthesized netlist = final netlist of 2.0)
