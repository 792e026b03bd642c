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


Trunk, local trees and port registers (run engine-12t)
======================================================

Run engine-12t builds the top's clock from the floorplan instead of the stock builder. A BUFx12
trunk runs from a root at the ``clk`` port through three repeaters to the trunk centre, splits at
the arm corners into a lane leg (one buffer to the two lane pins of that side) and a register leg (a
delay section and three taps, for the two band quadrants and the macro row's channels). The tree
builder makes a local tree below each tap and each clock gate (``clock_tree_synthesis -clk_nets``).
``axil_clk`` gets the same stages with the same wire per stage, folded into the west channel of the
macro row. Every data port's register was moved to its pin after global placement.

The run starts from the floorplan of engine-11 with the outline-derived lane abstract and lane-10's
timing views (``LANE_VIEWS=build/gcm_lane/views``), with the Makefile's command lines for
``pdn``, ``place`` and ``place_detail`` (four threads). The figures below come from the tree-stage
database ``build/gcm_engine/cts_clock.odb``, written by a copy of ``cts.tcl`` that stops before
design repair, because timing repair after the tree did not finish (see below).

What the first runs showed
--------------------------

* ``clock_tree_synthesis -clk_nets`` stopped with CTS-0056 on a Tcl list of net names: names with
  escaped brackets (``u_dispatch.g_job\[0\].job_clock``) kept their list quoting. The names now go
  in as one plain string.
* The key macro at the west end found no net of its tap's tree within 30 um for its own clock
  buffer. The distance is now 60 um, as in the lane.
* Within 60 um a clock gate far from its tap found only late leaf nets, and the dispatcher's job
  branches stayed 60 to 105 ps late (``g_job[2].u_earlier_gate`` at 685.8 ps against a target of
  about 580 ps, SS late arrival). Fed from their tap nets they would have arrived at 535 to 557 ps.
  Drivers up to 150 um away now count, still within the gate's own tap tree.
* The taps' ungated flops differed by 73 ps (east lower 543.1 ps, west row 616.0 ps), because the
  macro row's west channel holds 2,957 flops over 140 um. Each tap now gets stages between its net
  and its ungated tree up to the latest tap (``level_taps``): 0 to 3 stages, after which the taps'
  means (late, SS) lie between 591.0 and 608.0 ps.
* One BUFx12 delay stage is 22.2 ps at SS and 13.3 ps at FF, so the top speeds up from SS to FF a
  little more than the lanes (0.60 against 0.62), and the stage count alone cannot hold a 20 ps
  window. The count is now stepped to the two counts around the middle of both corners and the last
  stage sized:

.. code-block:: text

   delay trim west east: +38.1 ps at SS, +4.1 ps at FF
   delay trim west east: one stage less, +15.9 ps at SS, -9.2 ps at FF
   delay trim west east: one stage less, -6.6 ps at SS, -22.8 ps at FF
   delay trim west east: one stage more, +15.5 ps at SS, -9.5 ps at FF
   delay trim west east: last stage BUFx8_ASAP7_75t_L, +23.0 ps at SS, -6.7 ps at FF
   delay trim west east: last stage BUFx12_ASAP7_75t_L, +15.5 ps at SS, -9.5 ps at FF
   delay trim axil: last stage BUFx8_ASAP7_75t_L, -5.3 ps at SS, +2.1 ps at FF

* Timing repair after the tree (``repair_timing -setup``) made no recorded iteration in 22 minutes,
  with the worst endpoint at a clock gate's enable (-126.0 ps,
  ``u_dispatch.u_spare_gate.u_icg/ENA``). A stack sample showed it in ``Search::findArrivals1`` and
  ``Search::findRequireds`` at every move, as if each move invalidated the whole clock network. A
  second attempt bounded at 300 iterations made none in 5 minutes. We then marked the trunk and taps
  dont_touch (``hold_trunk``) on the guess that repair resized them, and the third attempt made no
  iteration in the 90 s we could wait. The cause is not found, and the committed ``cts.tcl`` has not
  run past the scan chains.

