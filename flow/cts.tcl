# Clock tree completion: port buffer, SRAM clock pins, divider, latency balance, then timing repair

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

# Clock gate branches
# The tree builder gives each clock gate a tree of its own below the gate's
# ICGx1: three levels of BUFx12, 120 to 130 ps at SS from the gate's clock
# pin to its registers. Behind the clk_div4 trunk those gated branches set
# the divided latency (526 ps at most, flow-6e3c803). A clk_div4 gate with
# at most 16 leaf buffers now drives them itself as an ICGx8DC (43 ps into
# 40 fF at SS, where the ICGx1 takes 217 ps), and the buffers between are
# removed. The core gates keep their trees: flattened, they came out 50 ps
# ahead of the ungated core registers.
proc clock_source { iterm } {
  set inst [$iterm getInst]
  for { set depth 0 } { $depth < 30 } { incr depth } {
    set driver [[[$inst findITerm [expr { [string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A" }]] getNet] getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
  }
  return ""
}

set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set group_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set flattened 0
set removed 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] || ![string match *div4_mux* [clock_source [$gate findITerm CLK]]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set leaf_buffers {}
  set between {}
  set nets [list $gated_net]
  while { [llength $nets] } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]] } {
          continue
        }
        set output [[$load findITerm Y] getNet]
        if { $output == "NULL" } {
          continue
        }
        set buffers_only 1
        foreach sink [$output getITerms] {
          if { ![$sink isOutputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]] } {
            set buffers_only 0
          }
        }
        if { $buffers_only } {
          lappend between $load
          lappend next $output
        } else {
          lappend leaf_buffers $load
        }
      }
    }
    set nets $next
  }
  if { ![llength $between] || [llength $leaf_buffers] > 16 } {
    continue
  }
  foreach buffer $leaf_buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $gated_net
  }
  foreach buffer $between {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }

  # Behind a gate with more than eight leaves, spread over a port, each leaf
  # took 65 ps after the gate's slow edge (cts-bcb9959). Such a gate drives
  # a BUFx16f for each group of up to eight leaves, cut along the longer side
  # of their spread, and each buffer sits in the middle of its group.
  set loads $leaf_buffers
  if { [llength $leaf_buffers] > 8 } {
    set xs {}
    set ys {}
    foreach buffer $leaf_buffers {
      lassign [$buffer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set keyed {}
    foreach buffer $leaf_buffers {
      lappend keyed [list [lindex [$buffer getLocation] $axis] $buffer]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr { ([llength $keyed] + 7) / 8 }]
    set size [expr { ([llength $keyed] + $groups - 1) / $groups }]
    set loads {}
    for { set first 0 } { $first < [llength $keyed] } { incr first $size } {
      set group [lrange $keyed $first [expr { $first + $size - 1 }]]
      set x_sum 0
      set y_sum 0
      foreach entry $group {
        lassign [[lindex $entry 1] getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      set index [llength $loads]
      set group_net [odb::dbNet_create $block "[$gated_net getName]_group_$index"]
      $group_net setSigType CLOCK
      set group_buffer [odb::dbInst_create $block $group_master "[$gate getName]_group_buffer_$index"]
      $group_buffer setLocation [expr { $x_sum / [llength $group] }] [expr { $y_sum / [llength $group] }]
      $group_buffer setPlacementStatus PLACED
      [$group_buffer findITerm A] connect $gated_net
      [$group_buffer findITerm Y] connect $group_net
      foreach entry $group {
        set input [[lindex $entry 1] findITerm A]
        $input disconnect
        $input connect $group_net
      }
      lappend loads $group_buffer
    }
  }

  # the gate in the middle of its loads
  set x_sum 0
  set y_sum 0
  foreach buffer $loads {
    lassign [$buffer getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  $gate setLocation [expr { $x_sum / [llength $loads] }] [expr { $y_sum / [llength $loads] }]
  $gate swapMaster $gate_master
  incr flattened
}
puts "Clock tree: $flattened clock gates drive their leaf buffers directly, $removed buffers removed"

# The tree builder's delay buffers in the clk_div4 tree balanced the old
# gate branches, of three and four levels, against each other and against
# the ungated registers. With every gate branch one level deep they only
# spread the gates (317 to 406 ps at their clock pins at SS), so they are
# taken out, and the branch balance below sets the ungated registers
# against the gates again.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_*_clk_div4 [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if { ![$load isOutputSignal] } {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Clock tree: $removed delay buffers taken out of the clk_div4 tree"

# SRAM clock pins on the register tree
# Each SRAM clock pin gets a BUFx16f of its own at the pin, on the input net
# of the nearest leaf of the core register tree, so that it is clocked with
# the registers around it. Beside the leaf buffer instead, it drove the wire
# and the 25 fF pin together and the latest SRAM came 7 ps later
# (cts-f7c3bfe). Hung on the leaf itself, its 25 fF slowed that leaf to
# 94 ps at SS and put the SRAMs 50 to 80 ps after the registers (clock
# table of flow-6e3c803). In an earlier trial two SRAMs took leaves of the
# clock gate tree, 150 ps early (cts-trial-c93cb7b).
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
      # A clock gate counts as sequential, and a leaf of the gate tree is
      # about 150 ps ahead of the register leaves: only flops make a leaf.
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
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

set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set index 0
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
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  set sram_net [odb::dbNet_create $block clock_sram_net_$index]
  $sram_net setSigType CLOCK
  set sram_buffer [odb::dbInst_create $block $sram_master clock_sram_buffer_$index]
  $sram_buffer setLocation $x_pin $y_pin
  $sram_buffer setPlacementStatus PLACED
  [$sram_buffer findITerm A] connect $parent
  [$sram_buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts [format "Clock tree: %s on %s beside %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [$sram_buffer getName] [$best getName] [expr { double($best_distance) / $dbu }]]
  incr index
}

# Divider branch
# The divider flops and the bypass inputs of the clock muxes hang on a
# branch of their own, so the divided trees start one buffer and one flop
# stage after the port. A BUFx16f at the port drives the wire to a BUFx12
# beside the divider flops, which clocks them and the bypass inputs of the
# three muxes, all placed beside it. A single BUFx12 at the port drove the
# 95 um wire and all five pins, with the ring mux 50 um further, with a
# 156 ps edge at SS (flow-6e3c803).
set head_net [odb::dbNet_create $block clock_divider_head]
$head_net setSigType CLOCK
set head_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clock_divider_head_buffer]
$head_buffer setLocation [expr { round(($port_x + 1.0) * $dbu) }] [expr { round($port_y * $dbu) }]
$head_buffer setPlacementStatus PLACED
[$head_buffer findITerm A] connect $core_net
[$head_buffer findITerm Y] connect $head_net

set flops {}
foreach iterm $::cra_early_clock_pins {
  if { [[[$iterm getInst] getMaster] isSequential] } {
    lappend flops [$iterm getInst]
  }
}
lassign [[lindex $flops 0] getLocation] divider_x divider_y
set branch_net [odb::dbNet_create $block clock_divider_branch]
$branch_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_divider_buffer]
$branch_buffer setLocation $divider_x [expr { $divider_y + round(0.27 * $dbu) }]
$branch_buffer setPlacementStatus PLACED
[$branch_buffer findITerm A] connect $head_net
[$branch_buffer findITerm Y] connect $branch_net
foreach iterm $::cra_early_clock_pins {
  $iterm connect $branch_net
}

# The tree builder moves each clock mux towards its sinks. The divided muxes
# go next to their divider flops, since placement left the clk_div4 mux
# 45 um away (flow-6e3c803), and the ring mux beside the branch buffer.
# A BUFx16f at each divided mux output takes the wire to its tree's root.
[clock_instance u_ring_mux/u_cell] setLocation $divider_x [expr { $divider_y - round(0.27 * $dbu) }]
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} wave {div2_wave div4_wave} {
  set mux [clock_instance $path]
  foreach flop $flops {
    if { [string match "*$wave*" [$flop getName]] } {
      lassign [$flop getLocation] x y
      $mux setLocation [expr { $x + [[$flop getMaster] getWidth] }] $y
    }
  }
}
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  set mux [clock_instance $path]
  set box [$mux getBBox]
  set mux_net [[$mux findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$mux_net getName] \
    -load_pins [get_pins -of_objects [get_nets [$mux_net getName]] -filter "direction == input"] \
    -location [list [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMin]) / $dbu }]] \
    -buffer_name [string map {/ _} $path]_driver
}

