# pad and bonding table of the integration notes, from the final DEF; the
# layout run that made the DEF is named on the command line

.PHONY: pad-table pad-table-bad
PAD_TABLE := doc/pad_table.rst
PAD_TABLE_LEFS := $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef
PAD_TABLE_CHECK = $(PYTHON) flow/pad_table.py --lef $(PAD_TABLE_LEFS) --settings flow/settings.tcl

pad-table:
	@test -n "$(LAYOUT_RUN)" || { echo "pad table: FAIL: name the layout run of $(FINAL_DIR), as in make pad-table LAYOUT_RUN=NAME"; exit 1; }
	$(PAD_TABLE_CHECK) --def $(FINAL_DIR)/$(DESIGN_TOP).def --run $(LAYOUT_RUN) --output $(PAD_TABLE)

pad-table-bad:
	@mkdir -p $(CHECKS_DIR)/pad_table_bad
	@if $(PAD_TABLE_CHECK) --def tests/cases/pad_table_bad/bad.def --run bad \
	    --output $(CHECKS_DIR)/pad_table_bad/pad_table.rst > $(CHECKS_DIR)/pad_table_bad/check.log 2>&1; then \
	  echo "pad table passed a ring with a pad missing"; exit 1; \
	fi
	@grep "^pad table: FAIL: tests/cases/pad_table_bad/bad.def holds 95 pads, not 96$$" $(CHECKS_DIR)/pad_table_bad/check.log
	@echo "pad table caught the missing pad"

checks-bad: pad-table-bad
