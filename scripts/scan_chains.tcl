# SCAN_DB and SCAN_OUT name the database and the output folder. At the top, SCAN_PART
# names the partition's output folder, whose chains continue through each partition.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(SCAN_OUT)
set errors 0

proc fail {message} {
  global errors
  puts "scan chains: error: $message"
  incr errors
}

proc master_of {inst} { return [[$inst getMaster] getName] }

proc pin_of {iterm} { return [[$iterm getMTerm] getName] }

proc is_flop {inst} { return [regexp {^sg13g2_s?df} [master_of $inst]] }

proc is_scan_flop {inst} { return [expr {[$inst findITerm SCD] ne "NULL"}] }

# Buffers and delay cells pass a bit unchanged, inverters flip it.
proc repeater {inst} {
  set master [master_of $inst]
  if {[regexp {^sg13g2_(buf|dlygate4sd[123])_} $master]} { return [list A X 0] }
  if {[regexp {^sg13g2_inv_} $master]} { return [list A Y 1] }
  return ""
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [list pin $iterm] }
  }
  return ""
}

# Where a chain bit goes from this net: SCD pins, a partition's scan input or a scan
# output port, found through repeaters. A well-formed chain link has exactly one.
proc chain_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [pin_of $iterm]
      if {$pin eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list flop $inst $parity]
      } elseif {[master_of $inst] eq "gsel_part" && [string match "scan_in*" $pin]} {
        lappend found [list part $iterm $parity]
      } elseif {$pin eq "A"} {
        set through [repeater $inst]
        if {$through ne ""} {
          set next [[$inst findITerm [lindex $through 1]] getNet]
          if {$next ne "NULL"} { lappend queue [list $next [expr {$parity ^ [lindex $through 2]}]] }
        }
      }
    }
  }
  return $found
}

# Source of a net back through repeaters: a flop, a tie, a port or nothing known.
proc source_of {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none - 0] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none - 0] }
    lassign $driver kind object
    if {$kind eq "port"} { return [list port $object $parity] }
    set inst [$object getInst]
    set pin [pin_of $object]
    set master [master_of $inst]
    if {[is_flop $inst] && $pin eq "Q"} { return [list flop [$inst getName] $parity] }
    if {[is_flop $inst] && $pin eq "Q_N"} { return [list flop [$inst getName] [expr {$parity ^ 1}]] }
    if {$master eq "sg13g2_tiehi"} { return [list const [expr {1 ^ $parity}] 0] }
    if {$master eq "sg13g2_tielo"} { return [list const $parity 0] }
    if {$master eq "gsel_part"} { return [list part [list $inst $pin] $parity] }
    set through [repeater $inst]
    if {$through eq ""} { return [list none - 0] }
    set parity [expr {$parity ^ [lindex $through 2]}]
    set net [[$inst findITerm [lindex $through 0]] getNet]
  }
  return [list none - 0]
}

# Clock port of a flop, and whether a clock gate lies on the way.
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list - $gated] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list - $gated] }
    lassign $driver kind object
    if {$kind eq "port"} { return [list $object $gated] }
    set inst [$object getInst]
    if {[master_of $inst] eq "sg13g2_slgcp_1"} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set through [repeater $inst]
    if {$through eq ""} { return [list - $gated] }
    set net [[$inst findITerm [lindex $through 0]] getNet]
  }
  return [list - $gated]
}

# ports by role
set scan_ports {}
set data_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> side index]} {
    dict set scan_ports $side $index $bterm
  } elseif {[$bterm getIoType] eq "INPUT" && $name ni {clk ctl_clk rst_n ctl_rst_n scan_en test_mode}} {
    lappend data_ports $name
  }
}
set data_ports [lsort -dictionary $data_ports]
set data_index {}
set index 0
foreach name $data_ports {
  dict set data_index $name $index
  incr index
}
set chain_count [dict size [dict get $scan_ports in]]

