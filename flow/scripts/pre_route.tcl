# Antenna repair after detailed routing may need a diode on a trunk net, and a
# dont_touch net refuses the connection (ODB-0373). Timing repair is over by now, so the
# trunk nets are released. Their buffers stay fixed.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setDoNotTouch 0
  }
}
