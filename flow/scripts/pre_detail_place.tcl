# CLOCK GATE SPACING
# The sixteen entry gates of an ordering queue share their clock and enable
# nets, so global placement stacks them with their gated roots in a few
# square microns. In route-6 the router left 14 of its 28 violations in two
# such stacks of port 0's and port 3's queues, where the gates' clock pins
# meet the supply vias. Each clock gate keeps four sites free on either side.
set gates [lsort -unique [lmap cell [get_lib_cells ICGx*] {get_name $cell}]]
if {[llength $gates] == 0} {
  utl::error FLW 90 "No clock gate master found for the placement padding"
}
set_placement_padding -masters $gates -left 4 -right 4
utl::report "Placement padding of 4 sites on the clock gate masters $gates"
