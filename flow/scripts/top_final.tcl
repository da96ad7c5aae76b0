# The L outline leaves system obstructions over the notch, which the final report can't
# delete before it writes the DEF (ODB-1111). They are made ordinary obstructions. The
# notch stays empty, since nothing was placed or routed there.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} { $obstruction setIsSystemReserved 0 }
}
