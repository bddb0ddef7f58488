# SCAN ORDER BY CLOCK ARRIVAL
# Stitching after placement orders each chain by place alone, so that a hop may run from a flop on an
# early leaf to one on a late leaf, or from the tree of one clock gate to that of another, and each
# such hop then needs hold cells. Once the tree is built, each of the top's chains keeps its flops
# but takes a new order:
# - the flops of one clock group (one gate copy, or the free registers) stand together, and the groups
#   follow one another in the order that their flops had along the chain;
# - within a group the leaves follow one another from the latest mean arrival to the earliest, so
#   that a hop runs from a later-clocked flop to an earlier one or between two flops of one leaf;
# - within a leaf the flops keep their order along the chain.
# Hops that the new order leaves without a load-free buffer are joined straight to the flop's output,
# and buffers that drove only the old hops go.

namespace eval ::scan_order {}

proc ::scan_order::is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc ::scan_order::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc ::scan_order::load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc ::scan_order::input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The chain's next stop behind a net: {kind iterm} with kind si (a scan flop's SI pin) or port (the
# scan_out port, or a buffer that leads only to it), found through buffers that serve the chain alone.
proc ::scan_order::next_stop {net out_name depth} {
  if {$depth > 32} {
    error "scan chain net [$net getName] runs through over 32 buffers"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return [list port $bterm]
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list si $iterm]
    } elseif {[::scan_order::is_buffer $inst]} {
      set behind [::scan_order::output_net $inst]
      if {$behind eq "NULL"} {
        continue
      }
      set stop [::scan_order::next_stop $behind $out_name [expr {$depth + 1}]]
      if {$stop eq ""} {
        continue
      }
      # A buffer that also drives logic stays where it is: the link lies behind it.
      if {[::scan_order::load_count $behind] == 1 && [[lindex $stop 1] getNet] eq $behind} {
        lappend found [list [lindex $stop 0] $iterm]
      } else {
        lappend found $stop
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan chain net [$net getName] reaches [llength $found] chain stops"
  }
  return [lindex $found 0]
}

# The flops of chain number, in order, and the chain's two link pins: the iterm that the first flop's
# hop starts from (its net is the chain's source) and the iterm that leads to scan_out.
proc ::scan_order::trace {block number} {
  set in_port [$block findBTerm "scan_in\[$number\]"]
  set out_name "scan_out\[$number\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    error "chain $number has no scan ports"
  }
  set net [$in_port getNet]
  # A port buffer is kept; the chain starts behind it.
  set start_net $net
  set members {}
  for {set step 0} {$step < 100000} {incr step} {
    set stop [::scan_order::next_stop $net $out_name 0]
    if {$stop eq ""} {
      error "chain $number ends at net [$net getName] before scan_out"
    }
    lassign $stop kind link
    if {$kind eq "port"} {
      return [list $start_net $members $link]
    }
    # the SI pin itself, behind the link
    set flop_si $link
    while {[[$flop_si getMTerm] getName] ne "SI"} {
      set buffer [$flop_si getInst]
      set inner [::scan_order::next_stop [::scan_order::output_net $buffer] $out_name 0]
      set flop_si [lindex $inner 1]
    }
    set flop [$flop_si getInst]
    lappend members [list $flop $link]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$flop getName] has no output net"
    }
  }
  error "chain $number does not end"
}

# A buffer whose output drives nothing goes, and so on back along its input. A net that a flop or
# other logic drives stays, since a later hop may start from it.
proc ::scan_order::release {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![::scan_order::is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch]} {
      return
    }
    set inst [$driver getInst]
    set input [::scan_order::input_iterm $inst]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    set net $next
  }
}

