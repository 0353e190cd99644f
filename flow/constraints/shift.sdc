# CLOCKS
# The tester drives both clock pins at 100 MHz from one source, so the two
# clocks are timed as one synchronous pair.
set shift_period 10000

create_clock -name core -period $shift_period [get_ports core_clk]
create_clock -name mgmt -period $shift_period [get_ports mgmt_clk]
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
# Shift enables every scan flop and clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core]
set mgmt_outside [at_mean_arrival mgmt]

# PORTS
# Every pin is driven and strobed by the tester. The register port stays on
# its own clock pin, the rest on core.
set mgmt_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set mgmt_outputs [get_ports {reg_ack reg_rdata*}]
set core_inputs [get_ports {west_hdr*_valid west_hdr*_data* west_cpl*_credit east_hdr*_credit* east_cpl*_valid east_cpl*_data* scan_en scan_in* test_mode core_rst_n mgmt_rst_n}]
set core_outputs [get_ports {west_hdr*_credit* west_cpl*_valid west_cpl*_data* east_hdr*_valid east_hdr*_data* east_hdr*_dest* east_hdr*_flags* east_cpl*_credit scan_out*}]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$mgmt_outside -max 3000 $mgmt_inputs
set_input_delay {*}$mgmt_outside -min 0 $mgmt_inputs
set_output_delay {*}$mgmt_outside -max 3000 $mgmt_outputs
set_output_delay {*}$mgmt_outside -min 0 $mgmt_outputs
