# Last repair on the finished database, which the final stage keeps as 6_routed.odb with
# its extraction. Only the nets of new, moved or resized cells lose their wires, and the
# router completes them without disturbing the rest of the layout.
set ::env(ROUTED_STAGE) 6_routed
source $::env(FLOW_SCRIPTS)/routed_session.tcl
read_spef $::env(RESULTS_DIR)/6_routed.spef

# The trunk nets were released for antenna repair before routing. The repairs below must
# leave them alone.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net setDoNotTouch 1 }
}

proc ::eco_slack {when} {
  foreach corner $::env(CORNERS) {
    puts [format "hold_eco: %s, %s setup wns %.3f hold wns %.3f tns %.3f" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
      [sta::total_negative_slack -corner $corner -min]]
  }
}
eco_slack "before repair"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc ::net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}
proc ::wire_sizes {} {
  set sizes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set sizes [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
  }
  return $sizes
}
set kept [wire_sizes]

# Every net was routed again after the final stage upsized the drivers near the slew
# limit, and some came out longer, so the drivers are checked once more on this
# extraction. Hold is repaired from the same extraction. Sign-off times the fast corner
# with the minimum RC, about 11% below it, hence the margin.
remove_fillers
global_route -start_incremental
set upsized [upsize_slow_drivers 0.6]
puts "hold_eco: [dict size $upsized] drivers upsized: $upsized"
repair_timing -hold -hold_margin 0.05 -verbose
detailed_placement

# Nets whose pins changed, nets of new, moved or resized cells, and nets that repair left
# without pins, which would otherwise keep their old wires.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    odb::dbNet_destroy $net
    continue
  }
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
puts "hold_eco: [dict size $touched] nets routed again"
# A trunk routed first keeps its wires (trunk_wires.tcl) while the router works.
hold_trunk
# With nothing changed no net is routed here.
foreach name [dict keys $touched] {
  if {[[dict get $touched $name] getSigType] eq "CLOCK"} { puts "hold_eco: clock net $name routed again" }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[dict size $touched]} {
  route_and_repair_antennas 6_hold_eco
}
# released before the wires are compared, so that the trunk's count as kept
release_trunk

# The router may rip up a neighbour's wire and leave it incomplete (the top's clk port
# net lost its Metal5 run from the pin), and incremental global routing dropped the wire
# of one untouched net in release run s3. Any untouched net whose wire changed or went
# is routed again from new guides, made by reconnecting one of its pins.
set changed {}
dict for {name size} [wire_sizes] {
  if {![dict exists $touched $name] && [dict exists $kept $name] && [dict get $kept $name] ne $size} { lappend changed $name }
}
dict for {name size} $kept {
  if {![dict exists $touched $name] && ([$block findNet $name] eq "NULL" || [[$block findNet $name] getWire] eq "NULL")} {
    lappend changed $name
  }
}
puts "hold_eco: [llength $changed] untouched nets changed by the router: [lrange $changed 0 9]"
if {[llength $changed]} {
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    $inst setDoNotTouch [lindex $held 1]
  }
  hold_trunk
  global_route -end_incremental
  route_and_repair_antennas 6_hold_eco_again
  release_trunk
}
release_trunk last

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
