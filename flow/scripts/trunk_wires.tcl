# The top's clock trunk is routed on its own, ahead of every other net, and its wires are
# held as special wires whenever other nets are routed, so that no routing pass moves it.
#
# Routed together with the other nets, the spine's last segment lost its track to signal
# wires along the spine. It then ran eight rows higher, on a track that the supply via
# stacks under the TopMetal1 straps cross every 75.6 um, and took Metal3 where it could
# not step round them (release runs s11 and s12, trial c5). Every routing pass after the
# first (the hold repairs on the routed database) routed it again and broke the rule at a
# different place. Routed alone, it keeps to the spine's track and to Metal4 and Metal5.
#
# While held, a trunk net is special: the global router counts its wires as blockages
# and leaves it unrouted, and the detailed router routes round its wires and leaves
# them. The wire that the router made is kept aside in the database, since the detailed
# router destroys the wires of special nets. Releasing the net removes the special
# wires and attaches a copy of the kept wire, which extraction may rewrite: extraction
# drops the router's minimum-area patches from the wires that it reads (release run
# s13 lost them on the trunk's via stacks, and sign-off's routing check failed on them).
# The next hold starts again from the kept wire, and the last release of the flow
# attaches the kept wire itself. A block property records that the trunk was routed
# first, so that the later passes hold it too; the partition, whose trunk is routed
# with its other nets, has no such property and these procedures leave it alone.
# Hook scripts are sourced inside a procedure, so everything here lives in the global
# namespace.

proc ::trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend nets $net }
  }
  return $nets
}

proc ::trunk_routed_first {} {
  return [expr {[odb::dbBoolProperty_find [ord::get_db_block] trunk_routed_first] ne "NULL"}]
}

# Routes the trunk nets alone: every other regular net is made special for the moment,
# so that neither router touches it. Then holds the trunk.
proc ::route_trunk {} {
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  if {![llength $trunk]} { error "route_trunk: no net carries the clock_trunk rule" }
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $trunk $net] >= 0} continue
    $net setSpecial
    lappend others $net
  }
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route
  detailed_route -output_drc $::env(REPORTS_DIR)/5_0_trunk_drc.rpt -droute_end_iter 64 -verbose 1
  foreach net $others { $net clearSpecial }
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} { error "route_trunk: [$net getName] was not routed" }
  }
  odb::dbBoolProperty_create $block trunk_routed_first 1
  hold_trunk
  puts "route_trunk: [llength $trunk] trunk nets routed alone and held"
}

# Makes each trunk net special with its kept wire as special wires. The first hold keeps
# the net's own wire; later holds drop the attached copy and use the kept wire.
proc ::hold_trunk {} {
  if {![trunk_routed_first]} return
  set block [ord::get_db_block]
  set held 0
  foreach net [trunk_nets] {
    if {[$net isSpecial]} continue
    set property [odb::dbIntProperty_find $net trunk_wire]
    if {$property eq "NULL"} {
      set wire [$net getWire]
      if {$wire eq "NULL"} { error "hold_trunk: [$net getName] has no wire to hold" }
      set property [odb::dbIntProperty_create $net trunk_wire [$wire getId]]
    } else {
      set wire [kept_wire $net]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      $wire attach $net
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    # Global routing's guides of a special net stop the detailed routing stage's check of
    # the routes (signal 11 in the global router's mergeSegments).
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "hold_trunk: $held trunk nets held"
}

proc ::kept_wire {net} {
  set property [odb::dbIntProperty_find $net trunk_wire]
  if {$property eq "NULL"} { error "trunk_wires: [$net getName] has no kept wire" }
  set wire [odb::dbWire_getWire [ord::get_db_block] [$property getValue]]
  if {$wire eq "NULL" || [$wire getNet] ne "NULL"} { error "trunk_wires: [$net getName] lost its kept wire" }
  return $wire
}

# Removes the special wires and attaches a copy of each trunk net's kept wire. With
# "last", attaches the kept wire itself and forgets it, for the database that the flow
# hands on.
proc ::release_trunk {{last ""}} {
  if {![trunk_routed_first]} return
  set released 0
  foreach net [trunk_nets] {
    if {[odb::dbIntProperty_find $net trunk_wire] eq "NULL"} {
      if {[$net isSpecial]} { error "release_trunk: [$net getName] is special but was not held" }
      continue
    }
    set wire [kept_wire $net]
    if {[$net isSpecial]} {
      if {[$net getWire] ne "NULL"} { error "release_trunk: [$net getName] was routed while held" }
      foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
      $net clearSpecial
      incr released
    } elseif {$last eq ""} {
      continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$last eq "last"} {
      $wire attach $net
      odb::dbProperty_destroy [odb::dbIntProperty_find $net trunk_wire]
    } else {
      [odb::dbWire_create $net] append $wire
    }
  }
  puts "release_trunk: $released trunk nets released[expr {$last eq "last" ? ", kept wires attached" : ""}]"
}
