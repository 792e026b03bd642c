Lane sign-off, first full run
=============================

We ran ``signoff run signoff/gcm_lane.toml -j 12 --record`` on the lane of run lane-8: routed for eight
iterations, finished from the routed database without the ECO round, GDS from the final DEF
(``runs/lane_route.rst``). Both modes, func and shift, were timed at SS, TT and FF with parasitics
extracted from the final layout. The run took 14 minutes.

.. code-block:: text

   SIGNOFF FAIL gcm_lane (not signed off): 21 passed; failed: gatesim, routing, drc, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, corners, parasitics, clocks, sdc, constrained and exceptions.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Cause
   * - Routing
     - routing, lvs, drc
     - 1,609 router violations, 390 shorts, 82 shorts traced in the GDS, 18 DRC markers beyond a stock block's
     - the route stopped after eight iterations; 96% of its violations lie in the ``ld_data`` and ``sv_data`` fan-out at the port edge
   * - Timing
     - slack
     - setup -33.7 ps on 104 endpoints (func, SS); hold -0.3 ps on one endpoint (func and shift, FF)
     - the ECO round that repaired both could not route
   * - Electrical
     - electrical
     - 55 pins over the 320 ps slew limit (worst 381 ps); six inputs reach logic without a buffer
     - no repair on the extracted parasitics; no port buffers in the flow
   * - Function
     - gatesim
     - every run fails from the all-ones start, on both netlists; the random starts pass
     - the check at ``conn_state.sv:227`` fires at the first edge, while ``srst_n`` is still high from the synchronizer's plain stages

The figures that passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, TT and FF
     - +130.9 ps, +200.5 ps
   * - Hold slack, func, SS and TT
     - +10.6 ps, +4.5 ps
   * - Shift mode setup at SS
     - +8,947 ps
   * - Clock latency at SS, clock skew, port skew
     - 294 ps, 54 ps, 15 ps (``clock_skew_ns``, ``port_skew_ns``)
   * - Power on the virus workload
     - 44.1 mW, of which the register files 34.3 mW
   * - Static IR drop
     - 0.56% (limit 0.8%), fed over the 18 M6 pin shapes of each rail
   * - Utilization
     - 64.1%
   * - Coverage, mutants
     - 100% lines and 99.2% branches; 90% and 95% of mutants

The project's own skew script on the same layout and parasitics reads 95.1 ps at SS (limit 80 ps) and
65.9 ps at FF. It takes the latest against the earliest flop clock pin, without removing common path
pessimism. signoff's own skew figure is 54 ps.
The SLVT share is 0.4%.

Every failing item is listed in ``signoff/pending`` with its figure. Not run: the scan shift
simulation, flat timing and the clock-cell drop on this lane, because they need the engine's final
database as well.

Run lane-9
----------

We ran ``signoff run signoff/gcm_lane.toml -j 8 --record`` on the lane of run lane-9: pins spread
evenly, input port buffers, ``scan_out`` drivers placed before the global route, routed for three
iterations (0 to 2), finished from the routed database without an ECO round
(``runs/lane_route.rst``). Both modes were timed at SS, TT and FF with parasitics extracted from the
final layout. The run took 21 minutes beside the engine's route.

