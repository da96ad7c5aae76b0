# Each SRAM has its supply pins on Metal4, running north from its pin edge. Upright, they
# are crossed by Metal5 straps. Rotated, they run east to west like Metal5, so a Metal5
# strap is laid along each of them, one per pin position and net, because their pitch
# changes across the array. The TopMetal1 straps of the core grid cross the Metal5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  set grid sram[incr index]
  define_pdn_grid -macro -name $grid -instances "^[$inst getName]$" -voltage_domains CORE -halo {0 0 0 0} \
    -grid_over_boundary
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}

  if {[$inst getOrient] in {R0 R180 MX MY}} {
    add_pdn_stripe -grid $grid -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 5.0
    continue
  }

  set transform [$inst getTransform]
  set box [$inst getBBox]
  set bands {}
  foreach mterm [$master getMTerms] {
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {[$mterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "Metal4"} continue
        set lower [odb::new_Point [$shape xMin] [$shape yMin]]
        set upper [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $lower
        $transform apply $upper
        set y0 [expr {min([$lower getY], [$upper getY])}]
        set y1 [expr {max([$lower getY], [$upper getY])}]
        dict set bands [list $y0 $y1] [$net getName]
      }
    }
  }
  dict for {band net} $bands {
    lassign $band y0 y1
    add_pdn_stripe -grid $grid -layer Metal5 -nets $net -number_of_straps 1 -pitch [expr {[$box getDY] / double($dbu)}] \
      -width [expr {($y1 - $y0) / double($dbu)}] -offset [expr {($y0 - [$box yMin]) / double($dbu)}]
  }
}
