# The hand-off takes the final layout and the whole sign-off run as they are.
# Its rules name no layout file as a prerequisite, because make would then
# rebuild the layout.

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ODB := $(FINAL_DIR)/$(DESIGN_TOP)_signoff.odb
HANDOFF_NETLISTS := $(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/$(DESIGN_TOP)_power.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)
HANDOFF_REPORT := $(SIGNOFF_DIR)/report.json
HANDOFF_OTHER_SIGNOFF ?=
HANDOFF_INPUTS := $(GDS) $(HANDOFF_ODB) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_REPORT) \
  $(foreach mode,$(ALL_MODES),constraints/$(mode).sdc)

# The drop maps and the hot-spot log are drawn by the hand-off itself, from
# the sign-off run whose report it hands off and the drop run before the grid ECO.
HANDOFF_DROP_INPUTS := $(foreach rail,VDD VSS,$(SIGNOFF_DIR)/ir/$(rail).voltage.csv $(IR_BEFORE_SIGNOFF)/ir/$(rail).voltage.csv) \
  $(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb $(HOTSPOTS) $(FLOW_DIR)/reports/grid_eco.csv $(FINISH) \
  $(FINAL_DIR)/$(DESIGN_TOP).def
HANDOFF_MAPS := ir_VDD.png ir_VSS.png $(foreach rail,VDD VSS,ir_$(rail)_before.png ir_$(rail)_after.png)

# runs and commit that the generated records name
LAYOUT_RUN ?=
SIGNOFF_RUN ?=
BUILD_COMMIT = $$(git describe --always --dirty)
RUN_NAMES = --layout-run "$(LAYOUT_RUN)" --signoff-run "$(SIGNOFF_RUN)" --commit $(BUILD_COMMIT)

HANDOFF_COMMIT = $$(cat $(HANDOFF_DIR)/logs/commit.txt)
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_VIEWS = HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_ODB=$(HANDOFF_ODB) \
  openroad -no_init -no_splash -threads 1 -exit flow/handoff_views.tcl

.PHONY: handoff handoff-inputs handoff-folder handoff-drop handoff-copies handoff-sdc handoff-lef \
  $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner)) handoff-manifest handoff-manifest-bad \
  handoff-stale-log-bad handoff-docs

handoff: handoff-manifest

# every input is there before anything is written
handoff-inputs:
	@test -n "$(LAYOUT_RUN)" -a -n "$(SIGNOFF_RUN)" || { echo "hand-off: FAIL: name the layout run and the sign-off run," \
	  "as in make handoff LAYOUT_RUN=routing_7 SIGNOFF_RUN=release_2"; exit 1; }
	@missing=0; \
	for input in $(HANDOFF_INPUTS) $(HANDOFF_DROP_INPUTS); do \
	  test -s $$input || { echo "hand-off: FAIL: missing input $$input"; missing=1; }; \
	done; \
	exit $$missing

# the folder is emptied first, so that nothing of an earlier hand-off stays
handoff-folder: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,gds netlist spef sdc lef lib ir signoff)
	git describe --always --dirty > $(HANDOFF_LOGS)/commit.txt

# Drawn in a sub-make, so that nothing is drawn before the inputs are checked.
handoff-drop: handoff-inputs
	$(MAKE) --no-print-directory ir-maps hotspot-log

handoff-copies: handoff-folder handoff-drop
	cp $(GDS) $(HANDOFF_DIR)/gds/
	cp $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/netlist/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$(DESIGN_TOP)_$$corner.spef || exit 1; \
	done
	cp $(addprefix $(HOTSPOT_MAPS)/,$(HANDOFF_MAPS)) $(HANDOFF_DIR)/ir/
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
  $(foreach map,$(HANDOFF_MAPS),ir/$(map)=$(HOTSPOT_MAPS)/$(map)) \
  hotspot_log.rst=$(HOTSPOT_LOG) signoff/report.json=$(HANDOFF_REPORT) lef/$(DESIGN_TOP).lef=$(HANDOFF_ODB) \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(DESIGN_TOP)_$(corner).lib=$(HANDOFF_ODB)) \
  $(foreach mode,$(ALL_MODES),sdc/$(DESIGN_TOP)_$(mode).sdc=constraints/$(mode).sdc)

