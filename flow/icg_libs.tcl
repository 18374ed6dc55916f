# Clock gate timing arcs for the shift sessions
#
# The kit's clock gates (ICGx*) carry their CLK to GCLK timing arc under the
# condition "(ENA) + (!ENA * SE)". OpenSTA reads a conditional arc as absent
# once a case analysis makes its condition constant: in shift, scan_en holds
# every gate's SE at 1, so no clock edge passes a gate, and every register
# behind one (the host queue entries, the chunk-buffer banks and the rest of
# the gated registers) has no clock in the flow's shift sessions. Their hold
# paths were then neither seen nor repaired, and their clock pins left the
# registers' mean clock arrival that the tester's port delays follow. The
# sign-off times them: on flow-c1e7a7c's database it found shift hold at
# -46.7 ps at FF (375 endpoints, scan_in[9] into a scan input of a host
# queue entry) where the hold ECO's session on the same database had seen
# -24.6 ps and met it, and it took a reference register 4.1 ps later than
# the ECO's at FF, which left 3 outputs at -0.2 ps against the ECO's +3.0.
#
# cra_icg_timed_libs writes a copy of each sequential library of LIB_FILES
# with that condition taken off the gates' CLK to GCLK arcs (their pulse
# width checks and power tables keep it), under OBJECTS_DIR/icg_timed_lib,
# and points LIB_FILES at the copies; a session calls it once, before its
# libraries are read. It stops if no library of the list has such an arc, so
# a changed kit or list can't leave the gates unclocked without notice.

proc cra_icg_timed_libs {} {
  set folder $::env(OBJECTS_DIR)/icg_timed_lib
  file mkdir $folder
  set condition {when : "(ENA) + (!ENA * SE)";}
  set files {}
  set taken 0
  foreach path $::env(LIB_FILES) {
    if { ![string match "*_SEQ_*" [file tail $path]] } {
      lappend files $path
      continue
    }
    if { [file extension $path] == ".gz" } {
      utl::error FLW 940 "icg_libs: $path is compressed; the clock gates' arcs can't be read"
    }
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    # in a timing group from its opening line to the next group of a pin;
    # only the gate's CLK to GCLK arcs (combinational), not its pulse width
    set in_timing 0
    set type ""
    set count 0
    set out {}
    foreach line $lines {
      if { [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
        set in_timing 1
        set type ""
      } elseif { [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> found] } {
        set type $found
      } elseif { [regexp {^\s*(internal_power|pin|cell|leakage_power|bus)\s*\(} $line] } {
        set in_timing 0
      }
      if { $in_timing && [string match "combinational*" $type] && [string trim $line] == $condition } {
        regexp {^\s*} $line indent
        lappend out $indent
        incr count
      } else {
        lappend out $line
      }
    }
    if { $count == 0 } {
      lappend files $path
      continue
    }
    set copy $folder/[file tail $path]
    set text [join $out "\n"]
    # rewritten only when its content changes
    set old ""
    if { [file exists $copy] } {
      set stream [open $copy]
      set old [read $stream]
      close $stream
    }
    if { $old ne $text } {
      set stream [open $copy w]
      puts -nonewline $stream $text
      close $stream
    }
    puts "icg_libs: [file tail $path]: $count clock gate arcs unconditional"
    incr taken $count
    lappend files $copy
  }
  if { $taken == 0 } {
    utl::error FLW 941 "icg_libs: no library of LIB_FILES has a clock gate arc under \"$condition\""
  }
  set ::env(LIB_FILES) $files
}
