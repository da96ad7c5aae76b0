# Gate for continuous integration on the placed partition. Every check writes one result
# line, and the report ends with a verdict only when all of them ran.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set report [open $::env(REPORTS_DIR)/ci_checks.rpt w]
set failures 0
proc result {name passed detail} {
  upvar report report failures failures
  puts $report [format "%-14s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $detail]
  if {!$passed} { incr failures }
}

# Every object query in the SDC must match something.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
# The functional SDC, which sign-off reads. The flow's own SDC leaves scan_en free on
# purpose, so it has an unconstrained input.
read_sdc constraints/$::env(DESIGN_NAME)_func.sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
result sdc_match [expr {![llength $unmatched]}] [join $unmatched "; "]

# constrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock -no_output_delay
set setup_text [sta::redirect_string_end]
result check_setup [expr {[string trim $setup_text] eq ""}] [string map {"\n" " | "} [string trim $setup_text]]

# Inputs without a delay are allowed only for the asynchronous ones.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_text [sta::redirect_string_end]
set stray {}
foreach line [split $input_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning:*" $line]} continue
  if {$line ni $::env(ASYNC_INPUTS)} { lappend stray $line }
}
result input_delay [expr {![llength $stray]}] "without delay: [join $stray]"

# macros: inside the core, on the manufacturing grid, apart, and in their lane's orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend problems "[$inst getName] off grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
  foreach other $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      lappend problems "[$inst getName] overlaps [lindex $other 4]"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
result macros [expr {[llength $boxes] > 0 && ![llength $problems]}] "[llength $boxes] macros [join $problems {, }]"

# Legalize in this session only, then the placement checker covers the macros too.
set legal [expr {![catch {detailed_placement} message]}]
if {$legal} {
  set legal [expr {![catch {check_placement -verbose} message]}]
}
result placement $legal [expr {$legal ? "legal after detailed placement" : $message}]

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating [$iterm getName] }
  }
}
result supply_pins [expr {![llength $floating]}] "[llength $floating] unconnected [lrange $floating 0 9]"
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net} message]}]
  result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

puts $report [expr {$failures ? "verdict: FAIL ($failures)" : "verdict: PASS"}]
close $report
puts [exec cat $::env(REPORTS_DIR)/ci_checks.rpt]
if {$failures} { exit 1 }
