# Worst setup and hold slack at each port at SS, under the project's SDC or a given one
#
# openroad -no_init -exit scripts/neighbour_slack.tcl, from the project root, with
#   NEIGHBOUR_DB    routed database
#   NEIGHBOUR_SPEF  its parasitics
#   NEIGHBOUR_SDC   constraints to read (optional, else constraints/func.sdc on the built tree,
#                   written back by write_sdc beside the output)
#   NEIGHBOUR_OUT   TSV written here

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
foreach name {NEIGHBOUR_DB NEIGHBOUR_SPEF NEIGHBOUR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "NEIGHBOUR SLACK ERROR: $name is not set"
        exit 2
    }
}
set output $::env(NEIGHBOUR_OUT)
set sdc [expr {[info exists ::env(NEIGHBOUR_SDC)] ? $::env(NEIGHBOUR_SDC) : ""}]

# Database and the SS libraries
read_db $::env(NEIGHBOUR_DB)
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
# The SDC's input drivers are RVT buffers, as in sign-off, though the block has
# no RVT cell. Without RVT the SDC takes the LVT twin, and the inputs read up to
# 11.6 ps more setup slack than the hand-off's session on flow-f88f7a6.
dict set flavours R 1
foreach flavour [dict keys $flavours] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]]
        if {![llength $files]} {
            puts "NEIGHBOUR SLACK ERROR: no $group $flavour Liberty at SS"
            exit 2
        }
        read_liberty [lindex $files end]
    }
}
foreach macro [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Parasitics before the constraints
# The SDC picks each reference register by its clock arrival as it is read, so
# the tree's wires must have their parasitics by then, as in sign-off and the
# hand-off. Read the other way round, they were those of a tree without wires,
# and on the routed database of flow-f88f7a6 the command port's setup read
# -78.2 ps against sign-off's 26.5 ps.
read_spef $::env(NEIGHBOUR_SPEF)

# Constraints
# The project's SDC counts each budget from a reference register, and OpenSTA
# can't unset such a delay, so a changed budget needs a session of its own.
if {$sdc eq ""} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    write_sdc -no_timestamp [file rootname $output].sdc
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set stream [open $output.tmp w]
puts $stream "# [file tail $::env(NEIGHBOUR_DB)], SS, SPEF [file tail $::env(NEIGHBOUR_SPEF)], [expr {$sdc eq "" ? "constraints/func.sdc" : [file tail $sdc]}]"
foreach port [get_ports *] {
    puts $stream [join [list [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]] \t]
}
puts $stream "# end"
close $stream
file rename -force $output.tmp $output
puts "NEIGHBOUR SLACK: [llength [get_ports *]] ports"
