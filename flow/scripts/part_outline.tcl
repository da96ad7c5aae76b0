# Size the partition from its synthesized netlist. The core holds the standard cells, with
# every flip-flop counted at the area of its scan twin and a growth allowance for the clock
# tree and repair, plus the SRAMs, at the target utilization. The height is set by one
# lane's SRAM pair standing end to end, with a band of rows above and below it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cells_with_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells_with_buffers }
}
remove_buffers
set cells 0
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  incr cells
  set name [$master getName]
  if {[regexp {^sg13g2_(df\w+)$} $name -> base]} {
    set twin [$db findMaster sg13g2_s$base]
    if {$twin ne "NULL"} { set master $twin }
  }
  set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "outline: $cells_with_buffers cells with abc buffers, $cells without"

# height from lane 0's SRAM pair, which is rotated so its length runs north to south
set stack 0.0
set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock] && [string match u_lane0/* [$inst getName]]} {
    set stack [expr {$stack + double([[$inst getMaster] getWidth]) / $dbu}]
    incr count
  }
}
if {$count != 2} { utl::error FLW 901 "outline: expected two SRAMs in lane 0, found $count" }
set sram_gap 7.56
set end_band 80.0
set row 3.78
set site 0.48
set margin_x 4.8
set margin_y 3.78

set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(PART_GROWTH) / 100.0}]
set core_area [expr {($std_area * $growth + $macro_area) / $utilization}]
set core_height [expr {ceil(($stack + $sram_gap + 2 * $end_band) / $row) * $row}]
set core_width [expr {ceil($core_area / $core_height / $site) * $site}]

# The outline joined the specification's limits at RTL freeze. Release 1.5's clock gates
# and their buffers widen the computed core by about 9 um, which the die area goal does
# not allow, so a frozen width takes the place of the computed one.
if {[info exists ::env(PART_CORE_WIDTH)]} {
  puts [format "outline: computed core width %.2f um, frozen width %.2f um, planned utilization %.1f%%" \
    $core_width $::env(PART_CORE_WIDTH) [expr {100.0 * ($std_area * $growth + $macro_area) / \
    ($::env(PART_CORE_WIDTH) * $core_height)}]]
  set core_width $::env(PART_CORE_WIDTH)
}

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
puts [format "outline: standard cells %.0f um2 with scan, macros %.0f um2, core %.1f x %.1f um, die %s" \
  $std_area $macro_area $core_width $core_height $::env(DIE_AREA)]
