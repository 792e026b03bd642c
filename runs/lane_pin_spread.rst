Lane pins spread evenly over the port edge
==========================================

The lane's detailed route of run lane-8 left 1,609 violations, 96% of them within 10 um of the port
edge between x 60 and 90 um, where the pin placer had packed the ``ld_data`` and ``sv_data`` pins at
72 and 49 nm against 77 nm over the whole edge (``runs/lane_route.rst``). Sign-off of the same run
also listed five control inputs that reach logic without a buffer (``port_buffers``).

Run lane-9p was a trial on a copy of the repository, with three changes against lane-7 (global route) and lane-8 (its detailed route):

- ``flow/gcm_lane/floorplan.tcl`` (EVEN PIN PITCH): after ``place_pins``, each pin group is spread
  evenly over its region of the edge in the order the placer chose, alternating M3 and M5, each pin
  on the nearest track. The pitch came out at 78 nm for every group.
- ``flow/lib/ports.tcl``: ``buffer_logic_inputs`` puts a BUFx4 beside each input port that reaches
  anything other than a flop, a buffer or a macro (17 inputs), in ``flow/gcm_lane/place_detail.tcl``.
- ``flow/gcm_lane/cts.tcl``: the branch balance of the top's clock gates (``flow/lib/balance.tcl``)
  run on the lane tree as well.

The route ran on six threads with the limit raised to twelve iterations.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-7 and lane-8
     - lane-9p
   * - Global-route overflow
     - 0
     - 0
   * - Setup WNS at global route (ps)
     - -4.4
     - -41.7
   * - Hold WNS at global route (ps)
     - +5.0
     - +5.0
   * - Skew at SS on the tree (ps, own script)
     - 96.0
     - 113.3
   * - Router violations after iteration 0, 1, 2
     - 30,150 / 13,282 / 11,625
     - 29,902 / 12,891 / 10,616
   * - Violations after iteration 2 at x 70 to 90 um, y below 10 um
     - 2,217
     - 742
   * - Violations after iteration 2 at x 10 to 20 um, y below 10 um
     - 128
     - 1,055

The spread pins cut the violations in the ``ld_data`` and ``sv_data`` fan-out to a third, and the
``pay_data`` group at the left of the edge took some of them instead: its capture registers now have
their pins farther apart and reach over more of the band. The run stopped when the machine was
replaced, before the route finished, so its final count is not known.

The setup miss at global route is the ring write-data path that lane-8 also missed after routing
(``u_payload.buffer_read`` to ``u_ring_low`` ``wdata_in``), here with hold cells of the HB4 kind on
it; it is not caused by the pins.

The branch balance made the lane's skew worse (113.3 ps against 96.0 ps). A second trial, with the
tree builder's ``-balance_levels`` and no branch balance, gave 108.6 ps. The lane's skew is set by
its structure: the mean arrivals of the clock-gate branches span 243 to 311 ps, and the S-box
array's flops sit at the end of the ungated tree. The balance is therefore not taken into the lane.

Taken into the flow: the even pin pitch, the port buffers, and a route limit of twelve iterations.
Not taken: the branch balance on the lane tree.