The global router cannot route the trunk alone and then the rest: ``set_nets_to_route`` keeps its
list for the session, and the incremental route of every other net then stopped the tool
(``GlobalRouter::addDirtyNet``, signal 11, in a test on engine-11's tree). ``global_route.tcl``
routes the trunk in the same pass as every other net under a clock layer range of M6 and M7, which
the router applies only to clock nets that drive buffers (a test on engine-11's tree put such nets
on M6 and M7 and leaf clock nets on M2 and M3), with the local trees' inner nets passed as signals.

The global route of the tree-stage database (a copy of ``global_route.tcl`` that stops before
repair) did not finish. The pass left overflow, and in its extra iterations the router took the
trunk's rule off one net at a time and began ten more iterations after each, as it had done with
the old tree's rules:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trim_west_1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_lane_east

With 33 trunk nets at about 10 minutes a round it was stopped after 24 minutes, so there are no
figures at global route. The trunk needs its own routing resources before the rest (or a route of
its own wires before global route) for its rule to hold.

Before and after
----------------

Both databases were timed alike, one corner a session with the sign-off ``func`` constraints (whose
BUFx2 driving cell on the clock ports puts about 9 ps ahead of the stage's own figures),
lane-10's views and placement parasitics (engine-11's figures are those of the tree stage of
engine-10, which engine-11 was routed from). "Hierarchy" is the skew of ``report_clock_latency
-include_internal_latency`` over every ``clk`` sink, the lanes' internal insertion and the macros
included, which is what ``scripts/clock_skew.tcl`` reports with the lanes' views loaded. The port
registers are the 907 ``clk`` and 450 ``axil_clk`` registers on paths to and from the data ports.
The tree stage of engine-12t is taken before design repair and hold repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - engine-11
     - engine-12t, tree stage
   * - Clock buffers and inverters
     - 1,680
     - 1,632, of which 48 trunk, tap and level buffers
   * - Lane ``clk`` pins, SS / FF (ps)
     - 361.9 to 424.5 / 215.9 to 251.7
     - 310.8 to 312.0 / 205.8 to 207.1
   * - Mean at the top's ``clk`` registers, SS / TT / FF (ps)
     - 658.3 / 474.0 / 373.9
     - 575.0 / 432.3 / 351.2
   * - Top's mean less the lanes' mean, SS / TT / FF (ps)
     - +6.6 / -8.7 / -17.2
     - +15.7 / -0.2 / -9.3
   * - Mean at the ``axil_clk`` registers less the ``clk`` mean, SS / TT / FF (ps)
     - -56.5 / -30.8 / -20.1
     - -3.1 / +0.9 / +3.0
   * - Top's ``clk`` registers, SS (ps)
     - 629.8 to 701.0
     - 524.0 to 626.1
   * - Hierarchy skew ``clk``, SS / TT / FF (ps)
     - 207.0 / 158.9 / 145.8
     - 193.7 / 152.1 / 129.7
   * - Skew ``axil_clk``, SS / FF (ps)
     - 98.1 / 62.9
     - 101.1 / 66.5
   * - Port registers ``clk``, largest from their mean, SS / TT / FF (ps)
     - 31.3 / 25.9 / 25.8
     - 36.9 / 27.6 / 22.5
   * - Port registers ``axil_clk``, the same (ps)
     - 15.5 / 13.9 / 13.0
     - 18.9 / 15.9 / 14.1
   * - ``m_axis_seg_tdata`` registers to pins, median / largest (um)
     - 71.5 / 90.0
     - 4.3 / 6.1
   * - ``m_axis_seg_tuser``, the same (um)
     - 62.4 / 116.6
     - 4.5 / 6.5
   * - ``desc_data``, the same (um)
     - 10.4 / 85.7
     - 4.1 / 9.9
   * - Hold delay cells
     - 2,305
     - not run
   * - Setup WNS at SS / hold WNS at FF (ps)
     - -24.5 / -18.0 after repair
     - -257.7 / -89.5 before repair

``scripts/clock_skew.tcl`` as committed, which loads no lane view, reads 206.7 and 123.8 ps for
engine-11 and 193.7 and 129.7 ps for engine-12t at SS and FF. Wall times of engine-12t: grid 185 s,
global placement 480 s, placement repair 278 s, tree stage to the scan chains 1,068 s (peak 1.9 GB).

The trunk does what it was built for: the four lane pins lie within 1.2 ps (62.6 ps before), both
clocks meet at every corner within 3.1 ps, and the port registers sit at their pins. The skew
through the hierarchy improves only from 207.0 to 193.7 ps at SS, for three reasons:

* With the derates and no common-path credit the lanes alone give 0.1 (311 + 248) + 76.8 = 133 ps
  (``doc/plan.rst``, insertion and skew budget), so lane-10's tree cannot meet 100 ps.
* The top's registers spread over 102 ps at SS, mostly within the west row tap (the dispatcher's
  job and descriptor banks in the macro row's west channel), whose tree spans 140 um.
* The macros' own clock buffers are set 40 ps ahead of the flops for the fakeram inputs' hold, and
  the earliest of them (503.7 ps, midway) is the earliest ``clk`` sink.

The port registers' spread at SS (36.9 ps) is inside the 45.5 ps limit for ``clk`` but above the
30 ps sought, for the same reason as the top's spread.

Not done or not checked
-----------------------

* Timing repair after the tree, input hold sizing and hold repair did not run (above), so there is
  no count of hold buffers or input delay cells and no timing after the stage.
* The lane's tree stage was not run with the changed ``flow/lib/clock.tcl``. This build holds no
  lane database. The procedures the lane uses changed only by an optional argument whose default
  keeps their behaviour.
* Nothing at global route (above): no skew, insertion or timing on the routes, and the trims and
  levels on the routes did not run.
* No detailed route, extraction or flat timing.

Run engine-14: the tree stage with its repairs
==============================================

Run engine-14 rebuilds the top from synthesis with the committed scripts, on the tree-stage views and
the outline abstract of the lane of run lane-14 (the same scripts and figures as lane-13), through
``make THREADS=4`` (floorplan 12 s, grid 191 s, global placement 414 s, placement repair 319 s).
``cts.tcl`` now saves the built tree as ``build/gcm_engine/cts_tree.odb`` before its repairs, so the
repairs can be run again from it, and logs the setup repair after the tree by iteration.

The setup repair after the tree, which made no recorded iteration in engine-12t, ran here: 559
endpoints at -128.3 ps (``u_dispatch.g_pay[3].u_pay_gate.u_icg/ENA``) to +0.004 ps in 300 iterations
and about 10 minutes, with 711 resizes, 6 buffers removed, 3 inserted and 2 clones. Why engine-12t's
repair made no iteration is not known; its database is gone, and it ran on lane-10's views and
without ``-verbose``. Then 405 input delay cells, 654 hold buffers, and setup again. The stage took
1,341 s at 1.9 GB.

.. code-block:: text

   clock ss: lane pins 277.8 to 279.2 ps, top mean clk 552.5 ps, axil_clk 558.2 ps
   clock ff: lane pins 179.3 to 180.7 ps, top mean clk 338.0 ps, axil_clk 347.1 ps
   clock offsets: top from the lanes +1.8 ps at SS, -7.1 ps at FF
   clock offsets: axil_clk from clk +5.7 ps at SS, +9.1 ps at FF
   clock tap clock_tap_west_row: 2169 flops, 575.6 to 636.7 ps, mean 610.8 ps at SS
   clock tap clock_tap_west_lower: 2576 flops, 541.5 to 606.2 ps, mean 575.2 ps at SS
   cts.rpt: setup_wns_ps 0.2, hold_wns_ps 5.0, cells 48850, slvt_pct 3.7

``scripts/clock_skew.tcl`` on the tree-stage database (placement parasitics, no lane view loaded)
reads ``clk`` 167.6 ps and ``axil_clk`` 106.6 ps at SS, 111.0 and 71.0 ps at FF. Before the repair
the worst setup path of the top's own registers ran from the east row tap (launch at 585 ps, late)
to the west lower tap (capture at 480 ps, early, with 20.6 ps of common-path credit): about 55 ps of
the difference are the 5% derates on 550 ps of insertion, which the lanes' insertion sets.

Also seen before the repair: ``scan_in[8]`` drives 70.9 fF of wire to the first flop of its chain
(``u_tags.capture[557]``) from the port, with 483.5 ps of slew in the flow's view. The chain order
does not start at the port. The port-buffer step of the ECO round is the one that would buffer it;
not yet checked on the routes.

Run engine-16-gr: the top on the lane-16-cts tree, to global route
------------------------------------------------------------------

To judge the shallower lane tree at the top before a full rebuild, the lane was taken from lane-14's
placement through the lane-16-cts tree and its global route, and the top from engine-14's placement
through its tree and global route on the new tree-stage views, in a scratch build on three threads
(not routed further). The lane's views give 177.8 to 237.5 ps of insertion at SS (lane-14's tree-stage
views about 210 to 290 ps), and the top's delay section took 3 stages. The skews are
``scripts/clock_skew.tcl`` on each stage's database with placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-14 (lane-14 tree)
     - engine-16-gr (lane-16-cts tree)
   * - Latest top flop at SS, tree stage (``cts.skew``)
     - 636.7 ps
     - 552.2 ps
   * - Top's own skew at SS and FF, tree stage
     - 167.6 and 111.0 ps
     - 154.7 and 105.5 ps
   * - Top's own skew at SS and FF, global route
     - 162.1 and 107.6 ps
     - 141.6 and 104.7 ps
   * - Lanes' pins from the top's mean on the routes, SS and FF
     - +1.0 and -4.1 ps
     - +16.3 and -7.1 ps
   * - Setup at SS after the tree stage
     - +0.2 ps
     - -125.7 ps
   * - Setup at SS after global route (TNS)
     - -68.1 ps (-3.17 ns)
     - -57.9 ps (-1.62 ns)
   * - Hold at FF after global route
     - +4.2 ps
     - +5.0 ps
   * - Lane at global route: setup, skew SS and FF
     - -35.1 ps, 78.7 and 48.7 ps (tree stage)
     - -1.6 ps, 66.1 and 47.5 ps

