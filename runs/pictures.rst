Layout, bump and drop pictures
==============================

The pictures in ``runs/`` and ``runs/ir_maps/`` show each level at placement, at the tree stage and
routed, the engine's bump sites, and the static drop of each rail at virus power. ``make pictures``
(``mk/pictures.mk``) draws all of them from the databases in ``build/`` and from signoff's drop
analysis in ``build/signoff/NAME/ir/``. ``scripts/layout_data.tcl`` writes the outline, cells,
blocks, regions, ports and nets of one database to a text file in ``build/pictures/``, and
``scripts/pictures.py`` draws it with KLayout's Python module. The titles name the runs, which are
make variables, so a rebuild names its own runs::

   make pictures LANE_RUN=... ENGINE_RUN=... LANE_SIGNOFF_RUN=... ENGINE_SIGNOFF_RUN=...

On lane-10 and engine-11 the whole set took 1 min 53 s, each step on one thread and under 1 GB. The lane's five pictures were drawn again from lane-14 (``make LANE_RUN=lane-14 LANE_SIGNOFF_RUN=lane-14`` with the lane's pictures named); the engine's still show engine-11 and engine-11b with lane-10 inside.

Pictures
--------

.. list-table::
   :header-rows: 1

   * - Picture
     - Contents
     - Drawn from
     - Run
     - Size
   * - ``gcm_lane_placed.png``
     - cells by unit, register files named, S-box region, ports by unit
     - ``build/gcm_lane/placed.odb``
     - lane-14
     - 100 kB
   * - ``gcm_lane_clock.png``
     - clock nets by level over a faint placement, clock cells in black
     - ``build/gcm_lane/cts.odb``
     - lane-14
     - 149 kB
   * - ``gcm_lane_final.png``
     - M2 to M7 with the register files outlined and named
     - ``build/gcm_lane/final.gds``, ``final.odb``
     - lane-14
     - 96 kB
   * - ``gcm_engine_placed.png``
     - cells by unit, macros and lanes named, the lane's own placement inside each lane
     - ``build/gcm_engine/placed.odb``, ``build/gcm_lane/placed.odb``
     - engine-11, lanes from lane-10
     - 105 kB
   * - ``gcm_engine_clock.png``
     - clock nets by level over a faint placement, clock cells in black
     - ``build/gcm_engine/cts.odb``
     - engine-11
     - 98 kB
   * - ``gcm_engine_final.png``
     - M2 to M7 of the merged GDS, lanes included, with the macros and lanes outlined and named
     - ``build/gcm_engine/final.gds``, ``final.odb``
     - engine-14 (its route, finished without the ECO round, lanes from lane-15), drawn with ``make runs/gcm_engine_final.png ENGINE_RUN=engine-14 LANE_RUN=lane-15 ENGINE_SIGNOFF_RUN=engine-14``
     - 51 kB
   * - ``gcm_engine_bumps.png``
     - bump sites by net over the die, the lanes and the macros
     - ``flow/gcm_engine/bumps.csv``, ``build/gcm_engine/floorplan.odb``
     - engine-11
     - 23 kB
   * - ``ir_maps/gcm_lane_VDD.png``, ``ir_maps/gcm_lane_VSS.png``
     - drop of each rail in mV and percent, worst node named
     - ``build/signoff/gcm_lane/ir/``
     - lane-14
     - 26 kB each
   * - ``ir_maps/gcm_engine_VDD.png``, ``ir_maps/gcm_engine_VSS.png``
     - drop of each rail in mV and percent, worst node named
     - ``build/signoff/gcm_engine/ir/``
     - engine-11b
     - 26 and 25 kB
   * - ``ir_maps/clock_cells_VDD.png``, ``ir_maps/clock_cells_VSS.png``
     - drop at every clock cell through both levels at 1.25 times virus power
     - ``scripts/clock_ir.py --cells`` on both analyses
     - lane-10 and engine-11b
     - 61 and 62 kB

The drop maps replace the earlier ones of the same names, which ``scripts/clock_ir.py`` wrote without
a scale, title or worst point. That script still writes its own plain maps to
``build/checks/ir_maps/`` for ``make check-clock-ir``. ``gcm_engine_trial_tree.png`` is left as
``runs/engine_trial_tree.rst`` describes it.

Worst points on the maps
------------------------

The supply is read from the analysis (0.7 V in both runs). Each map is scaled from zero to its worst
node, and the locked limit is marked on the scale where it falls inside it.

