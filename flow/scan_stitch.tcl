# Scan chains by placement, each within one clock domain

set block [ord::get_db_block]
set chain_count 24

# Clock roots: the port and the clock mux cells that the constraints name
set ::scan_roots [dict create \
  clk_core clk_core \
  u_divider/u_div2_mux/u_cell clk_div2 \
  u_divider/u_div4_mux/u_cell clk_div4 \
  u_ring_mux/u_cell clk_ring]

# Domain of a clock net, through buffers, inverters and clock gates
proc clock_domain { net } {
  set start [$net getName]
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [dict exists $::scan_roots [$bterm getName]] } {
        return [dict get $::scan_roots [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      error "Scan: clock net $start has no root"
    }
    set path [regsub -all {\\?[./]} [$driver getName] /]
    if { [dict exists $::scan_roots $path] } {
      return [dict get $::scan_roots $path]
    }
    if { ![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$driver getMaster] getName]] } {
      error "Scan: clock net $start reaches [$driver getName], which is no clock root"
    }
    set net [[$driver findITerm [expr { [$driver findITerm CLK] != "NULL" ? "CLK" : "A" }]] getNet]
  }
}

# Scan flops by clock net, then by domain
set by_clock [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] } {
    dict lappend by_clock [[$inst findITerm CLK] getNet] $inst
  }
}
set domains [dict create]
dict for { net flops } $by_clock {
  dict lappend domains [clock_domain $net] {*}$flops
}

# Chains to domains: each domain gets one, and each further chain goes to
# the domain whose chains are longest at that point.
set chains_of [dict create]
dict for { domain flops } $domains {
  dict set chains_of $domain 1
}
for { set given [dict size $domains] } { $given < $chain_count } { incr given } {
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

# Serpentine through horizontal strips, then cut into equal runs. A strip
# height of sqrt(3 * area / flops) gives the shortest serpentine through
# evenly scattered points.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set chains {}
foreach domain [lsort [dict keys $domains]] {
  set flops [dict get $domains $domain]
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

  set count [dict get $chains_of $domain]
  for { set index 0 } { $index < $count } { incr index } {
    set first [expr { $index * [llength $order] / $count }]
    set last [expr { ($index + 1) * [llength $order] / $count - 1 }]
    set chain [lrange $order $first $last]

    # A synchronizer's first stage must not drive scan_out, so the last flop
    # that is no first stage moves to the end.
    for { set end [expr { [llength $chain] - 1 }] } { $end >= 0 } { incr end -1 } {
      if { ![regexp {_sync[./]first_stage\M} [[lindex $chain $end] getName]] } {
        break
      }
    }
    if { $end < 0 } {
      error "Scan: chain $index of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list $domain $chain]
  }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out in place of its tie cell
set scan_enable [[$block findBTerm scan_en] getNet]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain domain flop, from scan_in to scan_out"
set index 0
foreach item $chains {
  lassign $item domain chain
  set input [$block findBTerm scan_in\[$index\]]
  set previous [$input getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block scan_in\[$index\]]
    $input connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $listing "$index $domain [$flop getName]"
  }

  set output [$block findBTerm scan_out\[$index\]]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts "Scan: chain $index on $domain, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $listing
