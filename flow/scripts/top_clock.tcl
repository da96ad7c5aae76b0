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
# Every buffer on an eastward run is fixed mirrored, with its input at its west end
# (fix_at_site). In the stock orientation the spine crossed over the first repeater and
# took 6 um of Metal3 to reach its input (top-only trial of the single centre buffer).
trunk_rule
set trunk_nets [list $port_net]
set trunk_insts {}
set net [clock_net clk_spine_0]
lappend trunk_nets $net
set x [expr {[[$block getCoreArea] xMin] / double($dbu) + 4.8}]
set root [trunk_buffer clk_spine_root sg13g2_buf_16 $x $spine_y $port_net $net]
fix_at_site $root $x $spine_y 1
lappend trunk_insts $root
foreach index {1 2} {
  set next [clock_net clk_spine_$index]
  lappend trunk_nets $next
  set x [expr {$width * $index / 6}]
  set repeater [trunk_buffer clk_spine_repeater$index sg13g2_buf_16 $x $spine_y $net $next]
  fix_at_site $repeater $x $spine_y 1
  lappend trunk_insts $repeater
  set net $next
}
set middle $net

# A balanced H from the middle: one centre buffer at W/2 drives both halves, each of
# which runs to W/4 or 3W/4 through a repeater at 3W/8 or 5W/8, then splits to the centre
# lines of its two partitions and drops into their clk pins. Every partition sees the same
# buffers and the same lengths of wire. The H runs two rows below the spine, since the
# spine's last segment and the west half share their course and would otherwise compete
# for one Metal5 track at double spacing. The spine meets the H at one input pin: with a
# centre buffer for each half, side by side, the detailed router joined their two inputs
# by 17 um of Metal3 (release run s6), and before they were fixed it started the west
# half on Metal3 (s5).
set h_y [expr {$spine_y - 2 * $row}]
set h_net [clock_net clk_h]
set centre_x [expr {$width / 2 - [pin_offset sg13g2_buf_16 X]}]
set centre [trunk_buffer clk_h_centre sg13g2_buf_16 $centre_x $h_y $middle $h_net]
# fixed before legalization, which could otherwise move it a row away from the H
fix_at_site $centre $centre_x $h_y
lappend trunk_insts $centre
lappend trunk_nets $h_net
set quarters {}
foreach {side eighth quarter} {west 3 1 east 5 3} {
  set mid [clock_net clk_h_${side}_mid]
  set branch [clock_net clk_h_${side}_quarter]
  set eastward [expr {$side eq "east"}]
  foreach {name x input output} [list eighth [expr {$width * $eighth / 8}] $h_net $mid \
                                      branch [expr {$width * $quarter / 4}] $mid $branch] {
    set inst [trunk_buffer clk_h_${side}_$name sg13g2_buf_16 $x $h_y $input $output]
    fix_at_site $inst $x $h_y $eastward
    lappend trunk_insts $inst
  }
  lappend trunk_nets $mid $branch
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
  # Metal2 and Metal3 are kept out of the gap between the partition and the drop buffer's
  # row, so that the detailed router takes the drop down on Metal4 from the buffer's pin.
  # The final report deletes the obstructions.
  foreach layer {Metal2 Metal3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {round(($x - 2.5) * $dbu)}] \
      [$box yMax] [expr {round(($x + 2.5) * $dbu)}] [expr {[[$inst getBBox] yMax] + round(6.0 * $dbu)}]
  }
}

# The top's own registers in the west and centre of the top region and the derandomizer
# SRAMs take their clock from the H's west quarter, which they share with the
# partitions' clk pins, so that the delay they need to meet the partitions' registers is
# mostly the length of their own trees. Fed from the spine ahead of the H (release 1.2),
# they needed 9 delay buffers in series ahead of their split. The root buffer stands in
# the H's row under the quarter's wire, like the H's own buffers, so that the wire drops
# straight onto its input, 100 um east of the quarter's buffer. Beside the spine's second
# repeater at W/3 (trial c1), the root's wires took the repeater's pin access, and the
# spine's last segment was routed on Metal3 for 700 um.
# The spine rows east of the middle hold two groups, over partitions 2 and 3, 1 mm apart.
# Each has its branch buffer among its registers, on a stub of the spine's last segment,
# because one tree over the thin strip of both left leaf nets 1 mm long. The buffer
# stands in the spine's row, mirrored like the spine's repeaters, so that the stub
# continues on the spine's own track. From two rows above the spine (release run s11)
# the stub ran on a track that the supply via stacks cross every 75.6 um, and took
# Metal3 for 52 um where it could not step round them on Metal5. Fed from the
# H's east quarter instead (trials c1 and c2), the spine's last segment ended at the H's
# centre buffer and took a Metal3 jog beside the signal wires along the spine (33 um in
# c2), and in release run s3 the stub ran beside the H and pushed its trunk onto Metal3.
# Delay is added once the trees are built (balance_clock), shared ahead of the split as
# far as possible so that the branches keep most of their clock path in common.
set sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq [lindex $trunk_insts 0]} continue
  set x [iterm_x $iterm]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sinks top_sram $iterm
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend sinks top_gates $iterm
  } elseif {$x < $width / 4} {
    dict lappend sinks top_west $iterm
  } elseif {$x < $width / 2} {
    dict lappend sinks top_centre $iterm
  } elseif {$x < 3 * $width / 4} {
    dict lappend sinks top_east_inner $iterm
  } else {
    dict lappend sinks top_east_outer $iterm
  }
}
set root_x [expr {$width / 4 + 100}]
set top_root [trunk_buffer clk_branch_top sg13g2_buf_16 $root_x $h_y [dict get $quarters west] [clock_net clk_top]]
fix_at_site $top_root $root_x $h_y
lappend trunk_insts $top_root
set index 1
dict for {name iterms} $sinks {
  set net [clock_net clk_$name]
  if {[string match top_east_* $name]} {
    set x [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { iterm_x $iterm }]] / [llength $iterms]}]
    set inst [trunk_buffer clk_branch_$name sg13g2_buf_16 $x $spine_y $middle $net]
    fix_at_site $inst $x $spine_y 1
  } elseif {$name eq "top_gates"} {
    # The gates' feed tree spans the top region and the spine to partition 3, 0.83 ns
    # deep, and below the root the gated registers came 0.06 ns later than the
    # partitions' registers with no delay left to remove (trial g7). The gate branch
    # therefore taps the west quarter beside the root, in the H's row, one stage earlier.
    set x [expr {$root_x + 14.4}]
    set inst [trunk_buffer clk_branch_$name sg13g2_buf_16 $x $h_y [dict get $quarters west] $net]
    fix_at_site $inst $x $h_y
  } else {
    set x [expr {$root_x + 14.4 * $index}]
    set inst [trunk_buffer clk_branch_$name sg13g2_buf_16 $x [expr {$spine_y + 2 * $row}] \
      [[$top_root findITerm X] getNet] $net]
    incr index
  }
  lappend trunk_insts $inst
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

fix_trunk $trunk_insts $trunk_nets

# Every gated net gets a tree of its own below its gate.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

set ctl_net [[$block findBTerm ctl_clk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [join [concat [lmap name [dict keys $sinks] { expr {$name eq "top_sram" ? [continue] : "clk_$name"} }] \
  $gated_nets [$ctl_net getName]]] -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -apply_ndr none]
