Engine trial tree on the raised spine
=====================================

After the spine was raised to 154.44 um (``runs/engine_spine_height.rst``) we ran the engine from its
floorplan through global route once more, on the synthesized netlist of the frozen RTL (the earlier
engine runs were on the netlist before the freeze) and on the lane views of the lane's first clock
tree. This was a trial: the lane's routed views did not exist yet, so nothing of it is kept but the
picture of its clock-tree database (``runs/gcm_engine_trial_tree.png``, written by
``scripts/layout_picture.tcl`` with the supply nets hidden).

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
     -
     - -34.0
     -
     - 44,410
   * - Clock tree
     - -78.7
     - -365.1
     - -42.2
     -
     - 48,762
   * - Global route, before repair
     - -157.5
     -
     - -87.3
     - 275
     -

The lanes' ``scan_in`` and ``scan_out`` paths no longer appear among the worst: each lane's chain
ports now sit on the edge nearer the lane.

Setup after the tree is now set by a lane output. ``ct_beat`` is ``ct_valid & ct_ready`` of each lane
and enters the dispatcher's 14-bit backlog count in the same cycle, so the path runs from lane 1's
``ct_valid`` pin on the east side of the die to ``u_dispatch.backlog`` without a register:

.. code-block:: text

   -78.7 u_lane1 (clk) -> u_dispatch.backlog[25]$_SDFF_PN0_/D
   -77.7 u_lane1 (clk) -> u_dispatch.backlog[27]$_SDFF_PN0_/D
   -59.5 u_lane1 (clk) -> u_dispatch.backlog[24]$_SDFF_PN0_/D

This needs a register on ``ct_beat`` at the lane edge, an RTL change that this report names as its
reason. It was not made in this pass.

Hold repair at the tree stage stopped after 409 buffers with -42.2 ps left, on scan links between two
gated branches of the dispatcher (``job_data[526]`` to ``u_dispatch.g_job[2].earlier[3]``, capture
62 ps later). On the global routes hold falls to -87.3 ps on 1,490 endpoints. The worst is
``desc_data[100]`` into ``u_dispatch.held[100]``, whose gated branch is far slower on the routes than
on the placement estimate:

.. code-block:: text

   86.3  369.0 ^ u_dispatch.u_desc_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
   18.3  387.3 ^ clkbuf_0_u_dispatch.desc_clock/Y (BUFx12_ASAP7_75t_L)
   19.8  407.0 ^ clkbuf_2_2__f_u_dispatch.desc_clock/Y (BUFx12_ASAP7_75t_L)
   36.9  443.9 ^ clkbuf_leaf_20_u_dispatch.desc_clock/Y (BUFx8_ASAP7_75t_L)
   56.5  500.4 ^ u_dispatch.held[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The clock gate drives a long wire to the root of its branch, and the last leaf net adds 56 ps at FF.
The tree is balanced on placement estimates, so branch balance must be redone on the global routes,
or the clock nets routed first on the upper layers, before hold repair can converge. Not done in this
pass.
