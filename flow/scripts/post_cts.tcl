source $::env(FLOW_SCRIPTS)/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE LEAVES
# The leaves of the tree from each clock port, without the gated branches.
source $::env(FLOW_SCRIPTS)/net_walk.tcl
set leaves {}
foreach root [clock_root_nets] {
  dict set leaves [$root getName] [dict get [clock_tree $root] leaves]
}

# MACRO CLOCK PINS
# Each macro gets a buffer of the leaf's size next to its clock pins, fed
# from the net above the leaf buffer nearest to them. The macro then sees
# the same number of stages as the registers around it.
set pins_by_macro {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend pins_by_macro [list $inst_name $root_name] $pin_name
}
dict for {key pin_names} $pins_by_macro {
  lassign $key inst_name root_name
  set macro [$block findInst $inst_name]
  set pin_box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set nearest_distance 0
  foreach leaf [dict get $leaves $root_name] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 50 "No leaf of the register tree for macro $inst_name"
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$index"]
  incr index
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_[$buffer getName]"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }

  # Start just outside the pin edge and let the legalizer find the row.
  set box [$macro getBBox]
  set step [expr {round(3.0 * $dbu)}]
  set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - $step : [$box xMax] + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "Macro %s on %s, %.1f um from leaf %s" $inst_name [$buffer getName] \
    [expr {$nearest_distance / double($dbu)}] [$nearest getName]]
}
detailed_placement

# GATED LEAVES
# Below the clock gates the tree builder ignores the cluster diameter, so in
# route-3 leaf buffers drove up to 25 registers across 124 um, and once
# routed 228 clock pins below the gates saw up to 195 ps of slew at TT.
# Each such leaf net is split by location into groups of at most 12
# registers within 24 um (half perimeter). The leaf buffer keeps the first
# group and a copy of it, on the same input, drives each other group from
# its centre, so the registers keep their number of stages.
proc register_pins_by_net {pin_names} {
  set block [ord::get_db_block]
  set by_net {}
  foreach pin_name $pin_names {
    lassign [split $pin_name /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  return $by_net
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_axis {axis a b} {
  return [expr {[lindex [iterm_point $a] $axis] - [lindex [iterm_point $b] $axis]}]
}

proc span {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Clock pins split at the median of the longer side of their box until each
# group is small enough.
proc split_group {iterms max_count max_span} {
  lassign [span $iterms] width height
  if {[llength $iterms] <= $max_count && $width + $height <= $max_span} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_axis $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_group [lrange $sorted $half end] $max_count $max_span]]
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set leaf_index 0
set split_nets 0
set leaf_copies 0
set max_span [expr {24 * $dbu}]
foreach root [clock_root_nets] {
  set pending_gates [dict get [clock_tree $root] gates]
  while {[llength $pending_gates]} {
    set gate [lindex $pending_gates 0]
    set pending_gates [lrange $pending_gates 1 end]
    set tree [clock_tree [[$gate findITerm GCLK] getNet]]
    lappend pending_gates {*}[dict get $tree gates]
    dict for {net_name iterms} [register_pins_by_net [dict get $tree registers]] {
      set net [$block findNet $net_name]
      set leaf [[$net getFirstOutput] getInst]
      if {![is_buffer $leaf]} continue
      lassign [span $iterms] width height
      if {$width + $height <= 30 * $dbu && [llength $iterms] <= 16} continue
      set groups [split_group $iterms 12 $max_span]
      incr split_nets
      $leaf setLocation {*}[group_centre [lindex $groups 0]]
      foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$leaf getMaster] "clkleaf_$leaf_index"]
        set copy_net [odb::dbNet_create $block "clknet_leaf_gated_$leaf_index"]
        incr leaf_index
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation {*}[group_centre $group]
        $copy setPlacementStatus PLACED
        incr leaf_copies
      }
    }
  }
}
utl::report "Gated leaves: $split_nets leaf nets split, $leaf_copies leaf buffers added"
detailed_placement

