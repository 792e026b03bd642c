Engine first pass to GDS
========================

Run engine-9 took the engine from the synthesized netlist of the RTL at commit e6b6aa3 (each lane's
``ct_beat`` registered before the backlog count) through floorplan, power grid, placement, clock tree,
global route and detailed route to GDS. To start before the lane was routed, it was placed, given its
tree and routed on the lane views written from the lane's clock-tree database of run lane-9
(``LANE_VIEW_STAGE = cts``); it was finished, streamed and signed off with the views of the finished
lane. The lane's clock latency in the tree-stage views is from placement parasitics, so the top's
tree is balanced to an estimate of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
   * - Placed (ideal clock)
     - +0.5
     - 0
     - -30.7
     -
     - 43,926
   * - Clock tree
     - +0.2
     - 0
     - -7.8
     -
     - 47,873
   * - Global route, before repair
     - -140.6
     - -17,426.5
     -
     - 408
     -
   * - Global route, after repair
     - -21.7
     - -43.9
     - -79.3
     - 408
     - 48,021

Clock tree
----------

The tree stage (``flow/gcm_engine/cts.tcl``) builds the tree, then moves each clock gate and each lane
clock pin to the tree net that brings its flops nearest the mean of the ungated flops
(``flow/lib/balance.tcl``): 36 of the 44 sinks moved in the first pass and 19 in the second. Hold
repair at the tree stage inserted 42 buffers and left -7.8 ps.

Global route
------------

The global route ended with 408 overflows. Of the 389 that its congestion report places, binned by
20 um in x and 40 um in y, half lie at x 100 to 120 um, y 120 to 160 um: at the lower end of the first
connection-state macro (x 103.3 to 120.0 um, from y 139.9 um up) and the hash-key macro beside it,
where the state macros' read data, the key store's read data and the lanes' ``answer_data`` and
``job_data`` cross:

.. list-table::
   :header-rows: 1

   * - x (um)
     - y (um)
     - Overflow
   * - 100 to 120
     - 120 to 160
     - 202
   * - 140 to 160
     - 120 to 160
     - 59
   * - 100 to 120
     - 80 to 120
     - 46
   * - 140 to 160
     - 200 to 240
     - 40
   * - elsewhere
     -
     - 42

After the route the branches are balanced again on the global routes: the moved clock nets are routed
incrementally inside each pass, and 25, then 18 of the 44 sinks moved. Repair then stopped at first on
``EST-0104`` (inconsistent parasitics state) after the incremental routes; estimating the parasitics
once from placement and then from the global routes again cleared it. Setup repair took the slow
corner from -140.6 ps (``m_axis_seg_tdata[127]``) to -21.7 ps.

Hold is not repaired at this stage. In an earlier run hold repair on the global routes made no
progress in 25 minutes, and in a trial of this flow it made none in 10 minutes on 2,649 endpoints.
The -79.3 ps left is for a repair on the extracted parasitics of the routed database, which this pass
does not have.

Detailed route
--------------

With a limit of ten iterations on six threads, beside the lane's route on eight, the router's first
iteration had 53,845 violations at 90% of the die after 49 minutes. That run was stopped. A second run,
bounded at iterations 0 and 1 on seven threads, ended iteration 0 with 71,754 violations and
iteration 1 with 37,994, in 113 minutes. It saved its database, but its script had been edited while
it ran, and OpenROAD reads a script as it goes: the command after the save was read from the new
text at the old offset and failed, and make deleted the database of the failed step. The route of
this pass is bounded at iteration 0 (``flow/gcm_engine/route.tcl``), on seven threads.

The lost run's violation report (32,563 markers after iteration 1, kept outside the repository) puts
77% of them at x 100 to 150 um and almost all of those in the spine's two interface bands, y 100 to
140 um below the macro row and y 220 to 260 um above it, around the die's centre line (x 124.7 um)
between the first and second connection-state macros. The kinds are end-of-line keep-out (10,000),
shorts (9,359), metal spacing (6,393), end-of-line spacing (3,474) and cut spacing (2,574). The
global route's overflow lies in the same place, so the fix is in the floorplan: wider interface bands
or a wider gap between the state macros at the centre, before the next route.

