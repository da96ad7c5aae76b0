foreach name {FLAT_NETLIST_DB FLAT_NETLIST_FILE} {
  if {![info exists ::env($name)]} { puts "flat_netlist: FAIL $name is not set"; exit 1 }
}
set database $::env(FLAT_NETLIST_DB)
set netlist $::env(FLAT_NETLIST_FILE)
if {![file exists $database]} { puts "flat_netlist: FAIL no database $database"; exit 1 }
read_db $database
set block [ord::get_db_block]

# Only masters without a single signal connection are left out (the fillers). The
# antenna diodes stay, because the SPEF extracted from this database has a node on
# each diode pin, and a netlist without them leaves the SPEF reader those nets in part.
set unconnected {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] { dict set unconnected [$master getName] 1 }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $unconnected $master]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict unset unconnected $master
      break
    }
  }
}

# written beside and renamed, so that a run reading the old netlist never sees half a file
file mkdir [file dirname $netlist]
set partial $netlist.[pid]
write_verilog -remove_cells [dict keys $unconnected] $partial
file rename -force $partial $netlist
puts "flat_netlist: [$block getName] written from $database to $netlist"
