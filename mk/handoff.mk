# The hand-off takes the final layout and the whole sign-off run as they are.
# Its rules name no layout file as a prerequisite, because make would then
# rebuild the layout.

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ODB := $(FINAL_DIR)/$(DESIGN_TOP)_signoff.odb
HANDOFF_NETLISTS := $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP)_power.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)
HANDOFF_IR_MAPS := doc/ir_VDD.png doc/ir_VSS.png
HANDOFF_REPORT := $(SIGNOFF_DIR)/report.json
HOTSPOT_LOG ?= runs/hotspot_log.rst
HANDOFF_OTHER_SIGNOFF ?=
HANDOFF_INPUTS := $(GDS) $(HANDOFF_ODB) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_IR_MAPS) $(HANDOFF_REPORT) \
  $(foreach mode,$(ALL_MODES),constraints/$(mode).sdc)

HANDOFF_COMMIT = $$(cat $(HANDOFF_DIR)/logs/commit.txt)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_VIEWS = HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_ODB=$(HANDOFF_ODB) \
  openroad -no_init -no_splash -threads 1 -exit flow/handoff_views.tcl

.PHONY: handoff handoff-inputs handoff-folder handoff-copies handoff-sdc handoff-lef \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner)) handoff-manifest handoff-manifest-bad

handoff: handoff-manifest

# every input is there before anything is written
handoff-inputs:
	@test -f $(HOTSPOT_LOG) || { echo "hand-off: FAIL: no hot-spot log $(HOTSPOT_LOG); the drop record of the final layout must be written first"; exit 1; }
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
	  test -s $$input || { echo "hand-off: FAIL: missing input $$input"; missing=1; }; \
	done; \
	exit $$missing

# the folder is emptied first, so that nothing of an earlier hand-off stays
handoff-folder: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,gds netlist spef sdc lef lib ir signoff)
	git describe --always --dirty > $(HANDOFF_LOGS)/commit.txt

handoff-copies: handoff-folder
	cp $(GDS) $(HANDOFF_DIR)/gds/
	cp $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/netlist/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_IR_MAPS) $(HANDOFF_DIR)/ir/
	cp $(HOTSPOT_LOG) $(HANDOFF_DIR)/hotspot_log.rst
	cp $(HANDOFF_REPORT) $(HANDOFF_DIR)/signoff/

# Each mode's constraints go out as one file, with the files that the mode
# sources written in place of their source lines.
handoff-sdc: handoff-folder
	for mode in $(ALL_MODES); do \
	  { echo "# $(DESIGN_TOP) constraints of mode $$mode, commit $(HANDOFF_COMMIT)"; \
	    awk '/^source / { file = $$2; count = 0; print "# " $$0; \
	           while ((status = (getline line < file)) > 0) { print line; count++ } \
	           if (status < 0 || count == 0) { print "cannot read " file > "/dev/stderr"; exit 1 } \
	           close(file); next } { print }' constraints/$$mode.sdc; \
	  } > $(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_$$mode.sdc || exit 1; \
	done

handoff-lef: handoff-folder
	HANDOFF_VIEW=lef HANDOFF_OUT=$(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef $(HANDOFF_VIEWS) > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }

# One session per corner: with several corners loaded, the fast view takes
# the slow corner's delays. A driving cell of the slow library in the
# constraints would also be counted into every arc, so those lines are taken
# out of the copy that the timing views read.
$(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner)): handoff-lib-%: handoff-sdc
	grep -v '^[[:space:]]*set_driving_cell' $(HANDOFF_DIR)/sdc/$(DESIGN_TOP)_func.sdc > $(HANDOFF_LOGS)/timing_model_$*.sdc
	HANDOFF_VIEW=liberty HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_LOGS)/timing_model_$*.sdc \
	  HANDOFF_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef HANDOFF_OUT=$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$*.lib \
	  $(HANDOFF_VIEWS) > $(HANDOFF_LOGS)/lib_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/lib_$*.log; exit 1; }

