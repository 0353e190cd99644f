# The stage's loader is not used: it sets wire values for estimates, and
# with them every net of a swapped cell was estimated again from placement in
# place of its extracted parasitics (setup went from -273.0 to -976.6 ps
# after 65 swaps on route-6). Loaded this way the nets keep them.
set eco_database 5_2_route.odb
source $::env(FLOW_SCRIPTS)/eco_load.tcl

# ECO ON THE ROUTED DATABASE
# The ECO changes only the threshold voltage of cells on failing setup
# paths, LVT to SLVT of the same cell. The two have the same footprint and
# pins, so every wire stays as routed and nothing is routed again. The
# routing of a repair that moved and added cells was tried twice: in
# route-4 and in route-6 the detailed router, started on the routed database
# with the changed nets taken up, passed 32 GB in its first round and was
# stopped or killed, on 8 and on 4 threads alike (route-7). The resizer's
# own swap (repair_timing -sequence vt_swap) stops with a segmentation
# fault in the global router's callback on this database, so the swap is
# made here.
# The parasitics come from eco_extract.tcl, run in a session of its own,
# since a database written after extraction has broken wires (it says why).
# ASAP7 has one extraction model, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_routed.spef
}
set_false_path -setup -from [get_ports scan_en]
stage_report "ECO on the routed database" 0

# The clock network keeps its cells, so that the tree's latencies stand, and
# hold buffers and cells on paths with little hold slack at the fast corner
# keep theirs, since a faster cell takes hold slack.
set hold_guard 20.0
set slvt_limit 0.20

proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> base]} {
    return ""
  }
  if {[regexp {^(HB|ICG)} $base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc slvt_count {} {
  set count 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAP* [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
      incr count
    }
  }
  return [list $count $total]
}

# The cells of the clock network: the buffers and clock gates from each
# clock port down to the register clock pins, through the gates. A setup
# path reaches its launch register through them, so they are skipped by name.
source $::env(FLOW_SCRIPTS)/net_walk.tcl
set ::clock_insts {}
proc clock_network_visit {iterm} {
  set inst [$iterm getInst]
  set master_name [[$inst getMaster] getName]
  if {[is_buffer $inst]} {
    dict set ::clock_insts [$inst getName] 1
    return [buffer_output $inst]
  }
  if {[string match ICG* $master_name]} {
    dict set ::clock_insts [$inst getName] 1
    set gated [[$inst findITerm GCLK] getNet]
    return [expr {$gated eq "NULL" ? {} : [list $gated]}]
  }
  return {}
}
foreach root [clock_root_nets] {
  net_walk $root clock_network_visit
}
utl::report "ECO: [dict size $::clock_insts] cells in the clock network are kept"
set swapped 0
lassign [slvt_count] slvt total
utl::report [format "ECO: %d of %d cells SLVT (%.1f%%) before" $slvt $total [expr {100.0 * $slvt / $total}]]
for {set round 1} {$round <= 12} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set candidates {}
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst eq "" || $sta_inst eq [sta::top_instance]} continue
      set inst [sta::sta_to_db_inst $sta_inst]
      set inst_name [$inst getName]
      if {[dict exists $candidates $inst_name] || [dict exists $::clock_insts $inst_name]} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin eq ""} continue
      dict set candidates $inst_name [list $inst $twin $sta_inst]
    }
  }
  # Hold slack is read for every candidate before the first swap of the
  # round: read between swaps, it left the timer in a state where setup went
  # from -273.0 to -976.6 ps after 65 swaps on route-6, and -245 ps without
  # the reads. A round's swaps only speed cells up, so the guard holds.
  set chosen {}
  foreach {name entry} $candidates {
    lassign $entry inst twin sta_inst
    set hold_slack 1e30
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold_slack} {
        set hold_slack $slack
      }
    }
    if {$hold_slack >= $hold_guard} {
      lappend chosen $inst $twin
    }
  }
  set made 0
  foreach {inst twin} $chosen {
    if {($slvt + 1) > $slvt_limit * $total} break
    $inst swapMaster $twin
    incr made
    incr slvt
  }
  incr swapped $made
  utl::report [format "ECO round %d: %d failing endpoints, %d cells to SLVT, setup WNS %.1f ps" \
    $round [llength $paths] $made [expr {1e12 * [sta::worst_slack_cmd max]}]]
  if {$made == 0} break
}
lassign [slvt_count] slvt total
utl::report [format "ECO: %d cells to SLVT, %d of %d cells SLVT (%.1f%%) after" $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
stage_report "ECO after the threshold swap" 0

orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
