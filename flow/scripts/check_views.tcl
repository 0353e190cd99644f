set views $::env(VIEW_DIR)
set out $::env(CHECK_DIR)
set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
# Port figures of the views and of the block agree within 5 ps, about 1%
# of a clock to output.
set tolerance 5.0
set ::failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {what} {
  if {$::failures} {
    puts "FAIL $what: $::failures failures"
    exit 1
  }
  puts "PASS $what"
  exit 0
}

proc need {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
    finish "view check"
  }
  return $path
}

# PORT GROUPS
# Every port but the two clocks belongs to one group, with the clock that
# its budget in the functional constraints refers to.
set port_groups {
  west_inputs      core {west_hdr*_valid west_hdr*_data* west_cpl*_credit}
  west_outputs     core {west_hdr*_credit* west_cpl*_valid west_cpl*_data*}
  east_inputs      core {east_hdr*_credit* east_cpl*_valid east_cpl*_data*}
  east_outputs     core {east_hdr*_valid east_hdr*_data* east_hdr*_dest* east_hdr*_flags* east_cpl*_credit}
  register_inputs  mgmt {reg_req reg_write reg_addr* reg_wdata*}
  register_outputs mgmt {reg_ack reg_rdata*}
  core_reset       core core_rst_n
  mgmt_reset       mgmt mgmt_rst_n
  test_inputs      core {scan_en scan_in* test_mode}
  scan_outputs     core scan_out*
}
set clock_ports {core_clk mgmt_clk}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return [format %.2f $value]
}

# Port budgets set to zero at the pins and no uncertainty, so that each
# figure is the pin's own: setup and hold of an input against its clock
# pin, and the arrival of an output after the clock pin's edge.
proc constrain_at_pins {} {
  set_clock_uncertainty 0 [all_clocks]
  foreach {group clock patterns} $::port_groups {
    foreach port [get_ports $patterns] {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_output_delay 0 -clock $clock $port
      }
    }
  }
}

# {port {group direction figure figure figure figure}}. An input's figures
# are its setup rise and fall and its hold rise and fall, an output's its
# latest rise and fall and its earliest rise and fall.
proc port_figures {} {
  report_worst_slack -max
  report_worst_slack -min
  set figures {}
  foreach {group clock patterns} $::port_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
        set values {{} {} {} {}}
      } elseif {$direction eq "input"} {
        set values {}
        foreach rf {rise fall} {
          set slack [figure [get_property $port slack_max_$rf]]
          lappend values [expr {$slack eq "" ? "" : [figure [expr {$period - $slack}]]}]
        }
        foreach rf {rise fall} {
          set slack [figure [get_property $port slack_min_$rf]]
          lappend values [expr {$slack eq "" ? "" : [figure [expr {-$slack}]]}]
        }
      } else {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set values {}
        foreach min_max {max min} {
          foreach rf {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $min_max]
            lappend values [expr {$path eq "NULL" ? "" : [figure [sta::time_sta_ui [$path arrival]]]}]
          }
        }
      }
      dict set figures $name [list $group $direction {*}$values]
    }
  }
  return $figures
}

define_corners $corner

