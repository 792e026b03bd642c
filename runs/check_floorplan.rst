Floorplan and scan check on a bad input
=======================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan and
scan targets. To see that it fails where it should, we ran it once on a copy of the placed lane with
four faults put in by hand (in a scratch session, not kept):

- the staging register file ``u_payload.u_ring_low.u_macro`` turned to R0, its pins to the die edge;
- pin ``pay_data[0]`` moved to the top edge;
- two of the M6 keep-out stripes removed;
- the scan input of the first scan flop of chain 1 disconnected.

.. code-block:: text

   chain scan_in[0] -> scan_out[0]: 3210 flops
   MISS chain scan_in[1] does not reach scan_out[1] after 428 flops
   MISS 3638 of 6420 scan flops are on a chain
   MISS pin pay_data[0] is not on the bottom edge
   MISS u_payload.u_ring_low.u_macro at 9.44 um in R0 turns its pins away from the logic
   MISS only 22.9% of M6 is kept free
   FLOORPLAN CHECK FAILED: 5 misses

The command exited with 1. On the unchanged database the same script reports:

.. code-block:: text

   utilization 54.9% of the free core (limit 65%), 59.0% with macros
   chain scan_in[0] -> scan_out[0]: 3210 flops
   chain scan_in[1] -> scan_out[1]: 3210 flops
   outline 113.400 x 94.500 um, 1.200 to 1
   M6 kept free for the top: 33.3% of the height
   FLOORPLAN CHECK PASSED

Each fault was caught. The keep-out rule, added later (no cell within 1 um of a macro or lane), was
shown the same way on a copy of the placed lane with one scan flop moved 0.2 um beside a staging
register file:

.. code-block:: text

   MISS beat_data\[0\]$_DFF_P_ stands inside the keep-out of u_payload.u_ring_low.u_macro
   FLOORPLAN CHECK FAILED: 1 misses

Utilization, routing layers and the engine's rules (lane orientations, channels, macro row, pin
sides, lane chains) were not faulted.
