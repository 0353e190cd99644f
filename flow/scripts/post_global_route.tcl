source $::env(FLOW_SCRIPTS)/stage_report.tcl
unset_path_exceptions -setup -from [get_ports scan_en]
stage_report "Global route"
