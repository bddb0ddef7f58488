Shaoguan-RRP specification
==========================

Shaoguan-RRP is the reflective-relay bridge port stage of a top-of-rack switch
chip, built in ASAP7 for a 1.0 GHz core clock. It serves four 200G server
ports. Each port hands a header descriptor to a lane of its own, which maps
the VLAN, looks up the destination and source addresses in its copy of the
station table and returns a forwarding result toward the traffic manager.
Source misses and station moves go to a single learner, which owns the master
station table and writes every change into the four lane copies. The block
also carries the ingress block's 1,088-bit packet bus from its west edge to
its east edge in three cycles, and serves a register ring.

What is seen at the ports and through the registers is given in the
Shaoguan-RRP interface, and this note does not repeat it. The learner's table
protocol, as it was model-checked, is described in the Learner table protocol
note.

Levels and partitions
---------------------

The design has three levels. The lane is hardened once and placed four times,
the learner is hardened once, and the top holds the rest and is routed over
the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - instances in the top
     - cells (estimate)
     - macros at 16 ways
   * - ``rrp_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000 each
     - 11 each
   * - ``rrp_learner``
     - ``u_learner``
     - 18,000
     - 11
   * - ``rrp_top``
     - 
     - 11,000
     - none
   * - total
     - 
     - 109,000
     - 55

A lane has two VLAN SRAMs, one flood SRAM and ``WAYS/2`` station SRAMs. The
learner has ``WAYS/2`` master SRAMs, the age macro and two event queue macros.
The top has the packet bus stages, the descriptor registers, the result merge,
the queue-depth fan-out, the ring stops and the reset unit.

Ways
~~~~

``WAYS`` (in the package) sets the number of station ways. We plan for 16,
and any even value from 12 to 20 is accepted. Each station SRAM holds two
ways, and the station and master tables take ``WAYS/2`` macros each.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - station SRAMs a lane
     - master SRAMs
     - age macros
     - macros in all
   * - 12
     - 6
     - 6
     - 1
     - 45
   * - 14
     - 7
     - 7
     - 1
     - 50
   * - 16
     - 8
     - 8
     - 1
     - 55
   * - 18
     - 9
     - 9
     - 2
     - 61
   * - 20
     - 10
     - 10
     - 2
     - 66

Above 16 ways three things change:

- The lane's three macro columns are full (three VLAN and flood macros and
  eight station rows around the opening), and so are the learner's two
  master columns. A ninth or tenth row needs a fourth column in every lane
  and a third in the learner, and a wider outline (about 17 um a partition,
  84 um in all).
- One age macro holds 4,096 codes (16 ways of 256 sets), and more ways need
  a second one.
- The way and row fields of the learn event, the replica row write and the
  table index are sized for 16 ways, and need one more bit.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - reaches
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - the partitions, the top's core logic and the SRAMs
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - the ring side of the six ring stops

The two clocks are asynchronous to each other. In ``shift`` mode
``scan_en`` and ``test_mode`` are both 1 and both clocks run at 10 ns. No
scan chain crosses between the clocks, and shift timing needs no relation
between them.

Crossings
~~~~~~~~~

The partitions see only ``clk``. All crossings between the two clocks sit in
the top's south strip, in two places:

- The six ring stops. A stop passes a request to the core side with a
  four-phase handshake whose request and acknowledge each cross through a
  two-flop synchronizer. The request data is held from before the request is
  raised until the acknowledge is seen, and the response data comes back the
  same way.
- The reset unit, which holds the reset synchronizers and the two-flop
  synchronizers that carry each domain's reset or ready state to the other.

Synchronizers are used only through ``rrp_sync`` and ``rrp_reset_sync``. The
held data is not synchronized. Its paths are bounded in the constraints to
one ``clk`` period. It has then settled before the synchronized request or
acknowledge can be seen.

Insertion delay
~~~~~~~~~~~~~~~

Each partition's clock tree is built to a stated insertion delay from its
``clk`` pin to its registers. The top's tree delivers ``clk`` to each
partition's pin that much earlier than to the top's registers. Registers on
both sides of a boundary are then clocked together. SRAM clock pins hang on
the register tree, each on a leaf buffer of its own, because a pin loads
about 25 fF.

The clock pins stand at the registers' median height: the lane's on its
front edge at y 233 um, between the result and learn pins and level with the
opening, and the learner's on its west edge at y 175.4 um, in the middle
corridor. At the south edge, as before, the trees took ten to twelve buffer
levels. The tree builder grows the tree from the pin through the clock gates
and gives every branch the same number of levels. The lane's deepest branch
is the replica rows' gate, whose 139 flops follow the station macros' write
ports from y 7 to 129 um, so the lane's target is set by that branch.

.. list-table::
   :header-rows: 1

   * - partition
     - target at the slow corner
     - after the tree, slow / fast
     - routed layout, slow / fast
   * - ``rrp_lane``
     - 290 ps
     - 285.7 / 166.6 ps
     - 277.6 / 161.5 ps
   * - ``rrp_learner``
     - 200 ps
     - 200.8 / 119.1 ps
     - 197.9 / 117.1 ps

After the tree the figures are the flow's estimates. On the routed layout
they are the mean arrival at the registers on extracted parasitics, which
the project's targets check measures at the slow corner and holds to the
target (``make check-targets CHECK_STAGE=final``), and which sign-off reads
as the same figures. The lane's layout is that of commit 1acff8e, the
learner's that of commit 9861cda, whose tree has six levels with leaves of
up to 64 sinks. The learner's target
stands as planned. The lane's planned 210 ps assumed a hand-placed trunk of
double-width M5 with repeaters 115 um apart. Three attempts to get nearer
were made and are described in the run record of this change. A trunk of
fixed buffers with the builder growing only the gated branches came out at
296 to 365 ps, because the estimates take 19 ohm/um for the trunk's wires
and the macros' 25 fF pins sat at the ends of its nets. Gathering the
replica rows in the compare channel above station row 0 gave 262 ps but
1,956 overflowed edges and a router that did not converge, and gathering
them at the south end gave 238 ps but failed setup by 148 ps at global
route. So the target is derived from the builder's structure: 7 to 10
levels of about 29 ps.

The top holds its registers at the partitions' latency. Its free registers,
its gates on ``clk`` and the partitions' pins each have a root at the clock
pin. Delay in front of a root, then in front of a single gate or pin, brings
every group within 12 ps of the top's mean at the slow corner. After the
tree the top's registers arrive at a mean of 623 ps at the slow corner and
372 ps at the fast one, within 53.5 ps of each other, and the lanes' pins
see the clock at about 330 ps and the learner's at 421 ps (commit 1acff8e).
The top's own register tree takes 13 levels across the die, so its mean
rose from 527 ps, and the boundary paths still share only the clock pin
with the partitions.

