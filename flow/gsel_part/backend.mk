# clock tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/part_clock.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_DIAMETER = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/global_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_route.tcl
