# physical flow: synthesis to detailed placement, with its checks

THREADS ?= 8
DESIGN_TOP := ascolite
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
EQUIV_DIR := $(FLOW_DIR)/equiv
SIGN_DIR := $(FLOW_DIR)/signatures
PDK_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref

export PDK_ROOT FLOW_HOME

include tools/tools.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_LIBS := \
  $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  views/process_monitor_slow.lib
SYNTH_LEFS := \
  $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dllrq_1
SYNTH_SDC := constraints/func.sdc
SYNTH_BLACKBOXES := process_monitor
EQUIV_LIBS := $(SYNTH_LIBS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk
BUS_VIEWS := views/out_pad_crossings.tsv views/out_pad_pushout.tsv

NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN := $(FLOW_DIR)/1_floorplan.def
POWER_GRID := $(FLOW_DIR)/2_pdn.def
SCAN_SWAP := $(FLOW_DIR)/3_scan_swap.def
GLOBAL_PLACE := $(FLOW_DIR)/4_global_place.def
SCAN_STITCH := $(FLOW_DIR)/5_scan_stitch.def
DETAIL_PLACE := $(FLOW_DIR)/6_detail_place.def
CLOCK_TREE := $(FLOW_DIR)/7_clock_tree.def
GLOBAL_ROUTE := $(FLOW_DIR)/8_global_route.def
DETAIL_ROUTE := $(FLOW_DIR)/9_detail_route.def
ECO := $(FLOW_DIR)/10_eco.def
FINISH := $(FLOW_DIR)/11_finish.def
HOTSPOTS := $(FLOW_DIR)/reports/hotspots.csv
GRID_ECO := $(FLOW_DIR)/12_grid_eco.def
FINAL_DIR := $(FLOW_DIR)/final
GDS := $(FINAL_DIR)/$(DESIGN_TOP).gds
TIMING_MODES := func mbist
ALL_MODES := func mbist shift capture

.PHONY: synth floorplan pdn scan_swap global_place scan_stitch detail_place placed_timing \
  clock_tree global_route detail_route eco finish hotspots grid_eco gds pictures ir-maps signoff \
  flow flow-ci constraints-check equiv early check-floorplan check-floorplan-bad ci-flow clean-flow
FORCE:

# A stage reruns only when the content of its inputs changes: each one
# depends on a signature file that is rewritten only when the sum differs.
define signature
$(SIGN_DIR)/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call signature,synth,design.json $$(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) views/process_monitor_slow.lib))
$(eval $(call signature,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) views/process_monitor.lef))
$(eval $(call signature,pdn,$(FLOORPLAN) flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call signature,scan_swap,$(POWER_GRID) flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call signature,global_place,$(SCAN_SWAP) flow/global_place.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,scan_stitch,$(GLOBAL_PLACE) flow/scan_stitch.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,detail_place,$(SCAN_STITCH) flow/detail_place.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,placed_timing,$(DETAIL_PLACE) flow/placed_timing.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,clock_tree,$(DETAIL_PLACE) flow/clock_tree.tcl flow/bus_trim.tcl flow/bus_window.tcl $(BUS_VIEWS) flow/clock_report.tcl flow/hold_report.tcl flow/scan_reorder.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,global_route,$(CLOCK_TREE) flow/global_route.tcl flow/route_report.tcl flow/hold_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,detail_route,$(GLOBAL_ROUTE) flow/detail_route.tcl flow/decap.tcl flow/route_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,eco,$(DETAIL_ROUTE) flow/eco.tcl flow/bus_trim.tcl flow/bus_window.tcl $(BUS_VIEWS) tools/hold_repair.tcl flow/route_report.tcl flow/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,finish,$(ECO) flow/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,grid_eco,$(FINISH) $(HOTSPOTS) flow/grid_eco.tcl flow/grid_clearance.tcl $(FLOW_COMMON) $(CONSTRAINTS)))
$(eval $(call signature,gds,$(GRID_ECO) flow/gds.py views/process_monitor.lef))
$(eval $(call signature,ir_before,$(FINISH) flow/export_odb.tcl))
$(eval $(call signature,hotspots,flow/hotspots.py))
$(eval $(call signature,dense_fill,flow/fill_dense.py))
$(eval $(call signature,fill_merge,flow/fill_proxy.py flow/fill_merge.py))
$(eval $(call signature,export_odb,flow/export_odb.tcl flow/settings.tcl))

