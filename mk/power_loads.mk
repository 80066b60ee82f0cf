# core power on three loads by sign-off's power check, by unit and kind

POWER_OUT ?= build/power
POWER_CHECKOUT ?= .
POWER_LOADS := virus workload idle
POWER_DIR = $(abspath $(POWER_OUT))
POWER_ROOT = $(abspath $(POWER_CHECKOUT))
POWER_SYNTH ?= $(POWER_ROOT)/$(NETLIST)
POWER_BAD := tests/cases/power_breakdown_bad
POWER_BAD_DIR := $(CHECKS_DIR)/power_breakdown_bad

.PHONY: power-loads power-configs power-breakdown-bad load-windows

power-configs:
	$(PYTHON) scripts/power_loads.py --config $(POWER_ROOT)/signoff/$(DESIGN_TOP).toml $(POWER_DIR)/configs
	@cd $(POWER_ROOT) && for load in $(POWER_LOADS); do \
	  signoff validate $(POWER_DIR)/configs/$$load.toml || exit 1; \
	done

# At most two loads run side by side, each on two cores. Sign-off runs from
# the checkout whose layout is measured, since its paths are relative to it.
power-loads: power-configs
	@$(MAKE) --no-print-directory -j2 $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load)/breakdown.csv)
	$(PYTHON) scripts/power_breakdown.py --summary $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load)) \
	  --out $(POWER_DIR)/summary.csv

$(POWER_DIR)/%/breakdown.csv: FORCE
	@start=$$(date +%s); \
	cd $(POWER_ROOT) && signoff run $(POWER_DIR)/configs/$*.toml --only power -j 2 --out $(POWER_DIR)/$* \
	  > $(POWER_DIR)/$*.log 2>&1 || { tail -n 30 $(POWER_DIR)/$*.log; exit 1; }; \
	echo "power load $*: sign-off run took $$(( $$(date +%s) - start )) s" | tee -a $(POWER_DIR)/$*.log
	@grep "^PASS  power" $(POWER_DIR)/$*.log || { echo "power load $*: no passing power check"; exit 1; }
	POWER_RUN=$(POWER_DIR)/$* KINDS_OUT=$(POWER_DIR)/$*/power_kinds.tsv \
	  openroad -no_init -no_splash -threads 2 -exit flow/power_kinds.tcl > $(POWER_DIR)/$*/power_kinds.log 2>&1 \
	  || { tail -n 20 $(POWER_DIR)/$*/power_kinds.log; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_DIR)/$* --kinds $(POWER_DIR)/$*/power_kinds.tsv --synth $(POWER_SYNTH) \
	  --out $@ > $(POWER_DIR)/$*/breakdown.txt 2>&1 || { cat $(POWER_DIR)/$*/breakdown.txt; exit 1; }
	@tail -n 4 $(POWER_DIR)/$*/breakdown.txt

# a power table that lost an SRAM's row must not match the run's core power
power-breakdown-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@if $(PYTHON) scripts/power_breakdown.py $(POWER_BAD)/run --kinds $(POWER_BAD)/kinds.tsv --synth $(POWER_BAD)/synth.v \
	    --out $(POWER_BAD_DIR)/breakdown.csv > $(POWER_BAD_DIR)/check.log 2>&1; then \
	  echo "power breakdown passed a table without the SRAM's row"; exit 1; \
	fi
	@grep "^power breakdown: FAIL: core power 0.034 mW from the instances, 6.054 mW in the report (-99.44%)$$" \
	  $(POWER_BAD_DIR)/check.log
	@test ! -e $(POWER_BAD_DIR)/breakdown.csv || { echo "power breakdown wrote a table that failed"; exit 1; }
	@echo "power breakdown caught the table without the SRAM's row"

checks-bad: power-breakdown-bad

# The windows in scripts/power_loads.py come from this probe: every bench run
# of the RTL with a wrapper that logs singles at the lane pins and the core's
# hold state, then the longest intervals with no single and nothing held.
LOAD_PROBE_DIR := build/power/probe

load-windows: scripts/load_probe.sv scripts/load_windows.py $(SIM_DIR)/files.f
	@rm -rf $(LOAD_PROBE_DIR) && mkdir -p $(LOAD_PROBE_DIR)
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -c 'a-z0-9\n' '_'); \
	  $(CHECK_SIM) -f $(SIM_DIR)/files.f scripts/load_probe.sv --top load_probe $$args +period_ns=10 \
	    +probe_out=$(LOAD_PROBE_DIR)/$$name.txt > $(LOAD_PROBE_DIR)/$$name.log 2>&1 || exit 1; \
	  grep -q "BENCH PASS" $(LOAD_PROBE_DIR)/$$name.log || { echo "load windows: $$args did not pass"; exit 1; }; \
	done
	$(PYTHON) scripts/load_windows.py $(LOAD_PROBE_DIR)