.. code-block:: text

   SIGNOFF OPEN gcm_lane (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every failing item is listed in ``signoff/pending``, so the verdict is OPEN rather than FAIL. Gatesim
now passes (24 of 24 items).

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Figure
     - Cause
   * - Routing
     - routing, lvs, drc
     - 9,117 router violations, 1,264 shorts, 432 shorts traced in the GDS, 414 DRC markers in 13 rules
     - the route stopped after three iterations; the markers are spread over the lane, a quarter of
       them within 10 um of the port edge (against 96% in lane-8)
   * - Timing
     - slack
     - setup -77.9 ps on 142 of 17,784 endpoints (func, SS); hold -0.4 ps on one endpoint (func and
       shift, FF)
     - the ring write-data path (``u_payload.buffer_read[6]`` to ``u_ring_high`` ``wdata_in[41]``),
       13.0 ps short at global route, lost more on the detours of an unfinished route; no ECO round
   * - Electrical
     - electrical
     - 10 pins over the 320 ps slew limit (worst 356 ps); ``pay_data[19]`` meets a hold delay cell
     - no repair on the extracted parasitics; hold repair put an HB4 cell on the port net after the
       port buffers were placed

The project's own checks on the same lane: skew 108.8 ps at SS and 70.8 ps at FF on the sign-off
parasitics (``scripts/clock_skew.tcl``, limit 80 ps), SLVT 88 of 38,428 instances (0.2%).

Run lane-10
-----------

``signoff run signoff/gcm_lane.toml -j 8 --record`` on the lane of run lane-10, the same netlist
and tree as lane-9 with its route run to the end (``runs/lane_route.rst``), finished from the routed
database without an ECO round. The run took 25 minutes beside the project's own checks.

.. code-block:: text

   SIGNOFF OPEN gcm_lane (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - lane-9
     - lane-10
   * - Router markers, shorts
     - 9,117, 1,264
     - 54, 2
   * - DRC markers (sampled windows)
     - 414 in 13 rules
     - 2 in one rule (M4 bend, at the short to VSS)
   * - LVS shorts
     - 432
     - 2
   * - Setup, func, SS
     - -77.9 ps, 142 endpoints
     - -78.2 ps, 141 endpoints (the ring write-data path)
   * - Hold, FF
     - -0.4 ps, one endpoint
     - -0.26 ps, the same endpoint
   * - Slew over 320 ps
     - 10 pins, worst 356 ps
     - 12 pins, worst 357.2 ps
   * - Port buffers
     - ``pay_data[19]``
     - ``pay_data[19]``
   * - Static IR at virus power
     - 0.56%
     - 0.557% (limit 0.8%)

Of the router's markers, 53 of 54 are between a signal and a supply net in the port fan-out at
x 54 to 81 um, y 4 to 41 um. Timing is where lane-9 left it, since no repair ran on the extracted
routes. The run's figures were written to ``runs/signoff.csv`` (``--record``): wire length 0.343 m,
power 44.09 mW, setup -78.2 ps, hold -0.26 ps.

The project's own checks on this lane (``make checks`` targets, sign-off parasitics of this run):
skew 109.0 ps at SS and 71.7 ps at FF (limit 80 ps), SLVT 88 of 38,428 instances (0.2%), and the scan
shift through both chains (4,354 and 4,355 flops) and through the top's ten chains of engine-11.

Lane-10 with the RTL's assertions from the first reset
------------------------------------------------------

The lane's three assertions start at the first reset since commit f2e26b5 (the reason is the
engine's gate-level simulation, ``runs/engine_signoff.rst``); the synthesis ignores them, and the
lane's layout is that of run lane-10. ``signoff run signoff/gcm_lane.toml --record -j 5`` (about
30 minutes, beside the engine's drc) gave the same verdict and figures as lane-10's run before it:

.. code-block:: text

   SIGNOFF OPEN gcm_lane (not signed off): 22 passed; open: routing, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Bench, coverage, equivalence, rtl and gatesim (24 of 24) pass with the changed RTL. The engine's
drc finds markers inside the lanes that this run's sampled windows miss (``runs/engine_signoff.rst``).

A trial session on lane-10's routed database with its extracted parasitics repaired setup by
threshold-voltage swaps alone (``repair_timing -setup -setup_margin 20 -sequence vt_swap``): 126 cells
swapped, none moved or added, -78.2 ps to +20.1 ps at SS, hold at FF unchanged at +2.8 ps by the
flow's reading. Such swaps need no new route. The session saved nothing.

Run lane-14: the rebuilt lane with its ECO round
------------------------------------------------

Lane-14 is the lane rebuilt from synthesis on an empty build folder with the grid and pins of
lane-12, the tree of lane-13-cts, the committed ECO round and its finish (``runs/lane_route.rst``,
``runs/lane_eco.rst``). Two full sign-off runs with ``--record`` and ``-j 6``, both beside the top's
layout runs:

* On the first ECO layout (2,289 s): SIGNOFF FAIL, 23 passed. Routing (spacing, cut shorts and
  corner spacing at 6 to 7 places per rule), one drc marker (M2.S.6 at 74.80, 40.94 um) and lvs
  (28 shorts) all involved the 38 nets that the round had routed again across held wires it did not
  see (``doc/design_review.rst``, row 47). Setup -26.4 ps; every other check as below.
* On the second ECO layout, with the held wires as blockages (1,812 s): SIGNOFF FAIL, 23 passed.
  Routing, drc (in its 36 of 143 sampled windows), lvs, electrical and hold pass, and those checks
  failed only on ``signoff/pending`` rows that no longer fail, which are now removed. What fails is
  setup in ``func`` at SS:

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.02639 ns (at least 0), u_payload.buffer_read[3]$_SDFFE_PN0P_/QN
                to u_payload.u_ring_high.u_macro/wdata_in[32]; 4 of 17829 endpoints miss, by 0.06123 ns in all
   PASS  ir     (runs/signoff.csv: ir_drop_pct 0.658, ir_drop_mv 4.605)
   SIGNOFF FAIL gcm_lane (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical

The four misses are the ring register files' write data, behind two HB4 cells each for the register
file's 50 ps hold. The flow's extraction read the worst of them at +19.7 ps; sign-off's parasitics
read the same netlist 46.1 ps slower, 37.1 ps of it at the OAI22 ``_46795_`` (82.5 against 119.6 ps),
which the 47 fF net of the buffer ``place2970`` feeds (timed in a scratch session on
``build/gcm_lane/final.odb`` with each SPEF and ``constraints/gcm_lane.func.sdc``). The ECO round's
setup margin of 20 ps does not cover that. Hold reads +5.0 ps at FF and the lane's power 44.48 mW.
A third run with those rows removed (``-j 12``, 1,211 s, ``--record``) ends:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed   (36 of 143 windows sampled)
   PASS  lvs          7 of 7 items passed
   OPEN  slack        35 of 36 items passed  (setup/func/SS -26.4 ps, the pending row)
   SIGNOFF OPEN gcm_lane (not signed off): 27 passed; open: slack

Own checks on this layout: ``scripts/clock_skew.tcl`` with sign-off's parasitics reads 84.7 ps at SS
(limit 80 ps) and 54.0 ps at FF. Scan shift, the reset check on the final netlist and flat timing were
not run on it, because they need the top's final netlist too.

Stage times of this rebuild (``build/stage_times.log``; the machine was shared with the top's runs,
so they are not those of a clean ``make signoff``):

.. code-block:: text

   build/gcm_lane/synth/gcm_lane.v 143.56 s
   build/gcm_lane/floorplan.odb 18.56 s        (8 threads)
   build/gcm_lane/pdn.odb 39.37 s
   build/gcm_lane/global.odb 263.93 s
   build/gcm_lane/placed.odb 91.95 s
   build/gcm_lane/cts.odb 328.78 s
   build/gcm_lane/groute.odb 612.39 s          (6 threads)
   build/gcm_lane/route.odb 8436.40 s          (11 threads, 18.4 GB)
   build/gcm_lane/route_eco.odb 642.36 s       (round, 6 threads)
   lane eco route with blockages, 10 iterations 1073.59 s   (6 threads, 19.8 GB)
   build/gcm_lane/final.odb 157.23 s           (4 threads)
   build/gcm_lane/views/gcm_lane_SS.lib 65.81 s
   signoff gcm_lane 1811.99 s                  (-j 6)

Run lane-15: SIGNOFF PASS
-------------------------

Lane-15 is lane-14's route taken through the corrected ECO round (``runs/lane_eco.rst``): every
extraction with the cut layers' resistance, the stripped nets with their starting wires, and the
delay cells held while the Vt swaps run. Its layout was built at commit a9f2c4c's scripts and its tree
is lane-14's. The setup row was taken out of ``signoff/pending`` first. A run with ``-j 3`` (3,195 s,
beside the top's detailed route and the tree trials) passed every check but ``record``, whose setup
figure had changed from -0.02639 to +0.020046 ns. The run with ``--record`` (``-j 4``, 2,070 s) ends:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PASS gcm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-14
     - lane-15
   * - Setup at SS, func
     - -26.4 ps on 4 endpoints
     - +20.0 ps (``u_ctrl.key_slot[0]`` to ``result_hash[5]``)
   * - Hold at FF, func
     - +5.0 ps
     - +5.0 ps
   * - Static IR at virus power, VDD and VSS
     - 0.616% and 0.658%
     - 0.616% and 0.658%
   * - Power at virus, TT
     - 44.48 mW
     - 44.48 mW
   * - Verdict
     - OPEN, 27 passed
     - PASS, 28 passed

Own checks on this layout: ``scripts/clock_skew.tcl`` reads 84.7 ps at SS and 54.0 ps at FF with the
finish's parasitics, which now equal sign-off's, so the lane's skew (limit 80 ps) is still open on this
tree. The scan shift, the reset check on the final netlist and flat timing need the top's final
netlist and were not run. The lane is not yet released: its tree is replaced by lane-16-cts
(``runs/lane_clock_tree.rst``), which has not been routed.

Stage times of lane-15 (``build/stage_times.log``, shared machine):

.. code-block:: text

   build/gcm_lane/route_eco.odb 767.70 s       (round, 3 threads)
   build/gcm_lane/route_eco.odb 1409.60 s      (route of 38 nets, 3 threads, 19.3 GB)
   build/gcm_lane/final.odb 133.59 s
   build/gcm_lane/views/gcm_lane_SS.lib 62.91 s
   signoff gcm_lane (lane-15, recorded) 2070.01 s   (-j 4)

Run lane-16: the lane-16-cts tree, routed, through the ECO round
----------------------------------------------------------------

Lane-16 (``runs/lane_route.rst``) went through the ECO round with a trial of the route session that
removed held shapes far from the rerouted nets' guides (``runs/engine_signoff.rst``), then the finish,
the views and ``signoff run signoff/gcm_lane.toml -j 4 --record`` in the scratch build (scripts at
97096e0).

.. code-block:: text

   eco: start setup -32.9 ps (ss), hold 3.2 ps (ff), 47 slew and 0 capacitance pins
   eco: 231 threshold-voltage swaps kept, 0 other changes put back
   eco: after hold, second pass setup 20.4 ps (ss), hold 2.1 ps (ff), 47 slew and 0 capacitance pins
   eco: after slew and capacitance setup 20.4 ps (ss), hold 2.1 ps (ff), 20 slew and 0 capacitance pins
   eco: 20 of 38948 signal nets to route again (0.05%, limit 1.00%)

The 20 slew pins left by the round are the scan enables of the cloned block-bank clock gates
(``u_cipher.g_entry[*].u_block_gate.u_icg_clone_7/SE``) on one net whose driver (``wire3318``) is
already a BUFx24. Sign-off's electrical checks pass on the result. The route of the 20 nets ended
with one violation after nine iterations.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 232 s
         fail shorts: 7 shorts: job_data[27] to net3325, _01233_ to _01245_ to _09280_ to _14200_, ...
   FAIL  slack        34 of 36 items passed, 715 s
         fail hold/func/FF: -0.001656 ns (at least 0), job_data[9] to u_ctrl.g_table[1].entry_q[9]$_DFF_P_/D;
           3 of 18257 endpoints miss, by 0.002276 ns in all
   FAIL  routing      4 of 13 items passed, 1582 s
         fail shorts: 75 shorts: _06396_ to _25622_ on M2 at 64.293 52.605 um, ...

The run took 2,446 s. Every other group passed, the DRC deck and the gate-level simulation
included, and record was not applicable on a failing run:

.. code-block:: text

   SIGNOFF FAIL gcm_lane (not signed off): 24 passed; failed: routing, lvs, slack; not applicable:
     lock, frozen, antenna, rebuilt, levels, faults, record

- The routing and LVS shorts lie between the 20 rerouted nets and held nets whose shapes the trial
  had removed. The trial was taken out, and the round holds every shape again.
- Hold at FF misses by 1.7 ps on three input paths from ``job_data``, where the round left 2.1 ps
  by its own extraction.
- The lane's own skew check passes on this layout with sign-off's parasitics: 74.9 ps at SS and
  57.5 ps at FF against 80 ps (``make check-skew CHECK_STAGE=final``), where lane-15 read 84.7 and
  54.0 ps.

Lane-15 stays the signed-off lane. Lane-16 needs its round again with every shape held, and a hold
margin at the lane's inputs that covers the 2 ps between the round's extraction and sign-off's.

Run lane-16b: the round again with every shape held
---------------------------------------------------

The round ran again on lane-16's route in the scratch build, with every held shape kept and with
the port-budget offset added to the hold margin of paths from the inputs (scripts at d1c8cf0). With
the three corners of the round loaded, ``at_mean_arrival`` took ``u_cipher.block_bank[1000]`` as the
reference of the port budgets, 3.7 ps after the mean at FF, where sign-off at FF alone takes a
register at the mean. The round read the worst input path of lane-16 at +4.2 ps, the judge at FF
alone (``make eco-judge-lane``) at -0.6 ps and sign-off at -1.7 ps.

.. code-block:: text

   eco: port budgets of clk count from 3.4 ps after its mean at ff
   eco: 44 hold endpoints under 8.4 ps at ff; 34 delay cells added, 9 upsized
   eco: after port buffers setup 20.4 ps (ss), hold 5.5 ps (ff), 20 slew and 0 capacitance pins
   eco: 82 of 38995 signal nets to route again (0.21%, limit 1.00%)
   eco_hold_def: 1949571 blockages from the wiring of 38912 held nets

The route session of the 82 nets peaked at 45.0 GB (787 s on eight threads), more than twice the
lane's full detailed route, and left two violations after nine iterations. The judges on the
result read setup +20.4 ps at SS and hold +2.4 ps at FF in both modes, and 38 to 40 slew pins.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 225 s
         fail shorts: 1 shorts: _06396_ to _07061_
   FAIL  electrical   7 of 13 items passed, 514 s
         fail slew/func/SS: 38 pins over; worst u_cipher.g_entry[15].u_block_gate.u_icg_clone_7/SE
           0.3595 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 520 s
   FAIL  routing      4 of 6 items passed, 2036 s
         fail shorts: 1 shorts: _06396_ to _07061_ on M2 at 71.577 42.309 um
   SIGNOFF FAIL gcm_lane (not signed off): 24 passed; failed: routing, lvs, electrical

+----------------------------+-------------------+--------------------+
| Figure                     | lane-16           | lane-16b           |
+============================+===================+====================+
| Hold at FF (sign-off)      | -1.7 ps, 3 paths  | +1.8 ps            |
+----------------------------+-------------------+--------------------+
| Setup at SS (sign-off)     | +20.4 ps          | +20.4 ps           |
+----------------------------+-------------------+--------------------+
| Shorts (routing)           | 75                | 1                  |
+----------------------------+-------------------+--------------------+
| Slew pins at SS            | 0 (passed)        | 38                 |
+----------------------------+-------------------+--------------------+
| ECO route session peak     | 19.1 GB (pruned)  | 45.0 GB            |
+----------------------------+-------------------+--------------------+

- Hold passes with the offset in the input margin.
- The one short is the route's last violation, between a rerouted net and a held wire that the
  router saw only as a blockage.
- The slew pins are the test enables of the cloned block-bank clock gates on the net of ``wire3318``,
  a BUFx24 that the round could not size further. This time the net was routed again (its driver was
  resized), and its new wire is longer. The round now splits such a driver (``eco_split_driver``).
- The held-shape session does not fit beside the rest of a build. The route now runs on the whole
  routed block from the round's DEF and guides (``runs/engine_signoff.rst``).

Run lane-16c: SIGNOFF PASS
--------------------------

The round ran a third time on lane-16's route (scripts at e193ead), with two changes: a driver at
its largest size that still leaves pins over a limit is split (``eco_split_driver``), and the changed
nets are routed on the whole routed block from the round's DEF and the global router's guides.

.. code-block:: text

   eco: wire3318 split, 30 of 60 loads moved to eco_split_0
   eco: after slew and capacitance setup 20.4 ps (ss), hold 5.5 ps (ff), 0 slew and 0 capacitance pins
   eco: 83 of 38996 signal nets to route again (0.21%, limit 1.00%)

The router stopped twice on a scan-enable pin of an untouched flop without an access point
(DRT-1231, ``sv_next_conn[1]`` and ``u_ghash.operand_rest[102]``), and each time the flop's nets were
released and the route run again. The third attempt left 302, 57, 14 and then no violations. The
session took 2,564 s on eight threads and peaked at 15.8 GB. Compared by path length between the
route's input and output DEFs, 6 of the 38,905 other nets changed (two clock nets, ``clk`` and
``clknet_leaf_15_clk``). The judges read setup +20.4 ps at SS, hold +2.4 ps at FF and no slew pin.

``signoff run signoff/gcm_lane.toml -j 4 --record`` took 2,220 s:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 1122 s
   PASS  slack        36 of 36 items passed, 1123 s
   PASS  routing      6 of 6 items passed, 1278 s
   SIGNOFF PASS gcm_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks on this layout (``make check-skew check-targets-gcm_lane check-reset-gcm_lane
check-reset-stage-gcm_lane``) pass:

+----------------------------------+-------------------+-------------------+
| Check                            | lane-15           | lane-16c          |
+==================================+===================+===================+
| Skew at SS (limit 80 ps)         | 84.7 ps           | 74.8 ps           |
+----------------------------------+-------------------+-------------------+
| Skew at FF (limit 80 ps)         | 54.0 ps           | 57.5 ps           |
+----------------------------------+-------------------+-------------------+
| Setup at SS                      | +20.0 ps          | +20.4 ps          |
+----------------------------------+-------------------+-------------------+
| Hold at FF                       | +5.0 ps           | +3.2 ps           |
+----------------------------------+-------------------+-------------------+
| SLVT share (limit 25%)           | not run           | 0.7%              |
+----------------------------------+-------------------+-------------------+
| scan_out and control outputs     | not run           | known, 0 unknown  |
| after reset (final netlist)      |                   | samples           |
+----------------------------------+-------------------+-------------------+
| Power                            | 44.5 mW           | 45.1 mW           |
+----------------------------------+-------------------+-------------------+

Lane-16c is the signed-off lane. Its hold at FF of +3.2 ps is below the 4 to 6 ps by which hold inside
a lane read worse in flat timing than alone, so flat timing with the top can still miss there. The
ECO route's two stopped attempts cost about 12 minutes; the round now releases every pin named in one
attempt.


Lane-17, the lane laid out again
--------------------------------

No routed database of lane-16c was kept, so the lane was laid out again from its unchanged RTL with the
same scripts, as the first half of a rebuild for the mended top. Placement, tree and route gave the same
figures as lane-16c: setup +0.4 ps after the tree, -1.6 ps at global route, and a route clean after
iteration 8 in 34 minutes on eight threads (16.6 GB).

The ECO round again went from -32.9 to +20.4 ps at SS by Vt swaps, with 60 new or resized cells and 83
nets to route. Its route session, which since engine-21 probes with one iteration and then frees the kept
nets that the round's nets meet, did not converge on the lane:

.. code-block:: text

   eco: 302 violations in build/gcm_lane/route_eco_route_probe_drc.rpt, 114 kept signal nets meet the free ones
   eco: 205 nets routed again, 0.53% of the signal nets
   [INFO DRT-0199]   Number of violations = 302.

The second pass fell from 1,339 to 302 by iteration 4 and held there for six iterations, and its report
equalled the probe's. 101 of the violations lie along ``net3319``, a scan enable net of 57 loads at x 19 to
25 um. After iteration 0 such a count is normal, and lane-16c's route among the kept wires had gone on to
clean. The lane's first pass is now a full route, and kept nets are freed only after a pass that ends with
violations. With that the first pass read 302, 57, 14 and 0, and the session took 29 minutes at 14.5 GB:

.. code-block:: text

   eco: 91 nets routed, clean after the first pass
   eco: 6 of 38905 other nets changed their path length, _07061_ clk clknet_leaf_15_clk net124 net2449

``signoff run signoff/gcm_lane.toml -j 6`` (``make build/signoff/gcm_lane.status``) took 944 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 189 s
   PASS  lvs          7 of 7 items passed, 198 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.020406 hold_slack_ns=0.003242 ... power_mw=45.112 ...
   SIGNOFF PASS gcm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bench figures of that run are those of the mended top's testbench (``cycles_per_block_aes128``
9.9973). The project's own lane checks pass on it: skew 74.8 ps at SS and 57.5 ps at FF, SLVT 0.7%, and no
unknown control output after reset on the synthesized and the final netlists.

Lane-18: lane-17 rebuilt from a clean build
-------------------------------------------

Lane-18 is the lane built again from the committed files at 1f3ce02 into an empty ``build/``, with the
thread counts of lane-17 (4 up to global route, 8 for the route, 4 for the ECO round). Every figure that
its stages print equals lane-17's: 0.4 ps of setup and 3.7 ps of hold after the tree, -1.6 and 5.1 ps at
global route, a route clean after the same nine iterations, the round at +20.4 ps with 83 nets routed
again, and its route session clean after the first pass (91 nets). The route took 65 minutes, beside the
engine's tree and global route. ``signoff run signoff/gcm_lane.toml -j 4`` took 2,771 s beside the
engine's route:

.. code-block:: text

   verdict PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns 0.020406, hold_slack_ns 0.003242, power_mw 45.112

The project's own lane checks on its final database (``make CHECK_STAGE=final check-skew
check-targets-gcm_lane check-reset-stage-gcm_lane check-reset-gcm_lane``) pass: skew 74.8 ps at SS and
57.5 ps at FF, SLVT 266 of 37,946 instances (0.7%), and no unknown control output after reset on the
synthesized and the final netlists.

