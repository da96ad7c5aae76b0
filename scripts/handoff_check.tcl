foreach name {HANDOFF_LEVEL HANDOFF_VIEW HANDOFF_DATABASE HANDOFF_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "handoff_check: FAIL $name is not set"
    exit 1
  }
}
set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out [file normalize $::env(HANDOFF_DIR)/$level]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set openroad [expr {[info commands ord::get_db] ne ""}]

proc verdict {status detail} {
  puts "handoff_check: $status $::level $::view $detail"
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc require {args} {
  foreach file $args {
    if {![file exists $file]} { verdict FAIL "missing $file" }
  }
}

# Runs a step with its messages captured. Any warning or error fails the view, since a
# name that a reader skips is only reported as a warning.
proc quietly {step body {expected ""}} {
  if {$::openroad} { utl::teeStringBegin } else { sta::redirect_string_begin }
  set failed [catch {uplevel 1 $body} message]
  set text [expr {$::openroad ? [utl::teeStringEnd] : [sta::redirect_string_end]}]
  if {!$::openroad} { puts -nonewline $text }
  set complaints [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error|not found}]
  if {$expected ne ""} { set complaints [lsearch -all -inline -not -regexp $complaints $expected] }
  if {$failed} { lappend complaints $message }
  if {[llength $complaints]} {
    verdict FAIL "$step: [llength $complaints] messages, first: [lindex $complaints 0]"
  }
  return $message
}

