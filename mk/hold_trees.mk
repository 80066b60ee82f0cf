# hold cells of a stage charged to the clock trees of the registers that
# launch and capture their paths (core, link and SPI trees behind the muxes)
HOLD_TREES_STAGE ?= 10_eco

.PHONY: hold-trees
hold-trees:
	@mkdir -p $(FLOW_DIR)/reports
	HOLD_STAGE=$(HOLD_TREES_STAGE) HOLD_OUT=$(FLOW_DIR)/reports/hold_trees.txt \
	  $(call run_layout,flow/test_tree_hold.tcl,$(FLOW_DIR)/reports/hold_trees.log)
	@cat $(FLOW_DIR)/reports/hold_trees.txt
