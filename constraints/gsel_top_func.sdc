source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 7.352 [get_ports clk]
create_clock -name ctl_clk -period 100.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

source constraints/longlife.tcl

# Test controls are held low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views are written without a clock driver, since write_timing_model would add
# its delay to every arc of the view.
if {![info exists ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ctl_clk}]
}
set_load 0.010 [all_outputs]

# adc, south edge
set adc_inputs [get_ports {adc_frame[*] adc_lane*[*]}]
set_input_delay {*}[at_mean_arrival clk] -max 2.6 $adc_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $adc_inputs

# trigger and readout, west edge
set_input_delay {*}[at_mean_arrival clk] -max 4.0 [get_ports trig]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports trig]
set_input_delay {*}[at_mean_arrival clk] -max 3.3 [get_ports ro_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports ro_ready]
set_output_delay {*}[at_mean_arrival clk] -max 3.3 [get_ports {ro_data[*] ro_valid}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {ro_data[*] ro_valid}]

# register port on ctl_clk, west edge
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}[at_mean_arrival ctl_clk] -max 40.0 $reg_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $reg_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max 40.0 $reg_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $reg_outputs

# The chains carry nothing in functional operation. These budgets keep the scan ports
# timed, with room for the run from the east partitions to the west edge. Chain 19
# shifts on ctl_clk.
set ctl_scan_inputs [get_ports {scan_in[19]}]
set ctl_scan_outputs [get_ports {scan_out[19]}]
set clk_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_name $port] ne "scan_in\[19\]"} { lappend clk_scan_inputs $port }
}
set clk_scan_outputs {}
foreach port [get_ports {scan_out[*]}] {
  if {[get_name $port] ne "scan_out\[19\]"} { lappend clk_scan_outputs $port }
}
set_input_delay {*}[at_mean_arrival clk] -max 2.0 $clk_scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2.0 $clk_scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $clk_scan_outputs
set_input_delay {*}[at_mean_arrival ctl_clk] -max 2.0 $ctl_scan_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $ctl_scan_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max 2.0 $ctl_scan_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $ctl_scan_outputs

# Both resets are asserted asynchronously and released through reset synchronizers, at
# the top and inside each partition, which keeps 2.0 ns of the period for itself.
set_max_delay 5.3 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# An asynchronous assertion has no hold check.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# clk and ctl_clk are asynchronous. Each crossing enters a two-flop synchronizer, bounded
# to one clk period so that no bit arrives a cycle late.
set clk_side_syncs [get_pins {u_regfile/*/capture*/D}]
set ctl_side_syncs [get_pins {u_reg_port/*/capture*/D}]
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks ctl_clk] -to $clk_side_syncs
# The synchronizer resolves any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks ctl_clk] -to $clk_side_syncs
# acknowledge and clk reset into the ctl_clk synchronizers, bounded as above
set_max_delay 7.352 -ignore_clock_latency -from [get_clocks clk] -to $ctl_side_syncs
# no hold check into a synchronizer
set_false_path -hold -from [get_clocks clk] -to $ctl_side_syncs

# Address, write data and read data cross as held data. They are stable from before the
# request or acknowledge that qualifies them, which passes two synchronizer flops, so one
# clk period bounds them.
set held_requests [get_cells {u_reg_port/hold_*}]
set held_reads [get_cells {u_regfile/read_data_hold*}]
set_max_delay 7.352 -ignore_clock_latency -from $held_requests -to [get_clocks clk]
# Held data are not sampled near their change, so there is no hold check.
set_false_path -hold -from $held_requests -to [get_clocks clk]
# read data into ctl_clk, bounded as above
set_max_delay 7.352 -ignore_clock_latency -from $held_reads -to [get_clocks ctl_clk]
# no hold check on held data
set_false_path -hold -from $held_reads -to [get_clocks ctl_clk]
