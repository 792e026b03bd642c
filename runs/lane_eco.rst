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