The top's insertion falls by about 85 ps, but its own skew only by 13 to 20 ps at SS: beyond the
derates (about 55 ps) the top's flops still spread by about 90 ps over its taps and gated branches,
so the top's local trees, not the lanes, now set the skew through the hierarchy. The trim on the
routes left the lanes 16.3 ps after the top's mean at SS, against the 10 ps aimed for. The tree
stage's setup repair left -125.7 ps, which the global route's repair brought to -57.9 ps; why it
stopped short was not looked into.

Spread by tap and branch, engine-16-gr
--------------------------------------

``scripts/clock_spread.tcl`` follows every register and macro clock pin up to its tap and lists, per
tap and per clock gate, the latest rising arrival at SS with placement estimates and the lane's
tree-stage views (``ODB=build/gcm_engine/cts_tree.odb``, ``LANE_VIEWS`` defaults to
``build/gcm_lane/views_cts``). It exits with 1 when the database or the lane view is missing or when
no ``clock_tap_*`` instance is found (``floorplan.odb``: "no clock tap"). Its summary reproduces the
skew of ``scripts/clock_skew.tcl``:

.. code-block:: text

   clk: 10583 sinks, late 468.1 to 567.7 ps, earliest early 412.9 ps, late range 99.6 ps, skew 154.7 ps
   axil_clk: 453 sinks, late 510.5 to 550.9 ps, earliest early 451.9 ps, late range 40.4 ps, skew 99.0 ps

``cts.odb`` gives the same figure for every branch to 0.1 ps, so the repairs after the tree changed
no clock arrival. Of the 154.7 ps, 55.1 ps are the early and late derates, 14.5 ps are a macro and
85.1 ps are the late spread of the 10,576 ``clk`` flops, whose mean is 526.6 ps. The branches that set
the ends are these (levels count buffers from the tap to the flop, the gate not included):

