source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Placement may have buffered a clock, so each flop's clock is traced back through buffers, gates and
# inverters to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # a clock gate passes its clock on from CLK
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# The chain outputs are tied low until stitched, through buffers that synthesis may add.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc constant_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

# A net that nothing reads any more goes, with its buffer or tie cell, back to the first net that
# still has a load.
proc release_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [driver_of $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        set next [input_net $inst]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_port $clock_net]}]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  set box [$inst getBBox]
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach clock [dict keys $flops] {
  if {$clock ni [dict values $scan_chain_clocks]} {
    error "[llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# CHAIN ORDER
# A clock's flops are split by x into equal strips, one a chain. Each chain runs up the west half
# of its strip and back down the east half, so both ends lie near the south edge.
set chains [dict create]
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  set numbers {}
  dict for {number chain_clock} $scan_chain_clocks {
    if {$chain_clock eq $clock} {
      lappend numbers $number
    }
  }
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock for chains $numbers"
  }
  set by_x [lsort -integer -index 1 [dict get $flops $clock]]
  set count [llength $by_x]
  set strips [llength $numbers]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    dict set chains [lindex $numbers $strip] [list $clock [lmap entry [concat $up $down] {lindex $entry 0}]]
  }
}

# STITCH
set chain_report [open $results/reports/scan_chains.rpt w]
foreach number [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $number] clock members
  set previous [port_net $block "scan_in\[$number\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${number}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set output [$block findBTerm "scan_out\[$number\]"]
  set old_net [$output getNet]
  if {$old_net ne "NULL"} {
    set source [constant_source $old_net]
    if {$source eq ""} {
      error "scan_out\[$number\] carries a signal, not a constant"
    }
    $output disconnect
    release_net $old_net
  }
  $output connect $previous

  puts $chain_report "chain $number on $clock length [llength $members] from scan_in\[$number\] to scan_out\[$number\]"
  puts "chain $number on $clock: [llength $members] flops"
  foreach inst $members {
    puts $chain_report "  [$inst getName]"
  }
}
close $chain_report

save_stage scan_stitch
