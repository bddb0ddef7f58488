source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
read_constraints $::env(FLOW_SDC)
set_layer_values
set_routing_layers -signal $routing_layers -clock $routing_layers

estimate_parasitics -placement

# PORT BUFFERS
# Each switching port meets a buffer first, so that the partition's views
# hold the buffer's arcs and not those of the logic behind the port. The
# enables that case analysis holds are left out by buffer_ports and get
# their buffer by name.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_buffer [get_lib_cells BUFx4_ASAP7_75t_R]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  # An unread input (test_mode) would get a buffer that drives nothing.
  if {[llength $cells] == 0 && [$bterm getIoType] eq "INPUT"} {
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
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} {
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

# Placement leaves the decode cones that fan out to the macros with long
# detours through the corridors, so setup is repaired here as well as
# after the clock tree.
repair_timing -setup
report_design_area

save_stage repair
