Clock gates, partition clock entries and one clean sign-off
===========================================================

A review of first sign-off found that no register was clock gated and that
the partitions' trees missed their 200 ps insertion target by 100 to 160 ps
(design review, section Review after first sign-off). This record covers the
gates at every level, the moved clock entries and the trees built from them,
the top's balancing, the items that went with them, and the clean
``make signoff`` that rebuilt every level from an empty build folder.

Clock gates
-----------

Every bank of six or more flops with a load enable hangs on one wrapper,
``rrp_clock_gate``, over the kit's ``ICGx4`` (leaf) or ``ICGx5`` (branch)
cell. The banks and enables are those of the reviewed plan (specification,
section Clock gates), with two changes of form: the lane's ``relay_enable``
is a single flop and stays free, and the learner's age timer opens on
``cfg_rsp_valid`` for the cycle after a ``CTRL`` write. The test enable of
every gate is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - gated flops
     - synthesis cells, before / after
   * - ``rrp_lane``
     - 44
     - 1,435 of 1,458 (98.4%)
     - 7,634 / 6,391
   * - ``rrp_learner``
     - 43
     - 1,892 of 1,966 (96.2%)
     - 12,382 / 11,686
   * - ``rrp_top``
     - 36
     - 2,246 of 6,238 (36.0%)
     - 14,534 / 13,789

Each RTL change was checked by the bench (12 runs), the four-state run, the
equivalence check of RTL against netlist (EQUIVALENT at every level), the
function checks of sign-off and a side-by-side simulation of the old and the
new RTL on random traffic, with every output compared in every cycle (no
difference). The synthesis check took the gate cells for flops without a
scan twin and stopped; it now counts them apart.

The layout flow held ``scan_en`` at 1 in its shift scenes. The timer passes
no edge through a gate whose test enable is held at 1, so the gated flops
would have been untimed there and their scan inputs left without hold
repair. The flow now leaves ``scan_en`` free in shift (sign-off still holds
it), and before every repair it stops unless every register clock pin sees
a clock in both modes (1,469 in the lane, 1,977 in the learner and 6,243 at
the top, the macros among them). Its first form asked the timer for each
clock's registers, which it answers whether a gate passes the clock or not:
with one gate's enable and test enable held at 0 it still passed. It now
asks for the clocks at every clock pin, and on that input it names the 48
``key_mac`` registers and stops. The router's timer clocks the gated flops
even with ``scan_en`` held at 1 (all 1,469 clock pins in both modes), so
the free ``scan_en`` changes no result here, but the flow's modes now match
sign-off's intent.

Clock entries and trees
-----------------------

The partitions' clock pins moved from the south edge to the registers'
median: the lane's to its front edge at y 233 um, level with the opening,
and the learner's to its west edge at y 175.4 um. On the ungated lane the
move alone took the tree after placement from 360 to 225 ps.

With the gates in, the tree builder grows one tree through them and gives
every branch the same number of levels. The lane's came out at 298 ps,
because a branch gate with its leaf buffers takes two levels, and the
deepest branch is the replica rows' gate: its 139 flops follow the station
macros' write ports from y 7 to 129 um, 60 um below the gate. Three
attempts were made to get nearer the plan's 210 ps:

.. list-table::
   :header-rows: 1

   * - attempt (lane, after the tree)
     - insertion at SS
     - outcome
   * - a trunk of nine fixed buffers (pin, front channel, opening, compare
       channel), the builder growing only the gated branches
     - 296 to 365 ps
     - The estimates take 19 ohm/um for the trunk's wires, and the macros'
       25 fF clock pins sat at the ends of its nets: one 64 um hop took
       104 ps. Not kept.
   * - the replica rows gathered in the compare channel above station row 0
     - 262 ps
     - 1,956 overflowed edges at global route against 23 without it, and
       detailed routing did not converge (703 markers after the first pass,
       1,370 after four repair iterations). Stopped.
   * - the replica rows gathered at the south end of the compare channel
     - 238 ps
     - Setup -148 ps at global route (the reset copy's fan-out to the
       table registers), and one gate's branch 18 ps late at FF. Not kept.