Build notes
-----------

The engine depends on the lane views by date, so once the finished lane's views were written, every
make call that reached the engine's databases would start it again from its floorplan. The routed
engine was therefore finished with the lane views held back (``make -o`` on each of them). One make
call for the project's own checks did not hold them back, started the engine again, and was stopped
at its global route: the placement and tree databases of run engine-9 were overwritten then. The
figures above were read from their logs before that; the routed and final databases, from which the
GDS, views and sign-off come, were not touched. ``make signoff`` builds the lane to its final views
before the engine, so a clean build does not meet this.

The final route ended iteration 0 with 71,754 violations (``flow/gcm_engine/route.tcl``); the
router's report holds 48,612 markers, with metal spacing, end-of-line keep-out and shorts each at its
cap of 10,000. After filling and extraction the flow's own report reads setup +56.2 ps and hold
-86.6 ps on its extracted parasitics; sign-off's figures are in ``runs/engine_signoff.rst``.

Run engine-10: wider interface bands
------------------------------------

Run engine-10 took the same netlist through the floorplan of ``runs/engine_spine_bands.rst`` (bands
of 44.4 um, placement at a target density of 0.45, routability-driven), on the views of the finished
lane of run lane-9. Two more changes came with it: a buffer on each input that reaches logic, placed
before design repair and again after hold repair on the global routes, and hold repair on the global
routes, which ran in ten minutes here (801 endpoints, -87.5 ps, 806 buffers) where it made no progress
on the congested engine-9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cells
   * - Placed (ideal clock)
     - +0.2
     - 0
     - -38.7
     -
     - 44,938
   * - Clock tree
     - -2.4
     - -2.4
     - +1.9
     -
     - 49,049
   * - Global route, before repair
     - -465.6
     - -10,825.2
     -
     - 0
     -
   * - Global route, after repair
     - -53.7
     - -2,522.2
     - +5.0
     - 0
     - 50,329
   * - Final (flow's extraction)
     - +27.7
     - 0
     - -82.5
     -
     -

The tree stage moved 38, then 13 of the 44 clock gates and lane clock pins, and left the branch means
at 560.1 ps (``clk``) and 565.4 ps (``axil_clk``) at SS. On the global routes setup repair took the
slow corner from -465.6 ps (``u_lane1/scan_en``, a scan enable wire across the die) to +0.5 ps before
hold repair. What the stage's report shows after hold repair is an input path through two port
buffers and two delay cells:

.. code-block:: text

     450.0 1084.3 v input external delay
       6.6 1090.8 v s_axis_pay_tdata[69] (in)
      45.9 1136.7 v port_buffer_587/Y (BUFx4_ASAP7_75t_R)
     122.0 1258.7 v hold18667/Y (HB4xp67_ASAP7_75t_R)
      62.4 1321.1 v port_buffer_168/Y (BUFx4_ASAP7_75t_R)
     128.2 1449.4 v hold18668/Y (HB4xp67_ASAP7_75t_R)
       0.7 1450.1 v u_dispatch.beat_spare[69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -53.7   slack (VIOLATED)

The payload port feeds registers on several clock branches. Hold repair delays the port's net for the
latest of them, and the earliest, ``u_dispatch.beat_spare`` on the dispatcher's spare-beat gate
(537 ps against a mean of 634 ps at SS), then misses setup. The fix belongs in the tree, which must
bring the port registers of one port within the port-skew window, not in the repair.

The detailed route ran on twelve threads with nothing beside it and converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 36,004
     - 28.1
   * - 1
     - 9,269
     - 31.6
   * - 2
     - 6,874
     - 19.4
   * - 3
     - 541
     - 9.9
   * - 4
     - 105
     - 2.9

It took 1 h 32 min with a peak of 27.6 GB. Of the 105 violations left (shorts 39, end-of-line
keep-out 34, metal spacing 19, others 13, all on M2 to M4), 65 lie at x 125 to 150 um, y 240 to
280 um, in the upper band at the die's centre. The flow's own report on its extracted parasitics
reads setup +27.7 ps and hold -82.5 ps at FF, on the crossings from ``clk`` into ``axil_clk``:

.. code-block:: text

     219.1  219.1   clock network delay (propagated)      u_regs.handoff_max[15] (clk)
     311.1  311.1   clock network delay (propagated)      s_axil_rdata[15] (axil_clk)
     -62.1   slack (VIOLATED)

The chain of root buffers that delays ``axil_clk`` was sized at SS, where it meets the core's mean,
and at FF it arrives about 90 ps after the core's registers. The chain is all cell delay, while the
core tree has long wires, which most likely scale differently between the corners; this was not
checked further.
Hold repair on the routed database, or a chain that tracks the core tree at both corners, is for the
next pass. Sign-off's figures are in ``runs/engine_signoff.rst``.

A trial at the same time continued the routed lane of run lane-9 with a second call of the router on
its database, on three threads. Its first iteration kept the routes and ended with 9,678 violations
against 9,741, in 58 minutes, at 14 GB. It was stopped in its second iteration to leave the memory to
the engine's route, so the lane of this pass is still the one of run lane-9.

Run engine-14: detailed route stopped after two iterations
----------------------------------------------------------

``make ENGINE_ROUTE_THREADS=8 build/gcm_engine/route.odb`` from engine-14's global route, beside the
lane's route, ECO round and sign-off (up to 20 threads on 15 cores). The router left 36,153
violations after iteration 0 and 10,626 after iteration 1, each about an hour, at 24.5 GB. It was
stopped there, so that the lane's sign-off and CI could finish in the session; nothing was saved.
Binned by 40 um, the 10,626 lie mostly in the spine's centre (x 120 to 160 um, y 120 to 160 um:
1,865; y 240 to 280 um: 1,485) and at the west edge (x 0 to 40 um, y 160 to 240 um: 1,545), on M2 to
M4 (3,035, 3,576, 2,938), with end-of-line keep-out (4,110), spacing (2,425) and shorts (1,924) the
commonest. The count after iteration 1 is about twice lane-14's (5,355) on an area about six times
larger; engine-11's counts by iteration were not kept, only its 697 after iteration 4.

Run engine-14: detailed route to the end
----------------------------------------

The route of engine-14's global route was run again, now to twenty iterations (``flow/gcm_engine/route.tcl``
had stopped after five), with ``make ENGINE_ROUTE_THREADS=8 build/gcm_engine/route.odb`` beside the
lane's ECO round and sign-off and the tree trials. It ended with no violation after iteration 13,
in 11,384 s (3 h 10 min) at 26.2 GB:

