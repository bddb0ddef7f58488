Move tokens, the ECO base and a rebuild from an empty build folder
=================================================================

The learner decided a move's token in phase 0 and gained the refill
slot's token at the end of phase 1, so a move processed in a refill slot
whose bucket was empty before the refill was discarded. At ``MOVE_REFILL``
1 and ``MOVE_DEPTH`` 1 every other move went through. The token decision
now also holds when the slot's refill is due and ``MOVE_DEPTH`` is not 0
(cd061d9); the bucket update is unchanged. The Python model has no slot
schedule (it spends a stored token and tops the buckets up after a long
wait), so it needed no change.

Two learner bench tests were added (a226e68), and both fail on the tokens
file before the mend:

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - before the mend
     - after
   * - ``move_rate``
     - 600 stations on port 3, port 9's bucket emptied, then 300 moves
       one a slot at ``MOVE_REFILL`` 1 and ``MOVE_DEPTH`` 1: at most 2
       discarded, and the moved stations read back on port 9
     - 150 of 300 discarded, fails
     - 0 discarded, passes
   * - ``move_refill``
     - a move right behind one that spends the only token, at
       ``MOVE_REFILL`` 1 and 0, passes; at 2 and 3 no more than one move
       per period goes through
     - 1 of each pair discarded, fails
     - 0 and 0; 31 and 21 of 60, passes

A lone move after idle slots cannot show the fault at ``MOVE_REFILL`` 1,
because the idle slots refill the bucket first, so ``move_refill`` sends
its move in the slot after one that spent the last token. Both tests run
in the learner's sign-off (as extra benches, which count for mutants and
coverage but not at a release) and pass there. The five earlier learner
tests and the twelve top cases pass on the mended RTL; the learner step of
the ``learn`` case that sends 40 moves at ``MOVE_REFILL`` 2 still counts 15
discards, inside its window of 12 to 18.

The ECO share goal divided by 12,923, the ungated lane's count. It now
divides by 12,216, the logic instances of the gated lane's final DEF,
which is its frozen start (d4e702f). ``scripts/eco/eco_base.py`` counts
that DEF before the lane's patch is made and stops the build when the
goal's count differs; it failed on the old configuration (12,923 against
12,216) and on a DEF whose component count did not match what it read.

Rebuild and sign-off runs
-------------------------

This machine started with an empty build folder, so every level was built
from the committed files: the lane and learner back ends side by side at
eight threads, the top, the ECO and the hand-off views. The lane came out
the same as before to the digit (every figure of its sign-off equals the
earlier row of ``runs/signoff.csv``). The levels then had sign-off runs
with ``--record``, one whole run at a time. The lane's run started at
915709a and the learner's and the ECO partitions' at a226e68; the two
commits differ only in the learner bench and the learner levels'
configurations. The top failed at a226e68 and was run again at a73eb36,
which changes only the top's tree (below); the partitions' layouts are the
same at both. The ECO top on a73eb36 had time for every group but the deck
checks, so its DRC and LVS were not run on this layout.

.. list-table::
   :header-rows: 1

   * - level
     - jobs, time (UTC)
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_lane``
     - 5 jobs, 18:47 to 19:07
     - SIGNOFF PASS, 27 checks
     - +31.4, +9.0
     - 65.23
   * - ``rrp_learner``
     - 6 jobs, 19:07 to 19:25
     - SIGNOFF PASS, 27 checks
     - +29.2, +3.5
     - 69.12
   * - ``rrp_lane_eco``
     - 10 jobs, 19:26 to 19:38
     - SIGNOFF PASS, 29 checks; frozen 4 of 4, share 1.146%
     - +29.3, +9.0
     - 65.24
   * - ``rrp_learner_eco``
     - 10 jobs, 19:39 to 19:52
     - SIGNOFF PASS, 28 checks; frozen 5 of 5
     - +29.2, +3.5
     - 69.12
   * - ``rrp_top`` at a226e68
     - 12 jobs, 19:53 to 21:15
     - SIGNOFF FAIL: 27 checks pass; ``clocks`` fails (port skew at SS,
       below), ``ir`` open (tool row)
     - +52.7, +12.5
     - 365.11
   * - ``rrp_top`` at a73eb36
     - 10 jobs, 22:23 to 23:53
     - SIGNOFF OPEN: 28 checks pass, drc and lvs among them; only ``ir``
       open (tool row)
     - +55.0, +10.4
     - 365.58
   * - ``rrp_top_eco`` at a73eb36
     - 4 jobs, 22:27 to 23:04, every group but the deck checks
     - SIGNOFF PARTIAL: 27 checks pass (frozen 5 of 5, clocks 16 of 16);
       ``ir`` open (tool row); ``drc`` and ``lvs`` not run
     - +55.0, +10.4
     - 365.63

