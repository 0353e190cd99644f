set eco_database 5_3_eco.odb
source $::env(FLOW_SCRIPTS)/eco_load.tcl
set_false_path -setup -from [get_ports scan_en]

# REPAIRS WITH NEW CELLS
# Slew, capacitance, the setup that the swap left and hold are repaired with
# new and resized cells. Nets that a repair changes are estimated from
# placement; every other net keeps the parasitics extracted before the swap,
# which changed no wire.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_routed.spef
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
stage_report "ECO after the design repair" 0
# The repeaters that the bus plan spaces stay, so no buffer is removed.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal
stage_report "ECO after the setup repair" 0
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 -max_buffer_percent 10} message]} {
  utl::warn FLW 81 "ECO hold repair stopped: $message"
}
set_dont_use $hold_buffers
stage_report "ECO after the hold repair" 0

# LEGALIZATION
# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
utl::report "ECO: [llength $changed] new or resized cells"

# WIRES TAKEN UP
# Every net whose pins changed, or that reaches a new or resized cell, loses
# its wire and is routed again globally. Threshold swaps keep their wires.
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set rerouted $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "ECO: [dict size $rerouted] nets to route again"
global_route -end_incremental -allow_congestion -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
