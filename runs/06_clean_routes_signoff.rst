Clean routes and sign-off of every level
========================================

With the floorplans of record 05, every level was routed to GDS with no
router marker, in the flow's clean mode, and had one whole sign-off run,
partitions first (``signoff run signoff/NAME.toml --record``). The figures
went to ``runs/signoff.csv``.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - overflow at global route
     - router markers
     - setup WNS, SS
     - hold WNS, FF
   * - ``rrp_lane``
     - 1d63db2
     - 576
     - 0
     - +11.4 ps
     - +7.7 ps
   * - ``rrp_learner``
     - 1d63db2
     - 2,724
     - 0
     - +69.1 ps
     - +2.5 ps
   * - ``rrp_top``
     - 4cb50e1
     - 1,183
     - 0
     - +59.8 ps
     - +10.9 ps (-0.35 ps before the hold ECO)

Overflow is counted against the tracks left after each layer's adjustment.
Timing is the flow's own analysis of the extracted wires.

The top first overflowed at global route in the 4 um channel between lanes 2
and 3, into which lane 2's front edge sends its results and learn events
(390 to 1,571 edges over four placements). That channel is now 8 um, taken
from the stage 2 channel. A first clean-mode detailed route of the top then
left 63 markers on M6 at y = 10.05 um, beside the via stacks of an M8 strap
that stood on the partitions' south edge; the M8 straps now start at
10.8 um, and the next route ended with none.

Hold ECO
--------

The routed top missed hold by 0.35 ps at FF on one scan connection
(``u_merge.held_data[203]`` to ``u_merge.held_data[183]/SI``, no wire between
them). A scripted stage (``flow/top/hold_eco.tcl``) repairs hold on the
extracted wires in both modes with the other cells held in place, and
reroutes the changed nets: 29 hold buffers, 54 nets, no marker, and hold at
FF went to +10.9 ps.

Sign-off
--------

Lane::

    SIGNOFF PASS rrp_lane: 27 passed
    setup_slack_ns=0.02408 hold_slack_ns=0.00774 power_mw=67.513
    ir 0.29% (2.03 mV), clock latency 348 ps, skew 23 ps

Learner::

    SIGNOFF OPEN rrp_learner (not signed off): 26 passed; open: mutants
    setup_slack_ns=0.07556 hold_slack_ns=0.00305 power_mw=71.912
    ir 0.77% (5.36 mV), clock latency 261 ps, skew 23 ps

The learner's mutant score stays at 24 of 30 (pending list).

Top: see the section below, written when its run ended.

Own checks on the final layouts
-------------------------------

- Scan shift simulation: every chain shifts its pattern with no mismatch,
  4 chains in each partition and 25 flat through the top (1,500 shift
  cycles). The chain tracer took a clock inverter on chain 21 for its end
  and was fixed.
- Targets: SLVT 0% of 105,548 cells flat; channels 4.0, 5.8, 4.0 and
  8.0 um; flat utilization 52.7% (13,745 um2 of cells and 70,709 um2 of
  macros in 160,156 um2); aspect ratio 1.2476.
- Flat timing of all levels with each level's extracted parasitics, both
  modes at SS and FF: setup +57.5 ps (func, SS), hold +2.5 ps (FF). The
  script reports 225 drivers without parasitics, which it does not fail
  on; they were not looked into, and that timing rests on no wire load.
- Four-state run: no control output is unknown after reset.

Not run: the release check and the late functional ECO.
