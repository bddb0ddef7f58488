Runs
====

Release 1.0 is commit cb14df5, the frozen design with the late ECO
(record 08). One row a run that decided something. Timing is at SS with 5% OCV and 30 ps
setup uncertainty (hold at FF with 10 ps); every figure rests on the SRAMs'
typical-only views and is an estimate. Overflow is in gcell edges at global
route, DRC in router markers. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01
     - 04be6dd
     - all
     - synthesis (56,628 cells)
     - +12, +10, +7 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - 02
     - 3f7cb23
     - ``rrp_lane``
     - detailed placement
     - +46.0
     - 0
     - 
     - 10,879 (trial)
     - 
     - 
   * - 02
     - 3f7cb23
     - ``rrp_learner``
     - detailed placement
     - +37.3
     - 0
     - 
     - 41,352 (trial)
     - 
     - 
   * - 02
     - d589b81
     - ``rrp_top``
     - detailed placement
     - +65.0
     - 0
     - 
     - 
     - 
     - 
   * - 03
     - 6b9a684
     - ``rrp_learner``
     - global route (study)
     - +51
     - 
     - 
     - 2,683
     - 
     - 
   * - 04
     - ec693d3
     - ``rrp_lane``
     - clock tree
     - +1.6
     - 0
     - +5.0
     - 
     - 
     - 
   * - 04
     - ec693d3
     - ``rrp_learner``
     - clock tree
     - +14.9
     - 0
     - +5.4
     - 
     - 
     - 
   * - 04
     - f923969
     - ``rrp_lane``
     - GDS, first pass
     - -76.4
     - -1,376
     - -19.6
     - 23,649
     - 54,192
     - 1,634
   * - 04
     - f923969
     - ``rrp_learner``
     - GDS, first pass
     - +28.4
     - 0
     - -4.2
     - 2,870
     - 18,734
     - 
   * - 04
     - e14bc6b
     - ``rrp_top``
     - GDS, first pass
     - +6.5
     - 0
     - +1.4
     - 2,623
     - 4,789
     - 
   * - 05
     - 1d63db2
     - ``rrp_lane``
     - GDS, clean route
     - +11.4
     - 0
     - +7.7
     - 576
     - 0
     - 1,677
   * - 05
     - 1d63db2
     - ``rrp_learner``
     - GDS, clean route
     - +69.1
     - 0
     - +2.5
     - 2,724
     - 0
     - 2,145
   * - 06
     - 4cb50e1
     - ``rrp_top``
     - GDS, clean route, hold ECO
     - +59.8
     - 0
     - +10.9
     - 1,183
     - 0
     - 
   * - 07
     - a682652
     - ``rrp_learner``
     - GDS, clean route, whole sign-off run (PASS)
     - +53.5 (sign-off)
     - 0
     - +9.3
     - 1,191
     - 0
     - 2,120
   * - 07
     - cd6285c
     - ``rrp_top``
     - GDS, clean route, hold ECO
     - +67.8
     - 0
     - +13.0
     - 29
     - 0
     -
   * - 08
     - e133030
     - ``rrp_lane_eco``
     - ECO on the routed lane, GDS, whole sign-off run (PASS)
     - +22.3 (sign-off)
     - 0
     - +7.7
     - 
     - 0
     - 1,691
   * - 08
     - e133030
     - ``rrp_learner_eco``
     - unchanged layout, whole sign-off run (PASS)
     - +53.5 (sign-off)
     - 0
     - +9.3
     - 
     - 0
     - 2,120
   * - 08
     - e133030
     - ``rrp_top_eco``
     - unchanged layout with the ECO lane's views, GDS, whole sign-off run (28 checks pass, ir open, frozen failed on its start); release run: 30 pass, ir fails
     - +71.6 (sign-off)
     - 0
     - +12.1
     - 
     - 0
     - 

   * - 09
     - 1acff8e
     - ``rrp_lane``
     - clock gates, clock pin at the registers' median, GDS, whole sign-off run in the clean ``make signoff`` (PASS); release run PASS
     - +31.4 (sign-off)
     - 0
     - +9.0
     - 23
     - 0
     - 1,628
   * - 09
     - 1acff8e
     - ``rrp_learner``
     - clock gates, clock pin at the registers' median, GDS, whole sign-off run in the clean ``make signoff`` (PASS)
     - +55.9 (sign-off)
     - 0
     - +10.1
     - 4,093
     - 0
     - 2,129
   * - 09
     - 7815bf2
     - ``rrp_top``
     - clock gates with copies, GDS, clean route, hold ECO, whole sign-off run in the second pass of ``make signoff`` (28 pass, ir open, tool row)
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 72
     - 0
     - 5,608
   * - 10
     - ebfa8d4
     - ``rrp_lane``
     - clean ``make signoff`` from an empty build folder, layout equal to record 09; release run PASS (28 checks)
     - +31.4 (sign-off)
     - 0
     - +9.0
     - 23
     - 0
     - 1,628
   * - 10
     - ebfa8d4
     - ``rrp_learner``
     - clean ``make signoff``, layout equal to record 09; release run PASS (28 checks)
     - +55.9 (sign-off)
     - 0
     - +10.1
     - 4,093
     - 0
     - 2,130
   * - 10
     - ebfa8d4
     - ``rrp_top``
     - clean ``make signoff``, layout equal to record 09; whole run, 28 pass, ir open (tool row)
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 72
     - 0
     - 5,608
   * - 10
     - ebfa8d4
     - ``rrp_lane_eco``
     - clean ``make signoff``, ECO on the gated lane; whole run PASS (29 checks, frozen 4 of 4, share 1.08%)
     - +29.3 (sign-off)
     - 0
     - +9.0
     - 
     - 0
     - 1,640
   * - 10
     - ebfa8d4
     - ``rrp_learner_eco``
     - clean ``make signoff``, unchanged layout; whole run PASS (28 checks, frozen 5 of 5)
     - +55.9 (sign-off)
     - 0
     - +10.1
     - 
     - 0
     - 2,130
   * - 10
     - ebfa8d4
     - ``rrp_top_eco``
     - clean ``make signoff``, unchanged layout with the ECO lane's views; whole run, 29 pass (frozen 5 of 5), ir open (tool row)
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 
     - 0
     - 5,608
   * - 11
     - 355ef3b
     - ``rrp_top``
     - release run on the clean run's layout; 29 pass, fails only ir (tool row); record 17 of 17
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 
     - 0
     - 5,608
   * - 11
     - 1052144
     - ``rrp_top_eco``
     - release run on the clean run's layout, newer bench; 30 pass (frozen 5 of 5), fails only ir (tool row); record 17 of 17
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 
     - 0
     - 5,608
   * - 11
     - eafb64d
     - ``rrp_top``
     - release run again, newer bench; 29 pass, fails only ir (tool row); record 17 of 17
     - +14.9 (sign-off)
     - 0
     - +5.7
     - 
     - 0
     - 5,608
   * - 12
     - 20d7b79
     - all six levels
     - release 1.1: every level as a release on the layouts of record 10;
       the four partitions pass, both tops fail only ir (tool row); record
       equal to record 10 on every level; hand-off check 44 of 44
     - +14.9 (top, sign-off)
     - 0
     - +5.7
     - 72
     - 0
     - 5,608
   * - 13
     - c7251d9
     - ``rrp_top``
     - hold cells by cause: 11,063 to 3,980 hold cells, 43,901 to 34,223
       placed cells; whole sign-off run with ``--record``: SIGNOFF OPEN, 28
       checks pass, only ir open (tool row)
     - +51.5 (sign-off)
     - 0
     - +9.3
     - 67
     - 0
     - 4,905
   * - 14
     - a226e68, a73eb36
     - all six levels
     - the learner's move token mend and new bench tests; ECO share over
       12,216; every level rebuilt from an empty build folder and run
       with ``--record``: the four partitions pass (share 1.146%); the top
       at a226e68 fails ``clk`` port skew at SS (69.0 ps); with leaves of
       up to 40 sinks (a73eb36) it passes it (38.2 ps) and gives SIGNOFF
       OPEN (IR tool row); the ECO top's run left out DRC and LVS; flat
       hold -4.75 ps at SS
     - +55.0 (top, sign-off)
     - 0
     - +10.4
     - 50
     - 0
     - 5,080
   * - 15
     - 3e68388
     - ``rrp_top``, ``rrp_top_eco``
     - the top's routed hold repair reads parasitics extracted as sign-off
       extracts them (the flow's own read its clock up to 16 ps early);
       225 hold cells where 472 were; whole sign-off runs with
       ``--record``: the top SIGNOFF OPEN, 28 checks pass, only ir open
       (tool row); the ECO top SIGNOFF OPEN, 29 checks
       pass (frozen 5 of 5, DRC and LVS), only ir open; flat timing 8 of 8; learner tree trials
       (leaves of 64: 197.9 ps) not carried into main
     - +55.1 (top, sign-off)
     - 0
     - +12.4
     - 50
     - 0
     - 5,066
   * - 16
     - 9861cda, 5db1f70
     - ``rrp_learner``, ``rrp_learner_eco``, ``rrp_top``, ``rrp_top_eco``
     - learner leaves of up to 64 sinks: 6 levels, 197.9 ps at SS against
       200; the targets check holds each partition's insertion delay to the
       specification's table (fails 234.2 ps, passes 197.9 ps); the top's
       routed hold repair takes the outputs again without common-path
       credit (flat output hold -3.24 ps before); whole runs with
       ``--record``: learner and ECO learner SIGNOFF PASS, the top SIGNOFF
       OPEN (28 pass, only ir, tool row), the ECO top SIGNOFF OPEN (29 pass, frozen 5 of 5, DRC and
       LVS, only ir); flat timing 8 of 8
     - +38.0 (top, sign-off)
     - 0
     - +13.6
     - 43
     - 0
     - 5,124
