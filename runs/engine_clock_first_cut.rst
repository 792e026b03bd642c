Engine clock tree, first cut: lane views from an unbuilt tree
=============================================================

``flow/gcm_engine/cts.tcl`` was run once on the placed engine. After the tree, setup repair began at

.. code-block:: text

      0* | ... | -1347.666 |  -403896.2 |  -253812.9 |   2485 | s_axil_rdata\[15\]$_DFFE_PP_/D
   [INFO CTS-0036]  inserted 341 delay buffers

and made no progress in ten minutes, so the run was stopped. The clock path of the worst endpoints
begins with a chain of delay buffers:

.. code-block:: text

      909.0  909.0   clock clk (rise edge)
     2   33.3    0.0    0.0  909.0 ^ clk (in)
     1    1.7   11.0   24.0  933.0 ^ delaybuf_289_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     1    1.5   10.8   23.7 2039.7 ^ delaybuf_335_clk/Y (BUFx12_ASAP7_75t_L)

The lane views had been written from the placed lane, before its own tree. Its clock pin then
carries all 8,700 flops on one unbuffered net, and the timing view says so:

.. code-block:: text

   pin("clk") {
     capacitance : 718.4194;
     timing_type : max_clock_tree_path;
     cell_rise(scalar) { values("462.54764"); }

The tree builder balanced the top's ``clk`` registers against that 462 ps insertion with 341 delay
buffers, while ``axil_clk`` got a tree of three levels, so every crossing lost more than a
nanosecond.

Fix: the top's tree is built only from lane views of a lane with its own tree
(``make lane-views LANE_VIEW_STAGE=cts``). Placement of the top, with ideal clocks, is not affected.
