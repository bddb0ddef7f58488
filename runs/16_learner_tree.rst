The learner's tree back at its target
=====================================

Record 14 rebuilt the learner from the move-token mend, and its tree came
out with 8 levels and 234.2 ps at SS against the 200 ps of the
specification's table (section Insertion delay), where release 1.1's had
6 levels and 190.0 ps. No check of the project noticed it. This record
builds the learner again with leaves of up to 64 sinks (9861cda), adds the
insertion delay to the targets check (d863c63), mends the top's routed hold
repair for the outputs that flat timing then missed (5db1f70), lays out the
top and the ECO top again on the new learner, and signs off every level
that the change touches.

It is one new run of the learner and the top from their placed databases
and floorplan; no ECO script or metal change of an earlier layout is left
behind by it. The lane and its ECO level are unchanged since record 14 and
were not run again.

The learner (9861cda)
---------------------

The tree builder found no tree with skew on purpose inside the 60 ps limit
with leaves of up to 40 sinks, and fell back to a balanced tree of 8
levels (record 15 has the attempts at the tree stage). With leaves of up to
64 sinks it builds 6 levels. The back end ran from the learner's placed
database at 8 threads: tree 33 s, global route 33 s, detailed route 48 s
with 0 router markers and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - figure
     - a226e68 (record 14)
     - 9861cda
   * - tree levels
     - 8
     - 6
   * - mean arrival after the tree, SS / FF (flow estimate)
     - 234.5 / 140.8 ps
     - 200.8 / 119.1 ps
   * - mean arrival on the routed layout, SS / TT / FF (sign-off)
     - 234.2 / 173.7 / 139.6 ps
     - 197.9 / 146.1 / 117.1 ps
   * - worst gated group from the mean (flow)
     - 6.6 ps
     - 14.3 ps
   * - sign-off setup, hold, port skew (worst corner)
     - +29.2, +3.47, 9.0 ps
     - +43.6, +3.45, 19.4 ps
   * - placed cells (sign-off), hold cells (flow count)
     - 15,388, 1,141
     - 15,683, 1,284
   * - power at typical on the workload (sign-off)
     - 69.12 mW
     - 69.02 mW

The targets check (d863c63)
---------------------------

