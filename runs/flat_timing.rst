Flat timing across the lane boundary
====================================

Flat timing (``make check-flat``, ``scripts/flat_timing.tcl``) times ``gcm_engine`` with its four lane
copies linked from the lane's final netlist, setup at SS and hold at FF in func and shift. Here it
read the sign-off netlists and parasitics of runs engine-11b and lane-10, the lane's SPEF once under
each lane instance.

Cause
-----

OpenSTA keeps one parasitic network for a net that crosses a lane pin. A lane's SPEF read under its
instance path adds each port net to the network that the top's SPEF has already made at the lane pin.
The script read the four lanes first and the top last, so the top's D_NET of every boundary net
replaced the lane's part. Nets driven from inside a lane kept no wire at all, on either side.

We measured the wire on the 5,630 boundary nets with a copy of the new script that reads the files in
either order and stops after the boundary check:

.. list-table::
   :header-rows: 1

   * - Boundary nets
     - Lanes read first (old)
     - Top read first (new)
   * - Driven from the top (3,150)
     - 21.46 pF, 109 nets without any wire
     - 30.73 pF
   * - Driven from a lane (2,480)
     - 0 pF on every net
     - 19.82 pF
   * - Lane ``clk`` pin nets (``u_lane0`` to ``u_lane3``)
     - 2.07, 0.21, 5.32, 0.98 fF
     - 13.48, 11.62, 16.73, 12.40 fF
   * - With the wire of both sides
     - 0 of 5,630
     - 5,630 of 5,630

The 109 top-driven nets without wire have their driver next to the lane pin (``_50554_/Y`` to
``u_lane0/job_data[67]`` is one), so all of their wire lies inside the lane.

Fix
---

- The top's SPEF is read first, then the lane's under each lane instance. The lanes are found by
  query, not listed.
- A lane pin is on the boundary when its net has leaf pins or ports on both sides. Each such pin must
  be a connection of a D_NET in the top's SPEF and a port of a D_NET in the lane's SPEF, or the check
  fails with the count and the first five pins, each marked (top) or (lane).
- Every driver with a load must reach all of its loads in ``report_parasitic_annotation``, across the
  boundary too. The old script counted the crossing drivers and let them pass.

The netlists give 5,656 boundary pins on 5,630 nets, and every one is found in both files::

    parasitics: 5630 nets across a lane boundary at 5656 lane pins, 5630 with the wire of both sides

Failing case
------------

``tests/cases/flat_boundary`` holds a hand-written engine of two lanes with three cells each, with
its SPEF and constraints. ``make check-flat-case`` (a prerequisite of ``check-flat``) times it whole,
which must pass, then with the lane's port net ``din`` left out of the lane's SPEF and with the top's
net between the lanes left out of the top's. Both cuts must fail at the pins they leave bare::

    parasitics: 4 nets across a lane boundary at 6 lane pins, 4 with the wire of both sides
    FLAT TIMING PASSED

    parasitics: 4 nets across a lane boundary at 6 lane pins, 2 with the wire of both sides
    parasitics: 2 lane pins lack one side's wire, first u_lane0/din (lane), u_lane1/din (lane)
    parasitics: 2 drivers without wire to every load, first u_drive/Y, u_lane0/u_out/Y
    Error: flat_timing.tcl, 199 parasitics incomplete at 2 lane pins and 2 drivers

    parasitics: 4 nets across a lane boundary at 6 lane pins, 3 with the wire of both sides
    parasitics: 2 lane pins lack one side's wire, first u_lane0/dout (top), u_lane1/din (top)
    parasitics: 1 drivers without wire to every load, first u_lane0/u_out/Y
    Error: flat_timing.tcl, 199 parasitics incomplete at 2 lane pins and 1 drivers

Read in the old order, the whole case gives 0 of 4 nets with the wire of both sides, so the case
also guards the reading order.

Results
-------

