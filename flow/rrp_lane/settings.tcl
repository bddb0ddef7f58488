# FLOORPLAN
set die_width 80.040
set die_height 348.000
set core_box {0.432 0.270 79.608 348.000}
set macro_halo {1.0 0.54}
set macro_grid {0.432 0.048}
set corridor_height 12.0

# Each column lists its macros bottom to top by master and instance name.
# The stacks abut, so horizontal wires cross a column only below it and
# in the corridor between its second and third macros (174.48 to 179.76),
# which lines up across all columns.
# A guide keeps the registers of each macro's own scope in a strip of
# that width (um) along its pins. A wider strip shuts the rest of the
# logic out of the compare channel.
set macro_columns {
  vlan {
    x 12.960 orient R0
    macros {
      {fakeram_256x128 *vlan* 0  6.48}
      {fakeram_256x128 *vlan* 1  90.48}
      {fakeram_256x64  *flood* 0 179.76}
    }
  }
  station_west {
    x 29.808 orient MY guide 1.6
    macros {
      {fakeram_256x128 *station* 0 6.48}
      {fakeram_256x128 *station* 1 90.48}
      {fakeram_256x128 *station* 2 179.76}
      {fakeram_256x128 *station* 3 263.76}
    }
  }
  station_east {
    x 62.208 orient R0 guide 1.6
    macros {
      {fakeram_256x128 *station* 4 6.48}
      {fakeram_256x128 *station* 5 90.48}
      {fakeram_256x128 *station* 6 179.76}
      {fakeram_256x128 *station* 7 263.76}
    }
  }
}

# PINS
set pin_layers {horizontal M4 vertical M5}
set pin_regions {
  {dsc_valid dsc_data*}                        left:8-170
  {rpl_valid rpl_data*}                        right:20-174
  {lrn_valid lrn_data*}                        right:186-280
  {res_valid res_data* qd_valid qd_class* qd_depth*} bottom:47-62
  {clk rst_n init_done slot_sync cfg_* scan_en test_mode scan_in* scan_out*} bottom:1-29
}

# POWER GRID
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# PLACEMENT
# Repairs keep to the cells that synthesis may use: no fractional sizes,
# and no SLVT, whose share the specification bounds.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
set place_density 0.6
set routing_layers M2-M5
set scan_chains 4

# Flops of the synchronizers keep their plain masters and stay off the chains.
set scan_exclude {*u_*sync*stage*}