The ECO adds 140 cells to the lane and removes, resizes and moves none:
1.146% of 12,216, under the bar of 244 cells. The record check of each run
is not applicable, because ``--record`` writes the figures rather than
comparing them. ``runs/signoff.csv`` holds the last run of each level: the
top's and the ECO top's at a73eb36.

The learner's new layout
------------------------

The mend changes a handful of gates, but synthesis and placement start
from a different netlist (11,834 cells against 11,686), and the tree
builder made a deeper tree of the same 1,980 sinks. The previous netlist,
built again here to the tree stage from ed03421, gave the same depth and
latency as before:

.. list-table::
   :header-rows: 1

   * - figure
     - ed03421, to the tree
     - a226e68
   * - tree levels, path depth
     - 6, 5 to 6
     - 8, 7 to 8
   * - clock buffers, leaf buffers
     - 135, 118
     - 150, 123
   * - mean insertion delay at SS after the tree (target 200 ps)
     - 193.8 ps
     - 234.5 ps
   * - sign-off mean clock arrival, SS / FF
     - 190.0 / 112.8 ps (release 1.1)
     - 234.2 / 139.6 ps
   * - sign-off setup, hold
     - +55.9, +10.1 ps (release 1.1)
     - +29.2, +3.5 ps

The new tree has a root buffer with a single load ahead of the first split,
and three levels under the gate of the west replica registers, whose 139
flops run from y 1 to 122 um with the gate at y 114 um in both layouts. The
placements of those registers, their gates and the token buckets are
close in the two layouts, so the extra levels come from the builder's
choice of topology rather than from a moved group. No change was tried in
this session: the learner misses its 200 ps target by 34 ps, and the top
takes the later pin (below).

The learner's worst hold end is an input, ``lrn2_data[29]`` to
``u_intake.in_data[181]`` at FF, +3.5 ps against +10.1 ps before.

The top on the new learner
--------------------------

The top was first built again against the learner's new views at
a226e68. Its synthesis is unchanged (13,789 cells), but placement and the
trees differ from record 13's top, and its whole run failed the port skew
of ``clk`` at SS (19:53 to 21:15, 12 jobs)::

    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk: 0.069017 ns (at most 0.05),
          u_west.lane_dsc_data[488]$_DFF_P_/CLK at 0.6538, mean 0.5848;
          91 of 3062 port registers over

TT (41.2 ps) and FF (27.7 ps) passed, and every other check passed but the
IR tool row (setup +52.7 ps, hold +12.5 ps, 365.11 mW). The ECO top's run
on that layout was stopped, since it carried the same tree. The late
registers sat behind the descriptor gate of lane 3 and a few gate copies.
The tree builder gives each gated net a tree of its own, and with the
builder's own clustering it split even small groups into clusters of two
to nine sinks (7 sinks under three buffer levels, 37 under three), so the
gated groups with three levels under the gate came 30 to 57 ps after the
mean at SS. The gate branch step balances the gated registers' mean with
the free ones and delays early gates one by one, and it leaves late gates
alone.

Three changes were judged at the tree stage:

.. list-table::
   :header-rows: 1

   * - change
     - result at the tree stage (SS)
   * - none (the layout of the failed run)
     - ``clk`` spread 73.4 ps; gated groups up to +56.8 ps from the mean
   * - join each late ``clk`` gate to a higher buffer of its tree, as the
       ring gates are
     - the twelve raised gates came to -17 to +44 ps, but the long wires
       to the upper buffers slowed the other gates below them: spread 73.4
       ps, the worst group +58.0 ps; not kept
   * - balance the gate root to the latest gated group instead of the
       mean
     - the latest group stood 133 ps after the free registers, so the free
       root would take eight more delay buffers; stopped
   * - leaves of up to 40 sinks in the top's tree call, as the partitions
       have (a73eb36)
     - spread 39.8 ps, no gated group later than +15 ps; kept

With the larger leaves the register tree is shorter, so the partition
branch puts eleven delay buffers ahead of the register root, and the top's
registers see ``clk`` about 100 ps later than before. On the routed trial
layout a sign-off run of timing alone (``--only clocks,slack``, in a folder
of its own) passed every slack item, with setup +55.0 ps and hold +10.4 ps;
it was stopped before its clocks check ended, and its timing reports put
the port registers within 38 ps of their mean at SS and 30 ps at FF. The
layout was then built again on main, where its final DEF equals the
trial's.

