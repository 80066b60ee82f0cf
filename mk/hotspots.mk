# drop hot spots and the grid ECO

HOTSPOT_SLACK_BEFORE := build/signoff/slack_before
HOTSPOT_MAPS := $(FLOW_DIR)/reports/ir
HOTSPOT_LOG := $(FLOW_DIR)/reports/hotspot_log.rst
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

# The log and its maps describe the layout and the sign-off run of this build
# only, and go into its reports, from where make handoff takes them.
hotspot-log: flow/hotspot_log.py flow/ir_map.py
	$(PYTHON) flow/hotspot_log.py --hotspots $(HOTSPOTS) --edits $(FLOW_DIR)/reports/grid_eco.csv \
	  --before $(IR_BEFORE_SIGNOFF)/ir --after $(SIGNOFF_DIR)/ir --def $(FINISH) --lef $(CHECK_LEFS) \
	  --before-database $(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb --after-database $(SIGNOFF_ODB) --gds $(GDS) \
	  --timing-before $(HOTSPOT_SLACK_BEFORE)/timing --timing-after $(SIGNOFF_DIR)/timing \
	  --stage-log $(FLOW_DIR)/12_grid_eco.log $(RUN_NAMES) --maps $(HOTSPOT_MAPS) --out $(HOTSPOT_LOG)