.. code-block:: text

   36153 10626 8328 978 453 248 203 139 108 74 31 14 14 0

Iterations 0 to 2 took about 65, 47 and 40 minutes, and the rest 3 to 10 minutes each. After
iteration 8, 101 of the 108 violations lay at the west edge (x 3 to 10 um, y 199 to 213 um) among the
payload inputs' port buffers, input hold cells and port registers, which stand within a few microns
of their pins, and the last 14 there took three more iterations. That corner and the first three
iterations set the route's time. At eight threads the top's route alone takes longer than the lane's
whole route, so a clean ``make signoff`` within six hours needs a shorter top route: fewer
violations in the first iterations (the global route's layer adjustments of 0.1 give the router
nearly full capacity on M2 to M4, where 9,549 of the 10,626 lay) and room at the west pins.

Engine-14's route again on ten threads
--------------------------------------

Engine-14's global route was routed again with ``flow/gcm_engine/route.tcl`` at THREADS=10 in a
scratch folder (scripts at b718477), to see how the top's route scales with threads. The router gave
the same counts after every iteration as on eight threads, and ended clean after iteration 13. The
session took 8,556 s in all (detailed route 2 h 17 min) and peaked at 26.9 GB. The lane's sign-off
and a CI run shared the machine during iterations 0 and 1, so those two are slower than the rest.

