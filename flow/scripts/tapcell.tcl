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

# Beyond the ends of an SRAM stack, rows that are only reached around the macro are
# blocked. The placer filled them with tie cells and SRAM capture flops, whose wires then
# overflowed the corridor along the macro's pin edge.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]] || [$inst getOrient] ni {R90 R270}} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $halo_x}]
  set x1 [expr {[$box xMax] / double($dbu) + $halo_x}]
  set x0 [expr {max($x0, [$core xMin] / double($dbu))}]
  set x1 [expr {min($x1, [$core xMax] / double($dbu))}]
  set below [expr {[$box yMin] / double($dbu) - $halo_y}]
  set above [expr {[$box yMax] / double($dbu) + $halo_y}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set ends {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} continue
    lappend ends [expr {[$other_box yMin] < [$box yMin] ? "stacked_below" : "stacked_above"}]
  }
  if {"stacked_below" ni $ends && $below > $core_y0} { create_blockage -region [list $x0 $core_y0 $x1 $below] }
  if {"stacked_above" ni $ends && $above < $core_y1} { create_blockage -region [list $x0 $above $x1 $core_y1] }
}
