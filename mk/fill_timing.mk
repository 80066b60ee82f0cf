# Fill in the GDS is not in the database that extraction reads. Its bound on
# added capacitance goes into copies of the sign-off's parasitics, and each
# mode is timed at both corners with and without it.
FILL_TIMING_DIR := $(FLOW_DIR)/fill_timing
FILL_SIGNOFF ?= $(SIGNOFF_DIR)
FILL_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: fill-timing
fill-timing: $(FILL_TIMING_DIR)/summary.txt

$(FILL_TIMING_DIR)/nets.txt: $(GDS) flow/fill_coupling.py
	@mkdir -p $(@D)
	FLOW_DIR=$(FLOW_DIR) TIMING_DIR=$(FILL_SIGNOFF)/timing COUPLING_REPORT=$(FILL_TIMING_DIR)/paths.txt \
	  COUPLING_NETS=$@.partial klayout -b -r flow/fill_coupling.py > $(FILL_TIMING_DIR)/coupling.log 2>&1 \
	  || { tail -20 $(FILL_TIMING_DIR)/coupling.log; exit 1; }
	mv $@.partial $@

$(FILL_TIMING_DIR)/summary.txt: $(FILL_TIMING_DIR)/nets.txt flow/spef_add_cap.py flow/fill_timing.tcl
	@set -e; for pair in $(FILL_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  test -f $(FILL_SIGNOFF)/parasitics/$$name.spef || { echo "fill timing: no $(FILL_SIGNOFF)/parasitics/$$name.spef"; exit 1; }; \
	  $(PYTHON) flow/spef_add_cap.py $(FILL_SIGNOFF)/parasitics/$$name.spef $< $(FILL_TIMING_DIR)/$$corner.spef; \
	done
	@rm -f $(FILL_TIMING_DIR)/*.result
	@for mode in $(ALL_MODES); do for pair in $(FILL_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  for variant in plain fill; do \
	    spef=$(FILL_SIGNOFF)/parasitics/$$name.spef; test $$variant = fill && spef=$(FILL_TIMING_DIR)/$$corner.spef; \
	    ( FLOW_DIR=$(FLOW_DIR) MODE=$$mode CORNER=$$corner SPEF=$$spef REPORT=$(FILL_TIMING_DIR)/$$mode.$$corner.$$variant.result \
	      openroad -no_init -no_splash -threads 2 -exit flow/fill_timing.tcl > $(FILL_TIMING_DIR)/$$mode.$$corner.$$variant.log 2>&1 ) & \
	  done; done; wait; done
	@for mode in $(ALL_MODES); do for pair in $(FILL_CORNERS); do corner=$${pair%%:*}; \
	  for variant in plain fill; do \
	    test -s $(FILL_TIMING_DIR)/$$mode.$$corner.$$variant.result || { echo "fill timing: no result for $$mode $$corner $$variant"; \
	      tail -5 $(FILL_TIMING_DIR)/$$mode.$$corner.$$variant.log; exit 1; }; \
	  done; done; done
	@{ echo "mode corner setup_plain setup_fill hold_plain hold_fill"; \
	  for mode in $(ALL_MODES); do for pair in $(FILL_CORNERS); do corner=$${pair%%:*}; \
	    echo "$$mode $$corner $$(awk '{print $$4}' $(FILL_TIMING_DIR)/$$mode.$$corner.plain.result) \
	      $$(awk '{print $$4}' $(FILL_TIMING_DIR)/$$mode.$$corner.fill.result) \
	      $$(awk '{print $$6}' $(FILL_TIMING_DIR)/$$mode.$$corner.plain.result) \
	      $$(awk '{print $$6}' $(FILL_TIMING_DIR)/$$mode.$$corner.fill.result)"; \
	  done; done; } > $@
	@cat $@
