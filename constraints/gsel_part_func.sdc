# clocks
create_clock -name clk -period 7.352 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source constraints/longlife.tcl

# Test controls are held low in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
# The timing views are written without a clock driver, since write_timing_model would add
# its delay to every arc of the view.
if {![info exists ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

# The ADC data arrive from the die's south edge, within the top's budget, which counts
# from the mean clock arrival at the registers. The partition's registers are balanced
# with the top's, so the partition takes the same budget from its own mean arrival.
# The other port delays count from the edge at this partition's clk pin (pin timing),
# since both sides of those paths are registers within the same tree.
source /opt/signoff/sdc.tcl
set adc_inputs [get_ports {adc_frame adc_lane0[*] adc_lane1[*]}]
set top_inputs [get_ports {trig cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set top_outputs [get_ports {cfg_rdata[*] lane0_valid lane0_sample[*] lane1_valid lane1_sample[*]}]

# adc, south edge
set_input_delay {*}[at_mean_arrival clk] -max 2.6 $adc_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $adc_inputs

# top-level interface, north edge
set_input_delay -clock clk -max 4.4 $top_inputs
set_input_delay -clock clk -min 0.0 $top_inputs
set_output_delay -clock clk -max 4.4 $top_outputs
set_output_delay -clock clk -min 0.0 $top_outputs

# Scan ports, which carry nothing in functional operation. The top joins each of them
# straight to a die port, whose budget counts from the mean register arrival, so they count
# from the partition's own mean arrival like the ADC inputs. Their 4.4 ns leave the top
# 2.0 ns at the die port and 2.4 ns for the run across the die.
set_input_delay {*}[at_mean_arrival clk] -max 4.4 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk] -max 4.4 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_out[*]}]

# The reset is asserted asynchronously and released through the partition's own reset
# synchronizer, so its pin only needs a bound. The top keeps the rest of the period.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion has no hold check.
set_false_path -hold -from [get_ports rst_n]