HANDOFF_SOURCES = gds/$(notdir $(GDS))=$(GDS) \
  $(foreach netlist,$(HANDOFF_NETLISTS),netlist/$(notdir $(netlist))=$(netlist)) \
  $(foreach corner,$(HANDOFF_CORNERS),spef/$(DESIGN_TOP)_$(corner).spef=$(SIGNOFF_DIR)/parasitics/$(corner).spef) \
  $(foreach map,$(HANDOFF_IR_MAPS),ir/$(notdir $(map))=$(map)) \
  hotspot_log.rst=$(HOTSPOT_LOG) signoff/report.json=$(HANDOFF_REPORT) lef/$(DESIGN_TOP).lef=$(HANDOFF_ODB) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(DESIGN_TOP)_$(corner).lib=$(HANDOFF_ODB)) \
  $(foreach mode,$(ALL_MODES),sdc/$(DESIGN_TOP)_$(mode).sdc=constraints/$(mode).sdc)

# The GDS and the database of the hand-off must be the ones that the
# sign-off run read; HANDOFF_OTHER_SIGNOFF=1 hands off a mismatch, recorded
# in the manifest.
handoff-manifest: handoff-copies handoff-sdc handoff-lef $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner))
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --commit $(HANDOFF_COMMIT) \
	  --layout $(FLOW_DIR) --report $(HANDOFF_REPORT) --signed $(GDS) $(HANDOFF_ODB) \
	  --source $(HANDOFF_SOURCES) $(if $(filter 1,$(HANDOFF_OTHER_SIGNOFF)),--allow-other-signoff)

handoff-manifest-bad:
	@mkdir -p $(CHECKS_DIR)/handoff_bad
	@if $(PYTHON) flow/handoff_manifest.py --dir $(CHECKS_DIR)/handoff_bad --top $(DESIGN_TOP) --commit test \
	    --layout tests/cases/handoff_bad --report tests/cases/handoff_bad/report.json \
	    --signed tests/cases/handoff_bad/ascolite.gds > $(CHECKS_DIR)/handoff_bad/check.log 2>&1; then \
	  echo "hand-off passed a sign-off report of another GDS"; exit 1; \
	fi
	@grep "^hand-off: FAIL: the sign-off report is not of this layout (ascolite.gds)" $(CHECKS_DIR)/handoff_bad/check.log
	@echo "hand-off caught the sign-off report of another GDS"

# pad and bonding table of the integration notes, from the final DEF; the
# layout run that made the DEF is named on the command line

.PHONY: pad-table pad-table-bad

PAD_TABLE := doc/pad_table.rst
PAD_TABLE_LEFS := $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef
PAD_TABLE_CHECK = $(PYTHON) flow/pad_table.py --lef $(PAD_TABLE_LEFS) --settings flow/settings.tcl

pad-table:
	@test -n "$(LAYOUT_RUN)" || { echo "pad table: FAIL: name the layout run of $(FINAL_DIR), as in make pad-table LAYOUT_RUN=NAME"; exit 1; }
	$(PAD_TABLE_CHECK) --def $(FINAL_DIR)/$(DESIGN_TOP).def --run $(LAYOUT_RUN) --output $(PAD_TABLE)

pad-table-bad:
	@mkdir -p $(CHECKS_DIR)/pad_table_bad
	@if $(PAD_TABLE_CHECK) --def tests/cases/pad_table_bad/bad.def --run bad \
	    --output $(CHECKS_DIR)/pad_table_bad/pad_table.rst > $(CHECKS_DIR)/pad_table_bad/check.log 2>&1; then \
	  echo "pad table passed a ring with a pad missing"; exit 1; \
	fi
	@grep "^pad table: FAIL: tests/cases/pad_table_bad/bad.def holds 95 pads, not 96$$" $(CHECKS_DIR)/pad_table_bad/check.log
	@echo "pad table caught the missing pad"

checks-bad: pad-table-bad handoff-manifest-bad
