# SUPPLY PINS OF KEPT CELLS
# The final stage's global_connect passes over instances marked dont_touch,
# and the clock tree's buffers are kept from repair that way (post_cts.tcl).
# In route-2 their supply pins were on no net in the final database: 4,390
# cells. They are freed for the connection and kept again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
utl::report "Supply pins connected on [llength $kept] kept cells; $unconnected supply pins on no net"
if {$unconnected > 0} {
  utl::error FLW 70 "$unconnected supply pins are on no net"
}
