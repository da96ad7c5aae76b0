source $::env(FLOW_SCRIPTS)/open_placed.tcl
set report $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_timing.rpt
set out [open $report w]

foreach corner $::env(CORNERS) {
  puts $out [format "%s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
close $out

# worst endpoints and paths at the slow corner
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 6 -fields {slew cap fanout} -digits 3 >> $report
report_design_area >> $report

