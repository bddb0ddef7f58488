Shaoguan-RRP integration
========================

The chip sees Shaoguan-RRP as one hard block, ``rrp_top``, of 447.000 by
358.290 um in ASAP7. Its core clock ``clk`` runs at 1.0 GHz and its
register ring clock ``ring_clk`` at 250 MHz. The four lanes and the
learner are hardened partitions inside it, and the chip never connects to
them directly. Signals enter and leave on the west, east and south edges,
and power comes in on M9 from bumps above the block. What the ports carry
is given in the Shaoguan-RRP interface, and the plan behind the figures
here is in the Shaoguan-RRP specification.

Every figure names the commit and the run record (``runs/``) or the file
it was read from. Release 1.1 is commit 20d7b79 (record 12), the gated
design with the late ECO made again on the gated lane. The outline, the
hand-off check and the clock figures below are those of its release runs
and hand-off views. Sections that name release 1.0 (records 07 and 08, the
frozen top of cd6285c) still give its figures where the gated revision did
not change them. The ECO changed only inside the lanes, so the top's ports,
grid and clock figures are those of the frozen top. Timing and power
figures are estimates, because they rest on the SRAMs' typical-only timing
views (section SRAM timing views below).

Ports
-----

The ports sit on three edges, and the north edge has none: 1,736 pins on
the west edge, 1,326 on the east edge and 186 on the south edge. We read
the table from the final DEF of the top of cd6285c (record 07). Positions
are pin centres along the edge, as y on the west and east edges and as x
on the south edge. Each pin is a small shape at the die edge, 84 by 24 nm
on M4, 24 by 84 nm on M5 and 70 by 32 nm on M6.

.. list-table::
   :header-rows: 1

   * - side
     - layer
     - pins
     - pitch (um)
     - port group
     - span (um)
   * - west
     - M6
     - 1,088
     - 0.192, 0.256 in places, and 42 gaps of 2.176 clear of the M8 straps
     - ``pkt_in``
     - 12.112 to 355.664
   * - west
     - M4
     - 648
     - 0.096
     - ``dsc0_`` to ``dsc3_`` (``data``, ``valid``, ``ready``), interleaved
     - 16.284 to 189.948
   * - east
     - M6
     - 1,088
     - as on the west edge
     - ``pkt_out``, each bit at the height of its ``pkt_in`` bit
     - 12.112 to 355.664
   * - east
     - M4
     - 22
     - 0.096
     - ``qd_``
     - 189.948 to 191.964
   * - east
     - M4
     - 216
     - 0.096
     - ``res0_``, ``res1_``
     - 196.092 to 217.980
   * - south
     - M5
     - 65
     - 0.096
     - ``ring_in_``
     - 7.548 to 19.932
   * - south
     - M5
     - 50
     - 0.096 within a group
     - ``scan_in``, ``scan_out``, in groups of four or five near each partition
     - 20.028 to 426.972
   * - south
     - M5
     - 6
     - 0.096 within a group
     - ``ring_rst_n``, ``rst_n``, ``clk``, ``test_mode``, ``scan_en``, ``ring_clk``
     - 200.028 to 229.500
   * - south
     - M5
     - 65
     - 0.096
     - ``ring_out_``
     - 433.308 to 439.452
   * - all
     - M9, M8
     - 2
     - 
     - ``VDD``, ``VSS`` (section Power)
     - 

The packet bus runs straight along M6 over the partitions, so the chip
should place the ingress block's drivers and the traffic manager's
receivers at the same heights as the bits they serve. The LEF blocks every
layer from M1 to M9 over the whole outline, so the chip routes up to the
pins and never across the block.

The layout stays inside its outline. The top's core ends a row below the
north edge, and the hand-off check of release 1.1 (record 12) finds the
LEF's size, its die and its obstructions all at 447.000 by 358.290 um, and
the GDS inside the outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - mean arrival at the registers, SS / TT / FF
     - port register skew, SS
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 610 / 454 / 365 ps
     - 25.1 ps
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 443 / 331 / 267 ps
     - 61.0 ps

