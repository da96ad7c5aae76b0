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

# Antenna diodes added after routing load some nets past the slew limit. The design rules
# are repaired from placement estimates, since without an estimate the resizer falls back
# to wire-load models, which left fanout buffers driving 1.4 ns slews. Hold is repaired
# after them, from the extraction again, because their upsizing shortens some hold paths.
# Sign-off times the fast corner with the minimum RC and the slow one with the maximum,
# about 11% either side of this extraction, hence the margins.
remove_fillers
global_route -start_incremental

# Placement estimates miss a few long nets, so every driver that the extraction puts
# within 12% of the data slew limit is upsized one step first.
set_max_transition 0.7 [current_design]
with_output_to_variable slew_report { report_check_types -max_slew -violators }
set upsized {}
foreach line [split $slew_report "\n"] {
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
puts "hold_eco: [dict size $upsized] drivers upsized: $upsized"
set_max_transition 0.8 [current_design]

estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
read_spef $::env(RESULTS_DIR)/6_routed.spef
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
foreach name [dict keys $touched] {
  if {[[dict get $touched $name] getSigType] eq "CLOCK"} { puts "hold_eco: clock net $name routed again" }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

proc ::wire_sizes {} {
  set sizes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set sizes [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
  }
  return $sizes
}
set kept [wire_sizes]
route_and_repair_antennas 6_hold_eco

# The router may rip up a neighbour's wire and leave it incomplete: the top's clk port
# net lost its Metal5 run from the pin. Any untouched net whose wire changed is routed
# again from new guides, made by reconnecting one of its pins.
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
  global_route -end_incremental
  route_and_repair_antennas 6_hold_eco_again
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
