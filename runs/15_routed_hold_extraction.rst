The top's routed hold repair on sign-off's parasitics
=====================================================

Record 14 left two items open at the top: the flat timing of the whole
block missed hold at SS by 4.75 ps on ``dsc2_data[91]``, and the ECO top's
DRC and LVS had not been run on main's layout. This record finds the cause
of the first in the layout flow's extraction, mends it in the top's flow
(3e68388, with the tools notes in b940b79), and signs off the rebuilt top
and ECO top with every group. It also records attempts on the learner's
tree, which were not carried into main.

A whole run of the ECO top on a73eb36's layout was started first and
stopped after 31 minutes, before its deck checks, once the top's layout was
to change; a73eb36's top and ECO top layouts and its top sign-off folder
were kept outside the build folder.

Cause of the flat miss
----------------------

On a73eb36's routed top, the same database was timed four ways in the
top's own timing (partitions as their views); the hold is at SS:

.. list-table::
   :header-rows: 1

   * - parasitics
     - ``clk`` mean arrival, SS / FF
     - hold, ``dsc2_data[91]`` to ``u_west.lane_dsc_data[411]``
   * - the layout flow's own extraction (as the hold repair read it)
     - 679.6 / 400.5 ps
     - +23.0 ps
   * - the same, with the kit's cut resistances set on the database, or
       with coupling kept and written as SPEF
     - 679.6 / 400.5 ps
     - +23.0 ps
   * - sign-off's SPEF of that layout
     - 685.5 / 406.8 ps
     - +7.3 ps
   * - OpenROAD's extraction of the routed DEF with the kit's rules and
       cut resistances (``flow/top/extract.tcl``)
     - 685.5 / 406.8 ps
     - +7.3 ps

Over the 5,504 ``clk`` registers of the top, sign-off's parasitics put the
clock later by 5.9 ps on average at SS (standard deviation 3.7 ps, at most
16.0 ps) and 6.3 ps at FF (at most 12.1 ps). Over the 4,301 worst hold ends
at SS, the slack by sign-off's parasitics was 1.8 ps lower on average
(standard deviation 3.0 ps) and up to 37.2 ps lower. The end of the flat
miss is such an outlier: its capture register sits behind a gate copy with
two delay buffers on the longest branch of the tree. The routed hold
repair aims 16 ps past zero, so it left that end at +23.0 ps by its own
reading, which was +7.3 ps by sign-off's parasitics.

The flat check then reads the input 12.1 ps tighter again. It counts the
input's zero minimum delay from a register near the mean arrival of every
register in the block, partitions included, which arrives at 623.1 ps at
SS (early derate) against 635.2 ps for the top's own reference register.
The 16 ps margin of the repair covers that once the parasitics agree.

The mend (3e68388)
------------------

