First placement of every level
==============================

The lane and learner went through floorplan, scan swap, global placement,
scan stitch, repair and detailed placement with the flow's own scripts
(``make place-rrp_lane``, ``make place-rrp_learner``), and the top through
the same stages on the partitions' placed views (``make place-rrp_top``).
Timing is at SS, 0.63 V, 100 C with 5% OCV, 30 ps setup uncertainty, the
scan flops in, ideal clocks and placement wire estimates. The SRAM arcs rest
on typical views with a 10% derate, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - scan chains
     - utilization
     - WNS
     - TNS
     - worst path
   * - ``rrp_lane``
     - 9,531
     - 4 (364 to 365 flops)
     - 59.1%
     - +46.0 ps
     - 0
     - ``u_decide.lrn_valid`` to the ``lrn_valid`` port
   * - ``rrp_learner``
     - 14,698
     - 4 (511 to 512 flops)
     - 56.6%
     - +37.3 ps
     - 0
     - master row 5 read to ``u_pipeline.write_row_data``
   * - ``rrp_top``
     - 41,244
     - 5 (1,425 to 1,426 on ``clk``, 917 on ``ring_clk``)
     - 52.7% flat
     - +65.0 ps
     - 0
     - the 32-bit ``CNT_RES`` counters in ``u_regs``

Every level is within 50 ps of the period, and none misses it. The top's
figure rests on placed, not routed, partition views.

The flow stops on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro and an unconnected supply, and each stop was seen
once on a bad input. The floorplan check failed as it should on a DEF with a
macro turned to S, a cut scan chain, a cell in a corridor and settings
routing to M6.

What this run found
-------------------

A trial global route of the placed partitions overflowed on both:

- Lane: 601 nets must cross the west station column, where only the two
  corridors (y 0.27 to 6.48 um and 174.48 to 179.76 um) pass between the
  macros, against about 515 horizontal tracks. 18% of the die was over
  capacity.
- Learner: 34% over capacity, up to 857% in the compare channel, where the
  1,024 bits of read data of all eight master rows converged on one compare.

The learner's cause is in the RTL: its compare was not beside the SRAMs as
the lane's is. We moved the compare and the row update into one unit per
master row, placed beside its SRAM. The lane's cause is the floorplan and
pin plan, which were reworked at global route before detailed routing
began. The following record gives the figures after the fix.

What was not run: routing, hold, equivalence of the placed netlists of the
learner and top, and the whole sign-off.
