set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, balanced apart from the
# registers they talk to. Their clock pins are taken off the clock nets here
# and hung on the register tree by post_cts.tcl, which reads this list.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::report "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M7, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
