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

The worst node is now the clock gate ``u_state.u_read_gate``, which drives the read capture flops of
the connection state directly, before the clock tree exists. The next worst are the lane instances,
whose whole current OpenROAD places on one node in the middle of each lane, which overstates the drop
there. The top's limit is 1.6% at virus power and its design target at clock cells 1.12%; neither is
met yet. Open: a run after the clock tree, and sign-off's own IR check once the virus activity exists.