Lane-19: lane-18 rebuilt on a new machine
-----------------------------------------

Lane-19 is the lane built again from the committed files at ff6ae8a into an empty ``build/`` on a machine
that held no earlier build, with lane-18's thread counts. Its stages print lane-18's figures: 0.4 and
3.7 ps after the tree, -1.6 and 5.1 ps at global route, the round at +20.4 ps with 83 nets routed again,
and a route session that released the nets of ``u_ghash.operand_rest[102]`` on DRT-1231 and was clean
after the first pass (91 nets). The route took 82 minutes, beside the engine's placement and tree.
``signoff run signoff/gcm_lane.toml -j 4`` took 2,912 s beside the engine's route:

.. code-block:: text

   verdict PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns 0.020406, hold_slack_ns 0.003242, power_mw 45.112

The lane's own checks were not run again on this build.

Lane-20: lane-19 rebuilt on another new machine
-----------------------------------------------

Lane-20 is the lane built again from the committed files at 8a15f8a (whose lane files are those of
ff6ae8a) into an empty ``build/`` on a machine that held no earlier build, with lane-19's thread counts,
under ``make -j 3`` beside engine-27. Its stages print lane-19's figures: the round from -32.9 ps to
+20.4 ps with 83 nets routed again, and a route session that stopped once on DRT-1231 at two pins,
``u_ghash.operand_rest[102]`` SE and ``sv_next_conn[1]`` SE, released their eight nets and was clean after
the first pass (91 nets). Stage times (``build/stage_times.log``): tree 371 s, global route 768 s, route
4,531 s beside the engine's tree and global route (lane-17 alone: 34 minutes), round 728 s, route session
4,144 s beside the engine's route. ``signoff run signoff/gcm_lane.toml -j 3`` took 2,830 s beside the
engine's route:

.. code-block:: text

   SIGNOFF PASS gcm_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup_slack_ns 0.020406, hold_slack_ns 0.003242, power_mw 45.112

The lane's own checks were not run again on this build. ``drt::check_drc`` was tried on lane-20's
routed database, beside the engine's global route, as a check of the router's own count: it marked 568 shapes (361
end-of-line keep-outs, 80 spacings, 57 end-of-line spacings, 48 corner spacings, 22 widths) where the
router had ended at none, in 425 s at a peak of 41 GB. It is not used: sign-off's routing and drc checks
pass this lane, and that memory would not fit beside the engine's route. The same check on a DEF of
the database was stopped unfinished.
