# Functional ECO on the released top. The edits come from
# scripts/eco_cone.py (ECO_PATCH). New cells take free sites and every cell of the release
# stays where it is. Only the nets whose pins changed lose their wires.
set ::env(ROUTED_STAGE) 6_start
source $::env(FLOW_SCRIPTS)/routed_session.tcl
read_spef $::env(RESULTS_DIR)/6_start.spef

set block [ord::get_db_block]
set db [ord::get_db]

# The trunk nets keep their wires.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { $net setDoNotTouch 1 }
}

foreach corner $::env(CORNERS) {
  puts [format "eco: start, %s setup wns %.3f hold wns %.3f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}

# state before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
proc ::eco_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [eco_pins $net] }
}
proc ::eco_wires {} {
  set sizes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set sizes [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
  }
  return $sizes
}
set kept [eco_wires]

# edits
proc ::eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc ::eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
proc ::eco_add_inst {name master source} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL"} { error "eco: $name exists" }
  lappend ::eco_added $inst
  puts "eco: add $name $master for $source"
}
proc ::eco_add_net {name} {
  if {[odb::dbNet_create [ord::get_db_block] $name] eq "NULL"} { error "eco: net $name exists" }
}
proc ::eco_connect {inst pin net} {
  set iterm [[eco_find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
  $iterm connect [eco_find_net $net]
}
proc ::eco_disconnect {inst pin} {
  [[eco_find_inst $inst] findITerm $pin] disconnect
}
set ::eco_added {}
remove_fillers
global_route -start_incremental
source $::env(ECO_PATCH)

# Each new cell starts at the middle of the placed cells it joins, the new ones among
# them once they have a place, and is legalized into free sites with every other cell
# locked.
set waiting $::eco_added
set placed_new {}
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        # the drivers of the inputs and the loads of the outputs
        if {[$iterm getIoType] eq "INPUT" && [$other getIoType] ne "OUTPUT"} continue
        if {[$iterm getIoType] eq "OUTPUT" && [$other getIoType] eq "OUTPUT"} continue
        if {[lsearch -exact $::eco_added $neighbour] >= 0 && [lsearch -exact $placed_new $neighbour] < 0} continue
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
  }
  if {[llength $still] == [llength $waiting]} { error "eco: [llength $still] new cells join no placed cell" }
  set waiting $still
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_added $inst] >= 0} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# The synthesized gates have the smallest drive. A gate whose output net spans more than
# 150 um takes the next size of its kind, and one over 300 um the size after, where the
# library has them.
foreach inst $::eco_added {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]} }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach other [[$output getNet] getITerms] {
    set box [[$other getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set master [[$inst getMaster] getName]
  if {$span <= 150 || ![regexp {^(.*)_1$} $master -> kind]} continue
  foreach size [expr {$span > 300 ? {4 2} : {2}}] {
    set larger [$db findMaster ${kind}_$size]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      puts "eco: [$inst getName] to ${kind}_$size for a net of [format %.0f $span] um"
      break
    }
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $::eco_added {
  set location [$inst getLocation]
  puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]"
}

# every start cell in its place
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "eco: moved or resized $name"
    incr moved
  }
}
puts "eco: [llength $::eco_added] cells added, $moved moved or resized"

# Timing of the new paths before routing. The placement estimate replaces the extraction
# on every net, so only the paths through new cells are reported.
estimate_parasitics -placement
set new_pins [get_pins -of_objects [get_cells [lmap inst $::eco_added { $inst getName }]]]
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay min_max -through $new_pins -format end -group_path_count 8
}

# nets whose pins changed lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [eco_pins $net]} {
    dict set touched $name $net
  }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} { puts "eco: clock net $name routed again" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# On a database whose trunk was routed first (release 1.4 on), the trunk's wires are
# held while the router works (trunk_wires.tcl). Not yet run in an ECO.
hold_trunk
global_route -end_incremental
route_and_repair_antennas 6_eco
release_trunk

# An untouched net whose wire the router changed or dropped is routed again from new
# guides, made by reconnecting one of its pins.
set changed {}
set routed [eco_wires]
dict for {name size} $kept {
  if {[dict exists $touched $name] || [$block findNet $name] eq "NULL"} continue
  if {![dict exists $routed $name] || [dict get $routed $name] ne $size} { lappend changed $name }
}
puts "eco: [llength $changed] untouched nets changed by the router: [lrange $changed 0 9]"
if {[llength $changed]} {
  global_route -start_incremental
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set held [list [$net isDoNotTouch] [[$iterm getInst] isDoNotTouch]]
    $net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    [$iterm getInst] setDoNotTouch [lindex $held 1]
  }
  hold_trunk
  global_route -end_incremental
  route_and_repair_antennas 6_eco_again
  release_trunk
}
release_trunk last

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
