# Decap cell capacitance from the kit's models, and the charge and droop
# estimate of the regions that the decap serves, from the sign-off run.
DECAP_DIR := $(FLOW_DIR)/decap
DECAP_SIGNOFF ?= $(SIGNOFF_DIR)

.PHONY: decap-capacitance decap-estimate
decap-capacitance: scripts/decap_capacitance.sp
	@mkdir -p $(DECAP_DIR)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_DIR)/
	sed -e "s|@STDCELL_SPICE@|$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice|" \
	  scripts/decap_capacitance.sp > $(DECAP_DIR)/decap_capacitance.sp
	cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1 \
	  || { tail -20 decap_capacitance.log; exit 1; }
	@grep -E "^decap_[48]_ff" $(DECAP_DIR)/decap_capacitance.log || { echo "decap capacitance: no result"; exit 1; }

decap-estimate: $(FINAL_DIR)/$(DESIGN_TOP).def flow/decap_estimate.py
	@mkdir -p $(DECAP_DIR)
	$(PYTHON) flow/decap_estimate.py $(FINAL_DIR)/$(DESIGN_TOP).def $(DECAP_SIGNOFF)/power/instances.tsv \
	  $(DECAP_SIGNOFF)/ir/VDD.log $(DECAP_DIR)/estimate.rst
