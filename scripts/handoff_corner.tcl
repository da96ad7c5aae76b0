proc fail {message} {
  puts "handoff_corner: FAIL $message"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_DATABASE HANDOFF_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set database [file normalize $::env(HANDOFF_DATABASE)]
set out [file normalize $::env(HANDOFF_DIR)/$level]
if {![file exists $database]} { fail "no database $database" }
file mkdir $out
cd [file dirname [file dirname [file normalize [info script]]]]

# liberty of one corner
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $suffixes $corner]} { fail "unknown corner $corner" }
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$database holds [$block getName], not $level" }
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  if {$master eq "gsel_part"} {
    lappend libraries $out/../gsel_part/gsel_part_$corner.lib
  } else {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}
foreach library $libraries {
  if {![file exists $library]} { fail "no $corner view $library" }
  read_liberty $library
}

# The flow's OpenRCX rules are nominal. The capacitance is scaled by the spread of the
# kit's maximum and minimum extraction sets, as in the clock slew check.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
set spef $out/${level}_$corner.spef
write_spef $spef

# Timing view from the functional constraints without the clock driver, whose delay
# write_timing_model would add to every arc.
set ::env(GSEL_VIEW_WITHOUT_CLOCK_DRIVER) 1
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set_clock_latency -source 0 [all_clocks]
set view $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
# The inputs' setup and hold constraints with the derates of the paths inside
# (scripts/view_setup.tcl)
source scripts/view_setup.tcl
puts "handoff_corner: [derated_summary [derated_constraints $view [late_check_derate constraints/longlife.tcl]]]"

# write_timing_model gives the supply pins as signal inputs. They are made supply pins
# at the corner's voltage, so that a chip netlist that ties them to its rails links.
set channel [open $view]
set text [read $channel]
close $channel
if {![regexp -line {^([ \t]*)nom_voltage[ \t]*:[ \t]*([0-9.]+);$} $text -> indent voltage]} { fail "$view gives no nom_voltage" }
set maps {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set replacement [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" \
    $name $name [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]]
  if {[regsub $pattern $text $replacement text] != 1} { fail "supply pin $name not found once in $view" }
  append maps [format "\n%svoltage_map (%s, %s);" $indent $name [expr {$type eq "POWER" ? $voltage : "0.0"}]]
}
regsub -line {^[ \t]*nom_voltage[ \t]*:.*$} $text "&$maps" text
set channel [open $view w]
puts -nonewline $channel $text
close $channel

# insertion delay, as the mean of early and late arrival at each sink
proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "min %.3f mean %.3f max %.3f count %d" [lindex $values 0] $mean [lindex $values end] [llength $values]]
}

proc arrival {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} { return "" }
  return [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
}

set report $out/${level}_${corner}_insertion.rpt
set file [open $report w]
puts $file "database $database, corner $corner, mode func, parasitics $spef"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $pins]} { fail "$clock reaches no register" }
  set registers [lmap {pin corners} $pins { sta::time_sta_ui [lindex $corners 1] }]
  puts $file "$clock registers [summary $registers]"

  set srams {}
  set partitions {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    if {![string match *_CLK [get_name $pin]]} continue
    set time [arrival $pin $name]
    if {$time ne ""} { lappend srams $time }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == gsel_part"] -filter "name == clk"] {
    set time [arrival $pin $name]
    if {$time ne ""} { lappend partitions $time }
  }
  if {[llength $srams]} { puts $file "$clock sram_clock_pins [summary $srams]" }
  if {[llength $partitions]} {
    puts $file "$clock partition_clk_pins [summary $partitions]"

    # The partition registers sit behind each clk pin by the partition's own insertion.
    set partition_report $out/../gsel_part/gsel_part_${corner}_insertion.rpt
    if {![file exists $partition_report]} { fail "no partition insertion report $partition_report" }
    set partition_channel [open $partition_report]
    set partition_line [lsearch -inline [split [read $partition_channel] "\n"] "clk registers *"]
    close $partition_channel
    if {![regexp {min (\S+) mean (\S+) max (\S+)} $partition_line -> partition_min partition_mean partition_max]} {
      fail "no register line in $partition_report"
    }
    set partitions [lsort -real $partitions]
    puts $file [format "%s partition_registers min %.3f mean %.3f max %.3f" $clock \
      [expr {[lindex $partitions 0] + $partition_min}] \
      [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions] + $partition_mean}] \
      [expr {[lindex $partitions end] + $partition_max}]]
  }
}
close $file

set channel [open $report]
puts -nonewline [read $channel]
close $channel
puts "handoff_corner: $level $corner written to $out"