+------------+------------+---------------------+----------------------+
| Iteration  | Violations | 8 threads (route.log| 10 threads           |
|            | after it   | of engine-14)       |                      |
+============+============+=====================+======================+
| 0          | 36,153     | 41 min 18 s         | 35 min 30 s          |
+------------+------------+---------------------+----------------------+
| 1          | 10,626     | 49 min 1 s          | 35 min 47 s          |
+------------+------------+---------------------+----------------------+
| 2          | 8,328      | 33 min 36 s         | 20 min 45 s          |
+------------+------------+---------------------+----------------------+
| 3          | 978        | 18 min 2 s          | 12 min 42 s          |
+------------+------------+---------------------+----------------------+
| 4 to 13    | 453 to 0   | 35 min              | 27 min               |
+------------+------------+---------------------+----------------------+
| Detailed   |            | 3 h 4 min           | 2 h 17 min           |
| route      |            |                     |                      |
+------------+------------+---------------------+----------------------+

Iterations 0 and 1 pass over the whole die whatever the count. The direct ECO route test
(``runs/engine_signoff.rst``) took 31 and 30 minutes for them with almost every net already routed.
Guide demand on engine-16-gr, counted in 10 um bins from the global router's guides, puts M3 and M5
at about the layers' tracks in the channels between the spine's macro pairs (x 60 to 80 and 120 to
140 um, y 160 to 220 um). Of the 10,626 violations after iteration 1, 60% lie at those channels' mouths into the
interface bands. A region adjustment of 0.35 to 0.45 on M2 to M4 over the two mouths left overflow
that the global router had not removed after 17 extra iterations (about 40 minutes), and was
stopped. At ten threads beside the rest of a build, the top's route alone still takes about 2 h 20
min.

Lower placement density (run engine-19b, not kept)
--------------------------------------------------

After iteration 1 of engine-18's route (run g's tree on engine-16's placement), 2,018 of the 11,620
violations lay at the west payload pins (x 0 to 20 um, y 180 to 220 um) and about 5,500 in the two
bands' centres (x 100 to 160 um). Counted in 10 um bins of ``groute.odb``, the port registers and
their buffers filled 83 to 87% of the rows beside the west pins with up to 1,450 signal pins in 100
um2, and the bands' centres 40 to 45% with 900 to 1,000 pins. Run engine-19b placed the spine at a
target density of 0.36 (0.45 before) and set the port cells one cell width apart in their rows, with
the 20 ps macro lead, four threads in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-19a (0.45)
     - engine-19b (0.36, port cells spaced)
   * - Cell area, west pin rows / band centres
     - 83 to 87% / 40 to 45%
     - 47 to 63% / 25 to 36%
   * - Hold cells in ``groute.odb`` (``hold*``, input)
     - 1,343, 405
     - 1,505, 405
   * - ``clk`` skew at SS, global route (ps)
     - 119.5
     - 150.8
   * - Setup at SS, global route (ps), total
     - -52.6, -226.7
     - -43.7, -1,565.6
   * - Global-route overflow
     - 0
     - 0

The gated groups spread with the cells, so the top's tree balanced far worse, with 12% more hold
cells and seven times the total negative slack. The lower density was therefore not kept, and no detailed route was run on it. The
spacing of the port cells alone is being tried at 0.45 (engine-19c).

Engine-18's route and the west pins
-----------------------------------

Engine-18 is run g's tree (``runs/engine_clock_tree.rst``, global route engine-17g-gr) routed with
``flow/gcm_engine/route.tcl`` on ten threads, alone on the machine for iterations 0 to 3. It is the
first top routed on the signed-off lane's views (lane-16c; the top's stages up to the route read
lane-16-cts's). The detailed route took 3 h 8 min (session 11,504 s, 27.5 GB) and ended after
iteration 19 with 20 violations.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after the last
     - Time
   * - 0 and 1
     - 36,495, 11,620
     - 60 min
   * - 2 and 3
     - 9,819, 1,854
     - 32 min
   * - 4 to 13
     - 1,138 to 127
     - 62 min
   * - 14 to 19
     - 94 to 20
     - 34 min

