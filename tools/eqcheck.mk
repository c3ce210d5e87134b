# Equivalence of the last placed netlist with the RTL, with scan held off. Included by the Makefile.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder of the
# build with its inputs one folder below.

EQ_WORK = $(realpath $(RESULTS))/eqcheck
EQ_IN = $(EQ_WORK)/in
EQ_LIBS = $(LIB_SS) $(MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)

equivalence: $(RESULTS)/6_repair.odb
	rm -rf $(EQ_WORK)
	mkdir -p $(EQ_IN)
	gatesyn ref --top dpc $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -I ,$(RTL_INCLUDES)) --remove-port scan_out \
	    --findings $(EQ_IN)/findings.txt -o $(EQ_IN)/ref.v $(RTL_FILES) > $(EQ_WORK)/ref.log 2>&1
	cp -r $(RESULTS)/synth/stages $(EQ_IN)/stages
	python3 tools/drop_port.py scan_out $(RESULTS)/6_repair.v $(EQ_IN)/net.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.yml.in > $(EQ_WORK)/job.yml
	cd $(EQ_WORK) && $(EQUIVALENCE) job.yml