The ring stops' gates hang on the ``ring_clk`` tree like its registers, so
the registers behind a gate come its delay and its own branch later, 45 to
63 ps after the free ring registers at SS. Each gate that is more than 12 ps
late is joined to a higher buffer of the same tree, the one whose arrival
lies about that lateness earlier than the gate's own pin. The gated and free
ring registers keep their common path. The ring's mean arrival comes
earlier at SS than release 1.1's 443 ps, which the integration notes state
as an interface change. A separate root for the ring gates, balanced by delay in front
of the free registers, raised the mean by 91 ps and cut the common path, so
that the paths between free and gated ring registers took about 170 hold
cells.

Resets
------

Both resets are active low and asserted asynchronously. Each one has a
synchronizer in every clock domain that it reaches, and all of them sit in
the reset unit. In its own domain a reset passes through ``rrp_reset_sync``.
It reaches the other domain as a level through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - on ``clk``
     - on ``ring_clk``
   * - ``rst_n``
     - reset synchronizer, then the distribution registers to the top's
       logic and the partitions
     - the core's ready level, which is low from the core reset until all
       ``init_done`` are high. The ring side of each stop drops the request
       it holds and answers new ones with an error.
   * - ``ring_rst_n``
     - the ring side's reset level. The core side of each stop drops a
       request that it has not answered.
     - reset synchronizer, then the ring side of each stop and the flits in
       it

Flops that need a reset take it synchronously, and only the stages of
``rrp_reset_sync`` use an asynchronous one. The core reset reaches each
partition through the same number of registers as it reaches the top's
logic. All partitions and the top leave reset in the same cycle and in the
same slot. The slot counter that drives ``slot_sync`` restarts with them.

Minimum length
~~~~~~~~~~~~~~

The interface gives the minimum length of each reset (section Core reset and
table clear). 16 ns is four ``ring_clk`` cycles and sixteen ``clk`` cycles,
and it covers the following with margin:

- A reset synchronizer asserts at once and releases two edges after the
  reset ends, so each flop behind it sees at least two edges in reset.
- The other domain sees a ring reset within one ``ring_clk`` edge and two
  ``clk`` edges (about 7 ns), well before a 16 ns reset ends. The ring side
  sees a core reset through the ready level, which stays low for the whole
  table clear.
- A core pipeline is emptied in one edge, because its valid bits take the
  reset and its wide data registers need none.
- The four-phase handshake raises a new request only after the acknowledge
  has fallen. A stop therefore recovers when one side alone is reset, and
  needs no minimum of its own.

Both clocks must run during the reset, because every reset is synchronous
once it leaves its synchronizer.

