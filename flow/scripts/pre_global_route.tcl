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
# The tree builder gives a rule of double spacing to the root net of each
# tree only. In route-5 the upper nets of the register tree then routed much
# slower than estimated: clknet_1_0_0_core_clk (175 um on M4 to M7) took
# 126 ps against 56, and the west units' registers were clocked 50 to 65 ps
# later than at the tree stage while the east ones came 10 ps earlier. Every
# net of the trees from the clock ports that drives no register gets the
# root's rule. Below the clock gates the nets are short and the rule comes
# off, since in route-1 the global router, left with 15 overflowing gcells,
# dropped the rule from 435 nets one at a time and had not ended after 40
# minutes.
source $::env(FLOW_SCRIPTS)/net_walk.tcl
set block [ord::get_db_block]
set upper {}
set rule NULL
foreach root [clock_root_nets] {
  if {[$root getNonDefaultRule] ne "NULL"} {
    set rule [$root getNonDefaultRule]
  }
  dict set upper [$root getName] $root
  foreach buffer [dict get [clock_tree $root] buffers] {
    foreach net [buffer_output $buffer] {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          set drives_register 1
          break
        }
      }
      if {!$drives_register} {
        dict set upper [$net getName] $net
      }
    }
  }
}
if {$rule eq "NULL"} {
  utl::error FLW 72 "No clock root net has a wire rule"
}
set given 0
set dropped 0
foreach net [$block getNets] {
  if {[dict exists $upper [$net getName]]} {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr given
    }
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
utl::report "Clock wire rule [$rule getName] on [dict size $upper] upper tree nets ($given added), taken off $dropped nets below the clock gates"
