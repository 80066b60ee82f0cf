# worst setup and hold path of every mode and corner, own timer against
# sign-off on the same netlist, parasitics and constraints

TIMER_SIGNOFF ?= $(SIGNOFF_DIR)
TIMER_FLOW ?= $(FLOW_DIR)
TIMER_COMPARE_DIR ?= $(TIMER_FLOW)/timer_compare
TIMER_TOLERANCE_PS ?= 10
TIMER_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
TIMER_BAD_DIR := $(CHECKS_DIR)/timer_compare_bad

.PHONY: timer-compare timer-compare-bad

timer-compare: flow/timer_paths.tcl flow/timer_compare.py
	@test -f $(TIMER_SIGNOFF)/report.json || { echo "timer compare: FAIL no finished sign-off run in $(TIMER_SIGNOFF)"; exit 1; }
	@test -f $(TIMER_FLOW)/final/$(DESIGN_TOP).v || { echo "timer compare: FAIL no $(TIMER_FLOW)/final/$(DESIGN_TOP).v"; exit 1; }
	@mkdir -p $(TIMER_COMPARE_DIR)
	@rm -f $(TIMER_COMPARE_DIR)/*.paths
	@set -e; for pair in $(TIMER_CORNERS); do \
	  name=$${pair#*:}; \
	  test -f $(TIMER_SIGNOFF)/parasitics/$$name.spef || { echo "timer compare: FAIL no $(TIMER_SIGNOFF)/parasitics/$$name.spef"; exit 1; }; \
	done

# at most two sessions at a time
	@for mode in $(ALL_MODES); do for pair in $(TIMER_CORNERS); do echo $$mode $$pair; done; done | \
	  xargs -P 2 -L 1 sh -c 'corner=$${1%%:*}; name=$${1#*:}; \
	    FLOW_DIR=$(TIMER_FLOW) MODE=$$0 CORNER=$$corner SPEF=$(TIMER_SIGNOFF)/parasitics/$$name.spef \
	    REPORT=$(TIMER_COMPARE_DIR)/$$0.$$corner.paths openroad -no_init -no_splash -threads 2 -exit flow/timer_paths.tcl \
	    > $(TIMER_COMPARE_DIR)/$$0.$$corner.log 2>&1 || { echo "timer compare: $$0 $$corner failed"; tail -5 $(TIMER_COMPARE_DIR)/$$0.$$corner.log; }'
	@$(PYTHON) flow/timer_compare.py --signoff $(TIMER_SIGNOFF) --own $(TIMER_COMPARE_DIR) \
	  --modes "$(ALL_MODES)" --corners "$(TIMER_CORNERS)" --first-mode $(firstword $(ALL_MODES)) --tolerance-ps $(TIMER_TOLERANCE_PS) \
	  --flow-report $(TIMER_FLOW)/reports/eco.txt --output $(TIMER_COMPARE_DIR)/table.rst

# the worst paths of a sign-off run that read the platform's Liberty
timer-compare-bad: flow/timer_compare.py
	@mkdir -p $(TIMER_BAD_DIR)
	@if $(PYTHON) flow/timer_compare.py --signoff tests/cases/timer_compare_bad/signoff --own tests/cases/timer_compare_bad/own \
	    --modes func --corners slow:slow_1p08V_125C > $(TIMER_BAD_DIR)/check.log 2>&1; then \
	  echo "timer comparison passed a sign-off run 274 ps apart"; exit 1; \
	fi
	@grep "^timer compare: func slow_1p08V_125C setup: own timer differs from sign-off by -273.7 ps$$" $(TIMER_BAD_DIR)/check.log
	@grep "^timer compare: func slow_1p08V_125C hold: own timer differs from sign-off by -25.2 ps$$" $(TIMER_BAD_DIR)/check.log
	@grep -q "^timer compare: FAIL 2 faults$$" $(TIMER_BAD_DIR)/check.log
	@echo "timer comparison caught the sign-off run on the platform's Liberty"

checks-bad: timer-compare-bad
