set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# The clock port behind a register's clock pin, through buffers and clock gates.
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input [$inst findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

# The net that feeds the core from a port, behind its input buffer if it has one.
proc port_inside_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    core_clk { lappend core_flops $inst }
    mgmt_clk { lappend mgmt_flops $inst }
    default  { utl::error FLW 30 "Scan flop [$inst getName] is clocked by '$source'" }
  }
}

# ORDER BY PLACEMENT
# The core is cut into strips 5.4 um high, walked west to east and back in
# turn. The mgmt flops lead the first chain, so that every chain ends on
# core_clk, the clock that its scan output is timed against.
set strip [expr {round(5.4 * $dbu)}]
proc snake_sort {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$row}] $along $inst]
  }
  set sorted [lsort -command {apply {{a b} {
    set first [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$first != 0} { return $first }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
  }}} $keyed]
  return [lmap item $sorted {lindex $item 2}]
}
set order [concat [snake_sort $mgmt_flops $strip] [snake_sort $core_flops $strip]]

# BALANCED CHAINS
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  lappend chains [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain must not end on the first stage of a synchronizer, whose data
# comes from the other clock. Such a flop trades places with its neighbour.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  set here [clock_source [[$inst findITerm CLK] getNet]]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$driver getMaster] getName]]} {
      return [expr {[clock_source [[$driver findITerm CLK] getNet]] ne $here}]
    }
  }
  return 0
}

# STITCH
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  if {[first_stage [lindex $flops end]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set previous_net [port_inside_net "scan_in\[$chain\]"]
  set previous_clock ""
  set previous_inst ""
  foreach flop $flops {
    set clock [clock_source [[$flop findITerm CLK] getNet]]

    # A lockup latch on the launching clock holds the bit for half a cycle
    # where the chain passes between the two clock trees.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain\_$lockups"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "scan_lockup_net_$chain\_$lockups"]
      [$lockup findITerm Q] connect $previous_net
      $lockup setLocation {*}[$previous_inst getLocation]
      $lockup setPlacementStatus PLACED
      incr lockups
    }
    [$flop findITerm SI] connect $previous_net
    set previous_net [output_net $flop QN]
    set previous_clock $clock
    set previous_inst $flop
  }

  # The scan output was tied low in the netlist: its buffer, or the port
  # itself, now takes the chain's last QN.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous_net
  } else {
    set tie_net $port_net
    $port disconnect
    $port connect $previous_net
  }
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie_net
  }
}

set lengths [lmap flops $chains {llength $flops}]
utl::report "Scan chains: lengths $lengths, [llength $mgmt_flops] mgmt flops, $lockups lockup latches"