.. list-table::
   :header-rows: 1

   * - Tap
     - Branch
     - Flops
     - Late arrival, min / mean / max (ps)
     - Gate clock pin (ps)
     - Levels
   * - ``west_lower``
     - ``u_dispatch.g_pay[2]`` gate
     - 128
     - 562.4 / 565.1 / 567.7
     - 464.2
     - 5
   * - ``west_lower``
     - ``g_load[3]`` gate
     - 384
     - 553.2 / 558.0 / 561.9
     - 432.5
     - 5
   * - ``west_row``
     - ``u_dispatch.g_job[3]`` gate
     - 260
     - 541.5 / 553.8 / 562.8
     - 407.7
     - 4
   * - ``west_row``
     - ``u_state.u_read_gate``
     - 384
     - 542.2 / 552.5 / 561.7
     - 401.9
     - 4
   * - ``west_row``
     - free
     - 354
     - 493.7 / 508.5 / 537.3
     -
     - 4
   * - ``west_upper``
     - free
     - 557
     - 491.4 / 501.5 / 514.4
     -
     - 4
   * - ``west_upper``
     - ``u_dispatch.g_job[1]`` gate
     - 260
     - 482.6 / 520.4 / 529.0
     - 383.7
     - 3 to 4
   * - ``west_upper``
     - ``u_dispatch.g_job[0]`` gate
     - 260
     - 491.3 / 507.1 / 531.1
     - 341.5
     - 4
   * - ``west_upper``
     - macros
     - 3
     - 468.1 / 490.0 / 526.6
     -
     - 3 to 4
   * - ``axil``
     - free
     - 453
     - 510.5 / 534.2 / 550.9
     -
     - 4

The taps' outputs lie within 16.8 ps of each other (322.6 ps at ``west_row`` to 339.4 ps at
``west_upper``). The 33 other gated branches spread by 2.8 to 20.9 ps each, except ``g_job[2]``
(38.2 ps). The figures below that are
not measured were worked out from the table by moving whole branches or clipping their tails.

* Gated branches late against the mean. The free flops average 509.6 ps and the gated ones 530.9 ps,
  because the second balance aims the gates at the free mean and most gates find no earlier net
  within their tap's tree. Six gates leave their flops 20 to 39 ps after the mean, worst
  ``g_pay[2]``, whose gate sits at the west edge (19, 112 um) and is clocked at 464.2 ps against
  342 to 435 ps for the others. The levelling gave no stage to ``west_row`` and ``west_upper``. With
  every branch mean within 10 ps of the clk mean the spread falls from 85.1 to 63.2 ps.
* Far leaf clusters inside a branch. A leaf buffer 60 to 90 um from its parent starts 20 to 30 ps
  late and is itself slowed by the slew (``west_row`` free at x = 7 um fed from x = 76 um: 30.3 ps
  of wire and a 48.6 ps leaf, against 3.3 and 34.6 ps on the early side). The same happens in the
  dispatcher's job trees and in the ``axil_clk`` tree (40.4 ps). In ``g_job[1]`` one flop hangs on
  a second-level buffer and arrives 37.8 ps before its branch mean. Tails held to 10 ps about their
  mean take 24.0 ps off once the means are balanced (63.2 to 39.2 ps), but only 8.9 ps on their own.
* Macro advance. The west upper macro's buffer arrives at 468.1 ps, 58.5 ps ahead of the flops'
  mean, where the flow seeks about 40 ps. Bounding it to the earliest flop removes 14.5 ps now. Once
  the branches are balanced, the 40 ps advance itself sets the early end of the spread.
* Repairs after the tree: none, since the trunk is held and no clock arrival moved.

Proposed changes, ranked by what they would remove from the top's clk skew at SS:

#. ``balance_branches`` offers each gate the nets of the first two levels below its tap whatever
   their distance, and a buffer of its own on the tap net where none of them is early enough, then
   ``level_taps`` lifts the free trees to the flop-weighted mean of the gated branches instead of the
   latest one (about 22 ps, 85.1 to 63.2 ps).
#. After the gates, leaf buffers whose flops arrive more than 10 ps after their branch mean are moved
   by ``retap_clock_sinks`` to an earlier net of the same branch, and the tree builder is run with
   ``-balance_levels`` so that no flop hangs on an upper level (about 24 ps after the first change).
#. ``advance_macro_clocks`` rejects a net that puts a macro more than 5 ps ahead of its target
   (about 14 ps). Holding the fakeram inputs by delay cells instead of the 40 ps advance would free
   up to 40 ps more, at the cost of hold buffers on 128-bit buses.

The first two would leave about 40 ps of late spread over the flops. With the macros held at the
40 ps advance the late spread becomes about 60 ps, and with the derates (11.8% of the macro's
arrival here) the skew about 115 ps, so 100 ps also needs the macros' advance cut to about 20 ps.
These are sums on the table, not runs. Not checked: the script on ``groute.odb``
(global-route estimates), any of the changes above in a run, and the lane's own share of the skew
through the hierarchy.

Gate balance, feeds and leaf tails at the tree stage (runs engine-17-cts)
-------------------------------------------------------------------------

The ranked changes above were taken one at a time on engine-16-gr's placement and lane-16-cts views,
each through ``make build/gcm_engine/cts.odb`` with the upstream databases held (``-o``), and judged
at the tree stage only: ``scripts/clock_spread.tcl`` on ``cts_tree.odb`` (the same figures as on
``cts.odb``, since the repairs after it move no clock pin), ``scripts/clock_skew.tcl`` on ``cts.odb``
at SS and FF, and the hold cells counted in ``cts.odb`` by name (``hold*`` from hold repair,
``input_hold*`` from the input sizing). Flop spread is the late range of the 10,576 ``clk`` flops,
and the macro lead is their mean less the earliest macro clock pin. No global or detailed route was
run.

