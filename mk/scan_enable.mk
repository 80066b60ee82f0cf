# every scan flop's SCE follows scan_en, which the functional and BIST
# constraints hold at 0 when they drop the hold check to SCD
SCAN_ENABLE_NETLIST ?= $(FINAL_DIR)/$(DESIGN_TOP).v

.PHONY: check-scan-enable check-scan-enable-bad
check-scan-enable: $(SCAN_ENABLE_NETLIST) scripts/check_scan_enable.py
	$(PYTHON) scripts/check_scan_enable.py $(SCAN_ENABLE_NETLIST)

check-scan-enable-bad: scripts/check_scan_enable.py
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/check_scan_enable.py tests/cases/scan_enable_bad/netlist.v > $(CHECKS_DIR)/scan_enable_bad.log 2>&1; then \
	  echo "scan enable check passed a flop whose SCE comes from logic"; exit 1; fi
	@grep -q "FAIL: 1 of 2 scan flops" $(CHECKS_DIR)/scan_enable_bad.log \
	  || { cat $(CHECKS_DIR)/scan_enable_bad.log; exit 1; }
	@echo "scan enable check caught the bad netlist"

checks: check-scan-enable
checks-bad: check-scan-enable-bad
