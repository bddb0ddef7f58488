Release runs of the two tops
============================

Record 10 ran ``rrp_lane`` and ``rrp_learner`` as releases in the clean
run, and the ECO partitions after it, but not the two tops. This record
runs ``signoff run --release`` on ``rrp_top`` and on ``rrp_top_eco``, on the
layouts of the clean run (ebfa8d4, equal to record 09 byte for byte), one
after the other in the clean run's folder. A release compares every figure
with the committed runs/signoff.csv and allows no open row, so both tops
must fail on the IR tool row. The runs also tried that row again.

Between the two runs the bench gained two checks and a stricter end
(1052144, below), so the ECO top's release ran on the newer bench.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - commit, jobs, time
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_top``
     - 355ef3b, 12 jobs, 23:11 to 00:53 UTC (deck check 5,554 s)
     - SIGNOFF FAIL, 29 checks pass, fails only ``ir``; record 17 of 17
       figures equal the committed ones, levels 2 of 2, goals 4 of 4
     - +14.9, +5.7
     - 365.92
   * - ``rrp_top_eco``
     - 1052144, 12 jobs, 00:55 to 02:25 UTC (deck check 5,395 s)
     - SIGNOFF FAIL, 30 checks pass, fails only ``ir``; frozen 5 of 5 (0
       changes), record 17 of 17, levels 2 of 2, goals 4 of 4
     - +14.9, +5.7
     - 365.97

From the top's run::

    FAIL  ir           0 of 2 items passed, 1963 s
            fail drop/VDD: 3.2203 % (at most 2), 22.5 mV at u_lane2 (304.32, 183.984)
            fail drop/VSS: 7.1083 % (at most 2), 49.8 mV at u_lane1 (135.672, 183.984)
    PASS  drc          3 of 3 items passed, 5554 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rrp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

From the ECO top's run::

    PASS  frozen       5 of 5 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 1410 s
    FAIL  ir           0 of 2 items passed, 1845 s
            fail drop/VDD: 3.2209 % (at most 2), 22.5 mV at u_lane2 (304.32, 183.984)
            fail drop/VSS: 7.1094 % (at most 2), 49.8 mV at u_lane1 (135.672, 183.984)
    PASS  drc          3 of 3 items passed, 5395 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rrp_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The ECO top's run gave VSS 7.1094% and VDD 3.2209% at the same two straps
(its lanes draw 65.24 mW, not 65.23). The IR figures are those of records
09 and 10 to the last digit, so the
command's drop solver, at the same version (1.6d), still ties each
partition's supply to the centres of its M5 pin shapes, as the tool row
says. The row stays open, with the project's top IR check (VDD 1.706%, VSS
1.445% on the same layout, record 10) standing in. With that row, no
release of a top can pass.

The top's mutant draw caught 30 of 30 (2 proved equivalent) and 17 of 20
control mutants (1 proved equivalent), line coverage 99.81% and branch
coverage 99.22%. The three control survivors are those of record 10: the
learner's ``init_done`` inverted at the end of the clear, its response
valid inverted, and lane 0's result valid not reset. No port of the top
shows them. The design is flattened into one module for the draw, so the
learner-level bench cannot take part in the top's draw. The ECO top's draw,
on the newer bench, gave the same scores, coverage and survivors.

Bench changes between the runs
------------------------------

.. list-table::
   :header-rows: 1

   * - check (case)
     - bad input it was seen to fail on
   * - depth updates sent in every cycle of a core reset and at the first
       two edges after ``rst_n`` rises, then one after ``dscN_ready``;
       32 hairpin frames checked against the thresholds (``core_reset``)
     - depth registers not reset (20 errors); the top's and the lane's
       update registers not reset (6 and 10 errors); an update dropped
       after ready (6 errors)
   * - an age sweep over five sets whose way 8 holds each age code next to
       a static or hit way 9, with ``CNT_AGED``, the master row, the age
       codes and the four replicas read back, then every station looked up
       and learned again (``static_aging``)
     - none: see below
   * - every failing end of both benches (errors, error limit, watchdog)
       exits with status 1, and ``make bench`` fails a run on its status
     - a run that prints BENCH PASS and exits 1 fails ``make bench``; the
       error limit, the error count and the watchdog each gave status 1
       in both benches

