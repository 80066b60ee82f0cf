# simulator runs of the testbench, four-state, with the kit's cell and SRAM models

SIM_TOOL := poppy
SIM_SEED ?= 1

# one run of the bench: $(1) plusargs, $(2) log; passes when the last line is BENCH PASS
define run_sim
	$(SIM_TOOL) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) -DFUNCTIONAL $(1) +period_ns=10 > $(2) 2>&1 \
	  && test "$$(tail -1 $(2))" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(2) \
	  || { echo "simulator run failed: $(1)"; tail -20 $(2); exit 1; }
endef

# runs of the check benches on netlists and RTL, four-state; the cells' zero
# specify paths are left out
CHECK_SIM = $(SIM_TOOL) sim --seed $(SIM_SEED) --threads $(CHECK_THREADS) -DFUNCTIONAL -nospecify
