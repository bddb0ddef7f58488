The late ECO, the hand-off views and a review of first sign-off
===============================================================

After first sign-off (record 07) the one late change was made: a flooded
frame on a relay-enabled port also returns out of its ingress port, under
the hairpin admission. This record covers the ECO on the signed-off
databases, its sign-off at every level, the hand-off views, and the items
of a review of what had landed at first sign-off.

The ECO
-------

The frozen design stays as committed. ``eco/rtl.patch`` adds the return to
``rrp_lane_decide`` (three lines), and ``eco/bench.patch`` makes the
reference model follow it and adds step 8 of ``+test=forward``. ``make``
applies both to a copy of the sources, regenerates the cases there, and
synthesizes the patched lane from the copy (7,736 cells against the frozen
7,634; the netlist is new from end to end, so it serves as the reference,
not as the patch).

The patch is stated against the frozen netlist's registers in two small
modules, the admission and the return, which are synthesized alone (172
and 257 cells). The patch script then simulates the routed lane, the patch
and the patched RTL's synthesis over the same 131,072 weighted random
patterns:

- 15 patch nets equal nets that the routed lane already has, among them
  the admission itself, so the 172 cells of the admission module and 101
  of the return module are not added.
- The first placement of the return before the result register's data
  pins put it behind the late hit path: -179 ps at placement, because the
  kind bits that it read arrive at 1,188 ps. It now joins each flood mask
  bit where the register's buffers end (67 pins rewired), since the result
  mux reads the flood mask only in the flood case, and the return module is
  synthesized with the admission's real arrival (650 ps), so that the
  admission takes the last gate. Setup of the ECO paths then met at
  placement, and the worst path of the lane stayed a frozen one.
- Every register's next state, every macro input and every port of the
  patched routed netlist equals the patched RTL's synthesis over the
  patterns, and each of the 64 mask registers shows the change. Patterns
  with even odds missed the change altogether (a hit in any of 16 ways is
  then almost sure, and no frame floods), so the odds of each register
  vector are drawn per block of 128 patterns. A patch with one gate turned
  from AND-OR into OR-AND fails the check (``make eco-patch-test``).

The ECO stage then adds 156 cells, starts each at the mean of its pins
inside the front channel between the flood table's row and the result
pins, locks every frozen cell, takes the fill out, legalizes, repairs with
every frozen cell and net held (two of the new buffers went), reroutes the
170 nets whose pins changed in an incremental route, and runs the
partition's detailed route, finish, GDS and views. The new cells stand at
x 4.4 to 12.4 um and y 175.5 to 228.7 um, beside the flood table at
x 12.96 um. Detailed routing took 47 s and left no marker and no antenna
fault.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen lane (1d63db2)
     - ECO lane (713b9b9)
   * - logic instances
     - 12,923
     - 13,077
   * - cells added, removed, resized, moved
     - 
     - 154, 0, 0, 0
   * - share of the frozen lane's instances
     - 
     - 1.19% (goal under 2%)
   * - nets rerouted
     - 
     - 561
   * - sign-off setup slack, SS
     - +24.1 ps
     - +22.3 ps
   * - sign-off hold slack, FF
     - +7.7 ps
     - +7.7 ps
   * - power (workload)
     - 67.51 mW
     - 67.55 mW
   * - clock latency, SS
     - 347.6 ps
     - 348.2 ps
   * - IR drop
     - 0.29%
     - 0.29%
   * - mutants, own bench
     - 90.0%
     - 90.0%

The ECO lane's figures are from its whole run with ``--record``. A first
run passed every check but ``record``, since runs/signoff.csv had no row
for the new name, and gave the same figures.
Its routed netlist is proved equal to the patched RTL (``make eco-eq``,
EQUIVALENT with scan held off). Its clock nets route 4,233.5 um against
4,232.7 um in the frozen lane.

The top takes the changed lane's views for all four copies. Its own layout
did not need to change: read with the new views and extracted, it gives
setup +67.8 ps and hold +13.0 ps, as before. The scripted stage writes it
again and the GDS is merged with the changed lane. The learner's layout is
copied unchanged, so that its ECO sign-off compares it with its start.