proc corner_libraries {corner} {
  set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
  lassign [dict get $suffixes $corner] cell_suffix sram_suffix
  set libraries [list $::platform/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach sram $::srams { lappend libraries $::sram_dir/lib/${sram}_$sram_suffix.lib }
  if {$::level eq "gsel_top"} { lappend libraries $::out/../gsel_part/gsel_part_$corner.lib }
  return $libraries
}

proc kit_lefs {} {
  set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
  foreach sram $::srams { lappend lefs $::sram_dir/lef/$sram.lef }
  return $lefs
}

# whether a box lies within the union of disjoint outline rectangles
proc inside {box outline} {
  lassign $box x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach rectangle $outline {
    lassign $rectangle ox0 oy0 ox1 oy1
    set dx [expr {min($x1, $ox1) - max($x0, $ox0)}]
    set dy [expr {min($y1, $oy1) - max($y0, $oy0)}]
    if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
  }
  return [expr {$area <= 0}]
}

# a netlist linked against one corner, with the LEFs in openroad
proc link_netlist {netlist corner} {
  set libraries [corner_libraries $corner]
  set lefs [expr {$::openroad ? [kit_lefs] : {}}]
  if {$::openroad && $::level eq "gsel_top"} { lappend lefs $::out/../gsel_part/gsel_part.lef }
  require $netlist {*}$libraries {*}$lefs

  # In openroad the netlist is linked to the LEF masters before any Liberty is read,
  # because the kit's Liberty has no supply pins and every supply connection would be
  # reported as missing. The masters' want of a Liberty cell at that point is expected,
  # and every instance is held to have one below.
  if {$::openroad} {
    foreach lef $lefs { read_lef $lef }
    quietly "read $netlist" {
      read_verilog $netlist
      link_design $::level
    } {ORD-2011}
    foreach library $libraries { read_liberty $library }
  } else {
    foreach library $libraries { read_liberty $library }
    quietly "read $netlist" {
      read_verilog $netlist
      if {![link_design -no_black_boxes $::level]} { error "$::level does not link" }
    }
  }
  set instances [get_cells *]
  set unresolved [lmap instance $instances {
    expr {[get_property $instance liberty_cell] eq "" ? [get_full_name $instance] : [continue]}
  }]
  if {[llength $unresolved]} {
    verdict FAIL "[llength $unresolved] of [llength $instances] instances without a cell, first [lindex $unresolved 0]"
  }
  return [llength $instances]
}

switch -glob $view {
  abstract {
    # LEF with the kit's technology and cells, and the Liberty view of every corner
    set lef $out/$level.lef
    set corners {slow typ fast}
    set views [lmap corner $corners { set file $out/${level}_$corner.lib }]
    require {*}[kit_lefs] $lef {*}$views
    foreach file [kit_lefs] { read_lef $file }
    quietly "read $lef" { read_lef $lef }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} { verdict FAIL "$lef defines no $level" }
    if {[$master getType] ne "BLOCK"} { verdict FAIL "$level is of class [$master getType]" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # The outline is the OVERLAP rectangles where given, else the macro's size. Every
    # obstruction and pin must lie within it, and every signal pin on its outer edge.
    set outline {}
    set obstructions {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "OVERLAP"} { lappend outline $rectangle } else { lappend obstructions [list $layer {*}$rectangle] }
    }
    if {![llength $outline]} { set outline [list [list 0 0 $width $height]] }

    # The outline must cover exactly the final database's die.
    set database [file normalize $::env(HANDOFF_DATABASE)]
    require $database
    set final [odb::dbDatabase_create]
    odb::read_db $final $database
    set die [[[$final getChip] getBlock] getDieAreaPolygon]
    set vertices [$die getPoints]
    set die_area 0.0
    for {set i 0} {$i < [$vertices size]} {incr i} {
      set this [$vertices get $i]
      set next [$vertices get [expr {($i + 1) % [$vertices size]}]]
      set die_area [expr {$die_area + double([$this getX]) * [$next getY] - double([$next getX]) * [$this getY]}]
    }
    set die_area [expr {abs($die_area) / 2}]
    set outline_area [tcl::mathop::+ {*}[lmap rectangle $outline {
      lassign $rectangle x0 y0 x1 y1
      expr {double($x1 - $x0) * ($y1 - $y0)}
    }]]
    set die_box [$die getEnclosingRect]
    if {$outline_area != $die_area || [$die_box dx] != $width || [$die_box dy] != $height} {
      verdict FAIL [format "outline of %.3f mm2 in a %.2f x %.2f um box, the die is %.3f mm2 in %.2f x %.2f um" \
        [expr {$outline_area / $dbu / $dbu / 1e6}] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
        [expr {$die_area / $dbu / $dbu / 1e6}] [expr {[$die_box dx] / double($dbu)}] [expr {[$die_box dy] / double($dbu)}]]
    }

    set outside [lmap obstruction $obstructions {
      expr {[inside [lrange $obstruction 1 end] $outline] ? [continue] : $obstruction}
    }]
    if {[llength $outside]} { verdict FAIL "[llength $outside] obstructions outside the outline, first [lindex $outside 0]" }
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies $name; continue }
      dict set lef_pins $name [string tolower [$mterm getIoType]]
      set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
      if {![llength $boxes]} { verdict FAIL "pin $name has no shape" }
      foreach box $boxes {
        set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
        if {!$edge || ![inside $rectangle $outline]} { verdict FAIL "pin $name at $rectangle is not on the outline's outer edge" }
      }
    }
    if {[lsort $supplies] ne {VDD VSS}} { verdict FAIL "supply pins [lsort $supplies], VDD and VSS expected" }

    foreach corner $corners file $views {
      quietly "read $file" { read_liberty $file }
      set library [get_libs -quiet ${level}_$corner]
      if {$library eq ""} { verdict FAIL "$file holds no library ${level}_$corner" }
      set cell [$library find_liberty_cell $level]
      if {$cell eq "NULL"} { verdict FAIL "$file holds no cell $level" }
      set lib_pins {}
      set clocks {}
      foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        if {[$pin is_bus]} continue
        set name [get_property $pin name]
        dict set lib_pins $name [get_property $pin direction]
        if {[get_property $pin is_clock]} { lappend clocks $name }
      }
      set lib_supplies {}
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} { lappend lib_supplies [$port name] }
      }
      $ports finish
      if {[lsort $lib_supplies] ne [lsort $supplies]} { verdict FAIL "$file has supply pins [lsort $lib_supplies]" }
      if {[lsort [dict keys $lib_pins]] ne [lsort [dict keys $lef_pins]]} {
        set missing [lmap name [dict keys $lef_pins] { expr {[dict exists $lib_pins $name] ? [continue] : $name} }]
        set extra [lmap name [dict keys $lib_pins] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
        verdict FAIL "$file and $lef differ in pins: [llength $missing] only in the LEF ([lrange $missing 0 3]), [llength $extra] only in the Liberty ([lrange $extra 0 3])"
      }
      dict for {name direction} $lef_pins {
        if {[dict get $lib_pins $name] ne $direction} { verdict FAIL "$name is $direction in the LEF and [dict get $lib_pins $name] in $file" }
      }
      set roles {}
      foreach arcs [$cell timing_arc_sets] { dict incr roles [$arcs role] }
      foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
        if {![dict exists $roles $role]} { verdict FAIL "$file has no $role arc" }
      }
      lappend summary "$corner [dict get $roles setup] setup, [dict get $roles {Reg Clk to Q}] clock to output arcs, clocks [join [lsort $clocks] {, }]"
    }
    verdict PASS [format "%s: %s, %.2f x %.2f um, %d outline rectangles, %d signal pins, supplies %s; %s" \
      [file tail $lef] [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
      [llength $outline] [dict size $lef_pins] [join $supplies {, }] [join $summary {; }]]
  }

  netlist - physical {
    set netlist [expr {$view eq "netlist" ? "$out/$level.v" : "$out/${level}_physical.v"}]
    set count [link_netlist $netlist slow]
    verdict PASS "[file tail $netlist]: $count instances linked, every one to a cell"
  }

  sdc_* {
    set mode [string range $view 4 end]
    set sdc $out/${level}_$mode.sdc
    require $sdc
    link_netlist $out/$level.v slow
    quietly "read $sdc" { read_sdc $sdc }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {![llength $clocks]} { verdict FAIL "$sdc defines no clock" }
    verdict PASS "[file tail $sdc] on [file tail $level.v]: every name found, clocks [join $clocks {, }]"
  }

  spef_* {
    # The SPEF names every antenna diode, so it is read with the netlist that holds them.
    set corner [string range $view 5 end]
    set spef $out/${level}_$corner.spef
    require $spef
    link_netlist $out/${level}_physical.v $corner
    quietly "read $spef" { read_spef $spef }

    set channel [open $spef]
    set nets 0
    while {[gets $channel line] >= 0} {
      if {[string match {\*D_NET *} $line]} { incr nets }
    }
    close $channel

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [split [sta::redirect_string_end] "\n"]

    # Every line is a count, a driver or a load under a partly annotated driver. A line
    # that is none of them fails the view.
    set section ""
    set expected {}
    set drivers {unannotated {} partial {}}
    foreach line $listing {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set expected unannotated $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set expected partial $count
      } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict lappend drivers $section $name
      } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
        continue
      } else {
        verdict FAIL "unread line in the annotation report: $line"
      }
    }
    foreach section {unannotated partial} {
      if {![dict exists $expected $section]} { verdict FAIL "the annotation report gives no $section count" }
      if {[dict get $expected $section] != [llength [dict get $drivers $section]]} {
        verdict FAIL "the annotation report counts [dict get $expected $section] $section drivers and lists [llength [dict get $drivers $section]]"
      }
    }
    if {[llength [dict get $drivers partial]]} {
      verdict FAIL "[llength [dict get $drivers partial]] partly annotated drivers, first [lindex [dict get $drivers partial] 0]"
    }

    # A driver without parasitics passes only on a supply net or on a net with no load,
    # whose wire, if any, has no sink to delay.
    set block [ord::get_db_block]
    set supplies 0
    set unloaded {}
    set loaded {}
    foreach name [dict get $drivers unannotated] {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      } else {
        verdict FAIL "unannotated driver $name is not in the netlist"
      }
      if {$net eq "NULL"} { set net "" }
      set db_net [expr {$net eq "" ? "NULL" : [$block findNet [get_full_name $net]]}]
      set types [expr {$db_net eq "NULL" ? {} : [lsort -unique [lmap iterm [$db_net getITerms] { [$iterm getMTerm] getSigType }]]}]
      if {[llength $types] && [lindex $types 0] in {POWER GROUND} && [llength $types] == 1} {
        incr supplies
        continue
      }
      set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction != input"]]}]
      if {$loads} {
        lappend loaded $name
      } else {
        dict incr unloaded [expr {$pin eq "" ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      }
    }
    if {[llength $loaded]} { verdict FAIL "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 2]" }
    set left [join [lmap {cell count} $unloaded { list $count $cell }] {, }]
    verdict PASS "[file tail $spef]: $nets nets in the file, every driver with a load annotated, $supplies supply nets and [tcl::mathop::+ 0 {*}[dict values $unloaded]] drivers without a load left out ($left)"
  }

  default {
    verdict FAIL "unknown view $view"
  }
}
