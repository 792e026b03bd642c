Engine interface bands: spine height and placement density
==========================================================

The first detailed route of the engine (run engine-9) ended its first iteration with 71,754
violations. Its report holds 48,612 markers, and binned by position they lie in the two interface
bands on both sides of the die's centre line, where the lanes' load, save, job and ciphertext buses
meet the connection-state macros:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 100 to 125 um
     - x 125 to 150 um
     - x 150 to 175 um
     - rest of the row
   * - 240 to 260 (upper band)
     - 2,607
     - 3,289
     - 1,707
     - 2,157
   * - 220 to 240 (upper band)
     - 1,883
     - 3,830
     - 1,517
     - 1,137
   * - 120 to 140 (lower band)
     - 4,440
     - 4,102
     - 2,708
     - 767
   * - 100 to 120 (lower band)
     - 4,057
     - 2,823
     - 1,605
     - 2,006

Two thirds of them are on M2 and M3, where the cells' pins are reached. The placer had filled the
spine's rows to only 30% (GPL-0019), but at its target density of 0.62 it packed the cells of the
bands close to the centre, where their nets meet.

Trials
------

We placed the engine three times from the same netlist and lane views (lane-9 final views) and
routed each placed database globally, without a tree, at the flow's 10% layer adjustment and ten
overflow rounds:

.. list-table::
   :header-rows: 1

   * - Trial
     - Spine
     - Bands
     - Placement
     - Overflow
     - Wirelength (um)
     - M7 usage
     - Router time
   * - earlier study
     - 154.44 um
     - 35.2 um
     - density 0.62
     - 50
     -
     -
     -
   * - A
     - 154.44 um
     - 35.2 um
     - density 0.45, routability-driven
     - 25
     - 1,182,755
     - 4.4%
     - 6 min 38 s
   * - B
     - 172.80 um
     - 44.4 um
     - density 0.62
     - 0
     - 1,177,686
     - 8.6%
     - 2 min 49 s
   * - C
     - 172.80 um
     - 44.4 um
     - density 0.45, routability-driven
     - 0
     - 1,156,315
     - 5.2%
     - 1 min 26 s

.. code-block:: text

   C: Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
      M2       1120576   290299     25.91%       0 /  0 /  0
      M3       1433443   492510     34.36%       0 /  0 /  0
      M4       1072908   339461     31.64%       0 /  0 /  0
      M6       1070723   370607     34.61%       0 /  0 /  0
      M7       1403315    72761      5.18%       0 /  0 /  0

We take C. The bands grow by 9.2 um each, and the die by 18.36 um in height to 249.48 x 382.32 um,
which fits 5 x 8 bumps at the 50 um pitch. The placed timing of the three trials was the same
(setup +0.1 to +0.2 ps at SS with an ideal clock). A second set of global routes at a 30% adjustment
was stopped for A and B, to free the cores for the next run, so the trials are compared at 10%
only. Of that set, C alone ended, with 782 overflows at 30% (213 on M4 and 314 on M6), most of them at
the ends of the macro row next to the centre gap (x 100 to 150 um). Run engine-10 on this floorplan then
routed in detail to 105 violations in five iterations (``runs/engine_route.rst``).
