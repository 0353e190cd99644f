# One corner a session: with both loaded, the fast view took the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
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
set nominal_lib $views/quad_agent_${corner}_nominal.lib
write_timing_model -scene $corner -library_name quad_agent_$corner $nominal_lib

# INPUTS BOUNDED WITHOUT CLOCK LATENCY
# The resets, and scan_in[0], whose first flop is in the mgmt domain, are
# bounded by set_max_delay -ignore_clock_latency, which the Liberty format
# cannot state. write_timing_model counts the clock insertion into their
# setup arcs all the same, which left them 197 to 341 ps short of the block
# (views of route-8), and writes no arc for the falling reset, which the bound
# also holds. Such an input's setup arc is written as the bound sees it: the
# latest arrival at its worst endpoint after the pin, with the derates, plus
# that endpoint's own setup or recovery margin, for each edge that reaches
# one.
# An input whose setup checks mix such bounds with clocked checks would fit
# neither form, and stops the run.
proc bounded_inputs {} {
  set found {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set kinds {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict set kinds [expr {[$end is_path_delay] ? "bound" : "clocked"}] 1
    }
    if {[dict exists $kinds bound] && [dict exists $kinds clocked]} {
      utl::error FLW 62 "Input [get_full_name $port] has both max-delay bounds and clocked setup checks"
    } elseif {[dict exists $kinds bound]} {
      set name [get_full_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach rf {rise fall} {
        set end [lindex [find_timing_paths -${rf}_from $port -path_delay max] 0]
        if {$end eq ""} continue
        set start [sta::vertex_worst_arrival_path_rf $vertex $rf max]
        if {$start eq "NULL"} {
          utl::error FLW 67 "No $rf arrival at the input $name"
        }
        dict set found $name $rf [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$start arrival]] \
          + [sta::time_sta_ui [$end margin]]}]
      }
    }
  }
  return $found
}
set bounded [bounded_inputs]
dict for {name arcs} $bounded {
  utl::report "Setup arc of $name from its max-delay bound: [join [lmap {rf value} $arcs {format "%s %.1f ps" $rf $value}] {, }]"
}

# OCV AT THE PINS
# write_timing_model drops the constraints' derates, about 27 ps of setup
# and hold at SS, and writes one clock-to-output table, the latest. Each
# port's arcs are shifted by what the derates change at that pin, and a
# second view takes the earliest arrival for the top's hold analysis.
proc pin_figures {} {
  report_worst_slack -max
  report_worst_slack -min
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      foreach check {setup hold} side {max min} {
        foreach rf {rise fall} {
          dict set figures $name "$check $rf" [get_property $port slack_${side}_$rf]
        }
      }
    } elseif {$direction eq "output"} {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach side {max min} {
        foreach rf {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
          if {$path ne "NULL"} {
            dict set figures $name "$side $rf" [sta::time_sta_ui [$path arrival]]
          }
        }
      }
    }
  }
  return $figures
}

