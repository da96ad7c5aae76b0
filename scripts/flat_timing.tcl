proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set skew_limit 0.7
cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set top_results [setting FLAT_TOP_RESULTS build/flow/gsel_top/results]
set part_results [setting FLAT_PART_RESULTS build/flow/gsel_part/results]
set part_views [setting FLAT_PART_VIEWS build/flow/gsel_part/views]
set out_dir [setting FLAT_OUT build/checks]
file mkdir $out_dir

# liberty of one corner, without the partition's view, since the partition is read as its netlist
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
if {![dict exists $suffixes $corner]} { fail "unknown corner $corner" }
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set libraries [list [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
foreach library $libraries {
  if {![file exists $library]} { fail "no $corner view $library" }
  read_liberty $library
}

# Netlist of each level, written from its final database with the antenna diodes, so
# that it holds every instance of the extracted SPEF. The flow's 6_final.v leaves out
# all physical-only cells.
set netlists {}
set databases {}
foreach {level results} [list gsel_part $part_results gsel_top $top_results] {
  set given [setting FLAT_[string toupper [string range $level 5 end]]_NETLIST ""]
  if {$given ne ""} {
    if {![file exists $given]} { fail "no netlist $given" }
    dict set netlists $level $given
    dict set databases $level "$given as given"
    continue
  }
  set database $results/6_final.odb
  if {![file exists $database]} { fail "no database $database" }
  set netlist $out_dir/flat/$level.v
  set ::env(FLAT_NETLIST_DB) $database
  set ::env(FLAT_NETLIST_FILE) $netlist
  set written [catch {exec openroad -no_splash -exit -threads 1 scripts/flat_netlist.tcl 2>@1} output]
  if {$written || ![string match "*flat_netlist: $level written*" $output] || ![file exists $netlist]} {
    fail "netlist of $level not written from $database: [lindex [split [string trim $output] \n] end]"
  }
  dict set netlists $level $netlist
  dict set databases $level $database
}

# Everything the netlist and SPEF readers print goes to a log, and every line in it
# fails the run. A net that the SPEF names but the netlist lacks is read in part or not
# at all, and the reader reports it only as a warning.
set read_log $out_dir/flat_${mode}_${corner}_read.log
file delete $read_log
log_begin $read_log
dict for {level netlist} $netlists { read_verilog $netlist }
if {![link_design gsel_top]} {
  log_end
  fail "gsel_top does not link with [dict get $netlists gsel_part], see $read_log"
}
set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]

# Parasitics of each level at this corner, extracted with the corner's scaling by the
# clock slew runs or, for the partition, by its views. The flow's own 6_final.spef has
# nominal RC only. The top's SPEF is read first, since read after the partitions' it
# leaves every net that crosses a partition boundary partly annotated.
set omitted {}
set sources {}
set candidates [dict create \
  gsel_top [list [setting FLAT_SPEF_gsel_top ""] $out_dir/spef/gsel_top_$corner.spef \
              $top_results/6_final.spef] \
  gsel_part [list [setting FLAT_SPEF_gsel_part ""] $out_dir/spef/gsel_part_$corner.spef \
               $part_views/gsel_part_$corner.spef $part_results/6_final.spef]]
set stale {}
dict for {level files} $candidates {
  set spef ""
  foreach candidate $files {
    if {$candidate ne "" && [file exists $candidate]} { set spef $candidate; break }
  }
  if {$spef eq ""} {
    lappend omitted "parasitics of $level"
    continue
  }
  set database [dict get $databases $level]
  if {[file exists $database] && [file mtime $spef] < [file mtime $database]} {
    lappend stale "$spef is older than $database"
  }
  if {[string match *6_final.spef $spef]} { lappend omitted "$corner RC of $level (nominal SPEF read)" }
  if {$level eq "gsel_top"} {
    read_spef $spef
  } else {
    foreach partition $partitions { read_spef -path $partition $spef }
  }
  lappend sources "$level $spef"
}
log_end

if {[llength $partitions] != 4} { fail "[llength $partitions] partitions linked, 4 expected" }
if {[llength $stale]} { fail "stale parasitics: [join $stale {, }]" }
if {![file exists $read_log]} { fail "no log of the netlist and SPEF reads" }
set missing {}
set others {}
set log [open $read_log]
while {[gets $log line] >= 0} {
  if {[regexp {^Warning \d+: \S+ line \d+, (net|instance|pin) (\S+) not found\.$} $line -> kind name]} {
    dict lappend missing $kind $name
  } elseif {[string trim $line] ne ""} {
    lappend others $line
  }
}
close $log
if {[dict size $missing] || [llength $others]} {
  set counts [lmap {kind names} $missing { format "%d %s names (%s)" [llength $names] $kind [lindex $names 0] }]
  if {[llength $others]} { lappend counts "[llength $others] other lines ([lindex $others 0])" }
  fail "netlist or SPEF read not clean, see $read_log: [join $counts {, }]"
}

# Drivers without parasitics, sorted as for a hand-off: a supply net or a driver that
# loads nothing needs none, while a loaded driver without parasitics, or with some
# loads outside its network, would be timed on pin capacitance alone.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [split [string trim [sta::redirect_string_end]] \n]
set groups {unannotated {} partial {}}
set outside {}
set group ""
set expected {}
foreach line $listing {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set group unannotated
    dict set expected $group $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set group partial
    dict set expected $group $count
  } elseif {$group ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict lappend groups $group $name
  } elseif {$group eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend outside [lindex [dict get $groups partial] end] $name
  } else {
    fail "unparsed line of report_parasitic_annotation: $line"
  }
}
foreach group {unannotated partial} {
  if {![dict exists $expected $group] || [dict get $expected $group] != [llength [dict get $groups $group]]} {
    fail "report_parasitic_annotation gives no complete list of $group drivers"
  }
}

