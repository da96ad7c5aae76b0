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
set results build/flow

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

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

# netlists of both levels, linked flat
set part_netlist [setting FLAT_PART_NETLIST $results/gsel_part/results/6_final.v]
set top_netlist [setting FLAT_TOP_NETLIST $results/gsel_top/results/6_final.v]
foreach netlist [list $part_netlist $top_netlist] {
  if {![file exists $netlist]} { fail "no netlist $netlist" }
  read_verilog $netlist
}
if {![link_design gsel_top]} { fail "gsel_top does not link with $part_netlist" }
set partitions [lsort [lmap cell [get_cells u_part*] { get_full_name $cell }]]
if {[llength $partitions] != 4} { fail "[llength $partitions] partitions linked, 4 expected" }

# Parasitics of each level at this corner: the checks' own extraction first, then the
# flow's final SPEF, which is extracted with nominal rules only.
set omitted {}
set sources {}
foreach level {gsel_top gsel_part} {
  set spef ""
  foreach candidate [list [setting FLAT_SPEF_$level ""] build/checks/spef/${level}_$corner.spef \
                         $results/$level/results/6_final.spef] {
    if {$candidate ne "" && [file exists $candidate]} { set spef $candidate; break }
  }
  if {$spef eq ""} {
    lappend omitted "parasitics of $level"
    continue
  }
  if {[string match *6_final.spef $spef]} { lappend omitted "$corner RC of $level (nominal SPEF read)" }
  if {$level eq "gsel_top"} {
    read_spef $spef
  } else {
    foreach partition $partitions { read_spef -path $partition $spef }
  }
  lappend sources "$level [file tail $spef]"
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]

set sdc constraints/gsel_top_$mode.sdc
if {![file exists $sdc]} { fail "no constraints $sdc" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set report build/checks/flat_${mode}_$corner.rpt
file mkdir build/checks
set out [open $report w]
puts $out "netlists $part_netlist (u_part0 to u_part3), $top_netlist"
puts $out "mode $mode, corner $corner, parasitics: [expr {[llength $sources] ? [join $sources {, }] : "none"}]"
if {[llength $omitted]} { puts $out "left out: [join $omitted {, }]" }
puts $out $annotation

# setup and hold
set failures {}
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

# Clock arrival at every register clock pin of all levels, midway between early and late
# arrival so that the derates do not count as skew. SRAM clock pins are registers here too.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  set name [get_full_name $pin]
  set owner [expr {[regexp {^(u_part\d)/} $name -> partition] ? $partition : "top"}]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [list $name $owner [expr {($late + $early) / 2}] $late $early]
  }
}
if {![dict size $arrivals]} { fail "no clock arrival at any register in $mode $corner" }

# every sink's arrival, for the clock budget's breakdown by branch
set out [open build/checks/flat_${mode}_${corner}_arrivals.txt w]
dict for {clock pins} $arrivals {
  foreach pin $pins {
    lassign $pin name owner middle late early
    puts $out [format "%s %s %s %.4f %.4f %.4f" $clock $owner $name $middle $late $early]
  }
}
close $out

set out [open $report a]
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
set summary [format "%s %s: setup %.3f ns, hold %.3f ns, %s, report %s" $mode $corner $setup $hold $skew_text $report]
if {[llength $omitted]} { append summary ", left out [join $omitted {, }]" }
if {[llength $failures]} { fail "$summary ([join $failures {, }])" }
if {[llength $omitted]} {
  puts "flat_timing: INCOMPLETE $summary"
  exit 2
}
puts "flat_timing: PASS $summary"
