# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# Span of the chunk-buffer row, which the east pins must avoid
set row_bottom $die_height
set row_top 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x128" } {
    set box [$inst getBBox]
    set row_bottom [expr { min($row_bottom, double([$box yMin]) / $dbu) }]
    set row_top [expr { max($row_top, double([$box yMax]) / $dbu) }]
  }
}

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc pins_on { side from to patterns } {
  set names [port_names $patterns]
  if { [llength $names] == 0 } {
    error "Pins: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $from $to]
  return $names
}

set placed {}

# Decoder ports on the south edge, port 0 at the west end, each under its ingress unit
set port_width [expr { $die_width / 8.0 }]
for { set port 0 } { $port < 8 } { incr port } {
  set patterns [list dec_valid\[$port\] dec_ready\[$port\] dec_first\[$port\]]
  for { set bit [expr { 128 * $port }] } { $bit < 128 * ($port + 1) } { incr bit } {
    lappend patterns dec_data\[$bit\]
  }
  for { set bit [expr { 6 * $port }] } { $bit < 6 * ($port + 1) } { incr bit } {
    lappend patterns dec_tag\[$bit\] dec_index\[$bit\]
  }
  lappend placed {*}[pins_on bottom [expr { $port * $port_width + 1 }] \
    [expr { ($port + 1) * $port_width - 1 }] $patterns]
}

# Completion port at the west end of the north edge, host port in the centre and east
lappend placed {*}[pins_on top 2 [expr { 0.22 * $die_width }] {cpl_*}]
lappend placed {*}[pins_on top [expr { 0.25 * $die_width }] [expr { $die_width - 2 }] {host_*}]

# West edge, north to south: command port, divider and clocks, ring
set middle [expr { $die_height / 2 }]
lappend placed {*}[pins_on left [expr { 0.58 * $die_height }] [expr { 0.95 * $die_height }] {cmd_*}]
lappend placed {*}[pins_on left [expr { $middle - 0.5 }] [expr { $middle + 0.5 }] {clk_core}]
lappend placed {*}[pins_on left [expr { $middle + 2 }] [expr { 0.56 * $die_height }] {div_* rst_n}]
lappend placed {*}[pins_on left [expr { 0.05 * $die_height }] [expr { 0.4 * $die_height }] \
  {ring_* clk_ring rst_ring_n}]

# Scan on the east edge, above and below the chunk-buffer row
set south_chains {}
set north_chains {}
for { set chain 0 } { $chain < 24 } { incr chain } {
  if { $chain < 12 } {
    lappend south_chains scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend north_chains scan_in\[$chain\] scan_out\[$chain\]
  }
}
lappend placed {*}[pins_on right 2 [expr { $row_bottom - 2 }] [concat scan_en scan_mode $south_chains]]
lappend placed {*}[pins_on right [expr { $row_top + 2 }] [expr { $die_height - 2 }] $north_chains]

set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    lappend loose [$bterm getName]
  }
}
if { [llength $loose] > 0 } {
  error "Pins: no side for [llength $loose] ports, such as [lrange $loose 0 4]"
}
puts "Pins: [llength $placed] ports constrained to their sides"
