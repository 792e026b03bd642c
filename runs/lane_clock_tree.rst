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

Run lane-12-cts: branch balance
-------------------------------

Run lane-12-cts builds the tree on lane-10's placement with ``flow/gcm_lane/cts.tcl`` at commit
1330f52 (``THREADS=4 openroad -exit -no_init -threads 4 flow/gcm_lane/cts.tcl``, 6 min 9 s, 1.4 GB).
It replaces the lane-10 tree, whose database and log were kept aside for the figures below.

We first sorted the lane-10 tree by branch. Inside a branch the flops were within 5 to 17 ps of
each other, but the branch means at SS ran from 235 ps (``u_ctrl.g_slot_hash[0]``, a compact group
near the clock pin) to 290 ps (``u_cipher.g_entry[5]``). The tree builder had fed all 54 clock gates
at about the same arrival (115 to 183 ps), whatever the depth of the subtree below them. The twenty
block-bank groups of the cipher span the full width of the lane at its top edge and have the
deepest subtrees, so they came last:

.. code-block:: text

   u_cipher.g_entry\[5\].u_block_gate.u_icg    n  128 min 282.4 mean 289.5 max 299.0 icg_clk 133.0
   u_ctrl.g_slot_hash\[0\].u_gate.u_icg        n  128 min 230.4 mean 235.3 max 239.2 icg_clk 131.4

A second cause showed only in sign-off's functional view, which gives ``clk`` a BUFx2 driving cell.
That cell drove the root net's 12.9 fF of wire, which put 64 ps on every arrival at SS (the latest
flop at 363.5 ps against 299.0 ps in the flow's view) and a 70.4 ps slew at TT into the root
buffer. Because ``scripts/clock_skew.tcl`` compares the early arrival with the late one, the 5%
derates turn a tenth of the insertion into skew.

Fixes in ``flow/gcm_lane/cts.tcl`` and the new ``flow/lib/lane_clock.tcl``:

