# Procedures shared by the partition and top clock trunks. Hook scripts are sourced inside
# a procedure, so everything here lives in the global namespace.

# A buffer placed by script near a point in um. The detailed placer later moves it by a
# site or two at most, and it is then fixed, so that no repair moves or resizes it.
proc ::trunk_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Fixes a buffer at the legal site nearest to a point in um, in its row's orientation,
# so that legalization moves the cells around it instead. With eastward set, the cell is
# mirrored about its vertical axis, which its symmetry allows: a buffer's input pin lies
# at its east end, so a buffer on a trunk that runs east then takes the wire in at its
# west end and sends it on from its east end, and the wires in and out do not cross over
# the cell.
proc ::fix_at_site {inst x y {eastward 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row] }
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  if {$eastward} { set orient [dict get {R0 MY MX R180} $orient] }
  $inst setOrient $orient
  $inst setLocation [expr {$origin_x + round(double($x - $origin_x) / $site) * $site}] $origin_y
  $inst setPlacementStatus FIRM
}

# A net never shares its name with an instance, since SPEF would read its inner nodes
# as pins of that instance (STA-1652).
proc ::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# x of a pin's centre from the cell's origin, in um
proc ::pin_offset {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Trunk nets keep to Metal4 and Metal5 at double width and double spacing.
proc ::trunk_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] ne "NULL"} return
  set widths {}
  set spacings {}
  foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set dbu [$block getDbUnitsPerMicron]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}

# Legalize the new buffers among the placed cells, then fix them and their nets.
# global_connect skips dont_touch cells (ODB-0383), so the buffers join the supplies first.
proc ::fix_trunk {insts nets} {
  detailed_placement
  global_connect
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
}

# Register and macro clock pins below a clock driver, through buffers and clock gates
proc ::branch_sinks {inst} {
  set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
  set pending [list [[$inst findITerm $output] getNet]]
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$load getMaster] isBlock]} {
        lappend sinks $iterm
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$load findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean clock latency in ns over a list of clock pins at one corner, midway between early
# and late arrival as the sign-off procedures measure it
proc ::mean_sink_latency {sinks corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $sinks {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival clk $corner]} { lappend times [dict get $arrival clk $corner] }
  }
  if {![llength $times]} { utl::error FLW 921 "clock: no clock arrival at [llength $sinks] sinks" }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# One delay buffer at a branch buffer's output, halfway to the branch's loads rather than
# beside the branch buffer, where the trunk needs the upper layers to reach it.
proc ::delay_buffer {inst name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm getInst] eq $inst ? [continue] : [[$iterm getInst] getLocation]}
  }]
  set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads])}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads])}]
  # the branch buffer is dont_touch, which the resizer would refuse to drive a new buffer
  unset_dont_touch [get_cells [$inst getName]]
  insert_buffer -buffer_cell $master -net [[[$inst findITerm X] getNet] getName] -buffer_name $name \
    -location [list [expr {($x + $load_x) / 2 / $dbu}] [expr {($y + $load_y) / 2 / $dbu}]]
  set_dont_touch [get_cells [$inst getName]]
}

# Delay buffers at a branch buffer's output until its sinks' mean latency at the slow
# corner, from placement estimates, lies within half a buffer delay of the target.
proc ::balance_branch {inst target master} {
  set sinks [branch_sinks $inst]
  set latency [mean_sink_latency $sinks slow]
  set step 0.1
  set count 0
  while {$target - $latency > $step / 2 && $count < 24} {
    delay_buffer $inst [$inst getName]_delay$count $master
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_sink_latency $sinks slow]
    set step [expr {$latency - $previous}]
    incr count
  }
  puts [format "clock: %s %d sinks, %d delay buffers, latency %.3f ns against %.3f ns" [$inst getName] \
    [llength $sinks] $count $latency $target]
  return $latency
}
