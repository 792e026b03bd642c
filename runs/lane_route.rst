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

Detailed routing ran on eight threads beside the engine's own runs (load average about 10). The
first iterations took 14 to 18 minutes each and up to 14.7 GB:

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
     - 18
   * - 3
     - 4,194
     - 14

The router's own DRC report is ``build/gcm_lane/route_drc.rpt``.
