Lane routing
============

The lane routes on M2 to M6 from the clock tree database (``flow/gcm_lane/global_route.tcl``, then
``route.tcl``). M6 keeps the floorplan's obstructions over the free third, so the router sees only
the two used bands of every period.

Global route
------------

The first global route used the platform's 25% layer adjustment and ended with 110 overflows after
50 extra iterations (9 min 23 s):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              257875        147656           57.26%             1 /  1 /  6
   M3              302515        199383           65.91%             0 /  2 / 25
   M4              283727        147624           52.03%             1 /  1 / 15
   M5              222958         82775           37.13%             0 /  3 / 61
   M6              123472         43844           35.51%             1 /  0 /  3
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 5%

Every overflow box lay between y = 2 um and y = 17 um, in the fan-out of the 1,414 pins on the bottom
edge (``sv_data``, ``ld_data`` and their capture registers). Away from the edge no layer was above
66%. We stopped before detailed routing and cut the adjustment to 10%:

.. code-block:: text

   M2              303318        146930           48.44%             0 /  0 /  0
   M3              359516        196331           54.61%             0 /  0 /  0
   M4              325986        137073           42.05%             0 /  0 /  0
   M5              256776         64339           25.06%             0 /  0 /  0
   M6              157348         35342           22.46%             0 /  0 /  0
   Total          1402944        580015           41.34%             0 /  0 /  0

Repair on the global routes then resized 86 cells, added 9 setup buffers and 57 hold buffers. The
worst setup path left (-4.4 ps at SS) writes ``u_payload.u_ring_low.u_macro/wdata_in[14]`` from the
ring read pointer, which drives 14 loads through two BUFx3 stages at 220 ps of slew and then passes
two HB4 delay cells that hold repair put there at the placement stage. Detailed routing was started
on this database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Clock tree
     -
     - +2.7
     - 0
     - +5.0
     - 38,346
   * - Global route, 25% adjustment
     - 110
     -
     -
     -
     -
   * - Global route, 10% adjustment, repaired
     - 0
     - -4.4
     - -4.4
     - +5.0
     - 38,425

Detailed route
--------------

The first detailed route ran on eight threads beside the engine's own runs and was cut off at the
end of a session after six iterations. The second ran on ten threads from the same global-route
database and repeated the first one's counts exactly:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 35,517
     - 14
   * - 1
     - 13,699
     - 18
   * - 2
     - 12,114
     - 16
   * - 3
     - 4,194
     - 13
   * - 4
     - 2,839
     - 8
   * - 5
     - 2,162
     - 5
   * - 6
     - 1,896
     - 5
   * - 7
     - 1,753
     - 3
   * - 8 to 11
     - 1,637, 1,469, 1,071, 783
     - 4 to 7 each
   * - 12 to 16
     - 760, 739, 695, 680, 660
     - 6 to 9 each

After the eleventh iteration the count fell by 2 to 5% an iteration. The last table of the
router's own count, after iteration 13, puts most of what is left on M2 to M4:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     34      0     19      0      0
   EOL                  0     20      0     24      0     12      0      6      0
   Metal Spacing        2     14      0    169      0     12      0      3      0
   Recheck              0     13      0     13      0      2      0      0      0
   Short                0     31      5     40      1     39      2      9      2
   eolKeepOut           0     69      0     66      0    105      0     27      0

At that pace the router's limit of 64 iterations would have taken about four more hours, so the run
was stopped, and the flow now stops the router after eight iterations and writes its DRC report
every other iteration, which shows where the violations lie. The routed lane of this pass therefore
carries the violations that the router leaves. The ECO round's route is bounded at four iterations.

The DRC report after iteration 6 (1,896 violations) places them. Binned by position, 92% lie within
10 um of the bottom edge, nearly all of them between x = 40 and 100 um, where the ``ld_data`` pins stand 72 nm apart and
the ``sv_data`` pins 48 nm apart, against 86 nm over the whole edge. Most of the rest lie at the top
edge above the same columns:

