# Each lane's SRAM pair stands end to end against its own side of the core, the 256x32
# south of the 256x16, rotated so that the pin edge faces the centre column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site 0.48
set row 3.78
set sram_gap 7.56
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# odb places the origin, so shift the rotated box onto the wanted corner
proc place_sram {inst orient x y dbu} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus LOCKED
}

foreach {lane orient} {u_lane0 R90 u_lane1 R270} {
  set pair {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $lane/* [$inst getName]]} { lappend pair $inst }
  }
  set pair [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $pair]
  if {[llength $pair] != 2} { utl::error FLW 903 "macros: expected two SRAMs under $lane, found [llength $pair]" }

  set length 0.0
  foreach inst $pair { set length [expr {$length + [[$inst getMaster] getWidth] / double($dbu)}] }
  set y [expr {$core_y0 + round(($core_height - $length - $sram_gap) / 2 / $row) * $row}]
  foreach inst $pair {
    set width [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$orient eq "R90"} {
      set x $core_x0
    } else {
      set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $width) / $site) * $site}]
    }
    place_sram $inst $orient $x $y $dbu
    puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
    set y [expr {$y + ceil(([[$inst getMaster] getWidth] / double($dbu) + $sram_gap) / $row) * $row}]
  }
}
