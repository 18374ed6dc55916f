# Standalone SDC of one mode at one corner, with the latencies that it folds in

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set name $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
set checks $::env(HANDOFF_DIR)/checks

# Constraints as the sign-off reads them, on the built tree
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
write_sdc -no_timestamp $checks/$name.raw.sdc

# Reference registers
# Each port budget counts from a register's clock pin. OpenSTA takes that
# pin's late arrival for -max and its early one for -min, and sdc_filter.py
# puts these numbers in place of the pin.
set table [open $checks/$name.latency.txt w]
report_worst_slack -max
report_worst_slack -min
set raw [read [set stream [open $checks/$name.raw.sdc]]]
close $stream
set references {}
foreach {- pin_name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $raw] {
  dict set references $pin_name 1
}
foreach pin_name [dict keys $references] {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp { (\S+) \^ \(clock prop\)} [$path tag] -> clock] } {
        puts $table "reference $pin_name $clock $side [sta::time_sta_ui [$path arrival]]"
      }
    }
    $paths finish
  }
}

# Divided clock roots
# At an output of a generated clock OpenSTA gives the reference pin the early
# source latency for setup and the late one for hold, so sdc_filter.py needs
# the spread of each divided clock's latency at its mux output.
foreach {clock mux} {clk_div2 u_divider.u_div2_mux.u_cell clk_div4 u_divider.u_div4_mux.u_cell} {
  if { [get_clocks -quiet $clock] eq "" } {
    continue
  }
  set vertex [lindex [[get_pins $mux/Y] vertices] 0]
  foreach edge {rise fall} {
    set edge_time [[sta::find_clock $clock] time $edge]
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp " $clock \[v^\] \\(clock prop\\)" [$path tag]] } {
          puts $table "root $mux $edge $side [sta::time_sta_ui [expr { [$path arrival] - $edge_time }]] $clock"
        }
      }
      $paths finish
    }
  }
}
close $table

# Port slacks with the project's SDC, which check_sdc.tcl compares with the standalone file's
source [file dirname [info script]]/port_slack.tcl
write_port_slacks $checks/$name.project.slack