.. list-table::
   :header-rows: 1

   * - Region
     - Violations
   * - y < 10 um, x 40 to 100 um (``ld_data``, ``sv_data`` fan-out)
     - 1,715
   * - y < 10 um, elsewhere
     - 27
   * - y > 95 um
     - 73
   * - elsewhere
     - 81

The commonest are M3 spacing (293), M4 end-of-line keep-out (271) and M3 shorts (192). The fix is in
the lane's pin placement: spread the load and save buses over the edge at the average pitch and keep
the capture registers back from the pins, then route again. Not done in this pass.

Routed database and ECO round
-----------------------------

The bounded route (run lane-8, twelve threads) ended after iteration 8 with 1,637 violations, 96%
of them within 10 um of the bottom edge. On the parasitics extracted from it, setup at SS read
-33.7 ps on 56 endpoints (``u_payload.u_ring_low.u_macro/wdata_in[14]`` again) and hold at FF
+0.6 ps. The ECO round repaired both in memory:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -33.744 |     -120.1 |     -387.7 |     56 | u_payload.u_ring_low.u_macro/wdata_in[14]
    final |       0 |      17 |        1 |      0 |     0 |    +0.0% |    1.665 |        0.0 |        0.0 |      0 | result_hash\[45\]$_DFF_P_/D
    final |       0 |     109 |            0 |    +0.1% |   8.009 |   0.000 | u_cipher.block_bank[608]$_DFF_P_/SI
   eco: 134 new or resized cells
   eco: 282 nets routed again

Its route then stopped on a pin without an access point, on a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin ld_hold\[258\]$_DFF_P_/SE does not have access point

With that net's wires removed the route ran again and stopped on another untouched pin
(``u_cipher.block_bank[2276]$_DFF_P_/D``). Each attempt cost about five minutes, so the round was
stopped, and the lane of this pass is finished from the routed database without it
(``LANE_FINAL_SOURCE = route`` in the Makefile). Its timing is therefore the routed figure above,
not the repaired one, and the ``scan_out`` drivers that the round adds are not in this lane.

Run lane-9: pins spread evenly
------------------------------

Run lane-9 took in the even pin pitch and the input port buffers of the trial in
``runs/lane_pin_spread.rst``, and places the two ``scan_out`` drivers before the global route
(``flow/gcm_lane/global_route.tcl``), so that the routed lane has them without the ECO round.

.. list-table::
   :header-rows: 1

   * - Stage
     - Overflow
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placed (ideal clock)
     -
     - +2.3
     - 0
     - -9.5
     - 35,475
   * - Clock tree
     -
     - +0.7
     - 0
     - +5.0
     - 38,366
   * - Global route, 10% adjustment
     - 0
     - -13.0
     - -13.0
     - +5.0
     - 38,428

Hold repair at the tree stage inserted 1,508 buffers, and 55 more on the global routes. The setup
miss left at global route is the ring write-data path again, from ``u_payload.buffer_read[6]`` to
``u_payload.u_ring_high.u_macro``. Skew at SS on the tree database, from placement parasitics, reads
108.6 ps in ``scripts/clock_skew.tcl`` (``u_ctrl.g_slot_hash[0].hash_q[55]`` at 260.3 ps against
``u_cipher.block_bank[726]`` at 369.3 ps), against 96.0 ps in run lane-7.

A first detailed route with a limit of twelve iterations, on eight threads beside the engine's route,
took 39 minutes for iteration 0 (34,393 violations) and 48 for iteration 1 (12,312), and had 10,958
at 70% of iteration 2 after 25 minutes. It was stopped there together with the engine's route, which
ran in the same job. The route of this pass is bounded at iterations 0 to 2.

