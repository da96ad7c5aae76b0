# Procedures shared by the partition and top clock trunks. Hook scripts are sourced inside
# a procedure, so everything here lives in the global namespace.

# A buffer placed by script near a point in um. The detailed placer later moves it by a
# site or two at most, and it is then fixed, so that no repair moves or resizes it.
proc ::trunk_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# A net never shares its name with an instance, since SPEF would read its inner nodes
# as pins of that instance (STA-1652).
proc ::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# x of a pin's centre from the cell's origin, in um
proc ::pin_offset {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  set box [[lindex [$mterm getMPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Trunk nets keep to Metal4 and Metal5 at double width and double spacing.
proc ::trunk_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] ne "NULL"} return
  set widths {}
  set spacings {}
  foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    set dbu [$block getDbUnitsPerMicron]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}

# Legalize the new buffers among the placed cells, then fix them and their nets.
# global_connect skips dont_touch cells (ODB-0383), so the buffers join the supplies first.
proc ::fix_trunk {insts nets} {
  detailed_placement
  global_connect
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
}
