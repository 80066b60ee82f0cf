# SRAM access rates of the virus run's power window, by probes bound to the
# macro pins; the sign-off bench may not reach inside the design, so this
# runs apart in the four-state simulator
VIRUS_SRAM_DIR := $(CHECKS_DIR)/virus_sram

.PHONY: check-virus-sram check-virus-sram-bad
check-virus-sram: $(SIM_DIR)/files.f scripts/virus_sram_monitor.sv
	@mkdir -p $(VIRUS_SRAM_DIR)
	@(cat $(SIM_DIR)/files.f; echo scripts/virus_sram_monitor.sv) > $(VIRUS_SRAM_DIR)/files.f
	$(CHECK_SIM) -f $(VIRUS_SRAM_DIR)/files.f --top $(BENCH_TOP) +test=virus +period_ns=10 > $(VIRUS_SRAM_DIR)/virus.log 2>&1 \
	  || { tail -20 $(VIRUS_SRAM_DIR)/virus.log; exit 1; }
	@! grep -q "SRAM ACTIVITY FAIL\|BENCH FAIL" $(VIRUS_SRAM_DIR)/virus.log
	@grep "SRAM ACTIVITY\|FIGURE" $(VIRUS_SRAM_DIR)/virus.log

# an idle lane 2 leaves its FIFO and its counter bank short of the floors
check-virus-sram-bad: $(SIM_DIR)/files.f scripts/virus_sram_monitor.sv
	@mkdir -p $(VIRUS_SRAM_DIR)
	@(cat $(SIM_DIR)/files.f; echo scripts/virus_sram_monitor.sv) > $(VIRUS_SRAM_DIR)/files.f
	-$(CHECK_SIM) -f $(VIRUS_SRAM_DIR)/files.f --top $(BENCH_TOP) +test=virus +virus_idle_lane=2 +period_ns=10 \
	  > $(VIRUS_SRAM_DIR)/virus_idle.log 2>&1
	@grep -q "SRAM ACTIVITY FAIL: bank 2" $(VIRUS_SRAM_DIR)/virus_idle.log \
	  || { echo "virus SRAM check did not catch the idle lane"; tail -20 $(VIRUS_SRAM_DIR)/virus_idle.log; exit 1; }
	@echo "virus SRAM check caught the idle lane"

checks: check-virus-sram
checks-bad: check-virus-sram-bad
