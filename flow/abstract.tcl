source [file join [file dirname [info script]] setup.tcl]

set corner $::env(ABSTRACT_CORNER)
set stage $::env(ABSTRACT_STAGE)
set abstract_dir $results/abstract
file mkdir $abstract_dir

# LIBRARIES
# One corner a session. With two loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the top.
switch -- $corner {
  slow {
    set corner_libs $slow_libs
  }
  fast {
    set corner_libs [string map {_SS_ _FF_} $slow_libs]
  }
  typical {
    set corner_libs [string map {_SS_ _TT_} $slow_libs]
  }
  default {
    error "no corner named $corner"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $results/$stage.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The driving cell on the clock port would be counted into every arc of the model, so the views
# are written from a copy of the constraints without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc $abstract_dir/${level}_model.sdc
set sink [open $model_sdc w]
puts $sink [join $kept "\n"]
close $sink
if {[regexp {set_driving_cell} [join $kept "\n"]]} {
  error "$model_sdc still sets a driving cell"
}
# Once the partition has its tree, the clocks are propagated, so the views state its insertion delay.
set ::clock_tree_built [expr {$stage ni {floorplan scan_swap global_place scan_stitch repair detail_place}}]
read_constraints $model_sdc

# The top applies its own on-chip variation to the model's arcs, so the partition's derates stay
# out of them.
unset_timing_derate
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers
set spef [file rootname $results/$stage.odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "views from $stage, clock tree built $::clock_tree_built, parasitics [expr {[file exists $spef] ? $spef : {estimated}}]"

# TIMING VIEW
set view $abstract_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view
puts "timing view $view from $stage"

# LEF
# Pins and supply straps stay as drawn, and every layer that the partition uses (M1 to M5) is
# blocked over the whole outline. The slow session alone writes it.
if {$corner eq "slow"} {
  set lef $abstract_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set source [open $lef]
  set text [read $source]
  close $source

  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  set signal_pins [regexp -all {USE SIGNAL ;} $text]
  if {$signal_pins != $signal_ports} {
    error "$lef has $signal_pins signal pins for $signal_ports ports"
  }
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s.*?LAYER M5 ;.*?END $supply" $text]} {
      error "$lef has no $supply pin on M5"
    }
  }
  foreach layer {M6 M7 M8 M9} {
    if {[regexp "LAYER $layer ;" $text]} {
      error "$lef uses $layer, which belongs to the top"
    }
  }
  puts "abstract $lef: $signal_pins signal pins"
}