A make step extracts the routed top's DEF with OpenROAD, the kit's
extraction rules and the kit's cut resistances (kilohms in the kit's RC
script, set as ohms on the cut layers), and the routed hold repair reads
that SPEF instead of extracting on its own. Nets that the repair makes are
estimated. The step fails when the kit's RC script yields fewer than six
cut resistances or names a layer that is no cut layer; it was seen failing
on a copy of the platform whose RC script had no cut lines ("only 0 cut
resistances found"), and it writes no SPEF then. The partitions, the top's
finish report and the ECO top's timing check keep the layout flow's own
extraction.

On the same partitions and the same tree (every stage up to detailed
routing is unchanged), the repair found 222 ends under its margin and
added 225 hold cells, where it had added 472:

.. list-table::
   :header-rows: 1

   * - figure
     - a73eb36
     - 3e68388
   * - hold cells, placed cells (flow count)
     - 3,952, 36,828
     - 3,705, 36,581
   * - hold cells starting on ``pkt_in``, ending at a scan input
     - 2,804, 47
     - 2,521, 60
   * - flow's finish report (own extraction): setup SS, hold SS, hold FF
     - +71.2, +22.6, +15.9 ps
     - +71.2, +24.5, +10.3 ps
   * - sign-off setup, hold
     - +55.0, +10.4 ps
     - +55.1, +12.4 ps
   * - flat timing, hold at SS and FF
     - -4.75, +7.96 ps (6 of 8)
     - +15.64, +7.41 ps (8 of 8)

The hold cells that the old repair placed on ``pkt_in`` beyond its need
(the packet inputs read better by sign-off's parasitics than by the
flow's) are gone, and the descriptor ends that it had left short are
mended. By the flow's own extraction the top's hold at FF now reads +10.3
ps where it read +15.9 ps; sign-off, which governs, reads the worst hold
of the top +12.4 ps, at FF.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - level
     - commit, jobs, time (UTC)
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_top``
     - 3e68388 (b940b79 adds only the tools notes), 8 jobs, 00:49 to
       02:26
     - SIGNOFF OPEN: 28 checks pass, drc (5,571 s) and lvs among them; only
       ``ir`` open (tool row)
     - +55.1, +12.4
     - 365.51
   * - ``rrp_top_eco``
     - b940b79 (the flow of 3e68388), 8 jobs, 02:27 to
       04:05
     - SIGNOFF OPEN: 29 checks pass, frozen 5 of 5, drc (5,726 s) and
       lvs among them; only ``ir`` open (tool row)
     - +55.1, +12.4
     - 365.56

Excerpt of the ECO top's run (``build/signoff/rrp_top_eco.log``)::

    PASS  slack        42 of 42 items passed, 214 s
    PASS  frozen       5 of 5 items passed, 296 s
    PASS  clocks       16 of 16 items passed, 1458 s
    OPEN  ir           0 of 2 items passed, 1510 s
          fail drop/VDD: 3.2194 % (at most 2), 22.5 mV at u_lane2 [open: tool: ...]
          fail drop/VSS: 7.1076 % (at most 2), 49.8 mV at u_lane1 [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 2303 s
    PASS  drc          3 of 3 items passed, 5726 s
    SIGNOFF OPEN rrp_top_eco (not signed off): 29 passed; open: ir;
      not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` holds both tops' figures from these runs (written by
``--record``). The partitions and their ECO levels are unchanged since
record 14 and were not run again. Worst paths of the top: setup +55.1 ps, ``dsc3_data[102]``
to ``u_west.lane_dsc_data[582]`` at SS; hold +12.4 ps, ``pkt_in[399]`` to
``u_pkt_stage1.data_out[399]`` at FF. The tree is record 14's: ``clk``
port register skew 38.2 / 23.6 / 27.3 ps at SS / TT / FF (limit 50), mean
arrival 685.5 / 508.5 / 406.8 ps, ``ring_clk`` 400.5 / 303.1 / 247.6 ps.
The IR tool rows were tried again and gave the same figures (VDD 3.219%,
VSS 7.106% on the top).

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of the top on sign-off's netlists and parasitics
     - 8 of 8: setup +28.40 ps at SS, hold +15.64 ps at SS and +7.41 ps at
       FF, in both modes
   * - flat timing of the ECO top
     - 8 of 8: setup +28.40 ps at SS, hold +15.96 ps at SS and +7.66 ps at
       FF, in both modes
   * - scan shift simulation of the final layouts
     - SCAN PASS: lane 4 chains, learner 4, top 25 chains in 1,500 shift
       cycles
   * - targets (SLVT, channels, outline, utilization)
     - pass; flat SLVT 0% of 100,833 cells, utilization 52.7%
   * - clock routes against their estimates
     - pass, no sink path over the limit
   * - the top's IR drop with spread partition current
     - TOP IR PASS: VDD 1.602%, VSS 1.260%, on the top and on the ECO top
   * - four-state run, frozen and ECO sources
     - not run again: no source changed since record 14, where both passed
   * - hand-off views (``make handoff``)
     - 44 of 44
   * - CI (``.ci/run`` in a fresh clone, empty home)
     - passed at b940b79, beside the top's sign-off run, and at 08a5366
       (the last flow commit) in 15 minutes

The learner's tree: attempts at the tree stage
----------------------------------------------

The learner's tree on main has 8 levels and a mean arrival of 234.2 ps at
SS against its 200 ps target (record 14). The tree builder logs why: with
clusters of up to 40 sinks and ``-max_skew 60`` it found no tree with skew
on purpose inside 60 ps ("the nearest passed it by 3 ps"), and fell back
to a balanced tree, deeper than the 6-level tree that it had planned with
skew on purpose for the netlist before the mend. Each attempt below ran
the learner's tree stage alone, from main's placed database, at two
threads (a separate worktree and build folder):

.. list-table::
   :header-rows: 1

   * - tree options (the flow's, changed as shown)
     - builder's choice
     - levels
     - mean arrival at SS after the tree (target 200 ps)
   * - as main: clusters of 40, ``-max_skew 60``
     - balanced (skew on purpose would pass 60 ps by 3 ps)
     - 8
     - 234.5 ps
   * - ``-max_skew 70``
     - skew on purpose, 28 ps
     - 7
     - 233.1 ps
   * - ``-max_skew 0``, ``-may_skew 15`` or ``-distance_between_buffers
       300``
     - as main
     - 8
     - 234.5 ps
   * - ``-root_buf BUFx24_ASAP7_75t_L``
     - skew on purpose, 18 ps
     - 7
     - 231.0 ps
   * - ``-no_timing``
     - balanced
     - 8
     - 261.8 ps
   * - clusters of 50
     - balanced (nothing to gain by skew on purpose)
     - 8
     - 228.9 ps
   * - clusters of 64, with ``-max_skew 50``
     - balanced
     - 8
     - 239.9 ps
   * - clusters of 64 (with or without ``-may_skew 10``)
     - skew on purpose, 16 ps
     - 6
     - 200.8 ps

Clusters of up to 64 sinks were carried through the learner's back end
(routing, views) in that worktree. Sign-off's timing and clock groups on
it (``--only slack,clocks``, own output folder) passed: mean arrival 197.9
ps at SS and 117.1 ps at FF, port skew 16.6 / 18.0 / 19.4 ps at SS / TT /
FF, setup +43.6 ps and hold +3.45 ps (main's learner: +29.2 and +3.5). The
top rebuilt from its floorplan on those views (with the extraction change
above) was not carried to sign-off:

- its tree came out with gated groups up to 40.3 ps from the mean at SS
  (main's top: up to 18.7 ps), against a port skew bar of 50 ps that
  main's top passes at 38.2 ps;
- the flat check missed hold at FF by 3.24 ps on ``res0_data[94]``: its
  reference register, the register nearest the mean of every register in
  the block, was a learner register clocked about 16 ps later (nominal)
  than the top's launch register, so the output's hold was 27 ps tighter
  flat than in the top's own timing (+23.96 ps). A hold uncertainty on
  the ports for the repair alone was written and tried in an analysis run;
  the timer took it on register clock pins but not on output ports.

Retuning the top's tree on the new learner was more than this session
could run through the top's sign-off, so main keeps the 40-sink learner
tree and the learner's 200 ps target stays open at 234.2 ps. Clusters of
64 sinks are the candidate for the next rebuild of the learner, with the
top's tree and port hold to be settled on it.
