Shaoguan-RRP interface
======================

Shaoguan-RRP takes one 160-bit header descriptor from each of four server
ports, looks up the VLAN and both station addresses, and returns one
forwarding result for each descriptor toward the traffic manager. It also
carries the ingress block's packet bus across the die and serves a register
ring. This note gives what is seen at the ports and through the registers,
closely enough to verify the block from it. The plan, floorplan and timing
derivations are in the Shaoguan-RRP specification.

All times are in cycles of ``clk`` (1.0 ns) unless a port is on
``ring_clk`` (4.0 ns). Bit 0 is the least significant bit of every field.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - content
   * - ``clk``, ``rst_n``
     - in
     - 
     - core clock, core reset (active low, asserted asynchronously)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 
     - register ring clock, ring reset (active low, asserted asynchronously)
   * - ``dsc0_valid`` .. ``dsc3_valid``
     - in
     - clk
     - descriptor offered on server port *n*
   * - ``dsc0_ready`` .. ``dsc3_ready``
     - out
     - clk
     - lane *n* takes the descriptor in this cycle
   * - ``dsc0_data[159:0]`` .. ``dsc3_data``
     - in
     - clk
     - descriptor, fields below
   * - ``pkt_in[1087:0]``
     - in
     - clk
     - packet bus from the ingress block, opaque
   * - ``pkt_out[1087:0]``
     - out
     - clk
     - ``pkt_in`` delayed by exactly three cycles
   * - ``res0_valid``, ``res0_data[106:0]``
     - out
     - clk
     - first result slot
   * - ``res1_valid``, ``res1_data[106:0]``
     - out
     - clk
     - second result slot
   * - ``qd_valid``, ``qd_port[1:0]``, ``qd_class[2:0]``, ``qd_depth[15:0]``
     - in
     - clk
     - queue depth of one class of server port ``qd_port``
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - ring_clk
     - ring flit into the first stop
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - ring_clk
     - ring flit out of the last stop
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - 
     - scan chain ends, used only in shift mode

Descriptors
-----------

A descriptor moves when ``dscN_valid`` and ``dscN_ready`` are both high in
one cycle (a transfer). ``dscN_ready`` is high for one cycle in every three
while the block runs, so each lane takes at most one descriptor a slot of
three cycles, 333 M descriptors/s. It stays low while the core is in reset,
during the table clear that follows, and until every partition has raised
``init_done``. A descriptor that is offered while ready is low must be held
until a transfer.

.. list-table:: ``dscN_data``
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - ``da``, destination MAC (bits 47:40 are the first octet on the wire)
   * - 95:48
     - ``sa``, source MAC
   * - 107:96
     - ``vid``, VLAN
   * - 110:108
     - ``pcp``, priority, used as the class
   * - 111
     - ``dei``, ignored
   * - 117:112
     - ``src_port``, chip port of the frame
   * - 149:118
     - ``handle``, returned unchanged
   * - 159:150
     - reserved, ignored

The group bit of a MAC address is bit 40 (the least significant bit of the
first octet).

The chip's server ports are 0 to 47, but the lanes and the learner take
``src_port`` as given over its whole range of 0 to 63. A descriptor with
``src_port`` 48 to 63 is forwarded by the same rules as any other,
including the clearing and the return of its own bit in a flood mask, and
its source is learned on that port.
The learner keeps a move token bucket for each of the 64 values, and a move
to such a port takes a token from that port's bucket alone. Static entries
and port flushes accept the same range.

Results
-------

Every transferred descriptor gives exactly one result, nine cycles after its
transfer when no other results compete, and at most eleven. Results of one
lane leave in the order of their descriptors. There is no backpressure on
the results.

.. list-table:: ``resN_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``handle``
   * - 95:32
     - ``mask``, chip port mask: bit *p* set sends the frame to port *p*
   * - 97:96
     - ``kind``: 1 unicast, 2 hairpin, 3 flood
   * - 100:98
     - ``class``, the descriptor's ``pcp``
   * - 106:101
     - ``src_port``

The merge fills ``res0`` first. When two results are ready in one cycle, the
one from the lower-numbered lane takes ``res0``. A result never waits while
a slot is free, and at most two results reach the merge in a cycle, so
``res1`` is used only when two leave together.

Forwarding rules
----------------