Table clear and ``init_done``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep their contents through reset. When the core reset ends, each
lane clears its VLAN, station and flood tables and the learner clears its
master and age tables, with all macros writing zeros at one row a cycle. The
256 rows take 256 cycles (the age macro's 128 rows finish earlier). The event
queue needs no clear, because its pointers are reset. Each partition then
raises ``init_done``, and since they left reset together, all rise in the same
cycle. The top holds ``dscN_ready`` low, and the stops answer requests for
core registers with an error, until it has seen all five. The ring side sees
the combined level through its synchronizer, two or three ``ring_clk`` cycles
after the core does.

What each reset does alone is given in the interface (sections Core reset
alone, Ring reset alone and Core reset and table clear). In short, the core
reset clears the core logic and the tables and leaves the ring and the packet
bus running, and the ring reset clears the stops and their flits and leaves
lookups and learning running. The packet bus registers have no reset.

Lane pipeline
-------------

The top's slot counter divides time into slots of three cycles, and the
partitions follow it through ``slot_sync``. A lane's slot starts (phase 0) in
the cycle in which its registered copy of ``slot_sync`` is high, and a lane
takes at most one descriptor a slot, 333 M descriptors a second. That covers
200G of 64-byte frames, which is about 298 M frames a second with preamble
and gap.

The table counts from the transfer at the top port (cycle T). Each row gives
the register that holds the frame's data during the cycle and the work done
in it, and the result of that work is registered at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - held in
     - work
   * - T
     - top port
     - 
     - transfer (``dscN_valid`` and ``dscN_ready`` high)
   * - T+1
     - top west column
     - west descriptor register
     - one cycle of wire to the lane
   * - T+2
     - L1, phase 0
     - lane input register
     - VLAN SRAM read at the ``vid`` row
   * - T+3
     - L2, phase 1
     - VLAN read data
     - ``fid`` and flood group registered
   * - T+4
     - L3, phase 2
     - ``fid`` and group
     - station read for the DA (address is the set hash), flood SRAM read
   * - T+5
     - L4, phase 0
     - DA read data
     - DA compare registered beside the SRAMs, station read for the SA
   * - T+6
     - L5, phase 1
     - DA hit and port, SA read data
     - SA compare registered, DA decision and hairpin admission into the
       result register, station write cycle
   * - T+7
     - L6, phase 2
     - result register, SA hit
     - learn event registered, one cycle of wire to the top
   * - T+8
     - top east column
     - merge input register
     - merge selects ``res0`` and ``res1``
   * - T+9
     - top east column
     - merge output register
     - result valid at the port

The result leaves nine cycles after the transfer, against the specification's
limit of eleven. We keep the two spare cycles for timing fixes.

SRAM use in a slot
~~~~~~~~~~~~~~~~~~

Each station SRAM is used in all three cycles of a slot: the DA read of one
descriptor, the SA read of the one before it, and the replica write cycle.
The VLAN and flood SRAMs are read once a slot, and ring table accesses use
their other two cycles.

.. list-table::
   :header-rows: 1

   * - SRAM
     - phase 0
     - phase 1
     - phase 2
   * - VLAN
     - lookup read
     - ring access
     - ring access
   * - station
     - SA read
     - replica write
     - DA read
   * - flood
     - ring access
     - ring access
     - lookup read

A ring write of one VLAN entry is a read-modify-write of its row in the free
phases, because the macro has no write mask. A ring read of a station replica
entry takes phase 1 of a slot in which no replica row is written. It waits
while the learner writes a row in every slot, which happens during a walk of
the table or under sustained learning of new stations.

The learner sends a replica row in its phase 2 through ``rpl_west`` and
``rpl_east``. Lanes 0 and 1 write it in the phase 1 in which it arrives, and
lanes 2 and 3 hold it for one cycle until theirs.

Lanes 2 and 3
~~~~~~~~~~~~~

The top sends ``slot_sync`` to lanes 2 and 3 one cycle after lanes 0 and 1,
so their whole schedule runs one cycle later. At most two results reach the
merge in a cycle and at most two learn events reach the learner, and a result
never waits for a free output slot.

Learner
-------

The learner follows the same slot as lanes 0 and 1 and carries out one
operation a slot:

.. list-table::
   :header-rows: 1

   * - phase
     - work
   * - 0
     - read the set's row in all master SRAMs and the set's age row
   * - 1
     - compare the ways and decide the change, registered
   * - 2
     - write the changed master row and its age codes (masked), send the row
       to the lanes

A read in phase 0 follows the previous slot's write, and two operations on one
set need no bypass. The operation is an event from the queue or a maintenance
step (ring table access, flush step or aging step, in that order). When both
kinds wait they alternate. The learn streams have no ready, and they are
absorbed by a holding register for each lane and the 32-entry queue behind a
round-robin arbiter, as the interface describes (section Learning).

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - events, no maintenance waiting
     - one a 3 ns slot
     - 333 M/s
   * - events, guaranteed
     - one slot in two
     - 166 M/s
   * - walk of the table, idle
     - 256 sets x 8 rows, one row a slot
     - 2,048 slots, 6.1 us
   * - walk of the table, full learning load
     - every other slot
     - 4,096 slots, 12.3 us

A learner ring table access comes first among maintenance steps, and each
one adds a maintenance slot to a running walk, which is two slots under full
learning load.

A move token bucket gains its token in phase 1 of a refill slot, and a move
spends one in phase 2, so a refill and a take never meet in one cycle and
the bucket needs no rule for both. The move's token is decided in phase 0,
before the refill, so the decision counts the refill due in its own slot. A walk is either an aging sweep or a flush,
and changes at most one master row a slot.

Refresh
~~~~~~~

Refreshes never enter the queue. A refresh is a read-modify-write of one age
code, made in the cycles that the slot leaves free on the age macro's two
ports (reads outside phase 0, writes outside phase 2). The write is masked to
the entry's two bits. The outcomes, including when a refresh is dropped, are
in the interface (section Learning).

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - use
     - at 16 ways
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - VLAN table, station replicas, master table
     - 48
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - flood table
     - 4
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - age codes (two ports, bit mask)
     - 1
   * - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - event queue (two ports, bit mask)
     - 2

Sizes are taken from the kit's LEF files. The SRAMs come with typical timing
views only. Figures that rest on their timing are estimates.

Row layouts
~~~~~~~~~~~

The entry formats are in the interface (sections Lane tables and Partition
ports). The tables are laid out in their macros as follows:

- VLAN. Eight 16-bit entries a row, 512 rows over the two macros. ``vid``
  bit 11 selects the macro, bits 10:3 the row and bits 2:0 the entry, which
  sits in row bits 16k+15:16k with ``fid`` in its low byte.
- Station replica and master. Station SRAM *r* holds ways 2r and 2r+1 of
  each set at the set's address, the even way in row bits 63:0 and the odd
  way in bits 127:64. Every write is a whole row.
- Flood. One 64-bit member mask a row, addressed by the group.
- Age. The entry index is set x 16 + way, with 32 codes a row. Row index/32
  holds the code in bits 2(index mod 32)+1 and 2(index mod 32).
- Event queue. A queue entry is 92 bits in two 46-bit halves at one address.
  Event bits 45:0 go to the first macro and bits 75:46 to the second, whose
  top 16 bits are spare.

Scan
----

Scan replaces every flop but the synchronizer stages. There are 25 chains:

- four in each partition, 20 in all
- four on ``clk`` in the top
- one on ``ring_clk`` in the top

Chains are stitched by location after the first global placement, and no
chain ends on a synchronizer's first stage. Once the tree is built, each of
the top's five chains keeps its flops, and so its length, ends and polarity,
and is ordered again by clock arrival at FF. The flops of one clock group
(one gate copy, or the free registers) stand together, the groups keep the
order of their flops along the placed chain, the leaves of a group follow
from the latest mean arrival to the earliest, and the flops of a leaf keep
their placed order. Each hop then runs within a leaf or from a later leaf to
an earlier one, except where the chain passes to the next group. Every clock gate takes
``scan_en`` on its test enable. Shift therefore opens every gate and clocks
every flop, chains pass between gated and free flops with no lockup, and in
capture the functional enables stay in control, so that the scan patterns
also test the enables. The design has no reset bypass, so ``test_mode``
reaches every partition's port and steers nothing there.

``scan_en``, ``test_mode`` and the chain ends reach the partitions as plain
buffered nets from the south pins, with no register on the way, because a scan
flop there would load its scan input in shift mode. They are held by case
analysis in ``func`` and timed in ``shift``. ``scan_en`` gets a buffer tree at
each level, and ``test_mode`` one at the top. Repair leaves a net alone while
case analysis holds it, so both are freed for the repair of nets and held
again for timing repair. In its ``shift`` scenes the layout flow holds only
``test_mode`` and leaves ``scan_en`` free, because the timer passes no edge
through a gate whose test enable is held at 1, and the gated flops and
their scan inputs would then get no repair. Before each repair the flow
stops unless every register has a clock in both modes. Sign-off holds both
in ``shift``.

Every switching port meets one cell of its own first: a buffer, an
inverter or a register. At the top the scan chain ends that run straight to
a partition's pin get a buffer too. Hold is repaired in both modes, but in
``shift`` only at the scan inputs, because that mode's setup is timed at the
shift period and a hold buffer there could spend the functional setup
slack of a data input. Every other end (data inputs, output ports, partition
pins and gate enables) has the same hold check in both modes, since the
tree, the uncertainty and the port budgets are the same and ``test_mode``
steers nothing, so the ``func`` repair covers it.

Floorplan
---------

Outline
~~~~~~~

We derive the outline from the macro area and the cell estimate at the
specification's 53% starting utilization and 1.25:1 aspect ratio.

.. list-table::
   :header-rows: 1

   * - macro
     - area each (um2)
     - count
     - area (um2)
   * - ``fakeram_256x128``
     - 1,404.5
     - 48
     - 67,415
   * - ``fakeram_256x64``
     - 702.2
     - 4
     - 2,809
   * - ``fakeregfile_128x64``
     - 280.9
     - 1
     - 281
   * - ``fakeregfile_32x46``
     - 102.1
     - 2
     - 204
   * - macros
     - 
     - 55
     - 70,709
   * - cells, 109,000 at about 0.13 um2
     - 
     - 
     - 14,170
   * - total
     - 
     - 
     - 84,879

At 53% that asks for about 160,150 um2, which at 1.25:1 is 447 um by 358 um
(160,026 um2). The first synthesis replaced the cell estimate. On the
routed layouts the cells take 13,745 um2 and the macros 70,709 um2 of the
160,156 um2 die (447.000 by 358.290 um, 1.2476:1), which is 52.7% flat. The
outline is fixed with the RTL freeze at commit f0ebca6.

Columns
~~~~~~~

The data flows west to east, and the die is cut into columns above a south
strip.

.. list-table::
   :header-rows: 1

   * - column
     - width (um)
     - contents
   * - west column
     - 12
     - descriptor registers, packet bus stage 1
   * - lane 0, lane 1
     - about 80 each
     - ``u_lane0``, ``u_lane1`` in R0
   * - S2 channel
     - 5.8
     - packet bus stage 2
   * - learner
     - about 78
     - ``u_learner`` in R0
   * - lane 2, lane 3
     - about 80 each
     - ``u_lane2``, ``u_lane3`` in MY
   * - east column
     - about 15
     - packet bus stage 3, result merge, queue-depth fan-out

The widths sum to 431 um, and the remaining 16 um goes to plain channels
between partitions: 4 um between lanes 0 and 1 and between the learner and
lane 2, and 8 um between lanes 2 and 3, where lane 2's front edge sends its
results and learn events. None is wider than the specification's 12 um. The
partitions are 348 um tall and stand on the south strip, which is 10 um tall
and holds the six ring stops and the reset unit. The ring enters at the
south-west corner and leaves at the south-east corner, and the stops follow
the ring order from west to east. Lanes 2 and 3 are mirrored, so the lanes
stand symmetric about the learner: each lane's front channel, with its
descriptor, result and learn event pins, faces the nearer outer edge of the
die, and the learn events cross one or two partitions on M6 to the learner.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed in R0 or MY only. Their pins are on M4 along one vertical
edge (the west edge in R0), and M1 to M4 are blocked over them. A column
west of a channel is therefore placed in MY and one east of it in R0, so
that both face the channel.

- Lane. Station rows 0 to 6 stand in two facing columns around the compare
  channel, three in the west column and four in the east one. The two VLAN
  SRAMs, the flood SRAM and station row 7 stand in a third column at the west
  edge, facing the front-end channel. The two western columns leave the same
  47 um opening between 217 um and 264 um, through which the descriptor
  fields, the hits and the ring read pass between the channels. Stacked
  macros stand 0.24 um apart, and the lower west rows stand 42 um above
  the east ones, so that their read pins face write pins. Only rows 5 and 6,
  at the top of both columns, face each other read pin to read pin, where
  the column heights leave no room to move them. The rows follow the ring
  read chain: up the compare channel from row 0 to row 6, then row 7 beside
  the registers.
- Learner. The master SRAMs stand in two facing columns of four, 2.88 um
  apart, so that four corridors cross both columns at the same heights. A
  third column in the compare channel holds the age macro and the two queue
  macros (67 um tall). Each column's row select chain runs down from its top
  row to the replica pins on the south edge.
- No pin faces the back of a macro column, where it could only reach a
  channel through a corridor. The lane takes its descriptors, results, learn
  events, queue depths and register requests on the west edge and the replica
  rows on the south edge below the compare channel. The learner takes each
  lane's learn events on a side edge at the height of one corridor and sends
  the replica rows from its south edge.

The first plan stood all eight station rows in the two compare-channel
columns with no gap, and the learner at 72 um. In that plan about 600 nets
crossed the lane's west station column through 11.7 um of corridors, and
global routing overflowed on 10,000 to 16,000 gcell edges in the lane and
on about 2,700 in the learner (runs, records 03 and 05). The learner now
takes the 5.8 um that the east column had to spare.

The partitions are sized by their macro columns rather than by cells. Cells
fill about 20% of the lane's free area and 18% of the learner's.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layers
     - use
   * - M1 to M5
     - partition signals and power straps
   * - M6, M7
     - top signals, over the partitions
   * - M8, M9
     - top power grid only

Inside a partition the only horizontal signal layers are M2 and M4, which
cannot cross a macro. Horizontal traffic uses the gaps between stacked
macros and the column ends, and vertical traffic uses M5 over the macros.

The packet bus pins sit on M6 at matching heights on the west and east
edges, so each bit runs straight along M6 over the partitions. The 1,088 bits
at the 64 nm M6 pitch take 70 um of track height, a fifth of the M6 tracks
across the 348 um partitions.

Timing budgets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of uncertainty. Hold is checked at SS and FF with 10 ps. The SRAM arcs
take a 10% derate because their views are typical only, which puts read data
about 240 ps after the clock.

Hold at the top
~~~~~~~~~~~~~~~

The top's hold cells are derived group by group, from the sign-off
parasitics of the clean layout of 20d7b79 (run record 10) at FF, where hold
binds on every group below. For each end, the hold slack less the delay of
its own delay cells gives the hold that the end needs. One ``HB4xp67`` gives
about 36 ps at FF and 73 ps at SS, so a group's floor is its needs rounded up
to whole cells of that size.

A port path counts from the reference pin, the register nearest the mean
arrival. On an input the timer gives no credit for the tree that the
reference pin and the capture flop share: the report of ``pkt_in[523]``
shows a reconvergence credit of 0 although both paths share the tree down to
its third level (164 ps early, 187 ps late). So an input register at the
pins needs its late capture latency less the early reference latency, plus
the 10 ps of uncertainty and its hold time. At FF the derates, with the
slews that they slow, open the reference pin to 344 ps early and 394 ps
late around its mean of 369 ps, wider than 5% each way. A register at the
mean then needs about 25 + 25 + 10 - 6 = 54 ps, and the 1,088 packet inputs
measured 54 to 72 ps. On an output the timer does credit the shared tree
(29 ps on ``pkt_out[5]``), so an output needs the late reference latency,
10 ps and less the credit, against the early launch latency, the flop's
clock-to-output and the path to the port. On ``pkt_out[5]`` that is
389.7 + 10 - 29.1 = 370.6 ps against 342.6 + 38.5 + 26.2 = 407.3 ps
without its one delay cell, which leaves 37 ps, and every output port met
its check with 33 ps or more to spare. That credit rests on the reference
register: the chip's capture register shares only the clock pin with the
block, and the flat check, whose reference register stands in a lane, gives
none. Without the padding that the repair used to add, the stage 3 outputs
then missed hold there by up to 2.1 ps. So each leaf of stage 3 sits behind
one delay buffer, about 9 ps at FF and 17 ps at SS, which the outputs gain
and the hop from stage 2, a wire of about 200 um, gives up. The port skew
check still has room for it (stage 3 within 25 ps of the mean at SS before
the delay, against 50 ps).

The delay covers stage 3 alone. On the top laid out against the six-level
learner, other outputs missed flat hold at FF too (``res0_data[94]`` by
3.24 ps, where the top's own timing credited it 27 ps). So the routed hold
repair, after its pass in both modes, repairs the outputs once more with
the credit switched off and every other endpoint held out of the pass, to
a margin of 6 ps (record 16).

.. list-table::
   :header-rows: 1

   * - group
     - ends
     - need at FF, ps
     - floor, cells
   * - ``pkt_in`` to packet stage 1
     - 1,088
     - 54 to 72
     - 2 a bit, 2,176
   * - ``dsc0_data``, ``dsc1_data`` to ``u_west``
     - 320
     - 31 to 59
     - 1 or 2 a bit, about 540
   * - ``dsc2_data``, ``dsc3_data`` to ``u_west``
     - 320
     - at most 12 (4 ends)
     - 4
   * - ``qd_*`` to ``u_qd``
     - 21
     - 24 to 38 (SS binds, 60 to 89 at SS)
     - 2 a bit, about 30
   * - ``ring_in_data`` to the ring stops
     - 104
     - at most 39 (8 ends)
     - about 10
   * - output ports
     - 1,310
     - none
     - 0
   * - partition outputs to top registers
     - 571
     - at most 12 (lane 3, 102 ends)
     - about 105
   * - top registers to top registers (D)
     - 434 in ``u_merge`` and the stops
     - at most 20 (about 130 ends)
     - about 130
   * - scan hops (SI) with chains ordered by clock arrival
     - 5,250
     - none within a leaf or from a later leaf to an earlier one
     - one a change of clock group, at most about 100

The sum of the floors is about 3,100 cells, under the target of 6,000 hold
cells, so that target stands.

Moving a port register off the mean moves its need. One cell a bit on
``pkt_in`` would need the stage 1 registers about 26 ps earlier at FF, which
is about 42 ps at SS. With their own spread of 12 ps at SS that leaves no
room inside the 50 ps that the port skew check allows, and the same hold
would then fall on the hop from stage 1 to stage 2. So the port registers
stay at the mean.

Before this derivation the top carried 11,063 hold cells. Most of the excess
came from the repair itself, which by default also pads ends that already
meet its 5 ps margin. At global route 15 ends missed the margin and it
inserted 5,633 cells, 1,434 of them on outputs of stage 3 that need none.
The flow now pads only the ends that miss the margin, at every stage. The
queue depth inputs carried five cells (344 ps at SS) and kept 87 ps of hold
slack at FF for the same reason. Their gated branch (``u_qd.u_gate_update``)
sits 10.6 ps late at SS and 12.1 ps early at FF, because its branch is built
of ``BUFx4f`` where the register tree takes ``BUFx12f`` and ``BUFx16f``, so
SS binds there and the floor is two cells a bit either way.

Station compare
~~~~~~~~~~~~~~~

Each lane compares 1,024 bits of read data against the key in the cycle they
leave the macros. The compare is placed beside each SRAM's read pins, and
only the hit bits and port fields leave it. Row 7's compare stands in the
front channel, so the key, row 7's write data and the ring read chain cross
the opening between the channels.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - read data after the clock
     - 240
   * - wire from the read pins
     - 60
   * - 56-bit compare with valid
     - 160
   * - 5% OCV on the 460 ps above
     - 23
   * - setup
     - 30
   * - uncertainty
     - 30
   * - total
     - 543
   * - left of the 1.0 ns cycle
     - about 450

Ring read chain
~~~~~~~~~~~~~~~

A ring read of a station entry passes the row select of all eight rows in
turn and ends in the table data register, in one cycle.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - read data after the clock
     - 240
   * - way select and eight links, about 30 each
     - 265
   * - about 440 um of buffered wire along the chain
     - 220
   * - valid gating, table select and register load select
     - 100
   * - 5% OCV on the 825 ps above
     - 41
   * - setup and uncertainty
     - 60
   * - total
     - 926
   * - left of the 1.0 ns cycle
     - about 70

Packet bus
~~~~~~~~~~

Stage 1 to stage 2 is about 190 um and stage 2 to stage 3 about 260 um, both
on M6, for about 150 ps of wire each. The input and output flops sit within
15 um of their pins. The bus has no spare stage, and its risk is routing
over macro-dense lanes with only M6 and M7 free rather than delay.

Top ports
~~~~~~~~~

An input is assumed to change no earlier than the mean clock arrival
(minimum input delay 0). Ports are driven by ``BUFx4_ASAP7_75t_L`` and load
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - mode
     - input delay
     - output delay
   * - ``dscN_valid``, ``dscN_data``
     - west
     - ``func``
     - 400 ps
     - 
   * - ``dscN_ready``
     - west
     - ``func``
     - 
     - 400 ps
   * - ``pkt_in``
     - west
     - ``func``
     - 450 ps
     - 
   * - ``pkt_out``
     - east
     - ``func``
     - 
     - 450 ps
   * - ``res0_``, ``res1_``
     - east
     - ``func``
     - 
     - 450 ps
   * - ``qd_``
     - east
     - ``func``
     - 500 ps
     - 
   * - ``ring_in_``, ``ring_out_``
     - south
     - ``func``
     - 1.6 ns
     - 1.6 ns
   * - ``scan_in``
     - south
     - ``shift``
     - 3.0 ns
     - 
   * - ``scan_out``
     - south
     - ``shift``
     - 
     - 3.0 ns

The chain ends get 30% of the 10 ns shift period each way outside the block.
The partition keeps 4.0 ns inside its chain-end pins (its 6.0 ns port delay),
so 3.0 ns is left for the top's wire to or from a partition pin. ``scan_en``
and ``test_mode`` are held by case analysis in both sign-off modes (0 in
``func``, 1 in ``shift``), so they have no budget and are not timed.

Partition ports
~~~~~~~~~~~~~~~

Every functional signal between levels leaves a register on one side and
enters a register on the other, with one cycle of wire between them. We give
each partition 40% of the cycle between its pin and its boundary register and
count the other 60% as the port's delay. The delays are counted from the
clock at the partition's registers, that is, the pin arrival plus the
insertion delay. A boundary register placed at its pin needs only a small
part of its 400 ps, and the flat timing across both levels gives the top's
wire what the partitions leave.

.. list-table:: Partition budgets
   :header-rows: 1

   * - partition
     - inputs
     - outputs
     - ``func`` port delay
     - ``shift`` port delay
     - minimum delay
     - clock insertion target, slow corner
   * - ``rrp_lane``
     - ``dsc_``, ``rpl_``, ``qd_``, ``cfg_req_``, ``slot_sync``, ``rst_n``
     - ``res_``, ``lrn_``, ``cfg_rsp_``, ``init_done``
     - 600 ps (60% of 1.0 ns), 400 ps left to the partition
     - 6.0 ns (60% of 10 ns) on ``scan_in`` and ``scan_out``
     - 0
     - 290 ps
   * - ``rrp_learner``
     - ``lrn0_`` to ``lrn3_``, ``cfg_req_``, ``slot_sync``, ``rst_n``
     - ``rpl_west_``, ``rpl_east_``, ``cfg_rsp_``, ``init_done``
     - 600 ps (60% of 1.0 ns), 400 ps left to the partition
     - 6.0 ns (60% of 10 ns) on ``scan_in`` and ``scan_out``
     - 0
     - 200 ps

Each partition registers its ``rst_n`` once, and that register resets the
valid outputs (``res_valid``, ``lrn_valid``, ``rpl_west_valid``,
``rpl_east_valid``, ``cfg_rsp_valid``) and ``init_done``. They are low from
the second rising edge at which ``rst_n`` is low up to and including the
first edge at which it is high again, so the top reads no valid output of a
partition while its own registers are in reset.

In ``func`` the chain ends keep their hold checks and drop their setup
checks, because nothing that they carry is captured while ``scan_en`` is 0.
``make handoff`` writes this table's figures, read from the
constraints, as ``budgets.csv`` beside the views.

Power and IR drop
-----------------

The static IR-drop analysis uses these SRAM powers, which are estimates.

.. list-table::
   :header-rows: 1

   * - macro
     - power each
     - lane
     - learner
   * - ``fakeram_256x128``
     - 3 mW
     - 10 (30 mW)
     - 8 (24 mW)
   * - ``fakeram_256x64``
     - 2 mW
     - 1 (2 mW)
     - 
   * - ``fakeregfile_128x64``
     - 1.5 mW
     - 
     - 1 (1.5 mW)
   * - ``fakeregfile_32x46``
     - 1.5 mW
     - 
     - 2 (3 mW)
   * - total
     - 
     - 32 mW
     - 28.5 mW

The macros of the whole block draw 156.5 mW. The cells' share comes from the
activity of the workload run.

The specification's 3% static drop on each rail is split between the levels,
because their drops add. The top's grid gets 2.0% and each partition gets
1.0% inside itself. The top's grid runs on M8 and M9 and drops to the
partitions' M5 straps through via stacks. A stack takes at most eight rows of
cuts of the 1.6 um M8 strap, because its M6 pads run across the strap and M6
allows at most 640 nm in that direction.

The top is fed at bump sites on M9. We assume that each rail has a bump
every 50 um in x and y, with the two rails' bump grids offset by 25 um in
both, and that each bump feeds the M9 straps of its rail that cross its
16 um pad. That gives about 60 bumps a rail over the outline. The M9 straps
of one rail must be closer than 16 um apart, or a pad can miss its rail.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - SLVT cells
     - at most 35% of cells, LVT unrestricted
   * - outline
     - rectangular, 1.25:1, 53% starting utilization, fixed at RTL freeze
   * - lane latency
     - at most 11 cycles from transfer to result
   * - lane throughput
     - one descriptor a slot, 333 M/s
   * - ECO
     - under 2% of lane instances, no macro, pin or outline moves

Late ECO
--------

The one late change returns a flooded frame out of its ingress port when the
frame is admitted as for a hairpin (interface, section Forwarding rules). It
is made in the lane, in ``rrp_lane_decide``, and adds no register, port,
SRAM access or pipeline cycle, so the result still leaves at T+9.

The frozen design stays as committed at RTL freeze, and ``make`` still
rebuilds its database. The RTL change and the model and case change are
patches in ``eco/``, which ``make`` applies to a copy of the sources. The
copy's synthesis is the reference of the ECO's equivalence and sign-off.

The patch is made on the signed-off routed lane:

- The change is restated against the frozen netlist's registers in two small
  modules (``eco/return``): the hairpin admission, and the return, which sets
  the returned bit in the flood mask register's output. Both are synthesized
  alone.
- A script takes every net that the routed lane already has in place of the
  patch's own (the admission is one), so that only the rest is added. The
  return joins each flood mask bit where the register's buffers end, because
  the mux after it reads the flood mask only in the flood case. The late hit
  and select paths then keep their gates, and the admission, which arrives
  about 650 ps after the clock, meets the mask at its last gate.
- Before any command is written, the patched netlist is compared with the
  patched RTL's synthesis over 131,072 weighted random patterns: every
  register's next state, every macro input and every port must agree, and
  the 64 mask registers must each show the change.
- The new cells start beside their pins, held inside the front channel
  between the flood table's row and the result pins (x 0.4 to 12.4 um,
  y 168 to 240 um). Every frozen cell is locked and held from repair, so
  that repair buffers and sizes only the new cells. Fill is taken out and
  placed again, routing is incremental, and finish, GDS and the views follow
  as for a partition.

The share of the lane that the ECO touches is the cells added, removed,
resized and moved, over the frozen lane's 12,216 logic instances (its placed
cells without fill, taps or macros). It must stay under 2% (at most 244
cells), and no macro, pin or outline may move. The top
takes the changed lane's views for all four copies and is timed with them,
and its own layout changes only if they break its timing.

