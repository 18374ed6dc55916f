# Clock tree completion: divider branch, SRAM clock pins, latency balance, then timing repair

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm clk_core] getNet]

proc pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Port buffer
# The port's driver would otherwise take the wires to the roots of the
# register and clock gate trees, with a 110 ps edge at SS.
set bterm_box [[$block findBTerm clk_core] getBBox]
set port_x [expr { double([$bterm_box xMax]) / $dbu + 1.0 }]
set port_y [expr { double([$bterm_box yMin] + [$bterm_box yMax]) / 2 / $dbu }]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk_core \
  -load_pins [get_pins -of_objects [get_nets clk_core] -filter "direction == input"] \
  -location [list $port_x $port_y] -buffer_name clock_port_buffer
set port_net [[[[lindex [$core_net getITerms] 0] getInst] findITerm Y] getNet]

# SRAM clock pins on the register tree
# Each SRAM takes the leaf net of the core tree whose buffer is nearest its
# clock pin, so that it is clocked with the registers around it.
set leaves {}
set nets [list $core_net]
while { [llength $nets] } {
  set next {}
  foreach net $nets {
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] } {
        set leaf 1
      } elseif { [string match BUF* [$master getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend next $output
        }
      }
    }
    if { $leaf && $net != $core_net } {
      lappend leaves $net
    }
  }
  set nets $next
}
puts "Clock tree: [llength $leaves] leaf nets on clk_core"

foreach iterm $::cra_sram_clock_pins {
  lassign [pin_location $iterm] x_pin y_pin
  set best ""
  set best_distance 0
  foreach net $leaves {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr { abs([$box xMin] - $x_pin) + abs([$box yMin] - $y_pin) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [$best getName] [expr { double($best_distance) / $dbu }]]
}

# Divider branch
# One buffer at the port drives the divider flops and the bypass inputs of the
# clock muxes, placed at their centre next to the west edge.
dict for {name location} $::cra_mux_locations {
  [$block findInst $name] setLocation {*}$location
}
set x_sum 0
set y_sum 0
foreach iterm $::cra_early_clock_pins {
  set box [[$iterm getInst] getBBox]
  incr x_sum [$box xMin]
  incr y_sum [$box yMin]
}
set count [llength $::cra_early_clock_pins]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_divider_branch]
$branch setLocation [expr { $x_sum / $count }] [expr { $y_sum / $count }]
$branch setPlacementStatus PLACED
set branch_net [odb::dbNet_create $block clock_divider_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $core_net
[$branch findITerm Y] connect $branch_net
foreach iterm $::cra_early_clock_pins {
  $iterm connect $branch_net
}

# Latency at the slow corner
# The midpoint of early and late arrival at every register clock pin, as the
# port budgets count it, leaving out the divider flops on the branch.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::cra_divider_flops {}
foreach iterm $::cra_early_clock_pins {
  if { [[[$iterm getInst] getMaster] isSequential] } {
    lappend ::cra_divider_flops [[$iterm getInst] getName]
  }
}

# Port registers: the first behind each data input and the last before each
# data output
set ::cra_port_registers {}
set data_inputs [get_ports -quiet {dec_* cmd_* div_sync host_ready cpl_ready ring_in_* ring_node_id*}]
set data_outputs [get_ports -quiet {dec_ready* cmd_ready div_phase* host_* cpl_* ring_out_*}]
foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs enabled] \
  [get_fanin -to $data_outputs -flat -startpoints_only -trace_arcs enabled]] {
  dict set ::cra_port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

proc clock_latencies { clock } {
  set latencies {}
  set port_latencies {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock] } {
    error "Clock tree: no register on $clock"
  }
  dict for {pin corners} [dict get $all $clock] {
    set name [sta::get_full_name [$pin instance]]
    if { $name in $::cra_divider_flops } {
      continue
    }
    set latency [expr { [dict get $corners slow] * 1e12 }]
    lappend latencies $latency
    if { [dict exists $::cra_port_registers $name] } {
      lappend port_latencies $latency
    }
  }
  return [list $latencies $port_latencies]
}

proc mean { values } {
  if { ![llength $values] } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# {count min max mean port_mean} at SS
proc latency_summary { clock } {
  lassign [clock_latencies $clock] latencies port_latencies
  return [list [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] [mean $latencies] [mean $port_latencies]]
}

proc report_latencies { title } {
  foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
    lassign [latency_summary $clock] count minimum maximum average port_average
    puts [format "Clock tree %s: %-8s %6d sinks at SS  min %5.1f  max %5.1f  mean %5.1f  port mean %5.1f  skew %5.1f ps" \
      $title $clock $count $minimum $maximum $average $port_average [expr { $maximum - $minimum }]]
  }
}

report_latencies built

# Root delay
# Buffers between a tree's root and its source bring it to its target at SS:
# the core tree's latest register near the top of its window, the divided
# trees' mean near the bottom of theirs.
proc balance_root { clock figure target source_net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [dict get {max 2 mean 3 port_mean 4} $figure]
  set latency [lindex [latency_summary $clock] $index]
  set step 0.0
  set added 0
  while { $latency + $step / 2 < $target && $added < 16 } {
    set box [[[$source_net getFirstOutput] getInst] getBBox]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$source_net getName]] -filter "direction == input"] {
      if { [get_full_name [get_cells -of_objects $pin]] != "clock_divider_branch" } {
        lappend loads $pin
      }
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$source_net getName] -load_pins $loads \
      -location [list [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMin]) / $dbu }]] \
      -buffer_name ${clock}_root_delay_$added
    incr added
    set previous $latency
    set latency [lindex [latency_summary $clock] $index]
    set step [expr { $latency - $previous }]
  }
  puts [format "Clock tree: %s %s %.1f ps against %.1f ps after %d root buffers" $clock $figure $latency $target $added]
}

# The trees are brought to one another's latency first, so that every
# crossing sees its two clocks about 30 ps apart, the divided ones later.
set div2_net [[[clock_instance u_divider/u_div2_mux/u_cell] findITerm Y] getNet]
set div4_net [[[clock_instance u_divider/u_div4_mux/u_cell] findITerm Y] getNet]
set core_target [expr { max(340.0, min([lindex [latency_summary clk_div2] 3], [lindex [latency_summary clk_div4] 3]) - 30.0) }]
balance_root clk_core mean $core_target $port_net
set divided_target [expr { [lindex [latency_summary clk_core] 3] + 30.0 }]
balance_root clk_div2 mean $divided_target $div2_net
balance_root clk_div4 mean $divided_target $div4_net

report_latencies balanced

detailed_placement
check_placement -verbose

# Timing repair
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CRA_FUNC_SDC)
estimate_parasitics -placement

# A few core paths are short of setup by the logic alone, and the repair then
# loops on them without gain: its passes are bounded.
repair_timing_helper -setup -max_iterations 100
repair_timing_helper -hold
detailed_placement
check_placement -verbose

source $::env(FLOW_HOOKS)/report_timing.tcl
