source $::env(FLOW_SCRIPTS)/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE LEAVES
# Buffers reached from a clock port through buffers only, so gated branches
# are left out. A leaf drives register clock pins.
set leaves {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root [[$block findBTerm [get_full_name $source]] getNet]
    set nets [list $root]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
          # Dummy loads that the tree builder adds drive nothing.
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        } elseif {[regexp {^(SDF|DFF)} $master_name]} {
          incr registers
        }
      }
      set driver [$net getFirstOutput]
      if {$registers && $driver ne "NULL"} {
        dict lappend leaves [$root getName] [$driver getInst]
      }
    }
  }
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

# PORT BUDGETS
# The SDC counts port delays from the registers' mean clock arrival once the
# tree is built. SDC_FILE is unset in this stage, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
stage_report "CTS before repair" 0

# REPAIR
# scan_en only switches in shift mode, at the tester's period. The flow
# leaves it free so that shift paths get hold repair, but its setup paths at
# the functional period can't be met and would hold up the repair. They are
# cut for the repair and restored after it.
set_false_path -setup -from [get_ports scan_en]

# Uncapped, setup repair cycled through the same endpoints for over 15
# minutes without gain. With this cap it ends in about 9.
repair_timing_helper -setup -max_iterations 1000

# Hold repair takes a buffer or more on about half of the scan paths, which
# is more than the default limit of a fifth of the instances. If it still
# runs out, the database is kept and the misses show in the report.
if {[catch {repair_timing_helper -hold -max_buffer_percent 40} message]} {
  utl::warn FLW 51 "Hold repair stopped: $message"
}
unset_path_exceptions -setup -from [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report "CTS after repair"