The bounded route ended with 9,741 markers in its violation report (``route_drc.rpt``): metal spacing
3,334, end-of-line keep-out 3,114, shorts 1,500, end-of-line spacing 739 and cut spacing 590. A
quarter of them (2,446) lie within 10 um of the port edge, most at x 60 to 80 um, and the rest are
spread over the lane. Its log was overwritten when a later make call started the route again, which
was stopped at once. The counts after iterations 0 and 1 (34,393 and 12,312, the same as in the
stopped twelve-iteration run) were read from its log before that.

Run lane-10: the route run to its end
-------------------------------------

Run lane-10 routes the global-route database of run lane-9 with a limit of twenty iterations, on
twelve threads with no other route beside it (the engine's sign-off runs shared the machine). It
ended after the twentieth iteration in 4 h 17 min with 55 violations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0, 1, 2
     - 34,393, 12,312, 9,741
     - 30, 36, 36
   * - 3, 4
     - 2,220, 1,140
     - 30, 15
   * - 5 to 9
     - 695, 547, 427, 382, 340
     - 6 to 7 each
   * - 10 to 14
     - 279, 178, 149, 126, 119
     - 5 to 7 each
   * - 15 to 19
     - 96, 73, 81, 66, 55
     - 6 to 10 each

Of the 55, 53 are between a signal and a supply net: 48 M3 spacing markers, and a few end-of-line
and short markers on M2 to M4, all at x 54 to 81 um and y 4 to 41 um, where the port fan-out meets the
grid's via stacks to the M5 straps. The late iterations ran on few threads at a time (14 min of CPU
for 5.6 min of elapsed time at iteration 10), so more threads would not have shortened them much.

The ECO round was not run on this route before its sign-off, to leave time for it; the lane of this
pass is finished from the routed database, as before (``LANE_FINAL_SOURCE = route``).

An ECO round was started on this route as a trial, beside its sign-off, and stopped during the
repair. Its port-buffer step had put buffers on 776 inputs and 83 outputs, where sign-off flags one
port (``pay_data[19]``): 771 inputs feed only delay cells that the tree stage's hold repair placed,
which the step took for logic, and the 83 outputs are driven by a buffer that also feeds a gate
inside the lane. The step (``eco_buffer_ports`` in ``flow/lib/eco.tcl``) now takes delay cells as
buffers, judges an output by its driver alone, and buffers an input whose net has both buffers and
flops. Tried on the finished databases, it lists ``pay_data[19]`` alone on the lane, as sign-off does,
and nothing on the engine, where sign-off lists 16 ports of the flat layout (``scan_in[0]`` to
``scan_in[4]`` and 11 more, not yet traced). Engine-11 was built with the earlier
step, so a rebuild of the engine's ECO round now differs from that run.

Run lane-12: pins between the straps, a lighter grid
----------------------------------------------------

Run lane-10 left 53 of its last 55 violations between a signal and a supply net at x 54 to 81 um,
y 4 to 41 um. That window is the port fan-out below the S-box array, and the lane-10 grid had two
things there that the fan-out could not use:

- The S-box strap set (an M5 pair halfway between the regular ones) was added to the core grid with
  a strap count, and a core grid's straps run its full height. Over x 36 to 94 um the fan-out below
  the array therefore met M5 pairs every 1.35 um, each with a via stack to every rail.
- Each stack from the 18 nm rails to the 0.216 um straps took six V2 cuts and four V3 cuts, with a
  198 nm M3 pad and a 196 nm M4 pad, so the six M3 tracks under each strap were lost to signals.
- 468 of the 1,416 pins stood under or within 40 nm of an M5 strap, where a pin on M5 has no track
  and a pin on M3 meets the stacks' pads at once.

Fixes, all in run lane-12:

- The S-box strap set is left out (``flow/gcm_lane/pdn.tcl``).
- The stacks to M5 take at most two cuts a layer (``add_pdn_connect -max_columns 2``): M3 pads of
  54 to 80 nm and M4 pads of 92 nm.
