# drop hot spots and the grid ECO

HOTSPOTS_BAD_DIR := $(CHECKS_DIR)/hotspots_bad
CLEARANCE_BAD_DIR := $(CHECKS_DIR)/grid_clearance_bad

.PHONY: hotspots-bad grid-clearance-bad

# the stage's signature leaves out its clearance check, so the check's file
# is a prerequisite of its own
$(GRID_ECO): flow/grid_clearance.tcl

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
