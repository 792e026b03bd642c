Engine interface
================

The engine ``gcm_engine`` encrypts the TCP segments of SMB 3.1.1 messages with AES-128-GCM or AES-256-GCM.
The host DMA gives it one descriptor for each segment and the segment's plaintext.
The engine returns every segment as ciphertext, with the 52-byte transform header in front of a message's first segment, and sends for each message one patch record with the tag for the Signature field of that header.
Keys and hash subkeys are written over AXI4-Lite.

This document gives what can be seen at the ports and registers.
The design behind them is described in the plan.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock port
     - ``func`` mode
     - ``shift`` mode
     - Use
   * - ``clk``
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - Core logic, the four lanes, all streams, descriptors and patch records
   * - ``axil_clk``
     - 550 MHz (1.818 ns)
     - 100 MHz
     - AXI4-Lite slave and its registers

``axil_clk`` is ``clk`` divided by two in the chip's clock controller, and each of its rising edges falls on a rising edge of ``clk``.
No clock is divided or forwarded inside the engine.
Paths between the two clocks are synchronous and timed, with no synchronizer.

The two clock ports may arrive at most 20 ps apart, in either direction.
The constraints add this skew to the uncertainty between the two clocks for setup and hold in both directions, which gives 47 ps for setup and 28 ps for hold on every path between them.
Chip integration must keep the two clock ports within this limit at every corner.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - ``func``
     - 0
     - 0
     - Normal operation.
   * - ``shift``
     - 1
     - 1
     - Both clock ports carry the tester's 100 MHz shift clock. ``test_mode`` opens every clock gate. Sign-off sets only ``scan_en`` by case analysis and leaves ``test_mode`` free, so that registers behind clock gates keep their scan paths timed.


Ports
-----

Input and output delays are the share of the clock period taken outside the engine, counted from the clock named in the table.
Every minimum delay is 0.
Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 10 9 38

   * - Port
     - Dir
     - Width
     - Clock
     - Outside (ps)
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low
   * - ``axil_clk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock
   * - ``axil_rst_n``
     - in
     - 1
     - async
     -
     - AXI4-Lite reset, active low
   * - ``s_axis_pay_tvalid``, ``s_axis_pay_tready``
     - in, out
     - 1
     - ``clk``
     - 450
     - Payload handshake
   * - ``s_axis_pay_tdata``
     - in
     - 128
     - ``clk``
     - 450
     - Payload beat, byte i in bits 8i+7:8i
   * - ``s_axis_pay_tkeep``
     - in
     - 16
     - ``clk``
     - 450
     - Valid bytes, contiguous from bit 0
   * - ``s_axis_pay_tlast``
     - in
     - 1
     - ``clk``
     - 450
     - Last beat of a segment
   * - ``m_axis_seg_tvalid``, ``m_axis_seg_tready``
     - out, in
     - 1
     - ``clk``
     - 400
     - Segment handshake
   * - ``m_axis_seg_tdata``
     - out
     - 128
     - ``clk``
     - 400
     - Segment beat, byte i in bits 8i+7:8i
   * - ``m_axis_seg_tkeep``
     - out
     - 16
     - ``clk``
     - 400
     - Valid bytes, contiguous from bit 0
   * - ``m_axis_seg_tlast``
     - out
     - 1
     - ``clk``
     - 400
     - Last beat of a segment
   * - ``m_axis_seg_tid``
     - out
     - 2
     - ``clk``
     - 400
     - Lane that produced the segment
   * - ``m_axis_seg_tuser``
     - out
     - 51
     - ``clk``
     - 400
     - Segment identity, constant over the segment's beats
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - ``clk``
     - 350
     - Descriptor handshake
   * - ``desc_data``
     - in
     - 260
     - ``clk``
     - 350
     - Descriptor
   * - ``patch_valid``, ``patch_ready``
     - out, in
     - 1
     - ``clk``
     - 350
     - Patch record handshake
   * - ``patch_data``
     - out
     - 152
     - ``clk``
     - 350
     - Patch record
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - 800
     - Write address (no ``awprot``)
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - 800
     - Write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - 800
     - Write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - 800
     - Read address (no ``arprot``)
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - 800
     - Read data
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 450
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 450
     - Test enable of every clock gate
   * - ``scan_in``
     - in
     - 10
     - ``clk``
     - 450
     - Chains 0 to 7 belong to the lanes (lane n on bits 2n+1:2n), chain 8 holds the top's ``clk`` flops and chain 9 its ``axil_clk`` flops
   * - ``scan_out``
     - out
     - 10
     - ``clk``
     - 450
     - Chain outputs, in the same order

