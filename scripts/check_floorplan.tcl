# Holds a placed or routed database and its flow settings to the floorplan and scan targets.
# Usage: CHECK_DB=placed.odb CHECK_CONFIG=flow/LEVEL/config.mk openroad -exit check_floorplan.tcl
# Exits with status 1 on any miss, and on a database or setting that can't be read.

set failures 0
proc verdict {name passed detail} {
  global failures
  set status [expr {$passed eq "n/a" ? "n/a" : $passed ? "pass" : "FAIL"}]
  puts [format "%-22s %-4s  %s" $name $status $detail]
  if {$status eq "FAIL"} { incr failures }
}

# settings, as make would export them
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $config
foreach name {DESIGN_NAME MAX_ROUTING_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $name]} { verdict setting_$name 0 "missing from $::env(CHECK_CONFIG)"; exit 1 }
}
set design [dict get $settings DESIGN_NAME]
verdict routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq "Metal5"}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], target Metal5"

if {![file exists $::env(CHECK_DB)]} { verdict database 0 "no database $::env(CHECK_DB)"; exit 1 }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} { verdict database 0 "no block $design in $::env(CHECK_DB)"; exit 1 }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
set stage [expr {$routed ? "routed" : "placed"}]

# no signal layer above Metal5 in the routing settings of the flow
set top_layer [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set pins_above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend pins_above [$bterm getName] }
    }
  }
}
verdict pin_layers [expr {![llength $pins_above]}] "signal pins above Metal5: [llength $pins_above]"

# utilization: cells and macros over the core, like the sign-off figure, without the fill
# and antenna cells of a routed database
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / $core_area}]

# pin sides, by the edge each pin touches
proc side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# macros: pins face the centre of the core
proc pin_facing {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
  return [expr {$dy > 0 ? "north" : "south"}]
}

if {$design eq "gsel_part"} {
  # target and tolerance: 52% at sign-off, with 1 to 3 points still to come from the tree and repair
  set target [dict get $settings PART_UTILIZATION]
  verdict utilization_target [expr {$target == 52}] "PART_UTILIZATION $target, target 52"
  if {$routed} {
    verdict utilization n/a [format "%.1f%% routed, accepted 49 to 53 on a placed database only" $utilization]
  } else {
    verdict utilization [expr {$utilization >= 49.0 && $utilization <= 53.0}] \
      [format "%.1f%% placed, accepted 49 to 53" $utilization]
  }

  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want [expr {[string match adc_* $name] ? "south" : "north"}]
    if {[side $bterm] ne $want} { lappend misplaced "$name [side $bterm]" }
  }
  verdict pin_sides [expr {![llength $misplaced]}] "adc south, the rest north; wrong: [lrange $misplaced 0 5]"

  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set clock_pins {}
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $dbu}]
    if {[[$box getTechLayer] getName] ne "Metal4" || $offset > 20 || [side $bterm] ne "north"} {
      lappend clock_pins "$name [[$box getTechLayer] getName] [format %.1f $offset] um from the middle"
    }
  }
  verdict clock_pins [expr {![llength $clock_pins]}] "clk and rst_n north middle on Metal4 [join $clock_pins {, }]"

  set facing {}
  set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set box [$inst getBBox]
    set want [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "east" : "west"}]
    if {[pin_facing $inst] ne $want} { lappend facing "[$inst getName] [pin_facing $inst]" }
  }
  verdict macro_orientation [expr {$count == 4 && ![llength $facing]}] "$count SRAMs, pins toward the centre; wrong: $facing"
}

if {$design eq "gsel_top"} {
  verdict utilization 1 [format "%.1f%% %s, not a target at the top" $utilization $stage]

  # notch: the north-east sixth, with a 20 um keep-out along its edges
  set width [expr {[$die dx] / $dbu}]
  set height [expr {[$die dy] / $dbu}]
  set notch_x [expr {$width / 2}]
  set notch_y [expr {2 * $height / 3}]
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] / $dbu > $notch_x - 20 && [$box yMax] / $dbu > $notch_y - 20} { incr intruders }
  }
  verdict notch_keepout [expr {$intruders == 0}] "$intruders instances within 20 um of the notch"
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] / $dbu > $notch_x - 20 && [$box yMax] / $dbu > $notch_y - 20} { incr rows }
  }
  verdict notch_rows [expr {$rows == 0}] "$rows rows reach into the keep-out"

  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set want [expr {[string match adc_* $name] ? "south" : "west"}]
    if {[side $bterm] ne $want || ($x > $notch_x - 20 && $y > $notch_y - 20)} { lappend misplaced "$name [side $bterm]" }
  }
  verdict pin_sides [expr {![llength $misplaced]}] "adc south, the rest west, none at the notch; wrong: [lrange $misplaced 0 5]"

  set facing {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "gsel_part"} continue
    incr count
    if {[pin_facing $inst] ne "south"} { lappend facing "[$inst getName] [pin_facing $inst]" }
  }
  verdict macro_orientation [expr {$count == 2 && ![llength $facing]}] "$count derandomizer SRAMs, pins south; wrong: $facing"

  set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "gsel_part"} continue
    list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}] [expr {[[$inst getBBox] yMin] / $dbu}]
  }]]
  set spacing {}
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend spacing [format %.1f [expr {[lindex $right 0] - [lindex $left 1]}]]
  }
  set margins [list [lindex $partitions 0 0] [expr {$width - [lindex $partitions end 1]}] [lindex $partitions 0 2]]
  verdict partition_row [expr {[llength $partitions] == 4 && [lsort -unique $spacing] eq "40.0" &&
    abs([lindex $margins 0] - 20) < 0.5 && abs([lindex $margins 1] - 20) < 0.5 && abs([lindex $margins 2] - 20) < 0.5}] \
    "[llength $partitions] partitions, gaps $spacing um, west/east/south margins [lmap m $margins {format %.1f $m}] um"
}

# scan chains, traced from each scan_in through SCD and Q to a scan_out, across the
# buffers that placement repair puts on the links and the delay cells and inverters that
# hold repair adds after it
proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} { return [$inst findITerm X] }
  if {[regexp {^sg13g2_inv_} $master]} { return [$inst findITerm Y] }
  return NULL
}

proc next_link {net port} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return [list port $port] }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal]} {
      set output [repeater_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set found [next_link [$output getNet] $port]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

set chains 0
set problems {}
set chained {}
dict for {index clock} [dict get $settings SCAN_CHAINS] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    lassign [next_link $net "scan_out\[$index\]"] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    if {[dict exists $chained [$object getName]]} break
    dict set chained [$object getName] 1
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]" || $length == 0} {
    lappend problems "chain $index broken after $length flops"
  } elseif {[string match [dict get $settings SCAN_SYNC_FIRST_STAGE] [$last getName]]} {
    lappend problems "chain $index ends on synchronizer stage [$last getName]"
  } else {
    incr chains
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set expected [expr {[llength [dict get $settings SCAN_CHAINS]] / 2}]
# four chains in each partition, and four of the top's own
set target 4
verdict scan_chains [expr {$chains == $expected && $expected == $target && ![llength $problems]}] \
  "$chains of $target chains complete [join $problems {, }]"
verdict scan_flops [expr {[dict size $chained] == $scan_flops && $scan_flops > 0}] \
  "[dict size $chained] of $scan_flops scan flops on a chain"

puts [expr {$failures ? "check_floorplan: FAIL ($failures)" : "check_floorplan: PASS"}]
exit [expr {$failures ? 1 : 0}]
