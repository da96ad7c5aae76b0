proc fail {message} {
  puts "check_clock_slew: FAIL $message"
  exit 1
}

foreach name {CHECK_DB CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit [expr {[info exists ::env(CHECK_SLEW_LIMIT)] ? $::env(CHECK_SLEW_LIMIT) : 0.4}]
if {![file exists $::env(CHECK_DB)]} { fail "no database $::env(CHECK_DB)" }
cd [file dirname [file dirname [file normalize [info script]]]]
set folder [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]

# liberty of one corner
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C} typ {typ_1p20V_25C typ_1p20V_25C}}
if {![dict exists $suffixes $corner]} { fail "unknown corner $corner" }
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set level [$block getName]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  if {$master eq "gsel_part"} {
    lappend libraries build/flow/gsel_part/views/gsel_part_$corner.lib
  } else {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
  }
}
foreach library $libraries {
  if {![file exists $library]} { fail "no $corner view $library" }
  read_liberty $library
}

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)]} {
  if {![file exists $::env(CHECK_SPEF)]} { fail "no parasitics $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  # The flow's rules are nominal. The capacitance is scaled by the spread of the kit's
  # maximum and minimum extraction sets against their nominal one (1.113 and 0.881 on this
  # layout), because their absolute values are 2.7 times the flow's on the same layout.
  set rule_file $platform/rcx_patterns.rules
  set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rule_file
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  set spef $folder/spef/${level}_$corner.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $rule_file], capacitance x$scale, written to $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the database has no routed clock net"
}

set sdc constraints/${level}_$mode.sdc
if {![file exists $sdc]} { fail "no constraints $sdc" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every pin on a clock net, with the clock source ports
set pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set pins [get_full_name $source] $source }
}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] { dict set pins [get_full_name $pin] $pin }
}
set registers [llength [all_registers -clock_pins]]
if {![dict size $pins] || !$registers} { fail "no clock network found in $level" }

set report $folder/clock_slew_${level}_${mode}_$corner.rpt
file mkdir $folder
set out [open $report w]
puts $out "database $::env(CHECK_DB)"
puts $out "level $level, mode $mode, corner $corner, parasitics $parasitics"
puts $out "liberty [join [lmap library $libraries { file tail $library }] {, }]"
puts $out "limit $limit ns, [dict size $pins] clock pins, $registers register clock pins"

# A clock net that lost its parasitics on the way through the SPEF would show a low slew.
set unannotated {}
if {![string match estimated* $parasitics]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  foreach line [split $listing "\n"] {
    set name [lindex $line 0]
    if {[dict exists $pins $name]} { lappend unannotated $name }
  }
  puts $out "clock net drivers without parasitics: [llength $unannotated] [lrange $unannotated 0 9]"
}

set worst {}
set over 0
dict for {name pin} $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { fail "no slew at $name" }
  lappend worst [list $name $slew]
  if {$slew > $limit} { incr over }
}
set worst [lsort -real -decreasing -index 1 $worst]
puts $out [format "\n%-70s %8s" pin slew_ns]
foreach item [lrange $worst 0 [expr {min(199, max(19, $over - 1))}]] {
  lassign $item name slew
  puts $out [format "%-70s %8.3f%s" $name $slew [expr {$slew > $limit ? "  over" : ""}]]
}
close $out

set maximum [lindex $worst 0 1]
set summary [format "%s %s %s: worst %.3f ns at %s, %d of %d clock pins over %.3f ns, parasitics %s" \
  $level $mode $corner $maximum [lindex $worst 0 0] $over [dict size $pins] $limit $parasitics]
if {[llength $unannotated]} {
  append summary ", [llength $unannotated] clock net drivers without parasitics ([join [lrange $unannotated 0 3] {, }])"
}
if {$over || [llength $unannotated]} { fail $summary }
puts "check_clock_slew: PASS $summary"
