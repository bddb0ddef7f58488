Top port buffers, a learner-level bench and whole runs of every level
====================================================================

Record 06 left the top's whole run with slew misses on the held scan
controls, 31 unbuffered ports and an unfinished rule deck, and the learner
open on its mutant score. This record covers the fixes and one whole
sign-off run of each level changed since then, partitions first.

Top repair
----------

The top's repair stage now gives each port that meets logic a buffer of its
own (70 ports, among them the 40 scan chain ends that run straight to a
partition pin), and frees ``scan_en`` and ``test_mode`` from case analysis
while nets are repaired, at placement and after global route. Three causes
showed on the way:

- The loop that marks port buffers as fixed also walked the supply
  terminals, and so held all 24,152 buffers of the top from later repair.
  Global-route setup before repair was -275 ps with it and -112.5 ps
  without. The loop now skips non-signal terminals.
- With the scan ports buffered, the hold ECO put 1,382 hold buffers in and
  left func setup at -29.7 ps on the queue-depth inputs. Shift-mode hold
  repair times setup at the 10 ns shift period, so it was free to pad scan
  flops' data inputs. In shift mode the data inputs' hold checks are now
  disabled for the repair alone; func-mode repair handles them.
- The first whole run's rule deck flagged ``M6.W.2`` (M6 at most 640 nm
  across) on every M5-to-M8 supply stack, whose M6 pads ran the whole
  1.536 um of the M8 strap. A stack now takes at most eight rows of cuts
  (M6 pads 0.58 and 0.60 um). The smaller pads also block fewer M6 tracks.

.. list-table::
   :header-rows: 1

   * - top layout
     - overflow at global route
     - setup WNS, SS
     - hold WNS, FF
     - hold ECO buffers
   * - 4cb50e1 (record 06)
     - 1,183
     - +59.8 ps
     - +10.9 ps
     - 29
   * - 38c4353, port buffers and shift hold rule
     - 1,099
     - +52.2 ps
     - +10.8 ps
     - 1,001
   * - cd6285c, eight-row stacks, new learner views
     - 29
     - +67.8 ps
     - +13.0 ps
     - 103

Timing is the flow's own analysis of the extracted wires. The layouts have
no router marker.

Learner
-------

The top-level bench may not look inside the design, so the learner's own
ports were seen only through the ring stop and the lanes. Four of the
learner's six mutant survivors changed nothing at the top's ports: two sit
on move token buckets of chip ports 53 and 55, outside the source ports 0
to 47, one is an unused read of an empty queue, and two show only at the
learner's ports (the read data of a write response, which the ring stop
replaces with 0, and an unchanged replica write from the sweep).

A learner-level bench (``tb/rrp_learner_tb.sv``, five runs, about 1 s in
all) now drives the learner alone and checks at its ports. Its
``static_full`` run failed on the RTL: a static add into a set whose ways
are all static was counted and discarded but answered as done, where the
interface gives an error. The reference model had the same fault. Both are
fixed (a682652), and the learner was synthesized, proved equal and laid out
again: setup +48.5 ps, hold +10.1 ps in the flow, overflow 1,191, no router
marker.

::

    signoff run signoff/rrp_learner.toml -j 7 --record   (a682652)
    SIGNOFF PASS rrp_learner: 27 passed
    mutants: all 27 of 30 (83.3% by the top-level bench alone),
             control 17 of 20
    setup_slack_ns=0.053514 hold_slack_ns=0.009323 power_mw=72.065
    ir 0.77% (5.36 mV), clock latency 284 ps

The mutant bar of a release counts the design's own bench alone, which
gives 83.3%, under the 85% bar. The three survivors of the 'all' draw are
the two token buckets out of reach and the empty-queue read.

The lane's whole run of record 06 stands: its RTL and layout are unchanged.

Flat timing
-----------

The 225 drivers without parasitics of record 06 were looked into: all 224
of the current layouts drive no load (unused outputs of half adders, port
buffers whose outputs nothing reads, unused read bits of a register file).
Flat timing now fails when a driver with a load lacks parasitics; a top
SPEF with 40 nets taken out failed with 40 such drivers.

Top sign-off
------------

``signoff run signoff/rrp_top.toml -j 14 --record`` on cd6285c's layout,
after the learner's passing run::

    SIGNOFF FAIL rrp_top (not signed off): 27 passed; failed: levels; open: ir
    PASS  drc: 3 of 3; the deck ran on 324 of the die's 1620 windows;
          124909 markers lie in 16 rules that stock blocks break too
    PASS  lvs 7 of 7, slack 42 of 42, electrical 13 of 13, crossings 9 of 9
    OPEN  ir: drop/VDD 3.308 %, 23.2 mV at u_lane2 (304.32, 184.032);
          drop/VSS 7.3574 %, 51.5 mV at u_lane1 (135.672, 184.032)
    FAIL  levels: rrp_lane: build/signoff/rrp_lane/report.json says PASS,
          but changed since: rtl/rrp_learner_regs.sv
    setup_slack_ns=0.071593 hold_slack_ns=0.012069 power_mw=376.88
    clock latency 512 ps, skew 24 ps, port skew 15 ps

- The lane's bench is the top-level bench over the whole RTL, so the
  learner fix reaches the lane's run too. The lane's whole run was repeated
  on its unchanged layout (SIGNOFF PASS, 27 passed, the same figures as
  record 06), and then the top's::

      SIGNOFF OPEN rrp_top (not signed off): 28 passed; open: ir
      PASS  levels, drc, lvs, slack and the rest, with the figures above
- The IR figures still sit at the partitions' centres, where the command
  draws each partition's power at one node, and rose with the smaller
  supply stacks. The project's own check (``make top-ir``) on the same
  layout, with each partition's current along its M5 straps, gives
  12.8 mV (1.82%) on VDD and 10.4 mV (1.49%) on VSS.

Own checks on the final layouts
-------------------------------

- Scan shift simulation: every chain shifts with no mismatch, 4 in each
  partition and 25 flat through the top (1,500 shift cycles).
- Targets: SLVT 0% of 105,167 cells flat; channels 4.0, 5.8, 4.0 and
  8.0 um; flat utilization 52.8% (13,782 um2 of cells and 70,709 um2 of
  macros in 160,156 um2); aspect ratio 1.2476. Clock-path slew is not
  checked, since no SDC limits it.
- Flat timing with sign-off's netlists and SS and FF parasitics of every
  level: func setup +48.5 ps at SS, hold +7.75 ps at FF, shift setup
  +379 ps; 222 unannotated drivers, none with a load. The rule that picks
  the files had looked for sign-off's files in a folder that does not
  exist, so record 06's flat figures came from the flow's own extraction.
- Four-state run: no control output is unknown after reset.
- Top IR with spread partition current: PASS, as above.

Weaknesses seen and not fixed
-----------------------------

- Each partition's flow gives ``test_mode`` a port buffer, which drives
  nothing in the lane and in the learner (one cell each).
- In the layout of 38c4353 one branch of the top's register tree crossed
  lane 3 (268 um routed for about 90 um between its pins) and clocked the
  queue-depth registers about 100 ps late, which hold repair then had to
  cover. The final layout was not searched for such branches.
- Release bars were not run: the learner's own bench gives 83.3% of the
  mutant draw, under the release's 85%.

Not run: the release check and the late functional ECO.
