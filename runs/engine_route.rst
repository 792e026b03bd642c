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