Every 16-byte quantity on a bus (payload and segment beat, AES block, tag, hash subkey, half of a key) carries its byte i in bits 8i+7:8i, where byte 0 is the first byte in the order of FIPS 197 and NIST SP 800-38D.


Descriptors
-----------

Each descriptor describes one segment.
Every descriptor carries every field, because middle, last and retransmitted segments need the nonce, and a retransmitted segment at offset 0 also needs SessionId and OriginalMessageSize for its header.

.. list-table:: ``desc_data``
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``conn``
     - Connection, 0 to 255
   * - 15:8
     - ``slot``
     - Message slot chosen by the host. It indexes the tag store and is the transmit buffer's handle in the patch record.
   * - 17:16
     - ``kind``
     - 0 single, 1 first, 2 middle, 3 last
   * - 18
     - ``retx``
     - 1 for a retransmitted segment. Its ``kind`` is then only reported in ``tuser``.
   * - 19
     - ``aes256``
     - 0 for AES-128, 1 for AES-256
   * - 51:20
     - ``offset``
     - Byte offset of the segment in the message. It is taken as 0 for a first or single segment that is not retransmitted, whatever is written.
   * - 67:52
     - ``length``
     - Payload bytes of the segment, 1 to 65535
   * - 99:68
     - ``msg_len``
     - OriginalMessageSize, the plaintext bytes of the whole message
   * - 195:100
     - ``nonce``
     - 12-byte GCM nonce, byte i in bits 100+8i+7:100+8i
   * - 259:196
     - ``session_id``
     - SessionId, a 64-bit number sent little-endian

The segment's payload follows on ``s_axis_pay_`` in descriptor order as ceil(``length``/16) beats, packed from the segment's first byte.
``tkeep`` is all ones except on the last beat, and ``tlast`` marks the last beat.
The engine counts beats from ``length`` alone.
A beat whose ``tkeep`` or ``tlast`` differs from what ``length`` implies adds one to ERR_FRAMING and is otherwise processed as if it were correct.
Bytes outside the segment's length are ignored.

Up to two payload beats can be accepted ahead of their segment's descriptor.
They wait in the engine until that descriptor is dispatched.
A descriptor with ``length`` 0 has no payload beats.
It adds one to ERR_DESC, is not counted in CNT_SEG_IN, and is dropped with no other effect.

The host must keep these rules:

* The segments of a message are sent in order, from a first segment through middle segments to a last one, or as one single segment, and each starts where its predecessor ended.
* A message slot belongs to one message, from its first or single descriptor until the message needs no more retransmission.
* A first segment is retransmitted only after the message's patch record has been accepted.
* A key is committed only to a connection with no segment in flight.

A key committed between two segments of a message leaves that message's tag unspecified.

Where a rule is broken, the outcome is given below under shared resources.


Segments out
------------

A segment leaves on ``m_axis_seg_`` as its transform header, when it has one, followed by its ciphertext.
These bytes are packed into ceil(bytes/16) beats with ``tkeep`` contiguous from bit 0 and ``tlast`` on the last beat.
Only the last beat can be partial, and bytes outside ``tkeep`` are zero.

A segment has a header when it is a first or single segment that is not retransmitted, or when it is retransmitted with ``offset`` 0.
Ciphertext byte m of the message is plaintext byte m XOR byte m mod 16 of E(K, nonce || BE32(floor(m/16) + 2)), for retransmitted segments too.