``make insertion`` extracts each routed partition with OpenROAD, the kit's
rules and its cut resistances (the top's extraction script), and measures
``clk``'s mean arrival at the registers at SS in a session with that one
corner loaded (``flow/insertion.tcl``). ``make check-targets
CHECK_STAGE=final`` reads the targets from the table of the specification's
section Insertion delay and fails a partition over its target.

.. list-table::
   :header-rows: 1

   * - learner
     - measured (sign-off's figure)
     - item
   * - a226e68's routed learner (main before this record)
     - 234.2 ps over 1,977 registers (234.2 ps)
     - FAIL, target 200 ps
   * - 9861cda's routed learner
     - 197.9 ps over 1,977 registers (197.9 ps)
     - PASS
   * - the lane (unchanged)
     - 277.6 ps over 1,469 registers (277.6 ps)
     - PASS, target 290 ps

Excerpt of ``build/ownchecks/targets.rpt`` on a226e68's learner::

    rrp_lane     insertion delay, slow      277.6 ps over 1469 registers (target 290 ps)  PASS
    rrp_learner  insertion delay, slow      234.2 ps over 1977 registers (target 200 ps)  FAIL

and on this record's layouts::

    rrp_lane     insertion delay, slow      277.6 ps over 1469 registers (target 290 ps)  PASS
    rrp_learner  insertion delay, slow      197.9 ps over 1977 registers (target 200 ps)  PASS

Before routing the two items print SKIP with "not measured before
routing". The measurement itself was seen failing and writing no report on
a missing SPEF, and on the learner read with its clocks ideal ("no
propagated arrival of clk at the registers"). ``make targets-test`` (in CI) runs the item on written cases in
``tests/cases/targets``: both under their targets, one over (fails), no
measurement, and eight inputs that must stop it (a partition of the table
not measured, a report for another partition, a report named for the wrong
one, a fast-corner report, a report without its figure, an unreadable
line, a missing report, a section without its table, an unreadable target,
a missing specification).

The top on the new learner
--------------------------

The top was laid out again from its floorplan on the learner's new views.
Its tree puts the learner's pin at 496.7 ps at SS and 315.1 ps at FF (the
learner's own tree in its views 211.2 and 136.3 ps), and the partitions'
registers within 8.1 ps of the top's at SS; at FF they arrive 7.3 to 35.8
ps after the top's (the learner latest), since the tree is balanced at SS.
Before the mend below, its flat timing missed output hold at FF by 3.24 ps
on ``res0_data[94]`` (7 outputs under zero), and passed the other seven
checks.

Cause. Flat timing counts the port budgets from the register nearest the
mean arrival of every register in the block, which here is
``u_learner/gen_row[2].u_row.same_fid[0]``, while the top's own timing
counts them from ``u_pkt_stage2.data_out[987]``. The two arrive within 1.3
ps of each other at FF (406.7 and 405.4 ps nominal). But the top's
reference shares the register tree's upper levels with the registers that
drive the outputs, so the output hold checks get credit for that common
path (clock reconvergence pessimism removal, about 27 ps on
``res0_data[94]`` at FF), while the learner register's branch leaves the
top's tree at the ``clk`` port and gets none. In the top's own timing, on
the same database and parasitics, ``res0_data[94]`` reads +23.96 ps at FF
with the credit and -3.08 ps without it, against -3.24 ps flat.

Mend (5db1f70). The routed hold repair, after its pass in both modes,
repairs the outputs once more with the credit switched off, every register
data pin and partition input held out of the pass by a false path, to a
margin of 6 ps: it found 197 ends and added 210 hold cells, and the worst
output then reads +6.16 ps without the credit.

.. list-table::
   :header-rows: 1

   * - figure
     - 3e68388 (record 15)
     - 5db1f70
   * - placed cells, hold cells (flow count)
     - 36,581, 3,705
     - 37,533, 4,491
   * - flow's finish report: setup SS, hold SS, hold FF
     - +71.2, +24.5, +10.3 ps
     - +57.8, +14.2, +15.5 ps
   * - flat timing, hold at SS and FF (setup at SS)
     - +15.64, +7.41 ps (+28.40)
     - +10.63, +5.45 ps (+42.86), 8 of 8

Flat timing read the top's netlist and parasitics first from a sign-off
run of the slack and clock groups alone in its own folder, and again from
the top's whole run below, with the same figures; the partitions' came
from their whole runs. The worst flat hold at FF is now inside the learner (the scan
input of ``u_pipeline.table_busy``), and the worst output reads +7.36 ps.

Sign-off runs
-------------

One whole run at a time, each with ``--record``:

.. list-table::
   :header-rows: 1

   * - level
     - commit, jobs, time (UTC)
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_learner``
     - 9861cda (run from its files, before the commit), 6 jobs, 05:19 to
       05:40
     - SIGNOFF PASS: 27 checks, drc (1,004 s), lvs and mutants among them
     - +43.6, +3.45
     - 69.02
   * - ``rrp_learner_eco``
     - 9861cda (as above), 6 jobs, 05:40 to 05:58
     - SIGNOFF PASS: 28 checks, frozen 5 of 5, drc (966 s) and lvs among
       them
     - +43.6, +3.45
     - 69.02
   * - ``rrp_top``
     - 5db1f70, 8 jobs, 05:58 to 07:34
     - SIGNOFF OPEN: 28 checks pass, drc (5,744 s) and lvs among them; only
       ``ir`` open (tool row)
     - +38.0, +13.6
     - 366.88
   * - ``rrp_top_eco``
     - fedc1cb (the layout of 5db1f70; later commits change no layout
       input), 8 jobs,
       07:34 to 09:06
     - SIGNOFF OPEN: 29 checks pass, frozen 5 of 5, drc (5,516 s) and
       lvs among them; only ``ir`` open (tool row, VDD 3.224%, VSS
       7.110%)
     - +38.0, +13.6
     - 366.93

Excerpt of the top's run (``build/signoff/rrp_top.log``)::

    PASS  slack        42 of 42 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 1238 s
    OPEN  ir           0 of 2 items passed, 1578 s
          fail drop/VDD: 3.2231 % (at most 2), 22.6 mV at u_lane2 (304.32, 183.984) [open: tool: ...]
          fail drop/VSS: 7.1091 % (at most 2), 49.8 mV at u_lane1 (135.672, 183.984) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 5744 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN rrp_top (not signed off): 28 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the four levels' figures from these runs. Worst
paths of the top: setup +38.0 ps, ``dsc3_data[77]`` to
``u_west.lane_dsc_data[557]`` at SS; hold +13.6 ps, ``pkt_in[507]`` to
``u_pkt_stage1.data_out[507]`` at FF. ``clk`` port register skew 48.7 /
28.2 / 23.4 ps at SS / TT / FF against the 50 ps bar (the late end
``u_west.lane_dsc_data[604]``, behind lane 3's descriptor gate in the west
column), mean arrival 684.3 / 506.9 / 405.4 ps; ``ring_clk`` 394.8 /
301.5 / 248.2 ps, port skew 33.7 ps at SS (bar 200 ps). Clock slew at TT
43.1 ps (limit 60). The IR tool rows were tried again and gave the figures
of the earlier runs (VDD 3.223%, VSS 7.109% on the top).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top on sign-off's netlists and parasitics
     - 8 of 8: setup +42.86 ps at SS, hold +10.63 ps at SS and +5.45 ps at
       FF, in both modes
   * - flat timing of the ECO top
     - 8 of 8: setup +37.01 ps at SS, hold +12.27 ps at SS and +5.45 ps at
       FF, in both modes
   * - targets (SLVT, channels, outline, utilization, insertion delays)
     - pass; flat SLVT 0% of 102,080 cells, utilization 52.7%, lane 277.6
       ps and learner 197.9 ps against 290 and 200 ps
   * - scan shift simulation of the final layouts
     - SCAN PASS: lane 4 chains, learner 4, top 25 chains in 1,500 shift
       cycles
   * - clock routes against their estimates
     - pass, no net over its limit; one sink path over the limit is listed
       and not failed: ``clkbuf_leaf_12_clock_gates40400/A`` at (347.0,
       292.3), between ``u_lane2`` and ``u_lane3``, 91.6 um routed over
       ``u_lane2`` for 46.2 um direct
   * - the top's IR drop with spread partition current
     - TOP IR PASS on the top: VDD 1.820%, VSS 1.177% (limit 2.0%); ECO
       top: TOP IR PASS, VDD 1.820%, VSS 1.177%
   * - the top's hold cells (``scripts/hold_cells.py`` on the final
       netlist)
     - 4,491 instances named hold (4,457 delay cells): 4,184 end at a flop's
       data input, 213 at an output port, 44 at a scan input; 2,849 start
       on ``pkt_in``
   * - four-state run, frozen and ECO sources
     - not run again: no source changed since record 14, where both passed
   * - hand-off views (``make handoff``)
     - 44 of 44; the hand-off's clock table (the flow's own extraction)
       gives the learner 198.4 ps at SS
   * - CI (``.ci/run`` in a fresh clone, empty home)
     - failed at 5db1f70 in ``cases-check`` (the targets cases had no
       generated twin, mended in fedc1cb); passed at fedc1cb in 17 minutes
       and at e1289cb (this record's documents) in 18 minutes