Clock gates
-----------

The gates were reviewed as a plan before any RTL was written (design review,
section Review of the clock gate and trunk plan). Where the RTL differs from
the plan, the text below the tables says so, and the section Fixes from the
review, as built, says which of the review's fixes are in.

The gates sit behind one wrapper, ``rrp_clock_gate`` (``clk``, ``enable``, ``test_enable``,
``gated_clk``). Its parameter ``BRANCH`` picks ``ICGx4_ASAP7_75t_L`` for a leaf gate (up to 24 flops) or
``ICGx5_ASAP7_75t_L`` for a branch gate (up to eight leaf buffers). The cell latches ``ENA | SE`` while
``CLK`` is low and gives ``GCLK = CLK & latch``. The project's own simulations take a behavioural
model of each cell (``cells/``); sign-off takes the cells from their Liberty.

- A bank with a load enable and at least 6 flops gets a gate beside it. The enable is the load
  condition, ORed with the synchronous reset where the bank has one, and the data side keeps its source
  choice only. A gate passes the edge that ends the cycle in which its enable is high ("high in"), as
  the multiplexer it replaces does. A (new) enable replaces loading in every cycle and is chosen from
  the cycles in which its bank is read.
- "Loads" is the share of cycles in the workload run (four lanes at one descriptor a slot, a new station
  every fourth slot, no aging, ring traffic for set-up only).