.. list-table:: ``m_axis_seg_tuser``
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Value
   * - 31:0
     - ``offset``
     - The descriptor's offset, 0 for a first or single segment that is not retransmitted
   * - 33:32
     - ``kind``
     - The descriptor's kind
   * - 34
     - ``retx``
     - The descriptor's retx bit
   * - 42:35
     - ``slot``
     - The descriptor's slot
   * - 50:43
     - ``conn``
     - The descriptor's connection

``m_axis_seg_tid`` names the lane (0 to 3) that produced the segment.
It keeps the beats of one segment together but says nothing about which descriptor they belong to.
A receiver identifies every segment by ``tuser``.

.. list-table:: Transform header
   :header-rows: 1
   :widths: 12 24 64

   * - Bytes
     - Field
     - Value
   * - 0 to 3
     - ProtocolId
     - FD 53 4D 42
   * - 4 to 19
     - Signature
     - Zero when first sent. For a retransmitted segment, the tag held for its slot, or zero when the slot holds none.
   * - 20 to 35
     - Nonce
     - The 12 nonce bytes, then 4 zero bytes
   * - 36 to 39
     - OriginalMessageSize
     - ``msg_len``, little-endian
   * - 40 to 41
     - Reserved
     - 0
   * - 42 to 43
     - Flags
     - 0x0001, little-endian (01 00)
   * - 44 to 51
     - SessionId
     - ``session_id``, little-endian

The GCM additional data is header bytes 20 to 51, two 16-byte blocks.
J0 is nonce || 00 00 00 01.
The tag is GHASH_H(A, C) XOR E(K, J0) as in NIST SP 800-38D, section 7.1, with len(A) = 256 bits and len(C) = 8 ``msg_len`` bits taken from the last or single descriptor.
K is key bytes 0 to 15 (AES-128) or 0 to 31 (AES-256) of the connection's committed key, chosen by each descriptor's ``aes256`` bit.
E(K, J0) takes the width of the last or single descriptor.
H is the hash subkey committed with the key.
The engine does not check that H equals E(K, 0^128).


Patch records
-------------

.. list-table:: ``patch_data``
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 7:0
     - Message slot
   * - 15:8
     - Connection
   * - 23:16
     - Byte offset of the Signature field in the header, always 4
   * - 151:24
     - Tag, byte i in bits 24+8i+7:24+8i

A message that is not retransmitted produces exactly one patch record, after its last or single segment.
The record is offered only after the ``tlast`` of the message's first or single segment has been accepted on ``m_axis_seg_``, so the transmit buffer never receives a patch for a header it does not yet hold.
Retransmitted segments produce no patch record.


Ordering
--------

The engine takes descriptors strictly in order.
What leaves it follows these rules:

* The beats of one segment are contiguous on their ``tid`` and end with ``tlast``. Beats of different ``tid`` values interleave in the turns of the output merge (see shared resources).
* The segments of one lane leave in the order in which that lane took them. Which lane takes a segment is not specified.
* The segments of one connection that are not retransmitted are encrypted and hashed in descriptor order, each continuing the state that its predecessor saved. When they run on different lanes they can leave in any order.
* A retransmitted segment neither waits for nor delays the other segments of its connection. It can leave before or after them.
* A patch record follows the ``tlast`` of its message's first segment. Patch records of one slot leave in the order of their tags, and those of different slots in any order.
* Every segment is encrypted under the key that was committed for its connection when its descriptor was accepted.

``desc_ready`` stays low, and later descriptors wait, while the descriptor at the head cannot be dispatched.
That happens in these cases:

* Every lane already holds two jobs.
* Every lane with a free job place still has more than 16 dispatched beats to encrypt, or still holds in the dispatcher the job that it gets only when that job's payload starts to move.
* Five dispatched segments still have payload to pass to their lanes.
* The head's connection has one segment running and another waiting for its state.
* A key commit for the head's connection is running.

With the payload held back, six descriptors of distinct connections are therefore taken (five dispatched and one held) when their segments have at most 16 beats, and five (four dispatched and one held) when they are longer.


Registers
---------