# Every stage that make signoff runs appends its start and end to a log,
# which flow/stage_times.py turns into a table. The log is no signature input.
STAGE_LOG := $(FLOW_DIR)/reports/stage_times.log
stage_start = @mkdir -p $(dir $(STAGE_LOG)) && echo "$(1) start $$(date +%s)" >> $(STAGE_LOG)
stage_end = @echo "$(1) end $$(date +%s)" >> $(STAGE_LOG)

$(NETLIST): $(SIGN_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call stage_start,synthesis)
	$(run_synthesis)
	$(call stage_end,synthesis)

$(FLOORPLAN): $(SIGN_DIR)/floorplan.sum
	$(call stage_start,floorplan)
	$(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)
	$(call stage_end,floorplan)

$(POWER_GRID): $(SIGN_DIR)/pdn.sum
	$(call stage_start,pdn)
	$(call run_layout,flow/pdn.tcl,$(FLOW_DIR)/2_pdn.log)
	$(call stage_end,pdn)

$(SCAN_SWAP): $(SIGN_DIR)/scan_swap.sum
	$(call stage_start,scan_swap)
	$(call run_layout,flow/scan_swap.tcl,$(FLOW_DIR)/3_scan_swap.log)
	$(call stage_end,scan_swap)

$(GLOBAL_PLACE): $(SIGN_DIR)/global_place.sum
	$(call stage_start,global_place)
	$(call run_layout,flow/global_place.tcl,$(FLOW_DIR)/4_global_place.log)
	$(call stage_end,global_place)

$(SCAN_STITCH): $(SIGN_DIR)/scan_stitch.sum
	$(call stage_start,scan_stitch)
	$(call run_layout,flow/scan_stitch.tcl,$(FLOW_DIR)/5_scan_stitch.log)
	$(call stage_end,scan_stitch)

$(DETAIL_PLACE): $(SIGN_DIR)/detail_place.sum
	$(call stage_start,detail_place)
	$(call run_layout,flow/detail_place.tcl,$(FLOW_DIR)/6_detail_place.log)
	$(call stage_end,detail_place)

$(FLOW_DIR)/reports/placed_timing.txt: $(SIGN_DIR)/placed_timing.sum
	@mkdir -p $(@D)
	@for mode in $(TIMING_MODES); do \
	  MODE=$$mode; export MODE; \
	  $(call run_layout,flow/placed_timing.tcl,$(FLOW_DIR)/7_placed_timing_$$mode.log) || exit 1; \
	done
	cat $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/reports/placed_timing_$(mode).txt) > $@

$(CLOCK_TREE): $(SIGN_DIR)/clock_tree.sum
	$(call stage_start,clock_tree)
	$(call run_layout,flow/clock_tree.tcl,$(FLOW_DIR)/7_clock_tree.log)
	$(call stage_end,clock_tree)

$(GLOBAL_ROUTE): $(SIGN_DIR)/global_route.sum
	$(call stage_start,global_route)
	$(call run_layout,flow/global_route.tcl,$(FLOW_DIR)/8_global_route.log)
	$(call stage_end,global_route)

$(DETAIL_ROUTE): $(SIGN_DIR)/detail_route.sum
	$(call stage_start,detail_route)
	$(call run_layout,flow/detail_route.tcl,$(FLOW_DIR)/9_detail_route.log)
	$(call stage_end,detail_route)

$(ECO): $(SIGN_DIR)/eco.sum
	$(call stage_start,eco)
	$(call run_layout,flow/eco.tcl,$(FLOW_DIR)/10_eco.log)
	$(call stage_end,eco)

