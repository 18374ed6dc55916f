# Scan chains by placement, each within one clock domain (procedures in scan_lib.tcl)

source $::env(FLOW_HOOKS)/scan_lib.tcl
scan_stitch [ord::get_db_block] placement $::env(RESULTS_DIR)/scan_chains.txt
