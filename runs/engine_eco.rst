Engine ECO round on the routed database
=======================================

The engine of run engine-10 left sign-off with setup, hold, slew and port-buffer misses on a route
that the router had taken to 105 violations (``runs/engine_signoff.rst``). The ECO stage
(``flow/gcm_engine/eco.tcl``, with the steps shared with the lane in ``flow/lib/eco.tcl``) repairs
them on that route: the routed database is extracted in a session of its own
(``flow/lib/extract.tcl``), the round reads those parasitics for SS and FF, and only the nets whose
pins changed are routed again. Run engine-11 is this round on engine-10's route.

Repair
------

The session read the extracted routes at -64.9 ps of setup at SS and -19.8 ps of hold at FF, where
sign-off had read -82.8 ps and -30.6 ps on the same layout, so setup is repaired with a margin of
20 ps. Hold repair itself starts from the worst of both corners (-36.8 ps at
``u_dispatch.held[3]``, close to sign-off's -38.1 ps at SS).

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
   * - ``repair_design``
     - 88 slew violations; 12 cells resized, 33 buffers in 80 nets
   * - Port buffers
     - 2 inputs (``rst_n``, ``axil_rst_n``, whose loads are the reset pins of the synchronizers) and
       36 outputs driven by gates
   * - ``repair_timing -setup -setup_margin 20``
     - 468 endpoints under the margin; 369 cells resized (315 of them by Vt), 129 pin swaps,
       5 clones; one endpoint left under the margin, ``scan_out[5]``, by 12.6 ps
   * - ``repair_timing -hold -hold_margin 8``
     - 406 endpoints; 381 delay cells; one endpoint left at -14.3 ps, ``u_lane2/scan_in[1]``
   * - Port buffers again
     - 19 inputs whose nets had taken a delay cell
   * - Legalization
     - 836 new or resized cells, the others locked; 2,107 nets routed again

A first version buffered every output that a gate drives, 366 of them, since the registered outputs
come out of the scan flops' QN through an inverter. Sign-off had listed 20 outputs, each driven by a
gate other than an inverter (``s_axil_arready`` by a NOR2, for one), and none of the inverter-driven
ones, so inverters count as buffers in ``eco_buffer_ports`` too. That version was stopped before its
route. The corrected one buffers 36 outputs, more than the 20 listed, since it also counts an output
whose net reaches logic inside the top; the list of the next sign-off run will show whether that
matches the check.

Route
-----

The route of the changed nets is a call of the detailed router on the routed database, bounded at
iterations 0 to 4 like the full route. Its first iteration passes over the whole die again:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Violations after each iteration
     - Time
   * - 1 (8 threads)
     - 11,506; 984; stopped in iteration 2 on a pin without an access point (DRT-1231,
       ``u_dispatch.beat_spare[50]/SI``), whose net's wires were then removed
     - 36 min for iteration 0
   * - 2 (8 threads, same session)
     - 12,167; 1,644; 1,229; 730; 697
     - 1 h 18 min

The second attempt's route was complete, but the session then stopped in the placement check:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (2).
    u_lane2
    u_lane3
   [ERROR DPL-0033] detailed placement checks failed.

The round had saved nothing before the check, so the route was lost. The cause was in the round's
legalization: it locked every unchanged cell and afterwards set every LOCKED instance to PLACED,
which included the four lanes, placed LOCKED by the floorplan; the check then failed on the two
mirrored ones. The routed database checks clean with the lanes LOCKED, and a test session that added
one buffer beside a lane and ran the corrected legalization passed the check. The legalization now
sets free only the cells that it locked, and the round writes its routed database
(``route_eco_unchecked.odb``) before the checks.

Both attempts left more router violations than the full route did (697 against 105), since the
bounded route starts again from a pass over the whole die.

The round was started again with the correction, on twelve threads with nothing beside it. Its repair
repeated the first round's figures exactly (the same 836 changed cells and 2,107 nets), and its route
went as before: 11,506 violations after iteration 0 (25 minutes), then the same stop on
``u_dispatch.beat_spare[50]/SI`` in iteration 2, 45 minutes in, after which the route started again from
iteration 0. An access-point failure thus costs a whole bounded route each time. Checking the pins of
the touched nets for access points before the route, and removing the wires of the nets that lack
them, is the change for the next round.

The route of the third attempt completed in 58 minutes on twelve threads, peak 30.4 GB:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 12,167
     - 1,644
     - 1,229
     - 730
     - 697

Of the 697 left (shorts 230, end-of-line keep-out 214, metal spacing 155, end-of-line spacing 55,
cut spacing 43; M2 303, M3 263, M4 69), 693 lie in the spine and 541 between x = 100 and 150 um, at
the die's centre, most of them in the two interface bands (y 104 to 160 um and 240 to 278 um). The
placement check passed. The session then stopped on its last line, which saved the database under
the name of the block object rather than the block's name (``save_stage $block`` after the script
had set ``block`` to the database handle); the database it had written before the check,
``route_eco_unchecked.odb``, is the routed result, and was copied to ``route_eco.odb`` for the finish.
The script no longer sets ``block``.