set drivers {supply {} unloaded {} loaded {}}
foreach name [dict get $groups unannotated] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin eq ""} { fail "unannotated driver $name not found" }
  set net [$pin net]
  if {[$pin is_pwr_gnd] || ($net ne "NULL" && ([$net is_power] || [$net is_ground]))} {
    dict lappend drivers supply $name
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $connected finish
  dict lappend drivers [expr {$loads ? "loaded" : "unloaded"}] $name
}

set failures {}
set loaded [dict get $drivers loaded]
set partial [dict get $groups partial]
if {[llength $loaded]} {
  lappend failures "loaded drivers without parasitics: [llength $loaded] ([join [lrange $loaded 0 4] {, }])"
}
if {[llength $partial]} {
  lappend failures "partly annotated drivers: [llength $partial] ([join [lrange $partial 0 4] {, }])"
}

# drivers without a load by cell and pin, a bus counted as one pin
set unloaded {}
foreach name [dict get $drivers unloaded] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    dict incr unloaded port
  } else {
    dict incr unloaded "[get_property [$pin instance] ref_name] [regsub {\[\d+\]$} [$pin port_name] {}]"
  }
}

set sdc constraints/gsel_top_$mode.sdc
if {![file exists $sdc]} { fail "no constraints $sdc" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report $out_dir/flat_${mode}_$corner.rpt
set out [open $report w]
puts $out "netlists [dict get $netlists gsel_part] (u_part0 to u_part3), [dict get $netlists gsel_top]"
puts $out "written from [dict get $databases gsel_part], [dict get $databases gsel_top]"
puts $out "mode $mode, corner $corner, parasitics: [expr {[llength $sources] ? [join $sources {, }] : "none"}]"
if {[llength $omitted]} { puts $out "left out: [join $omitted {, }]" }
puts $out "netlist and SPEF reads: no warning ($read_log)"
puts $out "\ndrivers without parasitics"
puts $out [format "  supply nets         %5d" [llength [dict get $drivers supply]]]
puts $out [format "  without a load      %5d" [llength [dict get $drivers unloaded]]]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $unloaded] {
  puts $out [format "    %6d %s" $count $key]
}
puts $out [format "  with a load         %5d" [llength [dict get $drivers loaded]]]
foreach name [dict get $drivers loaded] { puts $out "    $name" }
puts $out [format "drivers with some loads outside their parasitics %5d" [llength [dict get $groups partial]]]
foreach name [dict get $groups partial] {
  puts $out "    $name, loads outside: [join [dict get $outside $name] {, }]"
}

# setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach {kind slack} [list setup $setup hold $hold] {
  if {$slack < 0} { lappend failures [format "%s %.3f ns" $kind $slack] }
}
puts $out [format "\nsetup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $setup $setup_tns $hold $hold_tns]
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report

# Test-only register clock pins that may go without a clock, as modes, pin pattern and
# reason, one line each. Every other unclocked register or SRAM clock pin fails the run.
set unclocked_allowed {
}

# Clock arrival at every register clock pin of all levels, midway between early and late
# arrival so that the derates do not count as skew. SRAM clock pins are registers here too.
# A pin that no clock reaches reads an arrival of 0, so it is told by its empty clock list.
set arrivals {}
set unclocked {}
set allowed {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![llength $clocks] || $late eq "" || $early eq ""} {
    set reason ""
    foreach {modes pattern text} $unclocked_allowed {
      if {$mode in $modes && [string match $pattern $name]} { set reason $text; break }
    }
    if {$reason eq ""} {
      lappend unclocked $name
    } else {
      dict lappend allowed $reason $name
    }
    continue
  }
  set owner [expr {[regexp {^(u_part\d)/} $name -> partition] ? $partition : "top"}]
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] [list $name $owner [expr {($late + $early) / 2}] $late $early]
  }
}
if {![dict size $arrivals]} { fail "no clock arrival at any register in $mode $corner" }
if {[llength $unclocked]} {
  lappend failures "register clock pins without a clock: [llength $unclocked] ([join [lrange $unclocked 0 4] {, }])"
}