What the first run showed (engine-17-cts-a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The old balance compared the driver's arrival with the arrival a gate wanted and never saw the wire
to the gate. ``g_job[3]``'s job gate sat on the west row tap's first-level net 115 um from its
driver, which arrived at 361.6 ps, while the gate's clock pin read 407.7 ps. In a trial session the
same gate on the tap net read 342.9 ps at the pin (branch 14 ps early) and on the first-level net
368.0 ps (10 ps late). A net's arrival at a gate is now read from the net's nearest pin plus 0.35 ps
a micron, and a gate that no net brings within 8 ps gets a buffer of its own at its tap.

Run a offered every gate the tap's first-level nets at any distance and levelled the taps to the
flop-weighted mean of the gated flops. It came out worse than engine-16-gr (table). Run b stepped the
level stages one at a time on measured means, on the guess that a stage cost far more than the 22 ps
assumed. It gave the same tree to the last figure, and the log showed why: each stage cost 23.4 to
24.3 ps as assumed. The lift came later, in the second balance, where gates hung on the first-level
nets 100 um and more from the tap loaded the ungated trees below those nets:

.. code-block:: text

   tap level clock_tap_west_row_net: ungated mean 509.3 to 532.9 ps against 530.1 ps, round 1
   clock_tap_west_row  free  354 flops  late 544.5 / 559.3 / 588.2 ps   (after the second balance)

Run b was stopped during its repairs, since its tree equalled run a's. Several gates had also joined
another gate's feed buffer (fanout 2 and 3 on ``clock_feed_*``).

Run c restricts a gate to nets whose driver lies within 40 um (the tap net within 30 um), keeps each
feed buffer to its own gate, and feeds a far gate from the tap net or from a first-level net at the
tap, whichever comes nearer. Its feeds measured 22 to 28 ps plus the wire allowed for.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-16-gr
     - engine-17-cts-a
     - engine-17-cts-c
   * - ``clk`` skew, SS / FF (ps)
     - 154.7 / 105.5
     - 160.1 / 98.3
     - 134.3 / 86.1
   * - Flop late range (ps)
     - 85.1 (482.6 to 567.7)
     - 96.8 (491.4 to 588.2)
     - 60.2 (501.4 to 561.6)
   * - Branch means, gated and free (ps)
     - 501.5 to 565.1
     - 505.2 to 559.3
     - 509.8 to 552.6
   * - Macro lead on the flops' mean (ps)
     - 58.5
     - 46.2
     - 43.3
   * - ``axil_clk`` skew, SS / FF (ps)
     - 99.0 / 66.5
     - 99.0 / 66.5
     - 99.0 / 66.5
   * - Feed buffers, level stages
     - 0, 6
     - 6, 6
     - 29, 6
   * - Hold cells, input delay cells
     - 1,225, 400
     - 1,118, 405
     - 1,066, 405
   * - Setup / hold after the stage (ps)
     - 
     - +0.2 / +4.5
     - +0.2 / +3.4
   * - Stage time, peak memory
     - 
     - 1,492 s, 1.9 GB (3 threads)
     - 1,675 s, 1.9 GB (2 threads)

The hold repair's own message counts fewer cells than the database holds (``Inserted 301 hold
buffers`` in run c), so the table gives the count by name. The remaining top of run c's spread is
the west row's far gates and the job trees' own tails:

.. code-block:: text

   clock_tap_west_row    u_dispatch.g_job\[3\].u_job_gate.u_icg  260  540.3  561.6  552.6  21.3
   clock_tap_west_upper  u_dispatch.g_job\[1\].u_job_gate.u_icg  260  501.4  547.8  539.2  46.4
   clock_tap_axil        free                                    453  510.5  550.9  534.2  40.4

``g_job[3]``'s gates lie 115 to 130 um from the west row tap, so a feed at the tap brings them no
earlier than the tap plus the feed and about 40 ps of wire, which is still about 20 ps late.

Leaf tails and macro lead: tried, not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf retap (second ranked change) was tried only in scratch sessions on engine-16-gr's tree,
balanced again by run c's procedures, never through the make target. Each leaf buffer whose flops lay more than 10 ps from their branch mean (99
of 1,280) was moved to the net of its branch that came nearest by the same reading as the gates. All
moves were worked out from the arrivals before any of them, and twelve leaf buffers of the west upper
tap went to one net, which then came late. The flop late range fell from 64.9 to 60.2 ps, but the
latest flop rose from 543.6 to 547.5 ps, and with a macro at the early end the skew rose from 131.8
to 135.8 ps in that session. With one moved sink a net, the second pass did not finish: two leaf
buffers can each go onto the other's net in one pass and close a loop in the tree, which the walk up
the tree then never leaves. That is not fixed, so neither the retap nor ``-balance_levels`` is in the
flow, and the second change has no run.

The macro bound (third change) ran as engine-17-cts-e on run c's scripts, without the leaf retap
and beside run c rather than after it, with the make target's command line in a folder of its own
(one thread), with the macros clocked after the branch balance and every net rejected that put a
macro more than 5 ps ahead of its target. It made the lead worse (``cts_tree.odb``, SS):

.. code-block:: text

   clk: 10583 sinks, late 454.1 to 579.7 ps, earliest early 401.2 ps, late range 125.6 ps, skew 178.5 ps
   clock_tap_west_upper   macros   3   454.1   579.7   496.8   125.6   4.3   2-5

.. code-block:: text

   macro clock: u_keys.u_hash.u_macro on clock_level_3_net through macro_clock_buffer_0, driver arrival 222.0 ps for a target of 226.1 ps
   macro clock: u_keys.u_key_low.u_macro on clknet_3_0_0_clock_tap_west_upper_net_regs through macro_clock_buffer_2, driver arrival 280.7 ps for a target of 226.1 ps

