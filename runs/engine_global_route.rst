Engine global route: congestion over the connection-state macros
================================================================

The first global route of the engine, on the clock-tree database of ``runs/engine_clock_tree.rst``,
ran its overflow iterations for a quarter of an hour without converging. Between rounds the router
dropped the tree's double-spacing rules a few nets at a time and started again:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk

It was stopped. The rules are now taken off every net before routing, the layer adjustment is 10%
(from 25%), and the overflow rounds are limited to ten. The route then finished in ten minutes with
overflow left:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              735221        287888           39.16%             4 /  0 / 1816
   M3              963050        478337           49.67%             1 /  5 / 56
   M4              723278        291768           40.34%             8 /  0 / 3216
   M5              731185        285562           39.05%             1 /  3 / 71
   M6              810535        361250           44.57%             6 /  0 / 7202
   M7             1123515        116700           10.39%             1 /  2 / 967
   Total          5086784       1821505           35.81%            21 / 10 / 13328

Usage is 36% over the die, so the overflow is local. Binned from the congestion report, 92% of it is
horizontal and it lies in two columns of the spine:

.. list-table::
   :header-rows: 1

   * - x (um)
     - Overflow
     - What stands there
   * - 100 to 120
     - 1,783
     - ``u_keys.u_hash`` and ``u_state.g_macro[0]``
   * - 140 to 180
     - 11,066
     - ``u_state.g_macro[1]`` and ``u_state.g_macro[2]``, back to back
   * - elsewhere
     - 440
     -

It spans the whole spine height (y 90 to 230 um) and the lanes' port edges. The nets named in the
report are the lanes' load and request buses (``g_load[n].u_load.ld_data``, ``ldreq_data``) and
``job_data``. The three state macros feed all four lanes' 384-bit load ports, and their pins are on
M4 on the side edges. Over a macro only M6 runs east to west, so these buses must cross the state
pair on M6 alone, while the two interface bands carry them on M2 and M4.

Cause: the spine arrangement puts every lane's load path through one column. Not fixed in this pass.
The next floorplan should spread the three state macros over the spine (one between each key and tag
group), or turn the state pair so that both pin edges face the same channel, and give the bands more
height over the state macros.

At global route, after repair on the routed parasitics, setup reads -190.9 ps (TNS -1,380 ps on 31
endpoints), again on the lanes' ``scan_out`` paths. Hold then reads -118 ps on 3,340 endpoints, against
-13 ps at the clock-tree stage:

.. code-block:: text

   [INFO RSZ-0046] Found 3340 endpoints with hold violations.
       0 |  0 |  0 |  0 | +0.0% | -118.408 | -108403.852 | m_axis_seg_tuser[20]$_DFF_P_/D

Hold repair on the routed parasitics made no recorded progress in 25 minutes and was stopped, so no
``groute.odb`` was written by the flow script.

A second run of the same steps without hold repair (scratch database) gave the same figures and shows
the cause. At FF on the routed parasitics, the top of the tree that carries the lanes and the clock
gates is far slower than the placement estimate, so every gated branch now lands about 220 ps after
the ungated flops:

.. code-block:: text

   126.1  126.1 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
    81.8  208.0 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_L)
   100.5  432.6 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
    23.8  540.1 ^ m_axis_seg_tuser[20]$_DFF_P_/CLK        (capture, gated branch)
    13.9  316.7 ^ u_merge.spare_valid$_SDFF_PN0_/CLK       (launch, ungated tree)
  -118.4   slack (VIOLATED)

The branch balance was made on the placement estimate, which takes every clock wire on M5. The long
trunk nets of that tree were routed without their spacing rules, through the congested spine. Next:
route the clock trunks on M6 and M7 ahead of the signals, and balance the branches again on
global-route parasitics before timing repair.

Run engine-14: the global route of the trunk tree
-------------------------------------------------

``make THREADS=4 build/gcm_engine/groute.odb`` on engine-14's tree (``runs/engine_clock_tree.rst``),
with the lane of run lane-14's tree-stage views. The first two attempts stopped in the trims on the
routes (``doc/design_review.rst``, rows 42 and 43); the third ran through, 1,921 s at 3.6 GB, most of
it in pin access (about 8 minutes) and the repairs. The trunk's rule sat on 15 of its 33 nets.

.. code-block:: text

   Total          6837243       1913361           27.98%             0 /  0 /  0
   trunk guides: M3 138 um, M4 23 um, M5 145 um, M6 332 um, M7 777 um
   local tree guides: M2 964 um, M3 555 um, M4 170 um, M5 146 um, M6 841 um, M7 402 um
   clock offsets on the routes: top from the lanes +1.0 ps at SS, -4.1 ps at FF
   clock offsets on the routes: axil_clk from clk -2.6 ps at SS, +2.1 ps at FF

No overflow. The taps were levelled on the routes with 0 to 2 stages each (ungated means 537.7 to
575.7 ps late at SS before), and the delay sections kept their count with the last stage sized.
Setup repair took 458 endpoints to +0.027 ps and hold repair added 3 buffers (208 endpoints), but the
stage's report, after the port buffers and the last legalization and incremental route, reads setup
-68.1 ps (TNS -3.2 ns) and hold +4.2 ps on 49,474 cells. The worst path is the payload input
``s_axis_pay_tdata[63]`` through two HB4 delay cells (``doc/design_review.rst``, rows 44 and 46).
The report also lists slew misses up to 401.9 ps against 320 ps on the 99 loads of ``net16469``,
driven by the placement repair's BUFx5 ``place16471``; they were not traced further.
