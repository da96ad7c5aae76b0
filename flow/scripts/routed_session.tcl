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

# Every driver whose slew on the extraction exceeds LIMIT is upsized one step. Sign-off
# times the slow corner with the maximum RC, about 11% above this extraction, and a weak
# driver's slew grows faster than its load: a sg13g2_inv_1 at 0.73 ns here read 0.91 ns
# in sign-off (trial g5 of release 1.5).
proc ::upsize_slow_drivers {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set upsized {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[dict exists $upsized [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^(sg13g2_\w+)_([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
    foreach step {2 4 8 16} {
      set master [[ord::get_db] findMaster ${family}_$step]
      if {$step > $size && $master ne "NULL"} {
        $inst swapMaster $master
        dict set upsized [$inst getName] ${family}_$step
        break
      }
    }
  }
  set_max_transition 0.8 [current_design]
  return $upsized
}
