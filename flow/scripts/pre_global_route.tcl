# scan_en setup at the functional period is cut for the repair that follows
# global routing, as after the tree, and restored by post_global_route.tcl.
set_false_path -setup -from [get_ports scan_en]

# The stock repair here takes no limits from the environment, so it gets
# those of the repair after the tree.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper -max_iterations 1000 -max_buffer_percent 40 {*}$args
}
