# Branch targets of the clock budget, and the two passes that meet them: the tree stage
# measures from placement estimates, and the final stage measures again from the
# extraction before every net is routed again.

# Lead of the SRAM clock pins on the registers, from the specification's clock budget
set ::clock_sram_offset 0.30

# The routed partition's mean register latency, which its slow view's session wrote
# beside the view
proc ::partition_latency {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {![string match */gsel_part_slow.lib $lib]} continue
    set file [file join [file dirname $lib] gsel_part_clock.tcl]
    if {![file exists $file]} { utl::error FLW 920 "clock: no $file beside the partition's views" }
    source $file
    return $::partition_register_latency
  }
  utl::error FLW 922 "clock: no slow partition view in SLOW_LIB_FILES"
}

# Mean arrival at the partitions' clk pins, at the slow corner
proc ::partition_pin_arrival {} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [get_pins u_part*/clk] {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend times [dict get $arrival clk slow]
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Target latency of every branch buffer. At the top the registers take the partitions'
# mean register arrival, and in a partition the latest of its register branches. The
# SRAM branches lead them by the SRAM offset.
proc ::clock_targets {} {
  set block [ord::get_db_block]
  set targets {}
  if {[$block findInst clk_branch_top] ne "NULL"} {
    set registers [expr {[partition_pin_arrival] + [partition_latency]}]
    puts [format "clock: partition registers at %.3f ns" $registers]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^clk_branch_top_(west|centre|east_inner|east_outer|gates)$} $name]} { dict set targets $name $registers }
    }
    dict set targets clk_branch_top_sram [expr {$registers - $::clock_sram_offset}]
  } else {
    foreach name {lane0 lane1 gates_lane0 gates_lane1 gates_calib} {
      dict set targets clk_branch_$name [mean_sink_latency [branch_sinks [$block findInst clk_branch_$name]] slow]
    }
    set registers [tcl::mathfunc::max {*}[dict values $targets]]
    dict for {name latency} $targets { dict set targets $name $registers }
    foreach name {sram_west sram_east} { dict set targets clk_branch_$name [expr {$registers - $::clock_sram_offset}] }
  }
  return $targets
}

# Tree stage. At the top the delay that every branch needs goes ahead of the split, so
# that the branches keep most of their clock path in common.
proc ::balance_clock {} {
  set block [ord::get_db_block]
  set targets [clock_targets]
  set root [$block findInst clk_branch_top]
  if {$root ne "NULL"} {
    set split [[$root findITerm X] getNet]
    set shortfalls {}
    dict for {name goal} $targets {
      set inst [$block findInst $name]
      if {[[$inst findITerm A] getNet] ne $split} continue
      lappend shortfalls [expr {$goal - [mean_sink_latency [branch_sinks $inst] slow]}]
    }
    set shared [tcl::mathfunc::min {*}$shortfalls]
    if {$shared > 0} {
      balance_branch $root [expr {[mean_sink_latency [branch_sinks $root] slow] + $shared}] sg13g2_buf_8
    }
  }
  dict for {name goal} $targets {
    balance_branch [$block findInst $name] $goal sg13g2_buf_8
  }
}

# The trees below the clock gates differ in depth. A code array row's 16 registers sit
# one or two buffers below their gate and a calibration channel's 132 up to five, so the
# registers of one branch spread over 0.34 ns in a partition and 0.73 ns at the top
# (trial g2 of release 1.5). Each gate whose registers lead the latest gate of its
# branch by more than half a buffer gets buffers at its output, one a round, until it
# is within half a buffer. Below the gate they run only while it is open. Put ahead of
# the gates' clock pins instead (trial g3), the 308 buffers that this took ran in every
# cycle.
proc ::gate_branch {gate} {
  set driver [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  while {![string match clk_branch_* [$driver getName]] || [regexp {_(delay|trim)\d+$} [$driver getName]]} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set driver [[[$input getNet] getFirstOutput] getInst]
  }
  return [$driver getName]
}