The lane reads the VLAN entry of ``vid``, which gives an 8-bit filtering ID
(``fid``) and an 8-bit flood group. The station key is ``{fid, mac}``, and
its set index is the XOR of its seven bytes (``fid`` and the six octets of
the address). A lookup hits a way whose entry is valid and whose ``fid`` and
``mac`` equal the key.

A frame is admitted when ``CTRL.relay_en`` of the lane is 1 and the lane's
queue depth for the class is below ``THRESH[class]``. Admission always uses
the lane's own register and depth, whatever the value of ``src_port``.

1. ``fid`` 0 marks an unconfigured VLAN. The result is a flood with an empty
   mask, no station lookup counts, and nothing is learned. Software must not
   map a VLAN to ``fid`` 0.
2. A destination hit on port *p* other than ``src_port`` gives unicast with
   only bit *p* set.
3. A destination hit on ``src_port`` gives hairpin, with only bit
   ``src_port`` set, when the frame is admitted.
4. Every other case gives flood, with the flood group's member mask less
   bit ``src_port``. When the frame is admitted, bit ``src_port`` is set as
   well, whether or not the group holds that port, so the frame also
   returns out of its ingress port.

Rule 4's returned bit is the late ECO. The frozen netlist of RTL freeze,
which the ECO patches, never sets bit ``src_port`` in a flood.

.. list-table:: Outcomes
   :header-rows: 1

   * - case
     - ``kind``
     - ``mask``
   * - ``fid`` 0, admitted or not
     - flood
     - 0
   * - destination miss, admitted
     - flood
     - group less ``src_port``, plus bit ``src_port``
   * - destination miss, not admitted
     - flood
     - group less ``src_port``
   * - destination hit on *p* other than ``src_port``
     - unicast
     - bit *p*
   * - destination hit on ``src_port``, admitted
     - hairpin
     - bit ``src_port``
   * - destination hit on ``src_port``, not admitted
     - flood
     - group less ``src_port``

A frame is not admitted while ``relay_en`` is 0, while the depth equals or
exceeds the threshold, and never with a threshold of 0. With an empty flood
group, an admitted miss gives bit ``src_port`` alone. A static entry is hit
like a learned one, so a static destination gives the same unicast, hairpin
or flood as a dynamic entry on its port would. A group destination address
(bit 40 set, broadcast included) is never learned, so it misses and floods
unless software has written a static entry for it. For ``src_port`` 48 to
63 the returned bit is that value, for example bit 50 for ``src_port`` 50.

Every flood counts once in ``CNT_FLOOD``, with or without the returned
bit. ``CNT_UNICAST`` and ``CNT_HAIRPIN`` count only rules 2 and 3, and the
learn event of a frame does not depend on its forwarding result.

A descriptor transferred after the response to a ring write of ``CTRL`` or
``THRESH[class]`` is admitted against the new value, and one in flight may
see either value. Queue depth updates take effect as section Queue depths
gives. Both the hairpin and the returned bit of one frame follow the same
admission.

Learning, after the source lookup in the same ``fid``:

- Nothing is learned when ``fid`` is 0 or the source address has its group
  bit set.
- A source miss sends a new event.
- A source hit on another port sends a move, unless the entry is static.
- A source hit on ``src_port`` sends a refresh, unless the entry is static.

Queue depths
------------

``qd_valid`` writes ``qd_depth`` as the depth of class ``qd_class`` of
server port ``qd_port`` (lane ``qd_port``). Depths are 0 after a core reset.
An update sent while ``rst_n`` is low is dropped. An update sampled at one
of the first four ``clk`` edges after ``rst_n`` rises is dropped, and one
from the fifth on is taken.
A descriptor transferred in the cycle of an update or later is admitted
against the new depth. One transferred up to three cycles earlier may see
either value.

Packet bus
----------

``pkt_out`` equals ``pkt_in`` of three cycles earlier, in every cycle,
whatever the resets do. It has no valid bit and no reset.

Register ring
-------------

The ring carries 64-bit flits on ``ring_clk`` through six stops in this
order: lane 0, lane 1, learner, lane 2, lane 3, top. Each stop adds one
``ring_clk`` cycle, so a flit that no stop takes leaves ``ring_out`` six
cycles after it entered. An empty flit has ``valid`` low.

.. list-table:: Flit
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``data``: write data in a request, read data in a response
   * - 47:32
     - ``addr``, word address of a 32-bit register
   * - 55:48
     - ``tag``, returned unchanged
   * - 58:56
     - ``stop``: 0 to 3 lanes, 4 learner, 5 top
   * - 59
     - reserved, 0
   * - 61:60
     - ``status`` of a response: 0 done, 1 error, 2 busy
   * - 62
     - ``write``
   * - 63
     - ``response``: 0 request, 1 response