=================================================  =====  ========  ===================================================  ============  ========
lane bank                                          flops  gates     enable                                               high in       loads
=================================================  =====  ========  ===================================================  ============  ========
L1 fields (``da_l1`` to ``handle_l1``)             149    1 branch  ``dsc_valid`` (port)                                 T+1           1/3
``fid_l3``, ``group_l3``                           16     1 leaf    ``stage_valid[2]``                                   L2            1/3
L4 fields (``fid_l4`` to ``handle_l4``)            106    1 branch  ``stage_valid[3]``                                   L3            1/3
``key_mac``                                        48     1 branch  ``stage_valid[3]`` or ``[4]`` (new)                  L3, L4        2/3
compare ``hit``, ``port``, ``static_flag``         128    8 leaf    ``stage_valid[4]`` or ``[5]`` (new)                  L4, L5        2/3
``flood_mask_l5``                                  64     1 branch  ``stage_valid[4]`` (new)                             L4            1/3
``replica_set``, ``_row``, ``_data``               139    1 branch  ``rpl_valid`` (port)                                 arrival       1/12
``depth_class``, ``_value``; ``depths``            147    9 leaf    ``qd_valid`` (port, new); ``depth_valid`` and class  arrival, + 1  16 loads
``res_data``                                       107    1 branch  ``stage_valid[5]``                                   L5            1/3
``lrn_data``                                       76     1 branch  ``learn``                                            L6            1/3
``request_write``, ``_addr``, ``_wdata``           49     1 branch  ``cfg_req_valid`` (port, new)                        arrival       ring
``counters``, 32 each                              160    5 branch  its count event, or reset                            L1, L6, L7    1/5
``thresholds``, ``relay_enable``, ``table_index``  141    9 leaf    a write to its address, or reset                     request + 1   ring
``table_data``, two halves                         64     2 branch  see below                                            read end      ring
``cfg_rsp_rdata``, ``cfg_rsp_error``               33     1 branch  respond, ``table_done``, ``cfg_rsp_valid``           request + 1   ring
``clear_row``, ``init_done``                       9      1 leaf    not ``init_done``, or reset                          reset         clear
=================================================  =====  ========  ===================================================  ============  ========

