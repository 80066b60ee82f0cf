# Endpoints below the hold margin at the fast corner in every mode, grouped by
# kind. With HOLD_AFTER_DB set, the same endpoints are timed again on that
# database and the cells added on each path are counted.
HOLD_DB ?= $(FLOW_DIR)/9_detail_route.odb
HOLD_AFTER_DB ?=
HOLD_PARASITICS ?= extracted
export HOLD_PARASITICS HOLD_CORNERS
HOLD_DIR ?= $(FLOW_DIR)/hold_endpoints
HOLD_REPORT ?= $(HOLD_DIR)/hold_endpoints.txt

.PHONY: hold-endpoints hold-endpoints-bad
hold-endpoints:
	@mkdir -p $(HOLD_DIR)
	HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(HOLD_DIR)/before.txt \
	  $(call run_layout,flow/hold_endpoints.tcl,$(HOLD_DIR)/before.log)
	@if [ -n "$(HOLD_AFTER_DB)" ]; then \
	  HOLD_DB=$(HOLD_AFTER_DB) HOLD_BEFORE=$(HOLD_DIR)/before.txt HOLD_REPORT=$(HOLD_REPORT) \
	    $(call run_layout,flow/hold_endpoints.tcl,$(HOLD_DIR)/after.log); \
	else \
	  cp $(HOLD_DIR)/before.txt $(HOLD_REPORT); \
	fi
	@grep "^# kind\|^kind" $(HOLD_REPORT)

# an endpoint that the later database does not have must stop the report
hold-endpoints-bad: hold-endpoints
	@grep -q "^endpoint " $(HOLD_DIR)/before.txt || { echo "no endpoint in $(HOLD_DIR)/before.txt to break"; exit 1; }
	sed '0,/^endpoint /s|^\(endpoint\( [^ ]*\)\{13\}\) [^ ]*|\1 no_such_cell/D|' $(HOLD_DIR)/before.txt > $(HOLD_DIR)/bad_before.txt
	@! cmp -s $(HOLD_DIR)/before.txt $(HOLD_DIR)/bad_before.txt || { echo "no endpoint was renamed"; exit 1; }
	@if ( HOLD_DB=$(HOLD_DB) HOLD_BEFORE=$(HOLD_DIR)/bad_before.txt HOLD_REPORT=$(HOLD_DIR)/bad.txt \
	    $(call run_layout,flow/hold_endpoints.tcl,$(HOLD_DIR)/bad.log) ) > /dev/null 2>&1; then \
	  echo "hold endpoint report passed a missing endpoint"; exit 1; \
	fi
	@grep "FLOW ERROR: endpoint no_such_cell/D" $(HOLD_DIR)/bad.log
	@echo "hold endpoint report caught the missing endpoint"

# hold cells that each stage added, with their area and power in the virus run
HOLD_CELLS_REPORT ?= $(FLOW_DIR)/reports/hold_cells.txt
HOLD_CELLS = $(PYTHON) flow/hold_cells.py --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef

.PHONY: hold-cells hold-cells-bad
hold-cells:
	$(HOLD_CELLS) --flow $(FLOW_DIR) --power $(SIGNOFF_DIR)/power/instances.tsv --output $(HOLD_CELLS_REPORT)

hold-cells-bad:
	@mkdir -p $(CHECKS_DIR)/hold_cells_bad
	@if $(HOLD_CELLS) --flow tests/cases/hold_cells_bad --power tests/cases/hold_cells_bad/instances.tsv \
	    --output $(CHECKS_DIR)/hold_cells_bad/report.txt > $(CHECKS_DIR)/hold_cells_bad/check.log 2>&1; then \
	  echo "hold cell report passed a cell missing from the power report"; exit 1; \
	fi
	@grep "^hold cells: FAIL hold2 is not in the power report tests/cases/hold_cells_bad/instances.tsv$$" $(CHECKS_DIR)/hold_cells_bad/check.log
	@echo "hold cell report caught the cell missing from the power report"

checks-bad: hold-cells-bad
