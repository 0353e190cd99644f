# Holds a routed database to the bus plan: station positions, layers, repeater spacing and the slack of each segment.
set ::env(SIGNOFF_MODE) func
define_corners slow
foreach lib $::env(LIB_LIST) {
  read_liberty -corner slow $lib
}
read_db $::env(ROUTED_DB)
read_sdc $::env(PROJECT_DIR)/flow/constraints/func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The nets of a segment run from the station registers' data inputs back
# through repeaters to the logic or pin that drives the bus.
proc segment_nets {registers} {
  set nets {}
  set frontier {}
  foreach inst $registers {
    set net [[$inst findITerm D] getNet]
    if {$net ne "NULL"} {
      lappend frontier $net
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
      set input [[$driver getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
  return [dict values $nets]
}

# Routed length of a net on each layer, in um.
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last $point
    }
  }
  return $lengths
}

# Longest distance from a net's driver to one of its loads, in um.
proc longest_hop {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return [expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# BUS PLAN
set plan [open $::env(BUS_PLAN)]
set header [split [gets $plan] ,]
while {[gets $plan line] >= 0} {
  if {$line eq ""} continue
  set row {}
  foreach key $header value [split $line ,] {
    dict set row $key $value
  }
  set name [dict get $row bus]_[dict get $row station]
  set pattern [dict get $row station_cells]
  if {$pattern eq "-"} {
    utl::report "INFO $name has no station registers of its own in the plan, so nothing is held to it"
    continue
  }
  set registers [lmap inst [$block getInsts] {expr {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}}]
  check {[llength $registers] > 0} "$name has station registers"
  if {![llength $registers]} continue

  # Station position against the planned region.
  set planned_x [expr {[$core xMin] + [dict get $row station_x] * [$core dx]}]
  set planned_y [expr {[$core yMin] + [dict get $row station_y] * [$core dy]}]
  set half_width [expr {[dict get $row region_width] * $dbu / 2.0}]
  set half_height [expr {[dict get $row region_height] * $dbu / 2.0}]
  set outside 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $planned_x) > $half_width + $dbu || abs($y - $planned_y) > $half_height + $dbu} {
      incr outside
    }
  }
  check {$outside == 0} "$name: $outside of [llength $registers] station registers outside the planned region"

  # Layers and repeater spacing of the segment that feeds the station.
  set nets [segment_nets $registers]
  set planned_layers [dict get $row layers]
  set on_plan 0.0
  set off_plan 0.0
  set longest 0.0
  foreach net $nets {
    dict for {layer length} [layer_lengths $net] {
      # Short jogs to the cell pins stay below M4.
      if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] < 4} continue
      if {$layer in $planned_layers} {
        set on_plan [expr {$on_plan + $length}]
      } else {
        set off_plan [expr {$off_plan + $length}]
      }
    }
    set longest [expr {max($longest, [longest_hop $net])}]
  }
  set routed [expr {$on_plan + $off_plan}]
  set share [expr {$routed > 0 ? 100.0 * $on_plan / $routed : 0.0}]
  check {$routed > 0 && $share >= 90.0} [format "%s: %.0f%% of %.0f um routed on M4 and above lies on %s" $name $share $routed $planned_layers]
  set spacing [dict get $row repeater_spacing_um]
  check {$longest <= $spacing} [format "%s: longest hop %.1f um against a repeater spacing of %s um" $name $longest $spacing]

  # Worst setup slack into the station registers.
  set worst inf
  foreach inst $registers {
    set slack [get_property [get_pins "[$inst getName]/D"] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  check {$worst >= 0} [format "%s: worst setup slack %.1f ps into the station" $name $worst]
}
close $plan

if {$failures} {
  utl::error FLW 60 "Bus plan check: $failures failures"
}
utl::report "Bus plan check: clean"