.. list-table::
   :header-rows: 1

   * - Map
     - Worst
     - At
     - Limit
   * - gcm_lane VDD (lane-14)
     - 4.31 mV, 0.62 %
     - ``u_cipher.u_round_key_store.u_sram_high.u_macro`` (115.7, 51.7)
     - 0.8 %
   * - gcm_lane VSS (lane-14)
     - 4.60 mV, 0.66 %
     - ``u_payload.u_ring_low.u_macro`` (5.3, 49.6)
     - 0.8 %
   * - gcm_engine VDD (engine-11b)
     - 18.85 mV, 2.69 %
     - ``u_lane2`` (61.6, 51.8)
     - 1.6 %
   * - gcm_engine VSS (engine-11b)
     - 20.38 mV, 2.91 %
     - ``u_lane0`` (61.6, 330.1)
     - 1.6 %
   * - clock cells VDD
     - 3.83 %, 26.8 mV
     - ``u_lane2.macro_clock_buffer_3`` (12.2, 42.4)
     - 2.0 %
   * - clock cells VSS
     - 4.00 %, 28.0 mV
     - ``u_lane0.macro_clock_buffer_3`` (12.2, 339.7)
     - 2.0 %

Coordinates are in um in the level's own frame, and in the engine's frame on the clock-cell maps.

How they are drawn
------------------

- A cell's unit is the top module's instance in its name, without an index (``g_load[2]`` is drawn
  as ``g_load``). Cells that synthesis or buffering renamed (``_12345_``, ``place16452``) take the
  unit that most of their neighbours have, over nets of at most 16 pins, so the border between two
  units is approximate where glue logic lies. Registers of the top module itself (names with ``$``)
  and units of fewer than 20 cells are drawn with the top level.
- Engine-11 was placed on lane-9's abstract. Its placement picture draws lane-10's placement inside
  each lane, mirrored where the lane is.
- The clock-tree pictures show each clock net as straight lines from its driver to its sinks, at
  the tree stage, not the routed wires. The level of a net is counted from its clock port through
  every buffer, inverter and clock gate.
- The routed pictures show M2 to M7 of the GDS, the supply included. M1 is left out because the cells'
  own shapes cover it, and M8 and M9 because the top's grid covers most of the die.
- A drop map tile holds the worst node in it, and a tile with no node is gray. The solver writes
  one node for a lane in the engine's analysis and one for a register file or SRAM. These are drawn
  as framed squares in the middle of their blocks.
- A lane's clock cell on the clock-cell maps carries the lane's own drop plus the engine's drop at the
  lane node nearest above it, which is the figure of ``make check-clock-ir``.

What the pictures show
----------------------

- The lane's S-box region (x 36.7 to 93.7 um, y 42.8 to 96.5 um) is 33 % filled. No cell lies above
  y = 86.7 um inside it, while the rest of ``u_cipher`` fills the band above the region.
- No clock buffer of the lane lies inside the S-box region. The array's buffers stand on the
  region's edges, and its 1,142 clock sinks sit a median of 10.5 um (at most 34 um, Manhattan) from
  their drivers, against 3.3 um for the lane's other 7,575 sinks. This fits the late S-box branch
  of ``runs/lane_clock_tree.rst``.
- The lane's root buffer ``clkbuf_0_clk`` stands at (55.5, 42.3) um on the S-box region's lower
  edge, 42 um above the ``clk`` port at (75.1, 0.0) um, and the port's net also feeds
  ``delaybuf_8_clk`` at (71.4, 11.7) um.
- The lane's ``u_ctrl`` is placed in two groups, one at the lower left and one at the right, and
  ``u_ghash`` is spread over the lower right among the port fan-out.
- The engine's ``axil_clk`` runs 62 um from its port at (0.0, 199.7) um to a chain of 18 delay
  buffers (``axil_clk_delay_0`` to ``axil_clk_delay_17``) at about (62.5, 209.5) um, between the key
  and hash macros. Its tree fans out from there, one leaf buffer back at x = 14.9 um. Its deepest
  sink is 23 nets from the port, and that of ``clk`` 19.
- At the engine, the worst drop lies at the lanes' nodes (18.85 mV on VDD, 20.38 mV on VSS), against
  at most 5.70 mV and 4.72 mV at any of the engine's own cells. The left lanes (``u_lane0`` and
  ``u_lane2``) take more drop than the right ones, so their clock cells reach 3.78 and 3.83 % on VDD
  against 2.76 and 2.81 %.
- In the lane, the worst nodes are the register files' own. The worst cell is
  ``macro_clock_buffer_3`` beside ``u_payload.u_ring_low`` (2.58 mV on VDD).
- The middle column of bumps (x = 124.74 um, ``B0_2``, ``B1_2``, ``B6_2``, ``B7_2``) stands over the
  5.3 um channel between the lanes, so each of those pads overlaps two lanes.

The routed engine picture is drawn from the GDS that engine-11b restreamed, so the lanes in it are
lane-10's. The unit of a renamed cell is inferred from its neighbours and was not compared with the
synthesized hierarchy, which flattening removes. The mirroring of lanes ``u_lane2`` and ``u_lane3``
was checked on the clock-cell table (the S-box region falls at y 6 to 60 um in ``u_lane2``).
