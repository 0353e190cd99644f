# Sourced at the end of global placement, or run alone on a placed database.
if {[ord::get_db_block] eq "NULL"} {
  define_corners slow
  foreach lib $::env(LIB_LIST) {
    read_liberty -corner slow $lib
  }
  read_db $::env(PLACED_DB)
}
set block [ord::get_db_block]
set ::failures 0

# Hooks are sourced inside a procedure, so the shared state is global.
proc check_fail {message} {
  utl::warn FLW 40 $message
  incr ::failures
}

# CONSTRAINTS THAT MATCH NOTHING
# The constraints are read again with every query made strict, since the
# flow's own copy of them has already dropped what matched nothing.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched {}
foreach query $queries {
  rename $query strict_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [strict_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set sdc_files [list [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$::env(PROJECT_DIR)/flow/constraints/func.sdc"}]]
if {[info exists ::env(EXTRA_SDC)]} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
  source $sdc
}
foreach query $queries {
  rename $query ""
  rename strict_$query $query
}
foreach query $::unmatched {
  check_fail "Constraint query matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  check_fail "check_setup is not clean"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    check_fail "Macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    check_fail "Macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    check_fail "Macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      check_fail "Macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
# Cells that placement added get their supplies from the flow's own rules.
# Cells are not on rows yet, so the grid is checked without them.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      check_fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    check_fail "Grid of $net_name: $message"
  }
}

if {$::failures} {
  utl::error FLW 41 "Placement checks: $::failures failures"
}
utl::report "Placement checks: clean"
