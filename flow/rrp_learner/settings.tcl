# FLOORPLAN
# The learner takes the top's spare width, 5.76 um over its first 72 um,
# for its compare channel: at 72 um the channel's vertical tracks
# overflowed on about 14,000 gcell edges at global routing.
set die_width 77.760
set die_height 348.000
set core_box {0.432 0.270 77.328 348.000}
set macro_halo {1.0 0.54}
set macro_grid {0.432 0.048}
set corridor_height 12.0

# Each column lists its macros bottom to top by master and instance name.
# The master stacks leave four corridors of 2.88 um, level across both
# columns, for the horizontal wires: one below the first macro and one
# between each pair. Each column's row select chain runs down from its
# top row, so that the selected row leaves at the south edge, beside the
# replica pins. The event macros sit at the top of the compare channel
# between the two master columns.
set macro_columns {
  master_west {
    x 8.640 orient MY
    macros {
      {fakeram_256x128 *master* 3 3.120}
      {fakeram_256x128 *master* 2 90.000}
      {fakeram_256x128 *master* 1 176.880}
      {fakeram_256x128 *master* 0 263.760}
    }
  }
  master_east {
    x 55.296 orient R0
    macros {
      {fakeram_256x128 *master* 7 3.120}
      {fakeram_256x128 *master* 6 90.000}
      {fakeram_256x128 *master* 5 176.880}
      {fakeram_256x128 *master* 4 263.760}
    }
  }
  event {
    x 39.744 orient R0
    macros {
      {fakeregfile_32x46  *queue* 0 278.640}
      {fakeregfile_32x46  *queue* 1 296.400}
      {fakeregfile_128x64 *age*   0 314.112}
    }
  }
}

# PINS
# Each lane's learn events enter level with the corridor through which
# they cross the master column, so that no pin stands far from a corridor.
# The replica rows leave by the south edge, the west copy under the west
# end of the channel and the corridor below the west column, the east copy
# under the east end; spread along both side edges, the 582 event and
# replica pins crossed the master columns in four 2.88 um corridors, and
# global routing overflowed there on about 2,700 gcell edges.
set pin_layers {horizontal M4 vertical M5}
set pin_regions {
  {lrn0_valid lrn0_data*} left:150-174.5
  {clk}                   left:175.0-175.8
  {lrn1_valid lrn1_data*} left:238-288
  {lrn2_valid lrn2_data*} right:150-200
  {lrn3_valid lrn3_data*} right:238-288
  {rpl_west_valid rpl_west_data*} bottom:1-30
  {rst_n init_done slot_sync cfg_* scan_en test_mode scan_in* scan_out*} bottom:30-42
  {rpl_east_valid rpl_east_data*} bottom:42-77
}

# POWER GRID
# Half the lane's strap pitch: at 5.4 um the queue macros, crossed by a
# single pair of straps, dropped 1.6% against the partition's 1.0%.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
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
# Global placement holds the logic in the compare channel, which both
# master columns face.
set placement_regions {
  rest {
    boxes {{26.360 0.270 54.296 348.000}}
    seeds *
  }
}
