First synthesis and the choice of WAYS
======================================

We synthesized every level at the slow corner (SS, 0.63 V, 100 C) with the
LVT and RVT libraries, registers kept as written, once the RTL of each level
was complete. The lane and top came from commits a440f6c and 04be6dd, the
learner from its RTL before its first commit. Each netlist was proved equal
to its RTL by the equivalence target.

.. list-table:: Standard cells after synthesis (``make synth-counts``)
   :header-rows: 1

   * - level
     - WAYS 12
     - WAYS 16
     - WAYS 20
   * - ``rrp_lane`` (each)
     - 7,008
     - 7,660
     - 8,031
   * - ``rrp_learner``
     - 10,629
     - 11,438
     - 12,427
   * - ``rrp_top``
     - 14,550
     - 14,550
     - 14,550
   * - total (four lanes)
     - 53,211
     - 56,628
     - 59,101

The 12 and 20 way figures come from copies of the RTL with ``WAYS`` changed
in the package and nothing else, synthesized by the same targets into a
scratch build folder.

The plan's figure of about 109,000 is a count of placed cells, and
synthesis is not the end of the count. After scan swap, placement and
repair at 16 ways the levels held these cells (taps and fill not counted):

.. list-table:: Placed cells at 16 ways (``detail_place.def``)
   :header-rows: 1

   * - level
     - placed
     - of which buffers
     - growth over synthesis
   * - ``rrp_lane`` (each)
     - 9,531
     - 1,023
     - 1.24
   * - ``rrp_learner``
     - 14,368
     - 1,459
     - 1.26
   * - ``rrp_top``
     - 41,244
     - 23,954
     - 2.83
   * - total
     - 93,736
     - 
     - 

Most of the top's growth is repair buffering on the long nets that cross
the partitions (packet bus, descriptors, results, learn and replica
streams). The clock trees and the hold repair of the SRAM inputs are still
to come, and the platform notes expect several hold buffers on each SRAM
input, which is about 1,500 pins in each partition.

Decision
--------

We keep ``WAYS`` at 16. At placement the design holds 93,736 cells, and
applying the same growth to the 20-way synthesis gives about 96,800. The
clock trees and hold repair will add several thousand cells to either, so
the two choices are within a few percent of each other around the 109,000
target, and the count after routing decides which is nearer. 16 ways is the
only value that gives the requirements' 55 SRAM macros and the planned
floorplan of two columns of four station SRAMs. 20 ways would need a third
station column in every lane and a larger outline. We will check the
decision against the routed cell counts and record it in the runs table.

What was not run: placement at 12 or 20 ways.
