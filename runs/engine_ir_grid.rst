Engine power grid on the bump map
=================================

``flow/gcm_engine/ir.tcl`` runs OpenROAD's ``analyze_power_grid`` on the placed engine as the
stand-in for sign-off's IR check, which needs the virus activity. Each bump of
``flow/gcm_engine/bumps.csv`` (5 x 6, 50 um pitch, VDD and VSS in a checkerboard) feeds its rail
over a 16 um square of M9 beneath it. Every net toggles 0.3 times a cycle at TT, each
``fakeram_256x128`` draws 6 mW, and each lane draws its own estimate of 36.2 mW (26.2 mW of cells
and four register files at 2.5 mW). That is 240 mW on 0.074 mm2.

.. code-block:: text

   power_cells_mw 53.04
   power_macros_mw 186.68
   ir_drop_VDD_pct 3.970
   ir_drop_VSS_pct 3.893

The first mesh had 1.6 um M8 and M9 straps every 12.5 um. M8 and M9 carry no signals, so the straps
were widened to 2 um, the most the layers allow, and set every 6.25 um, still aligned with the bump
rows and columns.

.. list-table::
   :header-rows: 1

   * - M8 and M9 mesh
     - VDD drop
     - VSS drop
     - Spine cells, typical
   * - 1.6 um every 12.5 um
     - 3.97%
     - 3.89%
     - 2.3 to 2.5%
   * - 2.0 um every 6.25 um
     - 1.92%
     - 2.11%
     - 0.6 to 1.0%
   * - the same on the 35,448-cell lane and a 249.48 x 330.48 um die
     - 2.61%
     - 4.38%
     - median 0.59%, 99th percentile 0.88%
   * - and no halo on the macro grid of the spine macros
     - 2.61%
     - 2.56%
     - median 0.49%, 99th percentile 0.67%

On the larger die the worst VSS node (4.38%) lay on the row just below the macro row:

.. code-block:: text

   u_dispatch.g_job\[2\].u_job_gate.u_icg 42.2550 120.9600 4.38
   place11664 41.2560 120.9600 4.24
   place11964 38.0430 120.9600 3.75

The spine macros' grid had a halo of 2.16 um, and pdngen strips the core straps inside a macro
grid's halo, so that row reached its straps only through its M1 and M2 rails. Both levels now give
their macro grids no halo.

The worst nodes are now the lane instances (2.6%), whose whole current OpenROAD places on one node in
the middle of each lane, which overstates the drop there, and then clock gates that drive their
registers directly before the clock tree exists (1.18% VDD at ``g_load[3].u_load``, 1.33% VSS at
``u_state.g_capture[1]``). Among the other cells the drop is at most 0.77% for 99% of them. The top's
limit is 1.6% at virus power and its design target at clock cells 1.12%. Open: a run after the clock
tree, a lane current spread over its M6 pins, and sign-off's own IR check once the virus activity
exists.

Grid over the lanes (run engine-12g)
------------------------------------

On engine-11b, 12.8 of the 20.4 mV that sign-off found at ``u_lane0`` (VSS) lay along the lane's M6
pin, between the solver's feed at the middle of each pin shape and the nearest V6. Over a lane, M7
held only the core grid's 11 straps a rail, so V6 stood at 11 crossings of each pin.

Run engine-12g gives the lanes the grid of the plan (top grid over the lanes):

* The lane's landing rule in ``flow/gcm_lane/setup.tcl``: 0.544 um straps, 0.48 um between the rails,
  a pair every 2.16 um, left edge of the first VDD strap at x = 1.35 um, 55 pairs. The plan first set
  2.7 um. Its review found the worst-node bound at the design target, so the closer pitch holds a
  reserve (25% of M7 a rail).
* The lane abstract gives each M6 strap as 55 pins of 0.544 x 0.288 um under the straps of its own
  rail and blocks the rest of the strap 96 nm short of each pin. It was written from lane-10's final
  database (``STAGE=final``), so its 1,414 signal pins and 36 band blockages are those of the previous
  file.
