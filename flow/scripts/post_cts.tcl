source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets above the leaves are routed on Metal4 and Metal5, far less resistive than
# the platform's average clock wire.
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches are balanced to the clock budget before any port budget is taken from the tree.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
split_clock_fanout
balance_gates
balance_clock

# Port budgets follow the built tree, so the constraints are read again with the clock
# tree marked as built before timing and hold are repaired.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "post_cts: before repair, %s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
# Delay buffers on the top branch and the repair buffers join the supplies.
global_connect
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "post_cts: after repair, %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
report_clock_skew
