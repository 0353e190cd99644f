source $::env(FLOW_SCRIPTS)/stage_report.tcl
stage_report "Global route" 0

# No repair runs here. In route-5 a repair on the global route's parasitics
# took setup from -322.7 to -128.5 ps, and the full route that its new cells
# then needed gave back almost all of it (-333.1 ps), while the incremental
# route stopped with GRT-0228. Timing and hold are repaired on the extracted
# parasitics of the routed database, by the ECO stage.
