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
proc um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}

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

# REGIONS
# The west region ends at the target column and the east region begins at
# the east edge of the rights tables. Densities count standard cells over
# the free area of each region.
set core [$block getCoreArea]
set array_left [$core xMax]
set array_right [$core xMin]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_area [expr {$macro_area + [um2 [$inst getBBox]]}]
  if {[string match fakeregfile* [[$inst getMaster] getName]]} continue
  set array_left [expr {min($array_left, [[$inst getBBox] xMin])}]
  set array_right [expr {max($array_right, [[$inst getBBox] xMax])}]
}
set regions [list west [$core xMin] $array_left array $array_left $array_right east $array_right [$core xMax]]
foreach {name low high} $regions {
  dict set cells $name 0.0
  dict set blocked $name 0.0
}
set total_cells 0.0
set slvt 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {name low high} $regions {
    if {$x >= $low && $x < $high} break
  }
  if {[$master isBlock]} {
    dict set blocked $name [expr {[dict get $blocked $name] + [um2 $box]}]
    continue
  }
  dict set cells $name [expr {[dict get $cells $name] + [um2 $box]}]
  set total_cells [expr {$total_cells + [um2 $box]}]
  if {[$master getType] eq "CORE"} {
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

puts "\nUTILIZATION"
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "standard cells %.0f um2, macros %.0f um2, utilization %.1f%%" $total_cells $macro_area [expr {100.0 * ($total_cells + $macro_area) / $core_area}]]
puts [format "logic cells %d, SLVT %d (%.1f%%)" $count $slvt [expr {100.0 * $slvt / $count}]]
foreach {name low high} $regions {
  set area [expr {($high - $low) * double([$core dy]) / ($dbu * $dbu)}]
  set free [expr {$area - [dict get $blocked $name]}]
  puts [format "region %-5s %6.1f um wide, cell density %.1f%% of its free area" $name [expr {($high - $low) / double($dbu)}] [expr {100.0 * [dict get $cells $name] / $free}]]
}
