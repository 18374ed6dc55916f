# Scan chains: procedures of the stitcher (scan_stitch.tcl, after global
# placement) and of the restitch by clock tree order (cts.tcl, after the tree)

# Clock roots: the port and the clock mux cells that the constraints name
set ::scan_roots [dict create \
  clk_core clk_core \
  u_divider/u_div2_mux/u_cell clk_div2 \
  u_divider/u_div4_mux/u_cell clk_div4 \
  u_ring_mux/u_cell clk_ring]
set ::scan_chain_count 24

proc scan_path { inst } {
  return [regsub -all {\\?[./]} [$inst getName] /]
}

# Driver instance of a net, or "" for a port
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock input and output of a clock tree cell: buffer, inverter, delay cell, clock gate
proc scan_clock_pins { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]] } {
    return {}
  }
  set input [$inst findITerm [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "A" }]]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list $input $iterm]
    }
  }
  return {}
}

# Domain of a clock net, through buffers, inverters and clock gates
proc scan_clock_domain { net } {
  set start [$net getName]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [dict exists $::scan_roots [$bterm getName]] } {
        return [dict get $::scan_roots [$bterm getName]]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "" } {
      error "Scan: clock net $start has no root"
    }
    if { [dict exists $::scan_roots [scan_path $driver]] } {
      return [dict get $::scan_roots [scan_path $driver]]
    }
    set pins [scan_clock_pins $driver]
    if { ![llength $pins] } {
      error "Scan: clock net $start reaches [$driver getName], which is no clock root"
    }
    set net [[lindex $pins 0] getNet]
  }
}

# The divider's waveform flops: the flop behind each divided clock mux's A1,
# through at most four inverters. After the tree they take the clock from the
# port net, ahead of every other register, so each goes to the end of its
# chain: a flop after it would need a hold delay of a whole tree.
proc scan_early_flops { block } {
  set early {}
  foreach path {u_divider/u_div2_mux/u_cell u_divider/u_div4_mux/u_cell} {
    set mux ""
    foreach name [list $path [string map {/ .} $path]] {
      if { [$block findInst $name] != "NULL" } {
        set mux [$block findInst $name]
      }
    }
    if { $mux == "" } {
      error "Scan: no clock mux $path"
    }
    set iterm [$mux findITerm A1]
    for { set depth 0 } { $depth < 5 } { incr depth } {
      set inst [scan_driver [$iterm getNet]]
      if { $inst == "" } {
        break
      }
      if { [[$inst getMaster] isSequential] } {
        lappend early [$inst getName]
        break
      }
      set iterm [$inst findITerm A]
    }
  }
  if { [llength $early] != 2 } {
    error "Scan: found [llength $early] divider flops, not 2"
  }
  return $early
}

# Scan flops by domain
proc scan_domains { block } {
  set by_clock [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^SDF} [[$inst getMaster] getName]] } {
      dict lappend by_clock [[$inst findITerm CLK] getNet] $inst
    }
  }
  set domains [dict create]
  dict for { net flops } $by_clock {
    dict lappend domains [scan_clock_domain $net] {*}$flops
  }
  return $domains
}

