# Repair after global routing, with global route parasitics: slew and
# capacitance, then setup, each followed by an incremental route of the nets
# it touched. Hold is not repaired here: with both corners loaded the divided
# clocks' latency is wrong at the fast corner (hold_repair.tcl), so the stock
# repair of this step (SKIP_INCREMENTAL_REPAIR) is off.

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
# The worst paths are short of setup by their logic, and the repair loops on
# them without gain: its passes are bounded.
repair_timing_helper -setup -max_iterations 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
source $::env(FLOW_HOOKS)/report_timing.tcl
