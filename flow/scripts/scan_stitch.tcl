# Stitch the scan flops into chains by location, after global placement. SCAN_CHAINS pairs
# each chain's port index with the clock that its flops take, so no chain mixes clocks.
# Within a clock, the flops are cut into chains by x, and each chain runs south through
# the west half of its strip and back north through the east half, so both of its ends
# lie near the north edge.

set block [ord::get_db_block]

proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine over horizontal bands, downward or upward
proc serpentine {flops band downward} {
  set rows {}
  foreach flop $flops {
    lassign [centre $flop] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $flop]
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} { set keys [lreverse $keys] }
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 1] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc q_net {inst index} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_link_$index]
    $pin connect $net
  }
  return $net
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

set chain_clocks $::env(SCAN_CHAINS)
set link 0
foreach clock [lsort -unique [dict values $chain_clocks]] {
  if {![dict exists $domains $clock]} { utl::error FLW 910 "scan: no scan flops on $clock" }
  set indices {}
  dict for {index chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} { lappend indices $index }
  }
  set flops [lsort -integer -index 0 [lmap flop [dict get $domains $clock] { list [lindex [centre $flop] 0] $flop }]]
  set flops [lmap entry $flops { lindex $entry 1 }]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $indices])))}]

  foreach index $indices {
    set strip [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]

    # Band height that balances the hops along a band against the turns between bands.
    set xs [lmap flop $strip { lindex [centre $flop] 0 }]
    set ys [lmap flop $strip { lindex [centre $flop] 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 2.0 + 1}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
    set band [expr {max(1, int(sqrt(3.0 * $width * $height / max(1, $half))))}]
    set chain [concat [serpentine $west $band 1] [serpentine $east $band 0]]

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $last] getName]]} { incr last -1 }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach flop $chain {
      [$flop findITerm SCD] connect $previous
      set previous [q_net $flop [incr link]]
    }

    # The port was tied low in the netlist. Move it to the last flop and drop the tie.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set sinks 0
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isInputSignal]} { incr sinks } else { lappend drivers [$iterm getInst] }
      }
      if {$sinks == 0} {
        foreach inst $drivers { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $tied
      }
    }
    puts "scan: chain $index on $clock, [llength $chain] flops"
  }
}

# The flow buffered the ports before the chains were stitched, when the scan ports were
# still unconnected or tied, so every scan port that has no buffer of its own gets one
# here, beside its pin. Legalization settles it.
proc ::port_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set ends [expr {$input ? $sinks : $drivers}]
  if {[llength $ends] == 1 && [string match sg13g2_buf_* [[[[lindex $ends 0] getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 2} {
    return 0
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_port_buffer]
  set side [odb::dbNet_create $block ${name}_port]
  if {$input} {
    foreach iterm $sinks { $iterm disconnect; $iterm connect $side }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $side
  } else {
    $bterm disconnect
    $bterm connect $side
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $side
  }
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}
set buffered 0
dict for {index clock} $chain_clocks {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    incr buffered [port_buffer [$block findBTerm $name]]
  }
}
puts "scan: $buffered port buffers added"
global_connect