# the partition's own chains, for the top
set part_chains {}
set part_flops {}
set part_all {}
if {[info exists ::env(SCAN_PART)]} {
  set file [open $::env(SCAN_PART)/flops.txt]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "flop"} {
      lassign $line - chain position name link clock gated kind argument parity
      dict lappend part_chains $chain [list $name $link $clock $gated $kind $argument $parity]
    } elseif {[lindex $line 0] eq "end"} {
      dict set part_chains end,[lindex $line 1] [lindex $line 3]
    }
  }
  close $file
  set file [open $::env(SCAN_PART)/all_flops.txt]
  set part_all [split [string trim [read $file]] "\n"]
  close $file
}

# Each entry of a chain: name, link parity, clock, gated, capture kind, argument, parity.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set entries {}
  set net [[dict get $scan_ports in $chain] getNet]
  set link 0
  set end_parity ""
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    dict set chains $chain [list {} 0]
    continue
  }
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain after [llength $entries] flops: [llength $sinks] scan sinks on net [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind object parity
    set link [expr {$link ^ $parity}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { fail "chain $chain ends at $object" }
      set end_parity $link
      break
    }
    if {$kind eq "part"} {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [pin_of $object] -> part_chain
      if {![dict exists $part_chains $part_chain]} {
        fail "chain $chain enters [$inst getName] at chain $part_chain, which the partition data lacks"
        break
      }
      set prefix [$inst getName]
      foreach entry [dict get $part_chains $part_chain] {
        lassign $entry name inner_link clock gated inner_kind argument inner_parity
        if {$inner_kind eq "flop"} { set argument $prefix/$argument }
        if {$inner_kind eq "port"} {
          # a partition port is resolved to what drives it at the top
          set iterm [$inst findITerm $argument]
          lassign [source_of [$iterm getNet]] inner_kind argument outer_parity
          if {$inner_kind eq "part"} { lassign {none -} inner_kind argument }
          set inner_parity [expr {$inner_parity ^ $outer_parity}]
        }
        lappend entries [list $prefix/$name [expr {$link ^ $inner_link}] $clock $gated $inner_kind $argument $inner_parity]
        set link 0
      }
      set link [dict get $part_chains end,$part_chain]
      set net [[$inst findITerm "scan_out\[$part_chain\]"] getNet]
      if {$net eq "NULL"} { fail "[$inst getName]/scan_out\[$part_chain\] is not connected"; break }
      continue
    }
    set inst $object
    if {[llength $entries] > 100000} { fail "chain $chain does not end"; break }
    lassign [clock_of $inst] clock gated
    lassign [source_of [[$inst findITerm D] getNet]] capture argument parity
    if {$capture eq "part"} { lassign {none -} capture argument }
    lappend entries [list [$inst getName] $link $clock $gated $capture $argument $parity]
    set link 0
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { fail "chain $chain: [$inst getName] drives nothing"; break }
  }
  if {$end_parity eq ""} { set end_parity 0 }
  dict set chains $chain [list $entries $end_parity]
}

# every scan flop in exactly one chain
set own_flops {}
set all_flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { lappend all_flops [list [$inst getName] [master_of $inst]] }
  if {[is_scan_flop $inst]} { dict set own_flops [$inst getName] 0 }
}
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "gsel_part"} continue
  foreach entry $part_all { lappend all_flops [list [$inst getName]/[lindex $entry 0] [lindex $entry 1]] }
}
set position {}
dict for {chain data} $chains {
  set count 0
  foreach entry [lindex $data 0] {
    set name [lindex $entry 0]
    incr count
    if {[dict exists $position $name]} { fail "$name is in two chains" }
    dict set position $name [list $chain $count]
    if {[dict exists $own_flops $name]} { dict incr own_flops $name }
  }
}
dict for {name seen} $own_flops {
  if {$seen != 1} { fail "scan flop $name is in no chain" }
}

# chain clocks
set chain_clock {}
dict for {chain data} $chains {
  set clocks [lsort -unique [lmap entry [lindex $data 0] { lindex $entry 2 }]]
  if {[llength $clocks] > 1} { fail "chain $chain mixes clocks: $clocks" }
  dict set chain_clock $chain [lindex $clocks 0]
}

