proc fail {message} {
  puts "handoff_physical: FAIL $message"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_DATABASE HANDOFF_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set database [file normalize $::env(HANDOFF_DATABASE)]
set out [file normalize $::env(HANDOFF_DIR)/$level]
if {![file exists $database]} { fail "no database $database" }
file mkdir $out

read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$database holds [$block getName], not $level" }
set dbu [$block getDbUnitsPerMicron]

# netlists, with and without the cells that only the layout needs
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_physical.v
set removed [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $physical_only ? $inst : [continue]}
}]]
puts "handoff_physical: $level netlists, [llength [$block getInsts]] instances, $removed of them physical only"

# The die polygon cut into horizontal slabs, each a rectangle in microns.
proc slabs {block dbu} {
  set vertices [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    if {[lindex $start 0] == [lindex $end 0]} { lappend edges [list [lindex $start 0] [lindex $start 1] [lindex $end 1]] }
  }
  set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
  set rectangles {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings [lsort -integer [lmap edge $edges {
      lassign $edge x y0 y1
      expr {$middle > min($y0, $y1) && $middle < max($y0, $y1) ? $x : [continue]}
    }]]
    foreach {x0 x1} $crossings {
      lappend rectangles [lmap value [list $x0 $bottom $x1 $top] { expr {$value / double($dbu)} }]
    }
  }
  return $rectangles
}

# The abstract obstructs every layer that the block occupies, over the layer's bounding
# box. On the L-shaped top that box covers the notch, so each obstruction is cut to the
# die, and the die's outline is given on the OVERLAP layer, so that the chip can place
# its bias and reference block in the notch.
set lef $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef.full
set slabs [slabs $block $dbu]
set channel [open $lef.full]
set lines [split [read $channel] "\n"]
close $channel
file delete $lef.full
if {[llength $slabs] > 1} {
  set cut {}
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
      lappend cut $line "    LAYER OVERLAP ;"
      foreach slab $slabs { lappend cut [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$slab] }
      continue
    }
    if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0 }
    if {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      foreach slab $slabs {
        lassign $slab sx0 sy0 sx1 sy1
        set box [list [expr {max($x0, $sx0)}] [expr {max($y0, $sy0)}] [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}]]
        if {[lindex $box 0] < [lindex $box 2] && [lindex $box 1] < [lindex $box 3]} {
          lappend cut [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$box]
        }
      }
      continue
    }
    lappend cut $line
  }
  set lines $cut
}
set channel [open $lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "handoff_physical: $level abstract with [llength $slabs] outline rectangles"