- Pins are spread over the parts of each group's region between the M5 pairs
  (``flow/gcm_lane/floorplan.tcl``). No pin is within 50 nm of a strap.
- The global router keeps 25% of M2, 20% of M3 and 15% of M4 in reserve (10% on every layer before).

The drop estimate on lane-10's placement (``analyze_power_grid``, 0.3 toggles a cycle, as in
``runs/lane_ir_grid.rst``) moved little:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - lane-10 (six cuts, S-box straps)
     - 0.615%
     - 0.659%
   * - two cuts
     - 0.634%
     - 0.659%
   * - two cuts, no S-box straps (lane-12)
     - 0.661%
     - 0.659%
   * - one cut
     - 0.763%
     - 0.684%

The router's shape count fell by about two thirds on the layers the stacks use:

.. code-block:: text

   lane-10  V2 shape region query size = 134544   M3 = 67984   V3 = 89696   M4 = 47016
   lane-12  V2 shape region query size = 29350    M3 = 30062   V3 = 29350   M4 = 31518

The global route of lane-12 (on the lane-12-cts tree, ``runs/lane_clock_tree.rst``) has no overflow,
with M2 at 51.3%, M3 at 52.1% and M4 at 41.8%, and setup +0.4 ps and hold +3.6 ps after its repair
(38,773 cells, 21 min 42 s on four threads).

A first detailed route on the old tree, on six threads with the engine's trial runs beside it, ended
its first iteration with 21,560 violations in 39 min 51 s (3 h 49 min of CPU, 13.4 GB at peak),
against 34,393 in 30 min on twelve threads (4 h 44 min of CPU, 16.1 GB) in run lane-10. It was
stopped there for the new lane tree. A second route, on the lane-12-cts tree, was stopped at 90% of
its first iteration (15,726 violations at 80%, against 23,901 at 80% in lane-10), because that tree's
padding buffers shared their names with their output nets, which the netlist simulators refuse, and
the chain move of the scan stitching had left chains of 4,353 and 4,356 flops. Neither route was kept.

Run lane-13: the route on the lane-13 tree
------------------------------------------

Run lane-13 rebuilds the lane from its floorplan with the grid and pins of lane-12, the lane-13-cts tree
(``runs/lane_clock_tree.rst``: clock gates cloned by location, 78.7 ps at SS and 48.7 ps at FF on
placement parasitics, 1,383 hold buffers) and scan chains of 4,354 and 4,355 flops that end on
``ct_valid`` and ``sv_valid``. On the tree-stage netlist the reset check passes (10 control outputs, no
unknown sample), and so does the scan shift through both chains (``scripts/scan_shift.py``, lane alone). The global route has no overflow (M2 50.8%, M3 52.6%, M4 39.8%) and its repair
reached +0.1 ps of setup and +5.0 ps of hold. The detailed route ran on eleven threads beside the top's
trial runs and was still running at the end of the session, so no routed database was kept. Its first
iterations, against run lane-10 on twelve threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - lane-10 violations
     - lane-13 violations
     - lane-13 time (min)
     - lane-13 peak memory (GB)
   * - 0
     - 34,393
     - 22,105
     - 27.8
     - 15.0
   * - 1
     - 12,312
     - 5,355
     - 37.4
     - 18.0
   * - 2
     - 9,741
     - 4,623
     - 38.8
     - 18.1
   * - 3
     - 2,220
     - 302
     - 24.2
     - 18.1
   * - 4
     - 1,140
     - 24
     - 9.1
     - 18.1
   * - 5
     - 695
     - 16
     - 4.0
     - 18.1

Iterations 3 to 5 ran with the machine to themselves. After the second iteration 1,864 of the 4,623 markers involve a supply net, and the commonest are M3
shorts (1,064), M3 spacing (728) and end-of-line keep-out on M2 (726). Binned by 20 um, the S-box array
now holds few (25 to 51 a bin). Most lie in the port fan-out below y = 40 um between x = 40 and
120 um (about 1,800) and on the west side above y = 60 um, beside the staging register files (about
850):

