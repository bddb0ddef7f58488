Routability of the partitions
=============================

The trial global route of the first placement overflowed on both partitions
(record 02). We studied the cause at global route on detailed placement in
a separate build folder, one change a run, with the congestion map and the
nets that cross each SRAM column, before any detailed routing.

Causes
------

- Lane, west station column: 601 nets cross it against about 515
  horizontal tracks in 11.7 um of corridors. Much of it is logic placed on
  the wrong side of the column: the ring table muxes of ``u_regs`` (about 130
  nets), descriptor registers west of the column whose loads are in the
  compare channel (``key_mac`` 49 nets, ``sa_l4`` 43), the flood read (59)
  and ``u_decide.res_data`` (38). With good placement about 330 to 360 nets
  still cross, and the RTL's floor is about 200 (table write 64, flood read
  64, VLAN read 16, table index 14, FID 8).
- Lane, east station column: only 227 nets cross (``rpl_`` 140, ``lrn_``
  77), but their pins face the macros with 0.7 um of core in front, so the
  router runs over the whole column.
- Lane, compare channel: 700 to 1,100 nets cross a horizontal line through
  the 15.7 um channel against about 700 vertical tracks.
- Learner: all 1,024 bits of master read data met one compare (record 02).
  After the RTL moved the compare beside each SRAM, 294 pin nets still
  cross each master column.
- The M5 strap pitch is not a capacity effect: at 3.6 um the router loses
  4.6% of M5, while the placement draw alone moves overflow by about 40%.

Before and after (gcell overflow at global route, no layer adjustment)
----------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - floorplan
     - placed WNS
     - overflow
   * - ``rrp_lane``
     - first (80.04 um)
     - +46 ps
     - 10,879 (18.4% of the die)
   * - ``rrp_lane``
     - widened to 88.68 um (not adopted)
     - +27 to +59 ps
     - 4,929 to 6,114
   * - ``rrp_learner``
     - first, first RTL
     - +37 ps
     - 41,352 (33.6%)
   * - ``rrp_learner``
     - first, per-row compare RTL
     - +66 ps
     - 29,078
   * - ``rrp_learner``
     - reworked, per-row compare RTL (adopted)
     - +51 ps
     - 2,683

We adopted the learner's reworked floorplan: the event macros at the top of
a widened compare channel, four corridors, the logic held in the channel
during global placement, and the learner's stream pins spread over both
side edges. The wider lane routes better, but the outline cannot take it:
at 1.25:1 and 53% utilization the die leaves about 80 um a lane. Eight
other lane variants at 80 um (corridor positions, regions, four corridors,
lower density, pin spreads) gave 10,584 to 16,693, which is within the
spread of placement draws.

What is left
------------

The lane needs fewer nets across its SRAM columns: a narrower ring path to
the VLAN and flood tables, or the flood table out of the VLAN column, and
more vertical room in the compare channel. Both partitions were routed in a
first-pass mode that lets routing finish with overflow (record 04), so that
every other open item is known.
