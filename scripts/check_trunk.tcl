proc fail {message} {
  puts "check_trunk: FAIL $message"
  exit 1
}

if {![info exists ::env(CHECK_DB)]} { fail "CHECK_DB is not set" }
if {![file exists $::env(CHECK_DB)]} { fail "no database $::env(CHECK_DB)" }
cd [file dirname [file dirname [file normalize [info script]]]]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set lowest [[$tech findLayer Metal4] getRoutingLevel]

# Pin access is every shape that lies wholly within one row height of a pin of the net:
# the via stack down to a buffer pin, the short stub beside it and the single-width
# stub into a partition's clk pin.
set access [expr {round(3.78 * $dbu)}]

# The trunk, found the way the flow builds it: from the clk port through every repeater
# whose output carries the trunk rule or whose name is a trunk repeater's, to the first
# branch buffers, which are the other buffers on it, and at the top to the partitions'
# clk pins. A repeater is known by its name too, so that a net that lost its rule is
# still checked and fails on width.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "$level has no clk port net" }
set trunk {}
set branches {}
set partition_pins {}
set others {}
set queue [list [$port getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $trunk [$net getName]]} continue
  dict set trunk [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set outputs [lmap output [$inst getITerms] {
      expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
    }]
    set ruled [llength [lmap output $outputs {
      set rule [$output getNonDefaultRule]
      expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk" ? 1 : [continue]}
    }]]
    if {$ruled || [regexp {^clk_(trunk|spine|h_|drop_)} $name]} {
      lappend queue {*}$outputs
    } elseif {[[$inst getMaster] getName] eq "gsel_part"} {
      dict set partition_pins $name 1
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      dict set branches $name 1
    } else {
      dict set others "$name/[[$iterm getMTerm] getName]" 1
    }
  }
}

proc layer_name {layer} {
  return [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
}

# pin boxes of a net, grown by the access distance
proc pin_boxes {net grow} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set lower [odb::new_Point [$geometry xMin] [$geometry yMin]]
        set upper [odb::new_Point [$geometry xMax] [$geometry yMax]]
        $transform apply $lower
        $transform apply $upper
        lappend boxes [list [expr {min([$lower getX], [$upper getX]) - $grow}] [expr {min([$lower getY], [$upper getY]) - $grow}] \
          [expr {max([$lower getX], [$upper getX]) + $grow}] [expr {max([$lower getY], [$upper getY]) + $grow}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      }
    }
  }
  return $boxes
}

proc near_pin {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
  }
  return 0
}

# shapes of routed and special wires, as {kind layer level x0 y0 x1 y1 default_width}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend shapes [shape_entry $shape]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes [shape_entry $sbox]
    }
  }
  return $shapes
}

proc shape_entry {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    return [list via "[layer_name $bottom]-[layer_name $top]" [$bottom getRoutingLevel] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
  }
  set layer [$shape getTechLayer]
  return [list wire [$layer getName] [$layer getRoutingLevel] \
    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getWidth]]
}

# CHECK_OUT, relative to the repository, names another report folder
set folder [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set report $folder/trunk_$level.rpt
file mkdir $folder
set out [open $report w]
puts $out "database $::env(CHECK_DB)"
puts $out "trunk of $level: [dict size $trunk] nets, [dict size $branches] first branch buffers, [dict size $partition_pins] partition clk pins"
puts $out "pin access: vias and stubs wholly within [format %.2f [expr {$access / $dbu}]] um of a pin of the net"
puts $out [format "\n%-24s %-6s %-14s %8s %10s %10s %10s %10s %10s  %s" \
  net kind layer width_um length_um x0 y0 x1 y1 verdict]

set failures {}
set counts {}
dict for {name net} $trunk {
  # A trunk held as special wires while other nets were routed (flow/scripts/trunk_wires.tcl)
  # must have been released, or extraction and timing would not see its wires.
  if {[$net isSpecial]} { lappend failures "$name is still held as a special net" }
  set shapes [net_shapes $net]
  if {![llength $shapes]} {
    lappend failures "$name has no routing"
    continue
  }
  set boxes [pin_boxes $net $access]
  foreach shape $shapes {
    lassign $shape kind layer level_index x0 y0 x1 y1 default
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set narrow [expr {$kind eq "wire" && $level_index >= $lowest && $width < 2 * $default}]
    set verdict trunk
    if {($narrow || $level_index < $lowest) && [near_pin $boxes $x0 $y0 $x1 $y1]} {
      set verdict "pin access"
    } elseif {$narrow} {
      set verdict "FAIL narrower than [format %.2f [expr {2 * $default / $dbu}]] um"
    } elseif {$level_index < $lowest} {
      set verdict "FAIL below Metal4"
    }
    if {[string match FAIL* $verdict]} { lappend failures "$name $layer [format %.2f,%.2f [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]] $verdict" }
    dict incr counts "$layer $kind [lindex $verdict 0]"
    puts $out [format "%-24s %-6s %-14s %8.3f %10.3f %10.3f %10.3f %10.3f %10.3f  %s" $name $kind $layer \
      [expr {$kind eq "via" ? 0 : $width / $dbu}] [expr {$kind eq "via" ? 0 : $length / $dbu}] \
      [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $verdict]
  }
}

puts $out "\nshapes by layer"
dict for {key count} $counts { puts $out [format "%-30s %6d" $key $count] }
if {[dict size $others]} {
  puts $out "\n[dict size $others] other loads on trunk nets: [join [lrange [dict keys $others] 0 9] {, }]"
}
close $out

# The trunk must reach every first branch buffer, or at the top every partition's clk pin.
if {$level eq "gsel_top"} {
  set partitions [llength [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "gsel_part" ? $inst : [continue]}
  }]]
  if {[dict size $partition_pins] != $partitions || $partitions != 4} {
    lappend failures "trunk reaches [dict size $partition_pins] of $partitions partition clk pins"
  }
} elseif {[dict size $branches] < 2} {
  lappend failures "trunk reaches [dict size $branches] first branch buffers, at least one a lane expected"
}

set summary [format "%s: %d trunk nets, %d first branch buffers, %d partition pins, report %s" \
  $level [dict size $trunk] [dict size $branches] [dict size $partition_pins] $report]
foreach failure [lrange $failures 0 19] { puts "  $failure" }
if {[llength $failures]} { fail "$summary, [llength $failures] faults" }
puts "check_trunk: PASS $summary"
