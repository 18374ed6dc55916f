# Clock insertion delay and skew of one corner, per domain and per crossing pair
#
# openroad -no_init -exit scripts/clock_table.tcl, from the project root, with
#   CLOCK_TABLE_DB      database with a clock tree
#   CLOCK_TABLE_CORNER  SS or FF
#   CLOCK_TABLE_OUT     TSV written here
#   CLOCK_TABLE_SPEF    parasitics (optional, else estimated from placement)

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set database [env_or CLOCK_TABLE_DB ""]
set corner [env_or CLOCK_TABLE_CORNER SS]
set output [env_or CLOCK_TABLE_OUT build/checks/clock/clock_table_[string tolower $corner].tsv]
set spef [env_or CLOCK_TABLE_SPEF ""]
set platform [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
if {$database eq "" || ![file exists $database]} {
    puts "CLOCK TABLE ERROR: no database '$database'"
    exit 2
}
if {$corner ni {SS FF}} {
    puts "CLOCK TABLE ERROR: corner $corner is neither SS nor FF"
    exit 2
}

# Database and this corner's libraries
read_db $database
set flavours {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_*.lib*]]
        if {![llength $files]} {
            puts "CLOCK TABLE ERROR: no $group $flavour Liberty at $corner"
            exit 2
        }
        # The kit has two SIMPLE RVT views at FF; the newer one is taken.
        read_liberty [lindex $files end]
    }
}
# Both SRAM views are typical only, and serve every corner.
foreach macro [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Constraints, propagated clocks, no derates
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# Figures are nominal: the SDC's OCV derates would move early and late apart.
unset_timing_derate

# Parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF [file tail $spef]"
} else {
    source $platform/setRC.tcl
    # The flow builds the tree for M5, not for the platform's clock wire estimate.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
}

# Divider flops are roots of the divided trees, not sinks.
set roots {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only -trace_arcs enabled] {
        if {[get_property $pin is_register_clock]} { dict set roots [get_full_name $pin] 1 }
    }
}
if {[dict size $roots] == 0} {
    puts "CLOCK TABLE ERROR: no divider flop behind the generated clocks"
    exit 2
}

# Sinks: {group clock latency} of every register and macro clock pin
set sinks {}
set domain_pins {}
set unclocked 0
set multiple 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $roots $name]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        incr unclocked
        continue
    }
    if {[llength $clocks] > 1} {
        incr multiple
        continue
    }
    set clock [get_full_name $clocks]
    # Early and late arrivals differ even without derates, since the timer
    # carries the fastest and the slowest slew separately. We take their
    # midpoint, as the port budgets do.
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict set sinks $name [list $clock $latency]
    dict lappend domain_pins $clock $name
    if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend domain_pins "$clock macros" $name
    }
}
puts "sinks [dict size $sinks], unclocked $unclocked, with several clocks $multiple"
if {$multiple} {
    puts "CLOCK TABLE ERROR: $multiple clock pins see more than one clock in func mode"
    exit 2
}

# Port registers: the first registers behind each data input and the last
# before each data output. Clock, reset and scan ports are not timed against a
# clock in func mode.
set data_inputs {}
set data_outputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk_|rst_|scan_)} [get_full_name $port]]} { lappend data_inputs $port }
}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} { lappend data_outputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs enabled] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        set name [get_full_name $clock_pin]
        if {[dict exists $sinks $name]} { dict set port_registers $name 1 }
    }
}
foreach pin [get_fanin -to $data_outputs -flat -startpoints_only -trace_arcs enabled] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} { dict set port_registers $name 1 }
}

set handle [open $output.tmp w]
puts $handle "# [file normalize $database], $corner, parasitics $parasitics, midpoint of early and late rising-edge arrivals, without derates"
puts $handle [join {domain name corner sinks min max mean skew port_sinks port_mean min_pin max_pin} \t]
puts $handle [join {crossing name corner endpoints pairs min max worst launch_pin capture_pin} \t]

# Domains
foreach group {clk_core {clk_core macros} clk_div2 clk_div4 clk_ring} {
    if {![dict exists $domain_pins $group]} {
        puts "no sinks on $group"
        continue
    }
    set latencies {}
    set port_latencies {}
    set low ""
    set high ""
    foreach name [dict get $domain_pins $group] {
        set latency [lindex [dict get $sinks $name] 1]
        lappend latencies $latency
        if {$low eq "" || $latency < [lindex $low 1]} { set low [list $name $latency] }
        if {$high eq "" || $latency > [lindex $high 1]} { set high [list $name $latency] }
        if {[dict exists $port_registers $name]} { lappend port_latencies $latency }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set port_mean -
    if {[llength $port_latencies]} {
        set port_mean [format %.1f [expr {[tcl::mathop::+ {*}$port_latencies] / [llength $port_latencies]}]]
    }
    set row [list domain $group $corner [llength $latencies] [format %.1f [lindex $low 1]] \
        [format %.1f [lindex $high 1]] [format %.1f $mean] [format %.1f [expr {[lindex $high 1] - [lindex $low 1]}]] \
        [llength $port_latencies] $port_mean [lindex $low 0] [lindex $high 0]]
    puts $handle [join $row \t]
    puts [format "%-16s %s %6d sinks  min %7s  max %7s  mean %7s  skew %6s  port mean %7s of %d" \
        $group $corner [llength $latencies] [lindex $row 4] [lindex $row 5] [lindex $row 6] [lindex $row 7] \
        $port_mean [llength $port_latencies]]
}

# Crossings: capture minus launch latency over every register pair that a
# timed path joins, found from each endpoint back to its launching registers.
foreach pair {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}} {
    lassign $pair launch capture
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                  -group_path_count 10000000 -endpoint_path_count 1]
    set endpoints 0
    set pairs 0
    set low ""
    set high ""
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set capture_pin ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name] && [lindex [dict get $sinks $name] 0] eq $capture} { set capture_pin $name }
        }
        if {$capture_pin eq ""} continue
        set capture_latency [lindex [dict get $sinks $capture_pin] 1]
        incr endpoints
        foreach pin [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {![dict exists $sinks $name] || [lindex [dict get $sinks $name] 0] ne $launch} continue
            set skew [expr {$capture_latency - [lindex [dict get $sinks $name] 1]}]
            incr pairs
            if {$low eq "" || $skew < [lindex $low 0]} { set low [list $skew $name $capture_pin] }
            if {$high eq "" || $skew > [lindex $high 0]} { set high [list $skew $name $capture_pin] }
        }
    }
    if {$pairs == 0} {
        puts "no register pairs from $launch to $capture"
        continue
    }
    set worst [expr {abs([lindex $low 0]) > abs([lindex $high 0]) ? $low : $high}]
    set row [list crossing "$launch>$capture" $corner $endpoints $pairs [format %.1f [lindex $low 0]] \
        [format %.1f [lindex $high 0]] [format %.1f [lindex $worst 0]] [lindex $worst 1] [lindex $worst 2]]
    puts $handle [join $row \t]
    puts [format "%-18s %s %6d endpoints %7d pairs  skew %7s to %7s  worst %7s" \
        "$launch>$capture" $corner $endpoints $pairs [lindex $row 5] [lindex $row 6] [lindex $row 7]]
}

# The last line tells the reader that the session ended.
puts $handle "# end"
close $handle
file rename -force $output.tmp $output
