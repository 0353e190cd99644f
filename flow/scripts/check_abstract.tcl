set views $::env(VIEW_DIR)
set out $::env(CHECK_DIR)
set ::failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FAIL abstract: $::failures failures"
    exit 1
  }
  puts "PASS abstract"
  exit 0
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    finish
  }
  return $path
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db] getDbuPerMicron])}]
}

# ABSTRACT
read_lef [need $::env(TECH_LEF)]
read_lef [need $::env(SC_LEF)]
read_lef [need $views/quad_agent.lef]
set master [[ord::get_db] findMaster quad_agent]
if {$master eq "NULL"} {
  fail "no macro quad_agent in quad_agent.lef"
  finish
}
if {[$master getType] ne "BLOCK"} {
  fail "quad_agent is of class [$master getType], not BLOCK"
}
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# OUTLINE
set final [odb::dbDatabase_create]
odb::read_db $final [need $::env(FINAL_DB)]
set die [[[$final getChip] getBlock] getDieArea]
set final_dbu [$final getDbuPerMicron]
set die_width [expr {([$die xMax] - [$die xMin]) / double($final_dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($final_dbu)}]
odb::dbDatabase_destroy $final
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
  fail "macro is $width x $height um, the die of the final database $die_width x $die_height um"
}
puts "Outline: $width x $height um, die $die_width x $die_height um"

# PINS AGAINST THE PIN ORDER
set file [open [need $views/pin_order.csv]]
set header [gets $file]
if {$header ne "edge,position,pin,layer,x_um,y_um"} {
  fail "pin_order.csv begins with '$header'"
}
set listed {}
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 6 || [lindex $fields 0] ni {north west east south supply}} {
    fail "unparsed line of pin_order.csv: $line"
    continue
  }
  dict set listed [lindex $fields 2] $fields
}
close $file

# The side of a pin is the die edge that its shape touches.
proc pin_side {box width height} {
  set sides {}
  if {[microns [$box xMin]] < 0.0005} { lappend sides west }
  if {abs([microns [$box xMax]] - $width) < 0.0005} { lappend sides east }
  if {abs([microns [$box yMax]] - $height) < 0.0005} { lappend sides north }
  if {[microns [$box yMin]] < 0.0005} { lappend sides south }
  return $sides
}

set supplies {}
set counts {}
set found {}
set strap_boxes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $boxes]
    continue
  }
  if {![dict exists $listed $name]} {
    fail "abstract pin $name is not in pin_order.csv"
    continue
  }
  lassign [dict get $listed $name] edge position - layer x y
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set pin_layer [[$box getTechLayer] getName]
  set sides [pin_side $box $width $height]
  set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$pin_layer ne $layer} {
    fail "pin $name is on $pin_layer in the abstract and on $layer in pin_order.csv"
  }
  if {$sides ne [list $edge]} {
    fail "pin $name touches the [join $sides { and }] edge in the abstract, $edge in pin_order.csv"
  }
  if {abs($centre_x - $x) > 0.002 || abs($centre_y - $y) > 0.002} {
    fail "pin $name is at $centre_x $centre_y in the abstract and at $x $y in pin_order.csv"
  }
  dict incr counts "$edge $pin_layer"
  dict set found $name 1
}
dict for {name fields} $listed {
  if {[lindex $fields 0] ne "supply" && ![dict exists $found $name]} {
    fail "pin $name of pin_order.csv is missing from the abstract"
  }
}
puts "Signal pins: [dict size $found] in the abstract, [llength [lsearch -all -not -index 0 [dict values $listed] supply]] in pin_order.csv"
foreach key [lsort [dict keys $counts]] {
  puts [format "  %-6s %-3s %5d" {*}$key [dict get $counts $key]]
}

# SUPPLY PINS
# The top's M8 lands on the block's M7 straps, so the supply pins are those
# straps and nothing else.
foreach name {VDD VSS} type {POWER GROUND} {
  if {![dict exists $supplies $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supplies $name] pin_type boxes
  if {$pin_type ne $type} {
    fail "$name is $pin_type, not $type"
  }
  if {![dict exists $listed $name] || [lindex [dict get $listed $name] 0] ne "supply"} {
    fail "$name is not a supply row of pin_order.csv"
  }
  set straps {}
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {$layer ne "M7"} {
      fail "$name has a shape on $layer"
      continue
    }
    lappend straps [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
  }
  set straps [lsort -real -index 0 $straps]
  dict set strap_boxes $name $straps
  if {![llength $straps]} {
    fail "$name has no strap"
    continue
  }
  set pitches {}
  for {set index 1} {$index < [llength $straps]} {incr index} {
    lappend pitches [format %.3f [expr {[lindex $straps $index 0] - [lindex $straps $index-1 0]}]]
  }
  lassign [lindex $straps 0] x_min x_max y_min y_max
  puts [format "Supply %s: %d straps on M7, %.3f um wide, from y %.3f to %.3f, first at x %.3f, pitch %s um" \
    $name [llength $straps] [expr {$x_max - $x_min}] $y_min $y_max $x_min [join [lsort -unique $pitches] /]]
}

# OBSTRUCTIONS
# M1 to M7 are covered over the whole outline, and nothing else.
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "obstruction on $layer"
    continue
  }
  if {[microns [$box xMin]] < 0.0005 && [microns [$box yMin]] < 0.0005 &&
      abs([microns [$box xMax]] - $width) < 0.0005 && abs([microns [$box yMax]] - $height) < 0.0005} {
    dict set covered $layer 1
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $covered $layer]} {
    fail "$layer is not covered over the whole outline"
  }
}
puts "Obstructions: [llength [$master getObstructions]] shapes, whole outline on [join [lsort [dict keys $covered]] { }]"

# TOP GRID
# The abstract placed in a top of its own under a grid of M8 and M9 straps,
# with the grid connected down to the block's supply pins. Every M7 strap
# has to take vias.
set top [open $out/top_grid.v w]
puts $top "module top ();\n  quad_agent agent ();\nendmodule"
close $top
read_verilog $out/top_grid.v
link_design top
set margin 10.0
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]] -site asap7sc7p5t
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set agent [$block findInst agent]
$agent setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$agent setPlacementStatus FIRM
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 0.48 -spacing 0.32 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 0.48 -spacing 0.32 -pitch 8.64 -offset 1.0
add_pdn_connect -grid top -layers {M8 M9}
define_pdn_grid -name agent -voltage_domains CORE -macro -instances agent -halo {0 0 0 0}
add_pdn_connect -grid agent -layers {M7 M8}
pdngen

foreach name {VDD VSS} {
  if {![dict exists $strap_boxes $name]} continue
  set landed {}
  set vias 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M7"} continue
      incr vias
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $margin}]
      set index 0
      foreach strap [dict get $strap_boxes $name] {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
          dict incr landed $index
        }
        incr index
      }
    }
  }
  set straps [llength [dict get $strap_boxes $name]]
  puts "Top grid on $name: $vias vias from M8 onto [dict size $landed] of $straps M7 straps"
  if {[dict size $landed] != $straps} {
    fail "the top grid reaches [dict size $landed] of the $straps M7 straps of $name"
  }
}
finish
