source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set block [ord::get_db_block]

proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

proc remove_constant_driver {net} {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver_term [lindex [$net getITerms] 0]
  if {$driver_term ne "" && ![$driver_term isOutputSignal]} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver_term eq ""} {
    return
  }
  set driver [$driver_term getInst]
  if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    error "scan output driven by [$driver getName], not by a constant"
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_constant_driver $input
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops for $scan_chains chains"
}

# CHAIN ORDER
# Flops are split by x into equal chains. Each chain runs up the west half
# of its strip and back down the east half, so both ends lie near the
# south edge, where the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 0}]
}

# STITCH
set chain_report [open $results/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  set members [lindex $chains $chain]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The constant that drove the port goes, with any buffer in front of it.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output getNet]
  $output disconnect
  remove_constant_driver $old_net
  $output connect $previous

  puts $chain_report "chain $chain length [llength $members] from scan_in\[$chain\] to scan_out\[$chain\]"
  foreach inst $members {
    puts $chain_report "  [$inst getName]"
  }
}
close $chain_report

save_stage scan_stitch
