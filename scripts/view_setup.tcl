# Input constraints of a timing view with the derates of the block inside it.
#
# write_timing_model characterizes an input's setup and hold constraints from the block's
# own paths without the SDC's derates, and the timing that reads the view derates only a
# setup constraint as a whole, with the late check derate, and a hold constraint not at
# all. The block's data paths from the pin and its clock paths to the capturing registers
# are so left underived. On the partition of release run s16 every input's setup
# constraint read 0.28 to 0.30 ns below what the same session gives with the derates at
# the slow corner, and every hold constraint 0.09 to 0.14 ns below it at the fast corner.
# The top's timing of the cfg_ bus into the farthest partition read +0.393 ns where the
# flat timing read -0.008 ns.
#
# derated_constraints takes the view that write_timing_model wrote in this session and
# times each input that has a setup or hold constraint with the session's derates, from
# an input delay of 0 and with no clock uncertainty. It writes a setup constraint divided
# by CHECK_DERATE, the late check derate that the user of the view applies
# (constraints/longlife.tcl), so that the user's timing reproduces the block's own, and a
# hold constraint as it is, since the grade derates no hold check. A constraint is never
# made smaller than the model writer's. It returns, for setup and for hold, the number of
# constraints, the number raised and the largest rise.
proc derated_constraints {view check_derate} {
  set channel [open $view]
  set text [read $channel]
  close $channel

  set clocks [all_clocks]
  set_clock_uncertainty -setup 0 $clocks
  set_clock_uncertainty -hold 0 $clocks
  set arc {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
  set counts {setup {0 0 0.0} hold {0 0 0.0}}
  # one piece for each pin, cut at the pin groups
  set starts [lmap pair [regexp -all -indices -inline {\n\s*pin\("[^"]+"\) \{} $text] { lindex $pair 0 }]
  if {[llength $starts] == 0} { error "derated_constraints: no pin in $view" }
  set result [string range $text 0 [expr {[lindex $starts 0] - 1}]]
  foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
    set piece [string range $text $start [expr {$end - 1}]]
    if {![regexp {pin\("([^"]+)"\) \{\s*direction : input;} $piece -> name]} {
      append result $piece
      continue
    }
    set done ""
    while {[regexp -indices $arc $piece span clock_span check_span rise_span fall_span]} {
      set clock [string range $piece {*}$clock_span]
      set check [string range $piece {*}$check_span]
      set port [get_ports -quiet $name]
      set capture [get_clocks -quiet $clock]
      if {$port eq "" || $capture eq ""} { error "derated_constraints: $name or $clock of $view not in the design" }
      set_input_delay -clock $capture 0 $port
      set period [get_property $capture period]
      lassign [dict get $counts $check] constraints raised largest
      set values {}
      foreach edge {rise fall} value_span [list $rise_span $fall_span] {
        set written [string range $piece {*}$value_span]
        set paths [find_timing_paths -${edge}_from $port -to $capture -path_delay [dict get {setup max hold min} $check] \
          -group_path_count 1]
        if {[llength $paths] == 0} { error "derated_constraints: no $edge $check path from $name to $clock" }
        set slack [get_property [lindex $paths 0] slack]
        set derated [expr {$check eq "setup" ? ($period - $slack) / $check_derate : -$slack}]
        incr constraints
        if {$derated > $written} {
          incr raised
          set largest [expr {max($largest, $derated - $written)}]
          set written [format %.5f $derated]
        }
        lappend values $written
      }
      dict set counts $check [list $constraints $raised $largest]
      # the arc with its new values, and the rest of the pin searched again
      set arc_text [string range $piece [lindex $span 0] [lindex $span 1]]
      set first [expr {[lindex $rise_span 0] - [lindex $span 0]}]
      set second [expr {[lindex $fall_span 0] - [lindex $span 0]}]
      set arc_text [string replace $arc_text $second [expr {[lindex $fall_span 1] - [lindex $span 0]}] [lindex $values 1]]
      set arc_text [string replace $arc_text $first [expr {[lindex $rise_span 1] - [lindex $span 0]}] [lindex $values 0]]
      append done [string range $piece 0 [expr {[lindex $span 0] - 1}]] $arc_text
      set piece [string range $piece [expr {[lindex $span 1] + 1}] end]
    }
    append result $done $piece
  }
  if {[lindex [dict get $counts setup] 0] == 0} { error "derated_constraints: no setup constraint in $view" }

  set channel [open $view w]
  puts -nonewline $channel $result
  close $channel
  return $counts
}

# The counts of derated_constraints as a line of a log.
proc derated_summary {counts} {
  return [join [lmap check {setup hold} {
    lassign [dict get $counts $check] constraints raised largest
    format "%d of %d %s constraints raised, by up to %.3f ns" $raised $constraints $check $largest
  }] "; "]
}

# The late check derate of the long-life grade, from the constraints file that every SDC
# of the project sources.
proc late_check_derate {constraints} {
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_check$} $text -> derate]} {
    error "late_check_derate: no late check derate in $constraints"
  }
  return $derate
}