The interface now says what the depth check tests (section Queue depths):
an update sent while ``rst_n`` is low, or in the edges after it rises
before the reset leaves its synchronizer, is dropped, and one sent once
``dscN_ready`` is high is taken. The reference model drops an update in
reset. The specification now says that the partitions' valid outputs and
``init_done`` are low from the second edge of ``rst_n`` low up to the
first edge after it rises (section Partition ports), and that token
refills and takes fall in different phases (section Learner).

Two learner mutants survive the top-level bench, which alone counts for the
learner at a release. Neither has a check at the top's ports:

- A register write that also acts as a read returns the register's value
  on the write response. The learner has no read with a side effect, and
  the ring stop puts 0 into the data of every write response, so the ring
  shows nothing. The learner-level bench catches it (the interface gives a
  write response data 0 at the partition's ports).
- With bit 0 of way 8's age code stuck at 1 in the sweep, a sweep "clears"
  an empty way 8. It rewrites an unchanged row to the master and the
  replicas and writes back code 0, and ``CNT_AGED`` counts from another
  compare, so it does not move. The new sweep check passes on this mutant.
  The learner-level bench catches it, because the interface allows a
  replica write only for a row in which an entry is cleared, and the lanes'
  replica inputs cannot be seen at the top.

Function checks at 1052144
--------------------------

The function checks were run with ``--only bench,coverage,mutants,gatesim``
and their own output folders on the same layouts (2 jobs each, beside the
top's release run):

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants, all / control
     - lines, branches
     - gate-level bench
   * - ``rrp_lane``
     - 15 of 15
     - 90% (27 of 30) / 95%
     - 100%, 100%
     - 24 of 24
   * - ``rrp_learner``
     - 15 of 15
     - 96.7% (29 of 30) / 80%
     - 99.64%, 99.07%
     - 24 of 24
   * - ``rrp_top``
     - 16 of 16
     - 100% (30 of 30, 2 proved equivalent) / 85%
     - 99.81%, 99.22%
     - 24 of 24

The scores equal those of record 10. ``make ci`` passed at 1052144 in a
clean clone with an empty build folder (3 threads). The learner's control survivors
include two that change only registers that nothing reads in that case:
``op_mac`` loaded from the table command while a walk is taken (a walk
compares ports and fids, not MACs), and ``op_valid`` set in a slot with no
operation (it adds SRAM reads and loads compare registers whose result no
write uses). These and the token hold, the empty queue's read and master
row 5's read enable are taken as equivalent without a proof.

Partition releases on the newer bench
-------------------------------------

After the tops, the frozen partitions were run again as releases at
a939690 (bench as at 1052144), 14 jobs each, one after the other, in their
own output folders:

.. list-table::
   :header-rows: 1

   * - level
     - release run
     - setup, hold (ps)
     - mutants, all / control
   * - ``rrp_lane``
     - SIGNOFF PASS, 28 checks, record compared with no figure missing
     - +31.4, +9.0
     - 90% / 95%
   * - ``rrp_learner``
     - SIGNOFF PASS, 28 checks, record compared with no figure missing
     - +55.9, +10.1
     - 90% (27 of 30, top-level bench alone) / 80%

The frozen top was then run as a release once more at eafb64d, on the
newer bench (14 jobs, 03:04 to 04:23 UTC, deck check 4,701 s). It gave the
same verdict: SIGNOFF FAIL, 29 checks pass, only ``ir`` fails (VSS
7.1083%, VDD 3.2203%), record 17 of 17, setup +14.9 ps, hold +5.7 ps,
365.92 mW, mutants 100% / 85%, lines 99.81%, branches 99.22%.

Not run
-------

- The ECO partitions' releases (dacecc7) were not run again on the newer
  bench, and their function checks were not run on it with ``--only``.
- No layout changed, so no layout or own check was run again.
