ECO round on the routed lane
============================

Run lane-11 was to be the ECO round (``flow/gcm_lane/eco.tcl``, ``make build/gcm_lane/route_eco.odb
ROUTE_THREADS=8``) on the full route of run lane-10, whose sign-off had left setup at -78.2 ps, hold
at -0.26 ps, 12 slew pins and one port buffer (``runs/lane_signoff.rst``). It was stopped in its route,
and lane-10 stays the lane of this pass.

Repair
------

The session read lane-10's extracted routes at -78.2 ps of setup (-922.8 ps in all) at SS, as sign-off
does, and at +2.8 ps of hold at FF, where sign-off reads -0.26 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``repair_design``
     - 4 slew violations, 3 buffers in 4 nets
   * - ``repair_timing -setup -setup_margin 20``
     - 214 endpoints; 122 cells resized (120 of them by threshold voltage, 2 up), 3 buffers, 1 clone,
       2 pin swaps; +20.1 ps at the end, the ring write-data path included
   * - ``repair_timing -hold -hold_margin 8``
     - 101 endpoints under the margin, 101 delay cells
   * - Port buffers
     - 1 input (``pay_data[19]``, the item of sign-off's list)
   * - Legalization
     - 229 new or resized cells (228 moved, at most 36.5 um), 506 nets routed again

Route
-----

The route of the changed nets was bounded at iterations 0 to 4. Its first attempt stopped in its first
iteration on a pin without an access point (DRT-1231, ``u_payload.buffer_data[606]/SE``), on a flop the
round had not touched; the wires of that flop's four nets were removed and the route ran again:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
   * - Violations
     - 4,677
     - 2,131
     - 1,928

Each iteration took 20 to 25 minutes on eight threads at about 19 GB. The round was stopped 1 h 45 min
in, during its fourth iteration: with two iterations left it could not come near the 55 violations of
lane-10's twenty-iteration route, and a lane with some 1,900 router violations would have traded the
setup miss for more shorts in the routing and lvs checks. Nothing of the round was kept.

Changes for the next round
--------------------------

- 120 of the 229 changed cells only changed their threshold voltage. Their footprint, pins and wires
  stay the same, yet their nets were taken up and routed again (about half of the 506). The legalization
  of ``flow/lib/eco.tcl`` now locks a cell whose new master has the same size, pin shapes and routing
  obstructions as its old one (``eco_same_footprint``: true for NAND2xp5 in L, R and SL and for
  DFFHQNx1 in L and R, false for BUFx2 against BUFx4 and for NAND2xp5 against NAND2x1), and does not
  count it as changed.
- The lane's ECO route takes the twenty iterations of its full route.
- The port-buffer step counts a macro or block pin as logic. On engine-11 it now lists the same
  16 ports as sign-off (``scan_in[7:0]`` and ``scan_out[7:0]``, which meet the lanes' scan pins with no
  buffer between), where it listed none before; that was checked in a session that did not save.

Run lane-11b: the incremental round on lane-10
----------------------------------------------

Run lane-11b is the ECO round of ``flow/gcm_lane/eco.tcl`` on the full route of run lane-10. Its steps
come in a fixed order, and each one is written out, extracted again in a session of its own and read
back at SS and FF before the next:

- setup by threshold-voltage swaps alone (``repair_timing -sequence vt_swap``), every cell kept in
  place,
- hold, with one delay cell at each endpoint under 5 ps at FF, the smallest that lifts it to the
  margin, and on the new parasitics a second pass that upsizes such a cell instead of adding one,
- slew and capacitance, by sizing each driver over a limit up within its family and Vt,
- buffers on the ports that still meet logic,
- legalization of the new and resized cells alone, and a route of the nets they touch.

The round stops before its route when the route would touch more than 1% of the signal nets. A route
that large is a new route of the block: lane-11 touched 506 of 39,478 nets (1.3%) and engine-11 2,107
of 54,671 (3.9%), and both damaged the routes around them. On engine-11's starting route the rule
stopped the round at 1.13% (``runs/engine_eco.rst``).

Four tool faults shaped the round:

- ``repair_design`` with the global router started stopped with RSZ-0074 on a buffer of its own
  (``load_slew175``), so slew repair sizes drivers itself.
- A Vt swap with the global router not started crashed in its callbacks (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``), so the router is started before the first edit.
- The detailed router on the routed lane first passes over the whole die. For the 54 nets of this
  round that pass grew past the 14 GB limit 10% in (killed at 14.7 GB, 28 minutes into the route on three
  threads). The route now runs in a session of its own on a DEF written by the round, with every
  other net made special so that neither router moves it. That router drops the wires of special
  nets when it writes its result, so only the routed nets are spliced back into the round's DEF.
- A Vt swap keeps the cell's footprint, but its nets lose their wires in the tool: 305 nets after the
  125 swaps. Their wiring is spliced back from lane-10's own DEF.

Steps
~~~~~

Each row is timed as sign-off does it, one mode and corner to a session on the step's extraction
(the judge sessions of ``make eco-judge-lane``): setup and slew at SS in func, hold at FF. The shift
figures equal the func ones at FF. Times include the step's extraction. The round took 12 minutes
up to its route, at most 5.6 GB with the extraction beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Setup at SS
     - Hold at FF
     - Slew pins
     - Time
   * - lane-10 as routed
     -
     - -78.2 ps, 142 endpoints
     - -0.26 ps, 1 endpoint
     - 12
     - 1.5 min
   * - Vt swaps
     - 125 swaps kept, 1 put back (its pins differ)
     - (+13.2 ps)
     - (-9.16 ps, 2 endpoints)
     - (10)
     - 3.5 min
   * - Hold, two passes
     - 16 delay cells (13 HB1xp67 L, 2 HB1xp67 R, 1 HB2xp67 R), 3 of them upsized in the second pass
     - (+14.0 ps)
     - (+1.56 ps)
     - (10)
     - 4 min
   * - Slew and capacitance
     - 4 scan flops on long nets, SDFHx1 to SDFHx2
     - (+14.0 ps)
     - (+1.56 ps)
     - (0)
     - 2 min
   * - Port buffers and legalization
     - 1 buffer (``pay_data[19]``); 21 cells placed, at most 26.6 um from where they were put
     - (+14.0 ps)
     - (+1.56 ps)
     - (0)
     - 2 min
   * - Route and splice
     - 54 of 39,495 signal nets (0.14%), 1,115 um of new wire; 305 nets given back their wires
     - -15.6 ps, 1 endpoint
     - +1.5 ps
     - 0
     - 19 min

The figures in parentheses are too good. From the swaps on, the 305 stripped nets carried no wires in
the extraction, and those are the nets of the swapped cells on the critical paths. The last row is
sign-off's own reading of the finished lane.

The first step's extraction gives the same parasitics as the flow's extraction of ``route.odb`` (the
files differ in their date alone) and the same worst paths as lane-10's sign-off:
``u_payload.u_ring_high.u_macro/wdata_in[41]`` for setup and
``u_cipher.u_round_key_store.u_sram_low.u_macro/wdata_in[19]`` for hold.

The round's own session, on the flow's constraints with both modes merged, read setup 9 ps better than
the judge after the swaps (+22.2 against +13.2 ps) and hold 3.4 ps better after the delay cells (+5.0
against +1.56 ps). The hold margin of 5 ps therefore leaves the lane less than 2 ps at sign-off, short
of the 4 to 6 ps that flat timing takes from it.

One delay cell was enough at every endpoint. The first pass judged each cell right after inserting
it, with no parasitics on its new net, and three read 10 to 17 ps worse once extracted
(``u_cipher.block_bank[182]/SI`` from +17.8 to +0.5 ps). The second pass upsized those three.

Route of the changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The route session (four threads, 17 minutes, 6.8 GB) held 39,441 nets and routed 54: 38 whose pins
changed and 16 new ones. Pin access over the whole lane took 3.5 minutes and each iteration about
6.5, since every iteration still passes over the whole lane.

.. code-block:: text

   eco: 54 nets to route, 39441 held
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Recheck              1

A first try with twenty iterations was stopped in its second iteration, since each one took 8 minutes
on three threads. The router counts no marker between held nets, so lane-10's own 54 markers are not
in these figures.

After the splice, every net but the 54 has exactly the wiring of lane-10 (the same number of wire
entries, net by net, over all 39,441 held nets), and every signal net has wires. The lane was then
finished from this database (``make build/gcm_lane/final.odb LANE_FINAL_SOURCE=route_eco``; 2 minutes).

The route of lane-11b ran before the correction that gives the 305 stripped nets their wires ahead of
the route, so those nets were neither held nor obstacles while the 54 were routed, and their wires
were spliced in afterwards. Shorts between them and the new wires are possible, and no routing or drc
check has been run on lane-11b. The round as committed splices them in before the route, which has not
been run end to end.

Sign-off figures
~~~~~~~~~~~~~~~~

``signoff run signoff/gcm_lane.toml --only timing,electrical --out build/signoff_eco -j 4`` on the
finished lane-11b (fresh extraction by sign-off, both modes at SS, TT and FF; 17.5 minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 251 s
   FAIL  electrical   13 of 15 items passed, 251 s
           fail pending/slew/*/SS: nothing fails under the pending row gcm_lane:electrical:slew/*/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row gcm_lane:electrical:port_buffers: remove the row
   FAIL  slack        35 of 38 items passed, 252 s
           fail pending/hold/func/FF: nothing fails under the pending row gcm_lane:slack:hold/func/FF: remove the row
           fail pending/hold/shift/FF: nothing fails under the pending row gcm_lane:slack:hold/shift/FF: remove the row
           fail setup/func/SS: -0.01555 ns (at least 0), u_payload.buffer_read[6]$_SDFFE_PN0P_/QN to u_payload.u_ring_high.u_macro/wdata_in[41]; 1 of 17784 endpoints miss, by 0.01555 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 252 s
   PASS  clocks       10 of 10 items passed, 1051 s
   PASS  constrained  19 of 19 items passed, 1051 s
   PASS  exceptions   3 of 3 items passed, 1050 s
   PASS  sdc          20 of 20 items passed, 1053 s
   SIGNOFF FAIL gcm_lane (not signed off): 6 passed; failed: slack, electrical; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - lane-10
     - lane-11b
   * - Setup, func, SS
     - -78.2 ps, 141 endpoints
     - -15.6 ps, 1 endpoint
   * - Setup, func, TT and FF
     - +129.4 and +203.2 ps
     - +145.4 and +213.2 ps
   * - Hold, FF (func and shift)
     - -0.26 ps, 1 endpoint
     - +1.5 ps
   * - Hold, SS and TT
     - +14.8 and +6.2 ps
     - +16.6 and +9.7 ps
   * - Slew pins over 320 ps
     - 12 at SS
     - none
   * - Capacitance
     - pass
     - pass
   * - Port buffers
     - ``pay_data[19]``
     - pass

The four pending rows that now fail are rows under which nothing fails any more, which is the
round's gain on hold, slew and port buffers. The one setup miss is the ring write-data path of
lane-10's worst endpoint, with the swapped cells' wires back in place. It carries three HB4xp67 delay
cells from the global-route stage's hold repair (``hold4231`` to ``hold4233``, 181, 202 and 186 ps at
SS), which the round neither removes nor sizes down.

Open
~~~~

- Setup misses by 15.6 ps on one endpoint. The swap step must be judged with the swapped nets' wires
  in place (its extraction lacked 305 of them, so it read +13.2 ps), and the delay cells on that path
  should be sized down where hold allows.
- The hold margin must be set on the sign-off modes, or raised by the 3.4 ps that the flow's
  constraints read better, to leave the lane the 4 to 6 ps that flat timing takes.
- Routing, drc and lvs were not run on lane-11b.
- The committed round (splice of the stripped nets before the route, and the merge session) has not
  run end to end; lane-11b's route was resumed from the round's step database after the killed route,
  with the same 54 nets.

Run lane-14: the committed round end to end
-------------------------------------------

The committed round ran end to end for the first time on the full route of run lane-14 (no violation
after iteration 7), through ``make ECO_THREADS=6 build/gcm_lane/route_eco.odb`` with the top's
detailed route on eight threads beside it. Each step is extracted again in a session of its own:

.. code-block:: text

   eco: start setup -65.6 ps (ss), hold 2.3 ps (ff), 29 slew and 0 capacitance pins
   eco: 71 threshold-voltage swaps kept, 6 other changes put back
   eco: after vt swaps setup 8.8 ps (ss), hold 2.0 ps (ff), 29 slew and 0 capacitance pins
   eco: 17 hold endpoints under 5 ps at ff; 17 delay cells added, 0 upsized
   eco: after hold setup 8.8 ps (ss), hold 3.4 ps (ff), 29 slew and 0 capacitance pins
   eco: 2 hold endpoints under 5 ps at ff; 1 delay cells added, 1 upsized
   eco: after hold, second pass setup 8.8 ps (ss), hold 5.0 ps (ff), 29 slew and 0 capacitance pins
   eco: 1 drivers sized up, 0 pins still over a limit
   eco: after slew and capacitance setup 8.8 ps (ss), hold 5.0 ps (ff), 0 slew and 0 capacitance pins
   eco: port buffers on 0 inputs and 0 outputs (BUFx4_ASAP7_75t_R)
   eco: 19 new or resized cells; 71 cells changed only their threshold voltage and stay
   eco: 38 of 39263 signal nets to route again (0.10%, limit 1.00%)
   eco: 181 nets of swapped cells take back their wires

The route of the 38 nets, with the other 39,225 held, left 15 violations after its first iteration
and none after its second (5 min 9 s on six threads, 4.8 GB). The splice and the merge wrote
``build/gcm_lane/route_eco.odb``. The round took 642 s, the route 386 s and the merge about a minute.
Most of the 18 delay cells sit on scan inputs (``SI``), whose hold at FF is judged in the shift mode,
and three on the ring register files' write and read addresses. The figures above are the flow's own
(``constraints/gcm_lane.flow.sdc``, placement-free extraction of each step); sign-off's follow in
``runs/lane_signoff.rst``.

Run lane-15: the round judged with every wire in place
------------------------------------------------------

Lane-14's sign-off missed setup by 26.4 ps on four ring write-data endpoints that the round had read at
+8.8 ps or better. We traced the gap on the final layout and on the round's step databases:

- The merged database is read from DEF, and a technology read from LEF carries no via resistance. The
  finish's extraction of lane-14's final layout read +11.2 ps; the same extraction with the kit's cut
  resistances (``setRC.tcl``) reads -26.4 ps, as sign-off's parasitics do, to the tenth of a picosecond.
- Inside the round, the tool strips the wires of every net whose cells it changed, put-back changes
  included. The step after the swaps extracted 181 such nets as bare pins: ``net4345`` into
  ``wdata_in[32]`` read 5.0 fF there and 7.8 fF on the final layout, and the path +19.9 ps.
- The tool's swap on each of those paths was an HB4 hold cell to a BUFx4, which the round puts back
  as a change of footprint, and it tried nothing else on them (six put back in each of two passes).

The round now extracts every step from a DEF in which the stripped nets have their starting wires,
every extraction sets the cut resistances (``extract_kit_parasitics``), and delay cells are held while
the swaps run. Run lane-15 is the round on lane-14's route with those changes, on three threads beside
the top's detailed route:

.. code-block:: text

   eco: start setup -65.6 ps (ss), hold 2.3 ps (ff), 29 slew and 0 capacitance pins
   eco: 77 threshold-voltage swaps kept, 0 other changes put back
   eco: build/gcm_lane/route_eco_1.spef extracted and read in 79 s, 184 stripped nets with their starting wires
   eco: after vt swaps setup 20.1 ps (ss), hold 2.3 ps (ff), 29 slew and 0 capacitance pins
   eco: after hold, second pass setup 20.1 ps (ss), hold 5.0 ps (ff), 29 slew and 0 capacitance pins
   eco: after port buffers setup 20.1 ps (ss), hold 5.0 ps (ff), 0 slew and 0 capacitance pins
   eco: 38 of 39263 signal nets to route again (0.10%, limit 1.00%)

The route of the 38 nets ended with no violation. The finish's report reads setup +20.1 ps at SS on
the new extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-14, flow
     - lane-14, sign-off
     - lane-15, flow
   * - Setup at SS, worst
     - +8.8 ps (round), +11.2 ps (finish)
     - -26.4 ps on 4 endpoints
     - +20.1 ps (round and finish)
   * - Vt swaps kept
     - 71
     -
     - 77
   * - Hold at FF
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - Round, route and merge
     - 642, 1074 and about 60 s
     -
     - 768, 1410 (three threads) and about 60 s
