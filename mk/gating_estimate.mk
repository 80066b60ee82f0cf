# clock gate duty and register load share on the RTL's bench runs, priced with
# the power data of a sign-off run

GATING_CHECKOUT ?= .
# empty: group sizes from the RTL alone
GATING_NETLIST ?= $(GATING_CHECKOUT)/$(NETLIST)
GATING_SIGNOFF ?= $(GATING_CHECKOUT)/$(SIGNOFF_DIR)
GATING_LAYOUT_NETLIST ?= $(GATING_CHECKOUT)/$(FINAL_DIR)/$(DESIGN_TOP).v
GATING_WINDOWS ?=
GATING_RANK ?=
GATING_DIR ?= build/power/estimate
GATING_LIBERTY := $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
GATING_BAD_DIR := $(CHECKS_DIR)/gating_estimate_bad
GATING_CASE := tests/cases/gating_estimate_bad

# without a windows file: the virus run's power window and the whole workload run
GATING_DEFAULT_WINDOWS := {"virus": {"plusargs": "+test=virus", "from_ns": "virus_from_ns", "to_ns": "virus_to_ns"}, \
  "workload_run": {"plusargs": "+test=workload", "from_ns": 0, "to_ns": null}}

GATING_PRICES = --power $(GATING_SIGNOFF)/power/instances.tsv --activity $(GATING_SIGNOFF)/activity/activity.tcl \
  --netlist $(GATING_LAYOUT_NETLIST) --spef $(GATING_SIGNOFF)/parasitics/typ_1p20V_25C.spef --liberty $(GATING_LIBERTY)

.PHONY: gating-estimate gating-estimate-bad

gating-estimate: scripts/enable_duty.py scripts/gating_estimate.py
	@mkdir -p $(GATING_DIR)
	@$(if $(GATING_WINDOWS),,echo '$(GATING_DEFAULT_WINDOWS)' > $(GATING_DIR)/windows.json)
	$(PYTHON) scripts/enable_duty.py --checkout $(GATING_CHECKOUT) --windows $(or $(GATING_WINDOWS),$(GATING_DIR)/windows.json) \
	  --out $(GATING_DIR)/duty --simulator "$(CHECK_SIM)" --models $(KIT_MODELS) --liberty $(SYNTH_LIBS) \
	  --blackbox $(SYNTH_BLACKBOXES) $(if $(GATING_NETLIST),--netlist $(GATING_NETLIST)) > $(GATING_DIR)/duty.log 2>&1 \
	  || { cat $(GATING_DIR)/duty.log; exit 1; }
	@cat $(GATING_DIR)/duty.log
	$(PYTHON) scripts/gating_estimate.py --duty $(GATING_DIR)/duty/duty.csv --loads $(GATING_DIR)/duty/loads.csv \
	  --sizes $(GATING_DIR)/duty/sizes.csv $(GATING_PRICES) $(if $(GATING_RANK),--rank $(GATING_RANK)) \
	  --out $(GATING_DIR) > $(GATING_DIR)/estimate.txt 2>&1 || { cat $(GATING_DIR)/estimate.txt; exit 1; }
	@cat $(GATING_DIR)/estimate.txt

# a window that ends before it starts, and a gate whose group has no size
gating-estimate-bad: scripts/enable_duty.py scripts/gating_estimate.py
	@rm -rf $(GATING_BAD_DIR) && mkdir -p $(GATING_BAD_DIR)
	@if $(PYTHON) scripts/enable_duty.py --checkout . --windows $(GATING_CASE)/windows.json --out $(GATING_BAD_DIR)/duty \
	    --simulator "$(CHECK_SIM)" > $(GATING_BAD_DIR)/windows.log 2>&1; then \
	  echo "enable duty accepted a window that ends before it starts"; exit 1; \
	fi
	@grep "^enable duty: FAIL: window idle ends at 20000 ns, not after its start at 50000 ns$$" $(GATING_BAD_DIR)/windows.log
	@if $(PYTHON) scripts/gating_estimate.py --duty $(GATING_CASE)/duty.csv --loads $(GATING_CASE)/loads.csv \
	    --sizes $(GATING_CASE)/sizes.csv $(GATING_PRICES) --out $(GATING_BAD_DIR)/estimate > $(GATING_BAD_DIR)/sizes.log 2>&1; then \
	  echo "gating estimate priced a gate without a group size"; exit 1; \
	fi
	@grep "^gating estimate: FAIL: gate u_window.u_clock_gate of $(GATING_CASE)/duty.csv has no size in $(GATING_CASE)/sizes.csv$$" \
	  $(GATING_BAD_DIR)/sizes.log
	@echo "gating estimate caught the reversed window and the gate without a size"

checks-bad: gating-estimate-bad
