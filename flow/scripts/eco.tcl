source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/stage_report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
# Nets that the repairs change are estimated from placement, every other net
# keeps its extracted parasitics. The incremental global route, which the
# stock flow uses here, stopped setup repair on this design with GRT-0228
# (an edge usage of 65535) in cts-4 and again on the route-4 global route.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef

# ASAP7 has one extraction model, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_routed.spef
}
stage_report "ECO on the routed database" 0

# The cells and connections as routed, to find what the repairs changed.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [[$inst getMaster] getName]
}
set routed_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# REPAIR
set_false_path -setup -from [get_ports scan_en]

repair_design -slew_margin 10 -cap_margin 10
# The repeaters that the bus plan spaces stay, so no buffer is removed.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal -verbose

# The platform bars the hold buffers, and the tree stage frees them for its
# hold repair only, as here.
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose} message]} {
  utl::warn FLW 81 "ECO hold repair stopped: $message"
}
set_dont_use $hold_buffers
stage_report "ECO after repair" 0

# LEGALIZATION
# Only new and resized cells may move. Every other cell is locked around
# the legalizer and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [[$inst getMaster] getName]} {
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
utl::report "ECO: [llength $changed] new or resized cells"

# ROUTING
# The wires of every net whose pins changed, or that reaches a changed
# cell, are taken up. The global route then runs afresh, and the detailed
# router keeps the wires that are left.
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
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
global_route -congestion_iterations 10 -allow_congestion -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
