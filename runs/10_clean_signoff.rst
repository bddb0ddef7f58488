One clean sign-off of every level
=================================

Record 09 took the gated design to sign-off in two passes of ``make
signoff`` in one build folder, and the ECO levels' runs did not end. This
record is one pass from a clean clone with an empty build folder at commit
ebfa8d4, whose design, constraints and flow are those of 7815bf2 (only the
floorplan check and the make fragment for sign-off changed since).

The run
-------

We ran::

    make signoff SIGNOFF_JOBS=14 SIGNOFF_JOBS_BESIDE=7 FLOW_THREADS=8 \
      SIGNOFF_RELEASE="rrp_lane rrp_learner"

``make signoff`` now overlaps its phases. The two partitions' back ends run
side by side, the partitions' sign-off runs go beside the top's back end
and the ECO (7 jobs), the top's run has the machine alone (14 jobs), and the
frozen own checks run beside the ECO levels' runs (7 jobs). One sign-off
runs at a time. The lane and the learner were run as releases, so their
runs also compared every figure with the committed runs/signoff.csv. The
top and the ECO levels have figures that had to be recorded, or an open
row, which a release does not allow, so they ran with ``--record``.

.. list-table::
   :header-rows: 1

   * - phase
     - from, to (UTC)
     - what ran
   * - layouts
     - 17:43 to 17:59
     - synthesis, both partitions to GDS, their routed views, the top to
       GDS, the ECO (patch, route, equivalence, GDS, views, ECO top)
   * - partitions
     - 17:48 to 18:13
     - ``rrp_lane`` and ``rrp_learner`` releases (7 jobs)
   * - top
     - 18:13 to 19:24
     - ``rrp_top`` (14 jobs); its deck check took 4,214 s
   * - ECO levels and own checks
     - 19:24 to 21:51
     - ``rrp_lane_eco``, ``rrp_learner_eco``, ``rrp_top_eco`` (7 jobs), and
       beside them the scan shift simulation, targets, flat timing, the
       top's IR, clock routes and the four-state run; the ECO top's run
       at 7 jobs took 118 minutes, most of it the deck check
   * - ECO own checks
     - 21:51 to 21:52
     - the ECO's flat timing, four-state run and IR

Every layout equals the one of record 09 byte for byte (final DEF hashes of
the lane, the learner, the top, the ECO lane and the ECO top), and the
frozen levels' figures equal the committed record.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_lane``
     - release
     - SIGNOFF PASS, 28 checks (record compared, 16 of 16 figures)
     - +31.4, +9.0
     - 65.23
   * - ``rrp_learner``
     - release
     - SIGNOFF PASS, 28 checks (record compared, 16 of 16 figures)
     - +55.9, +10.1
     - 69.10
   * - ``rrp_top``
     - whole, ``--record``
     - SIGNOFF OPEN, 28 checks pass, open only ``ir`` (tool row)
     - +14.9, +5.7
     - 365.92
   * - ``rrp_lane_eco``
     - whole, ``--record``
     - SIGNOFF PASS, 29 checks (frozen 4 of 4, ECO share 1.08%)
     - +29.3, +9.0
     - 65.24
   * - ``rrp_learner_eco``
     - whole, ``--record``
     - SIGNOFF PASS, 28 checks (frozen 5 of 5)
     - +55.9, +10.1
     - 69.10
   * - ``rrp_top_eco``
     - whole, ``--record``
     - SIGNOFF OPEN, 29 checks pass (frozen 5 of 5, goals 4 of 4), open only ``ir`` (tool row)
     - +14.9, +5.7
     - 365.97

Setup is the worst of both modes at SS with 5% OCV and 30 ps uncertainty,
hold the worst at FF. Every figure rests on the SRAMs' typical-only timing
views and is an estimate. The mutant scores by the whole draw are 90% (lane),
90% (learner) and 93.3% (top), against a bar of 85%. Line coverage is
99.3%, 99.6% and 99.6%.

The top's IR row, tried again
-----------------------------

The command gave the same figures as in record 09 on the top and on the
ECO top: VSS 7.108% (49.8 mV at
``u_lane1``'s strap at x 135.672, y 183.984) and VDD 3.220% (22.5 mV at
``u_lane2``), against 2%. These are the mechanism stated in the tool row,
and the row stays open. The project's own check, with each partition's
current spread along its straps, gives VDD 1.706% and VSS 1.445% on the
same layout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, final netlists
     - SCAN PASS: lane 4 chains in 493 cycles, learner 4 in 620, top all 25
       in 1,500
   * - targets
     - PASS: 53.0% flat utilization, channels 4.008 to 8.040 um, 0% SLVT
       of 108,606 cells, aspect 1.2476
   * - flat timing, func and shift, SS and FF
     - 8 of 8 pass: func setup +30.52 ps at SS, hold +5.58 ps at FF
   * - four-state run
     - XCHECK PASS
   * - the top's IR drop, spread partition current
     - TOP IR PASS: VDD 1.706%, VSS 1.445%
   * - clock routes against their estimates
     - no sink path over the limit at any level
   * - hand-off views (``make handoff`` after the run, same layouts)
     - 44 of 44 pass, 30 files
   * - the ECO's flat timing, four-state run and IR
     - flat timing 8 of 8 (func setup +28.26 ps at SS, hold +4.92 ps at FF),
       XCHECK PASS, TOP IR PASS (VDD 1.706%, VSS 1.445%)

