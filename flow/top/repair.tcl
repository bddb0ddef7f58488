source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
set_wire_values

estimate_parasitics -placement

# SCAN CONTROLS
# Case analysis holds scan_en and test_mode, and repair leaves a held net alone, so their trees
# would keep the slew of one long wire. They are freed while ports and nets are repaired and held
# again for timing repair.
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls

# PORT BUFFERS
# Each switching port meets one cell of its own first, a buffer, an inverter or a register, so
# that the logic behind a port sees that cell's drive and load and not the wire to the die's edge.
# Synthesis already gives most ports such a cell, and those keep it alone. A port that goes
# straight to a partition's pin (the scan chains through the partitions) gets a buffer too. The
# clock ports keep their trees.
set block [ord::get_db_block]
set port_buffer [get_lib_cells BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc port_has_own_cell {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set iterm [lindex $iterms 0]
  set master [[$iterm getInst] getMaster]
  if {[$iterm getIoType] ne [$bterm getIoType]} {
    return 0
  }
  return [regexp {^(BUF|INV|DFF|SDF)} [$master getName]]
}
set isolated_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[port_has_own_cell $bterm]} {
    lappend isolated_nets [$net getName]
  }
}
puts "[llength $isolated_nets] ports already meet a cell of their own"
if {[llength $isolated_nets] > 0} {
  set_dont_touch [get_nets $isolated_nets]
}
buffer_ports -inputs -outputs
if {[llength $isolated_nets] > 0} {
  unset_dont_touch [get_nets $isolated_nets]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[llength [$net getITerms]] == 0 || [port_has_own_cell $bterm]} {
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    error "output port [$bterm getName] has no buffer of its own"
  }
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ label
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name "port_buffer_$label" -net_name "port_net_$label"
}

# Later repairs must not take the port buffers out.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

repair_design

# Timing repair sees the modes as sign-off does.
read_constraints $::env(FLOW_SDC)
repair_timing -setup -skip_pin_swap
report_design_area

save_stage repair