The registers are 32 bits wide on 4-byte addresses.
Address bits 1:0 are ignored.
``wstrb`` selects the bytes written in a RW register.
A CMD write acts only when ``wstrb[0]`` is 1 and otherwise answers OKAY and does nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 13 54

   * - Offset
     - Name
     - Access
     - Reset
     - Content and side effects
   * - 0x000
     - ID
     - RO
     - 0x47434D31
     - "GCM1"
   * - 0x004
     - CMD
     - WO
     - 0
     - Reads return 0. Bit 0 commits the key and hash subkey to connection KEY_CONN. Bit 1 clears the counters. The response waits until the core has finished the command. A commit to a busy connection answers SLVERR, changes nothing and adds one to KEY_REJECT. With both bits set the commit comes first and the clear second, in one response that is SLVERR if the commit was refused (the clear still happens).
   * - 0x008
     - STATUS
     - RO
     - 0 in core reset
     - Bit 0 is 1 when the core is out of reset. Bits 7:4 show which lanes hold a job. Bit 8 is 1 while any accepted descriptor has not yet left with its ``tlast`` or any patch record is still to be sent. Other bits read 0.
   * - 0x00C
     - KEY_CONN
     - RW
     - 0
     - Bits 7:0 select the connection for the next commit. Bits 31:8 read 0.
   * - 0x010
     - CONFIG
     - RO
     - 0x44 (0x42)
     - Bits 3:0 give the lanes' AES_COLUMNS (4, or 2 in the smaller build). Bits 7:4 give the number of lanes, 4.
   * - 0x020 to 0x03C
     - KEY0 to KEY7
     - RW
     - 0
     - KEYw holds key bytes 4w to 4w+3, byte 4w in bits 7:0. AES-128 uses KEY0 to KEY3.
   * - 0x040 to 0x04C
     - HASH0 to HASH3
     - RW
     - 0
     - HASHw holds bytes 4w to 4w+3 of H = E(K, 0^128), byte 4w in bits 7:0.
   * - 0x080
     - CNT_SEG_IN
     - RO
     - 0
     - Descriptors accepted, of every kind, without those of length 0
   * - 0x084
     - CNT_SEG_OUT
     - RO
     - 0
     - Segments sent (``tlast`` accepted)
   * - 0x088
     - CNT_PATCH
     - RO
     - 0
     - Patch records accepted
   * - 0x08C
     - ERR_DESC
     - RO
     - 0
     - Descriptors dropped for length 0
   * - 0x090
     - ERR_FRAMING
     - RO
     - 0
     - Payload beats whose ``tkeep`` or ``tlast`` disagrees with the descriptor's length
   * - 0x094
     - ERR_RETX_TAG
     - RO
     - 0
     - Retransmitted segments at offset 0 whose slot held no tag
   * - 0x098
     - ERR_ORDER
     - RO
     - 0
     - Middle and last segments whose offset differs from the bytes done in the state they loaded
   * - 0x09C
     - HANDOFF_MAX
     - RO
     - 0
     - Longest state hand-off seen, in ``clk`` cycles (see throughput and latency)
   * - 0x0A0
     - KEY_REJECT
     - RO
     - 0
     - Key commits refused because the connection was busy

The counters from 0x080 to 0x0A0 live in the ``clk`` domain.
They are 32 bits wide, stop at 0xFFFFFFFF, return to 0 on a core reset and on a clear, and read 0 while the core is in reset.
An event in the same ``clk`` cycle as a clear is lost.
Events in consecutive cycles all count, because the counters are kept in the domain where the events happen and only their held values cross to ``axil_clk``.
A counter includes an event at a port within three ``clk`` cycles of it.
ERR_FRAMING, ERR_ORDER and ERR_RETX_TAG count before their segment's ``tlast`` is accepted, and KEY_REJECT before the CMD response.

A segment is in flight for the busy check from the acceptance of its descriptor until its lane has finished it.
A lane finishes a first or middle segment when its state save is accepted, a last or single segment when its tag has been written into the tag store, and a retransmitted segment when its last ciphertext beat has left the lane.
Retransmitted segments count like the others.
Seen from outside, a commit is refused while any accepted descriptor of the connection still has payload beats to be accepted.
It is accepted once the connection's last message has had its patch record accepted and every retransmitted segment of the connection has left with its ``tlast``.
Between the two either answer can occur, and the response says which.

