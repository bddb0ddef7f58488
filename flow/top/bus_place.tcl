source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ROWS AND OCCUPIED SITES
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x0 x1} {
  global occupied
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free place to the target, searched row by row outward from the target's row and site by
# site outward from the target's x, within the column.
proc find_place {target_x target_y width left right} {
  global segments row_ys row_height
  set candidates {}
  foreach y $row_ys {
    set distance [expr {abs($y + $row_height / 2 - $target_y)}]
    if {$distance <= 20 * $row_height} {
      lappend candidates [list $distance $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set y [lindex $candidate 1]
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1 orient site
      set low [expr {max($x0, $left)}]
      set high [expr {min($x1, $right) - $width}]
      if {$high < $low} {
        continue
      }
      set start [expr {$x0 + (max($low, min($high, $target_x)) - $x0) / $site * $site}]
      for {set step 0} {$step * $site <= $high - $low + $site} {incr step} {
        foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          if {$x >= $low && $x <= $high && [is_free $y $x [expr {$x + $width}]]} {
            return [list $x $y $orient]
          }
        }
      }
    }
  }
  return {}
}

proc edge_of {block core name side} {
  if {$name eq "core"} {
    return [expr {$side eq "left" ? [$core xMin] : [$core xMax]}]
  }
  set box [instance_box $block $name]
  return [expr {$side eq "left" ? [$box xMax] : [$box xMin]}]
}

# BIT HEIGHTS
proc pin_centres {block port} {
  set centres [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp "^$port\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      dict set centres $bit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $centres
}
set pins [dict create west [pin_centres $block $bus_in_port] east [pin_centres $block $bus_out_port]]
set bus_width [dict size [dict get $pins west]]
if {[dict size [dict get $pins east]] != $bus_width} {
  error "$bus_in_port and $bus_out_port differ in width"
}

# STAGES
set report [open $results/reports/bus_place.rpt w]
foreach {unit spec} $bus_stages {
  lassign $spec west_edge east_edge align
  set left [edge_of $block $core $west_edge left]
  set right [edge_of $block $core $east_edge right]

  set flops [dict create]
  foreach inst [$block getInsts] {
    # Netlist names keep the bit's brackets escaped.
    set name [string map {\\ {}} [$inst getName]]
    if {[string first $unit. $name] == 0 && [regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
      if {[dict exists $flops $bit]} {
        error "$unit has two flops for bit $bit"
      }
      dict set flops $bit $inst
    }
  }
  if {[dict size $flops] != $bus_width} {
    error "$unit has [dict size $flops] flops for $bus_width bus bits"
  }

  set worst_dy 0
  set worst_reach 0
  dict for {bit inst} $flops {
    set width [[$inst getMaster] getWidth]
    switch -- $align {
      west { set target_x $left }
      east { set target_x [expr {$right - $width}] }
      middle { set target_x [expr {($left + $right - $width) / 2}] }
    }
    set target_y [lindex [dict get $pins west $bit] 1]
    set place [find_place $target_x $target_y $width $left $right]
    if {$place eq ""} {
      error "no room for [$inst getName] near its bit's height"
    }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]

    set box [$inst getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    set worst_dy [expr {max($worst_dy, $dy)}]

    # Input and output flops are held within reach of their own pins.
    if {$align in {west east}} {
      lassign [dict get $pins $align $bit] pin_x pin_y
      set reach [expr {abs($pin_x - ([$box xMin] + [$box xMax]) / 2) + abs($pin_y - ([$box yMin] + [$box yMax]) / 2)}]
      set worst_reach [expr {max($worst_reach, $reach)}]
      if {$reach > $bus_pin_reach * $units} {
        error "[$inst getName] is [expr {$reach / double($units)}] um from its pin"
      }
    }
  }
  set line [format "%s: %d flops from x %.3f to %.3f, at most %.3f um off their bit's height" \
    $unit $bus_width [expr {$left / double($units)}] [expr {$right / double($units)}] [expr {$worst_dy / double($units)}]]
  if {$align in {west east}} {
    append line [format ", at most %.3f um from their pins" [expr {$worst_reach / double($units)}]]
  }
  puts $report $line
  puts $line
}
close $report

save_stage bus_place