The arrivals and skews are the sign-off figures of the top's release run
of release 1.1 (20d7b79, record 12), equal to those of the gated top of
record 09; release 1.0 (cd6285c, record 07) gave 512 / 389 / 318 ps and
340 / 258 / 212 ps.
The two clocks are asynchronous, and no path of the block needs a phase
relation between them.

The port budgets count from the mean arrival of a clock at the block's
registers, not from the clock pin. The chip must therefore allow ``clk`` an
insertion delay of 610 ps at the slow corner and 365 ps at the fast corner
inside the block. Its tree must reach the block's ``clk`` pin that much
earlier than the chip registers that exchange data with the block, and it
is simplest to give the pin to the chip's tree builder as a sink with that
delay. Whatever the chip's tree misses by at a corner comes off the port
budgets of that corner. A late clock at the block costs the outputs' setup
and the inputs' hold, and an early one the inputs' setup and the outputs'
hold. The same holds for ``ring_clk`` with 443 ps, against ring budgets of
1.6 ns.

In release 1.1 the partitions' own trees are at 278 ps (lane) and 190 ps
(learner) at the slow corner, and the top's tree feeds their pins that much
earlier than its own registers (specification, section Insertion delay). The chip sees only
the top's figures above.

Main, after release 1.1, holds a top rebuilt with far fewer hold cells and
with larger leaves in its own tree (records 13 to 16), on a learner whose
own tree is at 197.9 ps at the slow corner (record 16). Its registers see
``clk`` at 684.3 / 506.9 / 405.4 ps and ``ring_clk`` at 394.8 / 301.5 /
248.2 ps (SS / TT / FF). These are interface changes, which take effect
with the next release: the chip's tree must follow the ``clk``
figures, and the ring budgets of 1.6 ns leave room for the ring's.

Both clocks were timed with a ``BUFx4_ASAP7_75t_L`` driving the pin. The
register clock pins inside see at most 40.2 ps of slew at TT against the
60 ps limit (sign-off of release 1.1, 20d7b79, record 12; on main 43.1 ps,
record 16).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - active
     - assertion
     - minimum length
     - release
   * - ``rst_n``
     - low
     - asynchronous
     - 16 ns, both clocks running
     - synchronized in each clock domain, then the 256-cycle table clear
   * - ``ring_rst_n``
     - low
     - asynchronous
     - 16 ns, both clocks running
     - synchronized in each clock domain

The ring user sends no request before the third ``ring_clk`` edge after
``ring_rst_n`` rises; an earlier one is lost without a response.

The lengths are the interface's (section Core reset and table clear), and
the specification derives them (section Minimum length). 16 ns is sixteen
``clk`` and four ``ring_clk`` cycles. Both clocks must run during a reset,
because every reset is synchronous once it leaves its synchronizer.

The chip may drive either reset from any clock domain or from none. The
constraints bound each reset pin to its synchronizers at 1 ns with clock
latency ignored, and leave hold untimed there, since the release is
synchronized inside. After ``rst_n``, ``dscN_ready`` stays low and the ring
stops answer core requests with an error until every partition has raised
``init_done`` at the end of the table clear.

Power
-----

The supply pins are the block's M9 straps. Each strap is 1.6 um wide and
runs the full height of the die. We read the grid from the top's final DEF
of cd6285c (record 07):

.. list-table::
   :header-rows: 1

   * - layer
     - rail
     - straps
     - centres (um)
     - pitch of one rail
   * - M9, vertical
     - ``VDD``
     - 42
     - x = 2.432 + 10.8 k
     - 10.8 um
   * - M9, vertical
     - ``VSS``
     - 41
     - x = 7.832 + 10.8 k
     - 10.8 um
   * - M8, horizontal
     - ``VDD``
     - 34
     - y = 11.070 + 10.8 k, and one at 3.796
     - 10.8 um
   * - M8, horizontal
     - ``VSS``
     - 33
     - y = 16.470 + 10.8 k, and one at 6.436
     - 10.8 um

The M8 straps also appear as pins, as short stubs at the east and west
edges. The M8 straps reach the partitions' M5 straps through via stacks of
at most eight rows of cuts (specification, section Power and IR drop).

The IR figures assume this bump pattern, which the chip must give at least
as densely:

