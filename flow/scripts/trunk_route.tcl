# The top's clock trunk routed alone, after the tree stage and before global routing of
# every other net (trunk_wires.tcl). The detailed router crashes on leaving a session in
# which the design changed after it ran (signal 11 in its pin access data, seen when the
# trunk was routed in the global routing stage's own session), so it runs in a session
# of its own that only writes the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/trunk_wires.tcl
route_trunk
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
