source $::env(FLOW_SCRIPTS)/stage_report.tcl
stage_report "Global route" 0

# HOLD REPAIR ON THE GLOBAL ROUTE
# The ECO after detailed routing only changes thresholds and cannot add a
# cell, so hold is repaired here, on the global route's parasitics, and the
# new cells are legalized and routed incrementally as the stock stage does
# after its own repairs. Setup is left to the ECO: in route-5 a setup repair
# here took -322.7 to -128.5 ps, and the full route that its new cells then
# needed gave almost all of it back (-333.1 ps). Hold buffers are small and
# sit by their sinks, so their nets route locally. In grt-7i an uncapped hold
# repair here cycled for 50 minutes on one endpoint at -6.3 ps, so the
# repair is capped; what it leaves shows in the report below.
# SLEW AND CAPACITANCE ON THE GLOBAL ROUTE
# The global route of grt-11c left 87 pins over the 320 ps slew limit at SS
# (up to 406 ps) on 17 nets that the placement estimate had drawn short, and
# signoff-7 found the same kind routed (86 pins, up to 0.79 ns), which the
# ECO cannot repair. repair_design on the global route's parasitics took the
# 17 nets to none with 3 resized cells and 30 buffers in 38 s, and setup did
# not move (-251.6 ps). Its cells join the hold repair's in the incremental
# route below.
repair_design -verbose
estimate_parasitics -global_routing

set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 300 \
      -max_buffer_percent 40 -verbose} message]} {
  utl::warn FLW 91 "Hold repair on the global route stopped: $message"
}
set_dont_use $hold_buffers
global_route -start_incremental
detailed_placement
set incremental_args {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  lappend incremental_args -resistance_aware
}
global_route -end_incremental {*}$incremental_args
check_placement -verbose
estimate_parasitics -global_routing
stage_report "Global route after the hold repair" 0
