# A routed database opened for repair: ROUTED_STAGE names it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ROUTED_STAGE).odb
# A trunk held through routing is released, so that extraction and timing see its wires.
source $::env(FLOW_SCRIPTS)/trunk_wires.tcl
release_trunk
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/global_route.tcl

# Detailed routing with up to three rounds of antenna repair; NAME labels the reports.
proc ::route_and_repair_antennas {name} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_$name.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$arguments
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log
}