* ``flow/gcm_engine/pdn.tcl`` lays the straps from each lane's origin with V6 (4 x 7 cuts) and V7,
  removes the core M6 straps across the lanes with their vias, and checks the result by query.
* ``flow/gcm_engine/floorplan.tcl`` keeps a strip of 3.24 um along each spine macro's pin edge free
  of rows, and the macro grids' halo over the strip clears the core M5 and M7 from it (below).

The stages were run with the commands of the Makefile from the worktree root, with
``LANE_VIEWS=build/gcm_lane/views`` (lane-10's final timing views), since this build had no tree-stage
views. ``pdn.tcl`` reports:

.. code-block:: text

   core M6 over the lanes: 22 straps and 2486 vias removed
   grid over u_lane0 VDD: 55 M7 straps, 990 pin pieces, 990 V6 arrays of 27720 cuts
   grid over u_lane0 VSS: 55 M7 straps, 990 pin pieces, 990 V6 arrays of 27720 cuts
   ...                                (the same for u_lane1, u_lane2 and u_lane3)
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

A query of the grid database counts 880 V7 arrays of 26 x 7 cuts on one rail of ``u_lane0`` and
``u_lane2``, and 924 and 11 partial ones on the other, where an M8 strap of that rail crosses the
lane's edge. M7 covers 24% to 25% of a lane on each rail. pdngen ends each lane strap on its
outermost M8 strap, up to 1.56 um outside the lane, so the check compares the straps' columns and not
their ends. The M9 straps did not move, and
``bump_sources.tcl`` writes ``signoff/gcm_engine.power.toml`` unchanged.

Placement on the new floorplan and grid ended at +1.9 ps setup and -38.5 ps hold with 45,221 cells
(7,211 um2, 2.1% SLVT), against +0.2 ps, -38.7 ps and 44,938 cells (7,184 um2, 0.7% SLVT) on
engine-10. The wire length after legalization grew by 1.7% (974,952 um against 958,778 um), since
the strips move the macros' wrapper cells away from the pins.

Each new check was seen to fail once:

* ``pdn.tcl`` on the floorplan with the previous abstract (full straps) stops: "1 M7 straps over the
  lane against 1 pin columns, or not at the same x" for every lane and rail.
* ``abstract.tcl`` with the first strap's centre at 1.35 um (left edge 1.078 um) stops with "the first
  M7 landing lies left of the M6 straps". The lane's straps begin at 1.08 um.
* ``floorplan.tcl`` stopped at "row ROW_635_7 reaches into the pin access strip" while the strips were
  left to ``cut_rows``, which ignores placement blockages. The rows are now split by the script.

The bad inputs were copies of the scripts and a database, kept under ``build/trials`` and not in
``tests/cases``.

Drop at placement
~~~~~~~~~~~~~~~~~

``flow/gcm_engine/ir.tcl`` now feeds each lane with its own sign-off power (44.09 mW) and gives M8 and
M9 sign-off's 0.401 ohm a square. Cells toggle 0.3 times a cycle at TT, each spine macro counts 6 mW.
The before column is engine-10's placed database, which engine-11 was built on, with the old grid and
abstract.

.. list-table::
   :header-rows: 1

   * - Figure, at virus power
     - engine-10, old grid
     - engine-12g
     - sign-off, engine-11b
   * - Worst drop, VDD
     - 2.736%
     - 0.899%
     - 2.69%
   * - Worst drop, VSS
     - 2.740%
     - 1.560%
     - 2.91%
   * - Drop at the lanes, VDD (worst lane)
     - 19.15 mV (``u_lane2``)
     - 0.62 mV
     - 18.8 mV
   * - Drop at the lanes, VSS (worst lane)
     - 19.18 mV (``u_lane0``)
     - 0.83 mV (``u_lane1``)
     - 20.4 mV
   * - Top cells, VSS, 99th percentile and worst
     - 0.627%, 1.135%
     - 0.590%, 1.560%
     -
   * - Top cells, VDD, 99th percentile and worst
     - 0.638%, 1.000%
     - 0.617%, 0.899%
     -
   * - M6 inside ``u_lane0``, VSS
     - 301 segments, up to 2.47 mA
     - none
     -
   * - V6 inside ``u_lane0``, VSS
     - 301 segments, up to 2.33 mA
     - 990 segments, up to 1.07 mA, 162 over 0.1 mA
     -

On the old grid the estimate gives the lanes within 1.2 mV of sign-off, so it reproduces sign-off's
feed. With the new abstract no M6 segment is left inside a lane, because each pin piece is a single
node under its V6.

The figures at the lanes must not be read as the drop under the lanes. The solver joins all pin
shapes of a block to one node, feeds the block's current there and writes the voltage of that one
node. With 18 long pins the drop along each pin dominated. With 990 short pieces a rail the current
spreads over the pieces by the top grid's conductance, not by where the lane's cells draw it: the V6
arrays of ``u_lane0`` carry 0.0003 to 1.07 mA against a mean of 0.064 mA. The 0.8 mV is therefore a
lower bound, and sign-off's ir check and ``scripts/clock_ir.py``, which read the same node, will show
the same figure.

For the other bound we gave each piece its own share. A scratch copy of the lane abstract names every
piece as a pin of its own (``VDD_0`` to ``VDD_989``, the same for VSS), and a scratch copy of
``ir.tcl`` read it with engine-12g's placed DEF and connected those pins to the rails. The solver then
feeds each pin node with 1/990 of the lane's current, and every V6 array of every lane carries
0.064 mA (63.0 mA in all). This leaves out the sharing between pieces through the lane's own straps,
so it overstates the drop at the weakest pieces.

.. list-table::
   :header-rows: 1

   * - Top's drop at the lanes, engine-12g
     - Joined pins (sign-off's model)
     - A pin per piece, worst piece
     - A pin per piece, mean
   * - VDD
     - 0.62 mV
     - 5.62 mV (0.80%, ``u_lane0`` at x = 2.77 um, y = 379.41 um)
     - 2.79 to 2.87 mV
   * - VSS
     - 0.83 mV
     - 5.28 mV (0.75%, ``u_lane3`` at x = 244.57 um, y = 3.30 um)
     - 2.69 to 2.84 mV

The worst pieces lie at the lanes' outer corners, by the die's edge. The plan derived 5.6 mV for the
averaged strap and bounded the worst node at 7.5 mV with its assumed cut in the M9 share (9.5 mV
without it), so the measured 5.6 mV lies within the bound. With the lane's own share at its clock
cells (0.461% on VDD, 0.360% on VSS at 1.25 times virus power), the worst pieces give 1.46% on VDD and
1.30% on VSS at the clock cells, against 2.0%, taking each lane clock cell under the worst piece.

The worst top cells are clock gates that drive their registers directly before the clock tree
exists, where the fixed toggle rate gives them far more power than they draw. The worst VSS node is
``u_dispatch.u_spare_gate.u_icg`` at (64.72, 171.72) um, placed at the start of a row beside
``u_key_high``'s access strip. It reads 10.9 mV here,
and sign-off gave the same gate 0.7 uW on engine-11b. 99% of the top's cells lie within 0.59% (VSS)
and 0.62% (VDD).

Global route
~~~~~~~~~~~~

A scratch session read each placed database and ran ``global_route`` with the layers and the 10%
reserve of ``flow/gcm_engine/global_route.tcl``, without its ``pin_access`` and before any clock
tree. The routes were written with ``grt::write_segments`` and counted by gcell (0.57 um). A gcell
edge counts as full when its M3 wires reach the M3 tracks of the gcell outside the macros and any M3
blockage, less the reserve (14 in an open gcell). This capacity is our estimate, not the router's.

The strip's width comes from engine-10's route. Over the first five gcell columns beside the pin
edges (2.85 um), the share of full M3 gcell edges fell from 16% to 5% along the middle of an edge and
from 30% to 3% at the lower corner, against 1.4% over the spine, while cells began 1.08 um from the
edge. The strip of 3.24 um (60 sites) covers those columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-10, old grid
     - engine-12g
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 1,153,727 um
     - 1,163,406 um
   * - M6 resource, use
     - 1,070,723, 34.5%
     - 1,093,002, 33.1%
   * - M7 resource, use
     - 1,403,315, 5.2%
     - 1,084,943, 4.3%
   * - Top's route guides over the lanes, M6 and M7
     - 0.6 um and 0.1 um
     - none
   * - Full M3 gcell edges in the first column (0 to 0.57 um from the pin edge): lower corner,
       middle, upper corner
     - 30%, 16%, 24%
     - 25%, 4%, 13%
   * - The same in the second column (0.57 to 1.14 um)
     - 24%, 9%, 10%
     - 22%, 6%, 29%

Over the spine, 1.4% of the used M3 gcell edges are full (1.5% in engine-12g). The router needs no
M6 or M7 over the lanes in either run. The lanes' straps take 318,000 of M7's resources, and M6
gains 2% from the removed core straps.

The pin edges are not shown to be free of congestion. In both runs no gcell edge overflows, and the
strip relieves the middle of each edge, but at the corners M3 stays full on an eighth to a third of
the gcell edges next to the pins, against 1.4% over the spine. Of the M3 wires within 3.24 um of a pin
edge, 83% (85% on engine-10) belong to nets with no pin on that edge, which cross the macro row
through the channel. What the strip gains at the pins themselves, the global router does not model:
no cell pins, rail stacks or core M5 straps within 3.24 um of them. On engine-11, a core M5 pair
stood at x = 120.12 to 120.43 um, 0.1 um in front of ``u_state.g_macro[0]``'s pins, where most of
the shorts lay. Only a detailed route can show whether the shorts are gone.

Trial: M3 blocked over the strips (run engine-12h)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep the crossing nets off the pin edges, engine-12h added an M3 obstruction over each strip
except the 0.576 um (16 tracks) next to the edge, and ran again from the floorplan through the
global route. The route did not overflow, but the first column was as full as on engine-10 (lower
corner, middle, upper corner 30%, 15% and 20%), the second column filled (20%, 24%, 20%), M3 lost 5%
of its resources, M7 use rose from 4.3% to 7.7% and the wire length grew by 0.9%. The obstruction
was not kept, and the scripts and databases of this branch are those of engine-12g.

Open
~~~~

* Sign-off's ir check and the clock-cell check need a routed database, and both read the lane at one
  node (above), so both will read the optimistic figure. The pin-per-piece figures come from scratch
  copies of the abstract and of ``ir.tcl`` and are not part of the flow.
* The access strips are judged only on the global route. The detailed route of the next pass decides.
* The stages were run directly, not through make, and on lane-10's final views. The abstract was
  written from lane-10's final database, whereas make writes it from the lane's grid database.
* ``runs/runs.csv`` has no row for engine-12g.

Run engine-13: the grid and the port registers together
-------------------------------------------------------

Run engine-13 takes the committed floorplan, grid and placement scripts, with the grid of engine-12g and
the port-register placement of engine-12t, through detailed placement on the tree-stage views of the
lane of run lane-13 and its outline abstract (36 M6 straps of 55 pieces). It checks that the two changes,
made apart, run together. Stage times from ``build/stage_times.log``:

.. code-block:: text

   build/gcm_engine/floorplan.odb 15.95 s 516116 kB
   build/gcm_engine/pdn.odb 288.02 s 2374868 kB
   build/gcm_engine/global.odb 546.25 s 1770108 kB
   build/gcm_engine/placed.odb 434.43 s 1251396 kB

Placement moved 1,193 cells to their ports' pins, the top's chains end on ``m_axis_seg_tlast`` and
``s_axil_bresp[1]``, and the floorplan check passes (21.0% of the free core, channels 5.33 um and
2.16 um). Setup reads +0.5 ps and hold -49.4 ps with an ideal clock, on 45,226 cells. The bump map and
the IR sources were regenerated without change. The run was not taken to the tree, whose repair does
not yet progress (``runs/engine_clock_tree.rst``).