# records for this level and for a top above it
set file [open $out/flops.txt w]
dict for {chain data} $chains {
  lassign $data entries end_parity
  set count 0
  foreach entry $entries {
    incr count
    puts $file [concat flop $chain $count $entry]
  }
  puts $file [list end $chain $count $end_parity [dict get $chain_clock $chain]]
}
close $file
set file [open $out/all_flops.txt w]
puts $file [join $all_flops "\n"]
close $file

# Numeric data for the testbench. Capture kinds: 0 not known, 1 port, 2 constant,
# 3 flop, 4 behind a clock gate.
set lmax 0
dict for {chain data} $chains { set lmax [expr {max($lmax, [llength [lindex $data 0]])}] }
set file [open $out/bench.txt w]
puts $file "$chain_count [llength $data_ports] $lmax"
set counts {none 0 port 0 const 0 flop 0 gated 0}
dict for {chain data} $chains {
  lassign $data entries end_parity
  set domain [expr {[dict get $chain_clock $chain] eq "ctl_clk" ? 1 : 0}]
  puts $file "$chain [llength $entries] $end_parity $domain"
}
dict for {chain data} $chains {
  set count 0
  foreach entry [lindex $data 0] {
    incr count
    lassign $entry name link clock gated kind argument parity
    set domain [expr {$clock eq "ctl_clk" ? 1 : 0}]
    set code 0
    set first 0
    set second 0
    if {$gated} {
      set code 4
      set kind gated
    } elseif {$kind eq "port" && [dict exists $data_index $argument]} {
      set code 1
      set first [dict get $data_index $argument]
    } elseif {$kind eq "port" && $argument in {rst_n ctl_rst_n test_mode}} {
      set code 2
      set first [expr {1 ^ $parity}]
      set kind const
    } elseif {$kind eq "port" && $argument eq "scan_en"} {
      set code 2
      set first $parity
      set kind const
    } elseif {$kind eq "const"} {
      set code 2
      set first $argument
    } elseif {$kind eq "flop" && [dict exists $position $argument]} {
      set code 3
      lassign [dict get $position $argument] first second
    } else {
      set kind none
    }
    dict incr counts $kind
    puts $file "$chain $count $link $code $first $second $parity $domain"
  }
}
close $file

# test harness around the level's netlist
set file [open $out/harness.v w]
set data_width [llength $data_ports]
puts $file "module scan_harness ("
puts $file "    input wire clk,\n    input wire ctl_clk,\n    input wire reset_n,\n    input wire scan_en,\n    input wire test_mode,"
puts $file "    input wire \[[expr {max($data_width, 1) - 1}]:0\] data,"
puts $file "    input wire \[[expr {$chain_count - 1}]:0\] chain_in,\n    output wire \[[expr {$chain_count - 1}]:0\] chain_out\n);"
set connections {}
set buses {}
foreach name $data_ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set buses $bus $bit [dict get $data_index $name]
  } else {
    lappend connections "    .${name}(data\[[dict get $data_index $name]\])"
  }
}
dict for {bus bits} $buses {
  set width [expr {[tcl::mathfunc::max {*}[dict keys $bits]] + 1}]
  set parts {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} { lappend parts "data\[[dict get $bits $bit]\]" }
  lappend connections "    .${bus}({[join $parts ", "]})"
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq "clk"} { lappend connections "    .clk(clk)" }
  if {$name eq "ctl_clk"} { lappend connections "    .ctl_clk(ctl_clk)" }
  if {$name in {rst_n ctl_rst_n}} { lappend connections "    .${name}(reset_n)" }
  if {$name in {scan_en test_mode}} { lappend connections "    .${name}(${name})" }
}
lappend connections "    .scan_in(chain_in)" "    .scan_out(chain_out)"
puts $file "$top dut (\n[join $connections ",\n"]\n);\nendmodule"
close $file

# netlist of this database
write_verilog $out/netlist.v

set file [open $out/chains.txt w]
dict for {chain data} $chains {
  lassign $data entries end_parity
  set line [format "chain %2d  %-8s %5d flops" $chain [dict get $chain_clock $chain] [llength $entries]]
  puts $line
  puts $file $line
}
close $file
puts "scan chains: [dict size $own_flops] scan flops of $top in chains, capture checks by kind: $counts"
if {$errors > 0} {
  puts "scan chains: $errors errors"
  exit 1
}
