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

Top (``signoff run signoff/rrp_top.toml -j 4 --record``, on 4cb50e1's
layout after the hold ECO). The run had not ended when this was written: its
rule deck was still working through the top's 324 windows (37 done after
17 minutes at four at a time), so it gave no verdict, and drc is listed as
not judged. The checks that had ended::

    PASS  lock, design, size, structure, bench, rtl, equiv, grid,
          parasitics, placement, slack (42 of 42), corners, coverage,
          routing, power, macros, gatesim, clocks, exceptions, constrained,
          sdc, lvs, mutants
    FAIL  crossings: static/u_stop5.u_ring.out_data[42], scan_out matches
          no crossing
    FAIL  electrical: slew u_lane0/test_mode 0.365 ns at SS (at most 0.32),
          rebuffer663/A 0.3216 ns; 31 ports meet logic with no buffer
          (dsc0_valid, dsc2_valid, qd_valid, ring_in_data[48] ...)
    OPEN  ir: drop/VDD 2.39 %, 16.7 mV at u_lane2 (304.32, 184.032);
          drop/VSS 6.57 %, 46 mV at u_lane1 (135.672, 184.032)

- The crossing entry named the last flop of an earlier chain 24 stitch as a
  crossing into ``scan_out``. Chain 24 is now timed on ``ring_clk``, so there
  is no such crossing: the entry is removed, and a run of the crossings
  check alone then passes every item.
- The top's flow buffers no port yet, and repair leaves ``test_mode``
  alone because case analysis holds it. Both need a top repair step like the
  partitions' port buffers, and a buffer on the held enables.
- The IR figures sit at the partitions' centres: the command adds each
  partition's power from its own run at one node there. The project's own
  check (``make top-ir``), with each partition's current along its M5
  straps and the same bumps, gives 12.0 mV (1.72%) on VDD and 9.5 mV
  (1.36%) on VSS against the 2.0% budget.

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
- Top IR with spread partition current: PASS, as above.

Not run: the release check, the late functional ECO, and a whole top run
with its rule deck to the end.