if {$step eq "block"} {
  # LIBRARIES
  if {![info exists ::env(LIB_LIST)] || ![llength $::env(LIB_LIST)]} {
    fail "no libraries for corner $corner"
    finish "view check"
  }
  foreach lib $::env(LIB_LIST) {
    read_liberty [need $lib]
  }

  # NETLIST AND PARASITICS
  read_verilog [need $views/6_final.v]
  link_design quad_agent
  set ports [get_ports *]
  set port_group {}
  foreach {group clock patterns} $port_groups {
    foreach port [get_ports $patterns] {
      dict lappend port_group [get_full_name $port] $group
    }
  }
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {![dict exists $port_group $name]} {
      fail "port $name is in no port group"
    } elseif {[llength [dict get $port_group $name]] > 1} {
      fail "port $name is in groups [dict get $port_group $name]"
    }
  }
  puts "Netlist: [llength $ports] ports, [llength [get_cells *]] instances"

  read_spef [need $views/6_final.spef]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] "\n"]
  # Clock-tree dummy loads and unused macro outputs drive nets without a
  # load, which the extraction leaves out. Any other driver must be annotated.
  set dangling 0
  foreach line $annotation {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      if {$count} {
        fail "$count drivers partially annotated by the SPEF"
      }
    } elseif {[llength [set pin [get_pins -quiet $line]]]} {
      set net [[lindex $pin 0] net]
      set loads {}
      if {$net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
          [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {[llength $loads]} {
        fail "driver $line has [llength $loads] loads and no parasitics"
      } else {
        incr dangling
      }
    } else {
      fail "unparsed annotation line: $line"
    }
  }
  if {![info exists unannotated]} {
    fail "no annotation summary from report_parasitic_annotation"
  } else {
    puts "SPEF: $unannotated drivers without parasitics, $dangling of them without a load"
  }

  # CONSTRAINTS
  # Every query is made strict while the mode's constraints are read, and
  # every warning of the read counts. The timing figures are taken without
  # the driving cell, as the Liberty views were written.
  set ::env(SIGNOFF_MODE) $mode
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
  set figures_wanted [expr {[info exists ::env(VIEW_FIGURES)] && $::env(VIEW_FIGURES)}]
  if {$figures_wanted} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
  }
  sta::redirect_string_begin
  set read_failed [catch {read_sdc [need $views/$mode.sdc]} read_error]
  set sdc_messages [sta::redirect_string_end]
  if {$figures_wanted} {
    rename set_driving_cell {}
    rename set_driving_cell_kept set_driving_cell
  }
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  puts -nonewline $sdc_messages
  if {$read_failed} {
    fail "$mode.sdc: $read_error"
  }
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$mode.sdc: $line"
    }
  }
  foreach query $::unmatched {
    fail "$mode.sdc: $query matches nothing"
  }
  puts "Constraints of $mode: [llength [all_clocks]] clocks, read with [llength $::unmatched] unmatched queries"

  # SCAN CHAINS
  # Each scan element is found from its scan input back through buffers and
  # inverters, which gives every element one predecessor. The chains are then
  # followed from scan_in to scan_out.
  proc scan_source {pin} {
    while 1 {
      set net [$pin net]
      if {$net eq "NULL" && [$pin is_top_level_port]} {
        set net [[$pin term] net]
      }
      if {$net eq "NULL"} {
        return ""
      }
      set drivers {}
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_top_level_port] ? [get_property $other direction] eq "input" : [$other is_driver]} {
          lappend drivers $other
        }
      }
      $pins finish
      if {[llength $drivers] != 1} {
        return ""
      }
      set driver [lindex $drivers 0]
      if {[$driver is_top_level_port]} {
        return [get_full_name $driver]
      }
      set instance [$driver instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        return [get_full_name $instance]
      }
      set inputs [$instance pin_iterator]
      while {[$inputs has_next]} {
        set pin [$inputs next]
        if {[$pin is_load]} break
      }
      $inputs finish
    }
  }
  if {$mode eq "shift"} {
    set successor {}
    set elements {}
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {[string match SDFH* $master]} {
        set input SI
      } elseif {[string match scan_lockup_* [get_full_name $cell]]} {
        set input D
      } else {
        continue
      }
      set name [get_full_name $cell]
      dict set elements $name $master
      set source [scan_source [$cell find_pin $input]]
      if {$source eq ""} {
        fail "scan input of $name has no single driver"
      } elseif {[dict exists $successor $source]} {
        fail "$source feeds the scan inputs of [dict get $successor $source] and $name"
      } else {
        dict set successor $source $name
      }
    }
    set chained 0
    for {set chain 0} {$chain < 8} {incr chain} {
      set end [scan_source [sta::get_port_pin [get_ports "scan_out\[$chain\]"]]]
      set element "scan_in\[$chain\]"
      set flops 0
      set latches 0
      while {[dict exists $successor $element]} {
        set element [dict get $successor $element]
        if {[string match SDFH* [dict get $elements $element]]} { incr flops } else { incr latches }
        if {$element eq $end} break
      }
      if {$element ne $end || $end eq ""} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
      }
      incr chained [expr {$flops + $latches}]
      puts "Scan chain $chain: $flops flops, lockup latches $latches"
    }
    if {$chained != [dict size $elements]} {
      fail "chains hold $chained of [dict size $elements] scan flops and lockup latches"
    }
  }

  if {!$figures_wanted} {
    finish "views in mode $mode, corner $corner"
  }

  # BLOCK FIGURES
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  constrain_at_pins
  set figures [port_figures]
  set csv [open $out/block_$corner.csv w]
  puts $csv "port,group,direction,figure_1,figure_2,figure_3,figure_4"
  dict for {name values} $figures {
    puts $csv [join [list $name {*}$values] ,]
  }
  foreach name $clock_ports {
    puts $csv "$name,clock,input,,,,"
  }
  close $csv

  # CLOCK INSERTION
  # Latency from each clock pin to the clock pins of its registers and
  # macros, once with the constraints' derates and once without, which is
  # how the Liberty view carries it.
  proc insertion {clock} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set min_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set max_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$min_path eq "NULL" || $max_path eq "NULL"} continue
      lappend early [sta::time_sta_ui [$min_path arrival]]
      lappend late [sta::time_sta_ui [$max_path arrival]]
    }
    if {![llength $late]} {
      fail "clock $clock reaches no register"
      return {0 0 0 0}
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    return [list [llength $late] [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
  set derated {}
  foreach clock {core mgmt} {
    dict set derated $clock [insertion $clock]
  }
  unset_timing_derate
  report_worst_slack -max
  set csv [open $out/insertion_$corner.csv w]
  puts $csv "clock,sinks,nominal_min,nominal_mean,nominal_max,derated_min,derated_mean,derated_max"
  foreach clock {core mgmt} {
    lassign [insertion $clock] sinks minimum mean maximum
    lassign [dict get $derated $clock] - derated_min derated_mean derated_max
    puts $csv [format "%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f" $clock $sinks $minimum $mean $maximum $derated_min $derated_mean $derated_max]
  }
  close $csv
  finish "block figures and constraints of $mode, corner $corner"
}

# LIBERTY VIEW
set model_lib [need $views/quad_agent_$corner.lib]
set early_lib [need $views/quad_agent_${corner}_min.lib]
set block_csv [need $out/block_$corner.csv]
set insertion_csv [need $out/insertion_$corner.csv]
read_liberty -max $model_lib
read_liberty -min $early_lib
foreach lib [list $model_lib $early_lib] {
  set file [open $lib]
  set text [read $file]
  close $file
  foreach supply {VDD VSS} {
    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
      fail "[file tail $lib] has no supply pin $supply"
    }
  }
}
set cells [get_lib_cells -quiet */quad_agent]
if {[llength $cells] != 2} {
  fail "expected the cell quad_agent in both views, found [llength $cells]"
  finish "Liberty view of corner $corner"
}
set cell [sta::find_liberty_cell quad_agent]

# Ports of the netlist, from the block's own run.
set block_figures {}
set csv [open $block_csv]
gets $csv
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    fail "unparsed line of [file tail $block_csv]: $line"
    continue
  }
  dict set block_figures [lindex $fields 0] [lrange $fields 1 end]
}
close $csv