$(FINISH): $(SIGN_DIR)/finish.sum
	$(call stage_start,finish)
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/11_finish.log)
	$(call stage_end,finish)

# Drop analysis of the finished layout before the grid ECO, by the sign-off's
# own drop check on a database exported from it; its hot spots drive the ECO.
IR_BEFORE_DIR := $(FLOW_DIR)/ir_before
IR_BEFORE_SIGNOFF := build/signoff/ir_before
$(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb: $(SIGN_DIR)/ir_before.sum
	@mkdir -p $(@D)
	$(call stage_start,ir_before_export)
	FLOW_DIR=$(FLOW_DIR) EXPORT_DEF=$(FINISH) EXPORT_ODB=$@ openroad -no_init -no_splash -exit flow/export_odb.tcl \
	  > $(IR_BEFORE_DIR)/export_odb.log 2>&1 || { tail -30 $(IR_BEFORE_DIR)/export_odb.log; exit 1; }
	$(call stage_end,ir_before_export)

$(IR_BEFORE_SIGNOFF)/report.json: $(IR_BEFORE_DIR)/final/$(DESIGN_TOP)_signoff.odb
	$(call stage_start,ir_before)
	signoff run signoff/$(DESIGN_TOP).toml --only ir -D flow=$(IR_BEFORE_DIR) --out $(IR_BEFORE_SIGNOFF) \
	  > $(IR_BEFORE_DIR)/signoff_ir.log 2>&1 || { tail -30 $(IR_BEFORE_DIR)/signoff_ir.log; exit 1; }
	$(call stage_end,ir_before)

$(HOTSPOTS): $(IR_BEFORE_SIGNOFF)/report.json $(SIGN_DIR)/hotspots.sum
	@mkdir -p $(@D)
	$(call stage_start,hotspots)
	$(PYTHON) flow/hotspots.py $(IR_BEFORE_SIGNOFF)/ir $(FINISH) $@
	$(call stage_end,hotspots)

$(GRID_ECO): $(SIGN_DIR)/grid_eco.sum
	$(call stage_start,grid_eco)
	HOTSPOTS=$(HOTSPOTS) $(call run_layout,flow/grid_eco.tcl,$(FLOW_DIR)/12_grid_eco.log)
	$(call stage_end,grid_eco)

# layout merge, seal ring and metal fill in KLayout with the kit's technology
KLAYOUT_BATCH := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
UNFILLED_GDS := $(FINAL_DIR)/$(DESIGN_TOP)_unfilled.gds

$(UNFILLED_GDS): $(SIGN_DIR)/gds.sum
	$(call stage_start,gds_merge)
	FLOW_DIR=$(FLOW_DIR) $(KLAYOUT_BATCH) -r flow/gds.py > $(FLOW_DIR)/12_gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_gds.log; exit 1; }
	$(call stage_end,gds_merge)

# The kit's fill runs on the real layout for the metals. Its Activ and
# GatPoly fill does not finish on a die of this size, so it runs on a
# stand-in that holds every instance as a box, and the result is merged.
METAL_FILLED_GDS := $(FINAL_DIR)/$(DESIGN_TOP)_metal_filled.gds
$(METAL_FILLED_GDS): $(UNFILLED_GDS)
	$(call stage_start,kit_fill)
	$(KLAYOUT_BATCH) -r $(KIT_FILLER) -rd output_file=$@.partial.gds -rd no_activ $< \
	  > $(FLOW_DIR)/13_fill.log 2>&1 || { tail -30 $(FLOW_DIR)/13_fill.log; exit 1; }
	mv $@.partial.gds $@
	$(call stage_end,kit_fill)

# The kit's metal fill leaves Metal2 to Metal5 short of the density rules
# over the routed logic, so a second pass per metal fills the gaps between
# routes. make signoff runs the four passes side by side.
DENSE_FILL := $(foreach metal,Met2 Met3 Met4 Met5,$(FINAL_DIR)/dense_fill_$(metal).gds)
$(FINAL_DIR)/dense_fill_%.gds: $(METAL_FILLED_GDS) $(SIGN_DIR)/dense_fill.sum
	$(call stage_start,dense_fill_$*)
	FILL_METAL=$* FLOW_DIR=$(FLOW_DIR) klayout -zz -r flow/fill_dense.py > $(FLOW_DIR)/13_fill_$*.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/13_fill_$*.log; exit 1; }
	$(call stage_end,dense_fill_$*)