Finish of run engine-11
-----------------------

The finish (``make engine-final``, fill, GDS, abstract and the three timing views) ran on the ECO
round's database. Its stage report, which now reads the written parasitics for each corner, gives:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - engine-10, routes before the round
     - engine-11, after the round
   * - Setup WNS / TNS at SS
     - -64.9 / -4,216.1 ps
     - -89.2 / -5,267.2 ps
   * - Hold WNS at FF
     - -19.8 ps
     - -14.3 ps (``scan_in[5]`` to ``u_lane2``)
   * - Cells (taps and fill apart)
     - 50,329
     - 50,805
   * - Router violations
     - 105
     - 697

Setup is worse after the round than before it. The worst path, ``job_data[260]`` to
``u_state.issued_offset[24]``, passes a buffer that setup repair cloned (``clone17970``, BUFx6f) with
156.1 ps of delay for 5.9 fF of pin load, so the clone drives a long wire; whether legalization moved
it away from its loads or the loads lie far apart was not looked at. While the round repaired, the
parasitics of new nets were only estimated (EST-0027, wire-load models). The rerouted die (697
violations left in the spine's centre) changes the wiring of nets the round did not touch too. The
next round should repair on parasitics estimated from the global routes for new nets, forbid clones
in the top, and run a setup repair again after the route.

Sign-off of the timing checks
-----------------------------

``signoff run signoff/gcm_engine.toml --only slack,electrical,clocks -j 12 --out
build/signoff_engine11_timing`` on the finished engine-11 (23 minutes), against the full run of
engine-10:

.. list-table::
   :header-rows: 1

   * - Item
     - engine-10
     - engine-11
   * - Setup, func, SS
     - -82.8 ps, 438 endpoints, -9.3 ns
     - -113.6 ps, 348 endpoints, -9.9 ns (``s_axis_pay_tdata[22]`` to ``u_dispatch.beat_head[22]``)
   * - Hold, FF (func and shift)
     - -30.6 ps, 407 endpoints
     - -11.5 ps, 142 endpoints (``key[78]`` to the key macro's ``wd_in[78]``)
   * - Hold, SS and TT
     - -38.1 and -11.7 ps
     - pass
   * - Slew
     - 295 pins at SS, 104 at TT, 92 at FF; worst 478.5 ps
     - 74 pins at SS, 2 at TT, none at FF; worst 604.5 ps (``_44541_/B1``)
   * - Capacitance
     - pass
     - 1 pin (the delay cell ``hold21228/Y``, 24.9 fF against 23.04)
   * - Port buffers
     - 22 ports (resets, gate-driven outputs)
     - 16 ports (``scan_in[0]`` to ``scan_in[4]`` and 11 more)
   * - Port-register skew, SS
     - 50.9 ps, 1 of 909
     - 51.2 ps, 1 of 909
   * - Clock slew
     - pass
     - pass

The round cut the hold misses to a third and the slew misses to a quarter, and cleared the resets and
outputs from the port-buffer list, but setup is 30.8 ps worse and the route carries 697 violations
against 105. Its outcome is a mixed one. The other checks (drc, ir, routing, lvs and the rest) were not run on
engine-11, so their rows in ``signoff/pending`` still give engine-10's figures and name that run.

Setup misses by path group
--------------------------

To find what the next round must change, the finished engine-11 was timed in an OpenROAD session of
its own (``constraints/gcm_engine.func.sdc``, sign-off's SS and FF parasitics, one worst path per
endpoint). It reads 282 setup misses at SS where sign-off reads 348, and the same hold figure at FF
(-11.5 ps). Grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
     - Delay cells on the path
   * - ``u_dispatch.out_index``
     - ``m_axis_seg_tdata``
     - 120
     - -97.1
     - none
   * - ``u_dispatch.out_index``
     - ``u_merge.spare``
     - 55
     - -69.0
     - none
   * - ``job_data``
     - ``u_state.issued_offset``
     - 32
     - -89.2
     - one, 112.4 ps
   * - ``u_dispatch.out_index``
     - ``m_axis_seg_tuser``
     - 22
     - -10.2
     - none
   * - ``s_axis_pay_tdata``
     - ``u_dispatch.beat_spare`` and ``beat_head``
     - 23
     - -82.4
     - two, up to 259.1 ps

The output merge's select path loses on two counts. Its launch register is clocked at 720.0 ps and the
output registers at 653.4 ps, so the path starts with 66.6 ps of negative skew, and a setup clone on
it (``clone21219``, BUFx4) takes 156.5 ps to drive a long wire. The payload input paths carry two
delay cells each, one from the tree stage and one from this round. At FF the worst of them still has
+59.7 ps of hold slack to ``u_dispatch.beat_spare[22]``, so one delay cell would do. The payload
registers of the dispatcher sit on three clock gates whose branches reach 666 ps (``head_clock``),
746 ps (``pay_clock``) and, at FF, 86 ps after the mean arrival (``spare_clock``), which is why the
same port needs hold delay toward one branch and loses setup toward another. The fixes are in the
clock tree (gated branches of one port balanced, the merge's select register with its output
registers) and in the round (no clones, delay cells removed where hold allows it), not in more
repair.

Run engine-12: the repair steps in the new order, no route
-----------------------------------------------------------

We ran the round of ``flow/gcm_engine/eco.tcl`` on the routed database that engine-11's round started
from, with lane-10's views, up to the count of the nets its route would touch. Nothing was routed.
The figures below are the round's own, on the flow's constraints at SS and FF, each step on its own
extraction (the first row on the flow's ``route.spef``, which the fresh extraction repeated).

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Setup at SS
     - Hold at FF
     - Slew pins
     - Time
   * - Start
     -
     - -64.9 ps
     - -19.8 ps
     - 296
     - 4 min (load and extraction)
   * - Vt swaps
     - 907 swaps kept, 4 put back
     - -14.4 ps
     - -17.8 ps
     - 169
     - 16 min
   * - Hold, two passes
     - 227 delay cells added, 154 upsized in place of a second cell (102 of them in the second pass)
     - -14.4 ps
     - -17.8 ps
     - 169
     - 5 min
   * - Slew and capacitance
     - 68 drivers sized up (23 INVx1 to INVx2, 21 BUFx2 to BUFx3, the rest larger)
     - -14.4 ps
     - -18.1 ps
     - 26
     - 3 min
   * - Port buffers and legalization
     - 8 inputs and 12 outputs buffered (``scan_in[7:0]``, ``scan_out[7:0]`` and 4 more outputs); 315
       new or resized cells
     - -39.1 ps
     - -18.1 ps
     - 13
     - 2 min

The round then stopped, as it must: its route would touch 617 of 54,442 signal nets, over the limit
of 1%.

.. code-block:: text

   eco: 617 of 54442 signal nets to route again (1.13%, limit 1.00%)
   Error: eco.tcl, 84 eco: the route would touch 617 nets, 1.13% of 54442, over the limit of 1.00%

The session took 32 minutes on one thread and at most 7.0 GB with its extractions.

The order works at the top as well. Swaps alone took setup from -64.9 to -14.4 ps without moving a
cell, and slew repair came after hold, so no delay cell is left over its capacitance limit. What is
left needs other changes than more repair:

- Hold stays at -17.8 ps on 34 endpoints, each behind a delay cell from the tree stage that is already
  the largest (``answer_data[83]/SI`` behind ``hold19929``, HB4xp67). The round adds no second cell, so
  these need a longer delay cell or the scan hold fixed at the tree.
- Of the 26 slew pins left after sizing, most hang on drivers that cannot grow: the lanes' own output
  pins toward long top nets (``u_lane2`` driving ``_48744_/A``), a BUFx24 on 25 scan enables of
  ``u_dispatch`` and the HB4xp67 cells ``hold18210`` to ``hold18216``. They need buffers on the wire,
  which the round does not place.
- The port buffers cost 24.7 ps of setup (-14.4 to -39.1 ps). The buffer of each ``scan_out`` port
  sits beside the port, so the lane's own BUFx12f still drives the whole top wire to it. The worst
  path after the step was not traced.
- 617 nets (1.13%) are over the limit: the 907 swapped cells do not count, so the rest comes from
  the delay cells, the sized drivers and the port buffers. At the lane's rate (305 nets stripped of
  their wires for 125 swaps, see ``runs/lane_eco.rst``) the engine's 907 swaps would strip about 2,200
  nets, which the route session takes back from the starting DEF. That was not measured here.

None of these figures comes from the sign-off modes, and the judge sessions were not run on the
engine's steps.
