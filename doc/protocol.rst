Learner table protocol
======================

The learner owns the master station table and copies every change of a
master row into the four lane replicas. Two Murphi models check this
protocol before the learner's RTL is written. Both sit in ``model/murphi``
and run with ``make model``, which fails if either model finds an error,
does not finish within five minutes or prints no pass line. The learner
RTL must follow the decisions below, and each case in the last section
becomes a testbench case.

Size
----

Both models use the smallest size at which requests collide:

- two lanes, lane 0 on the west side and lane 1 on the east side, whose
  slot starts one cycle later;
- one set with two ways, which is one master row, one age row and one row
  in each replica;
- three station keys, two in ``fid`` 1 and one in ``fid`` 2, so that a
  third station finds the set full;
- two ports, and lane *n* carries the frames of port *n*, so a station
  that appears on the other lane is a move.

Message model
-------------

``learner_messages.m`` treats each learner slot as one atomic step. A slot
takes either a learn event from a lane's holding register or a maintenance
step (static add, static delete, flush of a port, a ``fid`` or all, and an
aging step). A changed master row is sent to both lanes, and each lane
writes it in its own write cycle, so the two replicas can differ for a
while. A slot starts only after every lane has passed the write cycle that
follows the previous slot. Lanes look up any station in their replica at
any time and send a new, move or refresh event from what they see.
Refreshes are applied or dropped at any time, independently of slots, and
a move finds a token or not.

It checks:

- ownership: a static entry changes only by a static access, an invalid
  entry becomes static only by a static add, and no key is held twice in
  the master row or in a replica row;
- data: the age codes agree with the master row (invalid is 0, static is
  3, a dynamic entry is 1 or 2), and a lane without a pending row write
  equals the master;
- order: a pending row write always carries the newest master row, and a
  row reaching a lane that still holds one is an error;
- drain: from every state, a state with nothing in flight can be reached.

Pipeline model
--------------

``learner_pipeline.m`` advances one clock edge a step and holds every
table and register of the schedule:

.. list-table::
   :header-rows: 1

   * - phase
     - operation
     - refresh
   * - 0
     - read the master row and the age row
     - write the code read in the previous slot (same edge)
   * - 1
     - compare beside each SRAM, victim choice and outcome registered
     - read one age code
   * - 2
     - build the new row beside its SRAM, write it and the changed codes
       (masked), load the replica output registers
     - dropped if this write reaches its age row

A replica row leaves the learner's output register one cycle after the
master write and then waits in the lane's input register for the lane's
write cycle (phase 2 in lane 0, phase 0 of the next slot in lane 1).
Events and maintenance steps alternate when both wait. The model has no
stall and no bypass.

It checks the properties of the message model, and also:

- the master row that an operation read at phase 0 is unchanged at
  phase 1, so the write at phase 2 is always visible to the next read and
  no bypass is needed;
- the only change to the age row between an operation's read and its use
  is a refresh that turns valid into valid and hit;
- a refresh changes valid into valid and hit and nothing else, so static
  stays static and invalid stays invalid.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (4 threads)
     - result
   * - message
     - 404,360
     - 3,752,808
     - 14 s
     - no error
   * - pipeline
     - 3,594,736
     - 19,136,028
     - 165 s
     - no error

The planned schedule holds, and we keep it without change. Deliberately
wrong variants, run by hand and not kept, fail as expected:

.. list-table::
   :header-rows: 1

   * - variant
     - model
     - first error
   * - refresh writes valid and hit without reading the code
     - message
     - age codes disagree with the master row, 7 steps
   * - the same
     - pipeline
     - age codes disagree with the master row, 14 edges
   * - refresh not dropped when a phase 2 age write falls in between
     - pipeline
     - refresh changes a code other than valid, 14 edges
   * - the same, without that assertion
     - pipeline
     - age codes disagree with the master row, 18 edges (case 1 below)

Decisions
---------

- A learn event always looks its key up in the master row first. The
  lane's kind (new or move) is only a hint, so an event for a key that is
  already present never adds a second copy.
- A static add of a key that is present, dynamic or static, rewrites that
  way in place with the new port and code 3. Otherwise it takes a victim
  like a new station, and it is discarded (``CNT_SET_FULL``) when every
  way is static.
- A static delete removes only a static entry. A delete of a key that is
  dynamic or absent changes nothing and is answered as done.
- A change of age codes alone (a refresh, an event on the entry's own port,
  a sweep that clears hit bits) writes no master row and sends no replica
  write.
- A refresh carries the way of the lane's hit, not the key, and the
  learner does not compare keys. A lane with a stale replica can therefore
  set the hit bit of another station that has taken that way. The cost is
  one extra aging interval for that station, and the read-modify-write
  keeps invalid and static codes untouched.
- The refresh write at phase 0 lands on the same edge as the next
  operation's read, which returns the old code. That operation may expire
  or evict an entry that was hit one cycle earlier, which is the "event or
  walk wins" outcome of the interface. Its age write must be masked to the
  codes it changes, so it never writes back a stale code.
- Lane 1 writes a row in the same cycle in which its input register takes
  the next row (slot after slot). The lane must free its input register in
  its write cycle, and a lane that needs a later write cycle needs a
  second register.

What is left out
----------------

- The 32-entry event queue and its drops. Events wait only in the
  holding registers, and the arbiter's order is free in both models.
- Move tokens in the pipeline model, where every move has a token. The
  message model covers both outcomes.
- Static adds and deletes of keys other than key 0 on port 0 in the
  pipeline model (the message model covers every key and port).
- The order between events and maintenance in the message model, which
  the pipeline model covers.
- A second row in the set, so the walk over several rows of one set
  (DR5) is not modelled and is covered by the testbench alone.
- Core reset and the table clear (DR4), the lanes' destination lookups,
  the counters and the ring handshake.

Testbench cases
---------------

Each case below is one that a model found or had to decide, and the
learner testbench must repeat it:

1. Resurrection by a late refresh. Station A is on port 0 with code 1
   after a sweep. A flush of port 0 starts in slot *n*, and lane 0's
   refresh of A is read at phase 1 of that slot. The flush clears A at
   phase 2. The refresh must be dropped, A must stay invalid in the master,
   the age macro and every replica.
2. Refresh of an entry that becomes static. Station A is learned on
   port 1, lane 1 sends a refresh of A, and a static add of A on port 0
   takes the slot before the refresh is applied. A must keep code 3.
3. Refresh on the edge of the next read. A refresh write and the next
   sweep step's read fall on the same edge. The sweep may expire the entry,
   and master and age must still agree.
4. Same station from two lanes. Lanes 0 and 1 send a new event for A in
   one slot, each from its own port. The first is written, the second
   moves A, and A is never held twice.
5. Stale replica. The master replaces A by C in a way while lane 1 has not
   yet written the row. Lane 1 sends a refresh or a move for A, which must
   not bring A back or touch C's key.
6. Back-to-back row writes. Row changes in consecutive slots must reach
   lane 1 (east) in order, with no row lost at its input register.
7. Static add over a dynamic entry, static delete of a dynamic entry, and
   a static add into a set whose ways are all static.
8. Events and maintenance both waiting: they alternate, and every event
   and every maintenance step is carried out.
