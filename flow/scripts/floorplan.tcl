set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site_width 0.054
set row_height 0.270

# The macros of one master by port, found by the port slice in their path.
proc macros_by_port {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {u_port(\d)[./]} [$inst getName] -> port]} {
      utl::error FLW 20 "Macro [$inst getName] is in no port slice"
    }
    dict set found $port $inst
  }
  if {[lsort [dict keys $found]] ne {0 1 2 3}} {
    utl::error FLW 21 "Expected one $master_name in each port slice, found [dict size $found]"
  }
  return $found
}

# Places a macro on the site grid at or east of x and returns its east edge.
proc place_at {inst x y orientation} {
  upvar site_width site_width row_height row_height
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set targets [macros_by_port fakeram7_128x64]
set buses [macros_by_port fakeram7_256x32]
set rights [macros_by_port fakeram_256x128]
set trackers [macros_by_port fakeregfile_64x64]
lassign [master_size fakeram7_128x64] target_width target_height
lassign [master_size fakeram7_256x32] bus_width bus_height
lassign [master_size fakeram_256x128] rights_width rights_height
lassign [master_size fakeregfile_64x64] tracker_width tracker_height

# REGIONS
# West region about a fifth of the core, east region a little over a
# quarter, the macro array between them, vertically centred. Sized from each
# region's measured cell area (route-5), the west region took more logic and
# the moved array cost placement 56 ps of setup, so the shares stand.
set west_width [expr {0.207 * $core_width}]
set east_width [expr {0.276 * $core_width}]
set array_left [expr {$core_left + $west_width}]
set array_right [expr {$core_left + $core_width - $east_width}]
# The target tables stand two rows apart: abutted, the pin at the foot of
# each table lay against the obstruction of the table below, and the router
# left an M4 spacing violation there at three of them (route-6).
set target_gap [expr {2 * $row_height}]
set array_height [expr {4 * $target_height + 3 * $target_gap}]
set array_bottom [expr {$core_bottom + ($core_height - $array_height) / 2.0}]
set array_top [expr {$array_bottom + $array_height}]
set channel 10.0

# Columns from west to east: targets, bus pairs, rights pair A and rights
# pair B, with equal gaps that hold the stage registers between them.
set columns_width [expr {$target_width + 2 * $bus_width + 4 * $rights_width + 2 * $channel}]
set gap [expr {($array_right - $array_left - $columns_width) / 4.0}]
if {$gap < 4.0} {
  utl::error FLW 22 [format "Macro array is %.1f um wide, too narrow for its columns" [expr {$array_right - $array_left}]]
}
utl::report [format "Regions: west %.1f um, array %.1f um with gaps of %.1f um, east %.1f um" \
  $west_width [expr {$array_right - $array_left}] $gap $east_width]

# TARGET TABLES
# One column, port 0 at the top, pins facing west toward the decode logic.
set x $array_left
for {set port 0} {$port < 4} {incr port} {
  set y [expr {$array_top - ($port + 1) * $target_height - $port * $target_gap}]
  place_at [dict get $targets $port] $x $y R0
}

# BUS TABLES
# Two pairs stacked, ports 0 and 1 above, 2 and 3 below. The western table
# of a pair faces west, the eastern one east.
set x [expr {$x + $target_width + $gap}]
set pair_gap [expr {($array_height - 2 * $bus_height) / 2.0}]
foreach {west_port east_port row} {0 1 0 2 3 1} {
  set y [expr {$array_top - ($row + 1) * $bus_height - $row * $pair_gap}]
  set middle [place_at [dict get $buses $west_port] $x $y R0]
  place_at [dict get $buses $east_port] $middle $y MY
}

# RIGHTS TABLES
# Two back-to-back pairs, each pair's pins facing its shared channel, which
# holds the column selects and the write staging. A rights table's read
# data leaves on the lower 37 um of its pin edge. Port 0's table is turned
# upside down (R180, pins still facing the channel), so that its read data
# leaves at the height of port 0's band and H4 region. Upright, the cone of
# its H4 registers had 45% of its cells in the three lower bands after
# global placement, and the worst path crossed the array one and a half
# times (route-8). Turned, the cone kept 86% in its band, and setup at
# global route went from -221.4 to -40.5 ps (place-10e).
set x [expr {$x + 2 * $bus_width + $gap}]
set y [expr {$array_bottom + ($array_height - $rights_height) / 2.0}]
set rights_channels {}
foreach {west_port east_port} {0 1 2 3} {
  place_at [dict get $rights $west_port] $x $y [expr {$west_port == 0 ? "R180" : "MY"}]
  set east_left [expr {ceil(($x + $rights_width + $channel) / $site_width - 1e-6) * $site_width}]
  place_at [dict get $rights $east_port] $east_left $y R0
  lappend rights_channels [expr {$east_left - $channel / 2.0}]
  set x [expr {$x + 2 * $rights_width + $channel + $gap}]
}

# TRACKERS
# A column at the west side of the east region, one in each port band,
# pins facing east toward the completion logic.
set band_height [expr {$core_height / 4.0}]
set x [expr {$array_right + 2.0}]
for {set port 0} {$port < 4} {incr port} {
  set band_top [expr {$core_bottom + $core_height - $port * $band_height}]
  set y [expr {$band_top - ($band_height + $tracker_height) / 2.0}]
  place_at [dict get $trackers $port] $x $y MY
}

# REGIONS
# A region of the box given in um, snapped to whole sites and rows, whose
# group takes the registers that match the pattern.
proc register_region {name x_low y_low x_high y_high pattern} {
  upvar core_left core_left core_bottom core_bottom core_width core_width site_width site_width \
    row_height row_height dbu dbu block block
  set x_low [expr {max($core_left, $x_low)}]
  set x_high [expr {min($core_left + $core_width, $x_high)}]
  set x_low [expr {$core_left + round(($x_low - $core_left) / $site_width) * $site_width}]
  set x_high [expr {$core_left + round(($x_high - $core_left) / $site_width) * $site_width}]
  set y_low [expr {$core_bottom + round(($y_low - $core_bottom) / $row_height) * $row_height}]
  set y_high [expr {$core_bottom + round(($y_high - $core_bottom) / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 23 "Region $name matches no register ($pattern)"
  }
  utl::report [format "Region %s: %d registers in %.1f %.1f %.1f %.1f" $name $members $x_low $y_low $x_high $y_high]
}

# STATION REGISTERS
# Each station of the bus plan gets a region at its planned position, and
# its registers join the region's group.
set plan [open $::env(BUS_PLAN)]
set header [split [gets $plan] ,]
while {[gets $plan line] >= 0} {
  if {$line eq ""} continue
  set row {}
  foreach key $header value [split $line ,] {
    dict set row $key $value
  }
  if {[dict get $row station_cells] eq "-"} continue

  set center_x [expr {$core_left + [dict get $row station_x] * $core_width}]
  set center_y [expr {$core_bottom + [dict get $row station_y] * $core_height}]
  set half_width [expr {[dict get $row region_width] / 2.0}]
  set half_height [expr {[dict get $row region_height] / 2.0}]
  register_region [dict get $row bus]_[dict get $row station] \
    [expr {$center_x - $half_width}] [expr {$center_y - $half_height}] \
    [expr {$center_x + $half_width}] [expr {$center_y + $half_height}] [dict get $row station_cells]
}
close $plan

# H4 REGISTERS
# The registers at the end of the rights check stand in the channel of their
# rights pair, in the port's half of it: ports 0 and 1 in the channel of the
# first pair, 2 and 3 in the second. Left to the placer they sat beside the
# H3 registers in the west, and the queues of the outer ports followed them
# there (route-6), so the header crossed the die twice in two cycles. With
# these regions the queues of ports 0 and 3 moved east in trial place-6h.
set h4_height 20.0
foreach port {0 1 2 3} center_y {0.721 0.567 0.420 0.272} {
  set pair [expr {$port / 2}]
  set center_x [lindex $rights_channels $pair]
  set center_y [expr {$core_bottom + $center_y * $core_height}]
  register_region h4_$port [expr {$center_x - 2.25}] [expr {$center_y - $h4_height / 2.0}] \
    [expr {$center_x + 2.25}] [expr {$center_y + $h4_height / 2.0}] "^u_port$port\[./\]u_lookup\[./\]east_rewrite\[./\]enq_"
}
