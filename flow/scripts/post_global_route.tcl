source $::env(FLOW_SCRIPTS)/stage_report.tcl
set block [ord::get_db_block]
stage_report "Global route" 0

# GLOBAL ROUTE PARASITICS
# The stock repair here routes incrementally, which stopped setup repair on
# this design with GRT-0228 (an edge usage of 65535) in cts-4 and route-4.
# The global route's parasitics are written out and read back instead, so
# that the nets the repairs change fall back to placement estimates, and
# the whole design is routed again afterwards.
set grt_spef $::env(RESULTS_DIR)/5_1_grt_estimate.spef
estimate_parasitics -global_routing -spef_file $grt_spef
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}

# REPAIR
# Setup repair keeps every buffer, since removal took out the repeaters that
# the bus plan spaces at 50 um (242 of them after the tree in route-4).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 1000 -skip_buffer_removal

set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10} message]} {
  utl::warn FLW 71 "Hold repair on the global route stopped: $message"
}
set_dont_use $hold_buffers
stage_report "Global route after repair" 0

# LEGALIZATION
# Nothing is routed in detail yet, so every cell may move. With the unchanged
# cells locked, as in the ECO, one hold buffer found no site (DPL-0036).
detailed_placement
check_placement -verbose

# ROUTE AGAIN
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
stage_report "Global route, routed again"
