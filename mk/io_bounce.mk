# I/O supply current, ring drop and output bus switching noise

IO_BOUNCE_LIBS := $(foreach corner,slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C,\
  $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_$(corner).lib)
IO_BOUNCE = $(PYTHON) scripts/io_bounce.py --lef $(PDK_LIBS)/sg13g2_io/lef/sg13g2_io.lef
IO_BOUNCE_DIR := $(CHECKS_DIR)/io_bounce
IO_BOUNCE_BAD_DIR := $(CHECKS_DIR)/io_bounce_bad
IO_BOUNCE_CASES := tests/cases/io_bounce_bad

.PHONY: check-io-bounce check-io-bounce-bad

check-io-bounce:
	@mkdir -p $(IO_BOUNCE_DIR)
	@$(IO_BOUNCE) --settings flow/settings.tcl --rtl rtl/ascolite.sv --liberty $(IO_BOUNCE_LIBS) \
	  --signoff $(SIGNOFF_DIR) > $(IO_BOUNCE_DIR)/check.log 2>&1; status=$$?; cat $(IO_BOUNCE_DIR)/check.log; \
	  grep -q "^io bounce: pass$$" $(IO_BOUNCE_DIR)/check.log && exit $$status; exit 1

# The bad pad order puts every output on the pair at the south end of the east
# row, which is over the margin at the fast corner with the design's own cells.
# The Liberty and RTL cases are written to the build folder from the kit's
# files and rtl/ascolite.sv by the sed scripts of the case folder.
check-io-bounce-bad:
	@mkdir -p $(IO_BOUNCE_BAD_DIR)
	@if $(IO_BOUNCE) --settings $(IO_BOUNCE_CASES)/settings.tcl --rtl rtl/ascolite.sv --liberty $(IO_BOUNCE_LIBS) \
	    > $(IO_BOUNCE_BAD_DIR)/order.log 2>&1; then \
	  echo "io bounce check passed all outputs on one supply pair"; exit 1; \
	fi
	@grep "^worst IOVSS pad: east 1 with 12.0 outputs$$" $(IO_BOUNCE_BAD_DIR)/order.log
	@grep -E "^sg13g2_io_fast_1p32V_3p6V_m40C .* V at 3 nH, FAIL$$" $(IO_BOUNCE_BAD_DIR)/order.log

	@for lib in $(IO_BOUNCE_LIBS); do \
	  sed -f $(IO_BOUNCE_CASES)/drop_16mA.sed $$lib > $(IO_BOUNCE_BAD_DIR)/$$(basename $$lib) || exit 1; \
	done
	@if $(IO_BOUNCE) --settings flow/settings.tcl --rtl rtl/ascolite.sv \
	    --liberty $(foreach lib,$(IO_BOUNCE_LIBS),$(IO_BOUNCE_BAD_DIR)/$(notdir $(lib))) \
	    > $(IO_BOUNCE_BAD_DIR)/liberty.log 2>&1; then \
	  echo "io bounce check passed a Liberty without the 16 mA pad"; exit 1; \
	fi
	@grep "^io bounce: FAIL .*sg13g2_io_slow_1p08V_3p0V_125C.lib: no cell (sg13g2_IOPadOut16mA) group$$" \
	  $(IO_BOUNCE_BAD_DIR)/liberty.log

	@for case in drive_24mA no_valid_pad default_drive; do \
	  sed -f $(IO_BOUNCE_CASES)/$$case.sed rtl/ascolite.sv > $(IO_BOUNCE_BAD_DIR)/ascolite_$$case.sv || exit 1; \
	  if $(IO_BOUNCE) --settings flow/settings.tcl --rtl $(IO_BOUNCE_BAD_DIR)/ascolite_$$case.sv \
	      --liberty $(IO_BOUNCE_LIBS) > $(IO_BOUNCE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "io bounce check passed the RTL of case $$case"; exit 1; \
	  fi; \
	done
	@grep -E "^io bounce: FAIL .*/ascolite_drive_24mA.sv:[0-9]+: u_pad_out_data_5 has DRIVE_MA\(24\), which is not one of 30, 16$$" \
	  $(IO_BOUNCE_BAD_DIR)/drive_24mA.log
	@grep -E "^io bounce: FAIL .*/ascolite_no_valid_pad.sv: no pad_out instance for out_valid$$" \
	  $(IO_BOUNCE_BAD_DIR)/no_valid_pad.log
	@grep -E "^io bounce: FAIL .*/ascolite_default_drive.sv:[0-9]+: unparsed pad_out line 'pad_out u_pad_out_valid " \
	  $(IO_BOUNCE_BAD_DIR)/default_drive.log
	@echo "io bounce check caught the outputs on one pair, the missing 16 mA pad and the three RTL cases"

checks-bad: check-io-bounce-bad