Leaves of up to 48 sinks, against 40, took the kept tree from 298 to 286 ps
(56 gave 287 and 64 gave 241 ps but a gated branch 15.8 ps off). The lane's
target is derived from that structure, 7 to 10 levels of about 29 ps, and
set to 290 ps at SS; the learner's stays at 200 ps. After the tree each
gated group lies within 11.0 ps (lane) and 14.5 ps (learner) of its
partition's mean at both corners.

The learner's router once closed a ring in the M1 wires of a clock leaf
net, which the final wiring check refused. Such a net now loses its wires
and is routed again in the detailed route stage.

The top
-------

At the top the builder is given its nets (the register tree, the
partitions' branch and ``ring_clk``), so it does not balance the gated
branches. Its gates on ``clk`` now hang on a root of their own, and delay
goes in front of whichever root is early and then in front of each early
gate. Three layouts led to the kept one:

.. list-table::
   :header-rows: 1

   * - top layout (commit)
     - registers after the tree, SS: mean, spread
     - hold buffers, final
     - outcome
   * - gates where placement left them (d555950, first form)
     - 631 ps, 263 ps
     - 19,446
     - the descriptor gates of lanes 2 and 3 stood in the west column, up
       to 350 um from their flops, whose branches came 97 and 233 ps late;
       setup -17.9 ps
   * - each gate at the centre of its flops (d555950)
     - 628 ps, 134 ps
     - 12,826
     - the whole sign-off run failed only the port skew check besides the
       IR tool row: 320 port registers of those banks 108 ps after the
       mean (limit 50 ps), since their flops follow the descriptors over
       170 by 290 um
   * - a copy of each gate for every 80 um square of its flops (1acff8e)
     - 623 ps, 53.5 ps
     - 11,052
     - 49 copies; setup +16.2 ps, hold +10.7 ps in the flow

A fourth structure was tried on the same placement: the builder growing the
whole register tree through the gates with the partitions' pins off the
net, and the branch to the pins buffered afterwards. That branch came out
at 449 to 573 ps to the pins, the register tree had to wait for it (mean
852 ps) and setup failed by 101 ps. Not kept.

The top's register tree takes 13 levels across the die, so its mean rose
from 527 to 623 ps at SS, and the boundary paths share no more of their
clock with the partitions than before. The gates on ``ring_clk`` are copied
but not balanced (spread 98.8 ps at SS against 236 ps before the copies).

Before and after
----------------

Before is release 1.0 (frozen layouts of 1d63db2, a682652 and cd6285c, with
the release runs of record 08); after is the clean run at 1acff8e for the
partitions and 7815bf2 for the top. Timing and power are sign-off's, the
rest the flow's or the netlist's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane before
     - lane after
     - learner before
     - learner after
     - top before
     - top after
   * - setup WNS, SS
     - +24.1 ps
     - +31.4 ps
     - +53.5 ps
     - +55.9 ps
     - +71.6 ps
     - +14.9 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold WNS, FF
     - +7.7 ps
     - +9.0 ps
     - +9.3 ps
     - +10.1 ps
     - +12.1 ps
     - +5.7 ps
   * - power, typical, workload
     - 67.51 mW
     - 65.23 mW
     - 72.07 mW
     - 69.10 mW
     - 376.9 mW
     - 365.9 mW
   * - clock tree and flops power
     - 1.47 + 1.88 mW
     - 0.91 + 0.44 mW
     - 1.57 + 2.44 mW
     - 0.80 + 0.40 mW
     - 4.16 + 9.73 mW
     - 4.76 + 7.65 mW
   * - mean clock latency, SS / FF
     - 348 / 207 ps
     - 278 / 162 ps
     - 284 / 174 ps
     - 190 / 113 ps
     - 512 / 318 ps
     - 610 / 365 ps
   * - skew overall, port registers, SS
     - 24.8, 12.8 ps
     - 31.5, 11.7 ps
     - 25.7, 13.9 ps
     - 31.9, 17.5 ps
     - 24.3, 14.5 ps
     - 101.5 ps (both clocks), 25.1 ps (clk)
   * - clock-pin slew, TT
     - 27.4 ps
     - 26.2 ps
     - 26.8 ps
     - 28.5 ps
     - 48.3 ps
     - 40.2 ps
   * - placed cells (no fill or taps)
     - 12,923
     - 12,216
     - 15,651
     - 15,841
     - 37,824
     - 43,901
   * - clock buffers
     - 194
     - 187 (and 44 gates)
     - 135
     - 135 (and 43 gates)
     - 470
     - 831, 131 delay buffers, 85 gates
   * - hold buffers
     - 1,506
     - 2,630
     - 987
     - 1,515
     - 6,438
     - 11,063
   * - overflow at global route
     - 576
     - 23
     - 1,191
     - 4,093
     - 29
     - 72
   * - DRC (router markers, deck markers outside stock rules)
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Where a frozen run's report is no longer at hand, the before-figures are
from the ECO's release runs (the learner's ECO layout is the frozen one, and
the lane's ECO left its tree as it was). The boundary paths' slack is within
each level's setup and hold figures above, and flat timing of the whole
block is given under Sign-off.

Sign-off
--------

``make signoff`` ran in a clean clone with an empty build folder at
1acff8e (``SIGNOFF_JOBS=14``, ``FLOW_THREADS=8``). It rebuilt every level
to GDS and the ECO, and the lane's and the learner's runs passed. The top's
run found two faults of the flow: a gate copy's net named like its cell (48
nets without parasitics, and a netlist that would not read for the IR
run), and one scan_en branch at 332 ps of slew against 320 ps. Both were
fixed (a259b7e, 7815bf2), and ``make signoff`` run again in the same
folder rebuilt only the top and the ECO top, whose inputs had changed, and
ran the top's sign-off; the three ECO levels' runs were stopped before
they ended and have not been run at this revision. The clean
run's layouts equal the development layouts of the same commits byte for
byte (final DEF hashes of all three levels).

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - run
     - verdict
   * - ``rrp_lane``
     - 1acff8e
     - whole, in the clean ``make signoff``; ``--release`` on the same
       layout
     - SIGNOFF PASS (27 checks); release run SIGNOFF PASS (28 checks)
   * - ``rrp_learner``
     - 1acff8e
     - whole, in the clean ``make signoff``
     - SIGNOFF PASS (27 checks)
   * - ``rrp_top``
     - 7815bf2
     - whole, in the second pass of ``make signoff``
     - SIGNOFF OPEN (only the IR tool row open)
   * - ``rrp_lane_eco``, ``rrp_learner_eco``, ``rrp_top_eco``
     - 7815bf2
     - not run at this revision
     - open