set buses {}
set library_ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set bits {}
    while {[$members has_next]} {
      lappend bits [[$members next] name]
    }
    $members finish
    regexp {\[(\d+)\]$} [lindex $bits 0] -> from
    regexp {\[(\d+)\]$} [lindex $bits end] -> to
    lappend buses [list [$port name] $direction $from $to]
    foreach bit $bits {
      dict set library_ports $bit $direction
    }
  } else {
    lappend buses [list [$port name] $direction]
    dict set library_ports [$port name] $direction
  }
}
$iterator finish
dict for {name values} $block_figures {
  if {![dict exists $library_ports $name]} {
    fail "netlist port $name is missing from the Liberty view"
  } elseif {[dict get $library_ports $name] ne [lindex $values 1]} {
    fail "port $name is [dict get $library_ports $name] in the Liberty view and [lindex $values 1] in the netlist"
  }
}
dict for {name direction} $library_ports {
  if {![dict exists $block_figures $name]} {
    fail "Liberty port $name is not in the netlist"
  }
}
puts "Liberty view: cell quad_agent with [dict size $library_ports] pins in [llength $buses] ports, [llength [$cell timing_arc_sets]] arc sets"

# TOP WITH THE VIEW
# One instance of the view with its pins on ports of the same names, timed
# as a top would time it: propagated clocks, so that the view's arcs carry
# the block's clock insertion, and no derate, since the view carries the
# block's own.
set wrapper [open $out/wrapper_$corner.v w]
set names [lmap bus $buses {lindex $bus 0}]
puts $wrapper "module quad_agent_top ([join $names {, }]);"
foreach bus $buses {
  lassign $bus name direction from to
  puts $wrapper [expr {$from eq "" ? "  $direction $name;" : "  $direction \[$from:$to\] $name;"}]
}
puts $wrapper "  quad_agent agent ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/wrapper_$corner.v
link_design quad_agent_top

# The constraints' macro derates find no SRAM here, which is expected.
set ::env(SIGNOFF_MODE) func
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
sta::redirect_string_begin
read_sdc [need $views/func.sdc]
sta::redirect_string_end
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
unset_timing_derate
set_propagated_clock [all_clocks]
constrain_at_pins
set model_figures [port_figures]