The lane's 44 gates hold 1,435 of its 1,458 flops (98.4%, counted in the synthesized netlist). The
reset copy, ``slot_phase``, ``stage_valid``, the read-done and valid bits, ``replica_pending``, the
table request and ``relay_enable`` stay free. ``relay_enable`` is a single flop with an enable of its
own, so it falls under the six-flop rule, and the nine leaf gates hold the thresholds and
``table_index``.

================================================  =====  ========  ==================================================  ============  ======
learner bank (slot phases)                        flops  gates     enable                                              high in       loads
================================================  =====  ========  ==================================================  ============  ======
``in_data``, 76 a lane                            304    4 branch  ``lrnN_valid`` (port, new)                          arrival       1/3
``hold_data``, 76 a lane                          304    4 branch  ``store_event`` or ``store_refresh``                arrival + 1   1/3
operation (``op_set`` to ``op_flush_kind``)       82     1 branch  ``take_event``, ``_table`` or ``_walk``             phase 2       1/12
row flags and phase 1 registers                   146    9         ``phase1`` and ``op_valid`` (new)                   phase 1       1/12
``refresh_row``, ``refresh_entry``                39     1 branch  ``refresh_take``                                    phase 1       1/3
``rpl_west_data``, ``rpl_east_data``              278    2 branch  ``replica_valid``                                   phase 2       1/12
six event counters                                192    6 branch  its count pulse, or reset                           the pulse     1/72
``age_timer``                                     32     1 branch  see below (new)                                     phase 0       0
``age_period``, ``move_refill``, ``table_index``  60     3         a write to its address, or reset                    request + 1   ring
``table_data_lo``, ``table_data_hi``              64     2 branch  see below                                           read end      ring
``request_*``; ``cfg_rsp_rdata``, ``_error``      82     2 branch  ``cfg_req_valid``; ``respond_now``, ``table_done``  arrival, + 1  ring
``tokens``, 64 a gate; ``refill_count``           272    5         ``refill`` or a take; ``slot_start``; or reset      phase 0 to 2  1/3000
``flush_*``; ``step_set``, ``step_row``           27     2 leaf    ``flush_start``; a walk start or step, or reset     phase 2       0
``clear_addr``, ``clearing``, ``init_done``       10     1 leaf    ``clearing``, or reset                              reset         clear
================================================  =====  ========  ==================================================  ============  ======