$(GDS): $(METAL_FILLED_GDS) $(DENSE_FILL) $(SIGN_DIR)/fill_merge.sum
	$(call stage_start,fill_merge)
	FLOW_DIR=$(FLOW_DIR) klayout -zz -r flow/fill_proxy.py >> $(FLOW_DIR)/13_fill.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/13_fill.log; exit 1; }
	$(KLAYOUT_BATCH) -r $(KIT_FILLER) -rd output_file=$(FINAL_DIR)/fill_proxy_filled.gds -rd no_metal -rd no_topmetal \
	  $(FINAL_DIR)/fill_proxy.gds >> $(FLOW_DIR)/13_fill.log 2>&1 || { tail -30 $(FLOW_DIR)/13_fill.log; exit 1; }
	FLOW_DIR=$(FLOW_DIR) klayout -zz -r flow/fill_merge.py >> $(FLOW_DIR)/13_fill.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/13_fill.log; exit 1; }
	mv $@.partial.gds $@
	$(call stage_end,fill_merge)

SIGNOFF_ODB := $(FINAL_DIR)/$(DESIGN_TOP)_signoff.odb
$(SIGNOFF_ODB): $(GRID_ECO) $(SIGN_DIR)/export_odb.sum
	$(call stage_start,export_odb)
	FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -exit flow/export_odb.tcl > $(FLOW_DIR)/12_export_odb.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/12_export_odb.log; exit 1; }
	$(call stage_end,export_odb)

# pictures for the documents, from the placed and the final DEF
pictures: $(DETAIL_PLACE) $(GRID_ECO) flow/picture.py
	PICTURE_SOURCE=$(DETAIL_PLACE) PICTURE_KIND=placed PICTURE_PNG=doc/$(DESIGN_TOP)_placed.png klayout -zz -r flow/picture.py
	PICTURE_SOURCE=$(FINAL_DIR)/$(DESIGN_TOP).def PICTURE_KIND=routed PICTURE_PNG=doc/$(DESIGN_TOP)_layout.png klayout -zz -r flow/picture.py

SIGNOFF_DIR := build/signoff/full
# --release for the release run, --record to write runs/signoff.csv
SIGNOFF_FLAGS ?=

# drop maps of both rails at 1.25 times the power-virus power, from the node
# voltages of the sign-off run's drop analysis, into the build's reports
ir-maps: flow/ir_map.py
	$(PYTHON) flow/ir_map.py $(SIGNOFF_DIR)/ir $(FLOW_DIR)/reports/ir --def $(FINAL_DIR)/$(DESIGN_TOP).def --lef $(CHECK_LEFS) \
	  $(RUN_NAMES)

SIGNOFF_STAGES := synthesis floorplan pdn scan_swap global_place scan_stitch detail_place clock_tree global_route \
  detail_route eco finish ir_before_export ir_before hotspots grid_eco gds_merge kit_fill \
  $(foreach metal,Met2 Met3 Met4 Met5,dense_fill_$(metal)) fill_merge export_odb signoff_run own_checks
STAGE_TABLE = $(PYTHON) flow/stage_times.py $(STAGE_LOG) $(FLOW_DIR)/reports/stage_times.txt $(SIGNOFF_STAGES)

