Integration notes
=================

The engine ``gcm_engine`` is a hardened ASAP7 block of 249.48 x 382.32 um that encrypts the transmit side of SMB 3.1.1 for one pair of 10 GbE ports.
It holds the four lanes ``gcm_lane`` (120.96 x 101.52 um each), seven ``fakeram_256x128`` macros in the middle row and its own power grid up to M9, and it is fed through its own bumps.
Ports, registers and reset behaviour are specified in the interface document, and the floorplan and its derivations in the plan.

Every figure below names its run.
The views are those of runs lane-10 and engine-11b (the database of run engine-11, streamed again with lane-10's layout).
Neither level of this build is signed off, so these figures describe it and will change with closure.
The lane has since been signed off as run lane-16c (SIGNOFF PASS; setup +20.4 ps at SS, hold +3.2 ps at FF, skew 74.8 ps at SS), but no engine has yet been built on it, so the hand-off stays with the pair above until one is.
The engine's GDS and database and the lane's GDS, abstract and timing views of this build match the input hashes of engine-11b's sign-off report, so they are the files that run judged.


Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/gcm_lane/`` and ``build/handoff/gcm_engine/`` and lists each file with its size.
It takes the views as the last build left them and never rebuilds a layout, so the hand-off is the build that sign-off judged.
It fails when a file is missing or empty, or when a built view is newer than its level's sign-off run.
``make signoff`` runs it after the sign-off of both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File (``NAME`` is the level)
     - Source
   * - Layout
     - ``NAME.gds``
     - The flow's GDS. The engine's carries the lane's layout, whose own cells have the prefix ``gcm_lane_``.
   * - Abstract
     - ``NAME.lef``
     - The flow's abstract of the finished layout
   * - Timing
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - The flow's timing models, one corner a session
   * - Netlist
     - ``NAME.v``
     - Sign-off's netlist of the final database, without fill and taps
   * - Parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - Sign-off's extraction of the final layout
   * - Constraints
     - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - The mode's SDC read on the final layout and written out by ``scripts/handoff_sdc.tcl``

The bump map is ``flow/gcm_engine/bumps.csv`` (committed with its generator), with its picture in ``runs/bump_map.png``.
The drop maps at virus power are in ``runs/ir_maps/``.

The kit has no layout for its SRAMs, so the cells ``fakeram_256x128`` and ``fakeregfile_64x64`` are empty in both GDS files.
The chip must merge the real macros under these names before its own DRC and LVS.


Outline and layers
------------------

The outline is 249.48 x 382.32 um (95,381 um2) with its origin at the lower left corner, and the core is inset by 1.08 um on every side (run engine-11b).
The lanes sit in the four corners (``u_lane0`` and ``u_lane1`` at y = 279.72 um in R0, ``u_lane2`` and ``u_lane3`` at y = 1.08 um in MX), with a spine of 172.80 um between them (y = 104.76 to 277.56 um) that holds the top's logic and the macro row.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Engine
     - Lane (inside the engine)
   * - M1
     - Rails
     - Rails
   * - M2
     - Signals and rails
     - Signals and rails
   * - M3, M4
     - Signals
     - Signals
   * - M5
     - Signals, 0.12 um supply straps over the spine
     - Signals, supply straps
   * - M6
     - Signals, 0.288 um supply straps
     - Signals and the lane's supply pins in two thirds of each 10.8 um period, a third free for the top
   * - M7
     - Signals, 0.544 um supply straps
     - Free for the top
   * - M8, M9
     - Supply mesh of 2.0 um straps, M9 straps as the engine's supply pins
     - Free for the top
   * - Pad
     - Free
     - Free

Signal wire in engine-11b lies on M2 to M7 only (none on M1, M8 and M9).
The abstract blocks M1 to M9 and the implant layers over the whole width from y = 0.16 to 381.249 um.
The strips outside that range hold no shapes of the engine.
The chip can use only the Pad layer above the engine, for the bump connections.


Signal pins
-----------

Every signal pin is on the west or east edge of the spine, on M4 (24 nm tall, 84 nm deep) or M6 (32 nm tall, 69 nm deep).
The table gives the engine-11b abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 20 54

   * - Edge
     - Layer
     - Pins
     - y (um)
     - Ports
   * - West
     - M4
     - 327
     - 180.62 to 276.53
     - ``clk``, ``axil_clk``, ``axil_rst_n``, payload (114, y 199.82 to 210.67), descriptors (198), AXI4-Lite addresses bits 1:0, ``scan_en``, ``test_mode``, ``scan_in[9:8]``, lane 0's scan ports
   * - West
     - M6
     - 204
     - 105.79 to 199.74
     - ``rst_n``, payload (33), descriptors (64), the rest of AXI4-Lite (102, y 178.50 to 191.42), lane 2's scan ports
   * - East
     - M4
     - 208
     - 105.84 to 276.53
     - Segments (200, y 182.64 to 201.74), lane 1's and lane 3's scan ports
   * - East
     - M6
     - 156
     - 182.59 to 202.43
     - Patch records (154), ``scan_out[9:8]``

The clock pins are ``clk`` at (0, 276.14) um and ``axil_clk`` at (0, 199.73) um, both on M4.
Each lane's scan ports lie at the end of the spine next to that lane, so no scan wire crosses the spine.


Supply pins and bumps
---------------------

VDD and VSS are pins on M9 only, as vertical straps of 2.0 um over the full height (y = 1.07 to 381.25 um).
There are 39 VDD straps (x = 5.49 to 242.99 um) and 40 VSS straps (x = 2.49 to 246.24 um), each net at a pitch of 6.25 um, interleaved.

The bump map holds 5 x 8 sites at 50 um pitch, centred on the die (x = 24.74 + 50i, y = 16.16 + 50j um), with 16 um pads.
VDD and VSS alternate in both directions, 20 bumps each, and B0_0 at the lower left is VDD.
A 16 um pad spans both nets' straps:

* Under a VDD pad lie three whole VDD straps, two whole VSS straps and the edge of a third.
* Under a VSS pad lie two whole VSS straps and the edge of a third, and three whole VDD straps.

The chip's connection from each pad down to M9 must therefore land on the straps of the pad's own net only.
The engine's drop analysis feeds each bump at five points along each of its own straps under the pad, 300 points for VDD and 200 for VSS (``signoff/gcm_engine.power.toml``).
At virus power (250 mW at 0.70 V) each bump carries about 18 mA on average, and 22 mA at 1.25 times virus power.


Clocks
------

``clk`` is the 1.1 GHz core clock (909 ps).
``axil_clk`` must be ``clk`` divided by two in the chip's clock controller (1,818 ps), with each of its rising edges on a rising edge of ``clk``.
The paths between the two clocks are timed as synchronous and have no synchronizer.
The two clock ports must arrive within 20 ps of each other at every corner.
The engine's constraints add those 20 ps to the uncertainty between the clocks (47 ps for setup, 28 ps for hold), so a larger skew at the chip breaks crossing paths that the engine's own timing shows as met.

The port budgets below count from the mean clock arrival at the engine's port registers.
The chip's registers at the far end of each port should therefore be clocked at the same insertion delay, or the difference comes out of the budget.

.. list-table:: Mean arrival at the port registers from the clock port (sign-off of run engine-11b)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (909 port registers)
     - 703.2 ps
     - 504.0 ps
     - 398.3 ps
   * - ``axil_clk`` (450 port registers)
     - 626.0 ps
     - 459.3 ps
     - 367.1 ps

Through the hierarchy the ``clk`` sinks spread from 573.7 ps (the clock pin of ``u_keys.u_key_low``) to 834.5 ps (the connection state's register ``answer_data[101]``) at SS, 260.8 ps in all, and 203.9 ps at FF (own flat timing on runs lane-10 and engine-11).
The limit is 100 ps, so this spread is still open.

In shift mode both clock ports carry the same 100 MHz shift clock from the tester.


Resets
------

``rst_n`` (core) and ``axil_rst_n`` (AXI4-Lite) are active low and can be asserted asynchronously, alone or together.
Release is synchronized inside the engine, so either reset can come straight from the chip's reset controller.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Minimum length
     - Timing at the port
   * - ``rst_n``
     - 4 ``clk`` cycles (3.64 ns)
     - Assertion reaches the synchronizer within 909 ps of the port, and release needs no hold
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles (7.27 ns)
     - Assertion reaches the synchronizer within 1,818 ps of the port, and release needs no hold

The key store and the connection-state macros are not cleared by a reset, so every connection's key must be committed after power-up.


Port budgets
------------

Each budget is the largest delay that the chip may take outside the engine, counted from the mean arrival above.
The smallest outside delay is 0 ps on every port, so hold at the ports is left to the engine.
Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 46 12 20

   * - Interface
     - Ports
     - Clock
     - Outside (ps)
   * - Payload
     - ``s_axis_pay_tvalid``, ``tdata``, ``tkeep``, ``tlast`` in, ``s_axis_pay_tready`` out
     - ``clk``
     - 450
   * - Segments
     - ``m_axis_seg_tvalid``, ``tdata``, ``tkeep``, ``tlast``, ``tid``, ``tuser`` out, ``m_axis_seg_tready`` in
     - ``clk``
     - 400
   * - Descriptors
     - ``desc_valid``, ``desc_data`` in, ``desc_ready`` out
     - ``clk``
     - 350
   * - Patch records
     - ``patch_valid``, ``patch_data`` out, ``patch_ready`` in
     - ``clk``
     - 350
   * - AXI4-Lite
     - Every ``s_axil_`` port
     - ``axil_clk``
     - 800
   * - Scan and test
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 450

The shift mode keeps the same port delays at its 10 ns period.


Scan
----

There are ten chains, shifted with ``scan_en`` and ``test_mode`` at 1 and the 100 MHz shift clock on both clock ports.
Each scan flop passes its scan input to its inverting output, so a chain of odd length inverts the shifted data.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.
The lengths are counted on the final netlists of runs lane-10 and engine-11, and the project's scan shift simulation passes through every chain.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Chains
     - Flops
     - Clock
     - Length
   * - 0, 2, 4, 6
     - One half of lane 0, 1, 2 and 3
     - ``clk``
     - 4,354
   * - 1, 3, 5, 7
     - The other half of each lane
     - ``clk``
     - 4,355
   * - 8
     - The top's ``clk`` flops
     - ``clk``
     - 10,574
   * - 9
     - The top's ``axil_clk`` flops
     - ``axil_clk``
     - 451

A full load therefore takes 10,574 shift cycles (106 us at 100 MHz).
The only flops outside the chains are the two clearing flops of each reset synchronizer.
Every chain ends on a flop with a reset, so ``scan_out`` is known by the end of its domain's minimum reset.
Chains 0 to 8 are known within the 4 ``clk`` cycles of ``rst_n`` and chain 9 within the 4 ``axil_clk`` cycles of
``axil_rst_n``.


Power and IR drop
-----------------

Power is taken on the testbench's virus run (all lanes at AES-256 on random payload, a key load for every message, every SRAM accessed each cycle) at TT with extracted parasitics.

.. list-table:: Power at virus (sign-off of runs engine-11b and lane-10)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Power (mW)
     - Source
   * - Four lanes at 44.09 mW each
     - 176.4
     - lane-10
   * - Seven ``fakeram_256x128``
     - 63.6
     - engine-11b
   * - The top's own cells
     - 10.0
     - engine-11b
   * - Engine
     - 250.0
     - engine-11b

That is 2.6 W/mm2 over the outline.

The IR limit is 3% static drop per rail at 1.25 times virus power, and 2% at any clock buffer or clock gate.
The plan shares it between the lane (1.0%) and the top (2.0%), with every bump held at the supply.
That leaves no share of the 3% to the chip, so the drop in the package and in the chip's bump connection must be budgeted by the chip on top of it.
On this build the engine alone takes more than its share.
Static drop scales with power, so the figures at 1.25 times virus power are those at virus power times 1.25, except the clock-cell figure, which was computed at 1.25 times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Drop
     - At virus
     - At 1.25 x virus
     - Limit at 1.25 x
   * - Lane, worst rail (lane-10)
     - 0.557%
     - 0.70%
     - 1.0%
   * - Top, VDD (engine-11b, at ``u_lane2``)
     - 2.69% (18.9 mV)
     - 3.37%
     - 2.0%
   * - Top, VSS (engine-11b, at ``u_lane0``)
     - 2.91% (20.4 mV)
     - 3.64%
     - 2.0%
   * - Clock cells through both levels (own check, lane-10 and engine-11)
     - 3.20%
     - 4.00%
     - 2.0%


Timing views and corners
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Corner
     - Conditions
     - Use
   * - SS
     - 0.63 V, 100 C
     - Setup closure
   * - TT
     - 0.70 V, 25 C
     - Power, IR drop and clock slew
   * - FF
     - 0.77 V, 0 C
     - Hold closure

Each timing view is written in a session with only its own corner loaded, from the flow's constraints, which give the clock ports no driving cell.
The engine's view holds the paths from its ports to its own registers, and the lanes inside it are timed by their own views.
The kit has one set of extraction rules, so the three SPEF files of a level hold the same extraction.
Both modes are timed at every corner.

The SDC files are in ps and fF, the units of the kit's Liberty.
Their port delays name the register nearest the mean arrival at SS as ``-reference_pin``, and sign-off picks that register afresh at each corner.
The four SDC files equal the constraints that sign-off reads at SS line for line, once the units are matched.

Sign-off of run engine-11b reads setup -114.3 ps at SS and hold -11.5 ps at FF in ``func``, and the lane of run lane-10 setup -78.2 ps and hold -0.26 ps.
Flat timing across the lane boundary reads setup -115.6 ps at SS and hold -34.6 ps at FF (own flat timing on lane-10 and engine-11), so hold at the boundary is worse than the views show.


Estimates
---------

These parts of the analysis rest on estimates:

* The SRAMs have only a typical Liberty view, which stands in at every corner with a derate of 10% (0.90 early, 1.10 late) against 5% for the cells. Every path through a macro is an estimate at SS and FF.
* SRAM power is counted as the requirements give it, 6 mW for each 256x128 macro and 2.5 mW for each 64x64 register file, added to the power of their Liberty view. Power and IR drop are estimates to that extent.
* The virus activity comes from a simulation without cell delays, so glitch power is left out.
* The SRAM layouts are empty cells, so DRC and LVS inside the macros are not covered.