A request is taken by the stop that it names. A stop holds one request at a
time:

- An idle stop takes the request and sends an empty flit in its place. It
  passes the request to the core side through a synchronized handshake,
  and puts the response into the first empty flit that reaches it after the
  core has answered.
- A stop that still holds a request turns a second request to it into a
  busy response (``status`` 2, ``data`` 0) in the same flit, and the request
  is not carried out. Software sends it again.
- While the core is in reset or any partition has not raised ``init_done``,
  a stop turns a request into an error response (``status`` 1) in the same
  flit. The stop sees ``init_done`` through a synchronizer, so errors go on
  for up to four ``ring_clk`` cycles after it rises.
- An undecoded address is taken like any request and answered with an
  error response.

A response keeps the request's ``write``, ``stop``, ``tag`` and ``addr``. A
write response, an error response and a busy response carry ``data`` 0. Responses and other flits pass every
stop unchanged. The ring user must leave empty flits for responses to
return in. Times after a response count from the ``ring_clk`` edge at which
it leaves ``ring_out``. Software sees the order of responses per stop as the order of
its requests, because each stop holds only one.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset acts on the partitions and on ``dscN_ready`` within two
cycles of ``rst_n`` falling, and on the results within three. A ring reset
acts on the stops within two ``ring_clk`` cycles. A response that is complete may still leave its stop
in the few ring cycles before the core reset reaches the ring side.

A core reset drops every request that a stop holds, and the stop answers
nothing for it. Flits keep moving, and a later request gets an error
response until every ``init_done`` is high again.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset empties every stop and the flits in it. The core side drops a
request it has not answered. A register write or table access that the core
has already begun is completed. Descriptors, results and learning go on.
The ring user sends no request before the third ``ring_clk`` edge after
``ring_rst_n`` rises; an earlier one is lost without a response.

Partition ports
---------------

Each lane (``rrp_lane``, instances ``u_lane0`` to ``u_lane3``) and the
learner (``rrp_learner``, instance ``u_learner``) is hardened on its own.
Every functional signal between the top and a partition, or between two
partitions, leaves a register on one side and enters a register on the
other, with one cycle of wire between them. Scan enable, test mode and the
chain ends are plain buffered nets. Valid signals are single-cycle pulses.

.. list-table:: ``rrp_lane``
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top, synchronous, active low
   * - ``init_done``
     - out
     - 1
     - table clear finished
   * - ``slot_sync``
     - in
     - 1
     - high in the first cycle of each slot
   * - ``dsc_valid``, ``dsc_data``
     - in
     - 1, 160
     - descriptor, only in a cycle in which ``slot_sync`` is high
   * - ``res_valid``, ``res_data``
     - out
     - 1, 107
     - result, in the format of ``resN_data``
   * - ``lrn_valid``, ``lrn_data``
     - out
     - 1, 76
     - learn event
   * - ``rpl_valid``, ``rpl_data``
     - in
     - 1, 139
     - replica row write, at most one in any three cycles
   * - ``qd_valid``, ``qd_class``, ``qd_depth``
     - in
     - 1, 3, 16
     - queue depth update of this lane's port
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``, ``cfg_req_wdata``
     - in
     - 1, 1, 16, 32
     - register request from the ring stop
   * - ``cfg_rsp_valid``, ``cfg_rsp_error``, ``cfg_rsp_rdata``
     - out
     - 1, 1, 32
     - register response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chain ends

.. list-table:: ``rrp_learner``
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``clk``, ``rst_n``, ``init_done``, ``slot_sync``
     - 
     - 
     - as in the lane
   * - ``lrn0_valid``, ``lrn0_data`` .. ``lrn3_valid``, ``lrn3_data``
     - in
     - 1, 76
     - learn events of lanes 0 to 3
   * - ``rpl_west_valid``, ``rpl_west_data``
     - out
     - 1, 139
     - replica row write to lanes 0 and 1
   * - ``rpl_east_valid``, ``rpl_east_data``
     - out
     - 1, 139
     - the same write from a second register, to lanes 2 and 3
   * - ``cfg_*``, ``scan_*``
     - 
     - 
     - as in the lane

