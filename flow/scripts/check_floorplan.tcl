# Holds the placed database and the flow's settings to the floorplan and scan targets.
set settings {}
set config [open $::env(PROJECT_DIR)/flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name [dict keys $settings] {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    utl::report "PASS $message"
  } else {
    utl::report "FAIL $message"
    incr failures
  }
}

proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

# UTILIZATION
# The start is judged on the floorplan as it enters placement, scan flops in
# and taps out. The placed figure is reported beside it.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[is_tap $inst]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
}
set start [expr {100.0 * $cell_area / $core_area}]
set target [dict get $settings START_UTILIZATION]
check {abs($start - $target) <= 1.0} [format "start utilization %.1f%% against %s%%" $start $target]

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Filler cells, which the final database holds, count nowhere below.
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set placed_area [expr {$placed_area + [area_um2 [$inst getBBox]]}]
}
utl::report [format "INFO placed utilization %.1f%% with taps and repair buffers" [expr {100.0 * $placed_area / $core_area}]]

# REGIONS
# The west region ends at the target column and the east region begins at
# the east edge of the rights tables. Densities count standard cells over
# the free area of each region. SLVT is counted over logic cells.
set core [$block getCoreArea]
set array_left [$core xMax]
set array_right [$core xMin]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
  if {[string match fakeregfile* [[$inst getMaster] getName]]} continue
  set array_left [expr {min($array_left, [[$inst getBBox] xMin])}]
  set array_right [expr {max($array_right, [[$inst getBBox] xMax])}]
}
set regions [list west [$core xMin] $array_left array $array_left $array_right east $array_right [$core xMax]]
foreach {name low high} $regions {
  dict set cells $name 0.0
  dict set blocked $name 0.0
}
set total_cells 0.0
set slvt 0
set count 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {name low high} $regions {
    if {$x >= $low && $x < $high} break
  }
  if {[$master isBlock]} {
    dict set blocked $name [expr {[dict get $blocked $name] + [area_um2 $box]}]
    continue
  }
  dict set cells $name [expr {[dict get $cells $name] + [area_um2 $box]}]
  set total_cells [expr {$total_cells + [area_um2 $box]}]
  if {[$master getType] eq "CORE"} {
    incr count
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

utl::report [format "INFO core %.2f x %.2f um, standard cells %.0f um2, macros %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $total_cells $macro_area]
set share [expr {100.0 * $slvt / $count}]
check {$share <= 25.0} [format "SLVT share %.1f%% of %d cells, at most 25%%" $share $count]
foreach {name low high} $regions {
  set area [expr {($high - $low) * double([$core dy]) / ($dbu * $dbu)}]
  set density [expr {100.0 * [dict get $cells $name] / ($area - [dict get $blocked $name])}]
  check {$density <= 60.0} [format "%s region %.1f um wide at %.1f%% cell density, at most 60%%" $name [expr {($high - $low) / double($dbu)}] $density]
}

# MACROS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check {[llength $macros] == 16} "[llength $macros] macros"
set turned [lmap inst $macros {expr {[$inst getOrient] in {R0 MY MX R180} ? [continue] : [$inst getName]}}]
check {![llength $turned]} "no macro turned by 90 degrees $turned"
set facing {fakeram7_128x64 R0 fakeregfile_64x64 MY}
set wrong {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {[dict exists $facing $master] && [$inst getOrient] ne [dict get $facing $master]} {
    lappend wrong [$inst getName]
  }
}
check {![llength $wrong]} "target tables face west and trackers east $wrong"

# KEEP-OUTS
# No standard cell, tap included, may lie inside a macro's row halo.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo_x && [$keep_out xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo_y && [$keep_out yMin] - $halo_y < [$box yMax]} {
      incr intruders
    }
  }
}
check {$intruders == 0} "$intruders cells inside the macro keep-outs"

# PINS
# West and east pins in port bands, port 0 on top, on M4 and M6; the rest
# on the north edge, on M5 and M7.
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  set group [expr {[regexp {^(west|east)_} $name -> edge] ? $edge : "north"}]
  dict lappend sides $group [list $name $side $layer [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach {group layers} {west {M4 M6} east {M4 M6} north {M5 M7}} {
  set misplaced [lmap pin [dict get $sides $group] {expr {[lindex $pin 1] eq $group && [lindex $pin 2] in $layers ? [continue] : [lindex $pin 0]}}]
  check {![llength $misplaced]} "$group pins on the $group edge on [join $layers { and }] [lrange $misplaced 0 5]"
}
foreach group {west east} {
  set lowest_above inf
  set ordered 1
  for {set port 0} {$port < 4} {incr port} {
    set heights [lmap pin [dict get $sides $group] {expr {[regexp "^${group}_(hdr|cpl)$port" [lindex $pin 0]] ? [lindex $pin 3] : [continue]}}]
    if {[tcl::mathfunc::max {*}$heights] >= $lowest_above} {
      set ordered 0
    }
    set lowest_above [tcl::mathfunc::min {*}$heights]
  }
  check $ordered "$group ports in bands, port 0 at the top"
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers, inverters and
# lockup latches to its scan output.
proc next_stage {net} {
  set block [ord::get_db_block]
  set frontier [list $net]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend frontier [[$inst findITerm Q] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list lost ""]
}

set scan_flops [llength [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
set lengths {}
set broken {}
for {set chain 0} {$chain < [dict get $settings SCAN_CHAINS]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    lassign [next_stage $net] kind item
    if {$kind ne "flop"} break
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$kind ne "end" || $item ne "scan_out\[$chain\]"} {
    lappend broken $chain
  }
  lappend lengths $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check {![llength $broken]} "every chain runs from scan_in to its scan_out $broken"
check {[llength $lengths] == 8 && $spread <= 1} "8 chains within one flop: $lengths"
check {[tcl::mathop::+ {*}$lengths] == $scan_flops} "chains hold all $scan_flops scan flops"

# ROUTING LAYERS
# Signals stay on M1 to M7, and the grid's pins are its M7 straps.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
check {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level} "signal routing ends at $max_layer, not above M7"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]/[$layer getName]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
}
check {![llength $high]} "nothing on M8 or M9 [lsort -unique [lrange $high 0 5]]"
set supply_pins [lsort -unique [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] : [continue]}}]]
check {$supply_pins eq "M7"} "supply pins on M7 ($supply_pins)"

if {$failures} {
  utl::error FLW 50 "Floorplan check: $failures failures"
}
utl::report "Floorplan check: clean"
