# signal and clock wire on Metal1 to Metal5 alone, measured on the routed
# database (a DEF read with the flow's LEFs, or an .odb written by openroad)

ROUTED_DB ?= $(FINAL_DIR)/$(DESIGN_TOP).def
ROUTING_CHECK = ROUTED_LEFS="$(CHECK_LEFS)" openroad -no_init -no_splash -threads 1 -exit scripts/check_routing_layers.tcl
ROUTING_LOG = $(CHECKS_DIR)/routing_layers/check.log
ROUTING_BAD_LOG = $(CHECKS_DIR)/routing_layers_bad/check.log

.PHONY: check-routing-layers check-routing-layers-bad

check-routing-layers:
	@mkdir -p $(dir $(ROUTING_LOG))
	@ROUTED_DB=$(ROUTED_DB) $(ROUTING_CHECK) > $(ROUTING_LOG) 2>&1 \
	  || { sed -n '/^routed database:/,$$p' $(ROUTING_LOG) | grep . || tail -20 $(ROUTING_LOG); exit 1; }
	@sed -n '/^routed database:/,$$p' $(ROUTING_LOG)
	@grep -q "^routing layers: pass" $(ROUTING_LOG) || { echo "routing layers: FAIL no verdict in $(ROUTING_LOG)"; exit 1; }

check-routing-layers-bad:
	@mkdir -p $(dir $(ROUTING_BAD_LOG))
	@if ROUTED_DB=tests/cases/routing_layers_bad/bad.def $(ROUTING_CHECK) > $(ROUTING_BAD_LOG) 2>&1; then \
	  echo "routing layer check passed a signal wire on TopMetal1"; exit 1; \
	fi
	@grep "^routing layers: FAIL 1 wires, 0 vias and 0 port pins off the pads above Metal5, on 1 nets (first mid)$$" \
	  $(ROUTING_BAD_LOG)
	@echo "routing layer check caught the signal wire on TopMetal1"

checks: check-routing-layers
checks-bad: check-routing-layers-bad
