# The kit's antenna deck counts a gate as protected once any metal joins it to
# a driver, even when only a higher metal does so. A run-time copy that counts
# only diodes is run once on the final GDS; it is not committed.
ANTENNA_DIR := build/antenna_strict
KIT_ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-strict
antenna-strict: $(ANTENNA_DIR)/antenna.lyrdb

$(ANTENNA_DIR)/strict.drc: $(KIT_ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" -eq 4

$(ANTENNA_DIR)/antenna.lyrdb: $(GDS) $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(GDS)) -rd topcell=$(DESIGN_TOP) -rd report=$(abspath $@.partial) \
	  > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	mv $@.partial $@
	@echo "strict antenna deck: $$(grep -c '<item>' $@) markers in $@"
