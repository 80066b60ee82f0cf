# current density of the supply grid at 1.25 times the virus load and of the
# busiest signal nets, on the sign-off run's drop analysis and parasitics

EM_DIR ?= $(FLOW_DIR)/reports
EM_DATABASE ?= $(SIGNOFF_DIR)/layout/final.odb
EM_SHAPES ?= $(EM_DIR)/em_shapes.txt
EM_REPORT ?= $(EM_DIR)/em.txt
EM_BAD_DIR := $(CHECKS_DIR)/em_bad
EM_LIBS_SLOW := $(SYNTH_LIBS)
EM_LIBS_FAST := \
  $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  views/process_monitor_fast.lib
EM_CHECK = $(PYTHON) flow/em_check.py

.PHONY: check-em check-em-bad

check-em: flow/em_check.py flow/em_shapes.tcl
	@mkdir -p $(EM_DIR)
	EM_DATABASE=$(EM_DATABASE) EM_SHAPES=$(EM_SHAPES) EM_NETS="VDD VSS" \
	  openroad -no_init -no_splash -threads 4 -exit flow/em_shapes.tcl > $(EM_DIR)/em_shapes.log 2>&1 \
	  || { tail -20 $(EM_DIR)/em_shapes.log; exit 1; }
	@grep -q "^em shapes: wrote" $(EM_DIR)/em_shapes.log || { echo "em: FAIL no supply shapes written"; exit 1; }
	$(EM_CHECK) --shapes $(EM_SHAPES) --ir $(SIGNOFF_DIR)/ir --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --spef-slow $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef-fast $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
	  --liberty-slow $(EM_LIBS_SLOW) --liberty-fast $(EM_LIBS_FAST) --report $(EM_REPORT)

# a narrowed strap, a current file without its header and a missing rail
check-em-bad: flow/em_check.py
	@mkdir -p $(EM_BAD_DIR)
	@if $(EM_CHECK) --shapes tests/cases/em_bad/shapes.txt --ir tests/cases/em_bad/narrow --no-signals --report $(EM_BAD_DIR)/narrow.txt \
	    > $(EM_BAD_DIR)/narrow.log 2>&1; then \
	  echo "current density check passed a narrowed strap"; exit 1; \
	fi
	@grep "^rail VDD: FAIL worst ratio 1.250, 1 of [0-9]* segments and vias over$$" $(EM_BAD_DIR)/narrow.log
	@if $(EM_CHECK) --shapes tests/cases/em_bad/shapes.txt --ir tests/cases/em_bad/no_header --no-signals --report $(EM_BAD_DIR)/no_header.txt \
	    > $(EM_BAD_DIR)/no_header.log 2>&1; then \
	  echo "current density check passed a current file without its header"; exit 1; \
	fi
	@grep "^rail VDD: FAIL .*/VDD.current.csv has no current header" $(EM_BAD_DIR)/no_header.log
	@grep "^rail VSS: FAIL cannot read currents .*/VSS.current.csv" $(EM_BAD_DIR)/no_header.log
	@echo "current density check caught the narrowed strap, the missing header and the missing rail"

checks: check-em
checks-bad: check-em-bad
