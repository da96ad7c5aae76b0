proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_DATABASE HANDOFF_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set database [file normalize $::env(HANDOFF_DATABASE)]
set out [file normalize $::env(HANDOFF_DIR)/$level]
cd [file dirname [file dirname [file normalize [info script]]]]
set sdc constraints/${level}_$mode.sdc
foreach file [list $database $sdc] {
  if {![file exists $file]} { fail "no $file" }
}

# all three corners, so that each budget's reference register lies nearest the mean
# clock arrival at every corner
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
define_corners {*}[dict keys $suffixes]
read_db $database
set block [ord::get_db_block]
set macros [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
dict for {corner suffix} $suffixes {
  lassign $suffix cell_suffix sram_suffix
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $macros {
    if {$master eq "gsel_part"} {
      lappend libraries $out/../gsel_part/gsel_part_$corner.lib
    } else {
      lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
    }
  }
  set spef $out/${level}_$corner.spef
  foreach file [concat $libraries [list $spef]] {
    if {![file exists $file]} { fail "no $file" }
  }
  foreach library $libraries { read_liberty -corner $corner $library }
  read_spef -corner $corner $spef
}

# The project's SDC sources the long-life grade and resolves every budget's reference
# pin, so the written copy stands alone.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set written $out/${level}_$mode.sdc
write_sdc -no_timestamp $written.body
set channel [open $written.body]
set body [read $channel]
close $channel
file delete $written.body
set channel [open $written w]
puts $channel "# $level, mode $mode, written from $sdc on [file tail $database]"
puts -nonewline $channel $body
close $channel

foreach command {create_clock set_timing_derate set_max_transition set_input_delay set_output_delay} {
  set count [regexp -all -line "^$command " $body]
  if {!$count && $command in {create_clock set_timing_derate set_max_transition}} { fail "$written has no $command" }
  lappend counts "$count $command"
}
puts "handoff_sdc: $level $mode written to $written ([join $counts {, }])"
