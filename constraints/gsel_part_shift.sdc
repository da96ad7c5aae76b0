# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/longlife.tcl

# Scan shift, with the reset synchronizer bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views are written without a clock driver, since write_timing_model would add
# its delay to every arc of the view.
if {![info exists ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# The tester drives every port, the reset included, a quarter period from the shift edge.
# The ADC inputs and the scan ports are joined straight to die ports and count from the
# mean register arrival, as in functional operation. The rest count from the clk pin.
source /opt/signoff/sdc.tcl
set edge_inputs [get_ports {adc_frame adc_lane0[*] adc_lane1[*] scan_in[*]}]
set edge_names [lmap port $edge_inputs { get_name $port }]
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni {scan_en test_mode} && [lsearch -exact $edge_names $name] < 0} { lappend shift_inputs $port }
}
set edge_outputs [get_ports {scan_out[*]}]
set edge_names [lmap port $edge_outputs { get_name $port }]
set shift_outputs [lmap port [all_outputs] { expr {[lsearch -exact $edge_names [get_name $port]] < 0 ? $port : [continue]} }]
set_input_delay {*}[at_mean_arrival clk] -max 10.0 $edge_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $edge_inputs
set_input_delay -clock clk -max 10.0 $shift_inputs
set_input_delay -clock clk -min 0.0 $shift_inputs
set_output_delay {*}[at_mean_arrival clk] -max 10.0 $edge_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $edge_outputs
set_output_delay -clock clk -max 10.0 $shift_outputs
set_output_delay -clock clk -min 0.0 $shift_outputs

# test_mode bypasses the reset synchronizer, so rst_n reaches every reset input directly.
# The tester changes it only while the clock is stopped, which the reset protocol check of
# the scan shift bench (tb/scan_shift_tb.sv) asserts, so it is bounded like an asynchronous
# input, to half the shift period after its input delay, with no removal check. The top's
# shift constraints and the flat timing state the same.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion or release with the clock stopped has no hold or removal check.
set_false_path -hold -from [get_ports rst_n]
