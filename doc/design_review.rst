Design review
=============

The plan was reviewed against the requirements before design work started.
Each case below was worked through the plan as it then stood and shown to
fail there. The first nine rows are from the first review, the next six
from a second review of the learner and ring rules, and the last five from
a review of the partitions' new floorplans and ring read chain, made after
the first plan failed to route (runs, records 03 to 05). The fixes are now in the
Shaoguan-RRP interface or the Shaoguan-RRP specification. Two later reviews
follow the table: one of the design as it stood at first sign-off, one of
the late ECO's plan, and one of the planned clock gates and partition
clock trunks.

Bench cases are runs of the top-level testbench with the plusarg shown, and
the protocol models are the two Murphi models of the learner table protocol.
A cover marked planned does not exist yet. This record claims no result.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - **A replica write of one way erases the other way of its row** (DR1).
       The station SRAM has no write mask and holds two ways a row. Installing
       station C in way 4 of set 17 wrote all 128 bits, and station B in way 5
       was lost in all four replicas while the master kept it. B then missed
       as a source, the learner found it in the master and wrote nothing, and
       frames to B flooded for good.
     - serious
     - The learner sends the whole row that it has just read and changed
       (set, row, 128 bits), and master writes are whole rows. A ring write of
       one VLAN entry is a read-modify-write in the VLAN SRAM's free cycles.
     - ``+test=forward``: stations installed beside live ones in the same
       rows, all unicast in every lane afterwards. Protocol models: a replica
       with no write pending equals the master.
   * - **Refreshes swamp the learner and new or move events are lost** (DR2).
       Every source hit sent a refresh through the queue. Four lanes
       offered four events a slot against one processed. The queue filled in
       48 ns, and a single gratuitous ARP after a move was lost about three
       times in four.
     - serious
     - Refreshes bypass the queue and update the age code in free cycles of
       the age macro, dropped without a count when it is busy. A new or move
       replaces a waiting refresh in its lane's holding register. Events keep
       a guaranteed share of the slots (see the row on learning and flushing).
     - ``+test=workload``: all four lanes saturated with known sources and a
       new station every few slots. Each new station is learned and
       ``CNT_DROPPED`` stays 0.
   * - **Scan enable, test mode and chain ends pass through boundary scan
       flops** (DR3). In shift mode the boundary flop on ``scan_en`` loaded its
       scan input. Lane flops captured functional data whenever that bit
       was 0 and gated clocks stopped at random. All 20 partition chains
       failed.
     - serious
     - ``scan_en``, ``test_mode`` and the chain ends are plain buffered nets
       from the south pins, held by case analysis in ``func`` and timed in
       ``shift``.
     - Scan shift simulation through every chain on each level's final
       netlist and flat at the top (planned).
   * - **A core reset in traffic leaves the replicas unlike the master, and
       the top leaves reset first** (DR4). A reset between a master write and
       its replica writes lost the replica write for good, and the SRAMs
       start with random valid and static bits. The top left reset two cycles
       before the partitions, and a descriptor accepted at release reached a
       lane still in reset and its result never came back.
     - serious
     - All tables are cleared in 256 cycles after a core reset, each
       partition raises ``init_done``, and no descriptor or core ring request
       is accepted until all have. The core reset reaches each partition
       through as many registers as the top's own logic. Software writes
       static entries, VLANs and flood groups again.
     - ``+test=core_reset``: a core reset in mid-traffic with replica writes
       in flight, a ring read of each table afterwards, and a descriptor in
       the first ready cycle.
   * - **Aging and flushes change more entries a slot than the replica
       channel carries** (DR5). A flush of port 5 walked a set holding two of
       its stations in different rows. The age write cleared both but one
       replica write went out. The other stayed valid on a dead port in all
       replicas, and a later move made it appear twice.
     - serious
     - Aging and flushes change at most one master row a slot, read before it
       is written. A walk of the whole table takes 2,048 slots at 16 ways.
     - ``+test=flush``: two stations of one port in one set, in different
       rows, both flood afterwards in every lane. Protocol models.
   * - **Static entries age out** (DR6). The static flag was only in the
       master entry and the sweep reads only age rows. A gateway address
       written as static does not appear as a source here. Its hit state
       stayed clear and the second sweep expired it.
     - moderate
     - The age macro has a static code, which the sweep and the victim choice
       skip.
     - ``+test=static_aging``: a static entry survives three sweeps, and a
       full set does not take it as a victim.
   * - **The learner's two-port macros do not fit below its columns** (DR7).
       Two columns of four master SRAMs take 336 um of the 348 um partition
       height, and the 33.6 um age macro and the 16.8 um queue macros fit below
       them in neither R0 nor MY. More than 16 ways would need five macros a
       column (420 um).
     - moderate
     - A third column holds the age and queue macros. More than 16 ways needs
       a third station column and a larger outline.
     - First placed learner run, with the floorplan check in CI (planned).
   * - **Four results meet at the merge, so latency is 10 or 12 cycles, not
       9** (DR8). One slot counter put all four results into the merge in the
       same cycle, and two left a cycle late. Counted from ``valid``, a
       descriptor that just missed acceptance took 12 cycles.
     - moderate
     - Lanes 2 and 3 get ``slot_sync`` one cycle later, so at most two results
       meet. Latency is counted from the transfer to the result.
     - ``+test=workload``: ``latency_max_cycles`` at most 11 with all four
       lanes saturated, held as a sign-off goal.
   * - **Each reset had one synchronizer, but both clock domains need each
       reset** (DR9). The core reset must act on the ring side of each stop
       and the ring reset on the core side.
     - moderate
     - Each reset has a synchronizer in every clock domain that it reaches.
     - ``+test=core_reset`` and ``+test=ring_reset`` in mid-traffic and in
       each cycle of a handshake, ``+test=reset_min`` at the minimum length,
       alone and together.
   * - **A refresh corrupts the two-bit age code.** The plan set the hit state
       with a blind masked write. Writing code 2 made a static entry (code 3)
       dynamic and able to age out, and revived an entry that the sweep had
       just expired (code 0) while the master and replicas held it cleared.
       Setting one bit instead turns a valid code (1) into static (3).
     - serious
     - A refresh is a read-modify-write that changes only valid to valid and
       hit. It is ordered against other age writes and dropped when one
       reaches its row while it is in flight.
     - ``+test=review``: refreshes of a static entry and of an entry that a
       flush clears. ``+test=learn`` and ``+test=flush``: refreshes in flight
       when an entry turns static or is flushed. Protocol models, with the
       pipeline model cycle by cycle.
   * - **A frame with a group source address is learned and captures
       broadcasts.** A looped frame with source ff:ff:ff:ff:ff:ff on port 7 was
       learned on port 7. Broadcasts in that ``fid`` then hit it as a
       destination and went to port 7 alone instead of flooding.
     - serious
     - No learn event is sent when the source address has its group bit set.
     - ``+test=review`` and ``+test=forward``: a frame with a group source
       address is not learned, and a later frame to that address floods.
   * - **A station move or a queued new overwrites a static entry.** A gateway
       address was written static on port 3. A frame with that source on
       port 9 hit it on another port, and the learner moved the gateway to
       port 9. A new event for the key that was queued before the static
       write did the same after it, and a flush of port 3 removed the entry.
     - serious
     - The learner discards new and move events whose key is static. The lane
       sends no move or refresh for a static hit. Flushes never remove static
       entries.
     - ``+test=review``, ``+test=learn`` and ``+test=protocol``: moves, news
       and a queued event for a static key, which keeps its port while
       ``CNT_STATIC_BLOCKED`` counts the events. ``+test=flush``: a flush of
       all leaves static entries.
   * - **Learning and flushing compete for the one replica write a slot.**
       Events and maintenance steps each need the master row write of a slot.
       With events first, a flush under full learning load did not end. With
       maintenance first, a flush of all held events off for 2,048 slots while
       the 32-entry queue filled and new stations were dropped.
     - moderate
     - Events and maintenance steps alternate while both wait. Events are
       guaranteed one slot in two (166 M/s), and a walk of the table takes at
       most 4,096 slots (12.3 us).
     - ``+test=review`` and ``+test=flush``: a flush under full learning load
       ends within 4,096 slots while events keep at least one slot in two.
   * - **Unconfigured VLANs share fid 0, so unicast crosses VLANs after a core
       reset.** The table clear maps all VLANs to ``fid`` 0. Before software
       wrote the VLAN table again, a station learned from VLAN 10 was hit as a
       destination by frames of VLAN 20.
     - serious
     - ``fid`` 0 is reserved. It learns nothing, has no station hits and
       floods with an empty mask.
     - ``+test=review`` and ``+test=forward``: frames in an unconfigured VLAN
       give floods with an empty mask and nothing is learned.
   * - **A second ring request to a busy stop has no defined outcome.** A stop
       holds one request. Dropping a second one left software waiting for a
       response that did not come, and taking it would overwrite the held
       request.
     - moderate
     - The stop turns the second request into a busy response in the
       request's own flit, and the request is not carried out. Responses wait
       for an empty flit.
     - ``+test=review`` and ``+test=ring``: a second request to a busy stop,
       and responses held until an empty flit arrives.
   * - **The lane's first floorplan does not route.** About 600 nets crossed
       the west station column through 11.7 um of corridors, and global
       routing overflowed on 10,000 to 16,000 gcell edges in eight variants
       at the planned width.
     - serious
     - Station row 7 stands in the VLAN column, which opens 47 um through
       both western columns; pins leave only toward channels; the ring read
       is a chain through the rows (specification, Floorplan).
     - Record 05: the lane routes with no router marker, and its whole
       sign-off run passes (record 06).
   * - **Station rows 5 and 6 face each other read pin to read pin,** against
       the plan's statement that no two facing macros do. 256 read pins meet
       in 36.6 um of the compare channel.
     - moderate
     - None in the floorplan, since both columns are full. The statement is
       corrected, and the channel routes there.
     - Record 05: no router marker in the compare channel.
   * - **Some of the learner's west replica pins stand under the west master
       column** and reach the channel only through the 2.85 um corridor below
       it.
     - minor
     - None; the settings' text is corrected. About 55 to 100 nets share
       about 125 tracks there.
     - Record 05: the learner routes with no router marker.
   * - **The ring read chain is a long single-cycle path** that the timing
       budgets did not list: eight links and about 440 um of wire after the
       SRAM read, about 115 ps to spare by estimate.
     - minor
     - The path is now a row of the timing budgets.
     - Sign-off slack of the lane (record 06).
   * - **A ring read of a station entry can wait behind replica writes** with
       no stated outcome.
     - minor
     - The interface's table of meeting requests gives it: the read waits for
       a write cycle with no row pending and returns the row as written.
     - ``+test=review``: ring reads of one station row in lanes 1 and 2
       while lane 0 learns a new station in every slot. The reads wait for
       the end of the stream and return a way learned after they were sent.