proc finite {figures name key} {
  if {![dict exists $figures $name $key]} {
    return 0
  }
  set value [dict get $figures $name $key]
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set derated [pin_figures]
unset_timing_derate
set nominal [pin_figures]

# {pin {{class edge} offset}}, where class is setup, hold or delay.
set latest {}
set earliest {}
dict for {name keys} $nominal {
  foreach check {setup hold} {
    foreach rf {rise fall} {
      if {[finite $nominal $name "$check $rf"] && [finite $derated $name "$check $rf"]} {
        set offset [expr {[dict get $nominal $name "$check $rf"] - [dict get $derated $name "$check $rf"]}]
        dict set latest $name "$check $rf" $offset
        dict set earliest $name "$check $rf" $offset
      }
    }
  }
  foreach rf {rise fall} {
    if {[finite $nominal $name "max $rf"] && [finite $derated $name "max $rf"] && [finite $derated $name "min $rf"]} {
      set table [dict get $nominal $name "max $rf"]
      dict set latest $name "delay $rf" [expr {[dict get $derated $name "max $rf"] - $table}]
      dict set earliest $name "delay $rf" [expr {[dict get $derated $name "min $rf"] - $table}]
    }
  }
}

# Writes the view with each pin's tables shifted by its offsets, and the
# setup arcs of the bounded inputs set to their figures, an edge the tool
# left out added.
proc write_shifted {source target library comment shifts bounded} {
  set in [open $source]
  set out [open $target w]
  set pin ""
  set class ""
  set edge ""
  set shifted 0
  set set_arcs {}
  set edges_seen {}
  while {[gets $in line] >= 0} {
    # The tool writes the supplies as plain inputs.
    if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent supply]} {
      while {[gets $in line] >= 0 && $line ne "$indent\}"} {}
      puts $out "${indent}pg_pin(\"$supply\") \{"
      puts $out "$indent  pg_type : [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}];"
      puts $out "$indent  voltage_name : \"$supply\";"
      puts $out "$indent\}"
      continue
    } elseif {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+);} $line -> indent volts]} {
      append line "\n${indent}voltage_map (VDD, $volts);\n${indent}voltage_map (VSS, 0.0);"
    } elseif {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*comment\s*:\s*)"} $line -> head]} {
      set line "$head\"$comment\";"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set class ""
      set edge ""
    } elseif {[regexp {^(\s*)timing\(\)} $line -> timing_indent]} {
      set class ""
      set edge ""
      set edges_seen {}
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      switch -glob $type {
        setup_* { set class setup }
        hold_* { set class hold }
        *_edge { set class delay }
        default { set class "" }
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
      lappend edges_seen $edge
      if {$class eq "setup" && [dict exists $bounded $pin] && $template ne "scalar"} {
        utl::error FLW 63 "Setup of $pin in $source is a table, not a scalar"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set edge ""
    } elseif {$class eq "setup" && [dict exists $bounded $pin] && [regexp {^\s*values\(} $line]} {
      if {![dict exists $bounded $pin $edge]} {
        utl::error FLW 64 "The model has a $edge setup arc on $pin, which reaches no endpoint on that edge"
      }
      regsub {"[^"]*"} $line "\"[format %.5f [dict get $bounded $pin $edge]]\"" line
      dict set set_arcs "$pin $edge" 1
    } elseif {$class eq "setup" && [dict exists $bounded $pin] && $line eq "$timing_indent\}"} {
      foreach rf [dict keys [dict get $bounded $pin]] {
        if {$rf ni $edges_seen} {
          puts $out "$timing_indent  ${rf}_constraint(scalar) \{"
          puts $out "$timing_indent    values(\"[format %.5f [dict get $bounded $pin $rf]]\");"
          puts $out "$timing_indent  \}"
          dict set set_arcs "$pin $rf" 1
        }
      }
      set class ""
    } elseif {[regexp {^\s*values\(} $line] && $class ne "" && $edge ne "" && [dict exists $shifts $pin "$class $edge"]} {
      if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
        utl::error FLW 60 "Table of $pin $class $edge spans lines in $source"
      }
      set offset [dict get $shifts $pin "$class $edge"]
      set numbers [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
      set line "$head[join $numbers ,]$tail"
      incr shifted
    }
    puts $out $line
  }
  close $in
  close $out
  dict for {name arcs} $bounded {
    foreach rf [dict keys $arcs] {
      if {![dict exists $set_arcs "$name $rf"]} {
        utl::error FLW 66 "$target: no $rf setup arc of $name was written"
      }
    }
  }
  utl::report "$target: $shifted tables shifted, [dict size $set_arcs] setup arcs of bounded inputs set"
}

write_shifted $nominal_lib $views/quad_agent_$corner.lib quad_agent_$corner \
  "quad_agent, corner $corner, latest clock to output; setup and hold with the block's OCV" $latest $bounded
write_shifted $nominal_lib $views/quad_agent_${corner}_min.lib quad_agent_${corner}_min \
  "quad_agent, corner $corner, earliest clock to output; setup and hold with the block's OCV" $earliest $bounded
file delete $nominal_lib

# The abstract and the pin order do not depend on the corner.
if {$corner eq "slow"} {
  # ABSTRACT
  # The tool's cover blocks every layer the block uses, the implant layers
  # among them, and only from its lowest shape up. It is written again as the
  # whole outline on M1 to M7, which leaves M8 and M9 to the top's grid.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lef $views/quad_agent.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  set cover "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append cover "    LAYER $layer ;\n      RECT $outline ;\n"
  }
  append cover "  END\nEND quad_agent\n"
  if {![regsub {  OBS\n.*?\n  END\nEND quad_agent\n} $text $cover text]} {
    utl::error FLW 61 "No obstruction section in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file

  # PIN ORDER
  # Pins by edge, in order along it: north and south from west to east, west
  # and east from north to south. The supply pins are the grid's straps.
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
  set pin_file [open $views/pin_order.csv w]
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
utl::report "Views of corner $corner written to $views"