Both columns are on the same databases (engine-11b with lane-10), with the script of 28beded before
and of 75613e6 after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func, SS
     - -115.6 ps (-15.1 ns in all)
     - -142.9 ps (-18.5 ns in all)
   * - Setup, shift, SS
     - +881.2 ps
     - +881.2 ps
   * - Hold, func and shift, FF
     - -34.6 ps (-5.5 ns in all)
     - -32.0 ps (-3.6 ns in all)
   * - Skew through the hierarchy, ``clk``, SS
     - 260.8 ps
     - 303.9 ps
   * - Skew through the hierarchy, ``clk``, FF
     - 203.9 ps
     - 224.1 ps
   * - Skew through the hierarchy, ``axil_clk``, SS
     - 108.2 ps
     - 108.2 ps
   * - Skew through the hierarchy, ``axil_clk``, FF
     - 70.1 ps
     - 70.1 ps

The worst setup path is still ``s_axis_pay_tdata[22]`` to ``u_dispatch.beat_head[22]``, with the same
444.8 ps from the port. Its input delay is counted from the register nearest the mean ``clk`` arrival,
which moved from 748.2 to 775.5 ps once the lanes' clock pin nets carry their wire inside the lane.
The 27.3 ps of that move is the whole loss.

At FF the lane's clock pin net now costs about 40 ps more. On the worst hold path (``pay_data[275]`` to
``u_lane2/u_payload.buffer_data[787]``) the stage from ``delaybuf_32_clk`` to
``u_lane2/clkbuf_0_clk`` takes 55.3 ps against 16.3 ps before, and the data gains 32.1 ps of wire at
the lane pin. The ``clk`` skew at SS now ends at ``u_lane2/u_cipher.block_bank[760]`` at 877.6 ps
against the ``u_keys.u_key_low`` macro clock at 573.7 ps. The lane tree and the top tree should both
be judged on these figures.

Run time
--------

Each session ran on one thread and held 3.44 GB at most (3.37 GB before). The old script took
3 min 42 s for func setup as the only session of the check. With three sessions at a time the new
ones took 4 min 32 s to 5 min 41 s, and the old script's hold sessions 5 min 42 s and 5 min 47 s
beside them, so the boundary check adds little. ``make -j3 check-flat`` ran the case and three
sessions in 5 min 10 s. Four sessions at once would need about 14 GB.

Open items
----------

- ``make check-flat`` stops at the first session that fails, so shift hold was run on its own
  afterwards (``make check-flat-shift-hold``, same script). Use ``make -k`` to get all four.
- The SS, TT and FF SPEF of each level are the same file content, because the kit has one extraction
  rule set. The corners differ only in the cell libraries.
- The wire sums in the first table come from copies of the script, which are not committed.
- Flat timing still fails on every figure it failed on before, and ``clk`` skew is now further from
  its 100 ps limit.

Engine-18 with lane-16c
-----------------------

The script was run on engine-18's sign-off netlist and parasitics (its route before the ECO round)
with lane-16c's, in func at SS (setup) and at FF (hold), one thread a session. Engine-18's sign-off
was stopped before it wrote the SS SPEF, so the FF file stands in at SS, which is the same content
(see above). Shift mode was not run.

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - lane-10 and engine-11b
     - lane-16c and engine-18
   * - Setup at SS, worst (ps), total (ns)
     - -142.9, -18.5
     - -129.4, -12.1
   * - Hold at FF, worst (ps), total (ns)
     - -32.0, -3.6
     - -11.4, -0.34
   * - ``clk`` skew through the hierarchy, SS and FF (ps)
     - 303.9, 224.1
     - 172.0, 137.3
   * - ``axil_clk`` skew at SS (ps)
     - 108.2
     - 103.2
   * - Nets across a lane boundary, with both sides' wire
     - 5,630 of 5,630
     - 5,637 of 5,637

The worst setup path is the one that sign-off reads (``desc_data[64]`` to ``u_dispatch.held_empty``,
-116.3 ps there). The worst hold path runs from the top's ``g_load[0].u_load.ld_data[257]`` to the
lane's input register ``u_lane0/ld_hold[257]`` (-11.4 ps), where timing against the lane's views read
-1.7 ps at worst. The lane's input registers take their clock later than the views' mean, which is the
weakness noted for lane-16c's hold at FF. The check still fails on every figure, and the skew is the
top tree's (``runs/engine_clock_tree.rst``).