# Divider outputs
# Each divider flop's QN reaches its clock mux through inverters and, where
# placement repair put them, buffers, on nets that also carry the flop's own
# next state, the phase flops and the chain to scan_out. The phase flops are
# clocked about 400 ps after the divider flops, so hold repair would buffer
# those shared nets, and every buffer there lands in the divided clock's
# source latency: 16 buffers and 350 ps on clk_div4 in the first tree of this
# flow, which then took 22,000 hold buffers on the core to divided crossings.
# The mux input therefore gets a driver of its own on the QN net, of the
# path's polarity, the data loads move behind a buffer, and both nets of the
# clock path are kept out of repair. This comes ahead of the latency
# figures, which then see the divided clocks' final source path.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::cra_wave_nets {}
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  set mux [clock_instance $path]
  set select [$mux findITerm A1]
  set iterm $select
  set inversions 0
  set flop ""
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isSequential] } {
      set flop $inst
      break
    }
    if { [string match INV* $master] } {
      incr inversions
    } elseif { ![string match BUF* $master] } {
      break
    }
    set iterm [$inst findITerm A]
  }
  if { $flop == "" || [[$driver getMTerm] getName] != "QN" } {
    error "Clock tree: no divider flop QN behind $path through inverters and buffers"
  }
  set wave_net [$driver getNet]

  # data loads behind a buffer of their own
  set data_net [odb::dbNet_create $block "[string map {/ _} $path]_data"]
  set split [odb::dbInst_create $block $buffer_master "[string map {/ _} $path]_data_split"]
  $split setLocation {*}[$flop getLocation]
  $split setPlacementStatus PLACED
  set moved 0
  foreach load [$wave_net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    $load disconnect
    $load connect $data_net
    incr moved
  }
  foreach bterm [$wave_net getBTerms] {
    $bterm disconnect
    $bterm connect $data_net
    incr moved
  }
  [$split findITerm A] connect $wave_net
  [$split findITerm Y] connect $data_net

  # the mux input's own driver
  set clock_master [[ord::get_db] findMaster [expr { $inversions % 2 ? "INVx3_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L" }]]
  set clock_net [odb::dbNet_create $block "[string map {/ _} $path]_wave"]
  set clock_driver [odb::dbInst_create $block $clock_master "[string map {/ _} $path]_wave_driver"]
  $clock_driver setLocation {*}[$flop getLocation]
  $clock_driver setPlacementStatus PLACED
  [$clock_driver findITerm A] connect $wave_net
  [$clock_driver findITerm Y] connect $clock_net
  $select disconnect
  $select connect $clock_net
  lappend ::cra_wave_nets [list $wave_net $data_net $clock_driver $split]
  puts "Clock tree: [$flop getName] drives $path A1 through [$clock_master getName] alone\
    ($inversions inversions on the old path), $moved data loads behind [$split getName]"
}
global_connect
detailed_placement