- Each rail has a bump every 50 um in x and y. ``VDD`` bumps stand at
  (12.5 + 50 i, 12.5 + 50 j) um and ``VSS`` bumps at (37.5 + 50 i,
  37.5 + 50 j) um, 9 by 7 = 63 bumps a rail over the outline.
- Each bump feeds every M9 strap of its rail that crosses its 16 um pad,
  every 2 um along the pad. One rail's straps stand 10.8 um apart, so every
  pad crosses at least one strap of its rail.

.. list-table::
   :header-rows: 1

   * - level
     - budget
     - ``VDD``
     - ``VSS``
     - source
   * - ``rrp_top``, own check with each partition's current along its M5 straps
     - 2.0%
     - 1.82% (12.8 mV)
     - 1.49% (10.4 mV)
     - cd6285c, record 07
   * - ``rrp_top``, sign-off command
     - 2.0%
     - 3.31% (23.2 mV)
     - 7.36% (51.5 mV)
     - cd6285c, record 07, open, because the command draws the power of each partition at one node
   * - ``rrp_lane``
     - 1.0%
     - 0.29% (2.03 mV), worse rail
     - 
     - 1d63db2, records 06 and 07
   * - ``rrp_learner``
     - 1.0%
     - 0.77% (5.36 mV), worse rail
     - 
     - a682652, record 07

All drops are static. Sign-off takes them at the typical corner (0.7 V),
with 376.9 mW of block power from its workload, of which the partitions
draw 342.1 mW (cd6285c, record 07). A sparser bump pattern, or bumps that miss the
straps of their rail, needs a new IR analysis.

Scan
----

The block has 25 scan chains. In shift mode ``scan_en`` and ``test_mode``
are both 1 and both clocks run at 10 ns. In functional mode the chip must
hold both at 0, because the constraints treat them as constants there. The
lengths and polarities are those of the scan shift simulation on the final
netlists (record 07), which shifted every chain with no mismatch.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - length
     - inverting
   * - 0 to 3
     - ``u_lane0``
     - ``clk``
     - 364, 365, 364, 365
     - no, yes, no, yes
   * - 4 to 7, 8 to 11, 12 to 15
     - ``u_lane1``, ``u_lane2``, ``u_lane3``
     - ``clk``
     - as ``u_lane0``
     - as ``u_lane0``
   * - 16 to 19
     - ``u_learner``
     - ``clk``
     - 491, 492, 491, 492
     - yes, no, yes, no
   * - 20 to 23
     - top
     - ``clk``
     - 1,372 each
     - no
   * - 24
     - top
     - ``ring_clk``
     - 718
     - no

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. The tester drives
and strobes each chain end on the edge of that chain's clock. ``scan_en``
and ``test_mode`` are plain buffered nets to the partitions, with no
register on the way.

Port budgets
------------

The chip must keep these budgets. An input delay is the time after the
clock's mean arrival at the block's registers by which the chip must
deliver the input, and an output delay is the time that the chip's path
from the pin to its register may take. Every minimum delay is 0, so an
input must not change before the mean clock arrival. The figures are the
top's constraints as the hand-off writes them (``rrp_top_func.sdc`` and
``rrp_top_shift.sdc``, and ``build/handoff/budgets.csv``), which sign-off
checked on cd6285c (record 07).

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - mode
     - delay at the pin
     - share of the period
   * - ``dscN_valid``, ``dscN_data``
     - in
     - ``clk``
     - ``func``
     - 400 ps
     - 40%
   * - ``dscN_ready``
     - out
     - ``clk``
     - ``func``
     - 400 ps
     - 40%
   * - ``pkt_in``
     - in
     - ``clk``
     - ``func``
     - 450 ps
     - 45%
   * - ``pkt_out``, ``res0_``, ``res1_``
     - out
     - ``clk``
     - ``func``
     - 450 ps
     - 45%
   * - ``qd_``
     - in
     - ``clk``
     - ``func``
     - 500 ps
     - 50%
   * - ``ring_in_``, ``ring_out_``
     - in, out
     - ``ring_clk``
     - ``func``
     - 1.6 ns
     - 40%
   * - ``scan_in``, ``scan_out``
     - in, out
     - the chain's clock
     - ``shift``
     - 3.0 ns
     - 30%