# COMPARISON
# Figures of the same port, kind and edge are compared. A figure that only
# one side has is a miss, and a port is outside when either edge is.
set kinds(input) {setup setup hold hold}
set kinds(output) {latest latest earliest earliest}
set compare [open $out/compare_$corner.csv w]
puts $compare "port,group,kind,edge,block,model,difference"
dict for {name values} $block_figures {
  lassign $values group direction
  if {$group eq "clock"} continue
  if {![dict exists $model_figures $name]} {
    fail "port $name has no figures in the Liberty view"
    continue
  }
  set model_values [dict get $model_figures $name]
  set port_worst {}
  foreach kind $kinds($direction) edge {rise fall rise fall} block [lrange $values 2 end] model [lrange $model_values 2 end] {
    set key [list $group $kind]
    if {![info exists ports($key)]} {
      set ports($key) 0
      set outside($key) 0
      set worst($key) {}
    }
    if {$block eq "" && $model eq ""} continue
    if {$block eq "" || $model eq ""} {
      fail "$name $kind $edge: [expr {$block eq "" ? "only the Liberty view" : "only the block"}] has a figure"
      dict set port_worst $key 1e9
      continue
    }
    set difference [expr {$model - $block}]
    puts $compare [format "%s,%s,%s,%s,%.2f,%.2f,%.2f" $name $group $kind $edge $block $model $difference]
    if {![dict exists $port_worst $key] || abs($difference) > [dict get $port_worst $key]} {
      dict set port_worst $key [expr {abs($difference)}]
    }
    # Worst figure: the largest setup, hold or latest arrival, the smallest earliest arrival.
    set sign [expr {$kind eq "earliest" ? -1 : 1}]
    lassign $worst($key) worst_block worst_model worst_difference worst_port
    if {$worst_block eq "" || $sign * $block > $sign * $worst_block} { set worst_block $block }
    if {$worst_model eq "" || $sign * $model > $sign * $worst_model} { set worst_model $model }
    if {$worst_difference eq "" || abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_port "$name $edge"
    }
    set worst($key) [list $worst_block $worst_model $worst_difference $worst_port]
  }
  dict for {key difference} $port_worst {
    incr ports($key)
    if {$difference > $tolerance} {
      incr outside($key)
    }
  }
}
close $compare

set table [open $out/compare_$corner.txt w]
puts $table [format "%-6s %-16s %-8s %5s %8s %8s %6s %7s  %s" corner group kind ports block model diff outside "worst difference at"]
foreach key [lsort [array names ports]] {
  lassign $key group kind
  if {![llength $worst($key)]} {
    puts $table [format "%-6s %-16s %-8s %5d %8s %8s %6s %7d" $corner $group $kind $ports($key) - - - $outside($key)]
  } else {
    lassign $worst($key) worst_block worst_model worst_difference worst_port
    puts $table [format "%-6s %-16s %-8s %5d %8.1f %8.1f %6.1f %7d  %s" $corner $group $kind $ports($key) \
      $worst_block $worst_model $worst_difference $outside($key) $worst_port]
  }
  if {$outside($key)} {
    fail "$corner $group $kind: $outside($key) of $ports($key) ports differ by more than $tolerance ps, worst [expr {[llength $worst($key)] ? "[lindex $worst($key) 3] by [format %.2f [lindex $worst($key) 2]] ps" : "without a figure on one side"}]"
  }
}

# CLOCK INSERTION
# The view carries the tree's nominal insertion on each clock pin.
set file [open $model_lib]
set liberty_text [read $file]
close $file
set csv [open $insertion_csv]
gets $csv
puts $table ""
puts $table [format "%-8s %-6s %6s %22s %22s %22s" corner clock sinks "nominal min/mean/max" "derated min/mean/max" "view min/max"]
while {[gets $csv line] >= 0} {
  if {![regexp {^(core|mgmt),(\d+),([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)$} $line -> clock sinks minimum mean maximum derated_min derated_mean derated_max]} {
    fail "unparsed line of [file tail $insertion_csv]: $line"
    continue
  }
  set view {}
  set start [string first "pin(\"${clock}_clk\")" $liberty_text]
  set pin_end [string first "pin(" $liberty_text [expr {$start + 1}]]
  set pin_text [string range $liberty_text $start [expr {$pin_end < 0 ? "end" : $pin_end}]]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {$start < 0 || ![regexp $pattern $pin_text -> value]} {
      fail "no ${side}_clock_tree_path on ${clock}_clk in [file tail $model_lib]"
      set value 0
    }
    lappend view $value
  }
  lassign $view view_min view_max
  puts $table [format "%-8s %-6s %6d %22s %22s %22s" $corner $clock $sinks \
    [format "%.1f/%.1f/%.1f" $minimum $mean $maximum] [format "%.1f/%.1f/%.1f" $derated_min $derated_mean $derated_max] \
    [format "%.1f/%.1f" $view_min $view_max]]
  foreach side {min max} measured [list $minimum $maximum] carried $view {
    if {abs($carried - $measured) > $tolerance} {
      fail "$corner $clock insertion $side: view [format %.2f $carried], block [format %.2f $measured]"
    }
  }
}
close $csv
close $table
puts "Liberty view against the block at corner $corner, tolerance $tolerance ps"
set file [open $out/compare_$corner.txt]
puts [read $file]
close $file
finish "Liberty view of corner $corner"