# Chains to domains: each domain gets one, and each further chain goes to
# the domain whose chains are longest at that point.
proc scan_chains_of { domains } {
  set chains_of [dict create]
  dict for { domain flops } $domains {
    dict set chains_of $domain 1
  }
  for { set given [dict size $domains] } { $given < $::scan_chain_count } { incr given } {
    set longest ""
    dict for { domain flops } $domains {
      set length [expr { double([llength $flops]) / [dict get $chains_of $domain] }]
      if { $longest == "" || $length > $longest_length } {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr chains_of $longest
  }
  return $chains_of
}

# Placement order: a serpentine through horizontal strips. A strip height of
# sqrt(3 * area / flops) gives the shortest serpentine through evenly
# scattered points.
proc scan_order_placement { block domain flops } {
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set strip [expr { sqrt(3.0 * $core_area / [llength $flops]) }]
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr { int(($y - [$core yMin]) / $strip) }]
    lappend placed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Clock tree order: depth first from the domain's root net, so that the
# flops of one leaf buffer follow each other and a chain steps from one
# branch to the next only where they part. At each net, the flops and the
# tree cells it drives are taken nearest first from the last flop taken.
proc scan_tree_root { block domain } {
  if { $domain == "clk_core" } {
    return [[$block findBTerm clk_core] getNet]
  }
  dict for { path name } $::scan_roots {
    if { $name == $domain } {
      foreach candidate [list $path [string map {/ .} $path]] {
        set inst [$block findInst $candidate]
        if { $inst != "NULL" } {
          return [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  error "Scan: no root net for $domain"
}

proc scan_order_tree { block domain flops } {
  set wanted [dict create]
  foreach inst $flops {
    dict set wanted [$inst getName] 1
  }
  set order {}
  set root [scan_tree_root $block $domain]
  set driver [scan_driver $root]
  if { $driver == "" } {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set from [list [$box xMin] [$box yMin]]
  } else {
    set from [$driver getLocation]
  }
  set stack [list $root]
  set last $from
  while { [llength $stack] } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set items {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $wanted [$inst getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend items [list flop $inst]
      } elseif { ![dict exists $::scan_roots [scan_path $inst]] && [llength [scan_clock_pins $inst]] \
                   && [lindex [scan_clock_pins $inst] 0] == $iterm } {
        lappend items [list tree $inst]
      }
    }
    # nearest first, from the last flop taken and then from each item taken
    set taken {}
    set at $last
    while { [llength $items] } {
      set best 0
      set best_distance -1
      for { set index 0 } { $index < [llength $items] } { incr index } {
        lassign [[lindex $items $index 1] getLocation] x y
        set distance [expr { abs($x - [lindex $at 0]) + abs($y - [lindex $at 1]) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      set item [lindex $items $best]
      set items [lreplace $items $best $best]
      set at [[lindex $item 1] getLocation]
      lappend taken [list {*}$item $at]
    }
    # flops now, subtrees on the stack in reverse so the nearest is next
    set subtrees {}
    foreach item $taken {
      lassign $item kind inst at
      if { $kind == "flop" } {
        if { [dict exists $wanted [$inst getName]] } {
          lappend order $inst
          dict unset wanted [$inst getName]
          set last $at
        }
      } else {
        lappend subtrees [[lindex [scan_clock_pins $inst] 1] getNet]
      }
    }
    foreach subtree [lreverse $subtrees] {
      if { $subtree != "NULL" } {
        lappend stack $subtree
      }
    }
  }
  if { [dict size $wanted] } {
    error "Scan: [dict size $wanted] flops of $domain not reached from its clock root, such as [lindex [dict keys $wanted] 0]"
  }
  return $order
}

# Chains: each domain's order cut into equal runs; the divider flops, then
# a flop that is no synchronizer first stage, end their chain.
proc scan_chains { block method } {
  set domains [scan_domains $block]
  set chains_of [scan_chains_of $domains]
  set early [scan_early_flops $block]
  set chains {}
  foreach domain [lsort [dict keys $domains]] {
    set order [scan_order_$method $block $domain [dict get $domains $domain]]
    set count [dict get $chains_of $domain]
    for { set index 0 } { $index < $count } { incr index } {
      set first [expr { $index * [llength $order] / $count }]
      set last [expr { ($index + 1) * [llength $order] / $count - 1 }]
      set chain {}
      set tail {}
      foreach flop [lrange $order $first $last] {
        if { [$flop getName] in $early } {
          lappend tail $flop
        } else {
          lappend chain $flop
        }
      }
      for { set end [expr { [llength $chain] - 1 }] } { $end >= 0 } { incr end -1 } {
        if { ![regexp {_sync[./]first_stage\M} [[lindex $chain $end] getName]] } {
          break
        }
      }
      if { $end < 0 && ![llength $tail] } {
        error "Scan: chain $index of $domain holds only synchronizer first stages"
      }
      if { $end >= 0 } {
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
      }
      lappend chains [list $domain [concat $chain $tail]]
    }
  }
  return $chains
}

# In clock tree order, a hop longer than this takes a buffer next to the
# flop that drives it, so that the wire to the next SI or to scan_out does
# not load the flop's functional output: one such hop of 300 um put 310 ps
# on a clk_core path. The placement order's serpentine has few long hops, and
# its chains are stitched again after the tree, so it takes none.
set ::scan_hop_limit_um 25.0

proc scan_hop_distance { block from_inst to_location } {
  lassign [$from_inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  return [expr { double(abs($x - [lindex $to_location 0]) + abs($y - [lindex $to_location 1])) / $dbu }]
}

# The buffered net from a flop's QN for a long hop
proc scan_hop_net { block flop net } {
  set index [incr ::scan_hop_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_hop_buffer_$index]
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  set hop_net [odb::dbNet_create $block scan_hop_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  return $hop_net
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out in place of its tie cell or of the chain's old last flop
proc scan_stitch { block method listing_path } {
  set chains [scan_chains $block $method]
  foreach inst [$block getInsts] {
    if { [string match scan_hop_buffer_* [$inst getName]] } {
      error "Scan: [$inst getName] is left from an earlier stitch in tree order"
    }
  }
  set ::scan_hop_count 0
  set hop_limit [expr { $method == "tree" ? $::scan_hop_limit_um : 1e9 }]
  # A divider flop's QN is on its divided clock's path, which hold repair
  # leaves alone: scan_out[14], on the QN of the clk_div2 waveform flop,
  # missed hold by 104 ps at SS in shift in the sign-off of flow-67db4bc
  # after the shift hold repair. In tree order the hop from a divider flop
  # to the next SI or to scan_out takes a buffer, whatever its length, so
  # that the scan path has a net of its own to repair.
  set early [expr { $method == "tree" ? [scan_early_flops $block] : {} }]
  set hops 0
  set scan_enable [[$block findBTerm scan_en] getNet]
  set listing [open $listing_path w]
  puts $listing "# chain domain flop, from scan_in to scan_out ($method order)"
  set index 0
  foreach item $chains {
    lassign $item domain chain
    set input [$block findBTerm scan_in\[$index\]]
    set previous [$input getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block scan_in\[$index\]]
      $input connect $previous
    }
    # The chain starts behind the port's buffer, which placement put there
    # for the first stitch. Stitched to the port net itself, 8 chains left
    # their port without a buffer (sign-off of flow-b10952c).
    set port_loads [$previous getITerms]
    if { [llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
      set port_buffer_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
      if { $port_buffer_net != "NULL" } {
        set previous $port_buffer_net
      }
    }
    set previous_flop ""
    foreach flop $chain {
      if { [[$flop findITerm SE] getNet] != $scan_enable } {
        [$flop findITerm SE] connect $scan_enable
      }
      if { $previous_flop != "" && ([scan_hop_distance $block $previous_flop [$flop getLocation]] > $hop_limit
                                    || [$previous_flop getName] in $early) } {
        set previous [scan_hop_net $block $previous_flop $previous]
        incr hops
      }
      [$flop findITerm SI] disconnect
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_flop $flop
      puts $listing "$index $domain [$flop getName]"
    }

    set output [$block findBTerm scan_out\[$index\]]
    set box [$output getBBox]
    if { [scan_hop_distance $block $previous_flop [list [$box xMin] [$box yMin]]] > $hop_limit
         || [$previous_flop getName] in $early } {
      set previous [scan_hop_net $block $previous_flop $previous]
      incr hops
    }
    set old_net [$output getNet]
    $output disconnect
    $output connect $previous
    if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
      set old_driver [[lindex [$old_net getITerms] 0] getInst]
      if { [string match TIE* [[$old_driver getMaster] getName]] } {
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
      }
    }
    puts "Scan: chain $index on $domain, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
  close $listing
  puts "Scan: $hops hops buffered ($method order)"
}
