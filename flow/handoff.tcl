set flow_dir [file dirname [file normalize [info script]]]
if {$::env(FLOW_LEVEL) eq "top"} {
  source $flow_dir/top/setup.tcl
} else {
  source $flow_dir/setup.tcl
}

# The views carry the sign-off modes, which hold scan_en in shift mode.
unset -nocomplain ::flow_scan_enable_free

set step $::env(HANDOFF_STEP)
set views $::env(HANDOFF_VIEWS)
set work $::env(FLOW_RESULTS)
set corners {slow typical fast}
file mkdir $views

# LIBRARIES
# The kit's typical and fast views follow the slow ones by name, the SRAM views are typical only
# and serve every corner, and the top reads each partition's view of the same corner.
proc corner_libs {corner} {
  global slow_libs
  set blocks [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]
  switch -- $corner {
    slow { set map {} }
    typical { set map {_SS_ _TT_ _slow.lib _typical.lib} }
    fast { set map {_SS_ _FF_ _slow.lib _fast.lib} }
    default { error "no corner named $corner" }
  }
  set libs [string map $map [concat $slow_libs $blocks]]
  foreach lib $libs {
    if {![file exists $lib]} {
      error "no $corner view $lib"
    }
  }
  return $libs
}

proc load_views {corner_list} {
  global platform cell_lefs macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
    foreach lef $::env(FLOW_BLOCK_LEFS) {
      read_lef $lef
    }
  }
  foreach corner $corner_list {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  read_db $::env(HANDOFF_DB)
  set_layer_values
}

# CONSTRAINTS BY MODE
# Each mode is written as the timer holds it on the routed tree, with the reference registers of
# the port budgets resolved, and read back as a mode of its own, which must time exactly as the
# source at every corner.
if {$step eq "modes"} {
  load_views $corners
  set design [[ord::get_db_block] getName]
  set ::clock_tree_built 1
  set report_file $work/modes.rpt
  set report [open $report_file w]
  foreach mode {func shift} {
    set sdc $views/${design}_$mode.sdc
    foreach {name file} [list $mode $::env(FLOW_SDC) ${mode}_written $sdc] {
      set ::SIGNOFF_MODE $mode
      set_mode $name
      foreach corner $corners {
        define_scene ${name}_$corner -mode $name -liberty [corner_libs $corner]
      }
      read_constraints $file
      if {$name eq $mode} {
        write_sdc -mode $mode -digits 6 $sdc
      }
    }
    read_spef $::env(HANDOFF_SPEF)
    foreach corner $corners {
      foreach side {max min} {
        set source_slack [worst_slack -$side -scene ${mode}_$corner]
        set written_slack [worst_slack -$side -scene ${mode}_written_$corner]
        puts $report [format "%-5s %-7s %s  source %9.3f  written %9.3f" $mode $corner $side $source_slack $written_slack]
        if {abs($source_slack - $written_slack) > 0.01} {
          close $report
          error "$sdc gives $written_slack at $corner ($side) where the source gives $source_slack"
        }
      }
    }
  }
  close $report
  puts [exec cat $report_file]

  # MEAN CLOCK ARRIVAL
  # The port budgets count from each clock's mean arrival at the registers, which the chip's tree
  # must allow for.
  set ::SIGNOFF_MODE func
  set_mode func
  set sink [open $work/clocks.rpt w]
  foreach clock [all_clocks] {
    foreach corner $corners {
      puts $sink [format "%s %s %.1f" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] func_$corner]]
    }
  }
  close $sink
  puts [exec cat $work/clocks.rpt]
  exit
}

# TIMING VIEW
# One corner a session: with two loaded, the fast view takes the slow clock-to-output and hides
# hold misses in the chip. The driving cell on the clock port would be counted into every arc, so
# the view is written from a copy of the constraints without set_driving_cell, and the chip
# applies its own derates to the arcs.
load_views [list $step]
set block [ord::get_db_block]
set design [$block getName]
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

set source [open $::env(FLOW_SDC)]
set kept [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set model_sdc $work/${design}_model.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
read_constraints $model_sdc
unset_timing_derate
write_timing_model -library_name ${design}_$step -cell_name $design $views/${design}_$step.lib
puts "timing view $views/${design}_$step.lib"

# LEF
# Pins and supply straps stay as drawn, and every layer in use is blocked over the outline.
if {$step eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "abstract $views/$design.lef"
}
