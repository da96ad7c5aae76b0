source $::env(FLOW_SCRIPTS)/clock_trunk.tcl

sta::clear_sta
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets above the leaves are routed on Metal4 and Metal5, far less resistive than
# the platform's average clock wire.
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getBBox]
set width [expr {[$die xMax] / double($dbu)}]
set port_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set row 3.78

set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "gsel_part" ? $inst : [continue]}
}]]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# Trunk along the spine from the west pin to the middle of the die, with repeaters at a
# sixth and a third of the width.
trunk_rule
set trunk_nets [list $port_net]
set trunk_insts {}
set net [clock_net clk_spine_0]
lappend trunk_nets $net
lappend trunk_insts [trunk_buffer clk_spine_root sg13g2_buf_16 [expr {[[$block getCoreArea] xMin] / double($dbu) + 4.8}] \
  $spine_y $port_net $net]
foreach index {1 2} {
  set next [clock_net clk_spine_$index]
  lappend trunk_nets $next
  lappend trunk_insts [trunk_buffer clk_spine_repeater$index sg13g2_buf_16 [expr {$width * $index / 6}] $spine_y \
    $net $next]
  set net $next
}
set middle $net

# A balanced H from the middle: each half runs to W/4 or 3W/4 through a repeater at
# 3W/8 or 5W/8, then splits to the centre lines of its two partitions and drops into
# their clk pins. Every partition sees the same buffers and the same lengths of wire.
set quarters {}
foreach {side eighth quarter} {west 3 1 east 5 3} {
  set half [clock_net clk_h_$side]
  lappend trunk_insts [trunk_buffer clk_h_${side}_centre sg13g2_buf_16 [expr {$width / 2}] $spine_y $middle $half]
  set mid [clock_net clk_h_${side}_mid]
  lappend trunk_insts [trunk_buffer clk_h_${side}_eighth sg13g2_buf_16 [expr {$width * $eighth / 8}] $spine_y $half $mid]
  set branch [clock_net clk_h_${side}_quarter]
  lappend trunk_insts [trunk_buffer clk_h_${side}_branch sg13g2_buf_16 [expr {$width * $quarter / 4}] $spine_y \
    $mid $branch]
  lappend trunk_nets $half $mid $branch
  dict set quarters $side $branch
}

foreach inst $partitions {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set side [expr {$x < $width / 2 ? "west" : "east"}]
  set drop [clock_net clk_[$inst getName]]
  lappend trunk_nets $drop
  # The drop buffer sits in the row above the partition with its output over the pin. Its
  # net ends on a macro pin, which global routing treats as a leaf on the signal layers,
  # so the run down from the spine is left to the quarter's net on Metal4.
  lappend trunk_insts [trunk_buffer clk_drop_[$inst getName] sg13g2_buf_16 [expr {$x - [pin_offset sg13g2_buf_16 X]}] \
    [expr {[[$inst getBBox] yMax] / double($dbu)}] [dict get $quarters $side] $drop]
  $pin disconnect
  $pin connect $drop
}

# The top's own registers and the derandomizer SRAMs hang on a branch of the spine at W/3,
# below the top region, ahead of the H. Their tree spans the whole top region and is
# deeper than a partition's, so a tap at the west quarter left them 0.37 ns late. Delay
# is added ahead of their tree once it is built, so that their latency matches the
# partitions' (balance_top_registers).
set registers [clock_net clk_top]
lappend trunk_insts [trunk_buffer clk_branch_top sg13g2_buf_16 [expr {$width / 3 + 9.6}] [expr {$spine_y + 2 * $row}] \
  $middle $registers]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [lindex $trunk_insts 0]} continue
  $iterm disconnect
  $iterm connect $registers
}

fix_trunk $trunk_insts $trunk_nets

set ctl_net [[$block findBTerm ctl_clk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [list [$registers getName] [$ctl_net getName]] -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]

# Insertion delay of the routed partition, midway between the shortest and the longest
# path of its slow timing view (SRAM clock pins and calibration registers), added to the
# arrival at the partition's clk pin gives the latency that the top's registers must
# match. That keeps them inside the partitions' spread, which flat skew counts.
proc ::partition_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match */gsel_part_slow.lib $lib]} continue
    set text [read [set file [open $lib]]]
    close $file
    set paths {}
    foreach pattern {
      {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
      {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
    } {
      if {[regexp $pattern $text -> value]} { lappend paths $value }
    }
    if {[llength $paths] == 2} { return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}] }
  }
  utl::error FLW 920 "clock: no min_clock_tree_path and max_clock_tree_path in the slow partition view"
}

# The top's SDC sources the sign-off procedures, which give the mean register latency
# and the latency at a pin, both in seconds per corner.
proc ::partition_pin_arrival {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins u_part*/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [dict get $arrival clk slow]
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc ::balance_top_registers {} {
  set block [ord::get_db_block]
  set branch [$block findInst clk_branch_top]
  lassign [$branch getLocation] x y
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set target [expr {[partition_pin_arrival] + [partition_insertion]}]
  set latency [mean_clock_arrival clk slow]
  puts [format "clock: top registers at %.3f ns, partition registers at %.3f ns" $latency $target]
  set count 0
  while {$latency < $target - 0.05 && $count < 20} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[[$branch findITerm X] getNet] getName] \
      -buffer_name clk_top_delay$count -location $location
    estimate_parasitics -placement
    set latency [mean_clock_arrival clk slow]
    incr count
  }
  puts [format "clock: %d delay buffers on the top branch, top registers at %.3f ns" $count $latency]
}