.. list-table:: Learn event (``lrn_data``)
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 1 new, 2 move, 3 refresh
   * - 9:2
     - ``fid``
   * - 57:10
     - ``mac``, the source address
   * - 63:58
     - ``port``, the descriptor's ``src_port``
   * - 71:64
     - set index
   * - 75:72
     - way of the source hit (0 for a new event)

.. list-table:: Replica row write (``rpl_data``)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - set
   * - 10:8
     - row, which station SRAM (ways 2 row and 2 row + 1)
   * - 138:11
     - the row: the even way in bits 74:11, the odd way in bits 138:75

A register request is a ``cfg_req_valid`` pulse. The partition answers with
one ``cfg_rsp_valid`` pulse some cycles later, and the ring stop sends no
second request before that. ``cfg_rsp_rdata`` is 0 for a write.

The top sends ``slot_sync`` to the learner and to lanes 0 and 1 in the same
cycle, and to lanes 2 and 3 one cycle later. A partition's slot starts in
the cycle in which its registered copy of ``slot_sync`` is high. The core
reset reaches every partition through the same number of registers as it
reaches the top's own logic.

Lane registers (stops 0 to 3)
-----------------------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - content
   * - 0x0000
     - ``CTRL``
     - RW
     - bit 0 ``relay_en``, reset 0
   * - 0x0001
     - ``STATUS``
     - RO
     - bit 0 ``init_done``
   * - 0x0008 + c
     - ``THRESH[c]``
     - RW
     - bits 15:0, hairpin threshold of class c, reset 0
   * - 0x0010
     - ``CNT_ACCEPTED``
     - RO
     - descriptors taken
   * - 0x0011
     - ``CNT_UNICAST``
     - RO
     - unicast results
   * - 0x0012
     - ``CNT_HAIRPIN``
     - RO
     - hairpin results
   * - 0x0013
     - ``CNT_FLOOD``
     - RO
     - flood results
   * - 0x0014
     - ``CNT_LEARN``
     - RO
     - learn events sent (new, move and refresh)
   * - 0x0020
     - ``TBL_INDEX``
     - RW
     - bits 11:0, table index, reset 0
   * - 0x0021
     - ``TBL_DATA_LO``
     - RW
     - bits 31:0 of a table entry, reset 0
   * - 0x0022
     - ``TBL_DATA_HI``
     - RW
     - bits 63:32 of a table entry, reset 0
   * - 0x0023
     - ``TBL_CMD``
     - WO
     - bits 1:0 table (0 VLAN, 1 flood, 2 station replica; table 3 gets an error response), bit 8 write

Counters are 32 bits, wrap, and are cleared by a core reset. Bits outside a
register's fields read 0 and are ignored on a write. A write to a
read-only register is ignored and answered as done, and a read of
``TBL_CMD`` returns 0. A write to ``TBL_CMD``
performs one table access, and its response returns when the access is
complete. A read access loads ``TBL_DATA_LO`` and ``TBL_DATA_HI``.

.. list-table:: Lane tables
   :header-rows: 1

   * - table
     - index
     - entry
     - access
   * - VLAN
     - ``vid``
     - ``TBL_DATA_LO`` bits 7:0 ``fid``, bits 15:8 flood group
     - read, write
   * - flood
     - group
     - 64-bit member mask in ``TBL_DATA_HI`` and ``TBL_DATA_LO``
     - read, write
   * - station replica
     - ``{set, way}`` (bits 11:4 set, bits 3:0 way)
     - 64-bit station entry
     - read only; a write gets an error response

The flood table ignores ``TBL_INDEX`` bits 11:8, and a station read of a
way at or above ``WAYS`` returns zeros. A VLAN read clears the other bits of
``TBL_DATA_LO`` and ``TBL_DATA_HI``.

A station entry holds ``mac`` in bits 47:0, ``fid`` in 55:48, ``port`` in
61:56, ``static`` in bit 62 and ``valid`` in bit 63. An invalid entry reads
as all zeros.

