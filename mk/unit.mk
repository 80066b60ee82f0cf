# unit testbenches of the merge and window, the counter bank and the lane crossing

UNIT_DIR := build/unit
UNIT_MODELS = $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(KIT_MODELS))
UNIT_RUN = UNIT_SIM="$(CHECK_SIM)" UNIT_MODELS="$(UNIT_MODELS)" tests/unit/run.sh
UNIT_BAD_DIR = $(UNIT_DIR)/unit_bad
UNIT_FAULT := tests/cases/unit_bad/prompt_edge.sed

.PHONY: unit check-unit-bad

unit:
	@$(UNIT_RUN) $(UNIT_DIR)

# The copy is checked to differ from rtl/window.sv in one line, because an
# edit of that line in the RTL would leave the sed with nothing to change.
check-unit-bad:
	@rm -rf $(UNIT_BAD_DIR) && mkdir -p $(UNIT_BAD_DIR)/rtl
	@cp $(RTL_FILES) $(UNIT_BAD_DIR)/rtl/
	sed -f $(UNIT_FAULT) rtl/window.sv > $(UNIT_BAD_DIR)/rtl/window.sv
	@diff rtl/window.sv $(UNIT_BAD_DIR)/rtl/window.sv > $(UNIT_BAD_DIR)/fault.diff; \
	  test "$$(grep -c '^<' $(UNIT_BAD_DIR)/fault.diff) $$(grep -c '^>' $(UNIT_BAD_DIR)/fault.diff)" = "1 1" \
	  || { echo "the planted fault did not change exactly one line of rtl/window.sv"; exit 1; }
	@if UNIT_RTL=$(UNIT_BAD_DIR)/rtl UNIT_BENCHES=merge_window_tb $(UNIT_RUN) $(UNIT_BAD_DIR)/runs \
	    > $(UNIT_BAD_DIR)/check.log 2>&1; then \
	  echo "unit testbench passed a prompt window that takes its upper edge"; exit 1; \
	fi
	@grep "^merge_window_tb " $(UNIT_BAD_DIR)/check.log || tail -5 $(UNIT_BAD_DIR)/check.log
	@test "$$(grep -c '^merge_window_tb .*: FAIL: [0-9]* errors (exit status 0)' $(UNIT_BAD_DIR)/check.log)" -eq 3 \
	  || { echo "the merge and window runs did not all fail on wrong records"; exit 1; }
	@for log in $(UNIT_BAD_DIR)/runs/merge_window_tb.*.log; do \
	  grep -Eq "^record [0-9]+ is [0-9a-f]{16}$$" $$log && grep -Eq "^FAIL: [0-9]+ errors$$" $$log \
	    || { echo "no wrong record reported in $$log"; exit 1; }; \
	done
	@echo "unit testbench caught the prompt window's upper edge"

test: unit
checks-bad: check-unit-bad