# Latency at the slow corner
# The late arrival at every register clock pin less the 5% late derate, which
# is the midpoint of early and late that the port budgets count. The early
# arrival can't be used: with both corners loaded, a divided clock's early
# latency up to its mux comes from FF.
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
  foreach pin [all_registers -clock_pins -clock $clock] {
    # The divided clocks' registers count for clk_core too.
    if { [get_full_name [get_property $pin clocks]] != $clock } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [$inst getName] in $::cra_divider_flops || [[$inst getMaster] isBlock] } {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    set latency [expr { [get_property $pin arrival_max_rise] / 1.05 }]
    lappend latencies $latency
    if { [dict exists $::cra_port_registers $name] } {
      lappend port_latencies $latency
    }
  }
  if { ![llength $latencies] } {
    error "Clock tree: no register on $clock"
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
# Buffers between a tree's root and its source bring its mean latency at SS
# to a target.
proc balance_root { clock figure target source_net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [dict get {max 2 mean 3 port_mean 4} $figure]
  set latency [lindex [latency_summary $clock] $index]
  # one BUFx12 at a root, as first guess
  set step 24.0
  set added 0
  while { $latency + $step / 2 < $target && $added < 20 } {
    set box [[[$source_net getFirstOutput] getInst] getBBox]
    set loads [get_pins -of_objects [get_nets [$source_net getName]] -filter "direction == input"]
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

# Gated and ungated branches
# The tree builder balanced the ungated clk_div4 registers against its
# gated branches with a chain of delay buffers at the root, which is now
# too long by what the gate branches lost. At each divided root, buffers
# are taken out of the later child's delay chain, or put in front of the
# earlier child, until their means at SS are within 12 ps.
proc sink_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    dict set latencies [sta::sta_to_db_pin $pin] [expr { [get_property $pin arrival_max_rise] / 1.05 }]
  }
  return $latencies
}

proc subtree_mean { iterm latencies } {
  set total 0.0
  set count 0
  set pending [list [[[$iterm getInst] findITerm [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? "GCLK" : "Y" }]] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      if { [dict exists $latencies $load] } {
        set total [expr { $total + [dict get $latencies $load] }]
        incr count
        continue
      }
      set inst [$load getInst]
      foreach name {Y GCLK} {
        set output [$inst findITerm $name]
        if { $output != "NULL" && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [expr { $count ? $total / $count : "" }]
}

proc balance_children { net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  for { set round 0 } { $round < 12 } { incr round } {
    # The edits are made on the database, behind the estimate's back.
    estimate_parasitics -placement
    set latencies [sink_latencies]
    set children {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        set mean [subtree_mean $iterm $latencies]
        if { $mean != "" } {
          lappend children [list $iterm $mean]
        }
      }
    }
    if { [llength $children] < 2 } {
      return
    }
    set children [lsort -real -index 1 $children]
    lassign [lindex $children 0] early early_mean
    lassign [lindex $children end] late late_mean
    puts [format "Clock tree: %s children from %.1f to %.1f ps" [$net getName] $early_mean $late_mean]
    if { $late_mean - $early_mean < 12.0 } {
      return
    }
    set late_inst [$late getInst]
    if { [string match delaybuf_* [$late_inst getName]] } {
      # the later child's first delay buffer goes
      set output [[$late_inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if { ![$load isOutputSignal] } {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $late_inst
      odb::dbNet_destroy $output
    } else {
      # a buffer in front of the earlier child
      set early_inst [$early getInst]
      set delay_net [odb::dbNet_create $block "[$net getName]_balance_$round"]
      $delay_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master "[$net getName]_balance_buffer_$round"]
      $buffer setLocation {*}[$early_inst getLocation]
      $buffer setPlacementStatus PLACED
      $early disconnect
      $early connect $delay_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delay_net
    }
  }
}

foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  set driver_net ""
  foreach iterm [[[[clock_instance $path] findITerm Y] getNet] getITerms] {
    if { ![$iterm isOutputSignal] } {
      set driver_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  balance_children $driver_net
}
estimate_parasitics -placement
report_latencies branches

# Latency targets
# The core tree is padded to a mean of 330 ps at SS, inside its window from
# 310 ps (port registers' mean) to 350 ps (latest sink), and no longer
# follows the divided trees: padded to 30 ps under clk_div4 it reached
# 558 ps at SS (flow-6e3c803), and the neighbours build to the window. A
# divided tree that comes out earlier than 30 ps over the core, or under
# 385 ps, is padded to the later of the two. These figures read about 9 ps
# above the clock table's, which takes SS alone: at 366 ps here, clk_div2
# missed its port mean of 370 ps there (cts-4d2b271).
set div2_net ""
foreach iterm [[[[clock_instance u_divider/u_div2_mux/u_cell] findITerm Y] getNet] getITerms] {
  if { ![$iterm isOutputSignal] } {
    set div2_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set div4_net ""
foreach iterm [[[[clock_instance u_divider/u_div4_mux/u_cell] findITerm Y] getNet] getITerms] {
  if { ![$iterm isOutputSignal] } {
    set div4_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
balance_root clk_core mean 330.0 $port_net
set divided_target [expr { max(385.0, [lindex [latency_summary clk_core] 3] + 30.0) }]
balance_root clk_div2 mean $divided_target $div2_net
balance_root clk_div4 mean $divided_target $div4_net

# Ring tree
# In shift mode the ring tree hangs on the divider branch too, 330 ps ahead
# of the core tree, and every ring to core path and the ring chain's
# scan_out missed hold by up to 255 ps at SS (sign-off of flow-b10952c).
# The ring's root gets the core tree's mean. In func mode the ring is
# asynchronous to the core clocks, and its crossings' bounds ignore latency.
set ring_net [[[clock_instance u_ring_mux/u_cell] findITerm Y] getNet]
balance_root clk_ring mean [lindex [latency_summary clk_core] 3] $ring_net

report_latencies balanced

detailed_placement
check_placement -verbose

# Scan chains in clock tree order
# The chains were cut by placement before the tree existed, so a chain steps
# between leaf buffers, and between a clock gate's branch and the ungated
# tree, at almost every flop; each such step is a hold endpoint with the
# skew of two branches against a flop-to-flop wire. The same chains, in the
# same domains and lengths, are stitched again depth first through each tree,
# so a chain leaves a leaf buffer only once all its flops are on it.
source $::env(FLOW_HOOKS)/scan_lib.tcl
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
scan_stitch $block tree $::env(RESULTS_DIR)/scan_chains.txt

# The stitch puts the next scan input of each divider flop on its QN net,
# which then moves behind the data buffer too, before both nets of the clock
# path are kept out of repair.
foreach item $::cra_wave_nets {
  lassign $item wave_net data_net clock_driver split
  foreach load [$wave_net getITerms] {
    if { [$load isOutputSignal] || [$load getInst] == $clock_driver || [$load getInst] == $split } {
      continue
    }
    $load disconnect
    $load connect $data_net
  }
  set_dont_touch [get_nets [list [$wave_net getName] [[[$clock_driver findITerm Y] getNet] getName]]]
}

# Timing repair
# The port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CRA_FUNC_SDC)
estimate_parasitics -placement

# A few core paths are short of setup by the logic alone, and the repair then
# loops on them without gain: its passes are bounded.
repair_timing_helper -setup -max_iterations 100
detailed_placement
check_placement -verbose

# Hold is repaired after this step, in a session with the fast corner alone
# (hold_repair.tcl): with both corners loaded, the divided clocks' latency up
# to their mux comes from the slow corner at the fast one too, which put
# 90 ps of needless delay on each core to clk_div2 path of the host port.

source $::env(FLOW_HOOKS)/report_timing.tcl