ECO sign-off
------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - notes
   * - ``rrp_lane_eco``
     - SIGNOFF PASS, 29 checks
     - setup +22.3 ps, hold +7.7 ps, 67.55 mW, IR 0.29%, mutants 90.0%,
       control mutants 95.0%, frozen 4 of 4, goal ``eco_share_pct`` 1.19
   * - ``rrp_learner_eco``
     - SIGNOFF PASS, 28 checks
     - the patched bench over the whole RTL, frozen 5 of 5 (netlist,
       placement, base layers, pins, outline); setup +53.5 ps, hold +9.3 ps,
       72.07 mW
   * - ``rrp_top_eco``
     - SIGNOFF FAIL, 28 checks pass, ``ir`` open (pending, tool), ``frozen``
       failed on its start; after the fix (cb14df5) ``frozen`` passes alone
     - levels passes on the two ECO partitions' runs; setup +71.6 ps,
       hold +12.1 ps, 377.0 mW, clock latency 512.2 ps, skew 24.3 ps;
       die 160,155.6 um2 (goal 160,150 to 160,160); mutants 30 of 30;
       IR 3.31% and 7.36% as in record 07; frozen alone: no change to
       netlist, placement, base layers, pins or outline

Two earlier runs of the ECO learner failed. In the first its mutant runs
read the copied cases while another target rebuilt the copy, so the copy of
the sources is now built beside the old one and swapped in. Both failed
``frozen``: sign-off refuses a start that equals the final layout, and the
learner's ECO layout is its signed-off one byte for byte, also when copied.
The start is now the database that the learner's own sign-off run
exported from that layout, and the check passes. The top's whole run met
the same refusal: its layout did not change, and the DEF written again is
the signed-off one byte for byte. Its start is now the database exported by
the top's own sign-off run, and a run of ``frozen`` alone then passes with
no change. The whole top run was not repeated for it, because its other 28
checks had passed on the same layout. The release run that followed
passed 30 checks, frozen among them, and failed only ``ir``.

The project's own checks on the ECO:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence of the routed ECO lane with the patched RTL (``make eco-eq``)
     - EQUIVALENT, scan held off
   * - flat timing of every level, ECO netlists and sign-off parasitics
       (``make eco-flat-timing``)
     - func SS setup +21.6 ps, func FF hold +7.75 ps, shift +379.1 and
       +7.75 ps; 222 drivers without parasitics, none with a load
   * - four-state run on the patched RTL (``make eco-xcheck``)
     - XCHECK PASS
   * - the top's IR with spread partition current (``make eco-top-ir``)
     - VDD 1.823%, VSS 1.489%, under 2.0%
   * - clock routes of the ECO lane
     - 195 nets, 4,233.5 um routed for 4,137.0 um estimated, no detour
   * - a wrong patch (``make eco-patch-test``)
     - fails the patch check at ``u_decide.res_data[53]``

The flat setup figure is now the ECO lane's own worst path (+22.3 ps alone),
where the frozen design's was +48.5 ps. The scan shift simulation and the
target check were not run again on the ECO: the ECO changed no scan
connection (the patch keeps each flood mask register's scan load on the
register) and moved no cell, which the frozen check proves.

Hand-off views
--------------

``make handoff`` built every view of the three levels from the ECO's
databases in about 4 minutes: GDS, LEF, Liberty at the slow, typical and
fast corners (one session a corner), the netlist, the SPEF, and the SDC of
each mode, with the budgets and a manifest. 42 of its 44 checks pass. The
two failures have one cause: the top's core ends its top row on the die
edge, so the M1 and M2 rails and the M5 supply vias there stand 0.023 um
past the 358.290 um north edge, in the GDS and in the LEF's obstructions.
The sign-off rule deck does not look outside the outline. The item stands
in ``signoff/pending``. Pulling the core in by a row needs a new top
layout, and is left for the next rebuild of the top.

One SPEF serves every corner, because the kit's extraction rules hold one
model and sign-off's SS, TT and FF files are equal. The flow's extraction,
which the views use, has 3 to 5% more wire capacitance than sign-off's.

Review items
------------

