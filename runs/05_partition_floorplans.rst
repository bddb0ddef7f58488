Partition floorplans that route
===============================

Both partitions were routed in record 04 only in the first-pass mode, with
23,649 (lane) and 51,247 (learner) overflowed gcell edges at global route.
We looked for the causes on the congestion reports, with a count of the nets
that cross a line through each channel, and judged each change at global
route before any detailed routing. Figures marked "trial" are a global route
of the detailed placement alone; the others are the flow's own stage, with
its repairs between two routes.

Causes
------

- Lane, crossing. About 600 nets crossed the west station column, whose four
  stacked macros left 11.7 um of corridors. Moving station row 7 into the
  VLAN column opens 47 um through both western columns at the same height.
  The trial overflow fell from 9,875 to 7 with no layer adjustment.
- Lane, read data. At y = 140 um in the compare channel 449 of 761 crossing
  nets were station read pins. The ring read ORed eight rows in one tree,
  synthesis merged rows into AO222 and AO332 gates far from their macros,
  and the XNORs of the end rows were drawn to the middle of the shared key
  nets. The ring read is now a chain through the rows with a kept link in
  each (RTL), and the guides take each row's compare cone.
- Lane, facing pins. With rows 2 and 3 at the same height, their 256 read
  pins met in 37 um of the channel (3,319 edges at y = 96). The lower west
  rows now stand 42 um above the east ones.
- Lane, other. The key registers in the front channel were 40 um from the
  compare channel in a straight line and 160 um by the opening. Placement
  did not see it, and global route read -287 ps after +1.5 ps at the clock
  tree. They now stand in the opening (-4.4 ps after repair).
- Learner. Its replica pins faced the macro columns' backs and crossed them
  in the corridors (2,722 trial edges, all ``rpl_`` nets). They moved to the
  south edge, and each lane's events enter at one corridor's height (19
  trial). The row select chains ended at the top rows and the selected row
  ran down the channel to the replica pins. The chains now run down, and the
  learner takes 5.8 um of the east column's spare width for its channel
  (22,182 to 2,994 trial edges at the flow's layer adjustments).
- Pins. Pins placed before the grid stood on the M5 straps at the south
  edge. All 74 (lane) and 198 (learner) markers of the first clean-mode
  detailed routes were there. Pins are now placed after the grid, clear of
  the straps.

What did not help
-----------------

- A 0.45 or 0.5 placement density (9,665 trial, and 948 and 1,758 in the
  flow, against 206).
- Holding the decision and register logic in the front channel by a region
  (76,221 trial).
- Guiding the ring read gates of every row beside its macro before the links
  were kept (37,682 trial, -222 ps).
- Staggering the learner's rows by MX orientation (19,900 against 14,440).
- A routability-driven global placement, which left the placement unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - overflow (first, final)
     - router markers
     - setup WNS, SS
     - hold WNS, FF
   * - ``rrp_lane``
     - 1d63db2
     - 680, 576
     - 0 (one repaired)
     - +11.4 ps
     - +7.7 ps
   * - ``rrp_learner``
     - 1d63db2
     - 2,923, 2,724
     - 0
     - +69.1 ps
     - +2.5 ps

Overflow here is counted against the tracks left after the layer
adjustments (30% of M2, 20% of M3, 15% of M4 and 10% of M5). The flow now
passes up to 5,000 such edges on to detailed routing, which must end with no
marker. Timing is the flow's own analysis with its extraction at the slow
and fast corners, and rests on typical-only SRAM views, so it is an
estimate. The sign-off runs of these layouts are records 06 onwards.
