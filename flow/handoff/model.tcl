# Timing model of the func mode at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set corner $::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_DIR)/checks
source $checks/model_$corner.sdc

# Divided trees from clk_core
# The model writer relates checks only to clocks defined on ports, so the
# divided trees are driven from clk_core through each clock mux's scan bypass
# (B1), and the bypass arc is given the delay that brings the mux output to
# the divided clock's own latency at this corner (from timing.tcl).
set roots {}
foreach line [split [string trim [read [open $checks/func_$corner.latency.txt]]] \n] {
  if { [lindex $line 0] eq "root" } {
    lassign $line - mux edge side value
    set key [list $mux $edge $side]
    if { ![dict exists $roots $key] } {
      dict set roots $key $value
    } else {
      dict set roots $key [tcl::mathfunc::$side [dict get $roots $key] $value]
    }
  }
}
if { [dict size $roots] != 8 } {
  error "model: [dict size $roots] of 8 root latencies in func_$corner.latency.txt"
}

proc latency {pin edge side} {
  sta::worst_slack_cmd $side
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set edge_time [[sta::find_clock clk_core] time $edge]
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp { clk_core [v^] \(clock prop\)} [$path tag]] } {
      lappend found [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
    }
  }
  $paths finish
  if { ![llength $found] } {
    error "model: clk_core does not reach $pin"
  }
  return [tcl::mathfunc::$side {*}$found]
}

foreach mux {u_divider.u_div2_mux.u_cell u_divider.u_div4_mux.u_cell} {
  set_case_analysis 0 [get_pins $mux/A2]
  set_case_analysis 1 [get_pins $mux/B2]
}
foreach key [dict keys $roots] {
  lassign $key mux edge side
  set target [dict get $roots $key]
  set start [latency $mux/B1 $edge $side]
  set delay [expr { $target - $start }]
  # derates scale the annotated arc too, so one correction is needed
  for { set round 0 } { $round < 2 } { incr round } {
    set_assigned_delay -cell -$edge -$side -from [get_pins $mux/B1] -to [get_pins $mux/Y] $delay
    set reached [latency $mux/Y $edge $side]
    set delay [expr { $delay * ($target - $start) / ($reached - $start) }]
  }
  set_assigned_delay -cell -$edge -$side -from [get_pins $mux/B1] -to [get_pins $mux/Y] $delay
  set reached [latency $mux/Y $edge $side]
  puts [format "model: %s %s %s latency %.2f ps, divided clock %.2f ps" $mux $edge $side $reached $target]
  if { abs($reached - $target) > 0.5 } {
    error "model: bypass of $mux misses the divided clock's latency"
  }
}

# The model would count the input driver into every arc.
set_drive 0 [all_inputs]
write_timing_model -library_name mebsuta_cra_$corner -cell_name mebsuta_cra $checks/model_$corner.raw.lib
