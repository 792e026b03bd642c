Lane clock tree and hold repair
===============================

The first cut of the lane's tree needed 8,465 hold buffers, and the legalization after them cost
299 ps of setup (``lane_clock_first_cut.rst``). Before changing any setting we sorted the hold misses
of a fresh tree by endpoint pin at the fast corner:

.. code-block:: text

   HOLD VIOLATORS CLK 195 D 2199 SI 59 SE 21 wdata_in[*] ... waddr_in[*] ... raddr_in[*] ...

Three causes stood out.

- **Register-file clocks.** The tree builder's macro tree is avoided by hanging each register file's
  ``wclk`` and ``rclk`` on the leaf net of the nearest flop. Those two pins load 50 fF, and on the
  end of a 50 um leaf wire they arrived up to 75 ps after the flops that write them:

  .. code-block:: text

       8   26.7  133.3 ^ clkbuf_4_14__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
          72.3  205.7 ^ u_cipher.u_round_key_store.u_sram_low.u_macro/wclk (fakeregfile_64x64)
          50.0  263.7   library hold time
                -66.9   slack (VIOLATED)

  With the same clock edge at flop and macro this path has 7 ps of slack, so the register files'
  50 ps hold needs no chain of buffers once their clock is on time.
- **Scan links across clock-gate groups.** The chains were stitched by location before the tree, so
  neighbours often sat under different clock gates or leaf buffers.
- **Input ports.** Every input has ``-min 0`` from the mean clock arrival, and the registers that
  capture ``job_data``, ``pay_data`` and ``ld_data`` (main and skid register) were clocked 20 to 35 ps
  after the mean. These misses are real under the port budget and are left to hold repair.

Fixes in ``flow/gcm_lane/cts.tcl``:

- Each register file gets a BUFx12 beside its clock pins, fed from a tree net of the same root whose
  arrival puts the macro clock at the flops' mean (``advance_macro_clocks`` in
  ``flow/lib/clock.tcl``). A first version allowed a feed 80 um away; the branch it added to the
  trunk slowed the whole S-box array by 20 ps, so a distant feed now costs 0.5 ps a micron.
- The tree is legalized as soon as it is built, so that the feeds are chosen on the buffers' final
  places.
- The chains are stitched again after the tree, leaf group by leaf group (``leaf_scan_order``):
  8,709 flops in 1,078 leaf groups. SI hold misses fell from about 5,000 to 59.
- Hold repair may use the kit's HB delay cells, which the platform's ``*xp*`` rule bars elsewhere.

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints before repair
     - Hold buffers
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
   * - First cut
     - 5,574
     - 8,465
     - -299.3
     - -13.7
     - 45,114
   * - Leaf chains, macro clocks on BUFx4
     - 2,575
     - 1,227
     - +2.9
     - -10.9
     - 38,057
   * - Final (legalized tree, macro clocks at the mean)
     - 2,695
     - 1,516
     - +2.7
     - +5.0
     - 38,346

Setup and hold are the flow's figures at SS and FF with placement parasitics.

Skew
----

``make check-skew CHECK_STAGE=cts`` (``scripts/clock_skew.tcl``) reads 65.5 ps at FF and 96.0 ps at
SS against the 80 ps limit:

.. code-block:: text

   258.5         network latency u_ctrl.g_slot_hash[2].hash_q[106]$_DFF_P_/CLK
           354.5 network latency u_cipher.u_round.g_sbox[4].u_sbox.sum_q[2]$_DFF_P_/CLK
   gcm_lane clk: skew 96.0 ps at ss (limit 80 ps)

The script takes the latest late arrival against the earliest early one, so the 5% derates on about
300 ps of common insertion delay make up about 30 ps of the figure. The register files now sit inside
the flops' range. Grouped by the buffer above each leaf, the late arrivals at SS are:

.. code-block:: text

   clkbuf_4_13__f_clk_regs                        56 flops   345 to 354 ps
   clkbuf_4_12__f_clk_regs                        61 flops   332 to 345 ps
   clkbuf_4_15__f_clk_regs                        50 flops   338 to 343 ps
   u_cipher.g_entry[*].block_clk branches         about 38 flops each, 329 to 340 ps
   u_ctrl.g_slot_hash[0], [2].slot_clk            128 flops each, 299 to 308 ps

The late end is the S-box array on the ungated tree, whose branch from ``clkbuf_2_3_0_clk_regs`` runs
about 50 um to ``clkbuf_4_13__f_clk_regs`` (48 ps of wire at FF). The early end is a few gated
groups whose clock gates sit close to the root. We tried ``-distance_between_buffers 25``,
``-balance_levels``, ``-repair_clock_nets``, ``-delay_buffer_derate 0.6`` and a smaller cluster
diameter. None improved the figure, and the last made it worse (155 ps). The SS skew is still open.
The next step is a buffer on the long S-box branch and a delay buffer behind the earliest clock
gates, which would bring the late spread from 55 ps to about 30 ps.