# every sink's arrival, for the clock budget's breakdown by branch
set out [open $out_dir/flat_${mode}_${corner}_arrivals.txt w]
dict for {clock pins} $arrivals {
  foreach pin $pins {
    lassign $pin name owner middle late early
    puts $out [format "%s %s %s %.4f %.4f %.4f" $clock $owner $name $middle $late $early]
  }
}
close $out

# Clock path of every sink of clk, for the clock budget: the partitions' clk pins, each
# sink's branch buffer, its delay buffers in series and the last cell that it shares with
# the partitions' registers. A pin's driver is found across the hierarchy.
proc clock_driver {pin} {
  set found ""
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} { set found $other; break }
  }
  $connected finish
  return $found
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
  }
  return ""
}

proc middle_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# cells from the pin's driver up to the die pin, as name and output arrival, memoized by driver
set upstream {}
proc clock_cells {pin} {
  global upstream
  set driver [clock_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} { return {} }
  set name [get_full_name $driver]
  if {![dict exists $upstream $name]} {
    set cell [$driver instance]
    set input [clock_input $cell]
    set above [expr {$input eq "" ? {} : [clock_cells $input]}]
    dict set upstream $name [linsert $above 0 [list [get_full_name $cell] [middle_arrival $driver]]]
  }
  return [dict get $upstream $name]
}

if {[dict exists $arrivals clk]} {
  set out [open $out_dir/flat_${mode}_${corner}_clock_tree.txt w]
  set shared {}
  foreach partition $partitions {
    set root [sta::find_pin $partition/clk_trunk_root/A]
    puts $out [format "pin %s %.4f" $partition [middle_arrival $root]]
    foreach cell [clock_cells $root] { dict set shared [lindex $cell 0] 1 }
  }
  foreach sink [dict get $arrivals clk] {
    lassign $sink name owner middle
    set cells [clock_cells [sta::find_pin $name]]
    set branch -
    set delays 0
    set common -
    set common_arrival 0
    foreach cell $cells {
      lassign $cell cell_name cell_arrival
      set leaf [lindex [split $cell_name /] end]
      if {[regexp {_(delay|trim)\d+$|^clk_leaf_delay} $leaf]} { incr delays }
      if {$branch eq "-" && [regexp {^clk_branch_[a-z_0-9]+$} $leaf] && ![regexp {_(delay|trim)\d+$} $leaf]} {
        set branch $leaf
      }
      if {$common eq "-" && [dict exists $shared $cell_name]} {
        set common $cell_name
        set common_arrival $cell_arrival
      }
    }
    puts $out [format "sink %s %s %.4f %s %d %s %.4f" $owner $name $middle $branch $delays $common \
      [expr {$common eq "-" ? 0 : $middle - $common_arrival}]]
  }
  close $out
}

set out [open $report a]
puts $out "\nregister clock pins without a clock: [llength $unclocked]"
foreach name $unclocked { puts $out "    $name" }
dict for {reason names} $allowed {
  puts $out "without a clock by exception, [llength $names] pins: $reason"
  foreach name $names { puts $out "    $name" }
}
puts $out [format "\n%-10s %-8s %8s %10s %10s %10s %10s" clock level pins min_ns max_ns skew_ns ocv_ns]
set skews {}
dict for {clock pins} $arrivals {
  foreach owner [concat top $partitions all] {
    set group [expr {$owner eq "all" ? $pins : [lsearch -all -inline -index 1 $pins $owner]}]
    if {![llength $group]} continue
    set sorted [lsort -real -index 2 $group]
    set minimum [lindex $sorted 0 2]
    set maximum [lindex $sorted end 2]
    set late [lindex [lsort -real -index 3 $group] end 3]
    set early [lindex [lsort -real -index 4 $group] 0 4]
    puts $out [format "%-10s %-8s %8d %10.3f %10.3f %10.3f %10.3f" $clock $owner [llength $group] \
      $minimum $maximum [expr {$maximum - $minimum}] [expr {$late - $early}]]
    if {$owner eq "all"} {
      dict set skews $clock [list [expr {$maximum - $minimum}] [lindex $sorted 0 0] [lindex $sorted end 0]]
    }
  }
}
dict for {clock skew} $skews {
  lassign $skew value first last
  puts $out [format "%s: earliest %s, latest %s" $clock $first $last]
  if {$value > $skew_limit} { lappend failures [format "%s skew %.3f ns" $clock $value] }
}
close $out

set skew_text [join [lmap {clock skew} $skews { format "%s skew %.3f" $clock [lindex $skew 0] }] ", "]
set summary [format "%s %s: setup %.3f ns, hold %.3f ns, %s, %d unannotated drivers without a load, report %s" \
  $mode $corner $setup $hold $skew_text [llength [dict get $drivers unloaded]] $report]
if {[llength $omitted]} { append summary ", left out [join $omitted {, }]" }
if {[llength $failures]} { fail "$summary ([join $failures {, }])" }
if {[llength $omitted]} {
  puts "flat_timing: INCOMPLETE $summary"
  exit 2
}
puts "flat_timing: PASS $summary"
