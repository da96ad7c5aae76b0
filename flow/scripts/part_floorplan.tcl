source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set track 0.48

# Ports are spread over the centre column, between the SRAM stacks of the two lanes.
set sram_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_width [expr {max($sram_width, [[$inst getMaster] getHeight] / double($dbu))}]
  }
}
set column_west [expr {[[$block getCoreArea] xMin] / double($dbu) + $sram_width + 20.0}]
set column_east [expr {[[$block getCoreArea] xMax] / double($dbu) - $sram_width - 20.0}]
set middle [expr {round(($column_west + $column_east) / 2 / $track) * $track}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

proc place_row {names edge_y first last layer track} {
  set pitch [expr {floor(($last - $first) / max(1, [llength $names] - 1) / $track) * $track}]
  set x [expr {round($first / $track) * $track}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -pin_size {0.3 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge, adc in channel order
set south [concat [bus adc_lane0 42] adc_frame [bus adc_lane1 42]]
place_row $south 0 $column_west $column_east Metal2 $track

# north edge, lane 0 west and lane 1 east of the clock
set north_west [concat [bus lane0_sample 23] lane0_valid scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] \
  [bus cfg_wdata 16] [bus cfg_addr 8] cfg_write cfg_valid trig scan_en]
set north_east [concat test_mode [bus cfg_rdata 16] scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\] \
  lane1_valid [bus lane1_sample 23]]
place_row $north_west $die_height $column_west [expr {$middle - 9.6}] Metal2 $track
place_row $north_east $die_height [expr {$middle + 9.6}] $column_east Metal2 $track

# The clock trunk enters at the north middle on Metal4 at double width.
place_pin -pin_name clk -layer Metal4 -location [list $middle $die_height] -pin_size {0.42 1.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal4 -location [list [expr {$middle + 4.8}] $die_height] -pin_size {0.3 1.0} \
  -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {FIRM LOCKED PLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 902 "pins: no place given for $unplaced" }