From iteration 9 on, every violation lay at the west pins (x 6 to 9 um, y 198 to 205 um), between
the payload and descriptor inputs' port buffers, input hold cells and port registers. Of the top's
west pins, 490 of 520 stood between y 170 and 210 um, although the pin region spans the spine's
172 um, because ``place_pins`` at a minimum distance of two tracks packs them where the wire is
shortest. Set at six tracks (engine-19c), the same pins spread over y 120 to 240 um at about 60 in
each 10 um, against 180 before. That run's placement, tree and global route were still running at
the time of writing.

West pins spread (run engine-19c, on a branch)
----------------------------------------------

Run engine-19c places the pins six tracks apart (``place_pins -min_distance 6``), which spreads the
west pins over y 120 to 240 um, and keeps the port cells one width apart in their rows, at the
placement density of 0.45 and the 20 ps macro lead. Floorplan to global route took 81 minutes on two
threads, in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-19a
     - engine-19c
   * - West pins within y 170 to 210 um
     - 490 of 520
     - 180 of 520
   * - Cell area of the west pin rows (10 um bins)
     - 83 to 87%
     - 28 to 40%
   * - Setup at SS, global route (ps), total
     - -52.6, -226.7
     - -8.5, -33.2
   * - Hold cells in ``groute.odb`` (``hold*``, input)
     - 1,343, 405
     - 1,561, 405
   * - ``clk`` skew at SS, global route (ps)
     - 119.5
     - 164.6
   * - Global-route overflow
     - 0
     - 0

The router's last violations on engine-18 lay in the rows that this change empties, and setup at the
global route improves by 44 ps, since the payload inputs no longer queue for the same rows. The top's
tree does not yet follow. The port registers are ungated flops of the west row's tap, and spread
along 120 um of the edge they make its free branch 92.8 ps wide (500.9 to 593.6 ps at the tree
stage). The change therefore stays on a branch until the port registers get a clock line of their
own along the edge. No detailed route was run on it.

The sized local trees of engine-20-cts-b were then built on engine-19c's placement (run
engine-20-cts-d, four threads). They bring the west row's free branch from 92.8 to 50.6 ps and the
top's clk skew at SS at the tree stage from 164.6 to 119.6 ps (93.7 ps on engine-19a's placement),
with 1,403 hold cells, but the stage ends with hold at -9.9 ps at FF. The edge registers still want
a clock line of their own.

Engine-21: the west pins spread, on the current RTL
---------------------------------------------------

