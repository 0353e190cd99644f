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
# and M7 after 30 rounds in route-trial, and the router proposed 12%. With
# 15%, route-1 ended at an overflow of 169 (98 on M4, 54 on M6, no more than
# 3 on any gcell), at the west edge of the macro array, and the router
# proposed 0%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# The stock stage routes again after its repairs, incrementally and without
# GLOBAL_ROUTE_ARGS, so a few overflowing gcells stop it there (GRT-0232 in
# route-1). That route, too, leaves them to the detailed router.
rename global_route stock_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  stock_global_route {*}$args
}

# CLOCK WIRE RULES
# The tree builder gives the top nets of every tree, the gated ones too, a
# rule of double spacing: 435 nets. In route-1 the global router, left with
# 15 overflowing gcells, then dropped that rule one net at a time, ten
# rounds for each, and had not ended after 40 minutes. The rule stays on the
# trees from the clock ports and is taken off the short nets below the clock
# gates.
source $::env(FLOW_SCRIPTS)/net_walk.tcl
set block [ord::get_db_block]
set kept {}
foreach root [clock_root_nets] {
  dict set kept [$root getName] 1
  foreach buffer [dict get [clock_tree $root] buffers] {
    foreach net [buffer_output $buffer] {
      dict set kept [$net getName] 1
    }
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $kept [$net getName]]} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::report "Clock wire rule taken off $dropped nets below the clock gates"
