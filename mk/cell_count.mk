# cells of the synthesized netlist by unit, for the README
.PHONY: cell-count
cell-count: $(NETLIST) flow/cell_breakdown.py
	$(PYTHON) flow/cell_breakdown.py $(NETLIST) runs/cell_count.rst
