source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap
read_constraints $::env(FLOW_SDC)
require_constrained $results/reports/unconstrained_global_place.rpt
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers

set block [ord::get_db_block]

proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# GUIDES
# Groups are formed here rather than with the floorplan, because the scan
# swap recreates every flop and a new instance belongs to no group.
# The logic that shares a station or master macro's generate scope (its
# compare and row registers) is kept in the channel that the macro's pins
# face, level with the macro.
lassign $macro_halo halo_x halo_y
set guided_cells [dict create]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
dict for {column spec} $macro_columns {
  if {![dict exists $spec guide]} {
    continue
  }
  set guide_width [dict get $spec guide]
  set guided 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] != [microns [dict get $spec x]]} {
      continue
    }
    # Only a generate scope holds a macro's own registers; a table
    # wrapper at the top level has none, and its logic is left free.
    if {![regexp {^(.+)\.[^.]+\.[^.]+$} $name -> scope]} {
      continue
    }
    incr guided
    if {[dict get $spec orient] eq "R0"} {
      set x_high [expr {[$box xMin] - [microns $halo_x]}]
      set x_low [expr {$x_high - [microns $guide_width]}]
    } else {
      set x_low [expr {[$box xMax] + [microns $halo_x]}]
      set x_high [expr {$x_low + [microns $guide_width]}]
    }
    set members {}
    foreach cell [$block getInsts] {
      if {[string first "$scope." [$cell getName]] == 0 && ![[$cell getMaster] isBlock]} {
        lappend members $cell
      }
    }
    if {[llength $members] == 0} {
      error "no logic shares the scope $scope of macro $name"
    }
    # The registers' own input cones, back to the next register, macro or
    # port, go with them: left free, the compare gates of the end rows
    # were drawn towards the middle of the key nets that all rows share,
    # over 130 um from their read pins.
    # A register's cone starts at its data pin, so that the scan enable
    # and the chain stay out.
    set queue $members
    while {[llength $queue] > 0} {
      set queue [lassign $queue cell]
      if {[sequential $cell]} {
        set inputs {}
        foreach iterm [$cell getITerms] {
          if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
          }
        }
      } else {
        set inputs [signal_inputs $cell]
      }
      foreach net $inputs {
        set source [driver_inst $net]
        if {$source eq "NULL" || [sequential $source] || [dict exists $guided_cells [$source getName]]} {
          continue
        }
        dict set guided_cells [$source getName] 1
        lappend members $source
        lappend queue $source
      }
    }
    set region [odb::dbRegion_create $block "guide_[$inst getId]"]
    odb::dbBox_create $region $x_low [$box yMin] $x_high [$box yMax]
    set group [odb::dbGroup_create $region "guide_[$inst getId]"]
    foreach cell $members {
      $group addInst $cell
    }
    puts "guide for $scope: [llength $members] cells beside $name"
  }
  if {$guided == 0} {
    error "column $column asks for guides but holds no macro with a scope of its own"
  }
}

# REGIONS
# A region's cells are its seed flops and macros' input cones, and the
# logic that takes most of its inputs from them, or with the seed * all
# cells that no earlier region took. The placer lets any cell into a
# region, so the last region holds the rest of the logic away from the
# first.
proc origins_of {inst} {
  upvar 1 origins origins
  set name [$inst getName]
  if {[dict exists $origins $name]} {
    return [dict get $origins $name]
  }
  dict set origins $name {}
  set found {}
  foreach net [signal_inputs $inst] {
    set source [driver_inst $net]
    if {$source eq "NULL"} {
      lappend found "port:[$net getName]"
    } elseif {[sequential $source]} {
      lappend found [$source getName]
    } else {
      lappend found {*}[origins_of $source]
    }
  }
  set found [lsort -unique $found]
  dict set origins $name $found
  return $found
}

proc region_members {block spec} {
  if {[dict get $spec seeds] eq "*"} {
    set members {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getGroup] eq "NULL"} {
        lappend members $inst
      }
    }
    return $members
  }
  set seeds {}
  foreach inst [$block getInsts] {
    foreach pattern [dict get $spec seeds] {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        break
      }
    }
  }
  if {[llength $seeds] == 0} {
    error "region seeds [dict get $spec seeds] match nothing"
  }
  set members [dict create]
  foreach inst $seeds {
    if {![[$inst getMaster] isBlock]} {
      dict set members [$inst getName] $inst
    }
  }

  # input cones
  set queue $seeds
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach net [signal_inputs $inst] {
      set source [driver_inst $net]
      if {$source eq "NULL" || [sequential $source] || [dict exists $members [$source getName]]} {
        continue
      }
      dict set members [$source getName] $source
      lappend queue $source
    }
  }

  # logic fed mostly from the region, counting the distinct flops, macros
  # and ports behind each cell
  set front [dict create]
  foreach inst $seeds {
    dict set front [$inst getName] 1
  }
  set origins [dict create]
  foreach inst [$block getInsts] {
    if {[sequential $inst] || [dict exists $members [$inst getName]] || [$inst isFixed]} {
      continue
    }
    set inside 0
    set outside 0
    foreach origin [origins_of $inst] {
      if {[dict exists $front $origin] || [dict exists $members $origin]} {
        incr inside
      } else {
        incr outside
      }
    }
    if {$inside > $outside} {
      dict set members [$inst getName] $inst
    }
  }
  return [dict values $members]
}

if {[info exists placement_regions]} {
  dict for {region spec} $placement_regions {
    set members {}
    foreach cell [region_members $block $spec] {
      if {[$cell getGroup] eq "NULL"} {
        lappend members $cell
      }
    }
    set handle [odb::dbRegion_create $block "region_$region"]
    foreach box [dict get $spec boxes] {
      odb::dbBox_create $handle {*}[lmap value $box {microns $value}]
    }
    set group [odb::dbGroup_create $handle "region_$region"]
    foreach cell $members {
      $group addInst $cell
    }
    puts "region $region: [llength $members] cells"
  }
}

global_placement -timing_driven -density $place_density

# The groups have done their work once the cells are spread. Later buffers
# join no group and would be kept out of every region, far from their
# nets, so the regions end here.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

save_stage global_place
