Engine placement: no rows between the spine macros
==================================================

The first global placement of ``gcm_engine`` stopped at once:

.. code-block:: text

   scan swap: 13215 flops
   [ERROR GPL-0301] Utilization 119.401 % exceeds 100%.

The seven ``fakeram_256x128`` stood in a row with equal gaps of 15.7 um, each facing west. Rows were
cut 2.16 um around every macro, and rows under 14 um were dropped (no tap fits them), so nothing was
left between the macros. The 7,500 um2 of top cells had only the two interface bands above and below
the macro row.

The macros now stand back to back in pairs, the west one in R0 and the east one mirrored, with the
tag store alone at the east end facing east. Four pin edges face gaps of 25.2 um (23 um of rows after
a 1.08 um halo), and every pin edge still faces logic.

.. list-table::
   :header-rows: 1

   * - Spine arrangement
     - Gaps between macros
     - Rows between macros
     - Global placement
   * - Seven single macros, all facing west
     - 8 x 15.7 um
     - none
     - GPL-0301, 119%
   * - Three back-to-back pairs and the tag store
     - 5 x 25.2 um
     - 4 x 23 um
     - converged, 48,018 cells after repair

This placement still used the lane views of the earlier 118.80 x 99.36 um lane.
