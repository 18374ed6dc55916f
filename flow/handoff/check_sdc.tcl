# The standalone SDC of one mode and corner, timed on the final database

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set name $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
read_sdc $::env(HANDOFF_DIR)/sdc/mebsuta_cra.$name.sdc

source [file dirname [info script]]/port_slack.tcl
write_port_slacks $::env(HANDOFF_DIR)/checks/$name.standalone.slack
