# drop hot spots

HOTSPOTS_BAD_DIR := $(CHECKS_DIR)/hotspots_bad

.PHONY: hotspots-bad

hotspots-bad: flow/hotspots.py
	@mkdir -p $(HOTSPOTS_BAD_DIR)
	@if $(PYTHON) flow/hotspots.py tests/cases/hotspots_bad tests/cases/hotspots_bad/bad.def \
	    $(HOTSPOTS_BAD_DIR)/hotspots.csv > $(HOTSPOTS_BAD_DIR)/check.log 2>&1; then \
	  echo "hot spot script passed a voltage file with no nodes"; exit 1; \
	fi
	@grep "^hotspots: FAIL: tests/cases/hotspots_bad/VDD.voltage.csv holds no nodes$$" $(HOTSPOTS_BAD_DIR)/check.log
	@echo "hot spot script caught the voltage file with no nodes"

checks-bad: hotspots-bad
