# SCAN REORDER
# Sourced by post_cts.tcl, after net_walk.tcl, once the clock tree is built. The chains were
# stitched by location after global placement, before any clock tree, so
# consecutive flops often hang on different leaves of the tree. Each such
# shift path then carries the skew and the on-chip variation of two whole
# branches, and in cts-2 15,328 shift paths failed hold and took 18,070
# buffers. Here each chain keeps its flops, so the chains stay balanced, and
# its core flops are put in order by the leaf net that clocks them, so that
# most shift paths launch and capture on one leaf. The chain's first element
# (a mgmt flop or the lockup latch ahead of the core flops) and its last flop
# stay where they are: the last was chosen so that no chain ends on a
# synchronizer's first stage.

proc scan_snake_key {inst strip} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  return [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}]]
}

proc scan_snake_compare {a b} {
  foreach i {0 1} {
    set d [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$d != 0} { return [expr {$d < 0 ? -1 : 1}] }
  }
  return 0
}

# The element whose scan input hangs on a net: a scan flop's SI or a lockup
# latch's D. Buffers on the way are followed, hold buffers (HB) among them:
# a trial's placement repair put one between scan_in[1] and its first flop.
proc scan_next {net} {
  set ::scan_found ""
  net_walk $net scan_next_visit
  return $::scan_found
}

proc scan_next_visit {iterm} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {([string match SDF* $master_name] && $pin eq "SI") || ([string match DLL* $master_name] && $pin eq "D")} {
    set ::scan_found $inst
    return stop
  }
  if {[string match BUF* $master_name] || [string match HB* $master_name]} {
    return [buffer_output $inst]
  }
  return {}
}

proc scan_output_net {inst} {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    return [[$inst findITerm Q] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

proc scan_reorder {chain_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(5.4 * $dbu)}]
  set moved 0
  set boundaries_before 0
  set boundaries_after 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      }
    }
    set elements {}
    while {[set inst [scan_next $net]] ne ""} {
      if {[llength $elements] > 100000} {
        utl::error FLW 61 "Scan chain $chain does not end"
      }
      lappend elements $inst
      set net [scan_output_net $inst]
    }
    if {![llength $elements]} {
      utl::error FLW 60 "Scan chain $chain has no elements"
    }

    # The stitch puts the mgmt flops at the head of the first chain, then a
    # lockup latch, then core flops only. The movable run is what follows
    # the last latch, all but the chain's last flop.
    set first_core 0
    for {set i 0} {$i < [llength $elements]} {incr i} {
      if {![string match SDF* [[[lindex $elements $i] getMaster] getName]]} {
        set first_core [expr {$i + 1}]
      }
    }
    set movable [lrange $elements $first_core end-1]
    if {[llength $movable] < 2} continue
    set last [lindex $elements end]
    set head_net [[[lindex $movable 0] findITerm SI] getNet]

    # Leaves in snake order of their first flop, and flops in snake order
    # within each leaf.
    set by_leaf {}
    foreach inst $movable {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf insts} $by_leaf {
      set sorted [lsort -command {apply {{a b} {
        scan_snake_compare [lindex $a 0] [lindex $b 0]
      }}} [lmap inst $insts {list [scan_snake_key $inst $strip] $inst}]]
      lappend keyed [list [lindex $sorted 0 0] [lmap item $sorted {lindex $item 1}]]
    }
    set order {}
    foreach item [lsort -command {apply {{a b} {
      scan_snake_compare [lindex $a 0] [lindex $b 0]
    }}} $keyed] {
      lappend order {*}[lindex $item 1]
    }

    # Count the shift paths that change leaf, then stitch the new order.
    foreach list [list $movable $order] counter {boundaries_before boundaries_after} {
      set previous ""
      foreach inst [concat $list [list $last]] {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr $counter }
        set previous $leaf
      }
    }
    set previous_net $head_net
    foreach inst [concat $order [list $last]] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous_net} {
        $si disconnect
        $si connect $previous_net
        incr moved
      }
      set previous_net [[$inst findITerm QN] getNet]
    }
  }
  utl::report "Scan reorder: $moved scan inputs moved; shift paths between leaves $boundaries_before before, $boundaries_after after"
}
