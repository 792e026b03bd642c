Engine clock tree on lane views with a built tree
=================================================

The engine's tree was built on lane views written from the lane's clock-tree stage, whose timing view
gives the lane's insertion delay at its ``clk`` pin:

.. code-block:: text

   timing_type : min_clock_tree_path;  values("213.05710");   (SS)
   timing_type : max_clock_tree_path;  values("302.17130");   (SS)

With these views the tree builder needed 85 delay buffers, against 341 on the placed-lane views of the
first cut, to bring the top's registers to the lanes. Two faults were left, both visible only with
propagated clocks:

.. code-block:: text

   LAT clk      ss n=12354 mean=586.6 min=498.2 max=662.5
   LAT axil_clk ss n=451   mean=120.7 min=99.0  max=141.7
   0* | ... | -387.070 | -38434.0 | ... | 394 | s_axil_rdata\[15\]$_DFFE_PP_/D

* The 47 clock gates sit on the lanes' macro tree, and the tree builder balances their input pins,
  not the flops behind them. The mean arrival of a gate's flops ranged from 533 to 660 ps.
* ``axil_clk`` has 451 flops and a tree of three levels, so its flops were clocked 430 ps before the
  ``clk`` flops. The two clocks are timed together, and every crossing failed.

Fix, in ``flow/gcm_engine/cts.tcl`` with procs added to ``flow/lib/clock.tcl``:

* Each clock gate's clock pin, and each lane's ``clk`` pin, is moved to the net of the same tree within
  60 um whose driver arrives nearest to the mean of the ungated flops less the sink's own delay (the
  gate's branch, or the middle of the lane's insertion range). Two passes moved 46 and then 21 of
  the 51 sinks.
* A chain of BUFx12 is put after the ``axil_clk`` port. Eight buffers were measured at 23 ps each, and
  ten more brought the ``axil_clk`` flops to the ``clk`` mean.
* The tie cells are split (one TIELO drove 107 pins with a 3.5 ns slew) and the new scan links are
  buffered before timing repair.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement parasitics
     - Tree only
     - After the moves and the chain
   * - Mean of the ungated ``clk`` flops
     - 542.7 ps
     - 551.3 ps
   * - Branch means, every clock gate
     - 533 to 660 ps
     - 534 to 582 ps
   * - Mean of the ``axil_clk`` flops
     - 120.7 ps
     - 542.9 ps
   * - Lane ``clk`` pins
     - 212 to 243 ps
     - 260 to 309 ps
   * - Setup WNS before repair
     - -387 ps on 394 endpoints
     - -275 ps on 611 endpoints

After setup repair, 2,131 hold buffers and legalization, the stage reads setup -97.0 ps (TNS -268 ps),
hold -13.1 ps at FF, 52,762 cells and SLVT 0.8%. Every remaining setup miss runs from a lane's
``scan_out`` to the engine's ``scan_out`` port in the functional mode:

.. code-block:: text

      305.5 ^ u_lane2/clk (gcm_lane)
      985.7 ^ u_lane2/scan_out[1] (gcm_lane)      slew 466.7
     1096.9 ^ scan_out[5] (out)
     -104.7   slack (VIOLATED)

The lane's view puts 680 ps from its ``clk`` pin to ``scan_out[1]`` with a 467 ps slew, so the lane's
last chain flop drives its port over a long wire. A buffer at the lane's scan outputs is the fix, in
the lane.

Not checked here: skew through the hierarchy by flat timing, which needs both levels routed and
extracted, and the final lane views, whose insertion delay will differ from this stage's.
