source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_database
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/stage_report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
