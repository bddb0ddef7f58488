# PARASITICS OF THE ROUTED TOP
# The open layout tool's extractor, which sign-off also uses, reads the routed DEF. The layout flow's
# own extraction read clock arrivals up to 16 ps earlier at SS on the top's longest branches, and
# hold slacks up to 37 ps better, so the routed hold repair works on these parasitics instead.
set platform $::env(PLATFORM_DIR)
set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(FLOW_BLOCK_LEFS) {
  read_lef $lef
}
read_def $def

# CUT RESISTANCE
# The technology LEF gives the cuts none. The kit's RC script gives each cut's resistance in
# kilohms for the placement estimates; the database takes ohms per cut.
set source [open $platform/setRC.tcl]
set text [read $source]
close $source
set cuts 0
foreach {- layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "the kit's RC script names $layer, which is no cut layer"
  }
  $cut setResistance [expr {$kilohms * 1000.0}]
  puts [format "cut %s %.1f ohm" $layer [expr {$kilohms * 1000.0}]]
  incr cuts
}
if {$cuts < 6} {
  error "only $cuts cut resistances found in $platform/setRC.tcl"
}

# EXTRACTION
# One set of rules serves every corner on this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef.new
file rename -force $spef.new $spef
puts "parasitics of $def in $spef"
