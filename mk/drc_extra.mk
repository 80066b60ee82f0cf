# the kit's extra DRC rules on the final GDS, from a copy of the sign-off
# configuration with the rules switched on
DRC_EXTRA_RULES ?= true
DRC_EXTRA_CONFIG := build/signoff_extra/$(DESIGN_TOP).toml
DRC_EXTRA_OUT := build/signoff/drc_extra

.PHONY: drc-extra
drc-extra: $(GDS) $(SIGNOFF_ODB)
	@mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = $(DRC_EXTRA_RULES)/' signoff/$(DESIGN_TOP).toml > $(DRC_EXTRA_CONFIG)
	grep -q '^extra_rules = $(DRC_EXTRA_RULES)$$' $(DRC_EXTRA_CONFIG)
	signoff run $(DRC_EXTRA_CONFIG) --only drc --out $(DRC_EXTRA_OUT)