The own checks of ``make signoff`` ran on the same folder's layouts and
sign-off outputs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, final netlists
     - PASS: lane 4 chains in 493 cycles, learner 4 in 620, top all 25 in
       1,500, through every clock gate
   * - targets (utilization, channels, SLVT, aspect)
     - PASS: 53.0% flat, channels 4.0 to 8.0 um, 0% SLVT of 108,606 cells,
       1.2476:1
   * - flat timing, both modes, SS and FF
     - 8 of 8 pass: setup +30.5 ps at SS, hold +5.6 ps at FF
   * - four-state run
     - XCHECK PASS
   * - the top's IR drop with spread partition current
     - PASS: VDD 1.71%, VSS 1.45%
   * - clock routes against their estimates
     - no detour at any level
   * - the ECO's flat timing, four-state run and IR
     - not run: they read the ECO levels' sign-off outputs

Other items
-----------

- The late ECO was made again on the gated, routed lane by the same
  scripts and stage: 140 cells added (429 synthesized, 16 nets reused), 66
  pins rewired, none removed, resized or moved, 1.15% of 12,227. The
  patched netlist equals the patched RTL's synthesis over 131,072 patterns,
  the equivalence check gives EQUIVALENT, and the flow's timing is setup
  +21.7 ps and hold +9.4 ps with no router marker.

- The partitions' ``test_mode`` port buffer is gone: an unread input gets
  no port buffer.
- The top's core now ends one row below the die's north edge and the
  partitions one 0.048 um step lower, so that the top row's rails and vias
  stay inside the die, which keeps its 447 x 358.29 um outline.
- The top's IR run was tried again with the command's version 1.6d on the
  layout of record 08: VSS 7.36% at u_lane1's strap at x 135.672, as
  before. The row stays a tool row.
- New bench checks answer three survivors: TBL_DATA after a table write,
  the queue depths after a core reset, and the result counters read
  exactly. The reference model had given the counters a read mask of 0, so
  the old counter reads compared nothing.
