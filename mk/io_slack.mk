# setup and hold slack of every lane input and bus output port, per mode, on
# the final database with the sign-off run's parasitics

IO_SLACK_FLOW ?= $(FLOW_DIR)
IO_SLACK_SIGNOFF ?= $(SIGNOFF_DIR)
IO_SLACK_DIR ?= $(IO_SLACK_FLOW)/io_slack
IO_SLACK_REPORT ?= $(IO_SLACK_FLOW)/reports/io_slack.txt
IO_SLACK_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
IO_SLACK_DATABASE = $(IO_SLACK_FLOW)/final/$(DESIGN_TOP)_signoff.odb
IO_SLACK_BAD_DIR := $(CHECKS_DIR)/io_slack_bad
IO_SLACK_CASE := tests/cases/io_slack_bad

.PHONY: io-slack io-slack-bad

io-slack: flow/io_slack.tcl flow/io_slack.py
	@test -f $(IO_SLACK_SIGNOFF)/report.json || { echo "port slack: FAIL no finished sign-off run in $(IO_SLACK_SIGNOFF)"; exit 1; }
	@for pair in $(IO_SLACK_CORNERS); do \
	  name=$${pair#*:}; \
	  test -f $(IO_SLACK_SIGNOFF)/parasitics/$$name.spef || { echo "port slack: FAIL no $(IO_SLACK_SIGNOFF)/parasitics/$$name.spef"; exit 1; }; \
	done
	@test -f $(IO_SLACK_DATABASE) || { echo "port slack: FAIL no final database $(IO_SLACK_DATABASE)"; exit 1; }
	@mkdir -p $(IO_SLACK_DIR) $(dir $(IO_SLACK_REPORT))
	@rm -f $(IO_SLACK_DIR)/*.ports $(IO_SLACK_REPORT)

# One corner per session, because with both loaded the generated out_clk
# mixes the latencies of the two. Two sessions run at a time.
	@for mode in $(ALL_MODES); do for pair in $(IO_SLACK_CORNERS); do echo $$mode $$pair; done; done | \
	  xargs -P 2 -L 1 sh -c 'corner=$${1%%:*}; name=$${1#*:}; log=$(IO_SLACK_DIR)/$$0.$$corner.log; \
	    FLOW_DIR=$(IO_SLACK_FLOW) MODE=$$0 CORNER=$$corner SPEF=$(IO_SLACK_SIGNOFF)/parasitics/$$name.spef \
	    REPORT=$(IO_SLACK_DIR)/$$0.$$corner.ports openroad -no_init -no_splash -threads 2 -exit flow/io_slack.tcl \
	    > $$log 2>&1 || { echo "port slack: FAIL $$0 at $$corner"; tail -5 $$log; exit 1; }'
	@$(PYTHON) flow/io_slack.py --results $(IO_SLACK_DIR) --modes "$(ALL_MODES)" --corners "$(IO_SLACK_CORNERS)" \
	  --signoff $(IO_SLACK_SIGNOFF) --database $(IO_SLACK_DATABASE) --output $(IO_SLACK_REPORT) > $(IO_SLACK_DIR)/table.log \
	  || { cat $(IO_SLACK_DIR)/table.log; exit 1; }
	@echo "port slack: $(IO_SLACK_REPORT)"

# A lane port without a path, a mode without a port list and missing
# parasitics must each stop the table.
io-slack-bad: flow/io_slack.tcl flow/io_slack.py
	@rm -rf $(IO_SLACK_BAD_DIR) && mkdir -p $(IO_SLACK_BAD_DIR)
	@if $(PYTHON) flow/io_slack.py --results $(IO_SLACK_CASE) --modes func --corners "$(IO_SLACK_CORNERS)" \
	    --signoff $(IO_SLACK_CASE) > $(IO_SLACK_BAD_DIR)/untimed.log 2>&1; then \
	  echo "port slack passed a lane port without a hold path"; exit 1; \
	fi
	@grep "^port slack: func fast: lane2_frame hold capture: no path, but the mode must time it$$" $(IO_SLACK_BAD_DIR)/untimed.log
	@grep -q "^port slack: FAIL 1 faults$$" $(IO_SLACK_BAD_DIR)/untimed.log
	@if $(PYTHON) flow/io_slack.py --results $(IO_SLACK_CASE) --modes "func scan" --corners "$(IO_SLACK_CORNERS)" \
	    --signoff $(IO_SLACK_CASE) > $(IO_SLACK_BAD_DIR)/mode.log 2>&1; then \
	  echo "port slack passed a mode without a port list"; exit 1; \
	fi
	@grep "^port slack: mode scan: no list of the ports that it times$$" $(IO_SLACK_BAD_DIR)/mode.log
	@if $(MAKE) --no-print-directory io-slack IO_SLACK_SIGNOFF=$(IO_SLACK_CASE) IO_SLACK_DIR=$(IO_SLACK_BAD_DIR)/run \
	    IO_SLACK_REPORT=$(IO_SLACK_BAD_DIR)/run/io_slack.txt > $(IO_SLACK_BAD_DIR)/parasitics.log 2>&1; then \
	  echo "port slack ran without the sign-off parasitics"; exit 1; \
	fi
	@grep "^port slack: FAIL no $(IO_SLACK_CASE)/parasitics/slow_1p08V_125C.spef$$" $(IO_SLACK_BAD_DIR)/parasitics.log
	@if FLOW_DIR=$(IO_SLACK_BAD_DIR) MODE=func CORNER=slow SPEF=$(IO_SLACK_CASE)/parasitics/slow_1p08V_125C.spef \
	    REPORT=$(IO_SLACK_BAD_DIR)/func.slow.ports openroad -no_init -no_splash -threads 1 -exit flow/io_slack.tcl \
	    > $(IO_SLACK_BAD_DIR)/session.log 2>&1; then \
	  echo "port slack session ran without the sign-off parasitics"; exit 1; \
	fi
	@grep "^FLOW ERROR: port slack: no parasitics $(IO_SLACK_CASE)/parasitics/slow_1p08V_125C.spef$$" $(IO_SLACK_BAD_DIR)/session.log
	@echo "port slack caught the untimed port, the unknown mode and the missing parasitics"

checks-bad: io-slack-bad

# worst setup and hold of every mode and corner, the flow's routed report
# against the sign-off run

FLOW_VS_SIGNOFF_REPORT ?= $(IO_SLACK_FLOW)/reports/eco.txt
FLOW_VS_SIGNOFF_OUTPUT ?= $(IO_SLACK_FLOW)/reports/flow_vs_signoff.txt
FLOW_VS_SIGNOFF = $(PYTHON) flow/flow_vs_signoff.py --modes "$(ALL_MODES)" --corners "$(IO_SLACK_CORNERS)" \
  --first-mode $(firstword $(ALL_MODES))

.PHONY: flow-vs-signoff flow-vs-signoff-bad

flow-vs-signoff: flow/flow_vs_signoff.py
	$(FLOW_VS_SIGNOFF) --flow-report $(FLOW_VS_SIGNOFF_REPORT) --signoff $(IO_SLACK_SIGNOFF) --output $(FLOW_VS_SIGNOFF_OUTPUT)

flow-vs-signoff-bad: flow/flow_vs_signoff.py
	@mkdir -p $(IO_SLACK_BAD_DIR)
	@if $(FLOW_VS_SIGNOFF) --flow-report $(IO_SLACK_CASE)/eco_without_capture.txt --signoff $(IO_SLACK_CASE) \
	    > $(IO_SLACK_BAD_DIR)/flow_vs_signoff.log 2>&1; then \
	  echo "flow against sign-off passed a flow report without the capture mode"; exit 1; \
	fi
	@grep "^flow against sign-off: flow report $(IO_SLACK_CASE)/eco_without_capture.txt has no line for mode capture at slow$$" \
	  $(IO_SLACK_BAD_DIR)/flow_vs_signoff.log
	@echo "flow against sign-off caught the missing mode"

checks-bad: flow-vs-signoff-bad
