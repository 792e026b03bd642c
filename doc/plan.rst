Transmit encryption engine plan
===============================

The engine encrypts the transmit side of SMB 3.1.1 for one pair of 10 GbE ports of the storage NIC.
It takes messages from host DMA, one descriptor and one payload per TCP segment, builds the 52-byte transform header, encrypts with AES-128-GCM or AES-256-GCM and sends the segments on to the transmit buffer.
The tag belongs in a header that has already left, so at the end of every message the engine sends a patch record with the tag and keeps a copy for retransmissions.

Four identical lanes do the cryptography and a shared top does everything else.
Connections are spread over the lanes, and a connection's state (counter, length and GHASH accumulator) passes from one segment's lane to the next through SRAM in the top.
What is seen at the ports and registers is specified in the interface document, which is the reference for verification.

The design is built in ASAP7 at 1.1 GHz.
Timing is closed at SS (0.63 V, 100 C) with hold also at FF, and IR drop is analysed at TT.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 22 22

   * - Level
     - Design
     - Instances
     - Cells
     - Macros
   * - Lane partition
     - ``gcm_lane``
     - ``u_lane0`` to ``u_lane3``
     - 35,500 each (first estimate 22,000)
     - 4 ``fakeregfile_64x64``
   * - Top
     - ``gcm_engine``
     -
     - 39,800 own, of which 36,900 logic cells (first estimate 13,600), about 180,000 with the lanes
     - 7 ``fakeram_256x128``

The lane is hardened once and placed four times, so ``gcm_engine`` instantiates it without parameter overrides.
The sizing parameter ``AES_COLUMNS`` (AES state columns per round pass, in ``gcm_pkg``) is 4 in the plan and may be 2.
The value 3 does not divide the four columns and is rejected at elaboration.
At 2 every cycle count of the AES datapath doubles.
The value is set after the first synthesis to bring the lane nearest 22,000 cells.

The cell counts are those of synthesis (runs lane-10 and engine-11b, 35,481 and 39,765 cells, of which
signoff counts 33,099 and 36,936 as logic cells). The requirements' figures were first estimates, and the
size check's ceilings in the locked limits (44,000 and 27,200 cells) come from the first-cut plan.
Most of the lane's excess is in GHASH, lane control, the counter unit and the staging buffer, whose
registers the first cut counted low, and in the 20-block keystream queue that the virus run needs.
Most of the top's is the top side of the lane ports, registered on both sides (about 5,900 flops),
and the dispatcher's job records. No logic was added or left out to meet a size (see Measured after the
first placement).


Clocks, resets and modes
------------------------

``clk`` (1.1 GHz) runs the top and the lanes.
``axil_clk`` (550 MHz) runs only the AXI4-Lite slave and its registers.
The chip's clock controller makes ``axil_clk`` by dividing ``clk`` by two, so the engine holds no divider and forwards no clock.
The two clocks are timed together without clock groups, and the skew allowed between their ports is given in the interface document.

Only levels cross between the two clocks, never single-cycle pulses, because a pulse of one clock is seen once or twice by the other.
Counters and sticky error bits are kept in the ``clk`` domain and read as held values.
Commands from ``axil_clk`` (key commit, counter clear) use a four-phase request and acknowledge pair, and the AXI4-Lite response waits for the acknowledge.
The core copies KEY_CONN, KEY, HASH and the clear bit into ``clk`` flops when it takes a commit's request, so ``axil_rst_n`` alone cannot change a command that the core has started.

Each domain has its own reset, asserted asynchronously.
The wrapper ``reset_sync`` holds two flops with an asynchronous clear followed by two plain flops, so both edges of the reset reach the logic on a clock edge.
Every other flop has a synchronous reset from the last stage, or none, since no ASAP7 scan flop has an asynchronous reset.
Only the two clearing flops of each synchronizer stay out of the scan chains.
A lane receives the synchronized core reset directly and captures it in one flop of its own, so its scan chain ends are reset within the minimum length of ``rst_n``.
Reset timing and minimum lengths are given in the interface document.

There are two modes.
In ``func`` the scan enable and the test enable are held at 0.
In ``shift`` both clock ports carry the 100 MHz shift clock and ``scan_en`` is 1.
Clock gates are ICG cells behind the wrapper ``clock_gate`` with their test enable on ``test_mode``.
They gate register banks of 64 bits or more that share an enable (job registers, H, key and round-key-0 registers, the staging buffer), and other registers use plain enables.

OpenSTA passes no clock edge through an ICG whose test enable is held at 1.
The flow's own constraints therefore leave ``scan_en`` and ``test_mode`` free, which keeps the shift paths into gated registers timed and repaired.
The sign-off shift mode sets only ``scan_en`` by case analysis and also leaves ``test_mode`` free, so the final layout's gated scan paths are checked too.

Scan uses ten chains.
Each lane has two (lane n on ``scan_in`` bits 2n+1:2n), chain 8 holds the top's ``clk`` flops and chain 9 its ``axil_clk`` flops.
The scan ports are declared in the RTL with their outputs tied low, and the chains are stitched by location after placement.


Data flow
---------

The host sends one descriptor per segment on ``desc_`` and that segment's plaintext on ``s_axis_pay_``, in descriptor order.
It is expected to interleave connections so that several lanes can work at once.

#. The segment dispatcher takes a descriptor, picks a lane with a free job place, and routes the payload beats into that lane's staging buffer. A lane holds at most two jobs, the running one and the next.
#. The scoreboard decides whether the segment may use its connection's state now, later, or not at all (see segment ordering).
#. The lane loads what the job needs through the top. A miss in its key cache loads the key and H from the key store, and a middle or last segment loads the connection state.
#. The lane encrypts in counter mode, hashes the ciphertext with GHASH and sends the ciphertext beats on ``ct_``. A first or middle segment then saves the connection state on ``sv_``. A last or single segment computes the tag (the length block through GHASH, then XOR with E(K, J0)) and sends it with the message slot on ``tag_``.
#. The header builder puts the transform header in front of a first or single segment, and the byte aligner shifts the rest of that segment by 4 bytes (52 mod 16), keeping one residue for each lane. The output merge interleaves the four lanes beat by beat on ``m_axis_seg_``, with ``tid`` naming the lane and ``tuser`` identifying the segment.
#. The tag store is indexed by message slot. A tag is written there and sent as a patch record on ``patch_`` once the ``tlast`` of its message's first segment has been accepted. It stays until the host starts a new message in that slot.

A retransmitted segment is rebuilt from its message offset.
Its counter is 2 + offset/16 and its keystream starts at byte offset mod 16 of that block.
It uses no GHASH, reads and writes no state and makes no patch record.
When it starts at offset 0 it carries a header whose Signature comes from the tag store entry of its slot, because the host retransmits a first segment only after its patch record has gone out.

The host writes a connection's key and H through AXI4-Lite, as offload engines usually take them in their context record, and commits them with CMD.
A commit is refused with SLVERR while any segment of the connection is in flight, retransmissions included.
An accepted commit writes the key store and invalidates the connection in all four lanes' key caches over ``kinv_`` before it is answered, and the dispatcher holds descriptors of that connection until then.


Segment ordering
----------------

A connection has one state word, so its segments must run strictly one after another.
The scoreboard in ``seg_dispatch`` keeps one entry for each of the 256 connections:

* the owner, the lane of the segment that holds or is about to load the state,
* whether the owner has taken the state,
* the waiter, the lane of the one further segment allowed to wait for it.