- A BUFx12 at the ``clk`` pin, so that the port's driver sees one input (``buffer_clock_pin``).
- The register files' own clock buffers are placed before the balance and balanced with the flops.
- ``balance_clock_branches`` brings every branch (a clock gate with its flops, an ungated leaf
  buffer, or a register file's buffer) to the mean that 90% of the flops reach. Early branches get
  BUFx2 pads ahead of their tap, late ones lose a pad, take an earlier feed within 40 um, or get the
  next size of clock gate. Each pass is legalized before it is judged.

.. code-block:: text

   clock balance pass 1: target 299.0 ps, worst branch 31.9 ps off, 127 pads of 20.0 ps, 0 taps advanced, 2 upsized
   clock balance pass 2: target 299.0 ps, worst branch 17.1 ps off, 6 pads of 18.9 ps, 0 taps advanced, 2 upsized
   clock balance pass 3: target 299.0 ps, worst branch 13.6 ps off, 0 pads of 23.7 ps, 0 taps advanced, 0 upsized
   gcm_lane clk: skew 78.0 ps at ss (limit 80 ps)
   gcm_lane clk: skew 52.3 ps at ff (limit 80 ps)

The database holds 133 pads, and the clock gates of ``u_cipher.g_entry[4]`` and ``[5]`` are now
ICGx3. The scan restitch by leaf is unchanged, and the chains still end on ``tag_valid`` and
``sv_valid``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-10 tree
     - lane-12-cts
   * - Insertion at SS, earliest early to latest late (ps)
     - 254.9 to 363.5
     - 253.7 to 331.7
   * - Insertion at FF (ps)
     - 141.6 to 209.0
     - 151.5 to 203.8
   * - Skew at SS, ``scripts/clock_skew.tcl`` (ps)
     - 108.6
     - 78.0
   * - Skew at FF (ps)
     - 67.5
     - 52.3
   * - Slew at TT into the root buffer (ps)
     - 70.4
     - 10.8
   * - Worst slew at TT on a register or macro clock pin (ps)
     - 35.8
     - 35.8
   * - Hold endpoints before repair
     - 2,523
     - 2,692
   * - Hold buffers
     - 1,508
     - 1,536
   * - Setup WNS after the stage, SS (ps)
     - +0.7
     - +0.7
   * - Hold WNS after the stage, FF (ps)
     - +5.0
     - +4.7
   * - Cells
     - 38,366
     - 38,528

Skew and insertion are read in sign-off's functional view on placement parasitics. Setup, hold and
cells are the flow's figures from ``cts.rpt`` and the logs. The slews come from a scratch session on
each database at TT with the same parasitics, which was not committed.

In the new tree the late arrivals at SS run from 293.7 to 331.7 ps and the branch means from 298.1
to 323.7 ps. The widest spread inside one branch is 21.3 ps among the ungated flops and 18.8 ps in
``u_cipher.g_entry[13]``. The rest of the 78.0 ps is the derates on about 300 ps of insertion.

Hold buffers did not fall. On the same tree before the scan restitch, in a session that did not
save, the hold misses at FF were:

.. code-block:: text

   HOLD port->D         2196  mean slack -26.5
   HOLD reg->SI         1498  mean slack -3.9
   HOLD reg->macro       210  mean slack -16.7
   HOLD port->SE          21  mean slack -17.3
   HOLD port->SI           2  mean slack -15.5

No path between two registers misses hold on its data pin. The scan links are mended by the
restitch, so the buffers go almost all to the input ports. Those have ``-min 0`` from the mean
clock arrival, plus 8 ps of uncertainty and the flop's own hold. Their count follows from the port
budget, which is the same however the tree is balanced.

Open and unchecked:

- The design target of 60 ps at SS is missed (78.0 ps), and the 80 ps limit leaves 2 ps for routing.
  A finer balance cannot help much, because the derates alone take about 40 ps. The insertion must
  come down, so the block-bank groups need a subtree one level shallower and the clock gates a feed
  nearer the root.
- An explicit trunk of three BUFx12 from the pin to the centre of ``sbox_array`` (65.2, 69.6 um),
  with the tree builder below it on ``-clk_nets``, gave branch means of 314 ps (ungated) to 450 ps
  in the flow's view. After macro clocks and branch retaps they still ran from 287 to 364 ps, so it
  was dropped. Balancing every leaf buffer as well cost about 500 pads and gained 3 ps, and feeds
  up to 80 um away did not settle. With every clock gate an ICGx4 the balanced tree read 76.3 ps
  at SS in the flow's view (75.5 ps with ICGx2), and with ``-macro_clustering_size 16
  -macro_clustering_max_diameter 120`` it read 90.1 ps, so neither was kept. These trials ran
  the tree alone in sessions of their own.
- The port-skew rule was not checked on this tree, and neither skew nor slew on routed parasitics.
- The clock pin stays where ``flow/gcm_lane/floorplan.tcl`` puts it. The tree's root lies at the
  centre of the sinks (55.5, 42.1 um), and the pin buffer takes the port's wire, so we found no
  reason to move the pin.

Run lane-13-cts: block-bank gate clones
---------------------------------------

Run lane-13-cts builds the tree on lane-12's placement with ``flow/gcm_lane/cts.tcl`` at commit
12328f1 (``openroad -exit -no_init -threads 4 flow/gcm_lane/cts.tcl``, 6 min 39 s, 1.4 GB). For the
baseline, the tree of lane-12-cts (flow at commit 93e0930) was run first on the same placement into a
database of its own. It reads 95.0 ps at SS on this placement, against 78.0 ps on lane-10's.

We traced the latest flops of the baseline back to the pin. Every BUFx12 stage costs 35 to 40 ps
at SS, and a block-bank flop sits eight stages from the pin, three of them below its clock gate:

.. code-block:: text

   u_cipher.block_bank\[700\]$_DFF_P_                  SDFHx1  in 311.2 at  9.6 96.1
   clkbuf_4_5__f_u_cipher.g_entry\[5\].block_clk       BUFx12  in 276.8 at 11.4 91.8
   clkbuf_2_1_0_u_cipher.g_entry\[5\].block_clk        BUFx12  in 238.1 at 23.5 82.9
   clkbuf_0_u_cipher.g_entry\[5\].block_clk            BUFx12  in 198.8 at 53.9 99.9
   u_cipher.g_entry\[5\].u_block_gate.u_icg            ICGx2   in 176.6 at 54.8 98.8
   clkbuf_leaf_7_clk                                   BUFx8   in 133.6 at 54.4 98.3
   clkbuf_1_1__f_clk                                   BUFx12  in  82.2 at 73.8 42.4
   clkbuf_0_clk                                        BUFx12  in  44.8 at 55.4 42.4
   clk_pin_buffer                                      BUFx12  in   6.0 at 76.0  1.1

The gated branches are the deepest part of the tree. The ungated flops are behind two delay buffers
that the tree builder added to match them, and the balance pads most other gates up to the same
arrival. A block-bank gate sits near the middle of the lane and reaches flops up to 50 um away on
either side, and other gates stand beside their enable logic rather than their flops.

Fix in ``flow/gcm_lane/cts.tcl`` and ``flow/lib/lane_clock.tcl`` (``clone_clock_gates``):

- Before the tree, every clock gate moves to the centre of its flops.
- A gate whose flops span more than 40 um in x gets one clone for each further 40 um. Its flops
  are split by x into groups of equal count, and each clone is placed at the centre of its group on
  the gate's clock, enable and scan test enable nets. The 20 block-bank gates and 5 others give 45
  clones, 99 gates in all, and a block-bank group is now three groups of about 43 flops each with
  two levels of tree below the gate.

.. code-block:: text

   clock gate clones: 45 copies of 25 gates
   clock balance pass 4: target 297.1 ps, worst branch 13.2 ps off, 0 pads of 24.1 ps, 0 taps advanced, 0 upsized
   [INFO RSZ-0032] Inserted 1383 hold buffers.
   gcm_lane clk: skew 78.7 ps at ss (limit 80 ps)
   gcm_lane clk: skew 48.7 ps at ff (limit 80 ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-12-cts tree
     - lane-13-cts
   * - Insertion at SS, earliest early to latest late (ps)
     - 236.2 to 331.1
     - 243.8 to 322.5
   * - Insertion at FF (ps)
     - 141.6 to 199.1
     - 146.0 to 194.7
   * - Skew at SS, ``scripts/clock_skew.tcl`` (ps)
     - 95.0
     - 78.7
   * - Skew at FF (ps)
     - 57.4
     - 48.7
   * - Worst slew at TT on a register or macro clock pin (ps)
     - 38.3
     - 38.3
   * - Slew at TT into the root buffer (ps)
     - 29.2
     - 29.8
   * - Clock gates, clock buffers (BUFx12, BUFx8, BUFx2)
     - 54, 1,028, 333, 127
     - 99, 943, 313, 143
   * - Hold endpoints before repair
     - 2,671
     - 2,553
   * - Hold buffers
     - 1,662
     - 1,383
   * - Setup WNS after the stage, SS (ps)
     - +0.1
     - +0.3
   * - Hold WNS after the stage, FF (ps)
     - +4.4
     - +4.5
   * - Cells
     - 38,460
     - 38,140
   * - Run time, peak memory
     - 6 min 11 s, 1.4 GB
     - 6 min 39 s, 1.4 GB

Both trees were built on lane-12's placement. Skew and insertion are read in sign-off's functional
view on placement parasitics. Setup, hold and cells are the flow's figures from ``cts.rpt`` and the
log. The slews and the cell counts come from scratch sessions on each database with the same
parasitics, which were not committed. The worst clock pin slew is a register file's ``rclk`` in both trees. The root buffer's input slew is 29 ps
on this placement against 10.8 ps on lane-10's, because the ``clk`` pin lies 62 um from the root.

Writing the tree stage's netlist for the scan and reset checks showed that each BUFx2 pad of the
balance had the same name as its output net (``clock_pad_N``), which a Verilog netlist cannot hold,
so Icarus and Verilator stopped on the trees of lane-12-cts and lane-13-cts alike. The pads' nets
are now named ``clock_padded_N`` (commit 12328f1). Run lane-13-cts was repeated with that change and
gave the same figures as the run at 5b192d8.

The late end moved by 8.6 ps and the early end by 7.6 ps, so the gain is in the spread and hardly
in the insertion. At SS the late arrivals run from 282.2 to 322.5 ps (271.5 to 331.1 ps before) and
the branch means from 295.6 to 319.8 ps (289.3 to 329.8 ps). The earliest flop now lies in
``u_ctrl.g_table[2]``, whose 260 flops spread over 34.3 ps under one gate. The ungated flops spread
over 22.5 ps, against 41.1 ps before.

Trials
~~~~~~

Each trial ran the tree alone, up to the branch balance, in a session of its own on the same
placement. Only the gate placement and clones were kept.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
   * - Clones, gates not moved
     - 82.5
     - 49.1
     - 243.9 to 326.4
   * - Clones, every gate at its flops' centre (kept)
     - 78.7
     - 48.6
     - 243.9 to 322.6
   * - As kept, BUFx16f added to the tree's buffers
     - 75.7
     - 56.3
     - 266.5 to 342.3
   * - As kept, the tree builder's 12 delay buffers taken out
     - stopped
     -
     -
   * - As above, 53 gates fed from the net above their leaf buffer
     - stopped
     -
     -
   * - Clones split along the longer side over 40 um (57 clones)
     - 93.7
     - 54.7
     - 251.2 to 344.9
   * - Clones split along the longer side over 30 um (85 clones)
     - 94.3
     - 52.6
     - 245.9 to 340.2
   * - Clones, clock wire at the routed mix
     - 91.5
     - 53.2
     - 259.9 to 351.5

- BUFx16f gave a larger tree (16 delay buffers and 206 pads in the first pass) with later
  arrivals at both corners.
- Without the delay buffers the worst branch was 78 ps early. The balance put in 583 pads and
  still left a branch 85 ps off after two passes, so the trial was stopped.
- Splitting by the longer side also cloned the payload buffers and slot hashes, which span 43 to
  61 um in y. The balance left a branch 30 ps off after four passes and the latest flops later.
- Feeding 53 gates from the net above their leaf buffer put them all on the few nets of the level
  above, spread over the lane. The balance target rose from 297.1 to 337.1 ps and a branch stayed
  102 ps off, so that trial was stopped as well.

Clock wire estimate
~~~~~~~~~~~~~~~~~~~

The tree and the skew check estimate the clock on M5 (19.3 ohm/um, 0.172 fF/um). We measured the
routed clock of lane-10 by layer from its final database in a scratch session:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Length (um)
     - Layers
     - ohm/um
     - fF/um
   * - Driving flops
     - 19,747
     - M2 30%, M3 46%, M4 22%
     - 35.5
     - 0.171
   * - Above them
     - 9,791
     - M4 45%, M5 40%, M6 8%
     - 20.5
     - 0.179
   * - All, by length
     - 29,538
     -
     - 30.5
     - 0.174

The leaf nets of lane-10 ran mostly on M2 and M3. A tree built with the routed mix read 91.5 ps in
the check, and its own balance target rose by 34 ps, so it was not kept. The check stays on M5, and it would judge that tree on wires it was not built for.
Read with the routed mix in a scratch copy of the check, the committed trees give:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew SS (ps)
     - Skew FF (ps)
     - Insertion SS (ps)
   * - lane-12-cts tree
     - 97.6
     - 63.5
     - 247.9 to 345.6
   * - lane-13-cts
     - 82.5
     - 55.7
     - 255.3 to 337.8

Open and unchecked:

- The skew of about 50 ps that the top's budget needs is far off. The earliest flop's early and
  late arrivals at SS lie 38.4 ps apart, so that much of the 78.7 ps comes from the derates on
  about 300 ps of insertion before any spread. A block-bank flop still passes the pin buffer, three
  buffers of the gate tree and the gate before its own two levels.
- ``u_ctrl.g_table[2]`` is the early end and spreads over 34.3 ps inside its own group. It spans
  less than 40 um in x, so it was not cloned.
- The pin buffer drives 62 um of wire to the tree's root on this placement (39 ps at SS) before
  any branch. The pin stays where ``flow/gcm_lane/floorplan.tcl`` puts it.
- The leaf nets route on M2 and M3. On the routed mix the tree reads 82.5 ps at SS, above the
  80 ps limit, so the limit is likely to be missed on extracted routes unless the clock's leaf
  layers in global route are fixed.
- Neither skew nor slew was read on routed parasitics, and the port-skew rule was not checked.
- On the netlist of lane-13-cts the reset check passes (10 control outputs, 0 unknown samples in
  400 cycles) and the scan shift check fails:

  .. code-block:: text

     gcm_lane   scan_in[0] -> scan_out[0]    4353 flops  FAIL expected 4354
     gcm_lane   scan_in[1] -> scan_out[1]       - flops  FAIL no delay reproduces the input

  The check expects half of the 8,709 flops in each chain (4,354 and 4,355) and looks for lengths
  up to the longer of the two. The flow's chains hold 4,353 and 4,356 flops once their ends are
  moved to reset registers, in lane-12-cts as well. Chain 0 shifts correctly at its own length, and
  chain 1 is one flop longer than any length the check tries, so both misses come from the split
  and not from the tree. The tree of lane-12-cts, run again with the renamed pad nets in a scratch
  copy, fails the same way. The split belongs to the scan restitch and the check, which this run
  did not change.

Trial: SLVT clock buffers (not kept)
------------------------------------

On lane-14's placement, a scratch copy of the tree stage built the same tree from SLVT cells (root,
``-buf_list``, the pin buffer, the register files' buffers and BUFx2 pads of 17 ps), to cut the
insertion and so the derates' share of the skew. The balance target fell from 297.1 to 256.2 ps, but
the balance left branches 27.6 ps off after four passes (13.2 ps with LVT), and
``scripts/clock_skew.tcl`` read 81.8 ps at SS and 45.7 ps at FF, against 78.7 and 48.7 ps for the
committed tree. Not kept; nothing of it is committed. On the routed lane-14 with sign-off's
parasitics the committed tree reads 84.7 ps at SS and 54.0 ps at FF (``make check-skew`` figures,
run by hand on ``build/gcm_lane/final.odb``).

Run lane-16-cts: gates on a one-level tree
------------------------------------------

Run lane-16-cts builds the tree on lane-14's placement with ``flow/gcm_lane/cts.tcl`` as committed
with this record (``make -o build/gcm_lane/placed.odb build/gcm_lane/cts.odb THREADS=4``, 8 min 52 s,
1.4 GB). The lane-14 tree was first run again on the same placement and gave its figures exactly
(1,383 hold buffers, setup +0.3 ps, hold +4.5 ps). Five trials came before the run, each a full
tree stage on the same placement.

We read the clock paths of lane-14's tree at SS in the flow's view. An ungated flop passes ten cells:

.. code-block:: text

     2   13.2   24.2   25.4   25.4 ^ clk_pin_buffer/Y (BUFx12_ASAP7_75t_L)
     1    5.0   14.6   36.8   62.2 ^ delaybuf_10_clk/Y (BUFx12_ASAP7_75t_L)
     1    4.0   13.2   28.2   90.4 ^ delaybuf_11_clk/Y (BUFx12_ASAP7_75t_L)
     1    1.2   10.6   25.4  115.8 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   11.0   21.2   29.0  144.7 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2    9.4   20.3   33.6  178.4 ^ clkbuf_2_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     2    5.6   15.1   33.3  211.7 ^ clkbuf_3_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    10   13.4   23.2   33.1  244.7 ^ clkbuf_4_3__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1    0.8   10.8   24.6  269.4 ^ clock_pad_3/Y (BUFx2_ASAP7_75t_L)
     9    5.4   16.7   27.8  297.2 ^ clkbuf_leaf_98_clk_regs/Y (BUFx8_ASAP7_75t_L)

The tree builder treats the 99 clock gates as macro sinks of one tree and the ungated flops as a
second tree, which it puts behind two delay buffers and a root of its own to match the gates'
subtrees. Every stage costs 25 to 37 ps, so the depth, and not the spread, sets the insertion. The
derates then turn more than a tenth of it into skew.

Fixes in ``flow/gcm_lane/cts.tcl`` and ``flow/lib/lane_clock.tcl``:

- The flops of every clock gate are split into groups of at most 16 by halving along the longer
  side of their box, cut at a gap of more than 5 um in the middle half where there is one
  (``split_sinks``). A block-bank gate's flops lie mostly at both ends of the lane, and cuts by count
  alone gave groups that reached 37 um from one cluster to the other. Each group gets its own gate at
  its centre, 527 gates in all, and each gate drives its flops directly.
- The 873 ungated flops are split the same way under 62 leaf buffers (``clock_leaf_buffers``).
- The enable and test-enable nets of the clones had up to 660 ps of slew at SS, so design repair
  buffers them before the tree (54 buffers in 29 nets).
- The tree builder builds only the port's net (``-clk_nets clk``), so every gate and leaf buffer is
  a sink of one tree. Its BUFx16f leaves take up to 20 sinks within 40 um. At the default cap limit
  a leaf took two or three gates, and the tree was a level deeper.
- The tree builder's root buffer stands at the centre of the sinks, 45 um from the pin, behind the
  pin buffer. It is taken out, and a BUFx24 at the pin drives the trunk. In a session of the tree
  alone this took 13 to 22 ps off the latest and earliest flops.
- Each gate and leaf buffer takes the smallest size that brings its latest flop within 45 ps of its
  input (ICGx2 to ICGx5, which share one input capacitance, and BUFx4 to BUFx24).
- The register-file clock buffers are placed before the sizes. Left on a leaf buffer's net, their
  50 fF made that buffer a BUFx24, which was early once they moved to their own buffers.
- The branch balance is kept. It rounds its pad count down, and a late branch may now take an
  ICGx8DC or a BUFx24.

The scan restitch by leaf and ``end_on_reset`` are unchanged. A path now passes the pin buffer, one
tree buffer, a tree leaf and its gate or leaf buffer. The earliest flop at SS, in sign-off's
functional view:

.. code-block:: text

   u_cipher.block_bank\[2134\]$_DFF_P_/CLK                  SDFHx1   in 218.0 at  87.5 97.2
   u_cipher.g_entry\[16\].u_block_gate.u_icg_clone_7/CLK    ICGx5    in 173.8 at  87.5 98.0
   clkbuf_leaf_13_clk/A                                     BUFx16f  in 122.7 at  74.4 97.5
   clkbuf_2_3_0_clk/A                                       BUFx16f  in  59.2 at  80.2 42.1
   clk_pin_buffer/A                                         BUFx24   in   9.9 at  75.2  1.4

In a session of the tree alone before the balance (BUFx24 left out of the leaf-buffer sizes), the
taps (gate and leaf-buffer inputs) arrived from 135 to 172 ps in the flow's view, the corner leaves
last, and the flops from 175 to 226 ps. The balance pads the early branches towards 217 ps with 492
BUFx2. The latest flop of the lane (246.6 ps) hangs on the same tree leaf as the earliest, behind one
of those pads, which took 32 ps to the gate's input:

.. code-block:: text

   u_cipher.block_bank\[519\]$_DFF_P_/CLK                   SDFHx1   in 246.6 at  53.0 98.3
   u_cipher.g_entry\[4\].u_block_gate.u_icg_clone_6/CLK     ICGx5    in 204.1 at  69.8 98.0
   clock_pad_421/A                                          BUFx2    in 172.3 at  69.7 99.1
   clkbuf_leaf_13_clk/A                                     BUFx16f  in 122.7 at  74.4 97.5

.. list-table::
   :header-rows: 1

   * - Tree
     - Late arrivals at SS (ps)
     - Skew SS (ps)
     - Skew FF (ps)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Clock buffers
     - Cells
   * - lane-14
     - 282.2 to 322.5
     - 78.7
     - 48.7
     - +0.3
     - +4.5
     - 1,383
     - 1,399
     - 38,140
   * - 1: gates on one tree
     - 218.4 to 248.6
     - 68.4
     - 47.4
     - +0.3
     - +3.0
     - 1,441
     - 555
     - 37,780
   * - 2: as 1, enable nets repaired, pads rounded down
     - 218.0 to 246.9
     - 65.7
     - 47.5
     - +0.4
     - +3.7
     - 1,418
     - 593
     - 37,852
   * - 3: as 2, pads ahead of early tree leaves
     - 212.8 to 266.3
     - 91.0
     - 47.4
     - +1.5
     - +3.2
     - 1,407
     - 260
     - 37,508
   * - 4: as 3, leaf pads for a whole pad only, last balance pass judges only
     - 209.6 to 245.4
     - 72.0
     - 53.0
     - +1.3
     - +5.0
     - 1,476
     - 362
     - 37,676
   * - 5: leaves and gates sized step by step to the target
     - 166.9 to 352.6
     - 212.3
     - 163.3
     - +1.0
     - -5.1
     - 1,427
     - 207
     - 37,473
   * - lane-16-cts: as 2, register-file buffers before the sizes
     - 218.0 to 246.6
     - 65.4
     - 47.5
     - +0.4
     - +3.7
     - 1,418
     - 594
     - 37,853

Late arrivals and skew are read in sign-off's functional view on placement parasitics
(``scripts/clock_skew.tcl`` for the skew). Setup, hold and cells are the flow's figures from
``cts.rpt``, and the hold buffers come from the log. Clock buffers count the tree, the pin buffer,
the leaf buffers, the register files' buffers, the pads and lane-14's delay buffers, but not the
clock gates (99 in lane-14, 527 in every trial). In lane-16-cts they are 35 BUFx16f of the tree,
62 leaf buffers, 4 register-file buffers, the pin buffer and 492 pads. Trial 2 run a second time
gave the same figures to the last digit. Neither lane-16-cts nor lane-14 has a slew or capacitance
violation at SS or FF (``report_check_types -max_slew -max_capacitance``). Trial 1 had 479 slew
violations on the clones' enable and test-enable pins.

- In trial 3 a pad ahead of a BUFx16f leaf took about 33 ps, and the branch balance then padded
  the same flops again, so the latest flop sat behind three pads (266.3 ps).
- Trial 5 first measured each size right after the swap, on parasitics estimated before it, which
  read up to 13 ps early in a scratch session, so that run was stopped. With the estimate renewed
  after every round of steps, the balance that followed advanced and upsized up to 91 late taps a
  pass, which moved the leaves they joined as well, and it diverged (a branch 117 ps off after five
  passes).
- Sessions of the tree alone, not committed, showed the following. With the tree builder's default
  leaf cap the 279 sinks of 32-flop groups took 111 leaves and paths of four buffers. A 32-flop
  group loads a gate with 12 to 33 fF, and an ICGx5 took up to 82 ps to its far flops. Keeping the
  tree builder's root buffer put 13 to 22 ps on the latest and earliest flops.

Open and unchecked:

- The insertion target of about 220 ps at SS is missed: the late arrivals end at 246.6 ps. The
  tree's own spread at its taps (36 ps) is made up by pads on the early branches, not by a faster
  late end, and a pad of 20 to 32 ps cannot hold a branch within the balance's 12 ps.
- The skew of 65.4 ps at SS is 0.4 ps above the 65 ps aimed for. FF (47.5 ps) is below lane-14's.
- The earliest flop's early arrival is 36.8 ps before its late one (17% of it, 14% in lane-14),
  because the early and late edges also differ in slew along the long leaf wires (90.7 ps against
  80.5 ps at the input of ``clkbuf_leaf_13_clk``). The derates take more than the tenth of the
  insertion assumed in the plan.
- Hold repair put in 1,418 buffers against lane-14's 1,383, and hold closes at +3.7 ps against
  +4.5 ps. We did not sort the extra buffers by endpoint.
- The worst slew at TT on a flop clock pin is 43.6 ps (27.3 ps in lane-14), because each gate now
  drives its flops directly. Sign-off allows 60 ps. The routes were not run, so neither this slew
  nor the skew was read on extracted parasitics.
- The scan and reset checks were not run on the netlist of this tree, and the port-skew rule was not
  checked.