An accepted commit writes the key (both halves) and H into the key store in one cycle.
It then invalidates the connection's expanded key in all four lanes.
The response is sent after all four lanes have taken the invalidate.
While the commit runs, no descriptor of that connection is dispatched.

AXI4-Lite behaviour:

* The slave handles one write and one read at a time. ``awready`` and ``wready`` rise together for one cycle when both channels are valid and no write response is pending. ``arready`` rises when no read response is pending.
* A write to a RW register takes effect in the cycle of acceptance. A read accepted in the same cycle as a write to the same register returns the value after the write.
* While the core is in reset, a write to CMD is not accepted (``awready`` and ``wready`` stay low for it). Other registers are read and written as usual.
* Counter values cross from ``clk`` as held levels and are read coherently in one ``axil_clk`` cycle.

.. list-table:: AXI4-Lite responses
   :header-rows: 1
   :widths: 40 20 40

   * - Access
     - Response
     - Effect
   * - Read of a defined register
     - OKAY (0)
     - Register value
   * - Read of an undefined address
     - OKAY (0)
     - Returns 0
   * - Write to a RW register
     - OKAY (0)
     - Bytes selected by ``wstrb`` written
   * - Write to a RO or undefined address
     - OKAY (0)
     - Ignored
   * - CMD commit to an idle connection
     - OKAY (0)
     - Key and H written, lanes invalidated
   * - CMD commit to a busy connection
     - SLVERR (2)
     - Nothing changed, KEY_REJECT counts


Shared resources
----------------

The table gives, for every place where requests can meet on one address or resource, what happens.
"Free" means that the order is not specified and that every order gives a correct result.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests that meet
     - Outcome
   * - Connection-state macros (one access a cycle for all three)
     - Saves and state loads from the four lanes
     - Saves are served first. A load of a connection is answered only after the save that released it has been written, so it always reads that save. Two saves of one connection cannot be pending together, because a connection has one owner. Among saves, and among loads, the order is free.
   * - Connection-state macros
     - State load of a first or single segment
     - Answered with an all-zero state once the segment owns the connection. The macros are not read.
   * - Key store macros
     - Lane key loads and a commit's write
     - The commit takes all three macros for one cycle, and loads of other connections wait that cycle. A load of the committed connection cannot meet the write, because the commit is refused while the connection is busy. Among the four lanes' loads the order is free.
   * - Key store
     - Commit and a descriptor of the same connection
     - A descriptor accepted before the CMD write makes the commit busy while it is in flight (SLVERR, old key used). A descriptor accepted after the response uses the new key. For one accepted in between, either happens, the response tells which, and the segment never mixes two keys.
   * - Key store
     - Commit to a connection with only a retransmission in flight
     - Refused with SLVERR like any other busy connection.
   * - Scoreboard
     - Descriptors of one connection
     - The first becomes the owner and the next the waiter. A third holds the dispatcher until the owner releases the connection. A release and a dispatch of the same connection in one cycle give the same order either way, so their order is free.
   * - Scoreboard
     - Retransmission during a message
     - The retransmitted segment takes no part in the scoreboard. It runs on any lane beside the message's own segments, reads no state and writes none, and its output order relative to them is free.
   * - Tag store
     - Tag writes, patch reads and reads for retransmitted headers
     - Writes are served first. Per slot the effects follow the slot rules below.
   * - Output merge
     - Beats of the four lanes
     - Lanes with a beat waiting are served one beat at a time in the order of ``tid`` 0, 1, 2, 3 and round again, starting after the lane served last, so no lane sends two beats in a row while another has a beat waiting. The last beat of a first or single segment is passed over while the queue of patch records held by ``patch_ready`` is nearly full. The turns apply to the choice into a two-beat output stage, so up to two beats chosen before a stall leave first.
   * - Counters
     - Event and clear in one ``clk`` cycle
     - The clear wins and the event is lost.
   * - Registers
     - Read and write of one register in one cycle
     - The read returns the new value.
   * - CMD crossing
     - A reset of either domain during a command
     - See resets.

