source $::env(FLOW_SCRIPTS)/global_route.tcl

# The partition's abstract carries no antenna areas, so the router can't see the gates
# behind its inputs or the wires that its outputs drive into the top. A diode is placed
# beside every partition input reached by a long top-level wire and beside every top
# gate that a partition output drives.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set short [expr {50 * $dbu}]
set count 0

proc ::add_diode {name net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc ::centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "gsel_part"} continue
  set outline [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    lassign [centre [$iterm getBBox]] x y

    if {[$iterm isInputSignal]} {
      set reach 0
      foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {$other eq $iterm} continue
        lassign [centre [$other getBBox]] other_x other_y
        set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
      }
      if {$reach < $short} continue
      # inputs sit on the north edge, so the diode goes in the spine above the pin
      add_diode antenna_[incr count] $net $x [expr {[$outline yMax] + round(6 * $dbu)}]
      continue
    }

    foreach sink [$net getITerms] {
      if {$sink eq $iterm || ![$sink isInputSignal]} continue
      lassign [centre [[$sink getInst] getBBox]] sink_x sink_y
      add_diode antenna_[incr count] $net $sink_x $sink_y
    }
  }
}
puts "antennas: $count diodes at the partitions' pins and the gates they drive"

# An input port has no diffusion on its net until the chip connects it, so a wire of
# 50 um or more from the port to its input buffer gets a diode beside the buffer (the
# kit's deck found reg_wdata[9] at a ratio of 202 with its buffer 77 um from the port).
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
  lassign [centre [$bterm getBBox]] x y
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
    lassign [centre [[$sink getInst] getBBox]] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) < $short} continue
    add_diode antenna_port_[incr ports] $net $sink_x $sink_y
  }
}
puts "antennas: $ports diodes at input buffers 50 um or more from their ports"

global_connect
detailed_placement
check_placement -verbose

# The trunk's own routing session stores its pin access in the database. Once the diodes
# are placed and the cells legalized, the stage's pin access crashed on those stored
# points (signal 11 in updateDbAccessPoints, trial g2 of release 1.5), so every
# instance's points are cleared and found again.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
