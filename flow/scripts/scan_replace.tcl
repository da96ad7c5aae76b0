# Replace before the power grid is built, since scan_replace fails on IHP once it is.
# Stitching waits for global placement, so only the enables are connected here.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan: $replaced flip-flops replaced, enables on scan_en"

# Exceptions on the replaced registers now point at deleted instances, and would be
# written out empty. Read the constraints again onto the new ones.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
