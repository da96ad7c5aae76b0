# Hold repair on the routed database, timed from extracted parasitics. The estimates
# before routing left the SRAM write pins and the ADC inputs up to 0.15 ns short of hold.
set ::env(ROUTED_STAGE) 5_route
source $::env(FLOW_SCRIPTS)/routed_session.tcl
define_process_corner -ext_model_index 0 X

proc ::extracted_slack {when} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  read_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner $::env(CORNERS) {
    puts [format "route_eco: %s, %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}
extracted_slack "before repair"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock branches are trimmed to the budget from the extraction, since the tree stage's
# placement estimates put some branches 0.1 to 0.25 ns off. Every net is routed again
# below, the new delay buffers' among them.
source $::env(FLOW_SCRIPTS)/clock_trunk.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
trim_clock
sharpen_clock_leaves 0.2

# Drivers near the slew limit are upsized from the extraction (routed_session.tcl). A
# margin of 12% left a sg13g2_nor2_1 that drives a code array row gate's enable over
# 170 um of wire at 0.808 ns in sign-off (trial g2 of release 1.5).
set upsized [upsize_slow_drivers 0.6]
puts "route_eco: [dict size $upsized] drivers upsized: $upsized"
# Design rules once more from placement estimates, since every net is routed again
# below. The SRAM capture flops stand at the macros' pins, and their outputs reach the
# lane logic over 150 um or more, which sign-off's maximum RC put 3% over the limit where
# the extraction alone did not. With 30% margins one top net still came out 4% over
# (release run s5), so the margins are those that the last ECO used up to run p22.
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
read_spef $::env(RESULTS_DIR)/5_route_eco.spef

remove_fillers
# Setup is repaired with a margin for sign-off's maximum RC and for the routing below.
# Sign-off read the window decision 0.32 ns slower than this extraction, -0.172 against
# +0.152 ns (trial g5 of release 1.5).
repair_timing -setup -setup_margin 0.3 -verbose
# The margin covers the change of the parasitics when every net is routed again below,
# and sign-off's fast corner, which takes the minimum RC about 11% under this extraction.
repair_timing -hold -hold_margin 0.08 -verbose
detailed_placement

# The detailed router can't start from the routed wires of another session: it rejects
# some of their segments (DRT-1010). Every signal net is therefore routed again, from
# new guides.
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr repaired
  }
}
puts "route_eco: $repaired cells added, moved or resized"
# A trunk routed first keeps its wires (trunk_wires.tcl).
hold_trunk
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route

route_and_repair_antennas 5_route_eco
release_trunk

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# Extraction rewrites the nets' wires and drops the router's minimum-area patches (the
# wire data of the routed partition shrank from 1.90 to 0.88 million entries), so the
# database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extracted_slack "after repair"
