# Worst setup and hold slack at each port, in ps, for the read-back checks

proc write_port_slacks { file_name { skipped {} } } {
  set lines {}
  foreach port [get_ports *] {
    if { [get_full_name $port] in $skipped } {
      continue
    }
    lappend lines [list [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  set stream [open $file_name w]
  foreach line [lsort -index 0 $lines] {
    puts $stream [join $line]
  }
  close $stream
}