# The GDS is built in three sub-makes, so that the four dense fill passes run
# side by side and every other stage runs alone on THREADS threads. Sign-off
# and the project's own checks then both run, and either failing fails the
# target. The sign-off command has a line of its own, because make -n runs
# every line that calls make.
signoff:
	@mkdir -p $(dir $(STAGE_LOG)) && echo "run start $$(date +%s)" > $(STAGE_LOG)
	@$(MAKE) --no-print-directory $(METAL_FILLED_GDS) || { $(STAGE_TABLE); exit 1; }
	@$(MAKE) --no-print-directory -j4 $(DENSE_FILL) || { $(STAGE_TABLE); exit 1; }
	@$(MAKE) --no-print-directory $(GDS) $(SIGNOFF_ODB) || { $(STAGE_TABLE); exit 1; }
	$(call stage_start,signoff_run)
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) \
	  || echo "signoff_run failed $$(date +%s)" >> $(STAGE_LOG)
	$(call stage_end,signoff_run)
	$(call stage_start,own_checks)
	$(MAKE) --no-print-directory checks CHECK_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v \
	  TM2_INPUTS="$(POWER_GRID) $(FINAL_DIR)/$(DESIGN_TOP).def $(GDS)" CLOCK_REPORT=$(FLOW_DIR)/reports/clock_routed.txt \
	  || echo "own_checks failed $$(date +%s)" >> $(STAGE_LOG)
	$(call stage_end,own_checks)
	@$(STAGE_TABLE)
	@! grep -E "^(signoff_run|own_checks) failed" $(STAGE_LOG)

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(POWER_GRID)
scan_swap: $(SCAN_SWAP)
global_place: $(GLOBAL_PLACE)
scan_stitch: $(SCAN_STITCH)
detail_place: $(DETAIL_PLACE)
placed_timing: $(FLOW_DIR)/reports/placed_timing.txt
clock_tree: $(CLOCK_TREE)
global_route: $(GLOBAL_ROUTE)
detail_route: $(DETAIL_ROUTE)
eco: $(ECO)
finish: $(FINISH)
hotspots: $(HOTSPOTS)
grid_eco: $(GRID_ECO)
gds: $(GDS)
flow: placed_timing check-floorplan

# every mode's constraints read clean and leave no endpoint unconstrained
constraints-check: $(SCAN_STITCH) flow/check_constraints.tcl
	@for mode in $(ALL_MODES); do \
	  MODE=$$mode; export MODE; \
	  $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/constraints_$$mode.log) || exit 1; \
	  echo "constraints of mode $$mode: clean"; \
	done

$(FLOW_DIR)/5_scan_stitch_functional.v: $(SCAN_STITCH) flow/functional_netlist.tcl
	$(call run_layout,flow/functional_netlist.tcl,$(FLOW_DIR)/5_functional_netlist.log)

equiv: $(FLOW_DIR)/5_scan_stitch_functional.v
	$(call run_equivalence,$(FLOW_DIR)/5_scan_stitch_functional.v)

early: $(SCAN_STITCH)
	signoff run signoff/$(DESIGN_TOP).toml --early $(SCAN_STITCH) --out $(FLOW_DIR)/early

# floorplan and scan targets on the placed design
check-floorplan: export CHECK_DEF := $(SCAN_STITCH)
check-floorplan: $(SCAN_STITCH) scripts/check_floorplan.tcl
	$(call run_layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	@grep "^check:" $(FLOW_DIR)/check_floorplan.log

# the same check must fail on a floorplan that breaks its targets
check-floorplan-bad: export CHECK_DEF := tests/cases/floorplan_bad/bad.def
check-floorplan-bad: FLOW_DIR := $(FLOW_DIR)/bad_case
check-floorplan-bad: scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_DIR)
	@if ( $(call run_layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check.log) ); then \
	  echo "floorplan check passed a bad floorplan"; exit 1; \
	fi
	@grep "^check: FAIL" $(FLOW_DIR)/check.log
	@echo "floorplan check caught the bad floorplan"

# continuous integration: flow through scan stitching after global placement
ci-flow: $(SCAN_STITCH) constraints-check check-floorplan check-floorplan-bad equiv early

clean-flow:
	rm -rf $(FLOW_DIR)

# end of physical flow

# bench, model and sign-off checks

PYTHON ?= python3
BENCH_TOP := tb_ascolite
SIM_DIR := build/sim
CHECK_DIR := build/check
KIT_MODELS := \
  $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_LIBS)/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_LIBS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

