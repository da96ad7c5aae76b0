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

# trunk from the north-edge pin to the centre
trunk_rule
set trunk [clock_net clk_trunk]
set root [trunk_buffer clk_trunk_root sg13g2_buf_16 [expr {$centre_x - 2.4}] \
  [expr {[$core yMax] / double($dbu) - 2 * $row}] $port_net $trunk]

# First branch buffers at the centre: one for each lane's flops, one for each lane's
# code-array clock gates, and the early taps of the SRAMs on each side.
set branches {}
foreach {name dx dy} {lane0 -14.4 0 lane1 9.6 0 gates_lane0 -14.4 1 gates_lane1 9.6 1 sram_west -14.4 -1 \
    sram_east 9.6 -1} {
  set net [clock_net clk_$name]
  dict set branches $name $net
  # A net driven by a buffer from CTS's own list is taken as built and skipped (CTS-0105).
  set master [expr {[string match gates_* $name] ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  lappend buffers [trunk_buffer clk_branch_$name $master [expr {$centre_x + $dx}] \
    [expr {$centre_y + $dy * $row}] $trunk $net]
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
lappend buffers [trunk_buffer clk_branch_gates_calib sg13g2_buf_8 [expr {$centre_x - 2.4}] \
  [expr {[tcl::mathop::+ {*}$calib_y] / [llength $calib_y]}] $trunk $net]

# The ADC data may change 1.1 ns before the edge at the clk pin, and the hold delay
# between pin and flop must still fit the setup budget at the slow corner, where delay
# cells are nearly three times slower. That leaves room for only a short insertion delay
# to the ADC input flops, so they have a trunk of their own from the pin down the centre
# column to a buffer for each side, with one leaf buffer for each eight flops along the
# row below it.
set adc_flops {}
foreach inst [$block getInsts] {
  if {[string match u_lane?/u_adc_in/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend adc_flops [list [iterm_x [$inst findITerm CLK]] $inst]
  }
}
set adc_flops [lsort -real -index 0 $adc_flops]
set adc_y [expr {[tcl::mathop::+ {*}[lmap entry $adc_flops { [[lindex $entry 1] getBBox] yMin }]] / \
  double([llength $adc_flops]) / $dbu}]
set adc_trunk [clock_net clk_trunk_adc]
set adc_root [trunk_buffer clk_trunk_adc_root sg13g2_buf_16 [expr {$centre_x - 7.2}] \
  [expr {[$core yMax] / double($dbu) - 2 * $row}] $port_net $adc_trunk]
foreach side {west east} {
  set flops [lmap entry $adc_flops {
    expr {([lindex $entry 0] < $centre_x) == ($side eq "west") ? [lindex $entry 1] : [continue]}
  }]
  set side_net [clock_net clk_adc_${side}_leaves]
  set leaves {}
  for {set first 0} {$first < [llength $flops]} {incr first 8} {
    set group [lrange $flops $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap flop $group { iterm_x [$flop findITerm CLK] }]] / [llength $group]}]
    set leaf_net [clock_net clk_adc_${side}_[llength $leaves]]
    lappend leaves $x
    lappend adc_tree [trunk_buffer clk_adc_${side}_leaf[expr {[llength $leaves] - 1}] sg13g2_buf_8 $x $adc_y \
      $side_net $leaf_net]
    foreach flop $group {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
    }
  }
  lappend adc_tree [trunk_buffer clk_adc_$side sg13g2_buf_16 \
    [expr {[tcl::mathop::+ {*}$leaves] / [llength $leaves]}] [expr {$adc_y + $row}] $adc_trunk $side_net]
}

# Sinks move from the port net to their branch. Lane flops go by hierarchy, and the
# partition's own flops by side.
set moved {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root || $inst eq $adc_root} continue
  set master [$inst getMaster]
  set name [$inst getName]
  set west [expr {[iterm_x $iterm] < $centre_x}]
  if {[$master isBlock]} {
    set branch [expr {$west ? "sram_west" : "sram_east"}]
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    set branch [expr {[string match u_calib_regs/* $name] ? "gates_calib" : [string match u_lane0/* $name] ? "gates_lane0" : "gates_lane1"}]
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

fix_trunk [concat $root $adc_root $buffers $adc_tree] [list $port_net $trunk $adc_trunk]

# Trees below the branches and below every clock gate. The flow's settings are repeated
# as flags, because CTS_ARGS replaces them.
# The gate feeds are left as placed, since a tree would only add depth ahead of the gates.
set tree_nets {}
dict for {name net} $branches {
  if {![string match gates_* $name]} { lappend tree_nets [$net getName] }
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
