# Extracted timing at both corners

# The stock report reads the SPEF once, for the first corner only.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_HOOKS)/report_timing.tcl
