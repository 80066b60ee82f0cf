# drop hot spots and the grid ECO

HOTSPOT_IR_BEFORE ?= $(IR_BEFORE_SIGNOFF)/ir
HOTSPOT_IR_AFTER ?= $(SIGNOFF_DIR)/ir
HOTSPOT_SLACK_BEFORE := build/signoff/slack_before
HOTSPOT_TIMING_BEFORE ?= $(HOTSPOT_SLACK_BEFORE)/timing
HOTSPOT_TIMING_AFTER ?= $(SIGNOFF_DIR)/timing
HOTSPOT_MAPS ?= doc
HOTSPOT_LOG ?= runs/hotspot_log.rst
HOTSPOT_LAYOUT ?= $(FLOW_DIR)
HOTSPOTS_BAD_DIR := $(CHECKS_DIR)/hotspots_bad
CLEARANCE_BAD_DIR := $(CHECKS_DIR)/grid_clearance_bad

.PHONY: hotspots-bad grid-clearance-bad hotspot-slack-before hotspot-log

hotspots-bad: flow/hotspots.py
	@mkdir -p $(HOTSPOTS_BAD_DIR)
	@if $(PYTHON) flow/hotspots.py tests/cases/hotspots_bad tests/cases/hotspots_bad/bad.def \
	    $(HOTSPOTS_BAD_DIR)/hotspots.csv > $(HOTSPOTS_BAD_DIR)/check.log 2>&1; then \
	  echo "hot spot script passed a voltage file with no nodes"; exit 1; \
	fi
	@grep "^hotspots: FAIL: tests/cases/hotspots_bad/VDD.voltage.csv holds no nodes$$" $(HOTSPOTS_BAD_DIR)/check.log
	@echo "hot spot script caught the voltage file with no nodes"

grid-clearance-bad: flow/grid_clearance.tcl
	@mkdir -p $(CLEARANCE_BAD_DIR)
	@if tclsh tests/cases/grid_clearance_bad/run.tcl > $(CLEARANCE_BAD_DIR)/check.log 2>&1; then \
	  echo "grid clearance check passed a strap 3 um from another net"; exit 1; \
	fi
	@grep "^grid clearance: TopMetal2 shape of VDD .* lies 3.00 um from a shape of VSS$$" $(CLEARANCE_BAD_DIR)/check.log
	@grep "^grid clearance: TopMetal2 via of VDD .* leaves its crossing$$" $(CLEARANCE_BAD_DIR)/check.log
	@grep -q "^grid clearance: FAIL 2 faults$$" $(CLEARANCE_BAD_DIR)/check.log
	@echo "grid clearance check caught the close strap and the stray via"

checks-bad: hotspots-bad grid-clearance-bad

# setup and hold of the finished layout before the grid ECO, for the log
hotspot-slack-before: $(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb
	signoff run signoff/$(DESIGN_TOP).toml --only slack -D flow=$(IR_BEFORE_DIR) --out $(HOTSPOT_SLACK_BEFORE) \
	  > $(IR_BEFORE_DIR)/signoff_slack.log 2>&1 || { tail -30 $(IR_BEFORE_DIR)/signoff_slack.log; exit 1; }

# Draws the maps into doc/ by default, so it is run on the final sign-off run;
# a trial sets HOTSPOT_MAPS to a folder of its own.
hotspot-log: flow/hotspot_log.py flow/ir_map.py
	$(PYTHON) flow/hotspot_log.py --hotspots $(HOTSPOTS) --edits $(FLOW_DIR)/reports/grid_eco.csv \
	  --before $(HOTSPOT_IR_BEFORE) --after $(HOTSPOT_IR_AFTER) --def $(FINISH) --lef $(CHECK_LEFS) \
	  --before-database $(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb --after-database $(SIGNOFF_ODB) \
	  --timing-before $(HOTSPOT_TIMING_BEFORE) --timing-after $(HOTSPOT_TIMING_AFTER) \
	  --stage-log $(FLOW_DIR)/12_grid_eco.log --layout $(HOTSPOT_LAYOUT) --maps $(HOTSPOT_MAPS) --out $(HOTSPOT_LOG)