Each message slot has three flags, a held tag (valid), a pending patch, and a sent header, with these rules:

.. list-table:: Slot rules
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Effect on the slot
   * - First or single descriptor with a length above 0 accepted (not retransmitted)
     - Held tag and sent header cleared
   * - ``tlast`` of a first or single segment accepted (not retransmitted)
     - Sent header set
   * - Tag accepted from a lane
     - Tag written, held tag and pending patch set
   * - Pending patch and sent header both set
     - Patch record offered with the tag written last. On acceptance the pending patch is cleared.
   * - Tag accepted while a patch record of the slot is offered
     - The offered record completes unchanged. The new tag is sent in a further record.
   * - Retransmitted segment at offset 0
     - Signature is the held tag when its header is built, else zero with ERR_RETX_TAG counted
   * - Core reset
     - All flags cleared

Under the host rules a retransmitted first segment always finds its message's tag, and a slot never holds two messages.
If a slot is reused while a retransmission of its older message is still waiting, that retransmission gets either the old tag or zero.
If two messages overlap on one slot, each patch record carries the tag written last when it was offered.


Resets
------

Each domain has its own reset.
``rst_n`` and ``axil_rst_n`` are asserted asynchronously and can be asserted and released alone or together, in any cycle.
Inside the engine each passes through a synchronizer of four flops in its own clock domain: two flops with an asynchronous clear, followed by two plain flops.
The last flop gives the domain's internal reset, which every other flop of the domain uses as a synchronous reset.
Both edges of the reset therefore reach the logic on a clock edge.
The lanes take the core's internal reset through one flop in the lane, one ``clk`` cycle after the top's flops.

.. list-table::
   :header-rows: 1
   :widths: 13 37 37 13

   * - Reset
     - What it resets
     - What the other domain sees
     - Minimum
   * - ``rst_n``
     - Dispatcher and scoreboard, the four lanes (pipelines, jobs, key caches, staging), state and key-store ports, slot flags, header builder, aligner, output merge, counters and the core side of the command handshake
     - STATUS bit 0 reads 0 and the counters read 0. A CMD write is not accepted, and a command already accepted is carried out in full after the core leaves reset and then answered. Other registers work as usual.
     - 4 ``clk`` cycles (3.64 ns)
   * - ``axil_rst_n``
     - AXI4-Lite slave, KEY_CONN, KEY, HASH, a pending response and the register side of the command handshake
     - Traffic goes on. A command whose request had been raised is completed by the core and its response is dropped. A command whose write had been accepted but not yet passed on is dropped.
     - 4 ``axil_clk`` cycles (7.27 ns)

The key store and the connection-state macros are not cleared by a reset.
Committed keys stay usable after a core reset, but their contents after power-up are unknown, so every connection must be committed once before use.
A message cut by a core reset must be sent again from its first segment.
A middle or last segment after the reset continues from whatever state word was written last.

A commit cut by ``axil_rst_n`` is dropped if the core has not yet taken its request, and is otherwise carried out with the KEY_CONN, KEY and HASH values from before the reset.
No other connection's entry changes, and the host must commit the key again because the response is lost.
A command cut by ``rst_n`` is carried out again from the start, which is harmless because a commit and a clear give the same result when repeated.

Counted in rising edges of the domain's own clock, a reset input asserted for at least four edges behaves as follows (edge 1 is the first after the input falls, edge 1' the first after it rises):

* The internal reset is asserted after edge 2, and every flop of the domain takes it at edge 3. A transfer accepted at edge 1 or 2 can be lost in the reset.
* No port of the domain accepts a transfer from edge 3 through edge 4'. Every ready and valid output of the domain is 0 in every cycle in which its internal reset is asserted, so no transfer is ever accepted at an edge where the logic behind the port takes its reset.
* The internal reset is released after edge 4', and the domain's flops leave it at edge 5'. No transfer is accepted before edge 6'. A descriptor or an AXI4-Lite request offered from the first cycle after release is accepted at edge 6' and is handled correctly.

