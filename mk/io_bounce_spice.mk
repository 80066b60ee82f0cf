# transistor-level bounce of the bus on the pad ring of the final layout, and
# the output pad's crossings of the receiver levels, with ngspice on the kit's
# netlist

IO_SPICE = $(PYTHON) scripts/io_bounce_spice.py
IO_SPICE_DIR := $(CHECKS_DIR)/io_bounce_spice
IO_SPICE_BAD_DIR := $(CHECKS_DIR)/io_bounce_spice_bad
IO_SPICE_CASES := tests/cases/io_bounce_spice_bad
IO_RING_BAD_DIR := $(CHECKS_DIR)/io_ring_bad
IO_RING_CASES := tests/cases/io_ring_bad
BUS_CROSSINGS := views/out_pad_crossings.tsv

.PHONY: io-bounce-spice check-io-bounce-spice io-bounce-spice-bad bus-pad-crossings check-io-ring-bad

# The deck is the whole pad ring of the final layout, so the lane-input check
# shares it. About 20 minutes on six cores. The quiet outputs decide: their
# level is what a receiver sees, while the die's own rails bounce more.
check-io-bounce-spice: io-bounce-spice
io-bounce-spice:
	@mkdir -p $(IO_SPICE_DIR)
	@$(IO_SPICE) bounce --out $(IO_SPICE_DIR) --layout $(FINAL_DIR)/$(DESIGN_TOP).def \
	  --threads 6 > $(IO_SPICE_DIR)/bounce.log 2>&1; status=$$?; \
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

# The ring's cells and pad nets are cut from the release layout, so this runs
# without one. A reduced deck (the bus falling once, fast corner, 3 nH) keeps it
# to about four minutes on three cores. Without the other pad cells, and with
# every cell lumped on the worst pair, the quiet output must fall. The judge
# must also reject figures in which a variant did not move.
check-io-ring-bad:
	@rm -rf $(IO_RING_BAD_DIR) && mkdir -p $(IO_RING_BAD_DIR)
	@$(IO_SPICE) variants --layout $(IO_RING_CASES)/ring.def --out $(IO_RING_BAD_DIR) \
	  --figures $(IO_RING_BAD_DIR)/figures.tsv --threads 3 > $(IO_RING_BAD_DIR)/variants.log 2>&1; status=$$?; \
	  cat $(IO_RING_BAD_DIR)/variants.log; \
	  grep -q "^io ring variants: pass$$" $(IO_RING_BAD_DIR)/variants.log && exit $$status; exit 1
	@if $(IO_SPICE) judge-variants $(IO_RING_CASES)/unmoved.tsv > $(IO_RING_BAD_DIR)/unmoved.log 2>&1; then \
	  cat $(IO_RING_BAD_DIR)/unmoved.log; echo "io ring variants passed a bare deck that did not move"; exit 1; \
	fi
	@grep "^bare .*NOT MOVED$$" $(IO_RING_BAD_DIR)/unmoved.log
	@grep "^io ring variants: FAIL 1 variants did not move" $(IO_RING_BAD_DIR)/unmoved.log
	@echo "io ring variants moved the quiet output as expected, and the judge caught the one that did not"

checks: check-io-bounce-spice
checks-bad: io-bounce-spice-bad check-io-ring-bad