Review after first sign-off
---------------------------

This review read what had landed at first sign-off (README, specification,
constraints, run records 01 to 07 and the layout pictures). Rows marked open
are not fixed in this design and stay listed in README.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - **No register is clock gated.** Every flop is clocked in every cycle,
       although a lane's key, pipeline and boundary registers load once a
       slot and the learner's holding, walker, token and queue registers are
       idle most cycles. The specification's Scan section said that clock
       gates take ``test_mode`` on their test enable, which was not true of
       the design.
     - moderate
     - One wrapper, ``rrp_clock_gate``, over the kit's ICG cells; 255 gates
       (44 a lane, 43 in the learner, 36 at the top) hold 9,878 of the
       block's 14,036 flops (70.4%), with ``scan_en`` on every test enable. The plan was
       reviewed before the RTL (review below).
     - Record 09: power before and after, sign-off's checks, scan shift
       through all 25 chains, equivalence, the four-state run and the
       mutant scores.
   * - **The partitions' clock trees miss their 200 ps target** (362 ps lane,
       308 ps learner). The top delays its own tree to a mean of 527 ps to
       match, so about 350 ps of every boundary path's clock is not common
       and takes the 5% OCV both ways.
     - moderate
     - The clock pins stand at the registers' median. The learner meets
       200 ps; the lane's target is derived from the builder's tree through
       the gates (290 ps) after three attempts at a shorter one. The top's
       register mean rose from 527 to 623 ps, so boundary paths share no
       more of their clock than before (open).
     - Record 09 (insertion delay at SS and FF, skew, slew, hold buffers,
       boundary slack, and the attempts).
   * - **Clock routes were not searched for detours** after one top layout
       took a 268 um route over lane 3 for about 90 um between pins.
     - minor
     - Each clock net's routed length is compared with its Steiner estimate
       at the clock tree stage (``make clock-detours``).
     - Record 08: no detour at any level, frozen or ECO.
   * - **Each partition gives test_mode a port buffer that drives nothing.**
     - minor
     - The gates take ``scan_en``, so the buffer goes: an unread input gets
       no port buffer.
     - Record 09; the hand-off check and sign-off's structure check.
   * - **Release bars were never run**, and the learner's own bench reached
       83.3% of its mutant draw against a bar of 85%. ``src_port`` has six
       bits, but the interface gave only 0 to 47 while the learner holds 64
       move token buckets, so two survivors sat where no legal input reached.
     - moderate
     - The interface states that the lanes and the learner take ``src_port``
       over 0 to 63. ``+test=src_high`` drives ports 48 to 63 and refills
       every bucket to its full depth. Release runs are recorded.
     - ``+test=src_high``; learner mutants 29 of 30, 90.0% by the own bench
       (record 08). Release runs at the gated revision: lane, learner and
       ECO lane PASS, ECO learner PASS, the two tops not run
       (record 10, open).
   * - **The top's IR row gave the wrong mechanism** ("one node at the
       partition's centre") and did not say why VSS reads twice VDD.
     - minor
     - The row now gives what the drop solver's current and voltage files
       show: each partition's supply is one node joined to the centre of
       every M5 pin shape, and the VSS feeds lie 5.0 to 6.7 um of 0.12 um M5
       from the nearest VSS M8 crossing, against at most 1.3 um for VDD.
     - Record 08; ``make top-ir`` stands in.
   * - **No single clean sign-off** rebuilt every level from an empty build
       folder and ran every check.
     - moderate
     - ``make signoff`` from a clean clone with an empty build folder
       rebuilt and signed off every level, the ECO's included, and ran the
       own checks, in one pass.
     - Record 10 (the clean run at ebfa8d4).