In silicon a synchronizer flop can resolve late on either edge, which moves the events of that edge one clock edge later.

The minimum of four cycles follows from the synchronizer.
The asserted level reaches the internal reset through the two plain flops, which takes two edges, or three when the first of them resolves late, and the domain's flops take it one edge after that.
With four edges of assertion, every flop has therefore been reset before the input is released.
Release then passes through all four flops, so the internal reset lasts at least six edges in all, and the lanes see the same length one cycle later.
One edge of internal reset is enough for every state machine, valid bit and handshake level, because all of them have a synchronous reset and pipelines are cleared through their valid bits rather than flushed.
A register behind a clock gate that has a reset keeps its gate open while the reset is asserted.

The command handshake crosses as two levels, a request from ``axil_clk`` and an acknowledge from ``clk``, both reset to 0.
A request is raised only while the acknowledge is low, the core acts on a raised request with a low acknowledge, and the core lowers its acknowledge once it sees the request low.
A reset of either side returns that side's level to 0, and the other side completes its own half of the handshake, so the pair returns to idle from any state and the next command is carried out normally.


Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - AES_COLUMNS = 4
     - Cycles per block
     - Per lane
     - Engine (4 lanes)
   * - AES-128
     - 10
     - 14.1 Gb/s
     - 56.3 Gb/s
   * - AES-256
     - 14
     - 10.1 Gb/s
     - 40.2 Gb/s

With AES_COLUMNS = 2 the cycle counts double and the rates halve.

The rate is counted in AES block encryptions.
A segment needs one encryption for every 16-byte block of the message that its bytes touch, which is floor((offset + length - 1)/16) - floor(offset/16) + 1, and a last or single segment needs one more for J0.
A block shared by two segments is encrypted by both and counts twice.

The testbench measures the rate over a saturated window, in which payload is offered without gaps, ``m_axis_seg_tready`` and ``patch_ready`` stay high, and every cycle counts, starved ones included.
For each lane (``tid``) it takes the cycles from the ``tlast`` of the first segment that the lane completes in the window to the ``tlast`` of the last one, divided by the encryptions of the segments completed after the first.
The window's ends can fall up to two blocks either side of a lane's pace, so a lane that never starves reads 10(N ± 2)/N or 14(N ± 2)/N for N encryptions in the window.
Each lane must read at most 10(N + 2)/N at AES-128 and 14(N + 2)/N at AES-256.
The figure is the largest of the lanes' cycles divided by N + 2, rounded up to four decimals.
Scaled by AES_COLUMNS/4 it must be at most 10 at AES-128 and 14 at AES-256, which holds exactly when every lane meets its bound.
Both hold for the traffic of two runs: ``+test=virus`` (AES-256, single-segment messages of 1,024 to 1,448 bytes on 24 connections with a key load for each) and ``+test=stream128``.
The latter measures two windows at AES-128, one on messages of three and four 1,448-byte segments on 16 connections, interleaved, and one on messages of one to four 1,448-byte segments opened in turn on eight connections and sent one segment a connection in rotation, 24 descriptors ahead.
Its figure is the worse of the two.
Payload throughput in Gb/s, the payload bytes of the segments completed in the window over the window's length, is printed beside it for information.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - FIGURE line
     - Run
     - Goal
   * - ``aes_columns``
     - every run
     - Read from CONFIG
   * - ``cycles_per_block_aes256``
     - ``+test=virus``
     - times AES_COLUMNS/4, at most 14
   * - ``cycles_per_block_aes128``
     - ``+test=stream128``
     - times AES_COLUMNS/4, at most 10
   * - ``handoff_cycles``
     - ``+test=handoff``
     - At most 8, read from HANDOFF_MAX
   * - ``payload_gbps_aes256``
     - ``+test=virus``
     - For information
   * - ``payload_gbps_aes128``
     - ``+test=stream128``
     - For information

A single-segment message of n blocks takes 8(n + 3) + 2 cycles of its lane for GHASH when the lane holds the connection's key (34, 42, ... 90 cycles for n = 1 to 8), against 10(n + 1) cycles of AES at AES-128 and 14(n + 1) at AES-256.
It holds its lane for the longer of the two.
GHASH therefore limits messages of up to 112 bytes at AES-128, and at 113 to 128 bytes the two are equal.
At AES-256 one-block messages are limited by GHASH and two-block messages are equal.

