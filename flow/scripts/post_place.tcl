# SRAM read data is captured by flops placed at the macro's output pins, just outside its
# halo, since the read is the longest path of the design. Legalization settles them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(14.0 * $dbu)}]
set captured 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
      [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
    switch $edge {
      west { set x [expr {[$box xMin] - $reach}] }
      east { set x [expr {[$box xMax] + $reach}] }
      south { set y [expr {[$box yMin] - $reach}] }
      north { set y [expr {[$box yMax] + $reach}] }
    }
    # Timing-driven placement may already have buffered an SRAM's wire to the flop, so
    # those buffers move to the pin with it. A partition's outputs are followed only to
    # the flops that they drive directly, since their buffers also carry the scan outputs
    # across the die.
    set sram [string match RM_IHPSG13_* [[$macro getMaster] getName]]
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {![$sink isInputSignal] || [$load isFixed]} continue
        if {$sram && [string match sg13g2_buf* [[$load getMaster] getName]]} {
          $load setLocation $x $y
          lappend pending [[$load findITerm X] getNet]
        } elseif {[[$sink getMTerm] getName] eq "D" && [$load findITerm CLK] ne "NULL"} {
          $load setLocation $x $y
          incr captured
        }
      }
    }
  }
}
puts "place: $captured SRAM capture flops moved to the output pins"

# Every port's own buffer goes to its pin, so that the port's wire is short and the
# buffer drives the run into the block. Placed by timing alone, the top's ro_ready buffer
# stood 88.7 fF of wire from its pin (release run s14). The core's edge bounds the move
# and legalization settles the buffer.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  incr port_buffers
}
puts "place: $port_buffers port buffers moved to their pins"

# The placer's timing repair adds buffers with floating supply pins.
global_connect

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
