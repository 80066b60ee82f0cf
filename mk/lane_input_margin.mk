# lane inputs held at a board driver's levels while the output bus switches,
# with ngspice on the kit's netlists

LANE_MARGIN = $(PYTHON) scripts/lane_input_margin.py
LANE_MARGIN_DIR := $(CHECKS_DIR)/lane_input_margin
LANE_MARGIN_BAD_DIR := $(CHECKS_DIR)/lane_input_margin_bad
LANE_MARGIN_CASES := tests/cases/lane_input_margin_bad

.PHONY: lane-input-margin check-lane-input-margin check-lane-input-margin-bad

# The deck is the bounce check's, the whole pad ring of the final layout.
# About 20 minutes on six cores; a run of the ring takes about ten. Grounds kept apart to the board and a
# package plane with 1 nH shared are judged; the plane at 0.5 and 2 nH is
# reported only.
check-lane-input-margin: lane-input-margin
lane-input-margin:
	@mkdir -p $(LANE_MARGIN_DIR)
	@$(LANE_MARGIN) margin --out $(LANE_MARGIN_DIR) --layout $(FINAL_DIR)/$(DESIGN_TOP).def \
	  --shared 0.5 1 2 --require apart joined:1 --floor 0.1 --threads 6 --timeout 1800 > $(LANE_MARGIN_DIR)/margin.log 2>&1; status=$$?; \
	  cat $(LANE_MARGIN_DIR)/margin.log; \
	  grep -q "^lane input margin: pass$$" $(LANE_MARGIN_DIR)/margin.log && exit $$status; exit 1

# The waveforms are judged against the slow corner's trip point. The deck
# leaves the protection resistor's substrate floating, which kept the slow
# sweep from ever ending.
check-lane-input-margin-bad:
	@rm -rf $(LANE_MARGIN_BAD_DIR) && mkdir -p $(LANE_MARGIN_BAD_DIR)
	@if $(LANE_MARGIN) judge $(LANE_MARGIN_CASES)/glitch.txt --trip 0.0725 0.4515 > $(LANE_MARGIN_BAD_DIR)/glitch.log 2>&1; then \
	  echo "lane input margin passed a low level 0.04 V from the trip point"; exit 1; \
	fi
	@grep "^low 0.040 V at 17.00 ns" $(LANE_MARGIN_BAD_DIR)/glitch.log
	@grep "^lane input margin: FAIL below the floor of 0.1 V" $(LANE_MARGIN_BAD_DIR)/glitch.log
	@if $(LANE_MARGIN) judge $(LANE_MARGIN_CASES)/truncated.txt --trip 0.0725 0.4515 > $(LANE_MARGIN_BAD_DIR)/truncated.log 2>&1; then \
	  echo "lane input margin passed a waveform that stops early"; exit 1; \
	fi
	@grep "^lane input margin: FAIL .*truncated.txt: waveform ends at 20.000 ns, before 40 ns$$" $(LANE_MARGIN_BAD_DIR)/truncated.log
	@if $(LANE_MARGIN) deck $(LANE_MARGIN_CASES)/floating_substrate.sp --out $(LANE_MARGIN_BAD_DIR) --timeout 20 \
	    > $(LANE_MARGIN_BAD_DIR)/floating_substrate.log 2>&1; then \
	  echo "lane input margin passed a sweep that did not end"; exit 1; \
	fi
	@grep "^lane input margin: FAIL .*floating_substrate.sp: no result within 20 s" $(LANE_MARGIN_BAD_DIR)/floating_substrate.log
	@echo "lane input margin caught the low margin, the short waveform and the sweep that did not end"

checks: check-lane-input-margin
checks-bad: check-lane-input-margin-bad
