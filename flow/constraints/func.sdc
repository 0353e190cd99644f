# Sign-off reads this file in its func mode with SIGNOFF_MODE set. The flow
# reads it without, and then leaves scan_en free so that the shift paths are
# timed and get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# CLOCKS
set core_period 943
set mgmt_period 4000

create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name mgmt -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file views are typical only, so they get 10% both ways.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# MODE
# test_mode is static, so it is held low here and its value 1 is timed by
# the shift constraints. The flow leaves scan_en free so that the shift
# paths get hold repair. Functional mode holds it low.
set_case_analysis 0 [get_ports test_mode]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set west_ports [get_ports west_*]
set other_ports [get_ports {east_* reg_* scan_* test_mode core_* mgmt_*}]
set_load 2 $west_ports
set_load 4 $other_ports

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set mgmt_outside [at_mean_arrival mgmt]

# WEST INTERFACE
set west_inputs [get_ports {west_hdr*_valid west_hdr*_data* west_cpl*_credit}]
set west_outputs [get_ports {west_hdr*_credit* west_cpl*_valid west_cpl*_data*}]
set_input_delay {*}$core_outside -max 380 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 380 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# EAST INTERFACE
set east_inputs [get_ports {east_hdr*_credit* east_cpl*_valid east_cpl*_data*}]
set east_outputs [get_ports {east_hdr*_valid east_hdr*_data* east_hdr*_dest* east_hdr*_flags* east_cpl*_credit}]
set_input_delay {*}$core_outside -max 500 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 500 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_outside -max 1800 $reg_inputs
set_input_delay {*}$mgmt_outside -min 0 $reg_inputs
set_output_delay {*}$mgmt_outside -max 1800 $reg_outputs
set_output_delay {*}$mgmt_outside -min 0 $reg_outputs

# TEST PORTS
set scan_budget [expr {0.30 * $core_period}]
set test_inputs [get_ports {scan_en scan_in* test_mode}]
set_input_delay {*}$core_outside -max $scan_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets assert asynchronously and are released through synchronizers.
# The bound keeps the pin-to-synchronizer wire short, and in functional mode
# the early check has no meaning for an asynchronous level. mgmt_rst_n also
# feeds a core synchronizer, so both take the core period. Shift mode times
# the release against the tester's clock at the synchronizers' reset pins
# (removal 8 to 10 ps short in signoff-1), so the flow keeps the early check
# for its hold repair.
set reset_inputs [get_ports {core_rst_n mgmt_rst_n}]
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$mgmt_outside 0 [get_ports mgmt_rst_n]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
if {$mode eq "func"} {
  set_false_path -hold -from $reset_inputs
}

# CLOCK CROSSINGS
# core and mgmt are asynchronous. The register bridge crosses with a
# synchronized request and acknowledge while its data is held, so each
# crossing is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt] -to [get_clocks core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core] -to [get_clocks mgmt]
set_false_path -hold -from [get_clocks mgmt] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks mgmt]
