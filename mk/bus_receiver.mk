# bus outputs against out_clk at the receiver's input levels, from the
# sign-off run's port slack, both data edges timed again in its own
# database and constraints, and the pad crossings and the simultaneous
# switching push-out in views/

BUS_RECEIVER = $(PYTHON) scripts/bus_receiver.py --offsets $(BUS_CROSSINGS) --settings flow/settings.tcl
BUS_RECEIVER_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
BUS_RECEIVER_DIR := $(CHECKS_DIR)/bus_receiver
BUS_RECEIVER_BAD_DIR := $(CHECKS_DIR)/bus_receiver_bad
BUS_RECEIVER_CASE := tests/cases/bus_receiver_bad
BUS_RECEIVER_CASE_RUN := timing/func/slow_1p08V_125C

.PHONY: check-bus-receiver check-bus-receiver-bad

check-bus-receiver:
	@mkdir -p $(BUS_RECEIVER_DIR)
	@$(BUS_RECEIVER) --signoff $(SIGNOFF_DIR) --rtl rtl/ascolite.sv --modes $(TIMING_MODES) \
	  --corners $(BUS_RECEIVER_CORNERS) --edges scripts/bus_edges.tcl --work $(BUS_RECEIVER_DIR) \
	  --pushout views/out_pad_pushout.tsv \
	  > $(BUS_RECEIVER_DIR)/check.log 2>&1; status=$$?; \
	  cat $(BUS_RECEIVER_DIR)/check.log; \
	  grep -q "^bus receiver: pass$$" $(BUS_RECEIVER_DIR)/check.log && exit $$status; exit 1

# The case's out_data[1] meets 4.0 ns at 50% but not at the receiver. The
# missing port, the unparsed line and the missing report are made from it in
# the build folder.
check-bus-receiver-bad:
	@rm -rf $(BUS_RECEIVER_BAD_DIR) && mkdir -p $(BUS_RECEIVER_BAD_DIR)
	@if $(BUS_RECEIVER) --signoff $(BUS_RECEIVER_CASE) --rtl $(BUS_RECEIVER_CASE)/pads.sv --modes func --corners slow:slow_1p08V_125C \
	    > $(BUS_RECEIVER_BAD_DIR)/negative.log 2>&1; then \
	  echo "bus receiver check passed a negative setup slack"; exit 1; \
	fi
	@grep -E "^func +slow +out_data\[1\] +1.400 +rise +-0.110 +-0.375 " $(BUS_RECEIVER_BAD_DIR)/negative.log
	@grep "^bus receiver: FAIL 1 negative slacks at the receiver levels$$" $(BUS_RECEIVER_BAD_DIR)/negative.log

	@for case in no_port unparsed no_report; do \
	  mkdir -p $(BUS_RECEIVER_BAD_DIR)/$$case/$(BUS_RECEIVER_CASE_RUN); \
	  cp $(BUS_RECEIVER_CASE)/$(BUS_RECEIVER_CASE_RUN)/* $(BUS_RECEIVER_BAD_DIR)/$$case/$(BUS_RECEIVER_CASE_RUN)/; \
	done
	@sed -i '/output hold.*out_valid/d' $(BUS_RECEIVER_BAD_DIR)/no_port/$(BUS_RECEIVER_CASE_RUN)/sta.tsv
	@sed -i 's/^\(slack.max.output setup.1.\)2.400000\t/\1/' $(BUS_RECEIVER_BAD_DIR)/unparsed/$(BUS_RECEIVER_CASE_RUN)/sta.tsv
	@rm $(BUS_RECEIVER_BAD_DIR)/no_report/$(BUS_RECEIVER_CASE_RUN)/hold.rpt
	@for case in no_port unparsed no_report; do \
	  if $(BUS_RECEIVER) --signoff $(BUS_RECEIVER_BAD_DIR)/$$case --rtl $(BUS_RECEIVER_CASE)/pads.sv --modes func \
	      --corners slow:slow_1p08V_125C > $(BUS_RECEIVER_BAD_DIR)/$$case.log 2>&1; then \
	    echo "bus receiver check passed case $$case"; exit 1; \
	  fi; \
	done
	@grep "^bus receiver: FAIL .*/no_port/.*/sta.tsv: no output hold item for out_valid$$" $(BUS_RECEIVER_BAD_DIR)/no_port.log
	@grep "^bus receiver: FAIL .*/unparsed/.*/sta.tsv:2: unparsed slack line 'slack" $(BUS_RECEIVER_BAD_DIR)/unparsed.log
	@grep "^bus receiver: FAIL cannot read .*/no_report/.*/hold.rpt: " $(BUS_RECEIVER_BAD_DIR)/no_report.log
	@grep -v "^slow	sg13g2_IOPadOut16mA	out_data\[8\]	rise	2	" views/out_pad_pushout.tsv > $(BUS_RECEIVER_BAD_DIR)/pushout.tsv
	@if $(BUS_RECEIVER) --signoff $(BUS_RECEIVER_CASE) --rtl $(BUS_RECEIVER_CASE)/pads.sv --modes func \
	    --corners slow:slow_1p08V_125C --pushout $(BUS_RECEIVER_BAD_DIR)/pushout.tsv > $(BUS_RECEIVER_BAD_DIR)/pushout.log 2>&1; then \
	  echo "bus receiver check passed a push-out table without a row"; exit 1; \
	fi
	@grep "^bus receiver: FAIL .*/pushout.tsv: no push-out of sg13g2_IOPadOut16mA rise at 2.0 V at slow$$" $(BUS_RECEIVER_BAD_DIR)/pushout.log
	@echo "bus receiver check caught the negative slack, the missing port, the unparsed line, the missing report and the missing push-out"

checks: check-bus-receiver
checks-bad: check-bus-receiver-bad
