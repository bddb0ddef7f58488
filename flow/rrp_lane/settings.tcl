# FLOORPLAN
set die_width 80.040
set die_height 348.000
set core_box {0.432 0.270 79.608 348.000}
set macro_halo {1.0 0.54}
set macro_grid {0.432 0.048}
set corridor_height 12.0

# Each column lists its macros bottom to top by master and instance name.
# The west column holds the VLAN and flood tables and station row 7, and
# faces the front channel at the west edge; rows 0 to 6 face the compare
# channel from both sides. Both western columns leave the same opening
# from 216.96 to 263.76, 47 um tall, through which the descriptor fields,
# the hits and the ring read cross between the two channels. With four
# station rows in each column and no gap, the nets that crossed there
# (about 600 against 515 tracks in 11.7 um) overflowed global routing on
# 10,000 to 16,000 gcell edges.
# The two VLAN macros stand together, since every bit of their read data
# meets the other's in one selection. The station rows stand in the order of the
# ring read chain, up the compare channel from row 0 to row 6, and then
# row 7 in the front channel beside the registers that take the result.
# The lower west rows stand 42 um above the east ones, so that their read
# pins face write pins: facing read pins overflowed the compare channel's
# vertical tracks. Rows 5 and 6 at the top still face read pin to read
# pin, since the columns leave no room to move them.
# Macros stacked in a column stand 0.24 um apart: abutting, the lowest
# read pin of the upper macro had no access clear of the lower one.
# A guide keeps the registers of each station row's own scope, with their
# input cones, in a strip of that width (um) along its pins. A wider strip
# shuts the rest of the logic out of the compare channel.
set macro_columns {
  vlan {
    x 12.960 orient R0 guide 1.6
    macros {
      {fakeram_256x128 *vlan* 0  6.48}
      {fakeram_256x128 *vlan* 1  90.72}
      {fakeram_256x64  *flood* 0 174.96}
      {fakeram_256x128 *station* 7 263.76}
    }
  }
  station_west {
    x 29.808 orient MY guide 1.6
    macros {
      {fakeram_256x128 *station* 1 48.48}
      {fakeram_256x128 *station* 3 132.72}
      {fakeram_256x128 *station* 6 263.76}
    }
  }
  station_east {
    x 62.208 orient R0 guide 1.6
    macros {
      {fakeram_256x128 *station* 0 6.48}
      {fakeram_256x128 *station* 2 90.72}
      {fakeram_256x128 *station* 4 179.52}
      {fakeram_256x128 *station* 5 263.76}
    }
  }
}

# PINS
# No pin faces the back of a macro column. The front channel takes the
# descriptors beside the VLAN tables, then the results, learn events and
# queue depths, and the register requests at the top beside station row
# 7, where the ring read ends; the replica rows enter the compare channel
# from the south edge, below the station macros whose write ports they
# feed.
set pin_layers {horizontal M4 vertical M5}
set pin_regions {
  {dsc_valid dsc_data*}                        left:8-170
  {res_valid res_data*}                        left:176-232
  {clk}                                        left:232.6-233.4
  {lrn_valid lrn_data* qd_valid qd_class* qd_depth*} left:234-298
  {cfg_*}                                      left:300-346
  {rpl_valid rpl_data*}                        bottom:38-72
  {rst_n init_done slot_sync scan_en test_mode scan_in* scan_out*} bottom:1-29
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

# REGIONS
# The key registers stand in the opening, from where the key reaches every
# station row. Placed in the front channel, they were 40 um from the
# compare channel in a straight line but 160 um by the opening, which only
# global routing saw (-287 ps at the slow corner against +1.5 ps after the
# clock tree).
set placement_regions {
  opening {
    boxes {{13.000 217.500 46.400 263.300}}
    seeds {key_mac* fid_l4*}
  }
}
