source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ctl_clk}]

source constraints/longlife.tcl

# Scan shift, with both reset synchronizers bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views are written without a clock driver, since write_timing_model would add
# its delay to every arc of the view.
if {![info exists ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ctl_clk}]
}
set_load 0.010 [all_outputs]

# The tester drives every signal port but the two resets a quarter period from the shift
# edge of the clock that the port belongs to. Chain 19 shifts on ctl_clk. The resets take
# the same input delays, from which their bound below counts, but change only while both
# clocks are stopped.
set ctl_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] ctl_rst_n scan_in[19]}]
set ctl_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set ctl_names [lmap port [concat $ctl_inputs $ctl_outputs] { get_name $port }]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {scan_en test_mode} && [lsearch -exact $ctl_names $name] < 0} { lappend clk_inputs $port }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {[lsearch -exact $ctl_names [get_name $port]] < 0} { lappend clk_outputs $port }
}
set_input_delay {*}[at_mean_arrival clk] -max 10.0 $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 10.0 $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $clk_outputs
set_input_delay {*}[at_mean_arrival ctl_clk] -max 10.0 $ctl_inputs
set_input_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $ctl_inputs
set_output_delay {*}[at_mean_arrival ctl_clk] -max 10.0 $ctl_outputs
set_output_delay {*}[at_mean_arrival ctl_clk] -min 0.0 $ctl_outputs

# test_mode bypasses both reset synchronizers, so each reset pin reaches its reset inputs
# directly, in the partitions too. The tester changes a reset only while both clocks are
# stopped, which the reset protocol check of the scan shift bench (tb/scan_shift_tb.sv)
# asserts, so the resets are bounded like asynchronous inputs, to half the shift period
# after their input delay, as in the partition's shift constraints.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# A reset edge with the clocks stopped has no hold or removal check.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# The two clock ports stay asynchronous in shift, and the crossings keep the bounds of
# functional operation. Each enters a two-flop synchronizer, bounded to one clk period so
# that no bit arrives a cycle late.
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
