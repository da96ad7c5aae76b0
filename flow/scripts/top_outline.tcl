# The die is an L: a 2:1 box with its north-east sixth notched. Its width follows the row
# of four partitions, 40 um apart and 20 um in from the west and east edges. The core
# keeps 20 um from the notch, so no row, cell or top-level wire comes nearer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells_with_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells_with_buffers }
}
remove_buffers
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { incr cells }
}
puts "outline: $cells_with_buffers cells with abc buffers, $cells without, partitions and SRAMs aside"

set partition [[ord::get_db] findMaster gsel_part]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set width [expr {4 * $partition_width + 3 * 40 + 2 * 20}]
set height [expr {$width / 2}]
set notch_x [expr {round($width / 2 * 100) / 100.0}]
set notch_y [expr {round($height * 2 / 3 * 100) / 100.0}]

set site 0.48
set row 3.78
set margin_x 10.08
set margin_y 7.56
set keepout 20.0
set core_x1 [expr {floor(($width - $margin_x) / $site) * $site}]
set core_y1 [expr {$margin_y + floor(($height - 2 * $margin_y) / $row) * $row}]
set core_notch_x [expr {floor(($notch_x - $keepout) / $site) * $site}]
set core_notch_y [expr {$margin_y + floor(($notch_y - $keepout - $margin_y) / $row) * $row}]

set ::env(DIE_AREA) [format "0 0 %.2f 0 %.2f %.2f %.2f %.2f %.2f %.2f 0 %.2f" \
  $width $width $notch_y $notch_x $notch_y $notch_x $height $height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y $core_x1 $margin_y $core_x1 $core_notch_y $core_notch_x $core_notch_y \
  $core_notch_x $core_y1 $margin_x $core_y1]
puts "outline: partition $partition_width um wide, die $width x $height um, notch from x $notch_x y $notch_y"
