Integration notes
=================

The engine ``gcm_engine`` is a hardened block of about 218 x 306 um (first cut) in ASAP7.
It holds four placed copies of the lane ``gcm_lane`` and seven 256x128 SRAM macros, and it is delivered as one block with its own power grid and bump map.
One engine serves one pair of 10 GbE ports.
Ports, registers, formats and reset behaviour are specified in the interface document, and the floorplan and its derivations in the plan.

Views
-----

Each level is handed over with these views:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - Layout of the engine, with the lanes' GDS merged in
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and supply pins on M9
   * - Liberty
     - One timing view for each corner (SS, TT, FF), each written in a session with only that corner loaded
   * - Netlist
     - Verilog netlist after scan stitching
   * - SPEF
     - Parasitics of each corner
   * - SDC
     - The ``func`` and ``shift`` constraints
   * - Bump map
     - VDD and VSS bump sites, generated from the die outline

The SRAM timing rests on typical-only macro views derated by 10%, so every timing view of the engine is an estimate in that respect.

Clocks
------

``clk`` must be the 1.1 GHz core clock.
``axil_clk`` must be ``clk`` divided by two in the chip's clock controller, with each rising edge on a rising edge of ``clk``.
The engine times the paths between the two clocks as synchronous and has no synchronizer on them.

The two clock ports must arrive within 20 ps of each other at every corner.
The engine's constraints already add this skew to the uncertainty between the clocks, so a larger skew at the chip level breaks crossing paths that the engine's own sign-off shows as met.
Inside the engine the clock trees are balanced to 100 ps through the hierarchy.

For scan shift, both clock ports must carry the same 100 MHz shift clock, with ``scan_en`` and ``test_mode`` held at 1.
In function mode both are held at 0.

Resets
------

``rst_n`` and ``axil_rst_n`` can be asserted asynchronously, alone or together.
Each must stay asserted for at least four cycles of its own clock.
Release is synchronized inside the engine, so either reset can come straight from the chip's reset controller.
The key store is not cleared by a reset, so software must commit every connection's key after power-up and may keep them across a core reset.

Placement and routing
---------------------

The engine's signal pins are on the west and east edges of its spine, which is the middle 172.80 um of its 382.32 um height.
Payload, descriptors, AXI4-Lite, clocks, resets, ``scan_in[9:8]`` and both scan ports of chains 0, 1, 4 and 5 are on the west edge.
Segments, patch records, ``scan_out[9:8]`` and both scan ports of chains 2, 3, 6 and 7 are on the east edge.
Chains 0 to 7 run through the lanes, and each lane's ports are on the edge nearer that lane.
Signals are routed on M1 to M7 inside the engine, and M8 and M9 carry its power mesh.
The chip must route no signals across the engine on M1 to M7.

Power
-----

The power virus (all lanes at AES-256 on random payload, a key load for every message, every SRAM accessed each cycle) draws 127 to 142 mW at first-cut estimate.
The engine is designed for 3% static drop per rail at 1.25 times that power, fed through its own bumps at 50 um pitch and assuming that every bump is held at the supply.
The chip's package and bump-to-supply drop come on top of this and are not covered by the engine's analysis.
