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
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en test_mode}} { lappend shift_inputs $port }
}
set_input_delay -clock clk -max 10.0 $shift_inputs
set_input_delay -clock clk -min 0.0 $shift_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
