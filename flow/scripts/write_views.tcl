# One corner a session: with both loaded, the fast view took the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_MODE) func

define_corners $corner
foreach lib $::env(LIB_LIST) {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_DB)
# The SDC's driving cell is left out, since write_timing_model would count
# it into every arc of the block (about 25 ps).
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PROJECT_DIR)/flow/constraints/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
read_spef -corner $corner $::env(SPEF)
set_propagated_clock [all_clocks]

# The top gives the clock its own source latency.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -scene $corner -library_name quad_agent_$corner \
  $::env(VIEW_DIR)/quad_agent_$corner.lib

# The abstract and the pin order do not depend on the corner.
if {$corner eq "slow"} {
  # ABSTRACT
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/quad_agent.lef

  # PIN ORDER
  # Pins by edge, in order along it: north and south from west to east, west
  # and east from north to south. The supply pins are the grid's straps.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set edge supply
      set along $x
    } elseif {$x <= [$die xMin] + $dbu} {
      set edge west
      set along [expr {-$y}]
    } elseif {$x >= [$die xMax] - $dbu} {
      set edge east
      set along [expr {-$y}]
    } elseif {$y >= [$die yMax] - $dbu} {
      set edge north
      set along $x
    } else {
      set edge south
      set along $x
    }
    lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set pin_file [open $::env(VIEW_DIR)/pin_order.csv w]
  puts $pin_file "edge,position,pin,layer,x_um,y_um"
  foreach edge {north west east south supply} {
    set position 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer x y
      puts $pin_file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $name $layer $x $y]
      incr position
    }
  }
  close $pin_file
  utl::report "Pin order of [llength $pins] pins written"
}
utl::report "Views of corner $corner written to $::env(VIEW_DIR)"
