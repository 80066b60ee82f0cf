# setup and hold at the clock gates' enable pins in every mode and corner of
# a sign-off run, timed again in its own database and constraints
GATING_SLACK_DIR := $(CHECKS_DIR)/gating_slack
GATING_SLACK_BAD := tests/cases/gating_slack_bad

.PHONY: gating-slack gating-slack-bad
gating-slack:
	@mkdir -p $(GATING_SLACK_DIR)
	@$(PYTHON) scripts/gating_slack.py --signoff $(SIGNOFF_DIR) --modes $(ALL_MODES) \
	  --corners slow_1p08V_125C fast_1p32V_m40C --script scripts/gating_slack.tcl --work $(GATING_SLACK_DIR) \
	  > $(GATING_SLACK_DIR)/report.txt; status=$$?; cat $(GATING_SLACK_DIR)/report.txt; exit $$status

# a timing folder whose script names no libraries
gating-slack-bad:
	@mkdir -p $(CHECKS_DIR)/gating_slack_bad
	@if $(PYTHON) scripts/gating_slack.py --signoff $(GATING_SLACK_BAD) --modes func --corners slow_1p08V_125C \
	    --script scripts/gating_slack.tcl --work $(CHECKS_DIR)/gating_slack_bad > $(CHECKS_DIR)/gating_slack_bad/check.log 2>&1; then \
	  echo "gating slack passed a run without libraries"; exit 1; \
	fi
	@grep "^gating slack: FAIL $(GATING_SLACK_BAD)/timing/func/slow_1p08V_125C/sta.tcl: no libs$$" \
	  $(CHECKS_DIR)/gating_slack_bad/check.log
	@echo "gating slack caught the run without libraries"

checks-bad: gating-slack-bad
