# SETTINGS
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sdc $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Cell libraries come first, since the first sets the units (ps, fF). Macros follow.
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
if {[info exists ::env(SYNTH_BLOCK_LIBS)] && $::env(SYNTH_BLOCK_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_BLOCK_LIBS)
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set boxes {}
foreach box $::env(SYNTH_BOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# REGISTERS
# Sign-off's RTL check pairs registers by name, so none is merged, dropped for being constant, or
# stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set SIGNOFF_MODE func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

# SYNTHESIS
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/design_rules.txt

# CELL COUNTS
# Flops must have a scan twin (SDFHx*), except the reset synchronizers' asynchronous flops, which
# stay out of the chains. The clock gate wrapper's two cells are counted on their own; any other
# latch or gate is a misfit.
set total 0
set flops 0
set clock_gates 0
set macros 0
array set by_vt {L 0 R 0 SL 0}
set misfits {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    incr by_vt($vt)
  } else {
    incr macros
    continue
  }
  if {[regexp {^DFFHQN} $master]} {
    incr flops
  } elseif {[regexp {^ICGx[45]_} $master]} {
    incr clock_gates
  } elseif {[regexp {^(DFF|SDF|DH|DL|ICG)} $master]} {
    incr flops
    if {![regexp {^DFFASRHQN} $master] || ![regexp {(^|\.)stage[12]\$} [get_full_name $cell]]} {
      lappend misfits "[get_full_name $cell] $master"
    }
  }
}
set logic [expr {$total - $macros}]
set counts [open $out/counts.txt w]
puts $counts [format "%-12s %8d" cells $total]
puts $counts [format "%-12s %8d" macros $macros]
puts $counts [format "%-12s %8d" std_cells $logic]
puts $counts [format "%-12s %8d" flops $flops]
puts $counts [format "%-12s %8d" clock_gates $clock_gates]
foreach {vt name} {L lvt R rvt SL slvt} {
  puts $counts [format "%-12s %8d %5.1f%%" $name $by_vt($vt) [expr {$logic ? 100.0 * $by_vt($vt) / $logic : 0.0}]]
}
puts $counts [format "%-12s %8.4f" ideal_slack_ns [expr {[worst_slack -max] / 1000.0}]]
close $counts

if {[llength $misfits]} {
  puts stderr "flops without a scan twin:\n[join [lrange $misfits 0 19] \n]"
  exit 1
}
if {$logic && 100.0 * $by_vt(SL) / $logic > 35.0} {
  puts stderr "SLVT share over 35% of cells"
  exit 1
}
