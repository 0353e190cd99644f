source $::env(FLOW_SCRIPTS)/stage_report.tcl
stage_report "Global route"
