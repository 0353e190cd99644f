set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop. Left to the repair steps it was buffered by
# capacitance alone, and in route-4 one BUFx24 drove 134 enables behind a
# BUFx2, at 0.55 ns of slew against the 0.32 ns limit. Although scan_en is
# timed only in shift, its slew and capacitance limits hold in every mode, so
# it gets a planned tree from the north pin: enables in groups of at most 24
# within 20 um behind a BUFx4, then levels of at most 12 buffers per driver,
# each level's span four times the one below, up to one root by the pin.

# Items are {x y object}; a group splits at the median of its longer side.
proc split_items {items max_count max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [split_items [lrange $sorted $half end] $max_count $max_span]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
    [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

# Each group of loads gets a buffer at its centre; returns the buffers as items.
proc drive_groups {groups master_name level} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  foreach group $groups {
    set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    incr index
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lassign [centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
  }
  return $drivers
}

# The enables hang behind the port's input buffer.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$enable_net getITerms]
if {[llength $port_loads] == 1 && [[[lindex $port_loads 0] getMTerm] getName] eq "A"} {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
# Buffers that timing-driven placement put on the net are taken out first.
set loads {}
set other_loads {}
set removed 0
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
      continue
    }
    if {[string match INV* $master_name]} {
      utl::error FLW 60 "Inverter $master_name on the scan enable net [$net getName]"
    }
    set box [$inst getBBox]
    set item [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      lappend loads $item
    } else {
      lappend other_loads $iterm
    }
  }
  if {$net ne $enable_net} {
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr removed
  }
}
foreach iterm $other_loads {
  $iterm connect $enable_net
}
utl::report "Scan enable tree: $removed buffers removed, [llength $other_loads] other loads kept on the root net"

set level 0
set groups [split_items $loads 24 [expr {20 * $dbu}]]
set items [drive_groups $groups BUFx4_ASAP7_75t_L $level]
utl::report "Scan enable tree: [llength $loads] enables behind [llength $items] BUFx4"

set span 80
while {[llength $items] > 1} {
  incr level
  set groups [split_items $items 12 [expr {$span * $dbu}]]
  set master [expr {[llength $groups] == 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set items [drive_groups $groups $master $level]
  utl::report "Scan enable tree: level $level, [llength $items] $master within $span um"
  set span [expr {$span * 4}]
}

# The root stands under the pin and takes its net.
set root [[lindex $items 0 2] getInst]
[$root findITerm A] connect $enable_net
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
$root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMax] - 2 * [[$root getMaster] getHeight]}]