# Moves the link iterm onto net; the buffers that only led to the old stop go.
proc ::scan_order::move_link {link net} {
  set old [$link getNet]
  if {$old eq $net} {
    return
  }
  # Only a scan input, a port, or a buffer that leads to nothing but the chain may move.
  set step $link
  while {[string match *dbITerm $step] && [[$step getMTerm] getName] ne "SI"} {
    set behind [::scan_order::output_net [$step getInst]]
    if {$behind eq "NULL" || [::scan_order::load_count $behind] != 1} {
      error "scan order: [[$step getInst] getName] drives more than the chain"
    }
    set step [lindex [concat [$behind getBTerms] [lmap iterm [$behind getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] 0]
  }
  # A port buffer is held from repairs; it is freed for the move alone.
  set held 0
  if {[string match *dbITerm $link] && [[$link getInst] isDoNotTouch]} {
    set held 1
    [$link getInst] setDoNotTouch 0
  }
  $link disconnect
  $link connect $net
  if {$held} {
    [$link getInst] setDoNotTouch 1
  }
  if {$old ne "NULL"} {
    ::scan_order::release $old
  }
}

# chains: {number clock}; arrivals: {pin_name latency} of the chain clocks' registers at one corner.
proc ::scan_order::reorder {chains arrival_corner report} {
  set block [ord::get_db_block]
  set sink [open $report w]
  set total_moves 0
  foreach {number clock} $chains {
    set arrivals [dict create]
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $arrival_corner] {
      dict set arrivals [get_full_name $pin] $latency
    }
    lassign [::scan_order::trace $block $number] in_net members out_link
    # The chain's source is the net of its first scan input, behind any port buffer.
    set start_net [[[lindex $members 0 0] findITerm SI] getNet]
    set entries {}
    set position 0
    foreach member $members {
      lassign $member flop link
      set pin [get_pins "[$flop getName]/CLK"]
      if {![dict exists $arrivals [get_full_name $pin]]} {
        error "scan flop [$flop getName] has no $clock arrival at $arrival_corner"
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      lappend entries [dict create flop $flop link $link group [clock_group $pin] leaf $leaf \
        arrival [dict get $arrivals [get_full_name $pin]] position [incr position]]
    }
    # groups in the order of their mean position, leaves by falling mean arrival, flops by position
    set group_positions [dict create]
    set leaf_arrivals [dict create]
    foreach entry $entries {
      dict lappend group_positions [dict get $entry group] [dict get $entry position]
      dict lappend leaf_arrivals [dict get $entry leaf] [dict get $entry arrival]
    }
    set group_rank {}
    dict for {group positions} $group_positions {
      lappend group_rank [list $group [expr {[tcl::mathop::+ {*}$positions] / double([llength $positions])}]]
    }
    set group_order [lmap item [lsort -real -index 1 $group_rank] {lindex $item 0}]
    set leaf_mean [dict create]
    dict for {leaf values} $leaf_arrivals {
      dict set leaf_mean $leaf [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    }
    set ordered {}
    foreach group $group_order {
      set in_group [lmap entry $entries {expr {[dict get $entry group] eq $group ? $entry : [continue]}}]
      set keyed [lmap entry $in_group {list [dict get $leaf_mean [dict get $entry leaf]] [dict get $entry leaf] \
        [dict get $entry position] $entry}]
      # falling leaf arrival; one leaf's flops together, in chain order (lsort keeps the order of equal keys)
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -index 1 $keyed]
      set keyed [lsort -real -decreasing -index 0 $keyed]
      lappend ordered {*}[lmap item $keyed {lindex $item 3}]
    }
    if {[llength $ordered] != [llength $entries]} {
      error "chain $number: [llength $ordered] flops ordered of [llength $entries]"
    }

    # RESTITCH
    # Each flop's scan input is joined to the output of the flop before it in the new order (the first
    # to the chain's source), and scan_out's link to the last flop's output.
    set source $start_net
    set moves 0
    set late_hops 0
    set previous_arrival ""
    set previous_leaf ""
    foreach entry $ordered {
      set flop [dict get $entry flop]
      set si [$flop findITerm SI]
      if {[$si getNet] ne $source} {
        incr moves
      }
      ::scan_order::move_link $si $source
      if {$previous_arrival ne "" && [dict get $entry leaf] ne $previous_leaf \
          && [dict get $entry arrival] > $previous_arrival} {
        incr late_hops
      }
      set previous_arrival [dict get $entry arrival]
      set previous_leaf [dict get $entry leaf]
      set source [[$flop findITerm QN] getNet]
    }
    ::scan_order::move_link $out_link $source
    incr total_moves $moves

    puts $sink "chain $number on $clock length [llength $ordered] from scan_in\[$number\] to scan_out\[$number\]"
    foreach entry $ordered {
      puts $sink "  [[dict get $entry flop] getName]"
    }
    puts [format "scan order: chain %d on %s, %d flops in %d clock groups, %d scan inputs moved, %d hops to a later leaf" \
      $number $clock [llength $ordered] [llength $group_order] $moves $late_hops]
  }
  close $sink
  return $total_moves
}