The learner's 43 gates hold 1,892 of its 1,966 flops (96.2%). The age timer opens for the reset,
``sweep_start``, the cycle after a ``CTRL`` write and, with aging on, each ``slot_start`` before
``age_elapsed``. A ``CTRL`` write is always answered in the next cycle, so that cycle is the one in
which ``cfg_rsp_valid`` is high with aging off, and no flop is added for it. The phase 1 enable takes
``op_valid`` only because a slot is always three cycles long.

==========================================  =====  =========  ===============================================  =======  ========
top bank                                    flops  gates      enable                                           high in  loads
==========================================  =====  =========  ===============================================  =======  ========
``lane_dsc_data``, 160 a lane               640    4 branch   the lane's transfer (ports)                      T        1/3
merge ``entry_data``, 107 a lane            428    4 branch   ``lane_res_valid`` (new)                         T+7      1/3
merge ``held_data``, lanes 2 and 3          214    2 branch   ``entry_valid`` and not holding (new)            T+8      1/3
queue depths (``update_*``, ``lane_qd_*``)  97     5 leaf     ``qd_valid`` (port, new), ``lane_select``        arrival  16 loads
result counters                             64     2 branch   ``count_step``, or reset                         T+10     2/3
stop core sides, top register response      493    13 branch  ``start``, ``cfg_rsp_valid``, ``cfg_req_valid``  request  ring
held ring requests (``ring_clk``)           310    6 branch   ``take``                                         request  ring
==========================================  =====  =========  ===============================================  =======  ========

The top's 36 gates hold 2,246 of its 6,238 flops (36.0%). The packet bus (3,264), the ring flits, the
reset unit, the valid bits and the result outputs stay free, the last because they load in every cycle
(an empty slot carries zero data). In all, 255 gates hold 70.4% of the block's flops.

Enables, resets and the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A bank with a reset value has the registered reset (``rst_n_q``, ``reset_n``, ``core_rst_n``) in its
  enable and takes it on today's edge. The others hold data beside a valid bit that the reset clears, so
  every enable is known from the second edge in reset, and the 16-cycle reset settles every latch. For
  the four-state run, the gate model leaves ``GCLK`` unknown only while ``ENA | SE`` is.
- After reset every gate is closed but the clear banks', which stay open through the 256-cycle table
  clear and close when ``init_done`` rises. The clear writes the SRAMs, whose clocks are not gated.
