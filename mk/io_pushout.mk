# delay push-out of a bus output when every output of its supply pair
# switches the same way, with ngspice on the kit's netlist

BUS_PUSHOUT := views/out_pad_pushout.tsv
BUS_PUSHOUT_DIR := $(CHECKS_DIR)/io_pushout

.PHONY: bus-pad-pushout

# About two minutes on four cores. The table stays on the worst pair's deck:
# on the ring deck (--layout) the fast run with the whole bus switching stops
# on a singular matrix, and its figures, read from the logs, lie below this
# deck's (0.060 against 0.125 ns at fast), so this table overstates the
# push-out.
bus-pad-pushout:
	@mkdir -p $(BUS_PUSHOUT_DIR)
	$(PYTHON) scripts/io_pushout_spice.py --out $(BUS_PUSHOUT_DIR) --table $(BUS_PUSHOUT) --settings flow/settings.tcl \
	  --rtl rtl/ascolite.sv --threads 4
