# NET WALKS
# Shared by the clock-tree and scan hooks.

# Breadth-first walk from a net. For each load pin of a net reached, the
# command VISIT is called with the pin and returns the nets to walk on next,
# or "stop" to end the walk.
proc net_walk {net visit} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set next [{*}$visit $iterm]
      if {$next eq "stop"} return
      lappend nets {*}$next
    }
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The output net of a buffer, or nothing for the dummy loads that the tree
# builder adds, which drive no net.
proc buffer_output {inst} {
  set net [[$inst findITerm Y] getNet]
  return [expr {$net eq "NULL" ? {} : [list $net]}]
}

# The tree below a clock net, through buffers, as a dict: the clock pins of
# registers, the clock gates, the buffers, and the leaves (the buffers that
# drive register clock pins). A clock gate ends the walk: its own tree
# starts at its output.
proc clock_tree {net} {
  set ::clock_tree_found [dict create registers {} gates {} buffers {} leaves {}]
  net_walk $net clock_tree_visit
  set found $::clock_tree_found
  dict set found leaves [lsort -unique [dict get $found leaves]]
  return $found
}

proc clock_tree_visit {iterm} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[is_buffer $inst]} {
    dict lappend ::clock_tree_found buffers $inst
    return [buffer_output $inst]
  }
  if {[regexp {^(SDF|DFF)} $master_name]} {
    dict lappend ::clock_tree_found registers "[$inst getName]/[[$iterm getMTerm] getName]"
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict lappend ::clock_tree_found leaves [$driver getInst]
    }
  } elseif {[string match ICG* $master_name]} {
    dict lappend ::clock_tree_found gates $inst
  }
  return {}
}

# The clock nets at the clock ports, one a clock.
proc clock_root_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  return $nets
}
