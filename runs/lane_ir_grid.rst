Lane power grid sized on the first placement
============================================

The sign-off IR check needs the activity of the virus run on a final netlist, which does not exist
yet. As its stand-in we ran OpenROAD's ``analyze_power_grid`` on the placed lane
(``flow/gcm_lane/ir.tcl``) with these assumptions:

- every net toggles 0.3 times a cycle at 1.1 GHz, TT corner, 0.70 V;
- each ``fakeregfile_64x64`` draws 2.5 mW, as counted for the virus;
- the lane is fed over its M6 supply pins, as sign-off feeds a block.

The cells came to 28.6 mW a lane. Propagating input activity through the AES and GHASH XOR trees
instead gave 181 mW, which we did not take as credible.

On the first-cut grid (M5 straps every 5.4 um) the worst drop sat on the register files:

.. code-block:: text

   VDD worst u_payload.u_ring_high.u_macro 9.65 mV
   VSS worst u_cipher.u_round_key_store.u_sram_high.u_macro 13.75 mV
   Percentage drop  : 1.96 %

Fixes, in the order applied:

- a dense M5 grid (1.08 um) over each register file, tied to its M4 supply bars and to M6;
- M5 straps every 2.7 um across the lane, with a second set halfway between them over the S-box
  columns (1.35 um there);
- a pair of M6 straps for the top rows, which lay above the last free M6 stripe.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst clock gate
   * - M5 at 5.4 um
     - 1.38%
     - 1.97%
     - 0.85%
   * - Register file grids, M5 at 2.7 um (1.35 over the S-boxes)
     - 0.62%
     - 0.59%
     - 0.62%
   * - and an M6 pair over the top rows
     - 0.52%
     - 0.49%
     - 0.37%
   * - M6 in whole periods of the lane height, free stripe at the bottom of each (31,282-cell RTL)
     - 0.88%
     - 0.81%
     - 0.75%
   * - free stripe in the middle third of each period, one M6 pair in each outer third
     - 0.80%
     - 0.56%
     - 0.80%
   * - and M5 straps 0.216 um wide
     - 0.62%
     - 0.47%
     - 0.62%
   * - the same grid on the 35,448-cell RTL (32.3 mW of cells)
     - 0.52%
     - 0.66%
     - 0.49%

The M6 keep-out was then cut into whole periods of the lane height, so that exactly a third stays
free at any outline. With the free stripe at the bottom of each period the lowest rows lost their
straps (0.88% at the bottom left corner). With it in the middle third, both die edges lie in a used
band.

The lane limit at virus power is 0.8%, and the design target at clock cells is 0.48%. The last grid
meets the first with 0.14 points to spare on the latest RTL. The worst clock gate, which drives a
``lane_ctrl`` job table entry directly before the clock tree exists, reads 0.49%, just over the
target. The tree will spread that current over its buffers, so we re-measure after clock tree
synthesis before changing the grid again. These figures rest on a toggle rate, not on the virus
activity, and the run is repeated on every placement (``make ir``).

signoff's own IR check was tried on the placed lane as well, through a scratch configuration that
names ``build/gcm_lane/placed.odb``. It cannot judge a database without wires, because its power run
extracts parasitics first:

.. code-block:: text

   ERROR power        0 of 1 items passed, 240 s
           error run: extraction found no routed net; see .../probe_lane_ir/parasitics/SS.log
   ERROR ir           0 of 1 items passed, 240 s

So the early grid sizing rests on the OpenROAD estimate above, and signoff's IR at virus power is
first measured on the routed lane.
