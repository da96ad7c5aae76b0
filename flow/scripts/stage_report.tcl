# Timing of a stage after the clock tree, with propagated clocks and the project's own
# SDC. Routed stages are timed from the extracted SPEF, global route from its estimate.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets above the leaves are routed on Metal4 and Metal5, far less resistive than
# the platform's average clock wire.
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && [string match 6_* $stage]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
set out [open $report w]
foreach corner $::env(CORNERS) {
  puts $out [format "%s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $out

foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 3 >> $report
  report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 3 >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
