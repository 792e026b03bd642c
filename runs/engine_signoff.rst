Engine sign-off, first full run
===============================

We ran ``signoff run signoff/gcm_engine.toml -j 14 --record`` on the engine of run engine-9, routed for
one iteration and finished from the routed database (``runs/engine_route.rst``), with the GDS of the
finished lane of run lane-9 and its views. Both modes, func and shift, were timed at SS, TT and FF
with parasitics extracted from the final layout.

After 42 minutes the kernel stopped the run for memory: its process held 44 GB while the routing and
lvs checks were reading the 71,754 router violations of the one-iteration route. By then 25 checks had
ended. The run's report was not written, so the items below are from its console output, and the
three checks that had not ended (routing, lvs, levels) were run again on their own:
``signoff run signoff/gcm_engine.toml --only routing,lvs,levels -j 2 --out build/signoff_engine_rest``.
That run was stopped for memory too, after 46 minutes at 49 GB, with nothing else running. Routing,
lvs and levels therefore have no report in this pass and are listed as failed in ``signoff/pending``.
The router's own report of the final route holds 48,612 markers, with metal spacing, end-of-line
keep-out and shorts each at its cap of 10,000; a sign-off run of the top needs a cleaner route than
this before its routing check fits in memory.

Checks that ended in the full run:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, bench (16 of 16), size, coverage, placement, crossings, equiv, gatesim (24 of 24),
       mutants, grid, parasitics, corners, power, rtl, constrained, exceptions, sdc
   * - N/A
     - rebuilt, frozen, antenna
   * - FAIL
     - structure, electrical, slack, macros, ir, clocks, drc

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - Figure
     - Cause
   * - Structure
     - constant_output, unread_input
     - 11 constant outputs (``patch_data[23:16]`` and three more); ``s_axil_araddr[1:0]`` and
       ``s_axil_awaddr[1:0]`` unread
     - by design (the patch record's constant signature offset; the byte offset within 32-bit
       registers), not yet listed under ``[[allow]]``
   * - Timing
     - slack
     - setup -133.2 ps on 800 of 26,126 endpoints (func, SS); hold -77.9 ps on 1,427 endpoints at FF,
       -73.0 ps at SS, -68.1 ps at TT, in both modes
     - the route bounded at one iteration; hold not repaired after the tree stage
   * - Clocks
     - port_skew, slew
     - port-register skew 73.6 ps at SS against 45.5 ps (52 of 909 port registers); clock slew
       121.2 ps at TT against 60 ps (57 pins)
     - the dispatcher's gated branches arrive late; no clock repair on the routes
   * - Electrical
     - slew, port_buffers
     - 667 pins over 320 ps at SS (worst 475 ps); 73 inputs meet logic without a buffer
     - no repair on the extracted parasitics; no port buffers in the top's flow
   * - Power
     - ir
     - VDD 2.85%, VSS 2.92% against 1.6%, worst inside ``u_lane0`` and ``u_lane2``
     - the drop through the lanes' grid adds to the top's; not yet analysed
   * - Views
     - macros
     - 11 differences between the finished lane LEF and the tree-stage LEF the top was built with
     - the implant-layer obstructions of the lane abstract; the pins are the same
   * - Routing
     - drc
     - 22 of 25 rules fail; 67,888 markers of the M4 width, spacing and bend rules, 73% of them in the
       spine's two interface bands
     - the route bounded at one iteration over 408 global-route overflows

Run engine-10
-------------

We ran ``signoff run signoff/gcm_engine.toml -j 14 --record`` on the engine of run engine-10, routed in
five iterations to 105 router violations (``runs/engine_route.rst``), with the finished lane of run
lane-9, its GDS and its views, and nothing else running on the machine. The structure items of
engine-9 are now listed under ``[[allow]]`` with their reasons, and the top has input port buffers.

After 70 minutes the process held 47 GB and the machine had no memory left, so a 40 GB swap file was
added while it ran. The drc check then ended, but the kernel stopped the process for memory again, at 47.7 GB resident and 128 GB of address space, while the routing, lvs, levels, macros and ir
checks had not yet reported. The route is far cleaner than engine-9's (105 router violations against
71,754), so the violations are not what fills the memory. The
routing, lvs and levels checks are therefore listed in ``signoff/pending`` as items of the command,
with the router's own report standing in for routing. The macros, ir and goals checks were run again
on their own (``--only macros,ir,goals --out build/signoff_engine_ir``).

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, bench (16 of 16), size, coverage, structure, equiv, crossings, gatesim (24 of 24),
       mutants, placement, grid, parasitics, rtl, corners, exceptions, constrained, sdc, power, macros
       (run alone)
   * - N/A
     - rebuilt, frozen, antenna
   * - OPEN or FAIL
     - electrical, slack, clocks, drc
   * - Not reported
     - routing, lvs, levels and the checks after them (goals, faults, record), stopped for memory

.. list-table::
   :header-rows: 1

   * - Check
     - engine-9
     - engine-10
   * - Setup, func, SS
     - -133.2 ps, 800 endpoints
     - -82.8 ps, 438 endpoints (``u_dispatch.out_index[1]`` to ``m_axis_seg_tdata[108]``)
   * - Hold, FF
     - -77.9 ps, 1,427 endpoints
     - -30.6 ps, 407 endpoints (to ``answer_data[83]/SI``)
   * - Hold, SS and TT
     - -73.0 and -68.1 ps
     - -38.1 and -11.7 ps (state macro read data to ``answer_data[255]``)
   * - Port-register skew, SS
     - 73.6 ps, 52 of 909 registers
     - 50.9 ps, 1 of 909 (limit 45.5 ps)
   * - Clock slew, TT
     - 121.2 ps, 57 pins
     - passes
   * - Slew, SS
     - 667 pins, worst 475 ps
     - 295 pins, worst 478.5 ps (scan-enable pins of the lane-0 load registers)
   * - Port buffers
     - 73 inputs
     - 22 ports: both resets and outputs driven by logic
   * - Lane LEF against the top's
     - 11 differences
     - the same
   * - drc
     - 22 of 25 rules
     - 14 of 17 items, most on M4 (vertical width 39,439, vertical spacing 20,210, bend 4,694)

