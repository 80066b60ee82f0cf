# Decap cells placed after routing, the way the finish stage would place
# them, and the kit's DRC on clips of the result and of the routed database
# as it is. Markers are counted, not failed on.
DECAP_TRIAL_FLOW ?= $(FLOW_DIR)
DECAP_TRIAL_STAGE ?= 10_eco
DECAP_TRIAL_WINDOWS ?= 2
DECAP_TRIAL_WINDOW ?= 300
DECAP_TRIAL_DIR = $(DECAP_TRIAL_FLOW)/decap_trial
DECAP_TRIAL_CLIPS = $(foreach variant,routed fill decap,$(foreach number,$(shell seq 0 $$(($(DECAP_TRIAL_WINDOWS) - 1))),$(variant)_w$(number)))
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: decap-trial
decap-trial: override FLOW_DIR := $(DECAP_TRIAL_FLOW)
decap-trial:
	@test -f $(DECAP_TRIAL_FLOW)/$(DECAP_TRIAL_STAGE).odb || { echo "decap trial: no $(DECAP_TRIAL_FLOW)/$(DECAP_TRIAL_STAGE).odb"; exit 1; }
	rm -rf $(DECAP_TRIAL_DIR) && mkdir -p $(DECAP_TRIAL_DIR)

	DECAP_TRIAL_STAGE=$(DECAP_TRIAL_STAGE) DECAP_TRIAL_WINDOWS=$(DECAP_TRIAL_WINDOWS) DECAP_TRIAL_WINDOW=$(DECAP_TRIAL_WINDOW) \
	  $(call run_layout,flow/decap_trial.tcl,$(DECAP_TRIAL_DIR)/place.log)
	@for file in windows.txt routed.def fill.def decap.def; do \
	  test -s $(DECAP_TRIAL_DIR)/$$file || { echo "decap trial: no $(DECAP_TRIAL_DIR)/$$file"; exit 1; }; \
	done
	@grep "^decap trial:" $(DECAP_TRIAL_DIR)/place.log

	DECAP_TRIAL_DIR=$(DECAP_TRIAL_DIR) $(KLAYOUT_BATCH) -r flow/decap_trial_gds.py > $(DECAP_TRIAL_DIR)/clip.log 2>&1 \
	  || { tail -20 $(DECAP_TRIAL_DIR)/clip.log; exit 1; }
	@grep "^decap trial:" $(DECAP_TRIAL_DIR)/clip.log

# The kit's script exits 1 on any marker, so a run is judged by its log and
# its merged report instead. Density rules are left out because a clip holds
# no metal fill.
	@for clip in $(DECAP_TRIAL_CLIPS); do \
	  test -s $(DECAP_TRIAL_DIR)/$$clip.gds || { echo "decap trial: no clip $$clip.gds"; exit 1; }; \
	  log=$(DECAP_TRIAL_DIR)/drc_$$clip.log; \
	  echo "decap trial: DRC of $$clip"; \
	  $(PYTHON) $(KIT_DRC) --path $(DECAP_TRIAL_DIR)/$$clip.gds --topcell $$clip --run_dir $(DECAP_TRIAL_DIR)/drc_$$clip \
	    --mp $(THREADS) --no_density --disable_extra_rules > $$log 2>&1; \
	  if grep -qiE "exception|traceback" $$log || ! grep -q "Total DRC Run time" $$log \
	    || ! grep -qE "DRC Check (Passed|Failed: Violations were detected)" $$log; then \
	    tail -20 $$log; echo "decap trial: DRC of $$clip did not finish"; exit 1; \
	  fi; \
	  test -s $(DECAP_TRIAL_DIR)/drc_$$clip/$${clip}_$${clip}_full.lyrdb || { echo "decap trial: no merged report of $$clip"; exit 1; }; \
	done

	DECAP_TRIAL_DIR=$(DECAP_TRIAL_DIR) DECAP_TRIAL_STEP=markers $(KLAYOUT_BATCH) -r flow/decap_trial_gds.py \
	  > $(DECAP_TRIAL_DIR)/markers.log 2>&1 || { tail -20 $(DECAP_TRIAL_DIR)/markers.log; exit 1; }
	@test -s $(DECAP_TRIAL_DIR)/markers.txt || { echo "decap trial: no marker summary"; exit 1; }
	@cat $(DECAP_TRIAL_DIR)/markers.txt
