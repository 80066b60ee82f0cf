# Tool layer of the flow. The Makefile reaches every tool through these
# variables and macros, so a change of tools is made here alone.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis, run from the project root
define run_synthesis
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) DESIGN_TOP=$(DESIGN_TOP) \
	RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run_record.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# one stage script of the layout flow: $(1) script, $(2) log
define run_layout
	FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) \
	$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -40 $(2); exit 1; }
endef

# equivalence of the stitched netlist with the RTL; the checker refuses
# symbolic links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down
define run_equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --all-boxes --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) \
	  --threads $(THREADS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(1) $(EQUIV_DIR)/in/net.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))|" -e 's|@TOP@|$(DESIGN_TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@HINTS@|$$(realpath $(SYNTH_DIR))/stages|" tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	  || { tail -30 equiv.log; exit 1; }
endef