.. code-block:: text

   y \ x    0    20    40    60    80   100
   80     172   334    51   118   165    91
   60     166   174    25    28    61    81
   40     112   118    45   111    99    56
   20     166   102   296   316   202    33
    0     241   176   313   393   279    95

The first three iterations took as long as before, because each still visits the whole lane, but from
the fourth on the count falls far faster than in lane-10: 16 violations after iteration 5, 2 h 21 min
into the route, against 695 after iteration 5 and 55 after iteration 19 in lane-10. Iteration 6 left 16 too, and the route was in
its eighth iteration when the session ended, so no routed database was saved. Not run on this
layout: the rest of the route, the ECO round, the finish, views and sign-off.

Run lane-14: the same route to its end
--------------------------------------

Run lane-14 rebuilds the lane from synthesis with the scripts of lane-13 (``make THREADS=8`` up to the
tree, ``THREADS=6`` for the global route, ``ROUTE_THREADS=11`` for the detailed route), on an empty
build folder. Every figure up to the detailed route's first iterations repeats lane-13's: skew 78.7 ps
at SS and 48.7 ps at FF on placement, 0 overflow and -35.1 ps in the global route's report, and the
same violation counts. The top's placement, tree and global route ran beside it on four threads, and
the top's detailed route on eight threads from iteration 3 on, so the machine was oversubscribed
(up to 19 threads on 15 cores) for the last iterations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time of the iteration (min, from the router's log)
   * - 0
     - 22,105
     - 23.5
   * - 1
     - 5,355
     - 32.2
   * - 2
     - 4,623
     - 27.5
   * - 3
     - 302
     - 23.7
   * - 4
     - 24
     - 7.0
   * - 5 (guide tiles)
     - 16
     - 3.4
   * - 6 (guide tiles)
     - 16
     - 5.4
   * - 7 (stubborn tiles)
     - 0
     - 13.1

The route ended after iteration 7 with no violation, 8,436 s (2 h 21 min) after the stage began, at
18.4 GB peak (``build/stage_times.log``). The 16 that iterations 5 and 6 left lay at two points near
the lane's top edge: the first-level clock nets of the cloned block-bank clock gates
(``clknet_0_u_cipher.g_entry[14..19].block_clk_clone_2``, M3 to M6 at x = 80.5 um, y = 98.0 to
98.6 um) and signal-to-supply shorts at x = 95.9 um, y = 98.3 to 98.8 um, plus two shorts in the
port fan-out (x = 55.4 and 58.4 um, y = 11 and 21 um). The stubborn-tile pass cleared them.

Run lane-16: the route on the lane-16-cts tree
----------------------------------------------

Run lane-16 takes lane-14's placement through the tree of lane-16-cts (cloned clock gates that drive
their flops directly, one level from the pin buffer) and routes it in a scratch build, with the
scripts of main at 0e71561: tree stage and global route on four threads (312 s and 786 s), detailed
route on eight with nothing else routing beside it.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time of the iteration (min, from the router's log)
   * - 0
     - 20,298
     - 15.7
   * - 1
     - 5,548
     - 17.8
   * - 2
     - 4,524
     - 14.9
   * - 3
     - 409
     - 7.4
   * - 4
     - 46
     - 2.9
   * - 5
     - 8
     - 1.1
   * - 6
     - 7
     - 0.6
   * - 7
     - 7
     - 0.4
   * - 8 (stubborn tiles)
     - 0
     - 4.6

The stage took 4,299 s (1 h 12 min) at 16.6 GB peak, against 8,436 s for lane-14. The iterations
follow the same course as lane-14's, and the first four took a third to two thirds of its time.
Lane-14 ran beside the top's route on up to 19 threads on 15 cores, so the comparison of times is not
a clean one.
