# Timing model of the func mode at one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set corner $::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_DIR)/checks
source $checks/model_$corner.sdc

# The model would count the input driver into every arc.
set_drive 0 [all_inputs]

# Divided trees from clk_core
# The model writer relates checks only to clocks defined on ports, so the
# divided trees are driven from clk_core through each clock mux's scan bypass
# (B1), and the bypass arc gets the delay that brings the mux output to the
# divided clock's own latency, which is the arrival of the divider flop's
# wave at the mux output (A1 to Y) before the bypass is selected.
proc arrival {pin edge side clocked} {
  sta::worst_slack_cmd $side
  set vertex [lindex [[get_pins $pin] vertices] 0]
  # A clock edge counts from its own edge of clk_core, the wave from the rising one.
  set mark [expr { $clocked && $edge eq "fall" ? "v" : "^" }]
  set edge_time [expr { $mark eq "v" ? [[sta::find_clock clk_core] time fall] : 0.0 }]
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { [string match "* clk_core $mark *" $tag] && [regexp {\(clock prop\)} $tag] == $clocked } {
      lappend found [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]]
    }
  }
  $paths finish
  if { ![llength $found] } {
    error "model: no [expr { $clocked ? {clock} : {data} }] arrival of clk_core at $pin"
  }
  return [tcl::mathfunc::$side {*}$found]
}

set muxes {u_divider.u_div2_mux.u_cell u_divider.u_div4_mux.u_cell}
set targets {}
foreach mux $muxes {
  foreach edge {rise fall} {
    foreach side {min max} {
      dict set targets [list $mux $edge $side] [arrival $mux/Y $edge $side 0]
    }
  }
}
foreach mux $muxes {
  set_case_analysis 0 [get_pins $mux/A2]
  set_case_analysis 1 [get_pins $mux/B2]
}
dict for {key target} $targets {
  lassign $key mux edge side
  set start [arrival $mux/B1 $edge $side 1]
  set delay [expr { $target - $start }]
  set_assigned_delay -cell -$edge -$side -from [get_pins $mux/B1] -to [get_pins $mux/Y] $delay
  set reached [arrival $mux/Y $edge $side 1]
  puts [format "model: %s %s %s latency %.2f ps, divided clock %.2f ps" $mux $edge $side $reached $target]
  if { abs($reached - $target) > 0.5 } {
    error "model: the bypass of $mux misses the divided clock's latency"
  }
}

write_timing_model -library_name mebsuta_cra_$corner -cell_name mebsuta_cra $checks/model_$corner.raw.lib