Bench after the clean run
-------------------------

The clean run's mutant draws passed their bars but left survivors: four in
the lane's draw, seven in the learner's and five in the top's. Three bench
gaps were also listed (no vid of 2048 or more, result counters under
0x1EA2, no learner-bench event from ports 48 to 63). The bench was extended
after the run, in faf0b09 and dacecc7, with the checks below. Each was seen
to fail on a copy of the design with its fault put in by hand.

.. list-table::
   :header-rows: 1

   * - check (case)
     - fault it catches
   * - a full set of sixteen stations, the twelfth from two lanes in one
       slot, then each moved to a port of its own (``learn``)
     - way 11 of master row 5 never matched: the thirteenth station is
       learned as a copy of the twelfth
   * - stations whose MACs set bits 32 to 47, in even and odd ways, looked
       up from every lane (``forward``)
     - bit 38 of the west replica word stuck at 0: lanes 0 and 1 flood
   * - VLAN entries at vids 2048, 2049, 3000 and 4095 with their own fid and
       group, against their twins 2,048 vids lower (``ring``)
     - the low VLAN macro read for every vid
   * - 66,000 frames a lane, with the result counters read exactly, then 0
       after a core reset (``core_reset``)
     - bit 17 of ``CNT_RES0`` or bit 16 of ``CNT_RES1`` stuck at 0
   * - learner requests during the table clear answered with an error,
       and ``STATUS`` and ``AGE_PERIOD`` right after it (``core_reset``,
       ``reset_min``)
     - none at the top's ports (below); the learner-level bench catches
       ``init_done`` toggling
   * - learner-level bench: ``init_done`` through the clear, sweeps over a set
       with gaps, walks right after table commands, 300 idle slots, and
       new stations and moves from ports 48 to 63
     - ``init_done`` toggling, a sweep clearing empty ways, walk fields
       taken from the table command, a token lookup ignoring bit 5 of the
       port

Three survivors of the top's draw have no check at the top's ports. With
the learner's response valid inverted, the ring side still samples the
held response after its early acknowledge. With ``init_done`` toggling
during the clear, the ring stops answer with errors themselves while the
lanes are still clearing. With a lane's result valid not reset, the extra
cycle reaches a result merge that takes the reset on the same edge. The
learner-level bench catches the first two. The survivors that change only
SRAM reads whose data nothing uses (the lane's station rows, master row 5,
the learner queue while empty) and the token hold that the slot schedule
never reaches (refills in phase 1, takes in phase 2) are taken as
equivalent without a proof. The result counters are read-only, so bits 18
to 31 and the wrap stay unchecked at the top.

The reference model read a lane's ``TBL_CMD`` as an error, where the
interface gives 0, and the interface did not say what a read of the
learner's ``FLUSH`` or ``TBL_CMD`` returns. Both now return 0 in the
interface and the model (8ef6488).

The function checks were run again on the extended bench at dacecc7, each
with ``--only`` and its own output folder, on the same layouts:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all / control
     - line and branch coverage
     - gate-level bench
   * - ``rrp_lane``
     - 15 of 15
     - 90% (27 of 30, 3 set aside by rule) / 95%
     - 100%, 100% (99.3%, 99.0% before)
     - 24 of 24
   * - ``rrp_learner``
     - 15 of 15
     - 96.7% (29 of 30; 90.0% by the top-level bench alone, which binds
       at a release) / 80%
     - 99.6%, 99.1%
     - 24 of 24
   * - ``rrp_top``
     - 16 of 16
     - 100% (30 of 30, 2 proved equivalent) / 85%
     - 99.8%, 99.2% (99.6%, 99.0% before)
     - 24 of 24

The lane's survivors are the four station-row read enables, and the
learner's the queue read, the token hold, master row 5's read enable and
two walk mutants that change nothing a walk uses. The top's control draw
keeps the three survivors described above.

Release runs of the ECO partitions
----------------------------------

After the clean run, with its figures recorded, the ECO lane and the ECO
learner were run with ``--release`` in the same folder at dacecc7, so on
the extended bench (7 jobs each, one after the other):

.. list-table::
   :header-rows: 1

   * - level
     - release run
   * - ``rrp_lane_eco``
     - SIGNOFF PASS, 30 checks (record 17 of 17 figures)
   * - ``rrp_learner_eco``
     - SIGNOFF PASS, 29 checks (record compared; mutants 90%, 27 of 30,
       by the top-level bench alone, which binds at a release)

Not run
-------

- Release runs of ``rrp_top`` and ``rrp_top_eco`` at this revision. Each
  top run takes 70 to 120 minutes, and a release of either must fail on
  the IR tool row, which a release does not allow. Release 1.0's run of
  the ECO top failed on that row alone (record 08).
- A whole run of ``rrp_top`` and of the frozen partitions with the
  extended bench: their function checks were run with ``--only``.
