The top's hold cells
====================

The top of release 1.1 (20d7b79, record 12) carried 43,901 placed cells
against 13,789 synthesized, and 11,063 of them were hold cells. This record
takes each group of them to its cause, on the frozen design: no RTL, budget,
outline, pin or partition changed. The floors that the groups need were
derived first (specification, section Hold at the top); they add up to
about 3,100 cells.

Every layout below comes from the whole top flow, from the floorplan to the
final database, which takes about six minutes at four threads, so each idea
was judged on a finished layout. The sign-off figures come from
``signoff run --only`` on the final layout (``only17e`` and ``only17f``,
which leaves out the deck check and the bench's own checks) and from one
whole run with ``--record`` at the end (below); no release run was made of
the new top.

Causes and fixes
----------------

- **The repair padded ends that met its margin.** At each of the three hold
  repairs (after the tree, at global route, on the routed database) the
  router's repair also pads, by default, ends that already meet the 5 ps
  margin. At global route 15 ends missed it, and the repair put in 5,633
  cells; 1,434 of them sat on stage 3's outputs, which need none. With the
  router's option to pad only the ends that miss, set in the top's tool
  settings, that repair put in 23. This one change took the top from
  11,063 to 4,339 hold cells and from 43,901 to 37,192 placed cells, and
  setup from +15.2 to +40.4 ps (flow's own timing).
- **Scan hops.** The chains were stitched by place after the first global
  placement, so hops ran between early and late leaves and between the
  trees of different gates. Once the tree is balanced, each of the top's
  five chains is now ordered by clock group and by falling leaf arrival at
  FF. The chain hold cells went from 805 to 5.
- **Shift-mode repair** now leaves every end but the scan inputs alone. The
  repairs in ``shift`` found no miss after the ``func`` repairs, at every
  stage,
  and the ends keep the same checks in ``func``, so this holds the rule of
  the specification without costing a cell.
- **The ring gates.** They hung on the ring tree like registers and came 45
  to 63 ps late. Each is now joined to a higher buffer of the same tree.
  The ring's spread went from 98.8 to 52.7 ps at SS in the tree report, and
  its ring stop hold cells from 967 to 19. A separate root for the gates
  (tried first) balanced them but raised the ring's mean by 91 ps and took
  the common path from the paths between free and gated ring registers,
  which then needed about 170 hold cells (3,707 in all against 3,563).
- **The queue depth branch.** Its five cells (344 ps at SS) were padding:
  it kept 87 ps of hold slack at FF. It now carries two cells a bit, its
  floor, since SS binds there.
- **Port paths.** Inputs get no common-path credit and outputs do (29 ps
  on ``pkt_out[5]``). With the padding gone the flat check, whose reference
  register stands in a lane, found stage 3's outputs up to 2.1 ps short.
  Stage 3's 44 leaves now sit behind one delay buffer each (about 9 ps at
  FF). The hop from stage 2 keeps +58 ps of hold. The flat check then
  found the packet inputs 0.75 ps short with sign-off's extraction, which
  reads them about 3 ps tighter than the flow's, and with its lane
  reference 4 ps earlier than sign-off's, 9.6 ps in all. At 10 ps past
  zero on the routed database (40 more cells) the new top met hold by
  4.5 ps at sign-off and 0.5 ps flat, below release 1.1's 5.7 and 5.6 ps.
  The routed repair now aims 16 ps past zero: 538 more cells than at 10 ps,
  most of them a third cell on packet inputs, for +9.3 ps at sign-off and
  +5.8 ps flat.
- **A fault of the new order.** The first restitch moved the link toward
  ``scan_out`` wherever it stood, and on chain 20 that link was a buffer
  that also drives packet stage 2's bit 3. The scan shift simulation passed,
  since it only shifts. Sign-off's workload run on the final netlist failed
  on ``pkt_out``::

      ERROR at 6.000 ns, cycle 5: pkt_out differs from pkt_in three cycles earlier

  A one-off trace, not kept in the repository, of every functional end
  against the release's netlist found that one difference. A link now moves only where every buffer behind it
  drives the chain alone (e89f7e4), and all 15,857 functional ends trace
  to the same sources as in release 1.1. Equivalence, the gate-level bench
  and the workload pass on the final netlist.

A hold repair at global route alone, with none after the tree, was tried
too: 3,740 cells and +32 ps of setup, against 3,504 and +50.8 ps with both.
So both stay.

Before and after
----------------

Before is release 1.1's top (sign-off of its release run). After is the
final layout of this record, built at c7251d9, with the flow's hold cell
count and ``scripts/hold_cells.py`` for the groups. The README's layout
picture is this layout.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed cells (flow count)
     - 43,901
     - 34,223
   * - hold cells (``hold*``), of them delay cells
     - 11,063, 10,982
     - 3,980, 3,968
   * - clock tree cells
     - 1,014
     - 1,057
   * - hold cells ending at a flop's D pin
     - 6,619
     - 3,911
   * - ending at a flop's SI pin (scan hops)
     - 2,409
     - 48
   * - ending at an output port
     - 1,682
     - 1
   * - ending at a partition pin, or mixed and other
     - 272
     - 8
   * - starting on the packet bus (``pkt_in`` and the three stages)
     - 5,251
     - 2,683
   * - on ``dsc0_data`` to ``dsc2_data``
     - 1,637
     - 712
   * - in the ring stops
     - 967
     - 37
   * - behind the partitions' outputs
     - 1,301
     - 316
   * - behind ``u_merge``, ``u_west`` and ``u_qd``
     - 1,579
     - 148
   * - on the queue depth ports
     - 104
     - 40
   * - setup, sign-off, SS
     - +14.9 ps
     - +51.5 ps
   * - hold, sign-off, every corner and mode (worst at FF)
     - +5.7 ps
     - +9.3 ps
   * - flat timing, both modes and corners
     - 8 of 8, hold +5.6 ps
     - 8 of 8, setup +50.6 ps, hold +5.8 ps
   * - top power on the workload (sign-off)
     - 365.92 mW
     - 362.72 mW
   * - global route overflow, router markers
     - 72 edges, 0
     - 67 edges, 0
   * - the deck check (sign-off ``drc``)
     - pass (record 12)
     - pass (whole run)

Clocks (sign-off, means over the top's registers; the partitions from the
flow's tree report, the pin's arrival plus the partition's own tree less
the top's mean):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``clk`` mean arrival, SS / TT / FF
     - 609.7 / 454.3 / 365.1 ps
     - 610.0 / 454.8 / 365.9 ps
   * - ``ring_clk`` mean arrival, SS / TT / FF
     - 443.4 / 330.7 / 266.7 ps
     - 419.8 / 314.1 / 254.2 ps
   * - clock skew, port register skew (worst corner)
     - 101.5, 61.0 ps
     - 63.8, 27.1 ps
   * - ``clk`` port registers off the mean, SS / TT / FF (limit 50 ps)
     - 25.1 / 16.2 / 21.7 ps
     - 19.4 / 23.8 / 27.1 ps
   * - clock pin slew at TT (limit 60 ps)
     - 40.2 ps
     - 37.7 ps
   * - lanes' offset from the top's mean, SS / FF
     - -5.5 to -3.7 / +5.6 to +9.6 ps
     - -6.8 to -5.7 / +5.0 to +9.5 ps
   * - learner's offset, SS / FF
     - +2.8 / +24.1 ps
     - +0.8 / +23.5 ps

``clk`` keeps the insertion delay that the chip builds to (610 / 454 /
365 ps) within a picosecond. ``ring_clk`` moves 23 / 17 / 13 ps earlier,
because its gated registers now hang higher in its tree. That is an
interface change for the next release, against ring budgets of 1.6 ns.

Worst paths of the new top (sign-off, ``only17e``):

.. list-table::
   :header-rows: 1

   * - check
     - start
     - end
     - slack (ps)
     - launch / capture arrival (ps)
   * - setup, func SS
     - ``u_regs.count[1]$_DFF_P_``
     - ``u_regs.count[31]$_DFF_P_``
     - +51.5
     - 673.5 / 585.8
   * - hold, func FF (also shift FF)
     - ``qd_valid``
     - ``u_qd.update_valid$_DFF_P_``
     - +9.3
     - 341.1 (reference register) / 397.4

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1

   * - target
     - reached
     - status
   * - scan hop hold cells at most 300
     - 48
     - met
   * - hold cells at most 6,000 (floors add up to about 3,100)
     - 3,980
     - met
   * - placed cells below 43,901
     - 34,223
     - met
   * - setup at least +14.9 ps at SS
     - +51.5 ps
     - met
   * - hold at least 0 at every corner and mode
     - +9.3 ps
     - met
   * - flat timing in both modes at both corners
     - 8 of 8, setup +50.6 ps, hold +5.8 ps
     - met
   * - top power below 365.9 mW
     - 362.72 mW
     - met
   * - port skew at every corner and mode
     - pass
     - met

The second ``--only`` run (``only17f``) took every check but the deck
check, the bench's own checks (bench, coverage, mutants, unchanged RTL),
frozen and record: 23 pass, LVS and routing among them, ``ir`` stays open
on the tool row (VDD 3.216%, VSS 7.103%), and ``goals`` could not be judged,
since the bench's figures are measured only by the bench check that the
run left out.

The whole run of the final layout (14 jobs, 11:10 to 12:28 UTC, deck check
4,466 s) gave SIGNOFF OPEN: 28 checks pass, the deck check, LVS, mutants,
levels and goals (4 of 4) among them, and only ``ir`` is open on the tool
row. It wrote the new top's figures to runs/signoff.csv::

    PASS  drc          3 of 3 items passed, 4466 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rrp_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Not run
-------

- No release run of the new top or the ECO top, and no sign-off run at all
  of the ECO top on the new top. The ECO top's rows of runs/signoff.csv
  are still those of release 1.1.
  The late ECO was made again by its script on the new top (``make eco``)
  and its top equals the new top in every timing figure of the flow, but
  ``rrp_top_eco`` has no sign-off run on it yet.
- No clean ``make signoff`` and no release 1.2.
- The own top IR check on the new top gives VDD 1.650% and VSS 1.265% (release 1.1: 1.706% and 1.445%).
