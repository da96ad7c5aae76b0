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

remove_fillers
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
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route

route_and_repair_antennas 5_route_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
# Extraction rewrites the nets' wires and drops the router's minimum-area patches (the
# wire data of the routed partition shrank from 1.90 to 0.88 million entries), so the
# database is written first.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
extracted_slack "after repair"
