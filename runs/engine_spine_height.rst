Engine spine height: congestion over the state macros
=====================================================

The engine's first global route overflowed by 13,328 over the connection-state macros
(``runs/engine_global_route.rst``). To separate the floorplan from the clock tree and the hold
buffers, we routed the placed database alone, without a tree, at three spine heights. Everything
else was the committed flow: the same netlist and lane views, the 10% layer adjustment and ten
overflow rounds.

.. code-block:: text

   spine 120.96 um:  Total   5086786   1767306   34.74%   20 / 11 / 8038
   spine 140.40 um:  Total   5902623   1772319   30.03%    4 /  1 /   97
   spine 154.44 um:  Total   6524255   1802608   27.63%    4 /  0 /   50

.. list-table::
   :header-rows: 1

   * - Spine
     - Interface bands
     - Die
     - Placed WNS (SS, ideal clock)
     - Cells
     - Global-route overflow
   * - 120.96 um
     - 18.5 um
     - 249.48 x 330.48 um
     - +0.1 ps
     - 48,663
     - 8,038
   * - 140.40 um
     - 28.2 um
     - 249.48 x 349.92 um
     - +0.1 ps
     - 48,710
     - 97
   * - 154.44 um
     - 35.2 um
     - 249.48 x 363.96 um
     - +1.0 ps
     - 48,646
     - 50

The overflow is in the bands, not in the tree. Over a macro only M6 runs east to west, so the
horizontal wiring of the four lanes' load, save, job, tag and ciphertext buses must pass the macro
row in the two bands. At 18.5 um a band holds about 1,100 horizontal tracks on M2, M4 and M6, fewer
than the buses that cross the middle of the spine. Each extra micrometre of band adds about 58
tracks.

We take 154.44 um. The die grows by 10% in height, and the placer's utilization of the spine's rows
falls from 49.9% to 34.6% (GPL-0019, at 140.40 um 39.7%).
The remaining 50 overflows lie on the lanes' side edges next to the channel between lane 0 and
lane 1 (x 119 to 121 um) and are left to the detailed router.

Not checked here: timing after the tree and hold repair, which the next runs report.