include tools/sim.mk

.PHONY: test model-test sim function signoff-function cases

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# regenerate the bench's case files from the model
cases:
	$(PYTHON) tests/gen_cases.py

$(SIM_DIR)/files.f: design.json
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+tb $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

# every bench run in the four-state simulator
sim: $(SIM_DIR)/files.f
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	  $(call run_sim,$$args,$$log) || exit 1; \
	  echo "simulator: $$args: BENCH PASS"; \
	done

# sign-off of the sources: lock, design, bench, mutants and coverage
function:
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,mutants,coverage --out $(CHECK_DIR)/function

test: model-test function sim ci-flow checks-bad

# project checks that sign-off does not make

CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_NETLIST ?= $(FLOW_DIR)/5_scan_stitch.v
SCAN_REPORT ?= $(FLOW_DIR)/5_scan_stitch.log
TM2_INPUTS ?= $(POWER_GRID)
CLOCK_REPORT ?= $(FLOW_DIR)/reports/clock_tree.txt
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_LEFS := \
  $(PLATFORM_LEF)/sg13g2_tech.lef \
  $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(PDK_LIBS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  views/process_monitor.lef
KIT_CELLS := $(PDK_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
DELAYED_CELLS := $(CHECKS_DIR)/models/sg13g2_stdcell.v
CHECK_MODELS = $(subst $(KIT_CELLS),$(DELAYED_CELLS),$(KIT_MODELS)) rtl/process_monitor.sv scripts/bondpad_model.sv
NETLIST_CHECK_ENV = CHECK_SIM="$(CHECK_SIM)" CELL_MODELS="$(CHECK_MODELS)"

.PHONY: checks checks-bad check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
  check-tm2-spacing check-tm2-spacing-bad check-targets check-targets-bad

# The kit's flop and latch models give Q no delay, so in an event simulator a
# flop behind more clock buffers can take its neighbour's new value. A copy
# gives Q 0.1 ns.
$(DELAYED_CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	sed -E 's/^([[:space:]]*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@
	@grep -q 'buf #0.1 (Q,' $@ || { echo "no flop output found in $<"; rm $@; exit 1; }

# every chain shifts a random pattern from its lane pin to its out_data pin
check-scan-shift: $(DELAYED_CELLS)
	$(NETLIST_CHECK_ENV) scripts/check_scan_shift.sh $(CHECK_NETLIST) $(SCAN_REPORT) $(CHECKS_DIR)/scan_shift

check-scan-shift-bad: $(DELAYED_CELLS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	sed -f tests/cases/scan_shift/break_chain.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/scan_shift_bad/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift_bad/netlist.v || { echo "no chain was broken"; exit 1; }
	@if $(NETLIST_CHECK_ENV) scripts/check_scan_shift.sh $(CHECKS_DIR)/scan_shift_bad/netlist.v $(SCAN_REPORT) \
	    $(CHECKS_DIR)/scan_shift_bad > $(CHECKS_DIR)/scan_shift_bad/check.log 2>&1; then \
	  echo "scan shift check passed a broken chain"; exit 1; \
	fi
	@grep "^SCAN FAIL: [0-9]* bits wrong" $(CHECKS_DIR)/scan_shift_bad/sim.log
	@echo "scan shift check caught the broken chain"

# no control output is unknown from a few cycles after reset
check-reset-x: $(DELAYED_CELLS)
	$(NETLIST_CHECK_ENV) scripts/check_reset_x.sh $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x

check-reset-x-bad: $(DELAYED_CELLS)
	@mkdir -p $(CHECKS_DIR)/reset_x_bad
	sed -f tests/cases/reset_x/cut_reset.sed $(CHECK_NETLIST) > $(CHECKS_DIR)/reset_x_bad/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x_bad/netlist.v || { echo "no reset pin was cut"; exit 1; }
	@if $(NETLIST_CHECK_ENV) scripts/check_reset_x.sh $(CHECKS_DIR)/reset_x_bad/netlist.v \
	    $(CHECKS_DIR)/reset_x_bad > $(CHECKS_DIR)/reset_x_bad/check.log 2>&1; then \
	  echo "reset check passed a cut reset"; exit 1; \
	fi
	@grep "^RESET X FAIL: [0-9]* samples" $(CHECKS_DIR)/reset_x_bad/sim.log
	@echo "reset check caught the cut reset"

# TopMetal2 wide-line spacing on the power grid and the final layout
check-tm2-spacing:
	@test -n "$(PYTHON_EXE)" || { echo "tm2 spacing: FAIL: no Python with the layout module"; exit 1; }
	@for input in $(TM2_INPUTS); do \
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $$input $(PLATFORM_LEF)/sg13g2_tech.lef || exit 1; \
	done

check-tm2-spacing-bad:
	@mkdir -p $(CHECKS_DIR)/tm2_spacing_bad
	@if $(PYTHON_EXE) scripts/check_tm2_spacing.py tests/cases/tm2_spacing/close_lines.def \
	    > $(CHECKS_DIR)/tm2_spacing_bad/check.log 2>&1; then \
	  echo "spacing check passed two close lines"; exit 1; \
	fi
	@grep "FAIL: 1 places" $(CHECKS_DIR)/tm2_spacing_bad/check.log
	@echo "spacing check caught the close lines"

# floorplan utilization, clock tree, merge latency and clock-path slew
$(CHECKS_DIR)/targets/latency.log: $(SIM_DIR)/files.f scripts/merge_latency_monitor.sv FORCE
	@mkdir -p $(@D)
	@(cat $(SIM_DIR)/files.f; echo scripts/merge_latency_monitor.sv) > $(@D)/latency.f
	-$(CHECK_SIM) -f $(@D)/latency.f --top $(BENCH_TOP) +test=workload +period_ns=10 > $@ 2>&1

TARGETS_CHECK = $(PYTHON) scripts/check_targets.py --floorplan $(SCAN_SWAP) --lef $(CHECK_LEFS) --constraints constraints

check-targets: $(CHECKS_DIR)/targets/latency.log
	$(TARGETS_CHECK) --clock-report $(CLOCK_REPORT) --latency-log $<

check-targets-bad:
	@mkdir -p $(CHECKS_DIR)/targets_bad
	@if $(PYTHON) scripts/check_targets.py --floorplan tests/cases/floorplan_bad/bad.def --lef $(CHECK_LEFS) \
	    --constraints constraints --clock-report tests/cases/targets/clock_tree.txt \
	    --latency-log tests/cases/targets/latency.log > $(CHECKS_DIR)/targets_bad/check.log 2>&1; then \
	  echo "targets check passed figures over their limits"; exit 1; \
	fi
	@grep -E "^target (utilization_at_floorplan|skew_core_clk|insertion_lane_capture|merge_to_out_queue): limit .*, measured [0-9.]+.*FAIL$$" \
	  $(CHECKS_DIR)/targets_bad/check.log | tee $(CHECKS_DIR)/targets_bad/caught.txt
	@test "$$(wc -l < $(CHECKS_DIR)/targets_bad/caught.txt)" -eq 4
	@if $(PYTHON) scripts/check_targets.py --floorplan tests/cases/targets/util_high.def --lef $(CHECK_LEFS) \
	    --constraints constraints --clock-report tests/cases/targets/clock_tree.txt \
	    --latency-log tests/cases/targets/latency.log > $(CHECKS_DIR)/targets_bad/high.log 2>&1; then \
	  echo "targets check passed a core over its utilization"; exit 1; \
	fi
	@grep -E "^target utilization_at_floorplan: limit .*, measured 5[4-9]\.[0-9]+% .*FAIL$$" $(CHECKS_DIR)/targets_bad/high.log
	@echo "targets check caught the figures over their limits"

checks-bad: check-scan-shift-bad check-reset-x-bad check-tm2-spacing-bad check-targets-bad

checks: checks-bad check-scan-shift check-reset-x check-tm2-spacing check-targets

# further targets, one file each
include $(sort $(wildcard mk/*.mk))
