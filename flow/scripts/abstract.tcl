# Views of the placed partition for the top. One corner a session, since with several
# corners loaded every view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER) 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The clock is still ideal here, so the view carries no insertion delay.
set_clock_latency -source 0 [all_clocks]
set views [file dirname $::env(RESULTS_DIR)]/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
