# A hook for tests/test_stage_hash.py: it sources a flow script, whose content counts too
source $::env(FLOW_HOOKS)/scan_lib.tcl