# The GDS and the database of the hand-off must be the ones that the
# sign-off run read; HANDOFF_OTHER_SIGNOFF=1 hands off a mismatch, recorded
# in the manifest. The hot-spot log must name both and the sign-off report
# with their checksums.
handoff-manifest: handoff-copies handoff-sdc handoff-lef $(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(corner))
	$(PYTHON) flow/handoff_manifest.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --commit $(HANDOFF_COMMIT) \
	  --layout $(FLOW_DIR) --layout-run "$(LAYOUT_RUN)" --report $(HANDOFF_REPORT) --signoff-run "$(SIGNOFF_RUN)" \
	  --signed $(GDS) $(HANDOFF_ODB) --hotspot-log $(HANDOFF_DIR)/hotspot_log.rst \
	  --source $(HANDOFF_SOURCES) $(if $(filter 1,$(HANDOFF_OTHER_SIGNOFF)),--allow-other-signoff)

handoff-manifest-bad:
	@mkdir -p $(CHECKS_DIR)/handoff_bad
	@if $(PYTHON) flow/handoff_manifest.py --dir $(CHECKS_DIR)/handoff_bad --top $(DESIGN_TOP) --commit test \
	    --layout tests/cases/handoff_bad --layout-run bad --report tests/cases/handoff_bad/report.json --signoff-run bad \
	    --signed tests/cases/handoff_bad/ascolite.gds --hotspot-log tests/cases/handoff_bad/hotspot_log.rst \
	    > $(CHECKS_DIR)/handoff_bad/check.log 2>&1; then \
	  echo "hand-off passed a sign-off report of another GDS"; exit 1; \
	fi
	@grep "^hand-off: FAIL: the sign-off report is not of this layout (ascolite.gds)" $(CHECKS_DIR)/handoff_bad/check.log
	@echo "hand-off caught the sign-off report of another GDS"

handoff-stale-log-bad:
	@mkdir -p $(CHECKS_DIR)/handoff_stale_log
	@if $(PYTHON) flow/handoff_manifest.py --dir $(CHECKS_DIR)/handoff_stale_log --top $(DESIGN_TOP) --commit test \
	    --layout tests/cases/handoff_stale_log --layout-run bad --report tests/cases/handoff_stale_log/report.json \
	    --signoff-run bad --signed tests/cases/handoff_stale_log/ascolite.gds tests/cases/handoff_stale_log/ascolite_signoff.odb \
	    --hotspot-log tests/cases/handoff_stale_log/hotspot_log.rst > $(CHECKS_DIR)/handoff_stale_log/check.log 2>&1; then \
	  echo "hand-off passed a hot-spot log of another database"; exit 1; \
	fi
	@grep "^hand-off: FAIL: the hot-spot log was written for another database (ascolite_signoff.odb);" \
	  $(CHECKS_DIR)/handoff_stale_log/check.log
	@echo "hand-off caught the hot-spot log of another database"

# Copies of the hand-off's drop maps and hot-spot log for committing, into
# doc/ and runs/. They are taken only from a hand-off whose manifest still
# holds their checksums, and the log's figures are pointed at doc/.
handoff-docs:
	@test -s $(HANDOFF_DIR)/MANIFEST.txt || { echo "hand-off docs: FAIL: no $(HANDOFF_DIR)/MANIFEST.txt; run make handoff first"; exit 1; }
	cd $(HANDOFF_DIR) && awk '$$2 == "hotspot_log.rst" || $$2 ~ /^ir\// { print $$1 "  " $$2 }' MANIFEST.txt > logs/docs.sha256
	@test "$$(wc -l < $(HANDOFF_DIR)/logs/docs.sha256)" -eq $(words hotspot_log.rst $(HANDOFF_MAPS)) \
	  || { echo "hand-off docs: FAIL: the manifest does not list the log and the $(words $(HANDOFF_MAPS)) maps"; exit 1; }
	cd $(HANDOFF_DIR) && sha256sum --quiet -c logs/docs.sha256
	cp $(addprefix $(HANDOFF_DIR)/ir/,$(HANDOFF_MAPS)) doc/
	sed 's|^\.\. figure:: ir/|.. figure:: ../doc/|' $(HANDOFF_DIR)/hotspot_log.rst > runs/hotspot_log.rst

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

checks-bad: pad-table-bad handoff-manifest-bad handoff-stale-log-bad