Review of the late ECO
----------------------

A reviewer with only the requirements and the ECO's plan (with the
interface rules that the change touches and the lane pipeline) worked the
new flood return through the forwarding rules and the slot schedule. The
plan held in 28 worked cases, among them ``fid`` 0, empty groups and groups
with and without the ingress port, a depth at and above the threshold,
threshold 0, static entries, group destinations, ``src_port`` up to 63, and
which frame's registers hold in L5. The faults it showed follow.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - **The plan ended at fill and GDS.** One new signal drives all 64 mask
       bits, the locked drivers cannot be repaired, and no step proved the
       patched netlist or signed off the levels.
     - moderate
     - The ECO stage buffers and sizes only its own cells, then equivalence
       with the patched RTL, flat timing and whole sign-off runs of the
       lane, the learner and the top follow.
     - Record 08: equivalence passes; the three ECO sign-off runs.
   * - **The 2% budget had no counting rule.**
     - minor
     - The share is cells added, removed, resized and moved, over the
       frozen lane's 12,216 logic instances (at most 244 cells), as a goal
       of the lane's ECO sign-off.
     - Goal ``eco_share_pct`` (record 08).
   * - **The plan stated the depth compare's cycle two ways**, so a bench
       written from it could expect the wrong depth around an update.
     - minor
     - The interface's rule of section Queue depths stands for the return as
       for the hairpin, and the return uses the hairpin's own admission.
     - ``+test=forward`` step 8: depth changes in flight allow either result.
   * - **Admission reads the lane's own relay enable and depth** even when
       ``src_port`` names another port, so a flood can return out of port 50
       on port 5's admission.
     - minor
     - Stated in the interface (section Forwarding rules) with no gate.
     - ``+test=forward`` step 8: ``src_port`` 50 to 57 on every lane.
   * - **The plan's sentence on static entries** left out a static hit on
       the ingress port that is not admitted.
     - minor
     - The interface's outcome table gives it: flood less ``src_port``, no
       return.
     - ``+test=forward`` step 8: static hairpin admitted and not.
   * - **A group destination was said to miss always,** but software can
       write a static entry for one, which then hits.
     - minor
     - The interface states that a group destination misses unless a static
       entry holds it.
     - ``+test=forward`` step 8: a static entry for a group address.

