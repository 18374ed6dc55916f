# Physical flow on OpenROAD-flow-scripts, one stage a target

FLOW_CONFIG ?= flow/config.mk
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base

# A committed state of the design for a recorded run: make place FLOW_COMMIT=HEAD
ifneq ($(FLOW_COMMIT),)
FLOW_SOURCE := $(abspath $(FLOW_WORK))/source/$(shell git rev-parse --short $(FLOW_COMMIT))
$(shell mkdir -p $(FLOW_SOURCE) && git archive $(FLOW_COMMIT) design.json rtl constraints | tar -x -C $(FLOW_SOURCE))
export DESIGN_ROOT = $(FLOW_SOURCE)
endif

# The platform assigns DONT_USE_CELLS itself, so our list goes on make's command line.
# DFFHQx4 has no scan twin: without it the flops map to DFFHQN, which scan_replace.tcl swaps for SDFH.
# SLVT cells come only from the threshold swaps of the route ECO stage.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/mebsuta_cra/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mebsuta_cra/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mebsuta_cra/$(FLOW_VARIANT)

.PHONY: synth floorplan global_place place cts global_route route route_eco final flow_hashes check_floorplan

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
global_route: $(FLOW_STAMPS)/global_route.done
route: $(FLOW_STAMPS)/route.done
route_eco: $(FLOW_STAMPS)/route_eco.done
final: $(FLOW_STAMPS)/final.done

# Stage hashes
# Each stage's hash covers the content of its inputs and its settings as ORFS expands them,
# and a hash file is rewritten only when it changes, so file dates never trigger a stage.
# The stages after placement see more settings (FLOW_STAGE in config.mk), so they are read apart.
flow_hashes:
	@mkdir -p $(FLOW_STAMPS)
	@$(ORFS) FLOW_STAGE=final vars >/dev/null
	@mv $(FLOW_OBJECTS)/vars.sh $(FLOW_OBJECTS)/vars_late.sh
	@$(ORFS) vars >/dev/null
	@python3 flow/stage_hash.py $(FLOW_OBJECTS)/vars.sh $(FLOW_STAMPS) $(FLOW_OBJECTS)/vars_late.sh

$(FLOW_STAMPS)/%.hash: flow_hashes ;

# Synthesis
$(FLOW_STAMPS)/yosys.done: $(FLOW_STAMPS)/yosys.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# A change of constraints alone rereads the netlist with the new SDC.
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash $(FLOW_STAMPS)/yosys.done
	cp $$($(ORFS) print-SDC_FILE | sed -n 's/^SDC_FILE: //p') $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# Floorplan, macros, taps and power grid
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# Placement through detailed placement
global_place: $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# Clock tree, from the placed database
# Hold is repaired apart, one corner and one mode a session (hold_repair.tcl says why).
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	$(ORFS) FLOW_STAGE=cts do-cts
	CRA_HOLD_SCOPE=decoder bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_repair.tcl
	CRA_HOLD_SCOPE=decoder CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_repair.tcl
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_repair.tcl
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_repair.tcl
	CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_repair.tcl
	CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_repair.tcl
	touch $@

# Global route with repair and antennas, from the clock tree database, then
# hold repair in func on global route parasitics, one corner a session
# (grt_hold.tcl says why, and why not in shift).
$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.hash $(FLOW_STAMPS)/cts.done
	$(ORFS) FLOW_STAGE=grt do-5_1_grt
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/grt_hold.tcl
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/grt_hold.tcl
	touch $@

# Detailed route, from the global route database, up to DETAILED_ROUTE_END_ITERATION
# The router's own database stays apart for the ECO stage.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/global_route.done
	$(ORFS) FLOW_STAGE=route do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb
	touch $@

# Route ECO on the router's database, the slew and hold ECO after the
# threshold swaps (hold_eco.tcl: slew repair at SS and FF, three hold repair
# sessions, then the router on their nets), then filler cells
$(FLOW_STAMPS)/route_eco.done: $(FLOW_STAMPS)/route_eco.hash $(FLOW_STAMPS)/route.done
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/route_eco.tcl
	CRA_MODE=func bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_guard.tcl
	CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_guard.tcl
	CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_guard.tcl
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/vt_swap_list.tcl
	bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/vt_swap_apply.tcl
	rm -f $(FLOW_RESULTS)/hold_eco_nets.txt
	CRA_HOLD_ECO_STEP=design CRA_MODE=func bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_eco.tcl
	CRA_HOLD_ECO_STEP=design CRA_MODE=func bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_eco.tcl
	CRA_HOLD_ECO_STEP=repair CRA_MODE=func bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_eco.tcl
	CRA_HOLD_ECO_STEP=repair CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh fast flow/hold_eco.tcl
	CRA_HOLD_ECO_STEP=repair CRA_MODE=shift bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_eco.tcl
	CRA_HOLD_ECO_STEP=route bash flow/one_corner.sh $(FLOW_OBJECTS)/vars_late.sh slow flow/hold_eco.tcl
	$(ORFS) FLOW_STAGE=route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Metal fill, final report and views, GDS, from the routed database
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/route_eco.done
	$(ORFS) FLOW_STAGE=final do-finish
	$(ORFS) FLOW_STAGE=final do-gds
	touch $@

# Floorplan and scan targets on the placed design
check_floorplan:
	python3 scripts/check_floorplan.py --floorplan $(FLOW_RESULTS)/2_1_floorplan.odb \
		--placed $(lastword $(wildcard $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/3_place.odb)) \
		--config $(FLOW_CONFIG) --variant $(FLOW_VARIANT)

# Unit sizes
# The flow's synthesis once more in a variant of its own, with every module
# kept (ORFS's hierarchical mode without a size threshold), so that each unit
# instance can be counted. The flat netlist of the flow is left alone.
SIZES_RESULTS = $(FLOW_WORK)/results/asap7/mebsuta_cra/sizes
SIZES_REPORTS = $(FLOW_WORK)/reports/asap7/mebsuta_cra/sizes
SIZES_ORFS = $(ORFS) FLOW_VARIANT=sizes SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=

sizes:
	$(SIZES_ORFS) clean_synth
	$(SIZES_ORFS) do-yosys-canonicalize do-yosys
	python3 scripts/unit_sizes.py --top mebsuta_cra --expand u_core \
		--netlist $(SIZES_RESULTS)/1_2_yosys.v --stat $(SIZES_REPORTS)/synth_stat.txt \
		--liberty $$($(SIZES_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

.PHONY: sizes