The top at a73eb36 (3,952 hold cells of 36,828 placed cells, 47 on scan
hops, 50 overflowed gcell edges at global route, no router marker):

.. list-table::
   :header-rows: 1

   * - figure
     - a226e68
     - a73eb36
   * - ``clk`` port register skew, SS / TT / FF (limit 50 ps)
     - 69.0 / 41.2 / 27.7 ps
     - 38.2 / 23.6 / 27.3 ps
   * - ``clk`` mean arrival, SS / TT / FF
     - 584.8 / 434.2 / 348.2 ps
     - 685.5 / 508.5 / 406.8 ps
   * - ``ring_clk`` mean arrival, SS / TT / FF
     - 381.9 / 290.9 / 239.3 ps
     - 400.5 / 303.1 / 247.6 ps
   * - clock pin slew at TT (limit 60 ps)
     - 44.6 ps
     - 34.5 ps
   * - setup, hold (sign-off)
     - +52.7, +12.5 ps
     - +55.0, +10.4 ps
   * - hold cells, placed cells
     - 3,542, 35,968
     - 3,952, 36,828
   * - flat timing, hold
     - -0.57 ps at FF (``pkt_out``)
     - +7.96 ps at FF, -4.75 ps at SS (``dsc2_data[91]``)

The arrivals are those of the ECO top's run, whose tree is the top's.
Worst paths (sign-off, ``func``; setup at SS, hold over every corner and
mode):

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps), from, to
     - hold (ps), from, to, corner
   * - ``rrp_lane``, ``rrp_lane_eco``
     - +31.4 and +29.3, ``rpl_data[37]`` to ``replica_data[26]``
     - +9.0, ``u_decide.depths[59]`` to ``u_decide.depths[123]``, FF
   * - ``rrp_learner``, ``rrp_learner_eco``
     - +29.2, ``u_regs.count_move_limited_value[3]`` to ``[31]``
     - +3.5, ``lrn2_data[29]`` to ``u_intake.in_data[181]``, FF
   * - ``rrp_top`` and ``rrp_top_eco`` at a73eb36
     - +55.0, ``dsc3_data[102]`` to ``u_west.lane_dsc_data[582]``
     - +10.4, ``dsc2_data[91]`` to ``u_west.lane_dsc_data[411]``, SS

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
Each was run on both tops; the figures are a73eb36's, with a226e68's in
parentheses where they differ.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation of the final layouts
     - SCAN PASS: lane 4 chains, learner 4, top 25 chains in 1,500 shift
       cycles
   * - targets (SLVT, channels, outline, utilization)
     - pass; flat SLVT 0% of 101,080 cells (100,220), utilization 52.7%
       (52.6%)
   * - clock routes against their estimates
     - pass, no sink path over the limit
   * - four-state run, frozen and ECO sources
     - XCHECK PASS, both (a226e68)
   * - the top's IR drop with spread partition current, top and ECO top
     - TOP IR PASS: VDD 1.602%, VSS 1.279% (1.686%, 1.271%)
   * - flat timing, two modes and two corners
     - 6 of 8 on both tops: setup passes everywhere (+28.4 ps at SS), hold
       passes at FF (+7.96 ps, ECO top +8.11 ps) and misses at SS by 4.75
       ps (ECO top 5.02 ps) in both modes, on ``dsc2_data[91]`` (a226e68:
       hold missed at FF by 0.57 ps on three ``pkt_out`` bits)
   * - hand-off views (``make handoff``, lane and top from the ECO)
     - 44 of 44 on both; outline 447.000 by 358.290 um, every GDS inside it

The flat miss at SS is an input into a descriptor register whose gate copy
sits behind two delay buffers: the capture clock arrives about 108 ps after
the flat check's reference register, against which the input's zero
minimum delay is counted. Sign-off's reference register gives that end
+10.4 ps. The hand-off check lists the clocks of the views: the learner's
mean arrival is 233.9 / 173.1 / 138.9 ps (SS / TT / FF) against its target
of 200 ps, and the ECO top's registers see ``clk`` at 679.6 / 502.4 /
400.5 ps and ``ring_clk`` at 396.4 / 298.7 / 243.1 ps (flow extraction).

Not run: release runs of any level, the ECO top's DRC and LVS on
a73eb36's layout, and the four-state run after a73eb36 (which changed no
source). The learner's tree was not worked on.