# The target of a branch's gates is the latest of them as CTS left it, and stays fixed,
# since a buffer can overshoot. With the latest taken again after every round (trial g4),
# the overshoots raised it round by round and the partition's registers ended 0.4 ns later.
proc ::balance_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    dict lappend branches [gate_branch $inst] $inst
  }
  set latency {}
  set targets {}
  dict for {branch gates} $branches {
    foreach gate $gates { dict set latency $gate [mean_sink_latency [branch_sinks $gate] slow] }
    set latest [tcl::mathfunc::max {*}[lmap gate $gates { dict get $latency $gate }]]
    foreach gate $gates { dict set targets $gate $latest }
  }
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set short [lmap {gate time} $latency {
      expr {[dict get $targets $gate] - $time > $::clock_step / 2 ? $gate : [continue]}
    }]
    if {![llength $short]} break
    foreach gate $short {
      lassign [$gate getLocation] x y
      set name clk_gate_delay[incr ::clock_group_index]
      set output [[$gate findITerm GCLK] getNet]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$output getName] -buffer_name $name -net_name ${name}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $gate} { lump_wires [$iterm getInst] }
      }
      incr added
    }
    estimate_parasitics -placement
    foreach gate $short { dict set latency $gate [mean_sink_latency [branch_sinks $gate] slow] }
  }
  dict for {branch gates} $branches {
    set times [lmap gate $gates { dict get $latency $gate }]
    puts [format "clock: %s %d gates, registers from %.3f to %.3f ns, target %.3f ns" $branch [llength $gates] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $targets [lindex $gates 0]]]
  }
  puts "clock: $added delay buffers at clock gate outputs"
}

# Final stage, from the extraction before every net is routed again, in three steps.
# First, every group of register sinks on one driver that leads its branch's mean by
# more than half a buffer is delayed on its own, and every group that trails it by as
# much gets a stronger leaf buffer. Then each register branch is moved onto its goal by
# adding or removing delay buffers, the last of them sized to the remainder, but no
# further than its latest group allows. At the top, where the tree stage balanced to an
# estimate of the trunk from placement, the chain shared by the split is trimmed first,
# by whole buffers that every branch below it can lose or take. Last, the SRAM branches
# are moved onto the registers' goal less the SRAM offset. A buffer adds 0.11 to 0.14 ns
# at the slow corner. The new buffers' nets are timed without wires until routing.
# The late limit leaves 0.03 ns of the share to the routing that follows. With the gated
# trees, the latest groups moved 0.02 ns later between this extraction and the routed
# layout's, and at a limit of 0.11 ns reached R + 0.131 ns (trial g5 of release 1.5).
set ::clock_step 0.12
set ::clock_late_limit 0.09

proc ::trim_clock {} {
  set block [ord::get_db_block]
  set top [expr {[$block findInst clk_branch_top] ne "NULL"}]
  set registers {}
  dict for {name goal} [clock_targets] {
    if {![string match *_sram* $name]} { lappend registers [$block findInst $name] }
  }
  trim_gates
  foreach inst $registers { trim_groups $inst }

  set targets [clock_targets]
  if {$top} {
    set root [$block findInst clk_branch_top]
    set shortfalls {}
    dict for {name goal} $targets {
      set inst [$block findInst $name]
      if {[clock_parent $inst $root] eq $root} {
        lappend shortfalls [expr {$goal - [mean_sink_latency [branch_sinks $inst] slow]}]
      }
    }
    set low [tcl::mathfunc::min {*}$shortfalls]
    set high [tcl::mathfunc::max {*}$shortfalls]
    set count [expr {$low > 0 ? int($low / $::clock_step) : $high < 0 ? -int(-$high / $::clock_step) : 0}]
    step_branch $root $count
  }
  foreach inst $registers {
    trim_branch $inst [dict get $targets [$inst getName]]
  }

  set goal [dict get $targets [[lindex $registers 0] getName]]
  if {!$top} {
    set goal [mean_sink_latency [concat {*}[lmap inst $registers { branch_sinks $inst }]] slow]
  }
  puts [format "clock: registers at %.3f ns after trimming" $goal]
  dict for {name target} $targets {
    if {[string match *_sram* $name]} {
      trim_branch [$block findInst $name] [expr {$goal - $::clock_sram_offset}]
    }
  }
}

