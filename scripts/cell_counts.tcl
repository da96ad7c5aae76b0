if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "cell_counts: FAIL no database in CHECK_DB"
  exit 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Fill, decap, tap, end and antenna diode cells carry no logic. A hardened partition
# counts as a macro at the top.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set total 0
set standard 0
set physical 0
set macros 0
foreach inst [$block getInsts] {
  incr total
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  } elseif {[$master getType] in $physical_types} {
    incr physical
  } else {
    incr standard
  }
}

puts "cell_counts: [$block getName] $::env(CHECK_DB)"
puts "cell_counts: total $total"
puts "cell_counts: standard cells $standard"
puts "cell_counts: physical only $physical"
puts "cell_counts: macros $macros"
