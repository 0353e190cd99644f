set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set placed {}

# The bits of one port in index order, or a scalar port.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 10 "No port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# The track of a layer nearest a coordinate across the layer's direction.
proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Pins of one group spread evenly from start to end along an edge, on two layers in turn.
proc place_edge_pins {names edge layers start end} {
  upvar placed placed
  upvar die_left die_left die_right die_right die_top die_top
  set count [llength $names]
  set step [expr {($end - $start) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [snap_to_track $layer [expr {$start + $index * $step}]]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -location [list $die_left $along] -pin_size [list 0.3 $width] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $layer -location [list $die_right $along] -pin_size [list 0.3 $width] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer -location [list $along $die_top] -pin_size [list $width 0.3] -force_to_die_boundary }
    }
    lappend placed $name
    incr index
  }
}

# WEST AND EAST EDGES
# Each port has a quarter of the edge, port 0 at the top, with its pins in
# the order of the port table.
set band_height [expr {($die_top - $die_bottom) / 4.0}]
set band_margin 1.0

for {set port 0} {$port < 4} {incr port} {
  set band_top [expr {$die_top - $port * $band_height - $band_margin}]
  set band_bottom [expr {$die_top - ($port + 1) * $band_height + $band_margin}]

  set west {}
  foreach group [list west_hdr${port}_valid west_hdr${port}_data west_hdr${port}_credit \
                      west_cpl${port}_valid west_cpl${port}_data west_cpl${port}_credit] {
    lappend west {*}[port_bits $group]
  }
  place_edge_pins $west west {M4 M6} $band_top $band_bottom

  set east {}
  foreach group [list east_hdr${port}_valid east_hdr${port}_data east_hdr${port}_dest east_hdr${port}_flags \
                      east_hdr${port}_credit east_cpl${port}_valid east_cpl${port}_data east_cpl${port}_credit] {
    lappend east {*}[port_bits $group]
  }
  place_edge_pins $east east {M4 M6} $band_top $band_bottom
}

# NORTH EDGE
# Register port, clocks, resets and test pins, centred over the register bridge.
set north {}
foreach group {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata mgmt_clk mgmt_rst_n
               core_clk core_rst_n test_mode scan_en scan_in scan_out} {
  lappend north {*}[port_bits $group]
}
set north_pitch 0.576
set north_length [expr {([llength $north] - 1) * $north_pitch}]
set north_start [expr {($die_left + $die_right - $north_length) / 2.0}]
place_edge_pins $north north {M5 M7} $north_start [expr {$north_start + $north_length}]

# Every port must belong to a group above.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 11 "Port [$bterm getName] has no place on the edges"
  }
}
utl::report "Pins: [llength $placed] placed"
