source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

# Exceptions written after placement point at replaced flops, so the constraints are read
# again from the source.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets above the leaves are routed on Metal4 and Metal5, far less resistive than
# the platform's average clock wire.
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set port [$block findBTerm clk]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set centre_y [expr {[$die yMax] / 2.0 / $dbu}]
set row 3.78

# Trunk from the north-edge pin to the centre. The root's input lies right below the pin,
# so that the pin's net drops straight down on Metal4.
trunk_rule
set trunk [clock_net clk_trunk]
set root [trunk_buffer clk_trunk_root sg13g2_buf_16 [expr {$centre_x - [pin_offset sg13g2_buf_16 A]}] \
  [expr {[$core yMax] / double($dbu) - 2 * $row}] $port_net $trunk]

# First branch buffers at the centre: one for each lane's flops, one for each lane's
# code-array clock gates, and the early taps of the SRAMs on each side. Each side's three
# inputs are fixed in one column, in three rows, so that the trunk reaches them with one
# Metal4 run and a via stack to each.
set branches {}
foreach {name dx dy} {lane0 -14.4 0 lane1 9.6 0 gates_lane0 -14.4 1 gates_lane1 9.6 1 sram_west -14.4 -1 \
    sram_east 9.6 -1} {
  set net [clock_net clk_$name]
  dict set branches $name $net
  # A net driven by a buffer from CTS's own list is taken as built and skipped (CTS-0105),
  # so every branch buffer is a size 16, and the gate branches get a tree like the others.
  set master sg13g2_buf_16
  set x [expr {$centre_x + $dx - [pin_offset $master A]}]
  set y [expr {$centre_y + $dy * $row}]
  set inst [trunk_buffer clk_branch_$name $master $x $y $trunk $net]
  fix_at_site $inst $x $y
  lappend buffers $inst
}

# Metal3 is kept out between the two columns of branch inputs and for 3 um beside them,
# in the three rows of the branch buffers, except within 1 um of each column, so that the
# trunk reaches the inputs on Metal4 and Metal5 with their via stacks. In trial c1 the
# router joined the columns with 24 um of Metal3 in the lowest of these rows, and with
# Metal3 kept out from between them only (trial c2) it came 5 um to the west column on
# Metal3 in the highest. Kept out over seven rows, the signal wires around the columns
# routed in c2 but left Metal2 shorts after 17 to 20 passes in three other runs. The
# edges lie inside the rows, off the supply rails. The final report deletes the
# obstructions.
set metal3 [[ord::get_db_tech] findLayer Metal3]
set west_column [expr {$centre_x - 14.4}]
set east_column [expr {$centre_x + 9.6}]
foreach {left right} [list [expr {$west_column - 4}] [expr {$west_column - 1}] [expr {$west_column + 1}] \
    [expr {$east_column - 1}] [expr {$east_column + 1}] [expr {$east_column + 4}]] {
  odb::dbObstruction_create $block $metal3 [expr {round($left * $dbu)}] [expr {round(($centre_y - $row + 0.5) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($centre_y + 2 * $row - 0.5) * $dbu)}]
}

# The trunk passes the calibration clock gates on its way south, and their registers
# are spread over the whole lane, so their trees are the deepest. They take a tap from
# the trunk beside them, ahead of the centre.
set calib_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_calib_regs/* [$inst getName]]} {
    lappend calib_y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / $dbu}]
  }
}
set net [clock_net clk_gates_calib]
dict set branches gates_calib $net
lappend buffers [trunk_buffer clk_branch_gates_calib sg13g2_buf_16 [expr {$centre_x - 2.4}] \
  [expr {[tcl::mathop::+ {*}$calib_y] / [llength $calib_y]}] $trunk $net]

# Sinks move from the port net to their branch. Lane flops go by hierarchy, and the
# partition's own flops by side.
set moved {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  set master [$inst getMaster]
  set name [$inst getName]
  set west [expr {[iterm_x $iterm] < $centre_x}]
  if {[$master isBlock]} {
    set branch [expr {$west ? "sram_west" : "sram_east"}]
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    if {[string match u_calib_regs/* $name]} {
      set branch gates_calib
    } elseif {[string match u_lane0/* $name]} {
      set branch gates_lane0
    } elseif {[string match u_lane1/* $name]} {
      set branch gates_lane1
    } else {
      set branch [expr {$west ? "gates_lane0" : "gates_lane1"}]
    }
  } elseif {[string match u_lane0/* $name]} {
    set branch lane0
  } elseif {[string match u_lane1/* $name]} {
    set branch lane1
  } else {
    set branch [expr {$west ? "lane0" : "lane1"}]
  }
  $iterm disconnect
  $iterm connect [dict get $branches $branch]
  dict incr moved $branch
}
puts "clock: sinks moved to branches: $moved"

fix_trunk [concat $root $buffers] [list $port_net $trunk]

# Trees below the branches and below every clock gate. The flow's settings are repeated
# as flags, because CTS_ARGS replaces them.
# The gate branches carry 39 gates in each lane and 10 in the calibration block, more
# than the fanout limit, so they get a tree ahead of their gates like the register
# branches.
set tree_nets {}
dict for {name net} $branches {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]
puts "clock: tree nets [llength $tree_nets]"