``advance_macro_clocks`` aims at the flops' early mean in a session with both corners loaded, so
its arrivals are the fast corner's, and it reads them at the driver, not at the macro. After the
balance, the nearest net on target for the hash and high key macros was a level stage at the tap,
which is on target at FF at the driver but 80 ps ahead of the flops at SS once its long wire is
counted. The low key macro at the west end again found only late leaf nets within 60 um, and came
45 ps after the flops' mean. The change was therefore not kept. The lead needs a target read at the
slow corner at the macro's pin, and a feed of its own for the west key macro, like a far gate's.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-17-cts-c
     - engine-17-cts-e
   * - ``clk`` skew (ps)
     - 134.3
     - 178.5
   * - Flop late range (ps)
     - 60.2
     - 67.7
   * - Macros, late arrival (ps)
     - 484.5 to 544.8
     - 454.1 to 579.7
   * - Macro lead on the flops' mean (ps)
     - 43.3
     - 80.4
   * - ``clk`` skew at FF, ``cts.odb`` (ps)
     - 86.1
     - 106.0
   * - Hold cells, input delay cells
     - 1,066, 405
     - 914, 405
   * - Setup / hold after the stage (ps)
     - +0.2 / +3.4
     - +0.6 / +3.5

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The leaf retap and ``-balance_levels`` (above), and the macro target at the slow corner.
* The top's skew through the hierarchy by flat timing. Run c's 134.3 ps at SS is the top's own
  skew, 34 ps over the 100 ps limit, of which about 55 ps are the derates on 530 ps of insertion.
* Global route, detailed route and sign-off on any of these trees. ``global_route.tcl`` calls the
  changed ``balance_branches`` and ``level_taps`` too, and was not run with them.
* The lane's tree stage, which shares ``flow/lib/clock.tcl``. ``retap_clock_sinks`` is used only by
  the top, and ``advance_macro_clocks`` was left as it was.

