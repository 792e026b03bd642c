Design review
=============

The plan was reviewed before any design work by working concrete cases through it.
Each row is a fault shown by its failing case, with the fix now in the plan or the interface and the test or run that covers it.
Rows 13 to 18 come from a second review of the plan, and row 19 from the first virus run.
No requirement was eased.

Bench runs are named by their plusarg.
``make model`` runs the Murphi models of segment ordering.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Segments of one connection overtake or hang. With M1's second segment waiting on lane 1, M2's first segment starts on lane 2 and saves M2's state, which the waiter then loads. Two single-segment messages back to back wait for a save that never comes. Three waiters have no order.
     - Serious
     - One owner and one waiter for each connection, and a further segment holds the dispatcher. Release on the save (first, middle) or the tag (last, single). First and single segments wait for the release and load zeros. Retransmissions take no part.
     - ``make model``, ``+test=order``
   * - 2
     - A retransmitted first segment gets another message's Signature. Connection 4 ends M1, M2 and M3, and a retransmission of M1's first segment reads T3 from a per-connection entry. The transmit buffer's handle has nowhere to live.
     - Serious
     - A host-chosen message slot in every descriptor. The tag store is indexed by slot, and the slot is the patch handle. Zero Signature and ERR_RETX_TAG when the slot holds no tag.
     - ``+test=retx``
   * - 3
     - A patch record overtakes its header. A 200-byte single message with ``m_axis_seg_tready`` low for 40 cycles gets its tag 18 cycles after the last beat while ``patch_ready`` is high.
     - Serious
     - The patch record is offered only after the ``tlast`` of the message's first segment has been accepted.
     - ``+test=patch``
   * - 4
     - Cached round keys survive a key rewrite. Connection 9's expanded key stays in lane 2, so the next message runs under the old key or is split over two keys.
     - Serious
     - Commits only to an idle connection (SLVERR otherwise), and every accepted commit invalidates all four lanes before its response.
     - ``+test=keys``
   * - 5
     - Pulses and a reset of one domain break the crossing. Two patch records in consecutive ``clk`` cycles count once, an ``axil_clk`` strobe acts twice, and a commit during a core reset is lost while the host gets OKAY.
     - Serious
     - Only levels cross. Counters live in ``clk``. Commands use a request and acknowledge pair, the response waits for the acknowledge, and no CMD write is accepted while the core is in reset.
     - ``+test=resets``, ``+test=regs``
   * - 6
     - The top's IR share does not close, and the level shares allow 3% at a lane clock gate. With one feed point a bump, the macro row's 4 to 5 W/mm2 at 1.25 times virus power scales a drop of 2.7% at 1.6 W/mm2 to 7 to 9%. A lane clock gate can see 1.0% + 2.0%.
     - Serious
     - Power estimate in the plan, feed groups under each 16 um pad, dense M8 and M9 mesh with M7 straps over the macro row, design targets of 1.4% for the top and 0.6% at lane clock cells, and an IR run on the first-cut floorplan.
     - Early IR run, clock-cell IR script
   * - 7
     - The 1 KB staging ring starves the lanes on 1,448-byte segments. With 91-beat segments full rate holds only to 85 beats, so the engine gives 87% (35.0 of 40.2 Gb/s at AES-256) while a count of busy cycles still reads 14.0.
     - Serious
     - An 8-beat flop buffer ahead of each ring (full rate to 96 beats), and starved cycles count in the throughput figure.
     - ``+test=stream128``
   * - 8
     - One round-key read a cycle cannot also serve round key 0. Two interleaved AES-128 blocks need 22 reads in 20 cycles, which gives 11 cycles a block.
     - Serious
     - Round key 0 of each key slot kept in flops.
     - ``+test=stream128``, ``+test=virus``
   * - 9
     - The throughput figure is undefined. The 10 and 14 cycles are round counts, J0 and shared blocks are not counted, and short messages are limited by GHASH.
     - Moderate
     - The goal counts AES block encryptions with starved cycles included, payload Gb/s is printed beside it, and the plan derives the overheads and the GHASH limit under 112 bytes.
     - ``+test=stream128``, ``+test=virus``, ``+test=short``
   * - 10
     - The key expander's loop is as deep as a round. An S-box and the word XORs make 18 to 23 levels, 175 ps short at LVT.
     - Moderate
     - Two cycles a round key with a register inside the S-box path, and the next key fetched while the current job runs.
     - Timing at SS in sign-off, ``+test=virus``
   * - 11
     - The kit's 256x128 model ORs each write into the old word, so a state word rewritten with fewer ones reads wrong.
     - Moderate
     - The project's own models of both macro kinds, with a plain write.
     - ``+test=handoff``, ``+test=order``
   * - 12
     - In the flow, the shift mode leaves gated registers untimed, because OpenSTA passes no edge through an ICG whose test enable is held at 1.
     - Moderate
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - Shift-mode timing in sign-off (hold at FF)
   * - 13
     - Output segments carry no identity. Slot 5 needs retransmissions at offsets 1,396 and 2,844. The first waits on lane 0 and the second runs on lane 1 and leaves first, both marked only as slot 5 and retransmitted, so the transmit buffer puts the second at the first's sequence number.
     - Serious
     - ``tuser`` carries connection, slot, retx, kind and offset for every segment, carried with the job to the output merge.
     - ``+test=retx``
   * - 14
     - Middle, last and retransmitted segments have no source for the nonce. The state has no room for it, a retransmission reads no state, and a retransmission at offset 0 also lacks SessionId and OriginalMessageSize.
     - Serious
     - Every descriptor carries every field, and the job port carries the whole descriptor.
     - ``+test=order``, ``+test=retx``
   * - 15
     - Shift-mode sign-off does not time gated scan paths. With ``test_mode`` set to 1 by case analysis, a 20 ps hold violation between two gated scan flops at FF passes both modes.
     - Serious
     - Shift sign-off sets only ``scan_en``, and a scan flop without a clock or an untimed scan input fails the run.
     - Shift-mode timing in sign-off
   * - 16
     - Reset assertion reaches synchronous-reset flops untimed. ``axil_rst_n`` falling in the setup window during a key commit can leave the request flop metastable, and the core samples it without a synchronizer.
     - Serious
     - Both edges synchronized by two clearing flops and two plain flops, every synchronous reset from the last, and a minimum length of four cycles.
     - ``+test=resets``, ``+test=reset_len``, timing in sign-off
   * - 17
     - There is no skew limit between the two clock ports. ``axil_clk`` arriving 40 ps late turns 5 ps of hold slack on a crossing path into a 35 ps violation, while the engine's sign-off stays clean.
     - Moderate
     - A 20 ps limit in the interface, added to the uncertainty between the clocks for setup and hold in both directions.
     - Function-mode timing in sign-off at SS and FF
   * - 18
     - Key-write protection misses retransmissions. Connection 9 has only a retransmission running in lane 2, the scoreboard shows it idle, and a commit frees the key slot under the running segment while the host gets OKAY.
     - Serious
     - The busy check covers every accepted descriptor and lane job, retransmissions included, and no descriptor of the connection is dispatched until the invalidates finish.
     - ``make model``, ``+test=keys``
   * - 19
     - The staging condition holds only for segments of one size. In the virus run (1,024 to 1,448-byte segments) two lanes run dry together while the payload stream is held by a third lane's segment, and the worst lane read 15.23 cycles a block against 14.
     - Serious
     - The dispatcher gives each segment to the lane that runs dry first, just before it does, and the cipher's output queue holds 20 keystream blocks so the AES datapath keeps working through a wait for payload.
     - ``+test=virus``
