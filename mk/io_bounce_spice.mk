# transistor-level bounce of the worst supply pad's outputs, and the output
# pad's crossings of the receiver levels, with ngspice on the kit's netlist

IO_SPICE = $(PYTHON) scripts/io_bounce_spice.py
IO_SPICE_DIR := $(CHECKS_DIR)/io_bounce_spice
IO_SPICE_BAD_DIR := $(CHECKS_DIR)/io_bounce_spice_bad
IO_SPICE_CASES := tests/cases/io_bounce_spice_bad
BUS_CROSSINGS := views/out_pad_crossings.tsv

.PHONY: io-bounce-spice check-io-bounce-spice io-bounce-spice-bad bus-pad-crossings

# About three minutes on four cores. The quiet outputs decide: their level is
# what a receiver sees, while the die's own rails bounce more.
check-io-bounce-spice: io-bounce-spice
io-bounce-spice:
	@mkdir -p $(IO_SPICE_DIR)
	@$(IO_SPICE) bounce --out $(IO_SPICE_DIR) --settings flow/settings.tcl --rtl rtl/ascolite.sv \
	  --liberty $(IO_BOUNCE_LIBS) --threads 4 > $(IO_SPICE_DIR)/bounce.log 2>&1; status=$$?; \
	  cat $(IO_SPICE_DIR)/bounce.log; \
	  grep -q "^io bounce spice: pass$$" $(IO_SPICE_DIR)/bounce.log && exit $$status; exit 1

bus-pad-crossings:
	@mkdir -p $(IO_SPICE_DIR)
	$(IO_SPICE) edges --out $(IO_SPICE_DIR) --table $(BUS_CROSSINGS) --threads 4

# The kit's gate diode alone stops with "Timestep too small" where its bias
# crosses zero; the second deck asks for a level that the gate never reaches.
io-bounce-spice-bad:
	@mkdir -p $(IO_SPICE_BAD_DIR)
	@if $(IO_SPICE) deck $(IO_SPICE_CASES)/stop.sp --out $(IO_SPICE_BAD_DIR) > $(IO_SPICE_BAD_DIR)/stop.log 2>&1; then \
	  echo "io bounce spice passed a run that stopped"; exit 1; \
	fi
	@grep "^io bounce spice: FAIL .*/stop.sp: run did not converge: .*Timestep too small" $(IO_SPICE_BAD_DIR)/stop.log
	@if $(IO_SPICE) deck $(IO_SPICE_CASES)/missing.sp --out $(IO_SPICE_BAD_DIR) > $(IO_SPICE_BAD_DIR)/missing.log 2>&1; then \
	  echo "io bounce spice passed a missing measurement"; exit 1; \
	fi
	@grep "^io bounce spice: FAIL .*/missing.sp: meas tran gate_under .* failed!$$" $(IO_SPICE_BAD_DIR)/missing.log
	@echo "io bounce spice caught the stopped run and the missing measurement"

checks: check-io-bounce-spice
checks-bad: io-bounce-spice-bad
