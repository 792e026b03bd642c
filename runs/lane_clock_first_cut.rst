Lane clock tree, first cut
==========================

``flow/gcm_lane/cts.tcl`` builds the lane's trees from the placed database, with the register files'
clock pins held off the net during the build and hung afterwards on the leaf net of the nearest scan
flop of the same tree (``flow/lib/clock.tcl``). The constraints are then read again with the tree
built, and setup and hold are repaired. This run used the 35,448-cell RTL.

Three problems came up on the way:

- The tree builder stopped on a dummy load taken from the fast corner's Liberty (``[ERROR CTS-0118]
  No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL``). Dummy loads are now off, and
  SLVT is kept out of the tree.
- Hold repair ran out of buffers at the default limit (``[ERROR RSZ-0060] Max buffer count
  reached`` after 6,832 buffers, still -50 ps). The limit is now 50% of the cells.
- Legalization then failed on three payload buffer flops (``[ERROR DPL-0036]``) and now may move
  cells up to 200 um across and 40 um up.

.. code-block:: text

   [INFO RSZ-0046] Found 5574 endpoints with hold violations.
           0 | ... | -95.562 | -65703.508 | u_payload.u_ring_high.u_macro/wdata_in[57]
       final | ... |   5.000 |      0.000 | u_cipher.block_bank[670]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 8465 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - Placed, ideal clock
     - +3.1
     - 0
     - -9.5
     - 35,330
   * - Tree built, setup repaired
     - +0.0
     - 0
     - -95.6
     -
   * - Hold repaired and legalized
     - -299.3
     - -4,977
     - -13.7
     - 45,114

The hold misses have two sources. Every scan link runs from QN straight to the next SI, and the
register files need about 90 ps of hold behind their flops. Their clock pins hang on leaf buffers
that sit up to 70 ps of wire away, so each write data input took a chain of eight hold buffers,
which then failed setup. The worst path ends at ``u_payload.u_ring_high.u_macro/wdata_in[38]`` after
eight ``hold*`` buffers. The skew report shows 193 ps between a round-key address flop and the key
expander's clock gate.

Open: a clock buffer of its own beside each register file, fed from above the leaves, and hold
repair before the wide legalization. This tree is not the lane's final one.
