set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46} {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(NETLIST_BLOCK_LEFS) {
  read_lef $lef
}

# NETLIST
# Tap, fill and decap cells have no logic and no simulation model.
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