Hold at FF reads -30.6 ps here, where the flow's own report on its extraction read -82.5 ps on the
crossings into ``axil_clk``; those crossings do not appear among sign-off's worst hold paths.
The M4 markers of the drc check were not traced to their cause in this pass.

Retries of the unreported checks with signoff 1.6d
--------------------------------------------------

The routing, lvs, levels and goals checks of run engine-10 were run again on the same database, each
time with no other sign-off run beside it and with swap files of 60 GB and then 85 GB added under
``/var/cache`` (removed afterwards):

.. list-table::
   :header-rows: 1

   * - Command (``signoff run signoff/gcm_engine.toml``)
     - Outcome
   * - ``--only routing,lvs,levels,goals,bench -j 4``
     - bench passed (16 of 16). The routing check ran its tile trials (tiles of 17, 21 and 13.1 um, in
       strips); their reports hold a few dozen markers each. From 21:47 no further tile started for
       22 minutes while the command's own Python process grew from 17 GB to 48 GB (21 GB resident and
       30 GB in swap), about 0.9 GB a minute. It was stopped then, since the engine's ECO route beside
       it (below) was being pushed into swap.
   * - ``--only levels,goals,bench -j 2``
     - ended in 2 minutes: bench and goals pass; levels is open, since the lane's own report says OPEN.
   * - ``--only lvs -j 2``
     - the command's process read the layout's shapes at about 4 GB for 15 minutes, then grew to
       19.6 GB in 7 minutes; stopped to leave the memory to the ECO route.

So levels and goals now have figures, and the goals row is gone from ``signoff/pending``. Routing and
lvs stay as rows of the command: in every attempt the memory was held by the command's own process,
not by the router or the tools it starts, and it grew to many times the size of the files it reads
(a database of 296 MB, a DEF of 155 MB and a shape list of 78 MB).

The M4 markers of the drc check
-------------------------------

The M4 width markers of engine-10 line up on the supply rails: the first ones named, at
(4.02, 200.88), (4.14, 200.88) and (1.44, 200.88) um, lie on the rail at y = 200.88 um (372 rail
pitches of 0.54 um), at the two edges of a VSS via stack from M2 to M5. Listing the supply vias of
the final databases (a scratch session on each ``final.odb``) gives:

.. list-table::
   :header-rows: 1

   * - Level
     - M5 core straps
     - Via from M4 to M5
     - Its box (height x width, um)
     - Count
   * - Engine
     - 0.12 um
     - ``VIA45_1_2_58_58``
     - 0.046 x 0.12
     - 67,695
   * - Lane
     - 0.216 um
     - ``via4_5_216_32_1_1_250_58``
     - 0.024 x 0.216
     - 22,424

The top's stacks thus carry M4 pads 46 nm tall, close to twice the 24 nm minimum that rule M4.W.3
forbids, and the lane's grid, whose stacks are single-cut with 24 nm pads, has no M4.W.3 marker. The
vertical spacing markers start at the same stacks (for example at (9.67, 201.10), next to the VDD
stack at 201.13 um). This traces the markers to the grid rather than to the router; it was not
proven by a rebuild; M5 straps of the lane's width are the change proposed for the next build of the top.

Routing check on engine-11
--------------------------

``signoff run signoff/gcm_engine.toml --only routing --out build/signoff_engine11_routing`` on the
finished engine of run engine-11 (the ECO round, ``runs/engine_eco.rst``), with an 80 GB swap file
added under ``/var/cache`` and a lane route running beside it, ended in 34 minutes. Its Python process
stayed at 2.2 GB and the OpenROAD sessions that it starts at 11 GB at most, so this time the check
ran its tile trials to the end and wrote its report:

.. code-block:: text

   OPEN  routing      4 of 15 items passed, 2021 s
         fail shorts: 17 shorts: _24240_ to net11810 on M2 at 120.321 148.887 um, ...
   figures: wire_length_um=1.1042e+06

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Opens
     - 0 of 54,671 signal nets
   * - Router rules (``violations.txt``)
     - 36 markers: shorts on M2 (6), M3 (11) and M4 (2), end-of-line keep-out on M2 and M3 (9),
       end-of-line spacing (3), metal spacing (4), cut spacing on V3 (1)
   * - Shorts
     - 17
   * - Layers
     - no signal net above M7, no supply net above M9

Most markers lie within 2 um of (120.5, 148.8) um, at the read-data pins of the state macro
``u_state.g_macro[0]`` and the key macro ``u_keys.u_key_high``, where rdata bits short to each other
on M3 and M4. The others lie in the spine at x 121 to 139 um, y 116 to 132 um and y 253 to 255 um.
The router's own report had counted 697 violations after the round's last iteration. The routing row
of ``signoff/pending`` is no longer an item of the command and gives these figures.

Full run of engine-11
---------------------

