# Timing, utilization and region density of a placed or later database, in functional mode at the slow corner.
set ::env(SIGNOFF_MODE) func
define_corners slow
foreach lib $::env(LIB_LIST) {
  read_liberty -corner slow $lib
}
read_db $::env(PLACED_DB)
read_sdc $::env(PROJECT_DIR)/flow/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING
puts "TIMING"
puts [format "setup WNS %.1f ps" [sta::worst_slack -max]]
puts [format "setup TNS %.1f ps" [sta::total_negative_slack -max]]
puts [format "hold WNS %.1f ps" [sta::worst_slack -min]]
puts "setup failing endpoints [sta::endpoint_violation_count max]"

# The H3 stage reads the rights tables, the farthest macros from the
# target column that feeds them.
set rights_inputs [get_pins -hierarchical -filter "direction == input" *rights_table.memory/*]
set rights_outputs [get_pins -hierarchical -filter "direction == output" *rights_table.memory/*]
puts "\nH3 PATH INTO THE RIGHTS TABLES"
set rights_data [lmap pin $rights_inputs {expr {[string match */clk [get_full_name $pin]] ? [continue] : $pin}}]
report_checks -path_delay max -to $rights_data -format end
puts "\nH3 PATH OUT OF THE RIGHTS TABLES"
report_checks -path_delay max -from $rights_outputs -format end

puts "\nWORST ENDPOINTS"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -sort_by_slack
report_checks -path_delay max -fields {fanout cap} -digits 1
