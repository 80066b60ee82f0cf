# hold cells of a layout run charged to the clock groups of their paths, the
# skew and derate terms of those paths, and the gates' insertion delays;
# HOLD_CAUSE_BASELINE names the folder of an earlier run's stage reports
HOLD_CAUSE_DIR := $(FLOW_DIR)/hold_cause
HOLD_CAUSE_RUN ?= this run
HOLD_CAUSE_BASELINE ?=
HOLD_CAUSE_BASELINE_RUN ?= baseline
hold_cause_stage = $(2) HOLD_CAUSE_OUT=$(HOLD_CAUSE_DIR)/$(1).txt \
  $(call run_layout,flow/hold_cause.tcl,$(HOLD_CAUSE_DIR)/$(1).log)
hold_cause_stages = --$(2) clock_tree=$(1)/clock_tree.txt=0.135 --$(2) global_route=$(1)/global_route.txt=0.15 \
  --$(2) detail_route=$(1)/detail_route_cells.txt=0.15 --$(2) eco=$(1)/eco.txt=0.15

.PHONY: hold-cause
hold-cause:
	@mkdir -p $(HOLD_CAUSE_DIR) $(FLOW_DIR)/reports
	$(call hold_cause_stage,clock_tree,HOLD_CAUSE_DB=$(FLOW_DIR)/7_clock_tree.odb HOLD_CAUSE_PREVIOUS_DEF=$(FLOW_DIR)/6_detail_place.def HOLD_CAUSE_PARASITICS=placement HOLD_CAUSE_TREE=1)
	$(call hold_cause_stage,global_route_cells,HOLD_CAUSE_DB=$(FLOW_DIR)/8_global_route.odb HOLD_CAUSE_PREVIOUS_DEF=$(FLOW_DIR)/7_clock_tree.def HOLD_CAUSE_PARASITICS=none)
	$(call hold_cause_stage,global_route,HOLD_CAUSE_DB=$(FLOW_DIR)/7_clock_tree.odb HOLD_CAUSE_CELLS=$(HOLD_CAUSE_DIR)/global_route_cells.txt HOLD_CAUSE_PARASITICS=global_route HOLD_CAUSE_TREE=1)
	$(call hold_cause_stage,detail_route_cells,HOLD_CAUSE_DB=$(FLOW_DIR)/9_detail_route.odb HOLD_CAUSE_PREVIOUS_DEF=$(FLOW_DIR)/8_global_route.def HOLD_CAUSE_PARASITICS=none)
	$(call hold_cause_stage,eco_cells,HOLD_CAUSE_DB=$(FLOW_DIR)/10_eco.odb HOLD_CAUSE_PREVIOUS_DEF=$(FLOW_DIR)/9_detail_route.def HOLD_CAUSE_PARASITICS=none)
	$(call hold_cause_stage,eco,HOLD_CAUSE_DB=$(FLOW_DIR)/9_detail_route.odb HOLD_CAUSE_CELLS=$(HOLD_CAUSE_DIR)/eco_cells.txt HOLD_CAUSE_PARASITICS=extracted HOLD_CAUSE_TREE=1)
	$(PYTHON) flow/hold_cause.py --run "$(HOLD_CAUSE_RUN)" $(call hold_cause_stages,$(HOLD_CAUSE_DIR),stage) \
	  $(if $(HOLD_CAUSE_BASELINE),--baseline "$(HOLD_CAUSE_BASELINE_RUN)" $(call hold_cause_stages,$(HOLD_CAUSE_BASELINE),baseline-stage) ,) \
	  --output $(FLOW_DIR)/reports/hold_cause.txt > $(HOLD_CAUSE_DIR)/report.log
	@head -20 $(FLOW_DIR)/reports/hold_cause.txt
