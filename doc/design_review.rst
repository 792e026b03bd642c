Design review
=============

The plan was reviewed before any design work by working concrete cases through it.
Each row is a fault shown by its failing case, with the fix now in the plan or the interface and the test or run that covers it.
Rows 13 to 18 come from a second review of the plan, and row 19 from the first virus run.
Rows 20 to 32 come from a review of the first full pass to GDS (runs lane-10 and engine-11), and rows 33 to 41 from a review of the redesigned top clock structure, top grid and lane abstract.
Rows 42 to 48 are faults that the rebuild of runs lane-14 and engine-14 showed, rows 49 and 50 faults of the ECO round found on lane-14's sign-off miss, row 51 the top's route time, row 52 faults of the top's first routed sign-off since its trunk, and row 53 the top's ECO route.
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
   * - 20
     - A clean ``make signoff`` does not fit in a session. The lane's detailed route took 4 h 17 min over twenty iterations (34,393 violations after the first), the engine's route 1 h 32 min, its ECO route 58 min and its sign-off 57 min, about twelve hours in series. 53 of the lane's last 55 violations lay between a signal and a supply net at x 54 to 81 um, y 4 to 41 um.
     - Serious
     - The S-box strap set, which ran the core's full height through the port fan-out below the array, is left out. The rails' stacks to M5 take two cuts in place of six. Pins stand between the M5 pairs. Global-route reserve by layer. The top is placed, clocked and routed on the lane's tree-stage views while the lane routes, and the lane's sign-off runs beside the top's layout. Stage times go to ``build/stage_times.log``.
     - Run lane-12 (``runs/lane_route.rst``)
   * - 21
     - The lane abstract changes with the route. Lane-9's obstructions on M1 to M5 and the implant layers end at y = 101.405 um, lane-10's at 101.507 um, so the engine built on lane-9 fails sign-off's ``macros`` item.
     - Moderate
     - The abstract is derived from the outline, the pins and the M6 band rule, and is written once from the grid database. Floorplan, grid and final databases of lane-10 give the same file.
     - ``make lane-views``, the engine's ``macros`` item
   * - 22
     - The top clock tree is the stock builder with corrections. It is about sixteen levels deep, the top's flops sit at 550 to 590 ps at SS, and ``axil_clk`` runs through eighteen BUFx12 in series. Skew through the hierarchy is 260.8 ps at SS against 100 ps, and port skew 51.2 ps against 45.5 ps.
     - Serious
     - A trunk from the ``clk`` port with matched legs to the four lane pins, a delay section to the lanes' insertion, local trees below the taps, and an ``axil_clk`` trunk matched to it (plan, Top clock structure). Groups of sinks far outward of their arm get taps of their own, and a clock gate whose flops stand in two groups more than 30 um apart is cloned, since the tree builder served the far group over leaf wires of up to 100 um (engine-21: 143.2 ps at the tree stage, engine-22-cts: 105.4 ps). Flat timing on lane-16c and engine-18 still reads 172.0 ps at SS, with ``u_keys.u_key_high``'s macro clock earliest at 403.7 ps. Open.
     - Engine tree stage (``runs/engine_clock_tree.rst``, ``runs/engine_route.rst``), own flat timing
   * - 23
     - The lane tree misses its skew. Skew is 109.0 ps at SS against 80 ps, with ``u_cipher.block_bank[727]`` at 364.6 ps against ``u_ctrl.g_slot_hash[0].hash_q[69]`` at 253.6 ps, and the tree stage needed 1,516 hold buffers.
     - Serious
     - A BUFx12 at the clock pin, register-file clocks before the balance, and every clock-gate branch, ungated leaf and register file brought to the 90% branch mean. 78.0 ps at SS on placement parasitics in run lane-12-cts. The hold buffers are set by the input ports' minimum delay, not by the tree.
     - Runs lane-12-cts and lane-12 (``runs/lane_clock_tree.rst``), ``make check-skew``
   * - 24
     - The top grid misses its IR limit at the lanes. Static drop is 2.91% (VSS) and 2.69% (VDD) at virus power against 1.6%, and the drop at clock cells through both levels 4.00% against 2.0%. 12.8 of the 20.4 mV lie along the lane's M6 pin between the feed point at its middle and the nearest M7 strap.
     - Serious
     - The lanes get M7 straps of their own every 2.7 um with V6 at every crossing, and the lane's supply pins are cut into pieces under them (plan, Top grid over the lanes).
     - Engine ``ir`` item, ``make check-clock-ir`` (0.789% on lane-16c and engine-18, ``runs/engine_signoff.rst``)
   * - 25
     - The engine's ECO round widened the damage. Setup repair ran before the route of the changed nets, which rerouted most of the die (697 violations) and took setup from -82.8 to -114.3 ps. Slew repair ran before hold repair and left 76 slew pins and a delay cell driving 24.9 fF against 23.04 fF.
     - Serious
     - The round runs threshold-voltage swaps with the wires kept, then hold with one delay cell an endpoint sized from the FF arrival, then slew and capacitance, then port buffers, each on parasitics extracted again, and stops before its route when it would touch more than 1% of the signal nets.
     - Run lane-12 ECO (``runs/lane_eco.rst``)
   * - 26
     - Port registers are not at their ports. The worst engine setup path is ``s_axis_pay_tdata[22]`` to ``u_dispatch.beat_head[22]`` (-114.3 ps), the payload inputs carry two hold delay cells where one would hold, and ``u_tags.capture[502]`` sits 51.2 ps from the port registers' mean.
     - Moderate
     - Each port's register is found by query from the port list and placed next to its pin, the port registers get local trees of their own near the mean arrival, and input hold is sized from the FF arrival, one delay cell an input.
     - Engine placement and tree stages (``runs/engine_clock_tree.rst``)
   * - 27
     - Flat timing reads incomplete parasitics. 5,630 nets across a lane boundary carried the wire of one side at most, and the 2,480 driven from inside a lane none.
     - Serious
     - The top's SPEF is read first and each lane copy's after it, and the script fails on any boundary pin that lacks either side. A small case with one side cut out fails.
     - ``make check-flat``, ``make check-flat-case`` (``runs/flat_timing.rst``)
   * - 28
     - ``scan_out`` is unknown after reset at both levels, because every chain ends on a flop without a reset.
     - Moderate
     - Each chain ends on the register behind a control output (valid, ready, last, resp) nearest its scan output, which the reset clears. The lanes take the synchronized core reset without a further register at the top, since through one their chain ends were reset a cycle after the minimum length (engine-18). The check judges each ``scan_out`` bit by the reset of its chain's clock, traced in the netlist.
     - ``make check-reset`` on the final netlists, ``make check-reset-case``
   * - 29
     - Scan ports at the top have no buffer. ``scan_in[7:0]`` and ``scan_out[7:0]`` meet the lanes' scan pins directly, and the lanes' scan outputs had 680 ps from clock to pin with a 467 ps slew.
     - Moderate
     - Every top port that switches meets a buffer in the ECO round's port-buffer step, and each lane ``scan_out`` has a BUFx12f driver beside its pin.
     - Engine ``electrical`` item
   * - 30
     - Macro pin access. The engine's shorts lie between read-data bits on M3 and M4 at the state and key macros' pins (x 120 to 122 um, y 148 to 149 um), the lane's at its port fan-out.
     - Moderate
     - Access room at every macro pin edge, found by query, in the top's floorplan. The lane's fan-out is relieved by the pins between the straps.
     - Engine ``routing`` and ``lvs`` items
   * - 31
     - The ``cells_limit`` row is not a misstated limit. The locked ``cells`` figures are the size check's ceilings from the first-cut plan.
     - Minor
     - The plan gives the measured sizes (lane 35,481 cells, top 39,765 of which 36,936 logic cells) with their cause, the requirements' figures beside them as first estimates, and the row is dropped.
     - Plan, Levels
   * - 32
     - The layout pictures do not show the design. The lane's placement picture shows the grid, and the engine's routed picture shows the lanes as boxes and no macro.
     - Minor
     - ``make pictures`` draws for each level a placement by unit with the macros named, a clock tree, the routed layout, the bump map and the drop maps by rail.
     - ``runs/pictures.rst``
   * - 33
     - The hierarchy skew budget adds nominal arrivals, but the project's checks measure with the 5% derates and no common-path removal. Lane-10 reads 198.8 to 300.4 ps derated, so the lanes alone give about 125 ps through the hierarchy at SS.
     - Serious
     - The measure stays. The budget is redone with the derate on every unshared part, and the lane tree must reach a derated spread near 50 ps.
     - ``make check-skew``, own flat timing
   * - 34
     - The top's buffers scale about 0.57 from SS to FF and the lane's 0.62, so the top's mean lands about 13 ps early at FF against a 10 ps allowance.
     - Moderate
     - The SS target is centred between the corners and FF is checked inside the delay-section loop.
     - Engine tree stage
   * - 35
     - One BUFx12 stage is 31 to 45 ps at SS against a 20 ps window, so the delay-section loop may not stop, and it tunes on M5 minimum-width clock wire while the trunk routes at double width on M7 (about 15 ps late after routing).
     - Moderate
     - The last stage is trimmed by size (3 to 10 ps steps), the loop is bounded, and the routed trunk's RC is allowed for.
     - Engine tree stage
   * - 36
     - The window of the top's flops (20 ps at SS, 12 ps at FF) is asserted, not derived. Gated branches under ``-clk_nets`` are not balanced, and taps range from 453 to about 1,800 flops.
     - Moderate
     - The window is derived from a trial tree, and gated branches and taps are balanced explicitly.
     - Engine tree stage
   * - 37
     - The grid's headline drop adds per-strap averages. The worst-node bound is 7.87 mV (1.124%), over the top's design target of 1.12%. The clock-cell bound uses the VSS lane share (0.36%) where VDD's is 0.461%, and rests on an unmeasured cut in M9 drop, without which it reaches 2.08 to 2.18%.
     - Moderate
     - The plan quotes the bound with each rail's own lane share and holds a reserve on M7. The grid is measured by sign-off's IR on the first routed database.
     - Engine ``ir`` item, ``make check-clock-ir``
   * - 38
     - The new M6 obstructions of the lane abstract abut the supply pin pieces, so the top's V6 arrays leave 11 nm of M6 to an obstruction against 72 nm of spacing, at both ends of 6,336 arrays.
     - Moderate
     - Each obstruction piece ends 96 nm short of each pin piece, as in the earlier abstract.
     - Engine ``routing`` and ``macros`` items
   * - 39
     - Hold from lane to top at FF has no budget. ``tag_data[104]`` leaves the lane 184.5 ps after the clock at FF, against a capture clock up to 175.8 ps, about -14.6 ps with the flop's hold time.
     - Minor
     - Delay cells on the top's capture registers of lane outputs are budgeted (about 500 ps of setup slack there).
     - Engine hold at FF in sign-off
   * - 40
     - ``axil_clk`` is tuned against the lanes, not against the top's ``clk`` mean, so the two clocks' flops can differ by 20 ps, and the plan does not state the 20 ps relation between the clock ports.
     - Minor
     - ``axil_clk`` is tuned against the top's ``clk`` mean, and the plan states the relation.
     - Engine tree stage, function-mode timing
   * - 41
     - Numbers that do not add up. The lane leg drives two lane pins and about 177 um of wire, about 60 ps at SS rather than 32 ps; a 5% derate on the 64 ps of unshared arm buffers exceeds the 5 ps allowed between lane pins; the lane's clock pin is at x = 75.132 of 120.96 um, not in the middle of the edge.
     - Minor
     - The budget takes the leg's real delay and the derate, and the text gives the pin's place.
     - Plan, Top clock structure
   * - 42
     - The trunk's rule of double width and spacing, on every trunk net, kept the top's global route from ending. The lane legs end at the lanes' ``clk`` pins in their pin fields. Under any overflow the router drops the rule one net at a time and starts ten rounds after each, and the first rounds left 415 overflows at the lower lanes' port edges and over the macro row.
     - Serious
     - The rule stays on the long runs alone, from the root to the arm corners and on ``axil_clk``'s copy. The delay sections and the lane legs carry none. Tests of three rounds: 415 overflows with the rule everywhere, 370 with none, none this way.
     - Engine global route (run engine-14: no overflow)
   * - 43
     - The top's global route stopped twice in its trims. The trunk nets stayed dont_touch once their rule came off (ODB-0372), and a new delay stage took the name ``clock_trim_axil_4``, which the tree stage had already used, because the count starts again in every session (``dbInst_create`` returned NULL).
     - Moderate
     - The global route undoes dont_touch while every trunk net still has its rule. A new stage skips names in use, and ``insert_clock_buffer`` stops on a name that exists.
     - Engine global route (run engine-14)
   * - 44
     - The top's clock insertion, about 550 ps at SS, is set by the lanes' own (about 300 ps) and makes the 5% derates alone worth about 55 ps between any two of the top's taps. The top's skew reads 167.6 ps at SS on placement, and the payload inputs need two HB4 cells for hold at FF, which cost 262 ps of setup at SS (``s_axis_pay_tdata[63]``, -68.1 ps at global route).
     - Serious
     - Lower insertion in both levels: a shallower lane tree, and a top trunk without the delay section that only copies the lanes' insertion. On the lane-16-cts views (engine-16-gr) the top's skew is 154.7 ps at SS at the tree stage: 55.1 ps of derates, 14.5 ps from one macro clocked 58.5 ps ahead of the flops' mean, and 85.1 ps of spread among the flops (``scripts/clock_spread.tcl``). Gated branches sit 20 to 39 ps after the mean (``g_pay[2]``, ``g_load[3]``, ``g_job[3]``), and leaf clusters 60 to 90 um from their parent buffer 20 to 30 ps late. Balancing the branches, moving the late leaves and bounding the macros' lead would give about 115 ps by arithmetic, and 100 ps needs the macros' lead cut to about 20 ps as well. The gate balance now reads each gate's arrival at the gate, moves gates only onto nets within 40 um, and gives a far gate its own feed buffer at its tap: run engine-17-cts-c reads 134.3 ps at SS and 86.1 ps at FF at the tree stage (flop spread 60.2 ps, macro lead 43.3 ps). The leaf retap made a loop in the tree in a scratch session, and bounding the macros' lead by the fast corner's arrival put two macros 80 ps ahead (178.5 ps), so neither is in the flow. About 55 ps of the rest is derate on about 530 ps of insertion. With the macros' lead cut from 40 to 20 ps, run g's tree reads 119.5 ps at SS on its global route (engine-19a, against 127.4 ps) for 11% more hold cells. Sizing every buffer and gate of the local trees so that each branch's mean meets the flops' mean, after moving the one flop left on an upper level to a leaf, reads 93.7 ps at SS and 63.8 ps at FF at the tree stage (engine-20-cts-b). Not yet routed, and not yet through the hierarchy. Open.
     - Engine ``slack`` and ``clocks``, ``make check-flat``
   * - 45
     - ``scan_in[8]`` drives 70.9 fF of wire to the first flop of its chain, far from the port, with 483.5 ps of slew in the flow's view at the tree stage. The chain order does not start at the port.
     - Minor
     - Start each chain at the flop nearest its ``scan_in`` pin, or buffer the port in the tree stage. Open; the ECO round's port-buffer step is the present cover.
     - Engine ``electrical``
   * - 46
     - Finding 7 holds in part. The worst payload input path at global route (``s_axis_pay_tdata[63]``) still carries the tree stage's input delay cell and a second one from hold repair (``input_hold18650`` and ``hold19867``, both HB4), because one cell does not cover the capture register's arrival against the mean at FF. How many inputs carry two was not counted.
     - Moderate
     - Follows from row 44: less insertion leaves less derate between the reference register and the capture register. The input cells are sized at the tree stage, and the branches move when the global route balances them again. The ECO round now takes a delay cell down while its hold allows, on paths that miss setup (12 cells on engine-19a's global routes, -52.6 to -7.0 ps). On engine-18's route it found none with 10 ps of hold to give. Open.
     - Engine hold and setup at the ports
   * - 47
     - The ECO round's route did not see the wires it was meant to keep. The session marks every other net special, and the router ignores a special net's regular wires, so the 38 rerouted nets crossed held wires: the router reported none, and sign-off's routing and lvs found 28 shorts and spacing faults on lane-14's first ECO layout.
     - Serious
     - The route session's DEF carries the held nets' wires, vias and patches as routing blockages (``scripts/eco_hold_def.py``). Written as special wiring they stopped the router (signal 11). The route then left 222 violations after its iteration 0 and none after iteration 5. Superseded by row 53: the round now routes on the whole routed block, where the router sees every other net's wires.
     - Lane ``routing`` and ``lvs`` (run lane-14, second ECO layout)
   * - 48
     - The lane's skew on its routes reads 84.7 ps at SS with sign-off's parasitics (54.0 ps at FF) against 80 ps, on a tree that read 78.7 ps on placement. About 30 ps of it are the 5% derates on about 300 ps of insertion.
     - Serious
     - A shallower tree with less insertion (row 44). A trial with SLVT clock buffers lowered the balance target from 297 to 256 ps but balanced worse (81.8 ps on placement) and was not kept. The tree of run lane-16-cts clones every clock gate to groups of at most 16 flops that it drives directly, puts the ungated flops under leaf buffers at the same depth and builds one tree level from a BUFx24 at the pin: late insertion 218 to 247 ps at SS, skew 65.4 ps at SS and 47.5 ps at FF on placement. Routed and signed off as run lane-16c: 74.8 ps at SS and 57.5 ps at FF with sign-off's parasitics. Closed.
     - ``make check-skew`` (run lane-16c)
   * - 49
     - The flow read lane-14's final layout 38 to 46 ps faster than sign-off on the ring write-data paths. Two causes. The round's merged database is read from DEF, and that technology has no via resistance, so the finish's extraction counted every via as a short (+11.2 ps against sign-off's -26.4 ps on the same layout). Inside the round, the tool strips the wires of every net whose cells it changes, put-back changes included, and 181 such nets were extracted as bare pins (+19.9 ps on ``wdata_in[32]``).
     - Serious
     - Every extraction sets the cut layers' resistance from the kit's own figures (``extract_kit_parasitics``), and the round extracts each step from a DEF in which the stripped nets have their starting wires again. On lane-14's final layout the flow now reads -26.4 ps, as sign-off does.
     - Lane ``slack`` (run lane-15)
   * - 50
     - The round's Vt swaps left the worst ring write-data paths as they were. The tool took each path's HB4 hold cell for a faster BUFx4, which the round puts back as a change of footprint, and it made no other move on those paths, in a second pass as well.
     - Moderate
     - Delay cells are held (dont_touch) while the swaps run. The swaps then reach +20.1 ps with every wire in place (77 swaps).
     - Lane ``slack`` (run lane-15)
   * - 51
     - The top's detailed route takes 3 h 10 min on eight threads (engine-14: 36,153, 10,626 and 8,328 violations after its first three iterations, about 2.5 hours of it), more than the lane's whole route, so a clean rebuild cannot fit in six hours. Its last hundred violations lay at the west edge (x 3 to 10 um, y 199 to 213 um) among the payload inputs' port buffers, hold cells and port registers next to their pins.
     - Serious
     - Global-route adjustments that leave the detailed router room on M2 to M4 (now 0.1 on every layer), judged on the first iteration's count, and room for the wires at the west pins. After engine-14's second iteration, 6,399 of its 10,626 violations (60%) lay at x 100 to 175 um in the spine's two bands along the lanes' pin rows (y 100 to 150 and 225 to 275 um), and 1,497 (14%) at the west pins (x 0 to 25 um, y 175 to 225 um). The lane's route of lane-16 took 1 h 12 min on eight threads. On ten threads engine-14's route gave the same counts and took 2 h 17 min, and its first two iterations pass over the whole die whatever the count. Guide demand puts M3 and M5 at about their tracks in the channels between the macro pairs, whose mouths hold 60% of the violations after iteration 1, and a region adjustment there left overflow. Engine-18's route took 3 h 8 min on ten threads, and its last 16 iterations worked only at the west pins, where 490 of 520 pins stood within 40 um because ``place_pins`` packs them. Pins six tracks apart spread them over 120 um, empty those rows (28 to 40% full against 83 to 87%) and take setup at global route from -52.6 to -8.5 ps (engine-19c), but the port registers then spread along the edge widen the west row's free branch to 92.8 ps. A lower placement density (engine-19b) spread the gated groups and was not kept. With the pins spread, engine-21's route was clean after iteration 8 in 87 minutes on twelve threads (28.6 GB), and engine-23's after iteration 7 in 54 minutes (27.1 GB). Engine-23's stages from synthesis to route took 1 h 50 min of stage time on a rebuild from an empty build folder, beside lane-17 (34 minutes of route). Open until one ``make signoff`` is timed.
     - Stage times in ``runs/engine_route.rst``
   * - 52
     - Engine-14's trunk buffers and their output nets share their names (``clock_root``, ``clock_axil_centre`` and 46 more), as do 394 input hold cells and their nets, which a written netlist cannot hold: every sign-off check that reads the netlist stopped, and 441 nets had partial parasitics. The same 48 buffers had no supply, because global_connect passes over dont_touch instances.
     - Serious
     - ``insert_clock_buffer`` names the net NAME_net, the input hold cells' nets are input_hold_netN, and the finish releases the trunk's dont_touch before global_connect. Engine-18's sign-off before its ECO round passes rtl, equiv, structure, crossings, gatesim, grid, parasitics, power and ir. Closed.
     - Engine ``rtl``, ``gatesim``, ``ir``, ``grid`` and ``parasitics``
   * - 53
     - The top's ECO route does not fit the machine. With every other net held as blockages (row 47), its DEF carries 2,959,050 shapes, and the route of 180 nets grew to 43 GB in its first iteration (engine-14), where the lane's peaks at 19 to 20 GB. Beside a sign-off run it was killed by the kernel at 27 GB.
     - Serious
     - Hold as blockages only the shapes near the nets to route, or keep the held nets by another means. Removing blockages more than 3 um from the free nets' guides on their own layer was tried: engine-14 kept 1,415,284 of 2,869,311 and its router still reached 24.9 GB in its first iteration, and on lane-16 the 20 rerouted nets made 75 shorts with held nets whose shapes had been removed (sign-off routing and lvs). The pruning was taken out. On lane-16b, holding every shape, the route of 82 nets peaked at 45.0 GB and left one short. The round now writes the whole routed block with the global router's guides, and the route session reads both and routes the bare nets among the others' wires. On lane-16c it routed 91 nets (83 changed, 8 released at two pins without an access point, DRT-1231) to no violation at 15.8 GB, in 43 minutes with two stopped attempts, and 6 other nets changed their path length, two of them clock nets (``clk`` and ``clknet_leaf_15_clk``). A test on engine-14 (150 delay cells, 300 bare nets) took 31 and 30 minutes for the first two iterations on eight threads at 28.9 GB, then 2 minutes each, and was killed in iteration 5 with 25 violations left. The top's ECO route therefore fits in memory but costs about an hour. On engine-18, the round's 375 nets stalled at about 2,300 violations after iteration 4, 1,248 of them shorts, and were stopped. Routed again with a report, 2,086 of its 2,541 violations after iteration 1 paired a net of the round with a kept net in the spine's bands, and no kept net moved: the router keeps every wire it reads. The route session now probes with one iteration, frees the kept signal nets that the round's nets meet, up to 5% of the signal nets, and routes them together (engine-21: 523 nets, 1,308 freed). On the lane that probe left 302 violations along a scan enable net after freeing 114 nets (lane-17), so the lane's first pass is a full route among the kept wires, which was clean after iteration 3, and nets are freed only after a pass that ends with violations. Open for the top.
     - Engine ECO round