Review of the clock gate and trunk plan
---------------------------------------

A reviewer with only the requirements and the plan (specification, section
Planned change: clock gates and partition clock trunks) worked the gates'
enables in their slot phases, scan shift and capture, reset and the table
clear, ring accesses to gated banks, the trunks' delays and the top's
matching. The enables load when the plan says, reset and the table clear
pass through the gates, ring writes and reads work, and the slow-corner
trunk delays (about 190 and 182 ps before the 10% allowance) and the OCV
figure recompute. The gates are built; the trunks are not (record 09),
so the rows on the trunk and the top's matching stay open.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - **Sign-off's shift mode holds every gate's test enable at 1,** and
       OpenSTA passes no edge through such a gate, so shift hold of 70% of
       the flops could go unchecked while the flow, with the enable free,
       never sees it.
     - serious
     - Sign-off times registers behind a gate held open, as its
       documentation states. The flow stops unless every register clock
       pin sees a clock in both modes; the router's timer clocks them even
       with ``scan_en`` held.
     - Record 09: the flow's count (every clock pin clocked in both modes)
       and the whole runs' clocks and constrained checks.
   * - **Capture cannot test an enable** when the test enable is
       ``test_mode``, which holds every gate open in capture; a stuck write
       decode of a configuration register would pass every pattern.
     - moderate
     - The test enable is ``scan_en``: every gate is open in shift and
       follows its enable in capture.
     - Record 09: the scan shift simulation passes all 25 chains through
       the gates.
   * - **The top's matching delays are all cells** while the partitions'
       trees are partly wire, so a boundary balanced at SS is about 19 ps
       out at FF, against the plan's 12 ps.
     - moderate
     - Open: no trunk was built, so the matching delays are the kit's
       buffers. The learner's pin is 24.1 ps out at FF after the tree.
     - Record 09; flat timing at FF.
   * - **The block's east output registers on the top's 460 ps tree** miss
       the 450 ps output delays by about 10 to 25 ps.
     - moderate
     - Open: the top has no taps, and they stay on the free register tree.
     - Record 09: the top's sign-off slack covers the outputs.
   * - **Port-enabled gates** were to stand at the pins and also to move to
       their banks' centres.
     - minor
     - In the partitions they stay at the pins. At the top every gate moves
       to its flops, because the descriptor gates stood up to 350 um away.
     - Record 09.
   * - **Two power figures were off**: three macros' clock power and the
       saving's share of a total that counts the SRAMs twice.
     - minor
     - Corrected in the plan.
     - None needed.