Run engine-17-gr: the global route of run c's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run c's ``cts.odb`` went through ``global_route.tcl`` at bd1277b (2,208 s on three threads), which
balances the gates and levels the taps again on the global routes with the same procedures. Read
with ``scripts/clock_spread.tcl`` on ``groute.odb`` (placement estimates, as at the tree stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-16-gr, global route
     - engine-17-gr, global route
   * - ``clk`` skew at SS (ps)
     - 141.6
     - 128.1
   * - Flop late arrivals (ps)
     -
     - 491.9 to 561.6 (range 69.7)
   * - ``axil_clk`` skew at SS (ps)
     -
     - 99.3
   * - Setup at SS / hold at FF, flow's report (ps)
     - -57.9 / +5.0
     - -6.0 / -38.0

The widest branches are the job gates ``u_dispatch.g_job[0]`` and ``g_job[1]`` under
``clock_tap_west_upper`` (39.8 and 46.4 ps), the free flops of ``clock_tap_west_row`` (43.7 ps) and
the west upper macros (491.9 to 550.4 ps). The flow's hold figure is one path, ``scan_en`` to
``pay_data[0]/SE`` through a BUFx4 that hold repair added. The flow's multicycle pair from
``scan_en`` (11 for setup, 10 for hold) keeps the hold check at the launch edge, so the path is timed
as any input is, and the capture flop's clock arrives 37 ps after the port budget's reference. Hold
repair left it (RSZ-0064). Sign-off holds ``scan_en`` by case analysis in both modes, so it does not
time this path. No detailed route was run on this tree.

Macro clocks at the slow corner and far gate feeds (runs engine-17-cts-f to h)
-------------------------------------------------------------------------------

Run c left three open items: the macros' clock lead, the leaf tails and the far ``g_job[3]`` gates.
They were judged as before, at the tree stage only, on engine-16-gr's placement and lane-16-cts views:
``make build/gcm_engine/cts.odb`` with the floorplan, grid, placement and netlist held (``-o``), then
``scripts/clock_spread.tcl`` on ``cts.odb`` (SS), ``scripts/clock_skew.tcl`` on ``cts.odb`` at FF,
and the hold cells counted by name. Run f ran on three threads. Runs g and h ran side by side on two
threads each to fit the time left, g through make in the worktree and h with the make target's
command line in a folder of its own.

Macro clocks (run f)
~~~~~~~~~~~~~~~~~~~~

The macros are now hung on the tree after the branch balance, by ``feed_macro_clocks``. Each gets a
buffer beside its clock pin, and the buffer's input takes the net of the nearest clk tap's tree that
brings the macro 40 ps ahead of the flops' late mean at SS, read at the macro's pin. The net is found
by ``retap_clock_sinks`` within 60 um, as for the gates, and the west key macro, which no such net
reached, got a feed of its own from a level stage at the west upper tap. The choice is made twice,
the second time with each buffer's measured delay, and each buffer is then sized on measured
arrivals. The macros came within 16 ps of each other, but the skew rose:

.. code-block:: text

   clock_tap_west_upper   free      557   554.0   569.9   562.3    15.9     1.5   5-5
   clock_tap_west_upper   macros      4   489.2   495.6   492.3     6.4     3.4   3-3
   clock_tap_east_upper   macros      3   497.1   504.9   499.9     7.8     4.0   3-4
   clk: 10583 sinks, late 489.2 to 569.9 ps, earliest early 431.9 ps, late range 80.7 ps, skew 138.0 ps

The west upper tap's free flops, the latest branch, came 27.7 ps after the flops' mean. Two causes
act on that tap. With the macros off its tree during the balance, its ungated mean read 14.7 ps early,
so it took a level stage that overshot (``tap level clock_tap_west_upper_net: ungated mean 514.7 to
539.3 ps against 529.4 ps``). In run c, whose macros hung on this tree during the balance, the tap
took no stage. After the balance, the key high and state 0 macros' buffers took the tap's first
net below that stage (``clock_tap_west_upper_net_regs``) from beside their macros, about 45 um away,
so each hung a long wire on the net that clocks all 557 free flops. We did not measure how the
27.7 ps splits between the two.

Macro buffers at their source nets (run g)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run g keeps run f's choice but moves each buffer, once its net is chosen, to that net's pin nearest
the macro, so that the buffer drives the long wire and the tree sees one more input pin. A buffer
behind a feed of its own stays beside its macro, since the feed already drives the wire from the
tap. In a scratch session on run c's tree, with run c's macro buffers taken out, hanging the macros
this way moved the west upper tap's flop mean by 1.1 ps, against 2.6 ps with the buffers beside the
macros. Run g took both west key macros onto feeds from the west upper tap's level stage. The west
upper free flops now come 15 ps after the mean instead of 28 ps, and the latest flop is again a
``g_job[3]`` gate's:

.. code-block:: text

   clock_tap_west_upper   free      557   539.9   555.8   548.2    15.9     1.5   5-5
   clock_tap_west_row     u_dispatch.g_job\[3\].u_job_gate.u_icg   260   539.4   560.7   551.7   21.3
   clock_tap_west_upper   macros      4   487.3   496.5   491.7     9.2    21.4   3-3
   clock_tap_east_upper   macros      3   493.2   507.3   498.9    14.1    45.4   3-4
   clk: 10583 sinks, late 487.3 to 560.7 ps, earliest early 431.0 ps, late range 73.4 ps, skew 129.7 ps

The macros span 20 ps instead of 60 ps, and none arrives after the flops' mean any more. Hold
repair inserted 92 fewer cells, which fits the larger lead of the formerly late macros, but the cells
were not traced to the macros' inputs. The 40 ps lead at SS still sets the early end of the spread,
so the skew gains only the 4.6 ps that the earliest macros moved. Run g's change is kept.

Far gates at the nearest tap (run h)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before run h, a repeater partway along the far ``g_job[3]`` feeds was tried in scratch on run c's
tree. It made those branches later, since the repeater costs more than the wire it splits. These
scratch arrivals are read with the flow's constraints and both corners loaded, which puts them about
10 ps below ``clock_spread.tcl``'s:

.. list-table::
   :header-rows: 1

   * - ``g_job[3]`` feeds (run c's tree, scratch)
     - Gate clock pin, job / earlier (ps)
     - Branch mean, job / earlier (ps)
   * - As built, feed at the west row tap
     - 400.0 / 406.4
     - 542.0 / 541.7
   * - BUFx8 repeater midway
     - 424.3 / 429.9
     - 561.7 / 560.2
   * - Feed buffer moved midway
     - 400.1 / 402.4
     - 537.4 / 532.8
   * - Feed from the west lower tap, at that tap
     - 395.5 / 399.9
     - 532.4 / 530.5
   * - Feed from the net above the west row tap
     - 372.1 / 378.6
     - 514.2 / 514.0

The gates stand at the foot of the macro row (placed at y = 149 um, just above the row's lower
edge), so the height rule put them on the row tap, 115 to 130 um away, while the lower band's tap
is about 55 um away. The repeater was therefore dropped, and run h (run g plus this change) let a
gate that needs a feed take it at the clk tap nearest it as well as at its own. The net above a
tap would have done better in scratch, but it lies on the trunk, which the balance leaves alone.

Run h came out worse. Eight gates changed taps, five of them across to the east taps, and the
trees below them changed with them. The ``g_job[3]`` job gate, fed from the west lower tap, read
429.0 ps at its pin against 414.0 ps predicted, and its branch became the latest:

.. code-block:: text

   clock_tap_west_lower   u_dispatch.g_job\[3\].u_job_gate.u_icg   260   553.7   575.0   566.0   21.3
   clk: 10583 sinks, late 486.9 to 575.0 ps, earliest early 430.8 ps, late range 88.1 ps, skew 144.2 ps

The feed's prediction reads the tap's arrival before the moves, and the flops' mean rose by
4.5 ps with them. How much the other gates' feeds slowed the lower taps was not measured. Run h is
not kept. A narrower rule, which moves only a gate that its own tap cannot bring within 8 ps and
judges the move on new estimates, was not run.

Leaf retap in scratch
~~~~~~~~~~~~~~~~~~~~~

The loop is fixed in a scratch copy of ``retap_clock_sinks``: a buffer no longer goes onto a net
below itself nor onto the net of a buffer moved in the same pass, and each net takes one moved leaf
a pass. On run c's ``cts_tree.odb`` (one thread, two passes) it finished in 70 s, but the flop late
range rose from 60.1 to 78.0 ps. The latest flops came 40 ps later, all below one buffer of
``g_job[1]`` whose parent had not changed:

.. code-block:: text

   clock retap: clkbuf_2_1_0_u_dispatch.g_job[1].job_clock/A from 452.2 to 494.8 ps for 477.3 ps
   LATE job_data\[373\]$_DFF_P_ 564.3 (was 524.5) leaf clkbuf_leaf_22_u_dispatch.g_job\[1\].job_clock

``clkbuf_2_1_0`` drives flops as well as the rest of that branch's tree, so the retap took it for a
leaf and moved its whole subtree about 40 ps later. With leaves limited to buffers that drive only
flops, the range went from 60.1 to 58.9 ps (latest flop 551.0 to 550.2 ps), because the latest flops
belong to late branches, not to tails within 40 um of an earlier net. The retap was therefore not
run through make and is not in the flow.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - engine-17-cts-c
     - engine-17-cts-f
     - engine-17-cts-g
     - engine-17-cts-h
   * - ``clk`` skew, SS / FF (ps)
     - 134.3 / 86.1
     - 138.0 / 82.9
     - 129.7 / 83.6
     - 144.2 / 89.9
   * - Flop late range (ps)
     - 60.2 (501.4 to 561.6)
     - 70.1 (499.8 to 569.9)
     - 60.9 (499.8 to 560.7)
     - 59.6 (515.4 to 575.0)
   * - Macros, late arrival (ps)
     - 484.5 to 544.8
     - 489.2 to 504.9
     - 487.3 to 507.3
     - 486.9 to 505.9
   * - Macro lead on the flops' mean (ps)
     - 43.3
     - 45.4
     - 45.6
     - 50.5
   * - ``axil_clk`` skew, SS / FF (ps)
     - 99.0 / 66.5
     - 99.0 / 66.5
     - 99.0 / 66.5
     - 99.0 / 66.5
   * - Hold cells, input delay cells
     - 1,066, 405
     - 904, 405
     - 974, 405
     - 1,270, 405
   * - Setup / hold after the stage (ps)
     - +0.2 / +3.4
     - +0.6 / +3.5
     - +0.4 / +4.3
     - +0.2 / +4.2
   * - Stage time, peak memory
     - 1,675 s, 1.9 GB (2 threads)
     - 1,403 s, 1.9 GB (3 threads)
     - 1,866 s, 1.9 GB (2 threads)
     - 1,600 s, 1.9 GB (2 threads)

Run c's figures are those recorded above and were not read again. The FF skew is
``scripts/clock_skew.tcl`` on ``cts.odb`` with placement estimates.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Run g's tree beyond the tree stage: no global route, detailed route or sign-off, and not the
  skew through the hierarchy. ``global_route.tcl`` levels the taps again, and a level stage leaves
  the macro buffers on the nets they took, which was not checked on the global routes.
* The split of run f's late west upper flops between its level stage and the macro buffers' wire.
* The repeater and the other feed variants were tried only in scratch sessions on run c's tree, and
  the leaf retap with its loop fix likewise. Neither is in the flow.
* The 40 ps lead at SS itself. At FF it read 8 to 25 ps with run g's scheme in scratch on run c's
  tree. It was not cut, so the macros still set the early end of the skew.

Run engine-17g-gr: the global route of run g's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run g's ``cts.odb`` went through ``global_route.tcl`` at add231e (1,864 s on six threads, no
overflow). Read with ``scripts/clock_spread.tcl`` on ``groute.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-17-gr (run c)
     - engine-17g-gr (run g)
   * - ``clk`` skew at SS (ps)
     - 128.1
     - 127.4
   * - Flop late arrivals (ps)
     - 491.9 to 561.6
     - 479.7 to 551.5
   * - ``axil_clk`` skew at SS (ps)
     - 99.3
     - 101.1
   * - Setup at SS / hold at FF, flow's report (ps)
     - -6.0 / -38.0
     - -67.9 / +5.1

The macro feeds gain 0.7 ps on the routes, and ``axil_clk`` moves just over its 100 ps limit. The
setup figure at global route is 62 ps worse than run c's, and its path was not read.

Macro clock lead of 20 ps (runs engine-19a-cts and engine-19a-gr)
------------------------------------------------------------------

Run g aims each macro's clock buffer 40 ps ahead of the flops' late mean at SS, and that lead set the
early end of the top's spread. The lead was cut to 20 ps (``feed_macro_clocks ... 20.0`` in
``flow/gcm_engine/cts.tcl``), on the same placement and views as run g, four threads, in a folder of
its own. The tree stage took 25 minutes and the global route 34 minutes, with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - run g (lead 40 ps)
     - engine-19a (lead 20 ps)
   * - ``clk`` skew at SS, tree stage (ps)
     - 129.7
     - 120.9
   * - Flop late arrivals, tree stage (ps)
     - 487.3 to 560.7
     - 499.8 to 560.7
   * - Input hold cells / hold repair cells, tree stage
     - 405 / 74
     - 405 / 70
   * - ``clk`` skew at SS, global route (ps)
     - 127.4
     - 119.5
   * - ``axil_clk`` skew at SS, global route (ps)
     - 101.1
     - 99.3
   * - Setup at SS / hold at FF, global route (ps)
     - -67.9 / +5.1
     - -52.6 / +5.1

Hold repair needed no more cells at the macros' inputs, so the lead is kept at 20 ps. The earliest
sink is now the flops of ``u_dispatch.g_job[1]``'s job gate (499.8 ps at the tree stage), not a
macro. The worst setup path at the global route was read this time. It is
``s_axis_pay_tdata[29]`` to ``u_dispatch.beat_head[29]``, which carries two HB4 delay cells in
series (``hold19863`` from hold repair at the global route and ``input_hold18618`` from the tree
stage, 252 ps at SS), while the same input has 93.1 ps of hold to spare at FF. Run g's -67.9 ps is
the same kind of path (``desc_data[64]`` to ``u_dispatch.held_empty``). The input hold cells are sized
at the tree stage on placement estimates, and the branches move when the global route balances them
again. The ECO round now takes such cells down (``eco_trim_delay_cells``). Tried on engine-19a-gr in a
scratch session with global-route estimates, it took 12 cells down by 13 steps and setup from -52.6
to -7.0 ps, with hold at FF unchanged at +5.1 ps.

Not run: the detailed route, the ECO round and sign-off of this tree, and the skew through the
hierarchy.
