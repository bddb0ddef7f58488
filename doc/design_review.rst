Design review
=============

The plan was reviewed against the requirements before design work started.
Each case below was worked through the plan as it then stood and shown to
fail there. The first nine rows are from the first review, the next six
from a second review of the learner and ring rules, and the last five from
a review of the partitions' new floorplans and ring read chain, made after
the first plan failed to route (runs, records 03 to 05). The fixes are now in the
Shaoguan-RRP interface or the Shaoguan-RRP specification.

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
