# Mebsuta-CRA on ASAP7, settings by flow stage

export DESIGN_NAME = mebsuta_cra
export DESIGN_NICKNAME = mebsuta_cra
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOOKS = $(PROJECT_ROOT)/flow

# Runs repeat only with a fixed thread count
export NUM_CORES = 8

# Design
# DESIGN_ROOT may point at an exported commit, so that a run does not follow edits in progress.
DESIGN_ROOT ?= $(PROJECT_ROOT)
STAGE_DEPTH ?= 2
ifeq ($(origin VERILOG_FILES), undefined)
export VERILOG_FILES := $(addprefix $(DESIGN_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_ROOT)/design.json))
endif
export VERILOG_TOP_PARAMS = STAGE_DEPTH $(STAGE_DEPTH)
export SDC_FILE ?= $(DESIGN_ROOT)/constraints/func.sdc
# The tree step reads the constraints again under this name, since ORFS unsets SDC_FILE by then.
export CRA_FUNC_SDC = $(DESIGN_ROOT)/constraints/func.sdc
# Hold is repaired in shift mode too, from these constraints (hold_repair.tcl).
export CRA_SHIFT_SDC = $(DESIGN_ROOT)/constraints/shift.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Synthesis
# The slow corner's libraries serve every stage, so placement reports SS timing.
export CORNER = WC
export ASAP7_USE_VT = LVT
# SLVT twins are laid out and timed from the tree on, but flow.mk keeps them
# on the don't-use list: only the threshold swaps on the routed database
# (vt_swap.tcl) place them, within the share below.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export CRA_SLVT_SHARE_LIMIT = 20
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export CORE_TARGET_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.5
# Four rows between the core and the die edge, where only the pins lie. The
# die is held at its area limit, so this margin sizes the core: 2.16 um gave
# a start utilization of 55.0% in flow-4a9f27c, and 1.08 gives 54.0%.
export CORE_MARGIN_UM = 1.08
# The sign-off limit on die area, read from the locked limits
export CRA_DIE_AREA_MAX_UM2 := $(shell python3 -c 'import sys, tomllib; print(next(g["max"] for g in tomllib.load(open(sys.argv[1], "rb"))["goal"] if g["figure"] == "die_area_um2"))' $(PROJECT_ROOT)/signoff/mebsuta_cra.limits.toml)
export PRE_FLOORPLAN_TCL = $(FLOW_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
# One stack in four rails in the south band, the others joined to them on M3
# (stack_band.tcl says why); 16 um holds the decoder pin rows and the staging
# logic under them.
export POST_PDN_TCL = $(FLOW_HOOKS)/stack_band.tcl
export CRA_STACK_BAND_UM = 16
export CRA_STACK_KEEP_EVERY = 4

# Pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_HOOKS)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# At the pin placer's default of two tracks, up to 50 decoder pins shared
# 3 um of edge, and the port's hold buffers crowded the rows under them
# (flow-4a9f27c: 313 cells in 5.5 by 8 um under port 5, where the router left
# 159 of its 160 markers). Four tracks leave at most 16 pins in 3 um.
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
# Chains are stitched by location once the cells have their global positions.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/report_stage.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/report_stage.tcl

# Stages after placement
# flow.mk names the stage on each make line (FLOW_STAGE), and these settings
# reach only the clock tree, routing and final stages, so that the earlier
# stages keep the slow corner alone that they were run with.
ifneq ($(filter cts grt route final,$(FLOW_STAGE)),)

# Corners
# Both fakeram views are typical only. They serve both corners, and the SDC
# derates their delays by 10% each way.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst _LVT_,_SLVT_,$(WC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _LVT_,_SLVT_,$(BC_NLDM_LIB_FILES)) $(ADDITIONAL_LIBS)
# Hold is repaired at the tree stage only, on placement parasitics. Routing
# took up to 19 ps of hold slack from the repaired paths (review of
# flow-b10952c), and the sign-off of flow-67db4bc, whose repair aimed 10 ps
# over, missed hold by 45 ps at SS and 56 ps at FF in func, part of it from
# threshold swaps on short paths (vt_swap.tcl now leaves those alone). The
# repair aims 15 ps over. At 25 ps it found 26,370 endpoints under the
# margin in func at FF and inserted 22,018 buffers there, and global route
# ended with 121,126 cells and setup at -177.5 ps at SS (42603e9).
export HOLD_SLACK_MARGIN = 15
# Hold delay cells: the kit's hold buffer, which the platform's don't-use
# list leaves out with every other xp67 cell. With BUFx2 (11 ps at FF) the
# func FF session of flow-f88f7a6's tree inserted 13,688 buffers, 424 and
# 533 of them in the pin rows beneath decoder ports 3 and 6/7 (x 110-132 and
# 198-222 um, y 0-15), where the router left 601 of its 619 markers; with
# HB4xp67 (29 ps, 1.4 times the area) the same session inserted 9,918, and
# 275 and 330 there (run hb-f88f7a6, runs/hold-cells.rst). Taken on every
# path, it cost setup at SS, where its delay is 2.5 times that of BUFx2:
# flow-f359a1d came out of global route at -199.1 ps, and -299.0 ps after
# the hold repair there, on the chunk-buffer write data, and -139.1 ps after
# the threshold swaps, though its router ended at 15 markers. Only the tree
# stage's first pass, on the decoder ports' paths alone (hold_repair.tcl,
# CRA_HOLD_SCOPE=decoder), takes it; the other passes take BUFx2. On
# flow-f359a1d's placement (trial sc-f359a1d) that pass inserted 1,044 hold
# buffers and left setup at SS as it was (-66.5 ps), global route came out
# at -146.0 ps, and the hold repair after it met hold at FF on global route
# parasitics with setup unchanged (runs/hold-cells.rst).
export CRA_HOLD_CELLS = */HB4xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0
# Slew is repaired on estimated and global-route parasitics, and the routed
# wires of flow-6e3c803 took 24 pins past the 320 ps limit at SS (worst
# 386 ps, 21% over). The repairs of the tree and global route stages aim
# 20% under the limit.
export SLEW_MARGIN = 20
# report_checks -from a port never ends where the clock mux selects ahead of
# the reference pin, so the stage reports are our own.
export SKIP_REPORT_METRICS = 1

# Clock tree
export PRE_CTS_TCL = $(FLOW_HOOKS)/cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clusters of 20 within 40 um. Leaves of 40 within 60 um, routed on M2 and
# M3, put 2,248 clock pins over the 60 ps slew limit at TT on global route
# parasitics (2,200 routed, flow-ba38c4d); clusters of 20 within 40 um left
# 130 pins in 27 leaves, with the core mean 33 ps earlier and its skew
# (1st to 99th percentile) 110 against 144 ps at SS (global route of
# tree variant v5, runs/tree-leaves.rst).
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# Leaves with more sinks, or wider and taller together, are cut in two by
# the tree step until they are not (cts.tcl, Leaf split). At 40 um, with
# the branch registers moved to leaves (trial cts-f4a4e74), the TT clock
# pins over 60 ps on global route parasitics were in core and bank leaves
# whose sinks spread over 35 to 40 um (7 of the 9 such leaves on the
# database of cts-144891f), 135 leaves in that band; the bound is 35 um.
export CRA_LEAF_SPLIT = 20
export CRA_LEAF_SPAN_UM = 35
# The stock arguments of the tree step with those settings, and the tree
# builder's nets on the default rule: 4 of the 5 router markers of
# flow-67db4bc were M6 spacing between its double-spacing root nets
# (clknet_0_u_port_*.low_clock) and the pads of the via stacks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list $(CTS_BUF_LIST) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_HOOKS)/cts.tcl
# Run by flow.mk after the tree step with one corner; named here for the stage hash
export CRA_HOLD_REPAIR_TCL = $(FLOW_HOOKS)/hold_repair.tcl
export CRA_ONE_CORNER = $(FLOW_HOOKS)/one_corner.sh

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/grt_repair.tcl
# Run by flow.mk after the global route step with one corner; named here for the stage hash
export CRA_GRT_HOLD_TCL = $(FLOW_HOOKS)/grt_hold.tcl

# Detailed route
# The router's stubborn passes run out of the machine's memory (about 49 GB
# at 8 threads in every route so far). It starts them three passes after the
# first pass that leaves fewer than about 50 violations: pass 8 in
# route-44e8290, pass 7 in flow-8b47bc2, which was killed there after passes
# 0 to 6 had left 29. The router stops after pass 6, and the route_eco stage
# (route_eco.tcl) repairs antennas and swaps thresholds in a session of its own.
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Run by flow.mk after the route stage; named here for the stage hash
export CRA_ROUTE_ECO_TCL = $(FLOW_HOOKS)/route_eco.tcl
export CRA_VT_SWAP_APPLY_TCL = $(FLOW_HOOKS)/vt_swap_apply.tcl
export CRA_HOLD_GUARD_TCL = $(FLOW_HOOKS)/hold_guard.tcl
export CRA_VT_SWAP_LIST_TCL = $(FLOW_HOOKS)/vt_swap_list.tcl
# A cell keeps its LVT master if its hold slack at an output is under this
# at SS or FF, in func or shift (vt_swap.tcl).
export CRA_VT_HOLD_GUARD_PS = 15
# Hold ECO on the routed database after the swaps, in func at FF and in
# shift at FF and SS (hold_eco.tcl), aiming this far over zero on the routed
# parasitics. On flow-f359a1d's swapped database (trial t8) a margin of
# 15 ps took 1,398 buffers in func at FF for 18 endpoints under zero;
# 3 ps took 35 there (-9.5 ps to met), 2,863 in shift at FF (-65.9 ps,
# TNS -18.6 ns, to met) and 3 in shift at SS.
export CRA_HOLD_ECO_TCL = $(FLOW_HOOKS)/hold_eco.tcl
export CRA_HOLD_ECO_MARGIN_PS = 3
# Ahead of those, each net with an input pin over this slew on the routed
# parasitics, at SS and then at FF, is split (hold_eco.tcl, step design):
# 10% under the kit's 320 ps limit, since the split halves are timed again
# only once routed.
export CRA_DESIGN_ECO_SLEW_PS = 288
# The ECO's router works over the whole design in its first passes and, after
# pass 6 had left 24 violations, its stubborn pass 7 ran out of memory too
# (49 GB, run eco-e8e5adf). Until it runs with fewer threads, the ECO stage
# keeps the router's result and its markers (0: no rerouting).
export CRA_ECO_ROUTE_END_ITERATION = 0
# Filler placement needs fillers of each threshold that the swaps leave in a
# row (DPL-0050 "No fillers found for SLVTN" on the swapped database of
# flow-6e3c803), so the SLVT fillers and decaps join the LVT ones.
export FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_HOOKS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_HOOKS)/final_report.tcl

endif
