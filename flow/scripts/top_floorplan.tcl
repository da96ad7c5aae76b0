source $::env(FLOW_SCRIPTS)/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getBBox]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]

proc place_fixed {inst orient x y dbu} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus LOCKED
  puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# partitions in a row along the south edge, in channel order
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "gsel_part" ? [$inst getName] : [continue]}
}]]
set x 20.0
foreach name $partitions {
  set inst [$block findInst $name]
  place_fixed $inst R0 $x 20.0 $dbu
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 40.0}]
}
set spine_y [expr {20.0 + [[[$block findInst [lindex $partitions 0]] getMaster] getHeight] / double($dbu)}]

# Derandomizer SRAMs side by side along the north edge of the top region, pins south.
set srams [lsort [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master getName] ne "gsel_part" ? [$inst getName] : [continue]}
}]]
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]
set region_west [expr {[$core xMin] / double($dbu)}]
set region_east [expr {$width / 2 - 20.0}]
set x [expr {floor(($region_west + $region_east - 2 * $sram_width - 20.0) / 2 / 0.48) * 0.48}]
set y [expr {floor(([$core yMax] / double($dbu) - $sram_height - 3.78) / 3.78) * 3.78 + [$core yMin] / double($dbu)}]
foreach name $srams {
  place_fixed [$block findInst $name] R0 $x $y $dbu
  set x [expr {$x + $sram_width + 20.0}]
}

# The notch is outside the die polygon, but the router works on the bounding box, so
# every routing layer is blocked over the notch.
set notch_x [expr {round($width / 2 * $dbu)}]
set notch_y [expr {round(2 * $height / 3 * 100) / 100.0 * $dbu}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $notch_x [expr {round($notch_y)}] [$die xMax] [$die yMax]
}

# pins
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# ADC pins directly below the matching partition pins
set index 0
foreach name $partitions {
  set inst [$block findInst $name]
  set ports [list adc_frame "adc_frame\[$index\]" adc_lane0 adc_lane[expr {2 * $index}] adc_lane1 adc_lane[expr {2 * $index + 1}]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(adc_\w+?)(\[\d+\])?$} $pin -> base bit]} continue
    set port [dict get $ports $base]$bit
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  }
  incr index
}

# West edge, in the top region, from the spine upward. The clock enters at the spine.
set west [concat clk rst_n scan_en test_mode [bus scan_in 20] [bus scan_out 20] trig ro_ready ro_valid \
  [bus ro_data 32] ctl_clk ctl_rst_n reg_req reg_we [bus reg_addr 10] [bus reg_wdata 16] reg_ack [bus reg_rdata 16]]
set first [expr {$spine_y + 30.0}]
set last [expr {$height - 40.0}]
set pitch [expr {floor(($last - $first) / ([llength $west] - 1) / 0.42) * 0.42}]
set y [expr {round($first / 0.42) * 0.42}]
foreach name $west {
  set layer [expr {$name eq "clk" ? "Metal5" : "Metal3"}]
  set size [expr {$name eq "clk" ? {1.0 0.84} : {1.0 0.3}}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED PLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 904 "pins: no place given for $unplaced" }
