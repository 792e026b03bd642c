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