Learner registers (stop 4)
--------------------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - content
   * - 0x0000
     - ``CTRL``
     - RW
     - bit 0 ``aging_en``, reset 0
   * - 0x0001
     - ``STATUS``
     - RO
     - bit 0 ``init_done``, bit 1 a flush or sweep is running
   * - 0x0002
     - ``AGE_PERIOD``
     - RW
     - bits 31:0, slots from the start of one aging sweep to the next, reset 0
   * - 0x0003
     - ``MOVE_REFILL``
     - RW
     - bits 15:0, slots between token refills, reset 1000; 0 refills in every slot, as 1 does
   * - 0x0004
     - ``MOVE_DEPTH``
     - RW
     - bits 3:0, tokens a port can hold, reset 4; lowering it removes no token already held
   * - 0x0005
     - ``FLUSH``
     - WO
     - bits 1:0 kind (1 port, 2 ``fid``, 3 all; kind 0 starts nothing), bits 13:8 port, bits 23:16 ``fid``
   * - 0x0010
     - ``CNT_EVENTS``
     - RO
     - new and move events taken from the queue, whatever their outcome
   * - 0x0011
     - ``CNT_DROPPED``
     - RO
     - new and move events dropped at intake
   * - 0x0012
     - ``CNT_MOVE_LIMITED``
     - RO
     - moves discarded for want of a token
   * - 0x0013
     - ``CNT_SET_FULL``
     - RO
     - events and static writes that found every way static
   * - 0x0014
     - ``CNT_AGED``
     - RO
     - entries removed by aging
   * - 0x0015
     - ``CNT_STATIC_BLOCKED``
     - RO
     - new and move events discarded because the key is static
   * - 0x0020
     - ``TBL_INDEX``
     - RW
     - bits 11:0, ``{set, way}``, reset 0
   * - 0x0021
     - ``TBL_DATA_LO``
     - RW
     - bits 31:0 of an entry, reset 0
   * - 0x0022
     - ``TBL_DATA_HI``
     - RW
     - bits 63:32 of an entry, reset 0
   * - 0x0023
     - ``TBL_CMD``
     - WO
     - bits 1:0: 0 read master entry, 1 read age code, 2 add static, 3 delete static

A master read loads the entry at ``TBL_INDEX`` into ``TBL_DATA_LO`` and
``TBL_DATA_HI``. An add static of a key that is already present, dynamic or
static, rewrites that way in place with the new port and the static code.
Otherwise it takes a victim way as a new station does, and if every way is
static it is discarded, counted in ``CNT_SET_FULL`` and answered with an
error. A delete static removes only a static entry; for a dynamic or absent
key it changes nothing and is answered as done. An age read loads the 2-bit code into ``TBL_DATA_LO`` bits
1:0 and clears bits 31:2. A master or age read of a way at or above ``WAYS``
returns zeros. Add static and delete static take the key and port from
``TBL_DATA_LO`` and ``TBL_DATA_HI`` in the entry format (``valid`` and
``static`` are ignored there). A ``FLUSH`` write while a flush waits or runs
gets an error response. As in the lanes, a write to a read-only register is
ignored and answered as done, and a read of ``FLUSH`` or ``TBL_CMD``
returns 0.

Top registers (stop 5)
----------------------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x0052_5250
   * - 0x0001
     - ``STATUS``
     - RO
     - bits 3:0 ``init_done`` of lanes 0 to 3, bit 4 of the learner
   * - 0x0010
     - ``CNT_RES0``
     - RO
     - results sent on ``res0``
   * - 0x0011
     - ``CNT_RES1``
     - RO
     - results sent on ``res1``

Learning
--------

Each lane sends at most one learn event a slot. The learner keeps a holding
register for each lane:

- A refresh is stored if the register is empty or holds a refresh, and is
  dropped without a count otherwise.
- A new or move is stored if the register is empty or holds a refresh. If
  it holds a new or move, or the queue is full, the event is dropped and
  ``CNT_DROPPED`` counts it. The lane sends the event again with the next
  frame from that station.

A round-robin arbiter moves at most one new or move a cycle into the 32-entry
queue. Refreshes never enter the queue. The order in which refreshes of several lanes are served
is free, and a lane's refreshes may wait behind those of others. The learner takes one refresh in
every slot while any waits, and a lane whose holding register keeps a refresh has one taken within
four slots.

The learner carries out one operation a slot: an event from the queue, or a
maintenance step (a ring table access, then a flush step, then an aging
step, in that order of priority). While both kinds wait they alternate, so
events are guaranteed one slot in two and at least 166 M events/s are
processed under any maintenance load.

An event looks up its key in the master table:

