source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [port_net $block scan_en]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  port_net $block "scan_in\[$chain\]"
}

# SWAP
# ASAP7's scan flop has QN only, like the DFFHQN it replaces, so the
# data path keeps its polarity and only the chain inverts.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*)x([0-9])_ASAP7_75t_([A-Z]+)$} $master -> kind drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    lappend kept $name
    continue
  }
  if {$kind ne "DFFHQN"} {
    error "flop $name is $master, which has no scan equivalent here"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan master for $master"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Until the chains are stitched after placement, SI shares the D net, so
  # no input floats and the flop is timed as before.
  [$scan_inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
global_connect

puts "scan flops: $swapped, kept plain: [llength $kept]"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "no flop was swapped to a scan flop"
}

save_stage scan_swap