A segment that is not retransmitted becomes the owner of a free connection, or its waiter when the connection has an owner but no waiter.
If both are taken, the dispatcher holds it, and every later descriptor waits behind it.
The state unit answers a state request only from the owner lane, only once, and for a middle or last segment only after the save that released the connection has been written.
The owner releases the connection when its save is written to the state macros (first and middle segments) or its tag to the tag store (last and single segments).
A release names its lane and connection and is applied to that connection's owner in the lane, not to the lane's oldest job, because a tag write waits while the patch queue is full and the lane's next job can save meanwhile.
The state unit and the tag store can release in the same cycle, for one lane as well.
At the release the waiter becomes the owner and the waiter place is free again.
A first or single segment waits for the release like any other and then loads an all-zero state, so a new message never overtakes the previous one.
Retransmitted segments take no part.

A lane prepares its next job (key, then state) only once the running job holds both its key and its state, and it keeps at most one load request outstanding.
The owner and the waiter may sit in the same lane, and the state still passes through the macros, because no bypass is provided inside a lane.

The busy check for key commits is taken from the jobs in flight (the dispatcher's held descriptor and every job queued or running in a lane), not from the scoreboard, because retransmitted segments never appear in the scoreboard.

These rules are model-checked in Murphi before the dispatcher and the state unit are written (``make model``, outside CI).
The ordering model has two connections, three lanes, three segments on each connection, one retransmission and one key commit, enough for a waiter, a held descriptor and a commit to meet.
It checks that a connection has one state holder at a time, that every middle or last segment loads the state its predecessor saved, that states are taken in descriptor order, that no segment runs under a stale key and that all traffic finishes.
Three rules above came from its counterexamples and can be switched back to show them:

* the owner lane and its taken flag in the scoreboard, in place of a bare owner bit,
* the busy check from the jobs in flight rather than from the scoreboard,
* no dispatch of a connection while its commit's invalidates run.

The model leaves out payload data, arbitration cycles, the tag store and patch records, and the capacity of the key caches.


Lane partition
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 45 15

   * - Unit
     - Module
     - Content
     - Cells (first cut)
   * - AES round datapath
     - ``aes_round``
     - 4 x AES_COLUMNS composite-field S-boxes, ShiftRows, MixColumns, AddRoundKey
     - 6,000
   * - S-box
     - ``aes_sbox``
     - Map into GF((2^4)^2), inversion there, inverse map folded into the affine matrix
     - (inside)
   * - Key expander
     - ``aes_key_expand``
     - 4 S-boxes, one round key every two cycles, AES-128 and AES-256
     - 1,800
   * - Round-key store
     - ``round_key_store``
     - Two ``fakeregfile_64x64`` side by side, 64 words of 128 bits, 4 key slots of 16 words, round key 0 of each slot in flops
     - 300
   * - GHASH
     - ``ghash_mul``
     - 16-bit digit-serial multiply by H, 8 cycles a block
     - 4,500
   * - Counter, XOR, masking
     - ``ctr_xor``
     - Counter blocks, keystream XOR, byte masks for partial blocks and segment offsets
     - 2,500
   * - Payload staging
     - ``payload_stage``
     - Two ``fakeregfile_64x64`` side by side as a 64-entry ring of 128-bit beats, behind an 8-beat flop buffer
     - 1,800
   * - Lane control
     - ``lane_ctrl``
     - Job sequencing, loads, saves, key-slot tags, tag computation
     - 2,500
   * - Clock gates, scan, buffers
     -
     -
     - 2,600

``aes_cipher`` joins the round datapath, the key expander and the round-key store behind one block interface.

AES pipeline
~~~~~~~~~~~~

A composite-field round with MixColumns does not fit one cycle.
The S-box alone is 16 to 20 gate levels and MixColumns with AddRoundKey adds 4 XOR levels, against 22 to 25 levels a cycle at SS.
A round pass is therefore split into two pipeline stages, cut inside the S-box after the GF(2^4) inversion, and two independent counter blocks are interleaved.
Each block takes 2 cycles a round, so two blocks finish every 20 cycles at AES-128 (10 a block) and every 28 at AES-256 (14 a block).
If placed timing shows that two stages are not enough, the round becomes three stages with three interleaved blocks at the same rate.
The two slots may hold blocks of different segments and keys, so a new segment starts without draining the pipeline.

The S-box follows the composite-field construction of "An area-optimized hardware architecture of the ZUC algorithm", Journal of Fudan University (Natural Science), 2021, no. 4, section 1.
The byte is mapped from GF(2^8) into GF((2^4)^2), inverted there with GF(2^4) multiplications, a squaring and a GF(2^4) inversion, and mapped back.
The inverse map is merged with the affine matrix into one 8x8 matrix, as that section does.
The paper builds the ZUC S1 box, so the isomorphism is recomputed for the AES field polynomial x^8 + x^4 + x^3 + x + 1, and the affine constant is 0x63.

Round keys and key cache
~~~~~~~~~~~~~~~~~~~~~~~~

The round-key store has one read port, which is exactly enough for rounds 1 to 10 (or 14) of two interleaved blocks.
Round key 0 of each of the four key slots is therefore kept in flops (512) and applied to the counter block as it enters the pipeline, and the H of each slot is kept in flops beside it.
Round keys are read one cycle ahead into a flop, so the macro's clock-to-output time (about 0.22 ns) never sits in a round path.

The store holds four expanded keys, tagged by connection and key length.
On a miss the lane loads the key and H from the top and expands into a free slot while the datapath works on other jobs.
The expander's S-box feeds its own next step, so it takes two cycles a round key with a register inside the S-box path (22 cycles for an AES-128 key, 30 for AES-256).
This keeps the expander out of the SLVT budget.
A slot is never reloaded while queued or running blocks use it.

GHASH
~~~~~

The accumulate Y <- (Y xor C) * H is a one-cycle loop.
Each cycle computes Z <- Z * x^16 mod P xor d * H, where d is the next 16-bit digit.
The multiples of H are a linear function of the H register, so the loop is one AND level and a 17-input XOR tree.
GHASH needs 8 cycles a block against 10 at AES-128, so it keeps up, and the 2 spare cycles cover loads at segment boundaries.
A small FIFO of ciphertext blocks sits in front of it.

Segment offsets and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload beats arrive packed from the segment's first byte.
The message offset sets the block index (counter) and the byte phase inside the block.
A segment that starts or ends inside a block encrypts that counter block again, and the ciphertext bytes of the unfinished block travel in the connection state so that GHASH only sees whole blocks.

The staging ring holds 64 beats (1 KB) in two ``fakeregfile_64x64``, with an 8-beat flop buffer ahead of it.
Its size is derived under throughput below.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Unit
     - Module
     - Content
   * - Segment dispatcher
     - ``seg_dispatch``
     - Descriptor intake, lane choice, connection scoreboard, payload routing
   * - Connection state
     - ``conn_state``
     - Three ``fakeram_256x128``, lane save and load ports, arbitration with saves first
   * - Key store
     - ``key_store``
     - Three ``fakeram_256x128`` (key bytes 0 to 15, key bytes 16 to 31, H), commits, lane key loads, invalidates
   * - Tag store
     - ``tag_store``
     - One ``fakeram_256x128`` indexed by slot, slot flags, patch records, tags for retransmitted headers
   * - Header builder, aligner
     - ``hdr_build``, ``byte_align``
     - 52-byte header, 128-bit byte aligner with a residue for each lane
   * - Output merge
     - ``out_merge``
     - Four-to-one, beat interleaved, ``tid`` = lane
   * - Registers
     - ``axil_regs``
     - AXI4-Lite slave in ``axil_clk``, counters and command handshake in ``clk``
   * - Reset synchronizers
     - ``reset_sync``
     - One for each domain

A descriptor goes to the lane with a free job place that has the fewest payload beats left to encrypt, and only once that lane is within 16 beats of running dry.
The payload is one in-order stream, so a segment given to a lane that still holds most of its running job would block the stream for every other lane while the staging fills.
A lane with no payload left to encrypt receives the job only when the job's first payload beat is routed to it, so that its keystream starts with its payload (see throughput).

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 10 26 20 22

   * - Macro
     - Count
     - Use
     - Size (um)
     - Area (um2)
   * - ``fakeregfile_64x64``
     - 16
     - Round keys and staging, 4 in each lane
     - 8.36 x 28
     - 234 each, 936 a lane
   * - ``fakeram_256x128``
     - 7
     - State 3, keys 3, tags 1
     - 16.72 x 84
     - 1,404 each, 9,831 in all

Both kinds sit behind wrappers (``sram_2p_64x64``, ``sram_1p_256x128``), and read data always passes a flop before logic.
The 64x64 register file has one read and one write port with registered read data.
The 256x128 RAM has one port and gives read data the cycle after the access.
The kit's 64x64 model has the wrong ports and its 256x128 model ORs each write into the old word, so the project keeps its own models of both with the LEF's pins and a plain write.
Both kinds have only a typical Liberty view, so their timing is derated by 10% and every figure that rests on them is an estimate.


Throughput
----------

One lane encrypts a 128-bit block every 10 cycles at AES-128 and every 14 at AES-256.
At 1.1 GHz that is 14.1 and 10.1 Gb/s a lane, and 56.3 and 40.2 Gb/s for the engine, which covers two 10 GbE ports with room for headers and retransmissions.
With AES_COLUMNS = 2 the rates halve.

The goal counts AES block encryptions, so the payload rate is lower by the blocks that carry no new payload:

* J0, one encryption for every message.
* Shared counter blocks. A segment boundary inside a block makes both segments encrypt it.

A 1,448-byte segment holds 90.5 blocks of payload and touches 91 blocks wherever it starts, because 1,448 is 8 bytes more than a multiple of 16.
Messages cut into 1,448-byte segments then give these payload rates when no lane starves:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Segments
     - Bytes
     - Encryptions
     - AES-128 (Gb/s)
     - AES-256 (Gb/s)
   * - 1
     - 1,448
     - 92
     - 55.4
     - 39.6
   * - 4
     - 5,792
     - 365
     - 55.9
     - 39.9
   * - 45
     - 65,160
     - 4,096
     - 56.0
     - 40.0

Short messages are limited by GHASH.
A single-segment message of n blocks holds its lane for 8(n + 3) + 2 GHASH cycles (n ciphertext blocks, two blocks of additional data and the length block) against 10(n + 1) AES cycles (n blocks and J0) at AES-128, when the lane holds the connection's key.
GHASH is the slower one for n < 8, so messages of up to 112 bytes run at GHASH's pace, and at 8 blocks (113 to 128 bytes) the two are equal.
At AES-256 the AES time is 14(n + 1), so one-block messages are GHASH-bound and at two blocks the two are equal.
At AES_COLUMNS = 2 GHASH never limits.

One in-order payload stream feeds four lanes, so a lane must take a whole segment while the others work.
For a segment of B beats and a lane with D beats of free buffer, the first D beats enter at full speed and the remaining B - D enter only as the lane consumes them, one every 10 (or 14) cycles.
Meanwhile the stream serves no other lane.
Over one round of four segments the stream is held for 4(B - D) beat times, and each lane needs B beat times to run its segment, so all four lanes stay busy only while

    4(B - D) <= B, that is B <= 4D/3.

The 64-entry ring alone (D = 64) gives full rate up to 85 beats (1,365 bytes), which would starve the lanes on 1,448-byte segments (91 beats) at 87% of the rate.
The 8-beat flop buffer raises D to 72 and full rate to 96 beats (1,536 bytes), which covers 1,448- and 1,460-byte segments.
Longer segments run at B/(4(B - D)) of the rate, for example 29% for 9,000-byte jumbo segments.

The condition holds for segments of one size that the lanes take in turn.
The lanes take them in turn only if they run dry one after another.
A lane's AES datapath does not wait for payload while its keystream queue has room, so lanes whose keystreams start together stay in step.
Two lanes in step need payload at the same time, and the second waits while the first takes its last B - D beats at the lane's rate, which takes 19 of the second lane's 20 queued keystream blocks on 1,448-byte segments.
The dispatcher therefore gives a lane that has no payload left to encrypt its job only when the job's payload starts to move.
After a start or a pause the lanes' keystreams then begin about 220 cycles apart on 1,448-byte segments, in the order in which their payload arrives.
A J0 block takes a keystream block without payload, so over a long run two lanes can still drift into step, and the later one then loses a few issue slots, which moves it apart again.

With sizes that vary from segment to segment (the virus run draws 1,024 to 1,448 bytes), two lanes can run dry at nearly the same time while the stream is held by a third lane's segment, and a lane then waits 50 to 220 cycles for payload.
Counter mode lets the AES datapath work ahead of the payload, so the cipher's output queue holds 20 keystream blocks (about 250 cycles at AES-256, measured at 19 blocks in the worst virus window) and the datapath keeps issuing through such a wait.
With the 4-block queue of the first cut the virus run read 14.12 to 14.40 cycles a block over six seeds, and with 20 blocks it reads 14.00 to 14.01.
The figure is taken between segment completions, so a lane that issues a block every 14 cycles reads 14(N ± 2)/N for N blocks in the window, which is 14.00 ± 0.025 for about 1,100 blocks.


State hand-off
--------------

The hand-off runs from the cycle in which lane A's save is accepted on ``sv_`` to the cycle in which lane B accepts the state on ``ld_``.
It must take at most 8 cycles without contention.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - Save accepted into the top's capture flop
   * - 1
     - State macros written
   * - 2
     - State macros read for the waiting lane
   * - 3
     - Read data captured in a flop
   * - 4
     - State in the top's ``ld_`` output flop
   * - 5
     - Lane B accepts the state

That is 5 cycles.
The 3 spare cycles cover the saves of the other three lanes, which go first at the 1RW state macros.
A first segment writes no initial state, since it loads nothing and saves its own state at its end.
The three state macros are accessed together, one word each, so a save or a load takes one cycle for all 384 bits.
The testbench measures every hand-off in ``+test=handoff`` and reports the largest.


Floorplan
---------

The figures below are first-cut estimates from the planned cell counts.
Runs after the first synthesis replace them.

Lane
~~~~

We take an average cell area of 0.17 um2 (scan flops are 0.36 um2, two-input gates about 0.06 to 0.13 um2).
Utilization counts cells and macros over the core, so at 53% the lane needs

    A = (22,000 x 0.17 + 4 x 234) / 0.53 = 8,820 um2.

A rectangle at 1.2:1 with its long side on the port edge is then sqrt(1.2 A) = 103 um wide and 86 um tall.

The port edge faces the spine and carries all 1,510 lane pins.
At two M5 tracks apart (96 nm) the 103 um edge would hold only about 1,070, so the pins alternate between M5 and M3, which gives room for about 2,500.
The clock pin sits on the port edge at x = 75.13 um of its 120.96 um.

The AES round datapath forms one S-box array in the middle of the lane.
The staging macros sit next to the payload pins and the round-key macros next to the datapath, with GHASH and control between the datapath and the port edge.
Every macro has its pin edge toward the logic it serves and a 2 um keep-out around it.

The lane routes on M1 to M6.
M6 runs horizontally at a 64 nm pitch, so the lane's 86 um height has about 1,340 M6 tracks.
A third of them (about 450) stay free for the top's merge and state buses that cross the lane, and the lane's own M6 straps come out of the remaining two thirds.

Lane abstract
~~~~~~~~~~~~~

The top is built on an abstract of the lane that depends only on the floorplan, so every lane stage from the floorplan on writes the same ``gcm_lane.lef`` and the top can be started on the lane's floorplan.
``flow/gcm_lane/abstract.tcl`` builds it from three sources:

* the outline, over which M1 to M5 and the six threshold-voltage implant layers are blocked whole, since the lane may place and route anywhere below M6,
* the signal pins, which are placed and fixed at the floorplan,
* the M6 rule of ``flow/gcm_lane/setup.tcl`` and ``pdn.tcl``, which gives the supply straps as the VDD and VSS pins and blocks the two used thirds of every M6 period except the straps and 96 nm on either side of them.

The straps are computed from the rule and not read back.
From the grid stage on, the script stops if the database holds other M6 straps than the rule gives, and a copy of it with a wider strap pair does stop on lane-10's final database.

On lane-10 the floorplan, grid and final databases give the same file (``diff`` is empty).
Its 1,414 signal pins, 36 supply straps and 36 M6 blockages equal those of the routed abstract that engine-11 was built with.
Only the M1 to M5 and implant blockages grow, from the routed extent (x 0.421 to 120.659 um, y 0 to 101.507 um) to the full outline of 120.96 x 101.52 um.
The engine's floorplan stage reads the new file and logs the same outline, lane placement and pins as engine-11.

With the top grid over the lanes, each supply strap is given as 55 pins of 0.544 x 0.288 um under the top's M7 straps of its rail, and the rest of the strap is blocked on M6 (see the top grid over the lanes, under power and IR drop).
The signal pins and the band blockages of lane-10's file are unchanged by this (``diff`` of the signal pins is empty), and the file holds 990 pin pieces a rail and 2,052 M6 blockages.

Engine
~~~~~~

Lanes 0 and 1 sit above the spine in orientation R0 with their port edge at the bottom.
Lanes 2 and 3 sit below it, mirrored (MX), with their port edge at the top.
Channels between the two lanes of a row and between a lane and the spine are 12 um, the largest the requirements allow.

The spine holds two interface bands and a macro row between them.
Each band runs along one pair of lanes and holds the top side of their ports (about 2,200 flops a lane with the skid buffers).
At about 60% density a band needs 218 x 13 um.
The seven 256x128 macros stand upright (84 um tall) in one row, with the connection-state macros in the middle, nearest all four lanes, the key store toward the west and the tag store toward the east.
Each macro has its pin edge, on its long side, toward a strip of its own wrapper logic.
A strip of 3.24 um along every pin edge, reaching 2.16 um past both corners, holds no rows, so the 269 pins' wires can leave the edge clear of cell pins and the rails' via stacks, and the spine macros' grids strip the core M5 and M7 from it (the width is derived in ``runs/engine_ir_grid.rst``).
The spine is therefore 84 + 2 x 13 = 110 um tall.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Size
     - Derivation
   * - Width 218 um
     - 2 x 103 + 12
   * - Height 306 um
     - 2 x 86 + 2 x 12 + 110
   * - Area 0.067 mm2
     - 218 x 306
   * - Spine utilization 51%
     - (13,600 x 0.17 + 9,831) / (218 x 110)

Payload, descriptors, AXI4-Lite, clocks, resets and the top's own scan chains enter on the west edge of the spine (about 540 pins, on M4 and M6).
Segments, patch records and the top's scan outputs leave on its east edge (about 350 pins).
Each lane's two chains have their ports on the edge nearer that lane, lanes 0 and 2 west and lanes 1 and 3 east, so that no scan wire crosses the spine.
The top routes signals on M1 to M7 and keeps M8 and M9 for power.


Measured after the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave far more cells than the plan, and the floorplans were sized again from the synthesized netlists at the same 53% and 1.2:1.
The runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First cut
     - Placed (run lane-6, engine-5)
   * - Lane cells
     - 22,000
     - 35,456
   * - Lane outline
     - 103 x 86 um
     - 120.96 x 101.52 um (1.19:1)
   * - Top cells (lanes and macros apart)
     - 13,600
     - 48,663
   * - Engine die
     - 218 x 306 um
     - 249.48 x 330.48 um
   * - Channels between lanes, lane to spine
     - 12 um
     - 5.33 um, 2.16 um
   * - Bump sites
     - 4 x 6
     - 5 x 7

At 120.96 um the spine's interface bands were 18.5 um tall, and global routing overflowed by about 8,000 over the macro row, where only M6 runs east to west and the lanes' buses must pass in the bands.
We raised the spine to 154.44 um (bands of 35.2 um), which left 50 overflows, so the die is now 249.48 x 363.96 um (``runs/engine_spine_height.rst``).
After the first detailed route the bands were raised again, to 44.4 um (spine 172.80 um), and the top's cells are placed at a target density of 0.45 with routability-driven inflation, because the router had left its violations where the placer had packed the bands at the die's centre line.
The die is now 249.48 x 382.32 um with 5 x 8 bump sites (``runs/engine_spine_bands.rst``).

Most of the lane's excess is in GHASH, lane control, the counter unit and the staging buffer, whose registers the plan counted low, and in the 20-block keystream queue that the virus run needs.
Most of the top's excess is the top side of the lane ports, which are registered on both sides (about 5,900 flops), and the job records of the dispatcher.
``AES_COLUMNS`` = 2 saves only about 200 cells a lane, because the extra pass muxing takes back most of the eight S-boxes, so it stays at 4.

Measured after the first routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pass to GDS (runs lane-9, engine-9 and engine-10, ``runs/lane_route.rst``, ``runs/engine_route.rst``)
bounded the detailed routes, so these figures show what closure must fix rather than the plan's outcome.
Run engine-10 repeats engine-9 with the wider bands.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - engine-9
     - engine-10
   * - Lane cells, routed (run lane-9)
     - 22,000
     - 38,428
     - 38,428
   * - Lane global-route overflow (run lane-9)
     - none
     - 0
     - 0
   * - Engine global-route overflow
     - none
     - 408, in the spine's interface bands
     - 0
   * - Engine router violations left
     - none
     - 71,754 after one iteration
     - 105 after five
   * - Skew within the lane, at SS (run lane-9)
     - 80 ps
     - 108.8 ps
     - 108.8 ps
   * - Skew through the hierarchy, at SS
     - 100 ps
     - 260.0 ps
     - 260.0 ps
   * - Static IR at virus power, top
     - 1.6%
     - 2.92%
     - 2.91%

Clock tree
----------

Skew is held to 80 ps within a lane and to 100 ps through the hierarchy.
Flops and clock gates come from LVT, and SLVT is used only by timing repair, so that it stays under 25% of instances.

Lane tree
~~~~~~~~~

The lane's ``clk`` drives 873 ungated flops, 54 clock gates with 96 to 384 flops each, and the eight clock pins of the four register files.
Every sink is found by query at the tree stage (clock gates by cell type, register files by master, the clock pin by port), so the tree follows a new placement without edits.

- The flops of every clock gate are split into groups of at most 16, by halving along the longer side of their box, with the cut at a gap of more than 5 um in the middle half where there is one.
  Each group gets a gate of its own at its centre, on the gate's clock, enable and scan test enable nets, 527 gates in all.
  A gate drives its flops directly, with no tree below it, and takes the smallest of ICGx2 to ICGx5 that brings its latest flop within 45 ps of its input.
  These sizes share one input capacitance, so the choice does not move the tree above.
- The ungated flops are split the same way under 62 leaf buffers of BUFx4 to BUFx24, sized by the same rule.
- The clones spread each enable and the test enable over the lane, so design repair buffers those nets before the tree.
- The tree builder builds the port's net alone (``-clk_nets clk``), with every gate and leaf buffer as a sink.
  Its BUFx16f leaves take up to 20 sinks within 40 um (about 55 fF, set by ``-sink_buffer_max_cap_derate 0.075``), and one BUFx16f stage above them fans out from the centre.
  The clock wire is estimated on M5 (19 ohm/um).
- The tree builder's root buffer is taken out, and a BUFx24 at the ``clk`` pin drives the trunk, so the port's driver sees one input.
  Without a pin buffer the driver took the root net's 13 fF of wire, which cost about 60 ps of insertion at SS and gave a 70 ps slew at TT.
- Each register file takes a BUFx12 of its own beside its ``wclk`` and ``rclk``, fed from the tree net whose arrival puts the macro clock at the flops' mean, so that its 50 ps hold falls on the write paths rather than on the tree.
- The branches are then balanced.
  A branch is one clock gate with its flops, one ungated leaf buffer, or one register-file buffer.
  Every branch mean is brought to the arrival that 90% of the flops already reach: early branches get BUFx2 pads ahead of their gate or leaf buffer (20 to 30 ps each at SS, the count rounded down), and late ones lose a pad, take an earlier feed within 40 um, or get a stronger gate (up to ICGx8DC) or leaf buffer.

A flop passes the pin buffer, one tree buffer, a tree leaf and its gate or leaf buffer, against ten cells in lane-14's tree.
Each stage drives a large load and costs 44 to 64 ps at SS.
The tree builder's leaves reach their gates up to 36 ps apart, the corners of the lane last, and the balance makes this up with pads on the early branches, not with a faster late end.
We tried and dropped the following (``runs/lane_clock_tree.rst``):

- an explicit trunk from the pin to the centre of the S-box array with the tree builder below it, which added two stages to every path and left the gated branches 77 ps apart after balance,
- taking out the tree builder's delay buffers in lane-13's tree, or feeding its gates from the net one level nearer the root, after either of which the balance did not converge,
- a clock wire estimate at the routed mix of lane-10 (30.5 ohm/um), under which lane-13's tree read 91.5 ps in the check,
- groups of 32 flops, which load a gate with up to 33 fF, and the tree builder's default leaf cap, which gave 111 leaves and a level more,
- pads ahead of the tree's early leaves (about 33 ps each), after which the branch balance padded the same flops again (91.0 ps),
- sizing the leaves and gates step by step to the balance target, after which the balance diverged.

Insertion and skew at SS, in sign-off's functional view on placement parasitics (run lane-16-cts):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - ps
   * - Insertion, earliest early to latest late arrival
     - 181 to 247
   * - Late arrivals, earliest to latest flop
     - 218 to 247
   * - Branch means after balance
     - 220 to 246
   * - Widest spread inside one branch (a group of ``u_cipher.u_round_key_store.g_key0[3]``, 16 flops)
     - 5
   * - Early against late arrival of the earliest flop (derates)
     - 37
   * - Skew
     - 65.4
   * - Skew at FF
     - 47.5
   * - Limit at sign-off, on extracted routes
     - 80

The skew limit leaves 14.6 ps for routing at SS, and the design target of 60 ps at the tree stage is not met.
The top's skew budget of 100 ps through the hierarchy, on the same derated measure, needs a lane spread near 50 ps.
The derates take more than a tenth of the insertion, because the early and late edges also differ in slew, which grows along the long leaf wires (90 ps at a far leaf's input against 81 ps early).
The earliest flop's early arrival is 17% below its late one, against 14% in lane-14's tree.
The leaf nets of lane-10's routed clock ran mostly on M2 and M3 (35.5 ohm/um against 19.3 on M5), and every gate now drives its flops over such nets, so the skew and the clock-pin slew (43.6 ps at TT on placement, 60 ps allowed) must be read again on extracted routes.

Top clock structure
~~~~~~~~~~~~~~~~~~~

The top's ``clk`` tree is a trunk laid out from the floorplan, with local trees from the tree builder below its taps.
It replaces the stock builder, which on engine-11 gave 1,680 clock buffers and 14 cells from the port to a port register.
``axil_clk`` gets a tree of its own, matched stage for stage to the ``clk`` trunk, in place of the 18 BUFx12 in series at its port.

The trunk is built on these points of the floorplan, which the script finds by query from the ports and the lane instances (values of engine-11, unchanged by the new lane abstract):

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Point
     - x, y (um)
     - Note
   * - ``clk`` port
     - 0, 276.14
     - west edge, top of the upper band
   * - ``axil_clk`` port
     - 0, 199.73
     - west edge, level with the macro row
   * - ``clk`` pins of ``u_lane0``, ``u_lane1``
     - 76.29 and 202.58, 279.74
     - R0, port edge at the bottom
   * - ``clk`` pins of ``u_lane2``, ``u_lane3``
     - 76.29 and 202.58, 102.58
     - MX, port edge at the top
   * - Trunk centre
     - 139.43, 191.16
     - logic channel between ``u_state.g_macro[0]`` and ``u_state.g_macro[1]``
   * - Arm corners
     - 76.29 and 202.58, 191.16
     - logic channels between the macro pairs
   * - Band taps
     - 76.29 and 202.58, 126.90 and 255.30
     - middle of each interface band
   * - Macro clock pins
     - y 232.62
     - seven ``fakeram_256x128``

The lane pins mirror each other about the spine's centre line (y 191.16 um), and the trunk centre lies midway between them in x.
An H from the centre therefore reaches all four with the same wire, 63.14 um along the centre line and 88.58 um along the channel, 151.72 um in all.
The top holds 11,029 flops in engine-11 (3,671 in the lower band, 3,193 in the macro row's channels and 4,165 in the upper band), 453 of them on ``axil_clk``, besides 40 clock gates and the seven macros.

Every trunk stage is a BUFx12 (LVT) placed by the script:

#. The root, beside the ``clk`` port.
#. Three repeaters over the 224.4 um to the trunk centre, east along the top of the upper band and then south in the centre channel.
#. One buffer at the trunk centre, driving both arms along the centre line.
#. One buffer at each arm corner, driving two legs.
#. The lane leg, one buffer driving the 88.58 um up and down the channel to the two lane pins on that side.
#. The register leg, a delay section of buffers followed by the taps of the two band quadrants on that side and of the macro row's channels.

Below each tap the tree builder makes a local tree for that tap's flops and clock gates only.
The macros' clock pins are hung on the register tree as before.
The lanes' insertion delay (about 248 ps at SS) is far longer than a local tree, and the delay section makes up the difference.
It is built from buffers and not from wire, because ASAP7 has one set of wire parasitics for every corner, so only cell delay changes between SS and FF, as it does inside the lane.
Both legs share the trunk up to the arm corners.
Beyond them only the lane leg's 88.58 um and the local trees' wires are unmatched, a few picoseconds that do not change with the corner and fall inside the 10 ps allowed for centring below.

The trunk nets get a non-default rule of double width and double spacing on M6 and M7 and are held to those two layers in global route.
The router cannot take them alone before the rest, because ``set_nets_to_route`` keeps its list for the whole session and an incremental route of a net outside that list stops the tool.
They are therefore routed in the same pass as every other net, under the clock layer range, which the router applies only to clock nets that drive buffers.
The local trees' inner nets go through that pass as signals, so they keep the lower layers.
Under overflow the router takes the rule off the trunk nets one at a time and starts ten more iterations after each (run engine-12t).
The rule is therefore kept only on the long runs, from the root through the repeaters and the centre to the arm corners, and on ``axil_clk``'s copy of them.
The delay sections are buffers stacked at one point and need no rule, and each lane leg ends at the lanes' ``clk`` pins in their pin fields, where the gcells at the port edge have almost no room.
On engine-14's tree, tests of three rounds left 415 overflows with the rule on every trunk net (at the lower lanes' port edges beside the ``clk`` pins and over the macro row), 370 with no rule at all (over the macro row), and none with the rule on the long runs alone.

A gated branch carries its clock gate and a tree of its own below it.
Each gate is moved to the net of its own tap's tree that brings its flops nearest the mean of the ungated flops, and a tap's tree spans up to 120 um, so drivers up to 150 um from the gate count.
The taps' trees differ in size, and a gated branch fed from its tap net can still arrive after the tap's ungated flops, so each tap gets stages between its net and its ungated tree until those flops reach the latest of the taps' ungated means and of the gated branches fed from their tap nets, at most four a tap.

``axil_clk`` starts at a root beside its port and runs a trunk with the same stages and the same wire per stage as the ``clk`` path from its root to a band tap, folded into the west channel of the macro row.
Its tap feeds a local tree over the AXI4-Lite registers at the west end of the spine, built like a band quadrant's.
Matching by stage rather than by a delay chain at one point keeps both clocks together at SS and at FF.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's insertion delay is the minimum and maximum clock tree path at its ``clk`` pin in lane-10's timing views.
The trunk figures are those of the tree stage of run engine-12t, on placement parasitics, which take every clock wire as M5 at its smallest width, and under the flow's constraints, which give the clock ports no driving cell (the sign-off constraints' BUFx2 adds about 9 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - SS (ps)
     - FF (ps)
   * - Root to the lane pins, 7 stages
     - 301.6 to 303.2
     - 201.6 to 203.3
   * - Lane insertion, lane-10 views
     - 209.3 to 286.1
     - 126.9 to 180.7
   * - Lane flops
     - 511 to 589, mean 550
     - 329 to 384, mean 356
   * - One delay stage, BUFx12 into BUFx12
     - 22.2
     - 13.3

A trunk stage takes 43 ps at SS on average, not the 32 ps first assumed, and the lane leg, one BUFx12 driving two lane pins of 11.4 fF (lane-10's SS view) over about 177 um, is the slowest of them.
The delay section makes up the rest of the lanes' insertion, so its stage count follows the lane views that the tree stage reads.

The project's checks measure the skew through the hierarchy with the constraints' 5% derates and no credit for the common path.
The latest sink is then taken late and the earliest early over the whole path from the port, and with the top's flops inside the lanes' window the skew is

    0.1 (P + Lmid) + (Lmax - Lmin) + dP

where P is the arrival at the lane pins, Lmin, Lmax and Lmid are the lane's insertion range and its middle, and dP is the spread of the four lane pins.
With run engine-12t and lane-10's views this is 0.1 (302 + 248) + 76.8 + 1.6 = 133 ps at SS and 0.1 (202 + 154) + 53.8 + 1.7 = 91 ps at FF.
The 100 ps at SS therefore needs a lane tree whose own spread is at most 43 ps (68 ps with its derates) with this trunk, which lane-10's tree (76.8 ps) does not meet, whatever the top does.
This is a requirement on the lane tree now being redesigned.
Every 10 ps less of trunk or lane insertion at SS gives back 1 ps of it.

The top keeps its flops inside the lanes' window:

* The four lane pins within 5 ps of each other, by matched lengths and mirrored legs (1.6 ps at SS in run engine-12t).
* The mean of the top's flops within 10 ps of the lanes' mean. The top's buffers speed up from SS to FF by about 0.60 (one delay stage 22.2 to 13.3 ps) and the lanes by 0.62, so a top centred at SS lands 10 to 13 ps early at FF. The delay section is trimmed to the middle of both corners instead, and one stage (22 ps at SS) is wider than the 20 ps window, so the last stage is sized between BUFx4 and BUFx12.
* Every top flop between the lanes' earliest and latest flop, at SS and at FF. A window of +/- 20 ps about the top's mean was first assumed and is not met by the trial tree (see ``runs/engine_clock_tree.rst``): the taps' ungated flops differ by up to 73 ps before levelling, and the gated branches by up to 125 ps before balancing.
* The mean of the ``axil_clk`` flops within 10 ps of the top's ``clk`` mean at SS and at FF. The two clock ports may arrive up to 20 ps apart at the chip (see the interface document), and whatever the two trees differ inside the engine comes on top of that on every crossing path.

Port skew is judged at the port registers, 907 on ``clk`` and 450 on ``axil_clk``, each within 5% of its period or 30 ps of their mean, whichever is larger.
That is 45.5 ps for ``clk`` and 90.9 ps for ``axil_clk``.

Hold from the lanes' outputs into the top has no margin of its own at FF, because the top's capture registers are clocked later after the lane pin than the lane's own output registers, and the lane's fastest clock-to-output is short.
Those capture registers have about 500 ps of setup slack, so hold repair puts delay cells on them.

Port registers
~~~~~~~~~~~~~~

Each data port's register is placed next to its pin.
The script walks the port list of the netlist, follows each input through buffers to its first flop and each output back to the flop that drives it, and moves that flop to the pin's height just inside the edge before legalization.
On engine-11 many stood far from their pins (flow database, distance from pin to flop):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Registers
     - Median (um)
     - Largest (um)
   * - ``s_axis_pay_tdata``
     - 125
     - 5.9
     - 21.3
   * - ``desc_data``
     - 260
     - 9.9
     - 85.2
   * - ``s_axil_rdata``
     - 32
     - 17.7
     - 21.0
   * - ``patch_data``
     - 144
     - 8.4
     - 23.6
   * - ``m_axis_seg_tdata``
     - 128
     - 72.2
     - 90.7
   * - ``m_axis_seg_tuser``
     - 51
     - 63.2
     - 117.4

Most port registers belong to banks of 64 bits or more behind a clock gate (payload, descriptors, segments and patch records), so their tree is the gate's tree and is balanced like every other gated branch.
The few ungated ones join the tap of their band or channel by location, and the AXI4-Lite registers are all on the ``axil_clk`` tap.

Input hold is sized after the tree from the real arrival at FF.
An input's minimum delay is counted from the mean arrival of its clock, so each input gets at most one delay cell, chosen to cover its register's arrival at FF less that mean, plus the register's hold time and the 8 ps hold uncertainty, less the path it already has.

The flow changes for this structure are:

* ``flow/gcm_engine/place.tcl`` moves the port registers to their pins after global placement and before the scan chains are stitched.
* ``flow/gcm_engine/cts.tcl`` places the trunk buffers at the points above, connects the root, the legs and the taps, sorts the flops and clock gates to the taps by location, and runs ``clock_tree_synthesis -clk_nets`` with the tap nets and every gated net below them. It gives the trunk nets ``create_ndr`` and ``assign_ndr`` at double width and spacing, and sets the delay section's first stage count from the lane's SS view.
* The same script balances the gated branches within their taps' trees, levels the taps' ungated trees, then steps the delay section a stage at a time to the two counts around the lanes' mean, taken midway between SS and FF, keeps the nearer and sizes the last stage (BUFx4 to BUFx12) for the smallest offset at either corner. ``axil_clk`` is trimmed in the same way against the top's ``clk`` mean, and the chain after its port is no longer built.
* ``flow/lib/clock.tcl`` gets the procedures that place a buffer between a driver and a set of sinks, take one out, and step and size a delay section, and ``flow/lib/balance.tcl`` keeps moving clock gates within their own tap's tree but no longer moves the lanes' ``clk`` pins.
* ``flow/gcm_engine/global_route.tcl`` keeps the trunk's rule on its long runs (the local trees', the delay sections' and the lane legs' rules are taken off), routes the trunk on M6 and M7 in the same pass as the rest, levels the taps, balances the gates and trims the delay sections again on the routes, since the placement estimate takes every clock wire as M5 at its smallest width.
* Input hold is sized in ``cts.tcl`` before the general hold repair, one delay cell an input, from the FF arrival.


Power and IR drop
-----------------

The power virus runs all four lanes at AES-256 back to back on random payload, with a key load for every message and every SRAM accessed each cycle.
The first-cut estimate at virus power is below.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Part
     - Basis
     - Power (mW)
   * - 256x128 macros
     - 7 x 6 mW, as the requirements count them
     - 42
   * - 64x64 macros
     - 16 x 2.5 mW
     - 40
   * - Flops
     - 23,000 x 1.1 fJ a clock x 1.1 GHz
     - 28
   * - Gates
     - 80,000 x 0.3 transitions a cycle x 0.65 to 1.2 fJ x 1.1 GHz
     - 17 to 32
   * - Total
     -
     - 127 to 142

On 0.067 mm2 that is 1.9 to 2.1 W/mm2, or 2.4 to 2.7 W/mm2 at 1.25 times virus power, with the macro row and the S-box arrays well above the average.
The IR analysis is fed by signoff's power run on the netlist with the activity of ``+test=virus``, and these figures are replaced by its results.

Bumps stand at 50 um pitch over the whole engine on M9, VDD and VSS alternating in a checkerboard, with 16 um pads.
The first-cut die holds 4 x 6 bump sites, 12 of each rail.
At 1.25 times virus power and 0.7 V each VDD bump carries about 20 mA.
The bump map is generated by a script from the die outline and committed with it.
IR analysis at the top feeds each bump as a group of points on the M9 straps under its pad, which is how a bump feeds the grid, because a single point concentrates the current and overstates the drop.

The grids are designed as follows:

* Top: a dense mesh of 2.0 um M9 and M8 straps aligned with the bump rows over the whole die, M7 straps over the macro row, a dense M7 of the lanes' own grid over each lane, M5 and M6 straps over the spine, and M1 and M2 rails. Macro grids reach the SRAMs' M4 supply pins.
* Lane: M1 and M2 rails and M5 and M6 straps, with the M6 straps as the lane's supply pins. The S-box array gets a denser strap pitch than the rest, since the worst drop falls there while M6 has already given a third of its tracks to the top.

Before placement, signoff's IR check runs on the first-cut floorplan and grid with the locked macro power and the estimated cell power, and the strap pitches are set until the design targets below are met.

The limit is 3% static drop per rail at 1.25 times virus power, and 2% at any clock buffer or clock gate, where drop turns into skew.
The drops of the two levels add, so the limit is shared between them.
signoff computes drop at virus power, so its limits are these shares divided by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Share
     - At 1.25 x virus
     - At virus
   * - Lane, every rail (locked limit)
     - 1.0%
     - 0.8%
   * - Top, every rail (locked limit)
     - 2.0%
     - 1.6%
   * - Top, everywhere (design target)
     - 1.4%
     - 1.12%
   * - Lane, at its clock buffers and clock gates (design target)
     - 0.6%
     - 0.48%
   * - Clock cells through both levels
     - 2.0%
     - 1.6%

Clock cells sit everywhere, so the top must meet its 1.4% over the whole die, not only under the lanes' clock gates.
The project's clock-cell script checks the last row on the final grid as the lane's drop at each clock cell plus the top's drop at the lane supply pins above it.


Top grid over the lanes
~~~~~~~~~~~~~~~~~~~~~~~

The measured virus power is 250 mW (engine-11b sign-off), 2.6 W/mm2 over the die.
Each lane counts 44.09 mW from its own run, which is 63.0 mA a rail on 12,280 um2 (3.6 W/mm2), about twice the density of the spine.

On engine-11 the top grid over a lane held the following (``u_lane0``, share of the lane's area):

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Layer
     - Shapes
     - VDD
     - VSS
   * - M9
     - 2.0 um vertical straps, a pair every 6.25 um
     - 31.4%
     - 32.1%
   * - M8
     - 2.0 um horizontal straps, a pair every 6.25 um
     - 31.5%
     - 31.3%
   * - M7
     - 0.544 um straps of the core grid, a pair every 10.8 um
     - 5.3%
     - 5.3%
   * - M6
     - core grid straps that fell into the lane's free thirds
     - 1.7%
     - 2.0%
   * - V6
     - 4 x 7 cuts at each crossing of an M7 strap with a lane pin or a top M6 strap
     - 337
     - 348

No signal of the top runs over a lane.
Of the 45,757 um routed on M7 and the 211,258 um on M6 (engine-11b), all lies over the spine and the channels.
M7 over a lane therefore carries only the core grid's straps, 11 a rail, and V6 stands only where they cross the lane's 18 pins a rail, because the lanes' macro grid adds an M6 to M7 connection and no M7 of its own.
An M7 strap cannot be wider than 0.544 um, the largest entry of the layer's width table, so more M7 means more straps.

Sign-off feeds a hardened block's current into the middle of each of its supply pin shapes, at x = 60.48 um in the lane.
Engine-11b's current file shows it on every strap of every lane: the two M6 segments next to that point carry 2 to 4 mA, the two V6 arrays beside it carry most of the lane's current, and the other nine crossings of the strap carry almost none.
At ``u_lane0`` the nearest VDD and VSS straps of M7 are 4.5 um and 5.2 um from that point, and the 0.288 um pin between them drops up to 13 mV on VDD and 15 mV on VSS.

We split the drop at the lanes along that path with the kit's resistances as sign-off sets them (M6 0.38, M7 to M9 0.401 ohm a square, V6 and V7 8.2 ohm and V8 6.3 ohm a cut).
Each term is the current of engine-11b's file times the resistance of its segment, averaged over the 18 pin straps of the lane.
The M8 and M9 term is what remains of the node's drop, and V7 and V8 are inside it because their arrays (182 and 306 cuts) drop less than 0.1 mV.
The file gives currents and no node voltages, so the split between M8 and M9 is derived, each taking the share of its sheet resistance in its own direction, which is half today.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path, at virus power (mV)
     - engine-11b, VSS at ``u_lane0``
     - engine-11b, VDD at ``u_lane2``
     - Redesign, derived
   * - Into the lane, along the pin to the nearest V6
     - 12.80
     - 11.65
     - 0
   * - V6
     - 0.46
     - 0.50
     - 0.09
   * - M7
     - 0.54
     - 0.61
     - 0.37
   * - M8, with V7
     - 3.29
     - 3.05
     - 3.29
   * - M9, with V8 and the bump
     - 3.29
     - 3.05
     - 1.84
   * - At the lane, averaged over the straps
     - 20.38 (2.91%)
     - 18.85 (2.69%)
     - 5.6 (0.80%)

Over the 18 straps of ``u_lane0`` the M8 and M9 term ranges from 4.07 to 9.03 mV on VSS.
The top's own cells are not affected by the lanes' grid, and their worst drop is 0.81% (VDD at ``macro_clock_buffer_1``, engine-11b).

The grid over the lanes is redesigned as follows:

* The lanes' macro grid gets M7 of its own, a VDD and a VSS strap of 0.544 um with 0.48 um between them, a pair every 2.16 um in the lane with the left edge of the first VDD strap at x = 1.35 um, 55 pairs. Being placed from the lane's origin, they stand at the same place in all four lanes (the mirrored lanes are flipped in y only). That is 25% of M7 a rail (5.3% today) and leaves about a third of the M7 tracks over a lane free for signals. A pitch of 2.7 um (20% a rail) would meet the averaged figure, but its worst-node bound lay at the top's design target, so the closer pitch holds a reserve.
* The core grid's M7 and M6 straps are taken off over the lanes. M7 there belongs to the lanes' grid, and the free third of M6 stays whole for the top's buses.
* V6 stands at every crossing of these straps with the lane's pins of the same rail, 4 x 7 cuts at the 78 nm pitch that the deck's V6 spacing needs, 990 arrays a rail a lane.
* V7 stands at every crossing with the M8 straps of the same rail, 26 x 7 cuts, 880 arrays a rail a lane.
* M8 and M9 stay as they are, aligned with the bump rows and columns of ``flow/gcm_engine/bumps.csv``. Their straps are at the layers' largest width (2.0 um), and the pair pitch of 6.25 um is within 0.25 um of the smallest that the 1.0 um spacing allows. V8 keeps 17 x 18 cuts at the 114 nm pitch that the GDS needs.
* The lane abstract gives each supply strap as 55 pins of 0.544 x 0.288 um, exactly under the top's M7 straps of its rail, and blocks the rest of the strap on M6. Each blockage ends 96 nm short of the pins beside it, as the band blockages do, because a V6 array (0.522 um wide) leaves its M6 edge only 11 nm inside the pin, against the 72 nm spacing of wide M6. Sign-off then feeds the lane at every crossing.

The derived figures in the table follow from these:

* V6: 63.0 mA over 990 arrays is 0.064 mA an array. We allow five times that near the bumps, 0.32 mA through 0.29 ohm.
* M7: a V6 lies at most 3.1 um and on average 1.6 um from the nearest V7 of its rail, and 1.6 um of the strap is 1.15 ohm at 0.32 mA.
* Into the lane: each pin lies under its V6. Inside the lane, a strap's 3.5 mA spread over 118.8 um between crossings 2.16 um apart drops 0.02 mV, which neither level's analysis counts.
* M9 and M8: the new M7 straps run parallel to M9 over the lanes, with the same sheet resistance, and raise the vertical metal a rail from 32% to 57% of a layer, so the M9 share is taken to fall by 32/57. With the same scaling the worst strap of today (9.03 mV, half on each layer) gives 7.05 mV, and the drop at the worst node of a lane is bounded by 7.5 mV (1.07%).
* The scaling of M9 is derived, not measured. Without it the worst strap keeps its 9.03 mV and the bound is 9.5 mV (1.36%), under the limit but over the design target.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Target
     - Limit
     - engine-11b
     - Redesign, derived
   * - Engine ``ir`` at virus power
     - 1.6%
     - 2.91%
     - 1.07% at the worst node (0.80% averaged over the straps)
   * - Lane ``ir`` at virus power (lane-10, unchanged by the top)
     - 0.8%
     - 0.557%
     - 0.557%
   * - Clock cells through both levels at 1.25 times virus power
     - 2.0%
     - 4.00%
     - VDD 1.80%, VSS 1.70%

The clock-cell figure adds 1.25 times the top's worst-node bound at the lanes to the lane's own share at its clock cells on the same rail, 0.461% on VDD and 0.360% on VSS at 1.25 times virus power (lane-10, ``scripts/clock_ir.py``).
Without the scaling of M9 the VDD figure is 2.16%, over the limit, so that scaling must be measured, first by the placement estimate of ``flow/gcm_engine/ir.tcl`` and then by sign-off's IR check on the first routed database.
The feed at the middle of each pin shape is read from engine-11b's current file, not from sign-off's documentation.
The solver joins all pin shapes of a block to one node, feeds the block's current there and reports that node's voltage.
With 990 pieces a rail the current then spreads over the pieces by the top grid's conductance rather than by where the lane's cells draw it, and the drop it reports at a lane is a lower bound (0.8 mV on VSS at placement in run engine-12g, ``runs/engine_ir_grid.rst``, with V6 arrays carrying 0.0003 to 1.07 mA against a mean of 0.064 mA).
Sign-off's ir check and the clock-cell check read that node.
A placement estimate that gives every piece a pin of its own, so that each V6 array carries 0.064 mA, reads 5.6 mV (0.80%) at the worst piece on VDD and 5.3 mV on VSS, within the bound, and 1.46% at the clock cells through both levels (run engine-12g).
The grid is judged by these figures and the bound, not by the joined node.
The bound lies 0.05 points under the top's design target of 1.12% at virus power, so the first run is judged against the target as well as the limit.

The flow changes for this grid are:

* ``flow/gcm_lane/setup.tcl`` holds the landing rule of the top's M7 (width 0.544 um, 0.48 um between the rails, pitch 2.16 um, left edge of the first VDD strap at x = 1.35 um), and ``flow/gcm_lane/abstract.tcl`` writes the supply pins as the pieces of the straps under it and blocks the rest of each strap 96 nm short of them. The script stops if the first piece would begin left of the lane's straps (a centre at 1.35 um would put it at 1.078 um, 2 nm beyond the straps' end at 1.08 um).
* ``flow/gcm_engine/pdn.tcl`` gives the ``lanes`` grid ``add_pdn_stripe -layer M7`` at that rule, offset from the lane's origin, and ``add_pdn_connect`` for M6 to M7 (``-cut_pitch 0.078``) and M7 to M8.
* After ``pdngen`` the same script removes every core M6 strap that crosses a lane, with its vias, checks by query that every M7 shape over a lane is on the lanes' rule and that every supply pin piece of every lane has a V6 array, and only then runs ``check_power_grid``. pdngen ends each lane strap on its outermost M8 strap, which can lie up to 1.56 um outside the lane, so the query compares the straps' columns and not their ends.


Verification
------------

A Python reference model (``model/``) takes descriptors and payload and gives segments and patch records.
It is checked against typed-in NIST GCM vectors and an independent AES-GCM implementation.
The self-checking testbench drives the top and checks every output against it, and tests each lane where it stands.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=virus``
     - Power workload and AES-256 throughput, all lanes, random payload, a key load for every message, at least eight connections
   * - ``+test=stream128``
     - AES-128 throughput with 1,448-byte segments of multi-segment messages on at least eight connections, interleaved, then messages of one to four segments on eight connections, one segment of each in rotation
   * - ``+test=handoff``
     - Uncontended state hand-offs, HANDOFF_MAX
   * - ``+test=order``
     - Scoreboard cases, back-to-back single messages, shared lanes, forced key misses, ERR_ORDER
   * - ``+test=retx``
     - Retransmissions during messages, out-of-order retransmissions on two lanes, first-segment retransmissions with and without a held tag
   * - ``+test=patch``
     - Patch records held behind their header under back-pressure, slot rules, seven-segment messages on eight connections with ``patch_ready`` held low for 3,000 cycles and then high one cycle in 500, single segments whose last beats wait behind a full patch queue
   * - ``+test=keys``
     - Key rewrites between messages, commits to busy connections (retransmissions included), invalidates
   * - ``+test=resets``
     - Each reset alone in mid-traffic and in each cycle of the command handshake, an access in the first cycle after each reset, a key commit accepted at edge 1 or 2 of an ``axil_rst_n`` reset
   * - ``+test=reset_len``
     - Both resets at their minimum length, alone and together, from a random start state
   * - ``+test=regs``
     - Register map, reset values, responses, counters against back-to-back events, STATUS bit 8 while a patch record or the end of a segment is still to be sent
   * - ``+test=short``
     - Messages of 1 to 7 blocks at both key lengths, framing and length-0 errors
   * - ``+test=random``
     - Random mix of all of the above, seed 1
