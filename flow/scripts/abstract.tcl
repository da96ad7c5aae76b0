# Views of the partition for the top. One corner a session, since with several corners
# loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set routed [string match 6_* $::env(CHECK_STAGE)]
set ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER) 1
set ::clock_tree_built $routed
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed partition is timed from its extracted parasitics with the tree propagated,
# so the view carries the insertion delay. A placed one has an ideal clock.
# The flow's OpenRCX rules are nominal, so the capacitance is scaled to the corner's
# extraction set, as sign-off, flat timing and the hand-off views read it. From the
# flow's nominal SPEF, the slow view put the registers 0.034 ns earlier than the
# hand-off view did (release run s7).
if {$routed} {
  set_propagated_clock [all_clocks]
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  file mkdir $::env(ABSTRACT_DIR)
  set spef $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set views $::env(ABSTRACT_DIR)
file mkdir $views
# The routed partition's mean register latency at the slow corner, which the top's
# registers are balanced to
if {$routed && $corner eq "slow"} {
  set out [open $views/$::env(DESIGN_NAME)_clock.tcl w]
  puts $out [format "set ::partition_register_latency %.4f" [mean_clock_arrival clk]]
  close $out
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
# The inputs' setup and hold constraints with the derates of the paths inside
# (scripts/view_setup.tcl)
source $::env(FLOW_SCRIPTS)/../../scripts/view_setup.tcl
puts "abstract: [derated_summary [derated_constraints $views/$::env(DESIGN_NAME)_$corner.lib \
  [late_check_derate $::env(FLOW_SCRIPTS)/../../constraints/longlife.tcl]]]"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
