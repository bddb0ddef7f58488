Release 1.1
===========

Release 1.1 is commit 20d7b79: the gated design with the late ECO made
again on the gated lane, and the bench of 1052144. Every level, frozen and
ECO, was run with ``signoff run --release`` from that commit, in one
``make signoff`` with ``SIGNOFF_RELEASE`` naming all six levels, in a
checkout with the lock beside it.

The layouts are those of the clean ``make signoff`` of record 10, whose
build folder the release run used. Between ebfa8d4 and 20d7b79 no input of
a layout stage changed its content (the only changes outside the bench and
the documents are a test target in the make include for the simulator and
the pending list), so the content stamps held and the run rebuilt no layout
and no ECO stage. Its log shows every layout target entered and left with
no stage run. A fresh clone of 20d7b79, rebuilt from an empty build folder
on another machine, gave every recorded figure of runs/signoff.csv to the
digit, so these are the layouts of 20d7b79.

The lock now holds the bench and its cases, and every release log shows the
lock check passing. On every level none of the 17 locked files is missing
or changed; the frozen levels also check that their locked limits file is
included (3 of 3 items), which the ECO levels, named apart from the locked
limits files, do not have (2 of 2).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - jobs, time (UTC)
     - verdict
     - setup, hold (ps)
     - power (mW)
   * - ``rrp_lane``
     - 10 jobs, 07:24 to 07:34
     - SIGNOFF PASS, 28 checks; record 16 of 16
     - +31.4, +9.0
     - 65.23
   * - ``rrp_learner``
     - 10 jobs, 07:34 to 07:49
     - SIGNOFF PASS, 28 checks; record 16 of 16
     - +55.9, +10.1
     - 69.10
   * - ``rrp_top``
     - 11 jobs, 07:49 to 09:10 (deck check 4,844 s)
     - SIGNOFF FAIL: 29 checks pass, only ``ir`` fails (tool row);
       levels 2 of 2, goals 4 of 4, record 17 of 17
     - +14.9, +5.7
     - 365.92
   * - ``rrp_lane_eco``
     - 10 jobs, 09:10 to 09:23
     - SIGNOFF PASS, 30 checks; frozen 4 of 4, share 1.08%, record 17 of 17
     - +29.3, +9.0
     - 65.24
   * - ``rrp_learner_eco``
     - 10 jobs, 09:23 to 09:44
     - SIGNOFF PASS, 29 checks; frozen 5 of 5, record 16 of 16
     - +55.9, +10.1
     - 69.10
   * - ``rrp_top_eco``
     - 10 jobs, 09:44 to 11:08 (deck check 5,416 s)
     - SIGNOFF FAIL: 30 checks pass, only ``ir`` fails (tool row);
       frozen 5 of 5, record 17 of 17
     - +14.9, +5.7
     - 365.97

From the top's run (the ECO top's gave VDD 3.2209% and VSS 7.1094%)::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 1445 s
            fail drop/VDD: 3.2203 % (at most 2), 22.5 mV at u_lane2 (304.32, 183.984)
            fail drop/VSS: 7.1083 % (at most 2), 49.8 mV at u_lane1 (135.672, 183.984)
    PASS  lvs          7 of 7 items passed, 2147 s
    PASS  drc          3 of 3 items passed, 4844 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rrp_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The IR row was tried again and gave the figures of records 09 to 11 to the
digit. It stays open as a tool row, so neither top can pass a release.

Against record 10
-----------------

Every recorded figure equals record 10's: the record check compares each
with runs/signoff.csv and passed on every level, and the file was left
unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps), record 10 / 1.1
     - hold (ps), record 10 / 1.1
     - power (mW), record 10 / 1.1
     - IR VDD / VSS (%), 1.1
   * - ``rrp_lane``
     - +31.4 / +31.4
     - +9.0 / +9.0
     - 65.23 / 65.23
     - 0.298 / 0.287 (share 1.0)
   * - ``rrp_learner``
     - +55.9 / +55.9
     - +10.1 / +10.1
     - 69.10 / 69.10
     - 0.766 / 0.726 (share 1.0)
   * - ``rrp_top``
     - +14.9 / +14.9
     - +5.7 / +5.7
     - 365.92 / 365.92
     - 3.220 / 7.108 by the command (tool row); 1.706 / 1.445 by the own
       check (share 2.0)
   * - ``rrp_lane_eco``
     - +29.3 / +29.3
     - +9.0 / +9.0
     - 65.24 / 65.24
     - as ``rrp_lane``
   * - ``rrp_learner_eco``
     - +55.9 / +55.9
     - +10.1 / +10.1
     - 69.10 / 69.10
     - as ``rrp_learner``
   * - ``rrp_top_eco``
     - +14.9 / +14.9
     - +5.7 / +5.7
     - 365.97 / 365.97
     - 3.221 / 7.109 by the command (tool row); 1.706 / 1.445 by the own
       check

