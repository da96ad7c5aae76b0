# Netlist and placement-estimate parasitics of one level's clock-tree database, so that
# scripts/flat_timing.tcl can judge the trees of both levels before routing.
foreach name {CTS_LEVEL CTS_CORNER} {
  if {![info exists ::env($name)]} { puts "cts_views: FAIL $name is not set"; exit 1 }
}
set level $::env(CTS_LEVEL)
set corner $::env(CTS_CORNER)
cd [file dirname [file dirname [file normalize [info script]]]]
set database build/flow/$level/results/4_cts.odb
if {![file exists $database]} { puts "cts_views: FAIL no $database"; exit 1 }
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow/platforms/ihp-sg13g2
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_db $database
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
source $platform/setRC.tcl
set_wire_rc -clock -layer Metal4

set out build/checks/cts
file mkdir $out
# the flow's helpers expect its folders to be named
foreach name {REPORTS_DIR LOG_DIR RESULTS_DIR OBJECTS_DIR} {
  if {![info exists ::env($name)]} { set ::env($name) [file normalize $out] }
}
source $flow/scripts/util.tcl
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/$level.v
estimate_parasitics -placement -spef_file $out/${level}_$corner.spef
puts "cts_views: $level $corner written to $out"
