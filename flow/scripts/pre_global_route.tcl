# scan_en's setup at the functional period stays cut, by the SDC that the
# clock-tree stage wrote (see post_cts.tcl).

# The stock repair here takes no limits from the environment, so it gets
# those of the repair after the tree.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper -max_iterations 1000 -max_buffer_percent 40 {*}$args
}

# LAYER ADJUSTMENT
# With the platform's 25% on every layer, two gcells still overflowed on M6
# and M7 after 30 rounds, and the router proposed 12%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
