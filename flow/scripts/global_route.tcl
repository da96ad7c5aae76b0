set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An SRAM pair shares its address and enable nets. Routed as one net, such a net can run
# hundreds of um of Metal2 along the SRAMs' pin edge between the two macros, with no
# diffusion on that piece until a higher metal joins the driver (kit rule Ant.b). Each
# SRAM gets its own buffer for these nets, beside its pins, so that every wire into an
# SRAM input is short. A routed database opened for repair has them already.
set buffered 0
if {![info exists ::env(ROUTED_STAGE)]} {
  set halo [expr {12.0 * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set macros {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        dict lappend macros [$inst getName] $iterm
      }
    }
    if {[dict size $macros] < 2} continue
    dict for {name iterms} $macros {
      set macro [$block findInst $name]
      set outline [$macro getBBox]
      set box [[lindex $iterms 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x [expr {$x - [$outline xMin] < [$outline xMax] - $x ? [$outline xMin] - $halo : [$outline xMax] + $halo}]
      set pins [lmap iterm $iterms { sta::find_pin "$name/[[$iterm getMTerm] getName]" }]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -buffer_name sram_input_[incr buffered] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
puts "antennas: $buffered buffers ahead of SRAM inputs shared by two macros"

# An SRAM input has a gate area of 0.2 um2, so about 200 um of wire on one net reaches the
# kit's cumulative antenna ratio of 200. The router's check credits the driver's diffusion,
# which the kit's strict reading does not, and never repairs such a net. A diode goes
# beside every SRAM input that a wire of 50 um or more reaches.
set diodes 0
foreach macro [$block getInsts] {
  if {[info exists ::env(ROUTED_STAGE)]} break
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set other_box [[$other getInst] getBBox]
      set reach [expr {max($reach, abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + \
        abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y))}]
    }
    if {$reach < 50 * $dbu} continue
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] sram_antenna_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "antennas: $diodes diodes at SRAM inputs"
if {$diodes || $buffered} {
  global_connect
  detailed_placement
  check_placement -verbose
}

# Crowding Metal2 slows the detailed router most, so it is given the largest share of
# reserve. Clock nets above the leaves, the trunks among them, keep to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The design rules are repaired after global routing from its own parasitics, with margins
# that cover sign-off's maximum RC (about 11% above the flow's extraction) and the diodes
# of antenna repair, so that the routed database needs no design-rule repair of its own.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