# The gates were balanced at the tree stage on placement estimates, which the gates'
# long feed wires at the top beat by up to 0.15 ns: the read captures of partitions 2
# and 3 ended 0.145 ns after R and the fill counter 0.124 ns before it (trial g8 of
# release 1.5), and set against the mean of their branch's gates, the captures stayed
# 0.155 ns late (trial g9). On the extraction every gate that leads the latest gate of
# its branch by more than half a buffer gets buffers at its output, up to three, and the
# branch is then moved onto its goal as a whole below.
proc ::trim_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { dict lappend branches [gate_branch $inst] $inst }
  }
  set added 0
  dict for {branch gates} $branches {
    set times [lmap gate $gates { mean_sink_latency [branch_sinks $gate] slow }]
    set latest [tcl::mathfunc::max {*}$times]
    foreach gate $gates time $times {
      for {set count 0} {$latest - $time > $::clock_step / 2 && $count < 3} {incr count} {
        lassign [$gate getLocation] x y
        set name clk_gate_delay[incr ::clock_group_index]
        set output [[$gate findITerm GCLK] getNet]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$output getName] -buffer_name $name -net_name ${name}_net \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $gate} { lump_wires [$iterm getInst] }
        }
        incr added
        set time [mean_sink_latency [branch_sinks $gate] slow]
      }
    }
  }
  puts "clock: $added delay buffers added at clock gate outputs"
}

# Register sinks below a branch, grouped by the net that drives them
proc ::sink_groups {inst} {
  set groups {}
  foreach iterm [branch_sinks $inst] {
    if {![[[$iterm getInst] getMaster] isBlock]} { dict lappend groups [[$iterm getNet] getName] $iterm }
  }
  return $groups
}

# Leaves the master of the list with which the sinks' mean latency comes nearest the goal.
proc ::tune_master {inst sinks goal masters} {
  set best ""
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([mean_sink_latency $sinks slow] - $goal)}]
    if {$best eq "" || $error < [lindex $best 1]} { set best [list $master $error] }
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 0]
}

# A leaf buffer that drives only its group gets a buffer ahead of its input. Sinks that
# hang on a buffer of a higher level get one of their own, which gives them the depth of
# the leaves.
proc ::trim_groups {branch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [mean_sink_latency [branch_sinks $branch] slow]
  set delayed 0
  set upsized 0
  dict for {net_name sinks} [sink_groups $branch] {
    set lead [expr {$mean - [mean_sink_latency $sinks slow]}]
    set net [$block findNet $net_name]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    set leaf [expr {[llength $loads] == [llength $sinks] && [string match sg13g2_buf* $master] && ![$driver isDoNotTouch]}]
    if {$lead < -$::clock_step / 2 && $leaf} {
      if {[tune_master $driver $sinks $mean {sg13g2_buf_8 sg13g2_buf_16}] ne $master} { incr upsized }
      continue
    }
    if {$lead <= $::clock_step / 2} continue
    if {$leaf} {
      set target [list [$driver findITerm A]]
      set location [$driver getLocation]
    } elseif {[llength $sinks] <= 8} {
      set target $sinks
      set location [[[lindex $sinks 0] getInst] getLocation]
    } else {
      puts [format "clock: %d sinks on %s lead by %.3f ns, left" [llength $sinks] $net_name $lead]
      continue
    }
    set pins [lmap iterm $target { sta::find_pin [$iterm getName] }]
    set name clk_group_delay[incr ::clock_group_index]
    set net [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
    insert_buffer -buffer_cell sg13g2_buf_2 {*}$net -load_pins $pins -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    set buffer [[[[lindex $target 0] getNet] getFirstOutput] getInst]
    lump_wires $buffer
    tune_master $buffer $sinks $mean {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
    incr delayed
  }
  puts [format "clock: %s groups, %d delayed, %d with a stronger leaf buffer" [$branch getName] $delayed $upsized]
}
set ::clock_group_index 0

# Sign-off holds every clock pin to 150 ps of slew at the typical corner, which the
# long-life limit of 0.4 ns does not bound. A leaf that reached the capture flops of the
# register file across the spine read 162 ps there and 249 ps at the slow corner (trial
# g5 of release 1.5). Every clock buffer that leaves a pin of its net over LIMIT at the
# slow corner of this extraction takes the next size up. The limit is set on the whole
# design for the report, since the timer does not report the clock path's own limit,
# and only the pins of the clock network are taken from it.
proc ::sharpen_clock_leaves {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable report { report_check_types -max_slew -violators }
  set_max_transition 0.8 [current_design]
  set upsized {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [get_property $pin clocks]]} continue
    # SRAM clock pins are left alone: sign-off's limit is on register pins, and the SRAM
    # branches are trimmed to their own band
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set inst [[sta::sta_to_db_pin $driver] getInst]
    if {[dict exists $upsized [$inst getName]] || [$inst isDoNotTouch]} continue
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size >= 16} continue
    set master sg13g2_buf_[expr {$size * 2}]
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict set upsized [$inst getName] $master
  }
  puts "clock: [dict size $upsized] clock buffers upsized for slew: $upsized"
}

