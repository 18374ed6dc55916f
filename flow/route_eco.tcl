# Detailed-route ECO on the routed database
#
# The route stage stops the router early (DETAILED_ROUTE_END_ITERATION),
# since its first stubborn pass ran out of memory. This stage rips up the
# signal nets that the router's last report names, repairs antennas, and
# routes again from the kept guides, in a session of its own. It reads
# 5_2_route_drt.odb, the router's own output, and writes 5_2_route.odb for the
# filler step, so that it can run again on the same input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Nets on the router's markers
set drc_report $reports/5_route_drc.rpt
if { ![file exists $drc_report] } {
  utl::error FLW 901 "route_eco: the router's report $drc_report is missing"
}
set marker_nets {}
set markers 0
set stream [open $drc_report]
while { [gets $stream line] >= 0 } {
  if { [regexp {^violation type:} $line] } {
    incr markers
  }
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source [regexp -all -inline {\S+} $sources] {
      if { [regexp {^net:(.+)$} $source -> name] } {
        # names keep the escapes of the netlist where it had them
        set net [$block findNet $name]
        if { $net == "NULL" } {
          set net [$block findNet [string map {\\[ [ \\] ]} $name]]
        }
        if { $net == "NULL" } {
          utl::error FLW 902 "route_eco: marker net $name is not in the database"
        }
        if { ![$net isSpecial] && [lsearch -exact $marker_nets $net] < 0 } {
          lappend marker_nets $net
        }
      }
    }
  }
}
close $stream
puts "route_eco: $markers markers in $drc_report, [llength $marker_nets] signal nets on them"

# Port names
# repair_design buffered the chain ends of the placement-order stitch to their
# scan_out ports, and the tree step's restitch moved each port to its new
# chain end. The old buffers stay on the old chain ends, on a net still named
# like the port, and Verilog readers then see two drivers on the port. Such
# a net gets a suffix. Removing the buffers would leave their input wires
# dangling on M1 next to the fillers.
set renamed 0
foreach bterm [$block getBTerms] {
  set stale [$block findNet [$bterm getName]]
  if { $stale != "NULL" && $stale != [$bterm getNet] } {
    $stale rename [$bterm getName]_unused
    incr renamed
  }
}
puts "route_eco: $renamed nets named like a port they are not on renamed"

# Antennas
set antenna_nets [check_antennas]
puts "route_eco: $antenna_nets nets break the antenna rules after detailed routing"

# Rip up and route again
# CRA_ECO_ROUTE_END_ITERATION 0 keeps the router's result as it is.
set end_iteration $::env(CRA_ECO_ROUTE_END_ITERATION)
if { $end_iteration == 0 } {
  if { $antenna_nets > 0 } {
    utl::error FLW 904 "route_eco: antenna repair needs the ECO's routing"
  }
  puts "route_eco: no routing, $markers markers stay"
} else {
  if { $antenna_nets > 0 } {
    repair_antennas
  }
  foreach net $marker_nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }

  set route_args [list -output_drc $reports/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $end_iteration]
  if { [env_var_exists_and_non_empty dbProcessNode] } {
    lappend route_args -db_process_node $::env(dbProcessNode)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
  }
  if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
  }
  log_cmd detailed_route {*}$route_args
}

check_antennas -report_file $reports/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 903 "route_eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Parasitics for the threshold swaps
# The repair after global route leaves core paths short of setup by their
# logic (-60.6 ps at SS in the sign-off of flow-b10952c). Their cells take
# SLVT twins, timed with extracted parasitics. Extraction drops the router's
# wire patches from the database in memory (thousands of M2 to M5 spacing
# markers in flow-6e3c803), so this session only writes the parasitics:
# hold_guard.tcl and vt_swap_list.tcl time the database written above with
# them, and vt_swap_apply.tcl makes the listed swaps on it.
if { $::env(CRA_SLVT_SHARE_LIMIT) > 0 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
}