Engine-21 is the first top built from the RTL in which the lanes take the synchronized core reset
directly. It carries engine-19c's floorplan and placement (pins six tracks apart, port cells one width
apart in their rows) and one change to the tree: sinks more than 30 um outward of their arm get a
tap of their own at their centre. On engine-19c's placement that change took the status counters
beside the west interface out of the west row's tree. That free branch went from 50.6 to 13.3 ps
and the new group spread 2.8 ps, but the top's skew at the tree stage moved only from 119.6 to 118.3
ps (run engine-20-cts-e), since the late end then lay in the gated branches. Synthesis to global
route ran on four threads in 78 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-19c (with engine-20-cts-d's tree)
     - engine-21
   * - Setup at SS, tree stage (ps)
     - 0.1
     - 0.2
   * - Hold at FF, tree stage (ps)
     - -9.9
     - 5.0
   * - ``clk`` skew at SS, tree stage (ps)
     - 119.6
     - 143.2
   * - Latest top flop, tree stage
     - ``u_regs.counter_event[3]`` 568.1 ps
     - ``u_tags.capture`` behind ``u_tags.g_capture[0]``'s gate, 589.1 ps
   * - Setup at SS, global route (ps), total
     - -8.5, -33.2
     - -32.6, -458.9
   * - Global-route overflow
     - 0
     - 0
   * - Cells, global route
     - 48,862
     - 48,906

The new placement moved the spread into other branches. ``u_tags.g_capture[0]``'s gate now drives
144 flops that arrive from 545.2 to 589.1 ps, and the west row's free branch spreads 32.7 ps with no
group far enough out to split. On engine-21's placement two further tree changes were tried and not
kept:

- Flops more than 12 ps from the mean after sizing moved to the net of their own tree nearest the
  mean (``retap_clock_sinks``, two passes). The first pass moved 519 of 570 and the second still
  found 531. The moves loaded their new nets, and the top's late range grew from 83.5 to 171.5 ps
  (skew 228.7 ps, run engine-21-cts-r).
- Leaf clusters of at most 20 um and 16 sinks with level balancing in the tree builder
  (``-sink_clustering_max_diameter 20 -sink_clustering_size 16 -balance_levels``, run
  engine-21-cts-c). Skew stayed at 143.1 ps, ``u_tags.g_capture[0]``'s branch still spread 43.9 ps
  with a 34.5 um leaf wire, and hold at the tree stage fell to -34.6 ps at FF.

Both own checks that read a netlist with scan chains were run on engine-21's placed netlist with
lane-16c's final netlist. The reset check passes with 0 unknown samples, every ``scan_out`` bit of the
lanes known from the last cycle of the 4-cycle ``rst_n`` and ``scan_out[9]`` judged from
``axil_rst_n``'s last cycle, where engine-18's netlist left the lanes' bits unknown there. Scan shift
passes on all ten chains (10,573 flops on chain 8, 451 on chain 9).

Engine-21 detailed route
~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route ran on twelve threads with nothing else heavy beside it. It was clean after
iteration 8, in 87 minutes and at 28.6 GB, where engine-18's took 3 h 8 min on ten threads and ended
with 20 violations at the west pins after iteration 19. Antenna check: 0 net and 0 pin violations.

.. list-table::
   :header-rows: 1

   * - Iteration
     - engine-18 (10 threads)
     - engine-21 (12 threads)
     - engine-21 time
   * - 0
     - 36,495
     - 34,855
     - 24.5 min
   * - 1
     - 11,620
     - 9,815
     - 26.1 min
   * - 2
     - 9,819
     - 7,845
     - 16.0 min
   * - 3
     - 1,854
     - 472
     - 9.8 min
   * - 4 to 8
     - 1,138 to 127 (4 to 13), 94 to 20 (14 to 19)
     - 67, 6, 5, 5, 0
     - 7.6 min

The first two iterations cost the same as before. The tail is gone because the west pins no longer
crowd 40 um of the edge: from iteration 9 on, every one of engine-18's violations lay there.

Gate clones (run engine-22-cts, on engine-21's placement)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Traced through its tree, ``u_tags.g_capture[0]``'s late end was not a deep branch. Its 144 flops stand
in two groups, 22 of them at x 105 to 124 um and the rest at x 182 to 219 um, and the tree builder
put all sixteen leaves beside the larger group. Leaves such as ``clkbuf_4_12__f`` at x 205.6 um drove
flops 100 um away, which arrived at 588.0 ps against 553.8 ps for their neighbours on the same leaf.
The tree stage now clones any clock gate whose flops, sorted along the wider axis of their spread,
show a gap of more than 30 um. The clone has the gate's inputs, stands at the centre of the smaller
group and takes that group (``clone_spread_gates`` in ``flow/lib/balance.tcl``). On engine-21's
placement six gates were cloned, among them both job gates of the west lanes, the head and spare
gates and ``u_tags.g_capture[0]`` (22 of 144 flops), and one clone took a single flop.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - engine-21
     - engine-22-cts
   * - ``clk`` skew at SS (ps)
     - 143.2
     - 105.4
   * - Top flops' late range (ps)
     - 505.6 to 589.1 (83.5)
     - 510.0 to 553.8 (43.8)
   * - ``u_tags.g_capture[0]`` spread (ps)
     - 43.9
     - 13.1, and 8.7 in its clone
   * - ``axil_clk`` skew at SS (ps)
     - 106.6
     - 106.6
   * - Setup at SS, hold at FF (ps)
     - 0.2, 5.0
     - 0.4, 4.8

The latest flop is now the single flop of the descriptor gate's clone (553.8 ps), then the west
row's free branch (551.5 ps). The ``axil_clk`` tree has no gates and keeps its 47.7 ps free branch.
This tree was not routed in this run; its global route was started on engine-21's placement.
