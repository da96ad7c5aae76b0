# The kit has no tap or end cells. Rows are cut around each SRAM with a halo.
lassign $::env(SRAM_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Along each SRAM pin edge, a partial blockage beyond the halo keeps room for the pin
# escapes and the tie cells of the unused BIST inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  switch [$inst getOrient] {
    R90 { set region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + 20}] $y1] }
    R270 { set region [list [expr {$x0 - $halo_x - 20}] $y0 [expr {$x0 - $halo_x}] $y1] }
    R0 { set region [list $x0 [expr {$y0 - $halo_y - 20}] $x1 [expr {$y0 - $halo_y}]] }
    default { continue }
  }
  create_blockage -region $region -max_density 50
}