# The buffer that drives a branch buffer, past the delay buffers of the root's chain
proc ::clock_parent {inst root} {
  set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  while {[regexp "^[$root getName]_(delay|trim)\\d+$" [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  return $driver
}

# Delay buffers of a branch's own chain, newest first
proc ::branch_delays {inst} {
  set name [$inst getName]
  return [lsort -decreasing [lmap other [[ord::get_db_block] getInsts] {
    expr {[regexp "^${name}_(delay|trim)\\d+$" [$other getName]] ? [$other getName] : [continue]}
  }]]
}

# Adds or removes whole delay buffers at a branch buffer's output.
proc ::step_branch {inst count} {
  set block [ord::get_db_block]
  set name [$inst getName]
  for {set index 0} {$index < $count} {incr index} {
    delay_buffer $inst ${name}_trim$index sg13g2_buf_8
  }
  set removed [lrange [branch_delays $inst] 0 [expr {-$count - 1}]]
  foreach buffer $removed {
    remove_delay_buffer [$block findInst $buffer]
  }
  if {$count > 0} {
    lump_wires $inst X
    foreach buffer [branch_delays $inst] {
      if {[string match *_trim* $buffer]} { lump_wires [$block findInst $buffer] }
    }
  }
  puts [format "clock: %s %d delay buffers added, %d removed" $name [expr {max(0, $count)}] [llength $removed]]
}

# A branch moved onto its goal, no further than lets its latest group stay within the
# late limit of the goal. Whole buffers are added only for three quarters of a buffer's
# delay or more, and the buffer that the branch buffer drives, a delay buffer or the
# tree's root, then takes the drive strength that comes nearest. A weaker buffer adds a
# few tens of picoseconds, a stronger one takes off less.
proc ::trim_branch {inst goal} {
  set sinks [branch_sinks $inst]
  set mean [mean_sink_latency $sinks slow]
  set shift [expr {$goal - $mean}]
  set groups [sink_groups $inst]
  if {[dict size $groups]} {
    set latest [tcl::mathfunc::max {*}[lmap {net group} $groups { mean_sink_latency $group slow }]]
    set shift [expr {min($shift, $goal + $::clock_late_limit - $latest)}]
  }
  step_branch $inst [expr {int(floor($shift / $::clock_step + 0.25))}]
  set target [expr {$mean + $shift}]
  set first [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
  }] 0]
  if {[string match sg13g2_buf* [[$first getMaster] getName]] && ![$first isDoNotTouch]} {
    tune_master $first $sinks $target {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  }
  puts [format "clock: %s at %.3f ns, target %.3f ns, goal %.3f ns" [$inst getName] \
    [mean_sink_latency $sinks slow] $target $goal]
}

# The nets around a buffer that this stage added or moved have no wires until routing,
# and parasitics that no longer cover their pins. Each is given its pins' half
# perimeter of the platform's signal wire as a load, so that a weak buffer is not
# chosen for a long net. With the wire left out, a sg13g2_buf_1 on a top branch's
# 200 um net came out 0.43 ns later than the stage had reckoned.
proc ::lump_wires {inst {pins {A X}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $pins {
    set net [[$inst findITerm $name] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set_load [expr {$length * 1.73e-4}] [get_nets -of_objects [sta::find_pin [$inst getName]/$name]]
  }
}

# A delay buffer taken out of its chain: its loads move to its input net.
proc ::remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lump_wires [[$input getFirstOutput] getInst] X
}

# A clock buffer that drives more than the library's fanout limit of 8 gets a twin on the
# same input net, which takes the loads beyond the eighth. CTS gives a tree over a small
# region a root that drives every cluster. Both buffers see the same input, so the split
# adds no latency.
proc ::split_clock_fanout {} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$inst isDoNotTouch] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
    if {[llength $loads] <= 8} continue
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [clock_net [$net getName]_twin]
    [$twin findITerm X] connect $twin_net
    foreach iterm [lrange $loads [expr {[llength $loads] / 2}] end] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr split
  }
  # new nets leave the placement estimates stale, which the timer refuses (EST-0104)
  if {$split} { estimate_parasitics -placement }
  puts "clock: $split clock buffers over the fanout limit split in two"
}
