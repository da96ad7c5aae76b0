proc fail {message} {
  puts "handoff_tables: FAIL $message"
  exit 1
}

foreach name {HANDOFF_LEVEL HANDOFF_DATABASE HANDOFF_DIR} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set out [file normalize $::env(HANDOFF_DIR)/$level]
set database [file normalize $::env(HANDOFF_DATABASE)]
if {![file exists $database]} { fail "no database $database" }
file mkdir $out
set tables $out/${level}_tables.rst
set file [open $tables w]

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc table {title widths header rows} {
  puts $::file ".. list-table:: $title"
  puts $::file "   :header-rows: 1"
  puts $::file "   :widths: $widths\n"
  foreach row [concat [list $header] $rows] {
    set prefix "   * - "
    foreach cell $row {
      puts $::file "$prefix$cell"
      set prefix "     - "
    }
  }
  puts $::file ""
}

read_db $database
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
puts $file "$level\n[string repeat ~ [string length $level]]\n"
puts $file "From [file tail $database], outline [microns $width] x [microns $height] um.\n"

# notch: the part of the bounding box outside the die polygon
set vertices [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$vertices size]} {incr i} {
  lappend corners [list [[$vertices get $i] getX] [[$vertices get $i] getY]]
}
set inner [lmap corner $corners {
  lassign $corner x y
  expr {$x > 0 && $x < $width && $y > 0 && $y < $height ? $corner : [continue]}
}]
set notch {}
if {[llength $inner] == 1} {
  lassign [lindex $inner 0] notch_x notch_y
  set notch [list $notch_x $notch_y $width $height]
} elseif {[llength $inner] > 1} {
  fail "$level outline has [llength $inner] inner corners"
}

# signal pins by edge, one row a bus
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$y0 == 0} {
        set edge south
        set along [expr {($x0 + $x1) / 2}]
      } elseif {$x0 == 0} {
        set edge west
        set along [expr {($y0 + $y1) / 2}]
      } elseif {$y1 == $height} {
        set edge north
        set along [expr {($x0 + $x1) / 2}]
      } elseif {$x1 == $width} {
        set edge east
        set along [expr {($y0 + $y1) / 2}]
      } else {
        set edge "inside or notch"
        set along [expr {($x0 + $x1) / 2}]
      }
      set across [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
      set deep [expr {$edge in {west east} ? [$box getDX] : [$box getDY]}]
      dict lappend groups [list $base $edge [[$box getTechLayer] getName]] [list $along $name "[microns $across] x [microns $deep]"]
    }
  }
}
set rows {}
dict for {key pins} $groups {
  lassign $key base edge layer
  set pins [lsort -integer -index 0 $pins]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set span [microns [lindex $first 0]]
  set order ""
  if {[llength $pins] > 1} {
    append span " to [microns [lindex $last 0]]"
    set order "``[lindex $first 1]``"
  }
  set sizes [join [lsort -unique [lmap pin $pins { lindex $pin 2 }]] ", "]
  lappend rows [list [lsearch {west south north east "inside or notch"} $edge] [lindex $first 0] \
    [list "``$base``" $edge $layer $sizes [llength $pins] $span $order]]
}
set rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] { lindex $row 2 }]
table "$level signal pins" "20 9 10 14 7 22 18" {port edge layer "width x depth (um)" pins "position (um)" "lowest bit"} $rows

# supply pins: straps of each net by layer and direction
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      set thickness [expr {$horizontal ? [$box getDY] : [$box getDX]}]
      set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set from [expr {$horizontal ? [$box xMin] : [$box yMin]}]
      set to [expr {$horizontal ? [$box xMax] : [$box yMax]}]
      dict lappend straps [list [[$box getTechLayer] getName] [expr {$horizontal ? "horizontal" : "vertical"}] $thickness] \
        [list $centre $from $to]
    }
  }
  dict for {key boxes} $straps {
    lassign $key layer direction thickness
    set centres [lsort -integer -unique [lmap box $boxes { lindex $box 0 }]]
    set ends [lsort -unique [lmap box $boxes { list [microns [lindex $box 1]] [microns [lindex $box 2]] }]]
    set axis [expr {$direction eq "horizontal" ? "y" : "x"}]
    set pitches [lsort -integer -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] { expr {$b - $a} }]]
    set placement "$axis [microns [lindex $centres 0]]"
    if {[llength $centres] > 1} {
      append placement " to [microns [lindex $centres end]], pitch [join [lmap pitch $pitches { microns $pitch }] { or }]"
    }
    lappend rows [list "``[$bterm getName]``" $layer $direction [microns $thickness] [llength $centres] $placement \
      [join [lmap end $ends { join $end " to " }] ", "]]
  }
}
table "$level supply pins" "8 12 12 8 8 30 22" {net layer direction "width (um)" straps centres "extent (um)"} $rows

# notch and the distance to it of every cell and pin
if {[llength $notch]} {
  lassign $notch notch_x notch_y
  set nearest ""
  set nearest_gap $width
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set gap_x [expr {max(0, $notch_x - [$box xMax])}]
    set gap_y [expr {max(0, $notch_y - [$box yMax])}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap_x > 0 && $gap_y > 0} { set gap [expr {hypot($gap_x, $gap_y)}] }
    if {$gap < $nearest_gap} {
      set nearest_gap $gap
      set nearest [$inst getName]
    }
  }
  set off_edge 0
  dict for {key pins} $groups {
    if {[lindex $key 1] eq "inside or notch"} { incr off_edge [llength $pins] }
  }
  puts $file "The notch is x [microns $notch_x] to [microns $width] um, y [microns $notch_y] to [microns $height] um\
    ([microns [expr {$width - $notch_x}]] x [microns [expr {$height - $notch_y}]] um). The nearest instance to it is\
    ``$nearest`` at [microns $nearest_gap] um, and $off_edge signal pins lie off the outer edges.\n"
}
# clock insertion delay from the corner sessions
set rows {}
foreach corner {slow typ fast} {
  set report $out/${level}_${corner}_insertion.rpt
  if {![file exists $report]} { fail "no insertion report $report" }
  set channel [open $report]
  foreach line [lrange [split [read $channel] "\n"] 1 end] {
    if {[regexp {^(\S+) (\S+) min (\S+) mean (\S+) max (\S+)} $line -> clock sinks minimum mean maximum]} {
      dict set rows [list $clock $sinks] $corner "$mean ($minimum to $maximum)"
    }
  }
  close $channel
}
set names {registers "registers" sram_clock_pins "SRAM clock pins" partition_clk_pins "partition ``clk`` pins" \
  partition_registers "partition registers"}
table "$level clock insertion delay (ns)" "12 24 21 21 21" {clock sinks slow typ fast} [lmap {key corners} $rows {
  lassign $key clock sinks
  list "``$clock``" [dict get $names $sinks] {*}[lmap corner {slow typ fast} {
    expr {[dict exists $corners $corner] ? [dict get $corners $corner] : "-"}
  }]
}]

close $file
puts "handoff_tables: $level tables written to $tables"
