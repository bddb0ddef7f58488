# INSERTION DELAY OF A ROUTED PARTITION
# The mean arrival of clk at the partition's registers, from its clk pin, with the clocks propagated
# through the routed tree. Parasitics are those that the open layout tool extracts as sign-off does
# (flow/top/extract.tcl). One corner is loaded a session, so that no corner's delays leak into
# another's.
source [file join [file dirname [info script]] setup.tcl]

set corner $::env(INSERTION_CORNER)
switch -- $corner {
  slow {
    set corner_libs $slow_libs
  }
  fast {
    set corner_libs [string map {_SS_ _FF_} $slow_libs]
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
read_db $results/final/final.odb
read_spef $::env(INSERTION_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_constraints $::env(FLOW_SDC)

# With one corner loaded, the mean needs no corner named; with more it stops.
set registers [llength [all_registers -clock [get_clocks clk] -edge_triggered]]
if {$registers == 0} {
  error "clk reaches no register"
}
set mean [mean_clock_arrival clk]
if {$mean <= 0} {
  error "no propagated arrival of clk at the registers"
}

set report $::env(INSERTION_REPORT)
set sink [open $report.new w]
puts $sink [format "level %s" $level]
puts $sink [format "corner %s" $corner]
puts $sink [format "registers %d" $registers]
puts $sink [format "insertion_ps %.1f" $mean]
close $sink
file rename -force $report.new $report
puts [format "%s: insertion delay of clk at the %s corner %.1f ps over %d registers" \
  $level $corner $mean $registers]