Clock routes. Every clock net's routed length was compared with a Steiner
estimate of its pins after the clock tree (``make clock-detours``).

.. list-table::
   :header-rows: 1

   * - level
     - clock nets
     - routed
     - estimate
     - detours
     - largest ratio
   * - ``rrp_lane``
     - 195
     - 4,232.7 um
     - 4,137.0 um
     - 0
     - 1.35
   * - ``rrp_learner``
     - 136
     - 3,538.1 um
     - 3,360.8 um
     - 0
     - 1.36
   * - ``rrp_top``
     - 479
     - 18,228.1 um
     - 17,707.0 um
     - 0
     - 1.41

The lane-3 crossing of record 07 is not in the final top. The longest
excesses left are jogs over a partition where the 10 um south strip's M6
is crowded (111.5 um routed for 85.3), and the learner's clock pin, 18.8 um
from the ``clk`` port, is reached through 351.9 um of wire and seven
buffers, which the tree builder spends to delay it to the lanes'
insertion. The script failed on six bad inputs as it must, and flagged two
detours in an intermediate layout.

The top's IR row. The drop solver's own current and voltage files of the
top's whole run show one node for each partition and net, joined to the
centre of each of its M5 pin shapes: every strap and a 24 nm stub at each
of its ends. A strap's current therefore enters at mid-height and at its
ends. On VSS those points lie 5.0 to 6.7 um of 0.12 um M5 from the nearest
VSS M8 crossing, because the partitions' mid-height and ends fall on VDD
M8 rows and between VSS rows. u_lane1's strap at x 135.672 um draws
6.95 mA, and 41.4 mV of its 51.5 mV (7.36%) drop in the 5.5 um below its
mid-height. On VDD the points are at most 1.3 um from a crossing, and the
worst drop (23.2 mV, 3.31%) sits in the stacks and the upper grid. So VSS
reads about twice VDD because of where the M8 straps cross the
partitions, not because of a weaker VSS grid. The own check (``make
top-ir``) spreads each partition's current along its straps and gives
1.82% and 1.49%. It shows one real weakness: the VDD bump rows end 38 um
short of the north edge, and the worst VDD point of the die sits in that
band, 0.18 points inside the 2% limit.

``src_port`` 48 to 63. The interface now states that the lanes and the
learner take the field as given over 0 to 63. ``+test=src_high`` forwards,
floods, learns, flushes and moves on those ports and refills each bucket
to its full depth of seven, which a depth of four or six leaves blind to
a fault in the decrement. The learner's mutant score went from 27 to 29 of
30 (90.0% by its own bench, 83.3% before). The last survivor sits on a
hold branch of the token counter that no input reaches, because refills
and takes fall in different slot phases.

Release 1.0
-----------

Release 1.0 is commit cb14df5. Each level was run with ``signoff run
--release`` from it, with its own output folder so that the whole runs
above stay in place (the lane's and the learner's ECO release runs started
at c1acfeb, whose sources differ from cb14df5 only in the ECO top's
configuration).

.. list-table::
   :header-rows: 1

   * - level
     - release run
   * - ``rrp_lane_eco``
     - SIGNOFF PASS, 30 checks (``record`` against runs/signoff.csv among them)
   * - ``rrp_learner_eco``
     - SIGNOFF PASS, 29 checks; its own bench alone reaches the mutant bar
   * - ``rrp_top_eco``
     - SIGNOFF FAIL: 30 checks pass; fails ir (the tool: row, which a release does not allow)
   * - ``rrp_lane``
     - SIGNOFF PASS, 28 checks
   * - ``rrp_learner``
     - SIGNOFF PASS, 28 checks
   * - ``rrp_top``
     - not run

A release allows nothing open, so the top's ``tool:`` IR row fails it. The
learner's second bench does not count at a release, and the top-level
bench alone still reaches the learner's mutant and coverage bars.

Not done in this record
-----------------------

- No clock gate is in the design, and the partitions' trees still miss
  their 200 ps target. The plan for both is being reviewed.
- ``make signoff`` has not been run from a clean checkout.
- The frozen top was not rebuilt, so its north-edge overshoot stays.
