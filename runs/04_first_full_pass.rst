First full pass to GDS and sign-off
===================================

Every level went from placement through clock tree, routing, fill and GDS
once, and each had one whole sign-off run (``signoff run signoff/NAME.toml``,
partitions first). Because global route overflows on both partitions
(record 03), routing ran in a first-pass mode (``ROUTE_ALLOW_CONGESTION=1``)
that lets it finish with overflow, bounds the router's time, and records the
overflow, markers and wiring faults. The default mode still stops on any of
them. The top was routed on the partitions' routed views.

Layout figures
--------------

.. list-table::
   :header-rows: 1

   * - level
     - insertion delay (SS)
     - overflow
     - router markers
     - opens
     - setup WNS, SS
     - hold WNS, FF
   * - ``rrp_lane`` (f923969)
     - 311 ps
     - 23,649
     - 54,192
     - 18,281
     - -76.4 ps (TNS -1,376)
     - -19.6 ps
   * - ``rrp_learner`` (f923969)
     - 369 ps
     - 2,870
     - 18,734
     - 5
     - +28.4 ps
     - -4.2 ps
   * - ``rrp_top`` (e14bc6b)
     - about 520 ps to its registers
     - 2,623
     - 4,789
     - 
     - +6.5 ps
     - +1.4 ps

The lane's timing only reflects detours around its congestion. The top's
206 of 289 markers in an earlier route sat on the partitions' south edges,
where about 225 M5 pins a lane (cfg, res, qd, scan) cannot all be reached
from the south strip.

Sign-off verdicts
-----------------

Lane (``signoff run signoff/rrp_lane.toml``, 08d1982's inputs)::

    PASS  design, size, bench, coverage (lines 99.3%, branches 99.2%), equiv,
          crossings, placement, grid, rtl, macros, gatesim
    mutants 27 of 30 (90%), control 19 of 20 (95%)
    FAIL  structure: 12 unread inputs (dei, reserved bits, test_mode); now listed
    FAIL  routing: 914 of 14374 signal nets open
    FAIL  lvs: 134 shorts, 817 of 14376 nets open
    ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
          corners, power, ir: [ERROR STA-1670] SS.spef line 731498, syntax error

The extracted SPEF holds a net with an empty connection section, left by an
open route, and the timer stops there, so no timing of the lane was judged.

Learner (``signoff run signoff/rrp_learner.toml``)::

    PASS  design, bench, size, coverage, crossings, equiv, placement, rtl,
          grid, corners, clocks, constrained, sdc, exceptions, macros, power
          (71.9 mW), ir
    setup_slack_ns=0.041223 hold_slack_ns=-0.004712
    FAIL  slack: hold/func/FF -0.004712 ns, lrn2_data[75] to
          u_intake.in_data[227]; 2 of 5280 endpoints
    FAIL  electrical: 5 pins over the 320 ps slew limit; 43 ports meet logic
          with no buffer between
    FAIL  routing, lvs, drc, parasitics: 4 open nets, 114 shorts, spacing
          markers on M4, M5 and V4

The learner is close: its remaining misses are the four open nets, the
spacing markers of the first-pass route, and port buffers, which the flow
does not insert yet.

Top (``signoff run signoff/rrp_top.toml --record``, on the routed views of
the partitions; the top's slack counts its own paths, with the partitions
timed by their views)::

    PASS  design, bench, coverage, size, structure, equiv, placement, rtl,
          grid, parasitics, slack (42 of 42), corners, power, gatesim, macros,
          mutants (30 of 30), exceptions, clocks, sdc
    FAIL  crossings: 499 crossings with no [[crossing]] entry (since listed:
          a later --only crossings run passes all ten items)
    FAIL  electrical: slew/func/SS 175 pins over; worst
          u_merge.entry_data[414] 0.881 ns (at most 0.32)
    FAIL  lvs: u_lane2 (rrp_lane) is not at its place in the GDS
    FAIL  ir: drop/VDD 3.8759 % (at most 2), 27.1 mV at u_learner
          (221.478, 184.032); drop/VSS 5.0216 %
    FAIL  constrained: clk to ring_clk: no bound on the paths to
          u_stop0.u_ring.out_data[62]/SI
    FAIL  routing: markers of the first-pass route, mostly at the
          partitions' south edges

Causes and fixes that follow:

- The GDS merge handed the partitions' LEFs to the reader by relative path,
  which it resolves from the DEF's folder, so it made empty stand-ins and
  placed the mirrored lanes by their lower-left corner. The merge now gives
  every LEF by its full path; the top's GDS and its LVS are to be run again.
- The drop peaks over the learner, which draws 71.9 mW in a 72 um column
  between the bump rows. The bump pitch is the specification's assumption,
  so the next step is the top grid's density over the learner and the via
  stacks down to its M5 straps.
- The scan input of the ring_clk chain is timed against clk in the SDC; it
  needs its own clock so that the crossing keeps a bound.
- The slew misses sit on the long merge and partition nets after hold
  repair; the top has no repair after routing yet.

What was not run: an ECO, the release check, and any second route of the
lane. The flat timing script was not run on the final layouts.