.. list-table::
   :header-rows: 1

   * - master holds the key
     - outcome
   * - static
     - discarded, ``CNT_STATIC_BLOCKED``
   * - on the event's port
     - the age code becomes valid and hit; no row is written
   * - on another port
     - moved to the event's port if that port has a token (one is taken), else discarded with ``CNT_MOVE_LIMITED``
   * - nowhere
     - written into a victim way: the first invalid way, else the first way that is valid without the hit bit, else the next way of a round-robin pointer that is not static (one round-robin pointer for the whole table, moved to the way after each round-robin victim); if every way is static, discarded with ``CNT_SET_FULL``

A written entry gets the age code valid and hit. The lane's event kind
(new or move) is only a hint. Each move token bucket belongs to a chip port;
buckets start full after a core reset and each gains one token every
``MOVE_REFILL`` slots, up to ``MOVE_DEPTH``. A move processed in a refill
slot can spend the token that the slot brings.

Every change of a master row is followed by a replica write of the whole row
to all four lanes. A change of age codes alone (a refresh, an event on the
entry's own port, a sweep clearing hit bits) writes no master row and sends
no replica write. A sweep or flush step sends a replica write only for a row
in which it clears an entry. Once no event or maintenance step is running and
no replica write is in flight (at most four cycles after the last master
write), every replica equals the master table.

Age codes are 0 invalid, 1 valid, 2 valid and hit, 3 static. A refresh is a
read-modify-write of its entry's code: it changes valid to valid and hit and
leaves every other code alone. It is dropped without a count when the age
macro's ports are busy or another write reaches the same age row while it
is in flight.

Aging and flushes
~~~~~~~~~~~~~~~~~

An aging sweep starts every ``AGE_PERIOD`` slots while ``aging_en`` is 1. A
sweep or a flush walks every master row, one row a maintenance slot: 2,048
slots at 16 ways (6.1 us), and at most 4,096 slots (12.3 us) under full
learning load, plus one maintenance slot for each ring table access made
meanwhile, which is two slots under full learning load. For each entry of
the row:

- sweep: valid and hit becomes valid; valid becomes invalid and the entry
  is cleared (``CNT_AGED``);
- flush of a port or ``fid``: a valid dynamic entry on that port or in that
  ``fid`` is cleared;
- flush of all: every valid dynamic entry is cleared.

The first sweep starts ``AGE_PERIOD`` slots after ``aging_en`` is set. A
sweep that falls due while a walk runs starts when the walk ends, and the
next period counts from its start. Clearing ``aging_en`` does not stop a
sweep that has started.

Static entries are removed only by a delete static access. A flush written
during a sweep waits until the sweep ends.

Core reset and table clear
--------------------------

Each reset must be held low for at least 16 ns with both clocks running. The
core reset alone returns every core register and counter to its reset
value, drops every descriptor, result, learn event and replica write in
flight, and leaves ``pkt_out`` and the ring's flits alone. The SRAMs keep
their contents through reset, so after the core reset each lane clears its
VLAN, station and flood tables and the learner its master and age tables,
all in 256 cycles. Each partition then raises ``init_done``. Descriptors are
taken, and core registers answer, only once every partition has done so,
which is the same cycle for all of them. Lanes 2 and 3 are first ready at
the 264th ``clk`` edge after ``rst_n`` rises, and lanes 0 and 1 two edges
later. Static entries, VLANs, flood groups
and thresholds must be written again after a core reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ring write to a VLAN or flood entry while lookups read it
     - each lookup sees the whole old or the whole new entry; a descriptor transferred after the write's response uses the new entry
   * - a replica row write and a lookup of the same set
     - the lookup sees the old or the new row, whichever its read follows; the order is free
   * - a ring read of a station replica entry while a replica row write waits
     - the read waits for a write cycle with no row pending and returns the row as written; while replica rows keep arriving ahead of each write cycle, it keeps waiting
   * - two lanes learning the same station in one slot
     - the arbiter's order decides; the first is written, and the second finds it (a refresh if on the same port, a move if not)
   * - a flush or aging step and an event on the same set
     - they take separate slots, and each reads the master row after the other's write
   * - a refresh and an event or walk writing the same age row
     - the event or walk wins and the refresh is dropped
   * - a new or move arriving while the queue is full
     - dropped and counted in ``CNT_DROPPED``
   * - a ring request to a partition during core reset
     - an error response
   * - a second ring request to a busy stop
     - a busy response; the request is not carried out
   * - a static write and a queued event for the same key
     - processed in slot order; an event after the static write is discarded
   * - a static add or delete and a lookup of its key
     - a descriptor transferred after the response sees the change