- A ring write loads the request registers on its arrival edge, and the next cycle's decode opens only
  the addressed register's gate. A ring read takes a register's output and needs no clock.
- Each half of a table data register has a gate, open for a ring write to that half and for the end of a
  table read (lane: ``table_done`` and not ``table_write``; learner: ``table_done`` of a master or age
  read, ``table_absent`` of a read). The lane's ring read chain (about 70 ps left) loses a hold input
  (10 to 20 ps, estimate from one multiplexer). The lane's response bank also opens after a response.
- SRAM clock pins stay free on leaf buffers of their own, since the macros have enables and their read
  data and hold count from the registers' mean. Their Liberty charges 1.345 pJ an edge whatever the
  enable, so gating three lane macros would save up to 5.4 mW a lane (estimate) in the model only.

The cell's Liberty checks ``ENA`` against the rising edge at ``CLK`` (about 52 ps of setup at SS). The
latch is open for the whole low phase, so an enable has a whole cycle, not half of one, less the setup,
30 ps of uncertainty and the gate's lead over its bank (about 40 ps for a leaf gate, 70 ps for a branch
gate and its leaf buffer). It must settle about 880 ps (leaf) or 850 ps (branch) after the registers'
clock (estimate, from the cells' SS Liberty). These enables are late:

- Port inputs (lane ``dsc_valid``, ``rpl_valid``, ``qd_valid``, ``cfg_req_valid``, learner
  ``lrnN_valid``, ``cfg_req_valid``) arrive at the 600 ps port delay and leave about 200 ps of wire, so
  their gates stand at the pins. ``dsc_valid`` then drives one gate instead of 149 selects.
- The lane's ``learn`` comes from hits up to 200 um away, through a 16-way OR and the first-hit priority
  (about 350 ps, estimate from the logic depth and the wire).
- The top's ``lane_res_valid`` from lanes 0 and 1 crosses the die. If it misses, the merge input opens
  in that lane's result phase of the slot. A late ``cfg_rsp_valid`` leaves the stops' responses free.

Gates in the flow
~~~~~~~~~~~~~~~~~

- Synthesis keeps the instantiated gates, infers none (``ICG*`` is barred to the mapper) and merges
  none. Its check counts the wrapper's two cells apart from the flops. The equivalence check proves
  the RTL against the netlist with the gates modelled from their Liberty function, so an enable is
  compared as the latch and the AND that it drives.
- Sign-off holds ``scan_en`` and ``test_mode`` at 1 in ``shift``. The layout flow holds only
  ``test_mode`` there and leaves ``scan_en`` free, because the timer passes no edge through a gate whose
  ``ENA`` or ``SE`` is held at 1. After the tree and before every repair, both modes must clock every
  register (1,469 clock pins in the lane and 1,977 in the learner with the macros, 6,243 at the top),
  or the flow stops.
- In the partitions the builder grows one tree from the clock pin through the gates and balances the
  branches behind them against the rest. After the tree each gated group's mean must lie within
  15 ps of the partition's at both corners (lane 11.0 ps, learner 14.5 ps) and each SRAM pin within
  60 ps, or the flow stops.
- At the top the builder is given its nets, so it does not balance gated branches against free ones.
  A gate's flops are first split by an 80 um grid, and each square gets a copy of the gate (same
  enable, test enable and clock) at the centre of its flops: the descriptor banks of lanes 2 and 3
  follow the descriptors over 170 by 290 um, and one gate's branch came 108 ps late at their port
  registers. The gates on ``clk`` then hang on a root of their own, and delay in front of the early
  root, and then in front of each early gate, balances them (``insert_buffer -load_pins``). The gates
  on ``ring_clk`` are copied but not balanced.

Clock power
~~~~~~~~~~~

The sign-off power run (typical corner, the workload run) gives the cell
figures below, before the gates (release 1.0 layouts) and after them
(commit 1acff8e and later). Its macro figures add the specification's SRAM
powers to the macros' Liberty power, so they count the SRAMs twice, and the
totals are estimates on the SRAMs' typical views.

==========  ===========  ==================  ==================  ===================
level       gated flops  clock tree, mW      flops, mW           level total, mW
==========  ===========  ==================  ==================  ===================
lane, each  98.4%        1.47 to 0.91        1.88 to 0.44        67.51 to 65.23
learner     96.2%        1.57 to 0.80        2.44 to 0.40        72.07 to 69.10
top         36.0%        4.16 to 4.76        9.73 to 7.65        376.9 to 365.9
==========  ===========  ==================  ==================  ===================

The plan estimated 1.6 to 1.9 mW a lane and 2.3 to 2.8 mW in the learner;
the clock tree and the flops together fell by 2.0 and 2.8 mW.

Fixes from the review, as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each gate's ``SE`` is driven by ``scan_en``, not ``test_mode``, and the
  partitions' ``test_mode`` port buffer is gone. Built.
- Sign-off holds ``scan_en`` at 1 in ``shift``, and its ``timed_endpoints``
  figure must equal each level's register count in both modes. Built; the
  run record of this change gives the figures.
- The top's matching delays were to be built with the partition trees' mix
  of cells and wire, on a hand-placed trunk. Not built: there is no trunk,
  and the delays are the kit's buffers in front of the roots and pins. The
  learner's pin is balanced within 3 ps at the slow corner but 24.1 ps at
  the fast one, over the 20 ps of corner skew that the budgets allow.
- The registers that face the block's east output ports were to hang on a
  tap of their own at about 420 ps. Not built, since the top has no taps;
  they sit on the free register tree at the top's mean.
- Gates whose enables come from a port were to stay at the pins. In the
  partitions they do. At the top every gate moves to its flops, because
  the descriptor gates of lanes 2 and 3 stood up to 350 um from them; the
  enables then carry the wire, and the top meets setup with them.
- The SRAM clocks are not gated.

Rules from the design review
----------------------------

The design review settled these rules, and the interface states each of
them:

- A refresh changes only a valid code to valid and hit, as a
  read-modify-write ordered against other age writes (sections Learning and
  Where requests meet).
- A frame whose source address has its group bit set is never learned
  (section Forwarding rules).
- Static entries are not moved, refreshed, flushed or aged (sections
  Forwarding rules, Learning, and Aging and flushes).
- Events and maintenance alternate while both wait, which fixes the
  guaranteed event rate and the longest walk (section Learning).
- ``fid`` 0 is reserved for unconfigured VLANs, with no learning, no station
  hits and an empty mask (section Forwarding rules).
- A second request to a busy ring stop gets a busy response in its own flit,
  and responses wait for an empty flit (section Register ring).