With the routing check now ending, the finished engine-11 was given every check but lvs in one run,
``signoff run signoff/gcm_engine.toml --only`` with every other check ``-j 4`` (2 h 13 min, beside the
lane's route on twelve threads), with the lane of run lane-9. Its last line:

.. code-block:: text

   SIGNOFF FAIL gcm_engine (not signed off): 20 passed; failed: gatesim, record; open: routing, ir,
   drc, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: lvs

.. list-table::
   :header-rows: 1

   * - Check
     - engine-11
     - engine-10
   * - routing
     - 36 markers, 17 shorts, no opens (above)
     - no report
   * - drc
     - 14 of 17 items fail, M4.W.3 39,244 and M4.S.1 20,382 at the grid's via stacks
     - 14 of 17, M4.W.3 39,439 and M4.S.1 20,210
   * - slack, electrical, clocks
     - as in the run of those checks above
     - see the first table
   * - ir
     - VDD 2.69%, VSS 2.91% (limit 1.6%)
     - the same, in a run of its own
   * - gatesim
     - fails: every test of the final netlist with seed 3
     - pass
   * - record
     - error: ``runs/signoff.csv`` had no row for the engine (written since, below)
     - no report
   * - levels
     - open, the lane's report says OPEN
     - the same
   * - lvs
     - not run here; a run of its own was stopped (below)
     - no report

The gate-level failure is a checker of the lane's RTL, not the design. With Verilator's random start
state of seed 3, the keystream-order assertion of ``ctr_xor`` fires at 3.0 ns, at the third rising
edge of the lane's clock:

.. code-block:: text

   [3000] %Error: ctr_xor.sv:358: Assertion failed in gcm_engine_tb.dut.u_u_lane3.u_ctr: keystream block taken out of order

The reset reaches the lane only at the fourth edge, after the two retiming stages of the top's
synchronizer, the top's ``lane_rst_n`` register and the lane's own, so the lane's ``rst_n`` still
holds its random start value when the assertion samples it. Engine-10 passed with the same RTL, its
netlist giving another random start state. The assertion must start at the first reset, as the one
in ``conn_state`` does. A trial synthesis of the lane with that guard gave 35,406 cells against
35,481, with the guard inside or outside ``SYNTHESIS``: ABC's mapping follows the elaborated netlist
even where the change adds no logic. The guard therefore waits for the next build of the lane, and
the item stands in ``signoff/pending``.

The record check failed because the only run made with ``--record`` (engine-9) was stopped before it
wrote the engine's rows. A run of the checks that give the main figures, ``--only
design,bench,size,slack,power,routing,record --record -j 3`` (45 minutes), then wrote the engine's 12
figures to ``runs/signoff.csv``: power 249.95 mW, wire length 1.104 m, setup -113.6 ps and hold
-11.5 ps, the bench figures and 39,765 synthesized cells. Its routing and slack items repeated the
full run's exactly.

Lvs on engine-11
----------------

``signoff run signoff/gcm_engine.toml --only lvs --out build/signoff_engine11_lvs``, started after
the routing run and beside the lane's route, showed the pattern of engine-10 again: the command's
Python process held about 4 GB while it read the layout's shapes, then grew by about 1 GB a minute.
It reached 113 GB of virtual size (18 GB resident, the rest in the 80 GB swap file) after 68 minutes
and was stopped then, since it was pushing the lane's route into swap. The lvs row stays an item of
the command.

The picture that this run first committed as ``runs/gcm_engine_final.png`` showed the lanes as boxes. It is
now drawn from the GDS of engine-11b by ``scripts/pictures.py`` (``runs/pictures.rst``).

The lane's via cells in the engine's GDS
----------------------------------------

The drc check's M4 markers of engine-11 (M4.W.3, 39,244 in the sampled windows) are edges of 96 nm on
M4, 120 nm apart, at the crossings of the top's M2 rails with its M5 straps. The database has no such
shape there: its via ``VIA45_1_2_58_58`` carries 104 x 24 nm of M4. The lane defines a via of the same
name with 120 x 96 nm of M4 (on its register-file bars), and the GDS merge, which reads the lane's GDS
and then the top's DEF, puts both definitions into one cell of that name. Read back from the GDS of
engine-11:

.. code-block:: text

   VIA_VIA45_1_2_58_58   M4 104x24 and 120x96, V4 24x24, M5 120x46     (engine-11 as streamed)
   VIA_VIA45_1_2_58_58   M4 104x24, V4 24x24, M5 120x46                (restreamed, lane's vias prefixed)
   VIA_VIA45_1_2_58_58   M4 120x96, V4 24x24, M5 120x46                (the lane's GDS)

Every M2-to-M5 stack of the top thus carried a pad that reaches 36 nm beyond the rail on either side,
onto the neighbouring M4 tracks. The earlier reading of these markers in this record and in the
README (pads of the 0.12 um straps' vias) was wrong; the straps' width plays no part.

The GDS rule now copies the lane's GDS with the prefix ``gcm_lane_`` on every cell that the lane
defines (its 16 via cells; the kit's cells, the register-file macro and the lane's top cell keep their
names, ``scripts/gds_prefix.py``) and merges that copy. On the restreamed GDS of engine-11, with
lane-10's layout, the via holds only the top's shape, and the lane cell has the same area on every
layer as the lane's own GDS (a per-layer comparison of the flattened cells, run by hand).

Lvs on the corrected GDS
------------------------

``signoff run signoff/gcm_engine.toml --only lvs --out build/signoff_engine11b_lvs`` on the restreamed
GDS ended in 954 s, its process at about 5 GB, where every attempt on the earlier GDS had outgrown the
machine:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 954 s
           fail shorts: 13 shorts: VDD to net13396, net11927 to u_keys.u_key_high.rdata[37], _03728_ to net16954,
                        _19061_ to net13394, _24194_ to net17533 and 8 more
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: gcm_lane

Opens (0 of 54,673 nets), ports, wells, device layers and the GDS against the database pass. The 13
shorts are the router's (the routing check counts 17 on the database). The lvs row of
``signoff/pending`` is no longer an item of the command.

Sign-off of engine-11 with lane-10
----------------------------------

The engine of this pass is the database of run engine-11 with the GDS streamed again by the corrected
rule, which carries lane-10's layout (run engine-11b in ``runs/runs.csv``) (lane-10 has lane-9's pins, checked pin by pin on the abstracts).
Before its full run the lane's three assertions were started at the first reset (commit f2e26b5, the
reason above); the lane's own full run repeated lane-10's figures exactly with them
(``runs/lane_signoff.rst``). A first run of the checks that read the RTL on this engine passed gatesim's
24 items, seed 3 included, so its pending row was removed. The full run, ``signoff run
signoff/gcm_engine.toml --record -j 12``, took 57 minutes:

.. code-block:: text

   SIGNOFF OPEN gcm_engine (not signed off): 20 passed; open: macros, routing, ir, drc, lvs, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - engine-11 with lane-10
     - engine-11 as first streamed, with lane-9
   * - drc
     - 350 markers of M4.W.3, all inside the lanes; every other judged rule passes
     - 14 of 17 items, M4.W.3 39,244, M4.S.1 20,382 and more (the merged via)
   * - lvs
     - 13 shorts; opens, ports, wells, devices pass (16 min)
     - not reported (outgrew the machine)
   * - routing
     - 36 markers, 17 shorts, no opens
     - the same
   * - macros
     - open: the lane's abstract differs from the one the layout was made with (below)
     - pass
   * - slack
     - setup -114.3 ps on 348 endpoints, hold -11.5 ps at FF on 165
     - setup -113.6 ps on 348, hold -11.5 ps on 142
   * - electrical
     - 76 slew pins at SS, 2 at TT, 1 capacitance pin, 16 port buffers
     - 74 slew pins, the rest the same
   * - clocks
     - port skew 51.2 ps against 45.5 ps
     - the same
   * - ir
     - VDD 2.69%, VSS 2.91% against 1.6%
     - the same
   * - gatesim
     - pass, 24 of 24
     - fails with seed 3
   * - levels
     - open: the lane's report says OPEN
     - the same

The timing figures moved by the lane's views alone: lane-10's timing views replace lane-9's, and the
engine's database is the same.

The 350 markers of M4.W.3 lie inside ``u_lane3`` (x 135 to 137 um, y 47 and 304 to 312 um, the lane's
register files in two mirrored copies). At lane coordinates (7.80, 55.68) um, over
``u_payload.u_ring_low``, the lane's grid puts ``VIA45_1_2_58_58`` from a 0.12 um M5 strap onto the
register file's VSS bar, and that bar is 96 nm of M4 (the macro's LEF), so the via's M4 pad is
120 x 96 nm, four times the minimum width, which the rule forbids. The lane's own drc sampled 36 of its
143 windows and none of these. Trials of the lane's power grid on lane-10's floorplan, in scratch
sessions: ``add_pdn_connect -fixed_vias {VIA45}`` still drew the generated via, ``-dont_use_vias`` left
VDD unconnected, and ``-max_rows 1 -max_columns 1`` draws the kit's one-cut ``VIA45`` (M4 46 x 24 nm)
on each of the 1,184 crossings, with both nets connected. The lane's grid now takes that setting
(``flow/gcm_lane/pdn.tcl``), for its next build; the lane of this pass has the old via.

The macros check compares the lane's abstract with the one the engine's layout was made with.
Engine-11 was placed and routed with lane-9's abstract, whose obstructions on M1 to M5 and on the six
implant layers end at y = 101.405 um; lane-10's end at 101.507 um. Pins and M6 are the same. The
engine is to be rebuilt against the final lane's views.

Own checks on lane-10 and engine-11
-----------------------------------

The project's own checks (``mk/checks.mk``) ran on the final databases of runs lane-10 and engine-11,
with the netlists, parasitics and drop analysis of their sign-off runs, and again after the last
sign-off runs of both levels, with the same figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Scan shift
     - passes through both lane chains and the engine's ten chains
     -
   * - Skew through the hierarchy, ``clk``
     - 260.8 ps at SS, 203.9 ps at FF (``u_keys.u_key_low`` macro clock at 573.7 ps against ``answer_data[101]`` at 834.5 ps)
     - 100 ps
   * - Skew through the hierarchy, ``axil_clk``
     - 108.2 ps at SS
     - 100 ps
   * - Flat timing, ``func``
     - setup -115.6 ps at SS (``s_axis_pay_tdata[22]`` to ``u_dispatch.beat_head[22]``), hold -34.6 ps at FF across the lane boundary
     - 0 ps
   * - Drop at the clock cells through both levels, 1.25 x virus power
     - 4.00% (VSS, 3.64% of it the top's at ``u_lane0``'s pins), the engine's own clock cells 1.02%
     - 2.0%
   * - SLVT share
     - lane 0.2%, engine 2.6%
     - 25%
   * - Channels
     - 5.33 um between lanes, 2.16 um to the spine
     - 12 um

The reset check, which ``make check-reset`` also runs on the final netlists, finds ``scan_out``
unknown from cycle 3 at both levels (405 samples each), because the last flop of each chain has no
reset. Every other watched control output is known. Flat timing reads 5,630 nets across a lane
boundary with the wire of one side only, so its boundary figures are incomplete. The engine of this
pass was placed and routed against lane-9's views.

Run engine-14: the routed top before its ECO round
--------------------------------------------------

Engine-14's route (no violation after iteration 13, ``runs/engine_route.rst``) was finished with
``ENGINE_FINAL_SOURCE=route``, streamed with lane-15's GDS and signed off with lane-15's views
(``-j 8``, 3,881 s, 13.3 GB), to read the new grid, trunk, port registers and macro access strips
before the ECO round. The verdict is SIGNOFF FAIL with 12 checks passed.

.. code-block:: text

   PASS  placement, bench, coverage, mutants, corners, constrained, exceptions, sdc, goals
   PASS  routing, lvs, macros, clocks, levels      (each but for a pending row to remove)
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
         yosys: Cannot add cell `\clock_axil_centre' because a signal with the same name was already created
   FAIL  grid         96 supply pins on no net: clock_root/VDD, clock_root/VSS, ...
   FAIL  parasitics   441 of 53332 loaded nets have no or partial parasitics: clock_root, ...
   FAIL  electrical   slew/func/SS 236 pins over; worst _48852_/Y 462.8 ps
   OPEN  slack        setup/func/SS -92.0 ps on 387 endpoints; hold/func/FF -15.8 ps on 22
   OPEN  drc          M6.W.3 14 markers at the west payload pins, M7.W.3 4 markers at x 106 um, y 276 um

What this run shows:

- Routing, LVS and macro pin access now pass on the top: no violation, short or open, where engine-11b
  had 36 violations, 17 shorts and 13 LVS shorts at the state and key macros' read-data pins. Port
  skew passes too (engine-11b: 51.2 ps against 45.5 ps).
- Every check that reads the final netlist stopped at its first line. The trunk's buffers and their
  output nets were both called NAME (``insert_clock_buffer``), and a netlist cannot hold both. The final
  database has 442 such nets: 48 of the trunk, its levels and trims, and 394 of the input hold cells,
  whose ``insert_buffer`` call gave the buffer and the net the same prefix. That matches the 441 nets
  with partial parasitics. The trunk's nets are now NAME_net and the hold cells' input_hold_netN; the
  tree stage run again twice on engine-16-gr's inputs, with each rename, gives the same figures
  (setup -125.7 ps, hold +3.0 ps, 48,563 cells, offsets +6.0 and -16.1 ps), and its database has no net
  named like an instance. The global route, route and finish were not run again.
- The 48 trunk buffers had no supply. They are dont_touch from the tree stage on, and global_connect
  passes over dont_touch instances. The finish now releases them first.
- Because of the two faults, the top grid's drop, power and the equivalence checks were not measured
  on engine-14. The grid of engine-12g has no sign-off drop figure yet.
- Hold at FF is -15.8 ps on 22 endpoints before any ECO (engine-11b: -11.5 ps on 165 after its round),
  and setup -92.0 ps, on the state macros' write data.

The ECO round on the same route ran its repair steps (1,269 Vt swaps took setup from -92.0 to -48.9 ps
by the flow's extraction with every wire in place, 8 delay cells and 26 upsized for hold, slew pins from
236 to 25, port buffers) and chose 180 of 53,363 nets (0.34%) to route again. Its route session was
killed by the kernel for memory at 27 GB while the sign-off above ran its DRC deck beside it, so the
top's ECO route needs the machine to itself. A second attempt at the route alone (six threads, with only
the top's tree trial beside it) grew to 43 GB within 16 minutes, still in its first iteration, and was
stopped before the machine ran out. Its DEF holds the other 53,183 nets' wires as 2,959,050 blockage
shapes (251 MB, against 87 MB for the DEF itself), which the router keeps for the whole die. The lane's
round, with a DEF of the same kind, peaks at 19 to 20 GB. The top's round needs held shapes only near
the 180 nets it routes, or another way of keeping the rest.

Held shapes near the routed nets only
-------------------------------------

The route session now removes every blockage that lies more than a margin from the free nets'
global-route guides on its own layer (a cut layer counts with the metals on either side), after the
session's global route and before the detailed route (``eco_prune_held`` in ``flow/lib/eco.tcl``).
The removed shapes are put back and pruned again if a later attempt frees more nets. Three runs of
engine-14's route session on four threads:

.. list-table::
   :header-rows: 1

   * - Pruning
     - Blockages kept of 2,869,311
     - Router's memory
   * - 10 um, any layer
     - 2,781,529
     - 15.7 GB at 10% of the first iteration, stopped
   * - 3 um, any layer
     - 2,125,854
     - 29.9 GB at 30% of the first iteration, then killed by a memory guard
   * - 3 um, own layer
     - 1,415,284
     - 24.9 GB at 20% of the first iteration, stopped to keep the lane's round safe

The guides of the 180 nets (3,953 boxes, some nets across the whole die) cover too much of it for a
margin to help much. The router's memory did not follow the held shapes closely either. On the lane's
round of lane-16 the pruning kept 331,105 of 1,950,191 shapes, and its router still peaked at 18.6 GB
(10 to 11 GB in the first iterations, 17.5 GB at the end), against 19 to 20 GB unpruned. The top's
ECO route is still open.

The pruning also broke the lane. Sign-off of lane-16 (``runs/lane_signoff.rst``) found 75 shorts and 7
LVS shorts between the 20 rerouted nets (``net2418``, ``net3318``, ``net3319`` and others) and held
nets whose shapes had been removed, mostly on M4 and on layers other than the guides' own. The router
leaves its guides and their layers more than the pruning allowed for, so the pruning was taken out
again, and the route session holds every shape as before. A route of the changed nets on the routed
database itself, with the other nets' wires in place, is the next thing to measure for the top.

Route of the changed nets on the routed database
------------------------------------------------

We measured the detailed router on engine-14's routed database with its own wires in place. A test
session (not part of the flow) put 150 HB1 delay cells at the data pins of flops spread over the
spine, legalized only them, removed the wires of the 300 nets they touched, ran the global router's
incremental pass (13 s) and then ``detailed_route`` on eight threads.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 1,643
     - 30 min 53 s
   * - 1
     - 156
     - 30 min 16 s
   * - 2
     - 73
     - 2 min 9 s
   * - 3
     - 25
     - 2 min 7 s
   * - 4
     - 25
     - 1 min 39 s

The session peaked at 28.9 GB and was killed in iteration 5, after 83 minutes, by the memory guard,
when the lane's ECO route started beside it. Whether it converged, and how many untouched nets it
changed, was not measured. The first two iterations each pass over the whole die at about the cost
of a full route's first iteration, however few nets are bare, so a route of the top's changed nets
takes about an hour on eight threads. It fits in memory, where the held-shape session did not, and
the round now routes this way at both levels (``eco_route_session``).

Run engine-18, before its ECO round
-----------------------------------

Engine-18 is the first top built and routed on the signed-off lane (lane-16c's final views; its
stages up to the route read lane-16-cts's), with run g's tree (``runs/engine_clock_tree.rst``) and
the route of ``runs/engine_route.rst`` (20 router violations left at the west pins). Its routed
database was finished as it is (``ENGINE_FINAL_SOURCE=route``, scripts at 4e9aa3f) in a folder of
its own, and ``signoff run signoff/gcm_engine.toml -j 4`` was started on it beside the ECO round.
The memory guard stopped that run after 35 minutes, when the ECO round's route and the run's own
jobs left under 3 GB free, and after 18 checks had reported. Routing, clocks, macros, antenna and
the constraint checks then ran on their own (``--only ... --out build/signoff/gcm_engine_part2``,
two cores). DRC was not run.

The trunk naming fault of engine-14 is gone, so every check that reads the netlist ran for the first
time since engine-11b, and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Engine-18, before the ECO round
   * - design, size, bench, coverage, placement, corners
     - pass
   * - structure, equiv, rtl, crossings, gatesim
     - pass (the netlist checks that stopped on engine-14)
   * - grid, parasitics
     - pass (engine-14: 96 supply pins on no net, 441 nets with partial parasitics)
   * - power, ir
     - pass; static drop at virus power VDD 0.53%, VSS 0.63% (limit 1.6%; engine-11b 2.69% and 2.91%)
   * - macros
     - pass
   * - lvs
     - 2 shorts at the west payload pins, where the route ended with violations
   * - electrical
     - 188 slew pins at SS (worst 442.1 ps at ``place13633/A``), 15 ports without a buffer
   * - slack
     - setup -116.3 ps at SS on 436 endpoints (``desc_data[64]`` to ``u_dispatch.held_empty``), hold
       -1.7 ps at FF on 2 endpoints
   * - clocks, sdc, constrained, exceptions
     - pass
   * - routing
     - 3 shorts at the west payload pins (x 6.9 to 9.3 um, y 198 to 204 um), on M2, M3 and M4
   * - drc, mutants, record
     - not run

The worst setup path runs from ``desc_data[64]`` through two stacked delay cells (``hold19892``, an
HB4, and ``input_hold18529``) and a NOR2x1 that drives 14.3 fF with 222 ps of slew. Next come the
writes into the state macros (``state_release_lane[0]`` to ``u_state.g_macro[1]`` ``wd_in[1]``,
-75.6 ps, with the 40 ps macro lead of this tree) and the segment outputs
(``u_dispatch.out_index[3]`` to ``m_axis_seg_tdata[43]``, -69.5 ps). The drop figures are the first
on the grid of engine-12g at virus power, with each lane counted at its Liberty power, so they are
estimates as the run notes.

The reset check (``scripts/reset_xcheck.py`` on this final netlist with lane-16c's) fails on one
sample. At cycle 3, the last cycle of the 4-cycle ``rst_n``, ``scan_out[7:0]`` (the lanes' chains)
and ``scan_out[9]`` (the top's ``axil_clk`` chain) are unknown, and from cycle 4 every bit is known.
Traced in the netlist, each lane's ``rst_n`` comes from the top's register ``lane_rst_n`` (through
an inverter and a buffer), so a lane's chain end is reset one ``clk`` cycle later than when the lane
is checked alone. Either the lane reset must assert without that register, or the minimum length of
``rst_n`` in the integration notes must grow by a cycle. ``scan_out[9]`` also shows a fault of the
script: it judges every bit of ``scan_out`` by ``rst_n``'s length in ``clk`` cycles, while the
second top chain is reset by ``axil_rst_n``, whose minimum is four ``axil_clk`` cycles (cycle 7).
Neither was changed in this run.

The ECO round on the same route
-------------------------------

The round (``flow/gcm_engine/eco.tcl`` at a17c9cc, eight threads) read setup -108.3 ps at SS by the
flow's extraction. The Vt swaps (1,481, then 1,635 kept) took it to -60.9 ps. The delay cell trim
found no cell to take down, since the cells on the failing paths had less than 10 ps of hold to give.
Hold repair added 65 delay cells and upsized 6, slew repair sized up 99 drivers, and 14 ports got a
buffer. Before its route the round read hold +5.0 ps at FF, and its judge at SS (one corner a
session, as sign-off) read setup -60.9 ps on 118 endpoints (``u_dispatch.out_index[3]`` to
``m_axis_seg_tdata[43]``) with no slew or capacitance pin. The round touched 375
of 52,996 signal nets (0.71%, limit 1%). Their route on the whole routed block stopped once on
DRT-1231 (``sv_ready[3]`` SE without an access point) and started again. It then left 5,784
violations after iteration 0 (22 minutes), 2,541 after iteration 1 (25 minutes), and 2,452, 2,297
and 2,284 after iterations 2 to 4, 1,248 of them shorts on M2 to M4. It was stopped there as not
converging, at 23.4 GB (peak 26.3 GB). Lane-16c's round routed its 91 nets clean in the same way,
and engine-14's test with 300 bare nets left 25 after iteration 4. The stopped session wrote no
report, so the cause was first guessed at the crowded west pins. The round therefore has no routed
result, and the ECO figures above stand before its route.

The same route input was later routed again to the end of iteration 1, with a report (eight threads,
its own folder). It repeated the first run's counts exactly (5,784 after iteration 0, 2,541 after
iteration 1) and showed where they lie:

.. code-block:: text

   y\x     0    20    40    60    80   100   120   140   160
    260     8    40    26    38    63    54    64    34    14
    240     0    12     2     1    81   160   160   113    30
    180   165    13     8     5     5     0    13     0     0
    120     0     0     4    44    45   149   219   107     6
    100     0     5    39    73    86    31    50    42    11

Most violations lie in the spine's bands beside the lanes' pin fields (y 100 to 145 um and 240 to
275 um), where the round's sized drivers of the lanes' inputs stand, and 165 at the west pins. In
2,086 of the 2,541 a net of the round meets a net kept from the route, in 257 a net whose wires were
given back after a Vt swap, and in only 23 two kept nets. Not one of the 52,619 kept nets changed its
path length: the router keeps every wire it reads, so the round's nets had to find room in the bands
without moving their neighbours, and could not. Of the 102 cells that the round placed or moved, 13
stand at the west pins; the rest stand in the bands. The route session now probes with one
iteration, frees the kept signal nets that the round's nets meet (1,017 in this report), and routes
them all together, up to 5% of the signal nets.

Drop at the clock cells through both levels
-------------------------------------------

``scripts/clock_ir.py`` was run on the drop analyses of lane-16c's sign-off and engine-18's (the route
before its ECO round). Every clock buffer and clock gate of both levels now stays well inside the
limit of 2.0% at 1.25 times virus power, against 4.00% on lane-10 and engine-11.

.. code-block:: text

   gcm_engine VDD: worst 0.532% at virus power
   gcm_engine VSS: worst 0.631% at virus power
   clock buffers and gates: 1121 in the lane, 1660 in the engine's own logic
   where    rail  total %  lane %  cell
   engine   VSS     0.789   0.000  clkbuf_2_0_0_clock_tap_west_row_net_regs
   u_lane0  VDD     0.561   0.557  macro_clock_buffer_3
   CLOCK CELL IR PASSED

The lanes' worst clock cell takes 0.557% from the lane's own grid and about 0.004% from the top's at
the lane's pins, where engine-11's grid gave 3.64%. The drop maps in ``runs/ir_maps/`` were not
redrawn from these analyses. The figure must be taken again on the release rebuild.

Engine-21 before its ECO round
------------------------------

Engine-21's route (clean after iteration 8) was finished as it is and signed off with ``-j 4`` in a
folder of its own, beside its ECO round and then its ECO route. When the ECO route's probe and the
sign-off's routing checks met, free memory fell to 2.1 GB and the memory guard stopped the sign-off
after 23 of its checks, so routing, antenna, DRC, mutants and the record did not report.

.. list-table::
   :header-rows: 1

   * - Item
     - engine-18 before its round
     - engine-21 before its round
   * - Setup at SS (func)
     - -116.3 ps, 436 endpoints
     - -83.0 ps, 362 endpoints (``u_dispatch.out_index[1]`` to ``m_axis_seg_tdata[94]``)
   * - Hold at FF
     - -1.7 ps, 2 endpoints
     - -4.8 ps, 20 endpoints (``u_regs.counter[154]`` to ``counter[190]`` SI)
   * - Slew pins at SS
     - 188 (worst 442.1 ps)
     - 199 (worst 556.2 ps at ``u_dispatch.g_job[1].earlier[121]`` SE)
   * - Ports without a buffer
     - 15
     - 15
   * - LVS
     - 2 shorts at the west pins
     - clean (only the stale pending row fails)
   * - Clock slew at TT
     - passes
     - 28 pins over 60 ps, worst 185.9 ps at ``u_tags.capture[6]`` CLK
   * - Netlist checks, grid, parasitics, power, ir, macros, constraints
     - pass
     - pass

The clock slew misses are the flops of ``u_tags.g_capture[0]`` that its tree reached over 100 um of
leaf wire, which the gate clones of engine-22-cts take out. The worst slew pins sit on the scan enable
of ``u_dispatch.g_job[1]``'s registers.


Engine-23, the mended RTL laid out anew
---------------------------------------

Engine-23 is the top of the RTL with the four mends of ``runs/function_defects.rst``, built from an
empty build folder on lane-17's views. The release compare of the dispatcher's first mend now leads the
tree-stage paths (``tag_release_conn[6]`` to ``u_state.issued_zero``, -12.1 ps at SS), and the global route
read -29.9 ps at SS with no overflow, against -32.6 ps on engine-21. The route was clean after iteration
7 in 54 minutes on twelve threads (``runs/engine_route.rst``).

The ECO round stopped twice before it finished, and each stop mended the round's script:

* The new sizing step left 240 resized cells where they stood, and the extraction after it failed with
  ``[ERROR ODB-0390] order_wires failed: net net18113, shorts to another term``: a wider cell covered a
  kept net's wire point. Sized cells are now legalized before the extraction, as new cells were already.
* The slew and capacitance step upsized 60 drivers and took hold at FF from +5.0 to -23.2 ps
  (``pay_data[203]`` SI), with no hold pass after it. A hold pass now follows that step. It added one delay
  cell and read -11.7 ps on the extraction after it.

.. code-block:: text

   eco: start setup -115.7 ps (ss), hold -2.7 ps (ff), 199 slew and 0 capacitance pins
   eco: after vt swaps setup -46.1 ps (ss), hold -2.7 ps (ff), 170 slew and 0 capacitance pins
   eco: after sizing setup -31.5 ps (ss), hold -2.7 ps (ff), 170 slew and 0 capacitance pins
   eco: after hold, second pass setup -31.4 ps (ss), hold 5.0 ps (ff), 170 slew and 0 capacitance pins
   eco: after slew and capacitance setup -31.4 ps (ss), hold -23.2 ps (ff), 0 slew and 0 capacitance pins
   eco: after hold behind the slew repair setup -31.4 ps (ss), hold -11.7 ps (ff), 0 slew and 0 capacitance pins
   eco: after port buffers setup -31.4 ps (ss), hold -11.7 ps (ff), 0 slew and 0 capacitance pins
   eco: 445 of 53544 signal nets to route again (0.83%, limit 1.00%)

The remaining hold miss was not taken further in this round.

The round's route session probed with one iteration (3,434 violations), freed the 1,112 kept signal nets
that the round's nets met, and routed 1,557 nets (2.91% of the signal nets) again. Its first iteration read
16,029 violations. The next attempt stopped on ``[ERROR DRT-1231] Pin u_lane2/ld_data[292] does not have
access point``, on which the session released every net of that pin's instance, the lane macro
``u_lane2`` (1,314 nets). The attempt after that routed 2,871 nets in nine iterations (31,162, 17,510,
16,904, 16,105, 16,039, then 16,029 four times) in 32 minutes at a peak of 26.8 GB, and ended with 16,029
violations in the session's own report. The session ended without an error, so the merge, the finish,
the GDS and the views ran on it, and the full sign-off ran on that final layout (``-j 8``, 2,144 s,
14.8 GB).

.. code-block:: text

   eco: 3434 violations in build/gcm_engine/route_eco_route_probe_drc.rpt, 1112 kept signal nets meet the free ones
   eco: 1557 nets routed again, 2.91% of the signal nets
   [INFO DRT-0199]   Number of violations = 16029.
   [ERROR DRT-1231] Pin u_lane2/ld_data[292] does not have access point
   eco: 2871 nets routed

Engine-23's sign-off: SIGNOFF FAIL, 25 checks passed, 4 N/A, 2 failed (slack, electrical) and 3 open
(drc, clocks, record). Routing reads no violation, short or open on the 53,544 signal nets, LVS passes,
and the router's figure is 0, although the route session's own report held 16,029 violations; the
difference was not traced. Function, netlist, grid, IR (VDD 1.26%, VSS 1.36% against 1.6%), power
(254 mW at virus, TT) and port skew (23.2 ps at SS against 45.5 ps) pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Cause
   * - slack
     - setup -33.6 ps at SS on 20 of 26,920 endpoints (-0.21 ns in all), ``u_dispatch.newest[3]`` to
       ``m_axis_seg_tdata[116]``; hold passes at every corner (+4.9 ps at FF), so the pending hold row
       no longer applies
     - the path crosses the spine twice: a BUFx10 drives 109 um to a NAND2 and an OA21 drives 74 um to the
       output register, all SLVT already
   * - electrical
     - slew: 2 pins at 321 and 322 ps against 320 ps; port_buffers: ``scan_out[8]``
     - the round read both pins under the limit; ``scan_out[8]`` is the QN of ``m_axis_seg_tlast``'s
       register, which also feeds two gates, and the round judged outputs by their driver alone
   * - clocks
     - slew 92.7 ps at TT against 60 ps on 37 register clock pins (``state_release``)
     - seven leaf buffers 50 to 100 um from their registers, at the spine's west edge
   * - drc
     - M6.W.3 54 markers, M7.W.3 6, in the sampled windows
     - the tree stage's trunk rule doubles the width on M6 and M7, which their width table forbids (1,
       5, 9 and more times the minimum): every marker lies on a ``clock_trunk`` net
   * - record
     - core area, setup, cells and endpoints differ from the recorded figures
     - the recorded figures are engine-11b's

Engine-23b: engine-23's route with the round mended by its sign-off
-------------------------------------------------------------------

Engine-23b runs the ECO round again on engine-23's route (the same ``route.odb``), with a step for each
cause of engine-23's sign-off misses (``flow/gcm_engine/eco.tcl``):

* The trunk rule ``clock_trunk`` takes the minimum width on M6 and M7 and keeps its double spacing. The
  wires keep their centre lines; the round's first extraction read setup -115.8 ps where the flow's
  extraction of the doubled trunk read -115.7 ps.
* Seven leaf buffers whose registers saw more than 60 ps of clock slew at SS move to the middle of their
  registers (50 to 99 um) and become BUFx12f; their nets are routed again.
* After sizing, setup paths are rebuffered by ``repair_timing``, and nets of a setup path under 10 ps that
  run more than 50 um to a single load get a BUFx6f repeater halfway. The rebuffering stopped after three
  buffers on ``[ERROR RSZ-0074] Failed to build tree from global routes`` (net18115), although the router
  took the resized cells' nets again first; 41 wires were repeated.
* The slew repair aims at 310 ps, in eight passes.
* Outputs whose net feeds more than the port get a buffer beside their pin (37 outputs: ``scan_out[8]``
  and 36 registered outputs whose register also drives the next scan input).
* The round may route 2% of the signal nets again.

The first attempt aimed the slew repair at 300 ps in four passes: it sized 279 drivers and still left
8 pins over 320 ps, so it was stopped before its route and run again as above. An attempt before that
stopped on the RSZ-0074 of the rebuffering, which now ends the step with a note.

.. code-block:: text

   eco: start setup -115.8 ps (ss), hold -2.7 ps (ff), 199 slew and 0 capacitance pins
   eco: 7 leaf buffers moved for registers over 60.0 ps of clock slew at ss
   eco: after vt swaps setup -33.3 ps (ss), hold -27.3 ps (ff), 170 slew and 0 capacitance pins
   eco: 41 long wires on setup paths repeated
   eco: after sizing setup 6.3 ps (ss), hold -27.3 ps (ff), 170 slew and 0 capacitance pins
   eco: after hold, second pass setup 6.6 ps (ss), hold -6.0 ps (ff), 170 slew and 0 capacitance pins
   eco: 227 drivers sized up, 16 pins still over a limit
   eco: after slew and capacitance setup 6.6 ps (ss), hold -23.3 ps (ff), 0 slew and 0 capacitance pins
   eco: after hold behind the slew repair setup 6.6 ps (ss), hold -11.8 ps (ff), 0 slew and 0 capacitance pins
   eco: after port buffers setup 6.6 ps (ss), hold -11.8 ps (ff), 0 slew and 0 capacitance pins
   eco: 824 of 53633 signal nets to route again (1.54%, limit 2.00%)

The hold figure after the Vt swaps (-27.3 ps, from -2.7 ps) came with the moved clock leaves, and the
hold passes took it back. The last hold miss is again ``pay_data[203]`` SI, at -11.8 ps by the round's
extraction, which reads the new delay cell's nets without wires; on engine-23 the round read -11.7 ps
there and sign-off +4.9 ps.
