# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/top_clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_DIAMETER = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# routing
# The flow's own metrics report runs for many minutes at this size and is skipped. Each
# stage's timing is written by the project's stage report instead.
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/top_antennas.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_route.tcl

# final report and GDS, with the routed partition merged in
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/top_final.tcl
export ADDITIONAL_GDS += $(PROJECT_ROOT)/build/flow/gsel_part/results/6_final.gds