Worst paths
-----------

The worst setup path (func at SS) and the worst hold path (over both modes
at SS and FF) of each level, from its release run's reports. Arrivals are
those of the rising clock at the launch and capture clock pins, with the
capture edge's period taken off. On a port path the launch arrival is that
of the reference register of the port budgets.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - start
     - end
     - slack (ps)
     - launch / capture arrival (ps)
   * - ``rrp_lane``
     - setup, func SS
     - ``rpl_data[37]``
     - ``replica_data[26]$_DFF_P_``
     - +31.4
     - 298.0 / 261.8
   * - ``rrp_lane``
     - hold, func FF
     - ``u_decide.depths[59]$_SDFF_PP0_``
     - ``u_decide.depths[123]$_SDFF_PP0_``
     - +9.0
     - 146.9 / 173.0
   * - ``rrp_learner``
     - setup, func SS
     - ``u_intake.hold_data[229]$_DFF_P_``
     - ``u_queue_lo.u_macro``
     - +55.9
     - 208.2 / 185.3
   * - ``rrp_learner``
     - hold, func FF
     - ``u_intake.in_data[71]$_DFF_P_``
     - ``u_intake.hold_data[10]$_DFF_P_``
     - +10.1
     - 103.9 / 122.8
   * - ``rrp_top``
     - setup, func SS
     - ``qd_depth[10]``
     - ``u_qd.update_depth[10]$_DFF_P_``
     - +14.9
     - 652.9 / 578.5
   * - ``rrp_top``
     - hold, func FF
     - ``pkt_in[523]``
     - ``u_pkt_stage1.data_out[523]$_DFF_P_``
     - +5.7
     - 340.7 / 395.0
   * - ``rrp_lane_eco``
     - setup, func SS
     - ``rpl_data[37]``
     - ``replica_data[26]$_DFF_P_``
     - +29.3
     - 300.2 / 261.9
   * - ``rrp_lane_eco``
     - hold, func FF
     - ``u_decide.depths[59]$_SDFF_PP0_``
     - ``u_decide.depths[123]$_SDFF_PP0_``
     - +9.0
     - 147.0 / 173.0
   * - ``rrp_learner_eco``
     - setup, func SS
     - ``u_intake.hold_data[229]$_DFF_P_``
     - ``u_queue_lo.u_macro``
     - +55.9
     - 208.2 / 185.3
   * - ``rrp_learner_eco``
     - hold, func FF
     - ``u_intake.in_data[71]$_DFF_P_``
     - ``u_intake.hold_data[10]$_DFF_P_``
     - +10.1
     - 103.9 / 122.8
   * - ``rrp_top_eco``
     - setup, func SS
     - ``qd_depth[10]``
     - ``u_qd.update_depth[10]$_DFF_P_``
     - +14.9
     - 652.9 / 578.5
   * - ``rrp_top_eco``
     - hold, func FF
     - ``pkt_in[523]``
     - ``u_pkt_stage1.data_out[523]$_DFF_P_``
     - +5.7
     - 340.7 / 395.0

Own checks and hand-off
-----------------------

The own checks ran in the same ``make signoff`` on the release's layouts:
the scan shift simulation (25 chains, 1,500 shift cycles, 0 mismatches),
the targets (SLVT 0% of 108,606 flat cells, utilization 53.0%, channels
4.0 to 8.0 um), flat timing (8 of 8), the top's IR drop (VDD 1.706%, VSS
1.445%), the clock route search (0 sink paths over the limit) and the
four-state run (pass).

``make handoff`` on the release's layouts (``rrp_lane_eco``,
``rrp_learner``, ``rrp_top_eco``) found its views current by content and
rebuilt none; its check passes 44 of 44::

    PASS rrp_top     lef            size 447.000 by 358.290 um, die 447.000 by 358.290 um, obstructions up to 447.000 by 358.290 um
    PASS rrp_top     gds            same as the source, top cell rrp_top, 447.000 by 358.290 um, inside the outline, merged from this DEF
    44 passed, 0 failed

So no part of the top's layout stands past its outline, and the integration
notes now say so.

Not run or open
---------------

- The IR tool row of both tops (above). The own check stands in.
- The releases ran on the typical-only SRAM views, so their timing, power
  and IR figures are estimates.