Every input was timed with a ``BUFx4_ASAP7_75t_L`` driving it and every
output with 10 fF of load. In ``func`` the chain ends keep only their hold
checks. ``scan_en`` and ``test_mode`` are held by case analysis in both
modes and are not timed.

The partitions' own budgets, which the chip does not see, are in the
specification's table of partition budgets (section Timing budgets).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/`` from the released databases, with
``budgets.csv``, ``clocks.csv``, a check report and a manifest of every
file with its sha256 beside them. The views are built, never committed. The
sources are the variables ``HANDOFF_LANE``, ``HANDOFF_LEARNER`` and
``HANDOFF_TOP``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``LEVEL.gds``
     - the released GDS, in which the top holds the partitions and the SRAM
       macros are empty cells, since the kit ships no layout for them
   * - abstract
     - ``LEVEL.lef``
     - pins and supply straps as drawn, every layer in use blocked over the
       outline
   * - timing
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - one cell in ``func`` mode, each corner written in a session of its
       own, from the constraints without their driving cell and without
       derates
   * - netlist
     - ``LEVEL.v``
     - the routed netlist without fill and tap cells, in which the top
       instantiates ``rrp_lane`` and ``rrp_learner`` as cells whose netlists
       stand in their own folders
   * - parasitics
     - ``LEVEL.spef``
     - one extraction, read at every corner
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode as the timer holds them on the
       routed tree, with each reference register of the port budgets named

One SPEF serves all three corners, because the kit's extraction rules hold
a single model, and sign-off's extraction is the same at SS, TT and FF (its
three files are byte for byte equal). The hand-off takes the flow's own
extraction, which the finish stage writes and from which the timing views
are written too. On the frozen layouts it has more wire capacitance than
sign-off's extraction: 55.9 against 53.4 pF in the lane, 66.4 against
63.1 pF in the learner and 233.2 against 226.4 pF in the top, about 10%
more on the median net, with resistance within 2%. Even so it gives the
top's clock a mean arrival about 6 ps earlier than sign-off's extraction
(up to 16 ps on the longest branches at SS), so the top's routed hold
repair reads an extraction made as sign-off makes it (OpenROAD, the kit's
rules and cut resistances) instead (record 15). Where the hand-off SPEF and
sign-off differ, sign-off's figures in the run records govern.

The partitions' LEF and timing views equal, byte for byte, the abstracts
that the top was laid out with and signed off against. Each written
constraint file is read back as a mode of its own and must
give the source's worst setup and hold slack at every corner. On the layouts
of release 1.1 all 44 check items pass (record 12).

SRAM timing views
-----------------

The kit gives each of the four macros one Liberty view, at 0.7 V and
25 C, and none at SS or FF:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - views in the kit
   * - ``fakeram_256x128``
     - 48
     - typical only
   * - ``fakeram_256x64``
     - 4
     - typical only
   * - ``fakeregfile_128x64``
     - 1
     - typical only
   * - ``fakeregfile_32x46``
     - 2
     - typical only

These figures rest on them:

- Every setup and hold slack inside the partitions, at both corners, where
  the macros' arcs take a 10% derate in the partition constraints. The
  partitions' slow and fast timing views stand on that closure.
- The clock insertion delays of the partitions, since the SRAM clock pins
  hang on the register tree, and through them the figures in section Clocks.
- The block power and every IR figure, since the macro power is that of
  the typical view plus the specification's estimate.

The port arcs of the views start and end at standard-cell registers, so no
SRAM arc lies on them directly.

ECO status
----------

The released block carries the late ECO. A flooded frame whose ingress
lane has ``CTRL.relay_en`` set, and whose class is under its threshold
there, also returns out of its ingress port (interface, section Forwarding
rules). The ECO added 140 cells to each lane, in its front channel beside
the flood table, and removed, resized or moved none (1.15% of the lane's
12,216 logic instances). Pins, pin order and outline of the lanes, the learner
and the top are unchanged, so the block's LEF is the same as before the
ECO, and the top's own layout did not change. The lanes' timing views
changed, and the top meets its timing with them. The ECO's sign-off runs
pass on the lane and the learner (SIGNOFF PASS). The top's release run
passes 30 checks, its frozen check among them, and fails only IR, which
stands open on a fault of the command (section Power, record 08).