# GATED BRANCHES
# The tree builder puts the clock gates on a tree of their own and builds a
# tree under each gate, and it balances the two against the ungated registers
# only coarsely: in cts-1 the gated registers were clocked from 352 to 464 ps
# against 412 to 459 ps for the ungated ones. Each gate whose registers are
# early on average gets a chain of buffers in front of its clock pin, so its
# registers and its own enable check move together towards the median of the
# ungated registers. Arrivals are the slow corner's, with placement parasitics.
set ::balance_buffer BUFx4_ASAP7_75t_L
set ::balance_index 0

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach pin_name $pin_names {
    set sum [expr {$sum + [clock_arrival $pin_name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc buffer_clock_pin {block inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_buffer] \
    "clkbal_$::balance_index"]
  set new_net [odb::dbNet_create $block "clknet_bal_$::balance_index"]
  incr ::balance_index
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $iterm disconnect
  $iterm connect $new_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set tree [clock_tree [[$block findBTerm [get_full_name $source]] getNet]]
    set registers [dict get $tree registers]
    set gates [dict get $tree gates]
    if {![llength $gates] || ![llength $registers]} continue
    set arrivals [lsort -real [lmap pin_name $registers {clock_arrival $pin_name}]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set gate_registers {}
    foreach gate $gates {
      set below [dict get [clock_tree [[$gate findITerm GCLK] getNet]] registers]
      if {[llength $below]} {
        dict set gate_registers $gate $below
      }
    }
    # Each round adds at most one buffer a gate, so that a gate stops as
    # soon as it reaches the target, whatever a buffer's delay comes to.
    set added 0
    for {set round 1} {$round <= 12} {incr round} {
      set inserted 0
      dict for {gate below} $gate_registers {
        set early [expr {$target - [mean_arrival $below]}]
        if {$early > 12.0} {
          buffer_clock_pin $block $gate CLK
          incr inserted
        }
      }
      incr added $inserted
      estimate_parasitics -placement
      if {!$inserted} break
    }
    set means [lmap {gate below} $gate_registers {mean_arrival $below}]
    utl::report [format "Clock %s: median of ungated registers %.1f ps; %d buffers in front of %d gates; gated means now %.1f to %.1f ps" \
      [get_name $clock] $target $added [dict size $gate_registers] \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  }
}

# REGISTER CLOCK DELAY
# In shift mode the tester drives core_clk and mgmt_clk from one source, and
# the register bridge's crossings are timed as synchronous paths. The mgmt
# tree is a few buffers deep against the core tree's dozen, so in signoff-1
# the bridge's held write data reached the core registers 267 ps before their
# clock at SS (hold, shift mode), and the flow, which times the two clocks as
# asynchronous, never saw it. A chain of the tree's buffer at the mgmt root
# brings the median of the mgmt registers to 10 ps before the median of the
# ungated core registers; the crossings into mgmt keep the core clock's
# clock-to-output and logic as their hold margin. In functional mode the
# clocks stay asynchronous and the register port's budgets follow the mgmt
# tree's mean arrival, so the delay costs no functional path.
proc median_arrival {pin_names} {
  set arrivals [lsort -real [lmap pin_name $pin_names {clock_arrival $pin_name}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set core_registers [dict get [clock_tree [[$block findBTerm core_clk] getNet]] registers]
set mgmt_root [[$block findBTerm mgmt_clk] getNet]
set mgmt_registers [dict get [clock_tree $mgmt_root] registers]
set delay_target [expr {[median_arrival $core_registers] - 10.0}]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_count 0
while {[median_arrival $mgmt_registers] < $delay_target} {
  if {$delay_count >= 40} {
    utl::error FLW 52 "The mgmt tree is still [format %.1f [expr {$delay_target - [median_arrival $mgmt_registers]}]] ps early after 40 delay buffers"
  }
  # The new buffer takes every load of the root net and is placed at the
  # first of them, the top of the built tree.
  set loads [lmap iterm [$mgmt_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set delay_buffer [odb::dbInst_create $block $delay_master "clkdelay_mgmt_$delay_count"]
  set delay_net [odb::dbNet_create $block "clknet_delay_mgmt_$delay_count"]
  $delay_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay_buffer findITerm A] connect $mgmt_root
  [$delay_buffer findITerm Y] connect $delay_net
  $delay_buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $delay_buffer setPlacementStatus PLACED
  incr delay_count
  estimate_parasitics -placement
}
utl::report [format "Clock mgmt: %d delay buffers at the root; median of its registers %.1f ps against %.1f ps for the ungated core registers" \
  $delay_count [median_arrival $mgmt_registers] [expr {$delay_target + 10.0}]]
detailed_placement

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
scan_reorder $::env(SCAN_CHAINS)

# CLOCK TREE KEPT
# In cts-2, setup repair swapped the tree's upper buffers to SLVT, which
# moved the gated branches up to 40 ps earlier than the balance above had
# left them. The tree's buffers are kept as built. The clock gates are not
# marked, since the repairs could then not buffer their enables (RSZ-3006).
set kept 0
foreach root [clock_root_nets] {
  set tree [clock_tree $root]
  set buffers [dict get $tree buffers]
  foreach gate [dict get $tree gates] {
    lappend buffers {*}[dict get [clock_tree [[$gate findITerm GCLK] getNet]] buffers]
  }
  foreach inst $buffers {
    $inst setDoNotTouch 1
    incr kept
  }
}
utl::report "Clock tree cells kept from repair: $kept"

# PORT BUDGETS
# The SDC counts port delays from the registers' mean clock arrival once the
# tree is built. SDC_FILE is unset in this stage, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
stage_report "CTS before repair" 0

# REPAIR
# scan_en only switches in shift mode, at the tester's period, and is held at
# 0 in functional mode: sign-off's modes time it so, by case analysis. The
# flow leaves it free so that shift paths get hold repair, but its setup
# paths at the functional period can never switch and would hold up the
# repair and hide the functional paths in every later report. From here on,
# and in the SDC that this stage writes, their setup is cut.
set_false_path -setup -from [get_ports scan_en]

# REPEATERS BY DISTANCE
# The bus plan puts a repeater at least every 50 um on the long header and
# completion buses, and placement alone left hops of up to 213 um. Every
# signal net longer than that is buffered here, ahead of timing repair.
# Buffered at 50 um in route-8, five bus segments came out of the later
# repairs and legalizations with hops of 50.1 to 58.9 um. Buffered at 40 um
# (route-10), the same placement took 10,025 buffers on 5,939 nets in place
# of 6,784 on 4,537, and setup after the tree's repair ended at -68.8 ps
# (TNS -17,078 ps) in place of -33.4 ps (-3,436 ps), so 50 um stands.
# Slew and capacitance are repaired with a margin of a fifth, since routed
# nets came out slower than their estimates: at global route in cts-4 the
# worst path passed a BUFx2 driving 12 loads at 171 ps, and the routed scan
# enables reached 0.74 ns against the limit of 0.32.
repair_design -max_wire_length 50 -slew_margin 20 -cap_margin 20

# Uncapped, setup repair cycled through the same endpoints for over 15
# minutes without gain. With this cap it ends in about 9. It removes no
# buffer, since in route-4 it took out 242 of the repeaters placed above and
# left hops of up to 219 um on the east header segments.
repair_timing_helper -setup -max_iterations 1000 -skip_buffer_removal

# The platform bars every *xp* cell, its hold buffers HB1xp67 to HB4xp67
# among them, so hold repair strung BUFx2 cells of about 11 ps each: five in
# front of each west header input register, packed next to the pins, where
# detailed routing could not finish in route-2. The hold buffers are freed
# for this repair only. On the cts-3 database, with its hold buffers taken
# out, the same repair took 5,729 HB4xp67 (585 um2) in place of 11,044 BUFx2
# (805 um2) to the same 5 ps margin.
set hold_buffers [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_buffers

# Hold repair takes a buffer or more on about half of the scan paths, which
# is more than the default limit of a fifth of the instances. If it still
# runs out, the database is kept and the misses show in the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent 40} message]} {
  utl::warn FLW 51 "Hold repair stopped: $message"
}
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report "CTS after repair"