The state hand-off runs from the cycle in which the owner's save is accepted on its lane's ``sv_`` port to the cycle in which the waiting lane accepts that state on ``ld_``.
Without contention it takes at most 8 ``clk`` cycles.
HANDOFF_MAX records every hand-off whose waiting lane had its state request accepted no later than the save, contended or not, and keeps the longest.
The ``+test=handoff`` run keeps the other lanes and the key store idle and reads HANDOFF_MAX.


Lane partition ports
--------------------

The lane ``gcm_lane`` is hardened once and placed four times.
All its ports lie on one edge, and each is driven by a flop and captured by a flop on the far side, ready included, so no path crosses the boundary combinationally.
Valid/ready pairs carry skid buffers.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Content
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - The top's internal core reset from a flop, active low, a synchronous input
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two chains
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1
     - Job handshake
   * - ``job_data``
     - in
     - 260
     - Descriptor layout, offset already 0 for a first or single segment that is not retransmitted
   * - ``pay_valid``, ``pay_ready``
     - in, out
     - 1
     - Payload handshake
   * - ``pay_data``
     - in
     - 128
     - Payload beats of the lane's jobs in job order, ceil(length/16) for each
   * - ``ldreq_valid``, ``ldreq_ready``
     - out, in
     - 1
     - Load request handshake
   * - ``ldreq_data``
     - out
     - 41
     - Bits 7:0 connection, bit 8 is 1 for state and 0 for key, bits 40:9 the job's offset (0 for a key)
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1
     - Load handshake
   * - ``ld_data``
     - in
     - 384
     - Key answer {H (383:256), key bytes 16 to 31 (255:128), key bytes 0 to 15 (127:0)} or state answer (layout below)
   * - ``sv_valid``, ``sv_ready``
     - out, in
     - 1
     - Save handshake
   * - ``sv_data``
     - out
     - 296
     - {connection (295:288), state bits 287:0} at the end of a first or middle segment that is not retransmitted. State bits 383:288 are always zero, so they are not sent and the top writes zeros.
   * - ``ct_valid``, ``ct_ready``
     - out, in
     - 1
     - Ciphertext handshake
   * - ``ct_data``, ``ct_last``
     - out
     - 128, 1
     - Ciphertext beats packed like the payload, ``ct_last`` on the job's last beat, bytes beyond the length zero
   * - ``tag_valid``, ``tag_ready``
     - out, in
     - 1
     - Tag handshake
   * - ``tag_data``
     - out
     - 144
     - {connection (143:136), slot (135:128), tag (127:0)} at the end of a last or single segment that is not retransmitted
   * - ``kinv_valid``, ``kinv_ready``
     - in, out
     - 1
     - Key-cache invalidate handshake
   * - ``kinv_data``
     - in
     - 8
     - Connection whose cached key is dropped

A lane has at most one load request outstanding, and the answer on ``ld_`` belongs to it.
The lane requests the key and state of its second job as soon as the loads of its first job are answered, without waiting for the first job to finish.
The lane holds ``ld_ready`` high while its request is outstanding.
A state request of a first or single job is answered with an all-zero state once the job owns the connection.
For a middle or last job the top compares the loaded state's done count with the request's offset and adds one to ERR_ORDER when they differ.
The segment then runs with its own offset and the state as loaded, and the message's tag is not specified.
Retransmitted jobs request no state, save nothing and send no tag.

.. list-table:: Connection state, three 128-bit words, one in each state macro
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 127:0
     - GHASH accumulator Y after every complete message block so far, the additional data included
   * - 255:128
     - Ciphertext bytes of the unfinished block. Byte i is message byte 16 floor(done/16) + i for i < done mod 16, and the other bytes are 0.
   * - 287:256
     - done, the message bytes processed so far (the saving segment's offset plus its length)
   * - 383:288
     - 0 (not carried on ``sv_data``)
