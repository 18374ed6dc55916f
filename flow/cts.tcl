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

# SRAM clock pins on the register tree
# Each SRAM takes the leaf net of the core register tree whose buffer is
# nearest its clock pin, so that it is clocked with the registers around it.
# In the trial two SRAMs took leaves of the clock gate tree, 150 ps early,
# which cost 46 setup endpoints at their write data and put 212 ps of skew
# on clk_div4 to clk_core pairs (cts-trial-c93cb7b).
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

# Registers on branch nets
# The tree builder hangs a lone register of each port-entry tree on the
# branch net above that tree's leaves, a net of 8 to 16 leaf buffer inputs
# over up to 90 um: on global route parasitics of cts-144891f, 12 of those
# 16 registers saw 61 to 213 ps of clock slew at TT (the limit is 60), and
# each is clocked a buffer ahead of its siblings. Each register (not a clock
# gate) on a net of the tree builder's that also drives clock buffers moves
# to the nearest leaf below that net: the output of one of those buffers
# whose loads are all registers.
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set lone {}
  set children {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICG* [$master getName]] } {
      lappend lone $iterm
    } elseif { [string match BUF* [$master getName]] } {
      set child [[[$iterm getInst] findITerm Y] getNet]
      if { $child == "NULL" } {
        continue
      }
      set leaf 1
      foreach load [$child getITerms] {
        if { ![$load isOutputSignal] && ![[[$load getInst] getMaster] isSequential] } {
          set leaf 0
        }
      }
      if { $leaf } {
        lappend children $child
      }
    }
  }
  if { [llength $lone] == 0 || [llength $children] == 0 } {
    continue
  }
  foreach iterm $lone {
    lassign [pin_location $iterm] x_pin y_pin
    set best ""
    set best_distance 0
    foreach child $children {
      lassign [[[$child getFirstOutput] getInst] getLocation] x y
      set distance [expr { abs($x - $x_pin) + abs($y - $y_pin) }]
      if { $best == "" || $distance < $best_distance } {
        set best $child
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts [format "Clock tree: %s from branch %s to leaf %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [expr { double($best_distance) / $dbu }]]
  }
}
puts "Clock tree: $moved registers moved from branch nets to leaves"

# Leaf split
# The router keeps leaf nets off the clock layers (the platform's clock
# layer range leaves them out) and lays them on M2 and M3, whose resistance
# the tree's M5 estimate does not see. On the routed database of
# flow-ba38c4d, with clusters of 40 within 60 um, 2,200 clock pins in 130
# leaves missed the 60 ps slew limit at TT. With clusters of 20 within
# 40 um (config.mk) 130 pins in 27 leaves still missed on global route
# parasitics, in leaves whose sinks spread over 35 to 118 um of width and
# height together. Such a leaf is cut in two, along the longer side of its
# sinks' box, while it has more than CRA_LEAF_SPLIT sinks or its box is more
# than CRA_LEAF_SPAN_UM wide and tall together: a twin of its buffer on the
# same input net drives the far half, each buffer sits at the middle of its
# half, and the halves are cut again in turn. The tree keeps its depth, but
# each twin is one more load on the net above: cutting every leaf of the
# clusters of 40 this way (503 leaves into 1,271) left 37 pins over the
# limit and put the core mean 28 ps later at global route
# (runs/tree-leaves.rst).
#
# A leaf is also cut at an SRAM whose sinks lie on both sides of it, into
# the sinks on either side. The clusters of 40 um take registers from the
# 12 um channels on both sides of a 17 um wide bank macro, and the leaf's
# wire then runs round or over the macro: on the tree of trial
# cts-f4a4e74, 53 of 1,325 register leaves straddled a macro, and they held
# every TT clock pin over 60 ps on that trial's global route parasitics but
# one leaf (clknet_leaf_289_clk_core_regs_split0), with up to 142.7 ps on a
# host-queue leaf of 7 sinks 26 um wide; the root delay net
# delaynet_0_clk_core, whose three clock gates lie on both sides of a bank,
# is cut by the same rule.
set ::leaf_macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::leaf_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The sinks on the low and the high side of the first macro that lies
# between them, across x or across y; empty if none does.
proc macro_cut { sinks } {
  set xs [lmap s $sinks { lindex $s 0 }]
  set ys [lmap s $sinks { lindex $s 1 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach macro $::leaf_macros {
    lassign $macro mx0 my0 mx1 my1
    foreach { axis low high across_low across_high c0 c1 } [list 0 $mx0 $mx1 $my0 $my1 $y0 $y1 1 $my0 $my1 $mx0 $mx1 $x0 $x1] {
      set v0 [expr { $axis ? $y0 : $x0 }]
      set v1 [expr { $axis ? $y1 : $x1 }]
      if { $low > $v0 && $high < $v1 && $across_low < $c1 && $across_high > $c0 } {
        set below {}
        set above {}
        foreach sink $sinks {
          if { [lindex $sink $axis] < $low } {
            lappend below $sink
          } else {
            lappend above $sink
          }
        }
        return [list $below $above]
      }
    }
  }
  return {}
}

proc leaf_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks [concat [pin_location $iterm] [list $iterm]]
    }
  }
  return $sinks
}

proc sinks_span { sinks } {
  set xs [lmap s $sinks { lindex $s 0 }]
  set ys [lmap s $sinks { lindex $s 1 }]
  return [list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

proc place_at_middle { inst sinks } {
  set x [expr { round([tcl::mathop::+ {*}[lmap s $sinks { lindex $s 0 }]] / double([llength $sinks])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap s $sinks { lindex $s 1 }]] / double([llength $sinks])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Splits a leaf net while it is too large; returns the number of twins made
proc split_leaf { net limit span } {
  set block [ord::get_db_block]
  set sinks [leaf_sinks $net]
  if { [llength $sinks] < 2 } {
    return 0
  }
  lassign [sinks_span $sinks] dx dy
  set cut [macro_cut $sinks]
  if { [llength $cut] } {
    lassign $cut near far
  } elseif { [llength $sinks] <= $limit && $dx + $dy <= $span } {
    return 0
  } else {
    set sinks [lsort -integer -index [expr { $dx >= $dy ? 0 : 1 }] $sinks]
    set half [expr { [llength $sinks] / 2 }]
    set near [lrange $sinks 0 [expr { $half - 1 }]]
    set far [lrange $sinks $half end]
  }
  set buffer [[$net getFirstOutput] getInst]
  set suffix 0
  while { [$block findInst "[$buffer getName]_split$suffix"] != "NULL" } {
    incr suffix
  }
  set twin_net [odb::dbNet_create $block "[$net getName]_split$suffix"]
  $twin_net setSigType CLOCK
  set twin [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$suffix"]
  [$twin findITerm A] connect [[$buffer findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $twin_net
  }
  place_at_middle $buffer $near
  place_at_middle $twin $far
  return [expr { 1 + [split_leaf $net $limit $span] + [split_leaf $twin_net $limit $span] }]
}
set twins 0
set leaf_nets {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    lappend leaf_nets [[$inst findITerm Y] getNet]
  }
}

# The tree builder's root buffer (clkbuf_0_*) above a leaf, or the first
# cell that is no buffer (a clock gate or mux): leaves with the same one
# belong to the same balanced tree. The port's buffers alone do not part
# trees: clk_core's clock-gate branch (about 300 ps at SS) and its register
# tree (about 540 ps) both hang from them, and in flow-76a2bf4 packer and
# chunk-buffer registers handed to gate-branch leaves came about 220 ps
# before the register tree's mean (clk_core skew 432.1 ps at SS, routed).
proc tree_root { net } {
  for { set depth 0 } { $depth < 50 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_0_* [$inst getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Sinks across a macro: a twin of the leaf's buffer beside the far sinks
# takes its input from the leaf's branch net, whose wire then crosses the
# macro instead, and every leaf on that branch comes later. On the tree of
# 4c2d762 (run flow-5d26c4e, global route parasitics at SS) the twin of
# clknet_leaf_84_clk_core_regs stood past bank 0's high macro, 52 um from its
# branch buffer, and the branch's other 12 leaves came 60 to 70 ps later
# than in cts-144891f; setup at SS after global route was -172.1 ps on a
# path launched from one of them. So the far sinks of a leaf that straddles
# a macro move first to the nearest leaf of the same tree on their side,
# within 25 um of their centre and with no macro between; only where there
# is none does the split below make a twin.
set leaf_places {}
foreach net $leaf_nets {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lappend leaf_places [list $net $x $y [tree_root $net]]
}
set rehome_limit [expr { round(25 * $dbu) }]
set rehomed 0
set rehomed_leaves 0
set rehome_touched [dict create]
foreach net $leaf_nets {
  set sinks [leaf_sinks $net]
  if { [llength $sinks] < 2 } {
    continue
  }
  set cut [macro_cut $sinks]
  if { ![llength $cut] } {
    continue
  }
  # the side away from the leaf's branch buffer moves
  set buffer [[$net getFirstOutput] getInst]
  set branch_driver [[[$buffer findITerm A] getNet] getFirstOutput]
  lassign [$buffer getLocation] bx by
  if { $branch_driver != "NULL" } {
    lassign [[$branch_driver getInst] getLocation] bx by
  }
  set sides {}
  foreach side $cut {
    set cx [expr { [tcl::mathop::+ {*}[lmap s $side { lindex $s 0 }]] / double([llength $side]) }]
    set cy [expr { [tcl::mathop::+ {*}[lmap s $side { lindex $s 1 }]] / double([llength $side]) }]
    lappend sides [list [expr { abs($cx - $bx) + abs($cy - $by) }] $cx $cy $side]
  }
  lassign [lindex [lsort -real -index 0 $sides] end] far_distance cx cy movers
  set root [tree_root $net]
  set best ""
  set best_distance 0
  foreach place $leaf_places {
    lassign $place other tx ty other_root
    if { $other == $net || $other_root != $root } {
      continue
    }
    set distance [expr { abs($tx - $cx) + abs($ty - $cy) }]
    if { $distance > $rehome_limit || ($best != "" && $distance >= $best_distance) } {
      continue
    }
    if { [llength [macro_cut [concat $movers [list [list $tx $ty {}]]]]] } {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if { $best == "" } {
    continue
  }
  foreach sink $movers {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $best
  }
  incr rehomed [llength $movers]
  incr rehomed_leaves
  dict set rehome_touched [$net getName] $net
  dict set rehome_touched [$best getName] $best
}
# Each leaf that gave or took sinks gets its buffer back to the middle of
# its sinks: in flow-8d3f90c a donor's buffer stayed on the far side of the
# macro from the sinks it kept (clknet_leaf_5_u_buffer.bank[0].held_clock,
# 9 sinks 25 um from their buffer across a bank, 168.9 ps of TT clock slew
# on global route parasitics).
dict for { name net } $rehome_touched {
  set sinks [leaf_sinks $net]
  if { [llength $sinks] } {
    place_at_middle [[$net getFirstOutput] getInst] $sinks
  }
}
puts "Clock tree: $rehomed sinks of $rehomed_leaves leaves across a macro moved to a leaf of their tree on their side"
foreach net $leaf_nets {
  incr twins [split_leaf $net $::env(CRA_LEAF_SPLIT) [expr { round($::env(CRA_LEAF_SPAN_UM) * $dbu) }]]
}
# The tree builder's delay buffers: cut at a macro alone
set delay_twins 0
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    incr delay_twins [split_leaf [[$inst findITerm Y] getNet] 1000000 1000000000]
  }
}
puts "Clock tree: $delay_twins delay buffer twins for sinks on both sides of a macro"
puts "Clock tree: [llength $leaf_nets] leaves cut into [expr { [llength $leaf_nets] + $twins }], at most\
  $::env(CRA_LEAF_SPLIT) sinks over $::env(CRA_LEAF_SPAN_UM) um of width and height"
detailed_placement
check_placement -verbose

# Divider branch
# The divider flops and the bypass inputs of the clock muxes hang on a
# buffer of their own at the port, beside the port buffer, so the divided
# trees start one buffer and one flop stage after the port. On the port net
# itself the divider flop saw a 174 ps edge at TT (sign-off of
# flow-b10952c). The tree builder moves each clock mux towards its sinks, so
# the muxes go back next to the divider flops, and a buffer at each mux
# output takes the wire to the divided tree's root.
dict for {name location} $::cra_mux_locations {
  [$block findInst $name] setLocation {*}$location
}
set branch_net [odb::dbNet_create $block clock_divider_branch]
$branch_net setSigType CLOCK
set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clock_divider_buffer]
$branch_buffer setLocation [expr { round(($port_x + 1.0) * $dbu) }] [expr { round($port_y * $dbu) }]
$branch_buffer setPlacementStatus PLACED
[$branch_buffer findITerm A] connect $core_net
[$branch_buffer findITerm Y] connect $branch_net
foreach iterm $::cra_early_clock_pins {
  $iterm connect $branch_net
}
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  set mux [clock_instance $path]
  set box [$mux getBBox]
  set mux_net [[$mux findITerm Y] getNet]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$mux_net getName] \
    -load_pins [get_pins -of_objects [get_nets [$mux_net getName]] -filter "direction == input"] \
    -location [list [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMin]) / $dbu }]] \
    -buffer_name [string map {/ _} $path]_driver
}

# A repeater beside the divider
# The divider flops and the two divided clock muxes sit about 100 um from the
# port, and on the branch buffer's wire alone the divider flops saw a 139.5 ps
# edge at TT, against the 60 ps limit (sign-off of flow-c1e7a7c; 140.6 ps on
# global route parasitics already). That wire's global route guides lay
# mostly on M2 and M3 (3.5 kohm once routed), where the tree stage estimates
# clock wires on M5. A buffer beside those four pins takes them over. A
# repeater halfway instead (trial cts-5e353f9) took the divider pins under
# 60 ps on global route parasitics, but func hold at FF there fell to
# -146.8 ps against -53.9 (TNS -80.4 ns against -27.3). The ring mux's bypass
# stays on the branch buffer.
set ring_mux [[clock_instance u_ring_mux/u_cell] getName]
set divider_loads {}
set xs {}
set ys {}
foreach pin [get_pins -of_objects [get_nets clock_divider_branch] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [$inst getName] ne $ring_mux } {
    lappend divider_loads $pin
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if { [llength $divider_loads] != 4 } {
  error "Clock tree: [llength $divider_loads] divider pins on the branch, 4 expected"
}
set repeater_x [expr { [tcl::mathop::+ {*}$xs] / 4.0 / $dbu }]
set repeater_y [expr { [tcl::mathop::+ {*}$ys] / 4.0 / $dbu }]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clock_divider_branch -load_pins $divider_loads \
  -location [list $repeater_x $repeater_y] -buffer_name clock_divider_repeater
# insert_buffer may add a number to the name: the repeater is the new driver
set repeater_net [sta::sta_to_db_net [get_nets -of_objects [lindex $divider_loads 0]]]
$repeater_net setSigType CLOCK
set repeater [[$repeater_net getFirstOutput] getInst]
if { [$repeater getName] eq [$branch_buffer getName] } {
  error "Clock tree: the divider repeater was not inserted"
}
puts [format "Clock tree: divider repeater %s at (%.1f, %.1f) um" [$repeater getName] $repeater_x $repeater_y]

# Bypass delay
# In shift the two divided clock muxes pass the branch straight to the
# divided trees (B1), which then run ahead of their func latency by the
# divider flop's clock-to-output and its inverter: 78.0 and 10.0 ps at SS on
# global route parasitics of flow-c1e7a7c. Paths from a divided register into
# a core register or an SRAM then have that much less hold slack in shift
# than in func, and the shift hold repair put its buffers on paths that
# func setup at SS needs: in eco-8811ea5 three hold buffers of the shift ECO
# sat on port read-pointer paths into SRAM write data, 46.5 ps short of
# setup at SS, and 6 SRAM write-data pins still missed shift hold at FF.
# Four BUFx12 ahead of each mux's bypass input (about 92 ps at SS, as the
# root delay buffers) give the divided trees in shift the latency they have
# in func. Func timing does not see them: scan_mode holds the bypass off.
set bypass_count 4
foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
  set mux [clock_instance $path]
  set box [$mux getBBox]
  set b1 [get_pins [$mux getName]/B1]
  for { set index 0 } { $index < $bypass_count } { incr index } {
    set net [get_full_name [get_nets -of_objects $b1]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins [list $b1] \
      -location [list [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]] \
      -buffer_name [string map {/ _} $path]_bypass_delay_$index \
      -net_name [string map {/ _} $path]_bypass_net_$index
    [sta::sta_to_db_net [get_nets -of_objects $b1]] setSigType CLOCK
  }
}
puts "Clock tree: $bypass_count bypass delay buffers ahead of each divided clock mux"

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
  # A root buffer adds about 24 ps, so a root is padded only when it is short
  # by more than half of that: with no such step, a clk_div4 mean 0.3 ps
  # under its target took a buffer and came out 21.7 ps over it (tree of
  # the leaf split's first cut).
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

# The gated branches keep the divided trees above the core tree, more than
# the insertion targets allow. Each crossing pays for the difference: a core
# flop into a later divided flop needs that much hold delay, and a divided
# flop into the core loses it from setup. The core tree is padded to 30 ps
# under the later divided tree, and a divided tree that comes out earlier
# than that is padded to 30 ps over the core.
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
set divided_mean [expr { max([lindex [latency_summary clk_div2] 3], [lindex [latency_summary clk_div4] 3]) }]
set core_target [expr { max(310.0, $divided_mean - 30.0) }]
balance_root clk_core mean $core_target $port_net
set divided_target [expr { [lindex [latency_summary clk_core] 3] + 30.0 }]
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
# clock path are kept out of repair.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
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
  set_dont_touch [get_nets [list [$wave_net getName] [$clock_net getName]]]
  puts "Clock tree: [$flop getName] drives $path A1 through [$clock_master getName] alone\
    ($inversions inversions on the old path), $moved data loads behind [$split getName]"
}
global_connect
detailed_placement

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
