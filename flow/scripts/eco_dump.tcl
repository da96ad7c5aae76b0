# Connectivity of a database for the ECO's cone copy: one line an instance, a pin or a port.
read_db $::env(ECO_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_FILE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y] \t]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out [join [list P [$inst getName] [$mterm getName] [$mterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial]} continue
  puts $out [join [list B [$bterm getName] [$bterm getIoType] [$net getName]] \t]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $out [join [list N [$net getName] [$net getSigType]] \t]
}
close $out