Review of the top's hold plan
-----------------------------

A reviewer with only the requirements and the plan (the top's hold cells by
group, the scan order by clock arrival, the shift-mode repair at the scan
inputs, the ring gates joined higher in their tree, the port registers at
the mean) recomputed the port floors, the scan rules and the targets. Padding
only the ends that miss the margin, the chain lengths and parity, the shift
setup, the packet input floor of two cells a bit and the rejected separate
ring root all recompute. Each fault below was worked against the layout; two
did not hold up there, and the table says why.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - **The shift-only exemption could hide ends that func never checks**,
       such as the partitions' 20 scan inputs and the scan outputs, whose
       ports carry only a setup exception in ``func``.
     - serious
     - None needed: ``func`` keeps the hold checks of both (only setup is
       cut from ``scan_in`` and to ``scan_out``), and the 20 partition scan
       inputs showed the same hold slack in both modes, 25.0 to 65.2 ps at
       FF.
     - Record 13 (both modes timed pin by pin); sign-off slack in
       ``shift``.
   * - **A new order moves the chain ends and each flop's polarity**, so a
       synchronizer's first stage could end a chain and patterns built from
       the old order load flops inverted.
     - moderate
     - Synchronizer stages are not scan flops, so none can end a chain. The
       new order is written as the clock tree stage's chain report, which
       the scan shift simulation of the final layout traces and follows.
     - Record 13: scan shift simulation, 25 chains, 0 mismatches.
   * - **The clk insertion delay moves** and the plan called it unchanged;
       the chip builds to 610 / 454 / 365 ps.
     - moderate
     - Measured at sign-off: ``clk`` keeps 610.0 / 454.8 / 365.9 ps, within
       a picosecond, once stage 3 sits late. ``ring_clk`` comes 23 / 17 / 13
       ps earlier, which the integration notes state as an interface change.
     - Record 13: sign-off clocks check at SS, TT and FF.
   * - **Output ports take no cells by the plan's own sum**: a stage 3
       register at the mean needs about 17 ps over its clock-to-output.
     - moderate
     - Sign-off credits outputs with the shared tree (29 ps on
       ``pkt_out[5]``) and inputs with none, which the specification now
       states. The flat check, whose reference register stands in a lane,
       gives no credit and found the stage 3 outputs 2.1 ps short. Stage 3's
       leaves now sit one delay buffer (about 9 ps at FF) late.
     - Record 13: flat timing, both modes and corners.
   * - **Joining a ring gate higher has no slew check**, and a coarse tree
       level can overshoot a small lateness.
     - moderate
     - A gate moves only to the level that brings it nearest its target,
       and only if that is nearer than where it stands. Clock pin slew is
       read at sign-off.
     - Record 13: sign-off clocks check, slew 37.6 ps at most against 60.
   * - **The targets do not follow from the floors**: 6,000 hold cells and
       43,901 placed cells admit about 2,500 padded cells.
     - minor
     - The targets are the specification's and stay. The record gives the
       floors beside the figures reached.
     - Record 13.
   * - **The queue depth floor is one cell a bit at FF**, not two.
     - minor
     - SS binds there (60 to 89 ps of need against 73 ps for one cell),
       as the specification now says.
     - Record 13.
