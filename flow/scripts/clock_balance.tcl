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
      if {[regexp {^clk_branch_top_(west|centre|east_inner|east_outer)$} $name]} { dict set targets $name $registers }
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

# Final stage. A branch that the extraction still finds early by more than half a
# buffer gets as many more delay buffers as its shortfall holds, at the 0.1 ns a buffer
# added in the tree stage. The new buffers' nets are timed without wires until routing.
proc ::trim_clock {} {
  set block [ord::get_db_block]
  dict for {name goal} [clock_targets] {
    set inst [$block findInst $name]
    set latency [mean_sink_latency [branch_sinks $inst] slow]
    set count [expr {max(0, int(round(($goal - $latency) / 0.1)))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_buffer $inst ${name}_trim$index sg13g2_buf_8
    }
    puts [format "clock: %s at %.3f ns against %.3f ns, %d delay buffers added" $name $latency $goal $count]
  }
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
