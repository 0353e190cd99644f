source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
source $::env(FLOW_SCRIPTS)/place_checks.tcl
