Lane placement: scan enable timed at the core period
====================================================

The first detailed placement of the lane after the scan swap began setup repair on 6,784 endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 6784 endpoints with setup violations.
    Iter | ... |    WNS    |   StTNS    |   EnTNS    | Viol | Worst
      0* | ... | -2244.223 |    -2276.4 | -5667162.0 | 6784 | u_payload.buffer_data\[802\]$_DFF_P_/SE

The flow SDC leaves ``scan_en`` and ``test_mode`` free, so that shift paths into gated registers
are timed and repaired. It also timed the ``scan_en`` net, which reaches all 7,010 scan enables, at
909 ps. That path does not exist in either sign-off mode: ``func`` holds ``scan_en`` at 0 and
``shift`` at 1, and the tester changes it only under the 100 MHz shift clock.

The flow SDCs now give the paths from ``scan_en`` and ``test_mode`` eleven core cycles for setup
(10 ns) and the matching hold multicycle. At the top the count is taken in the capture clock, six
cycles for ``axil_clk``; a first version counted hold in ``clk`` cycles and gave a hold miss of
-8,989 ps on every ``axil_clk`` scan flop. Sign-off SDCs have no such exception.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS before repair (ps)
     - Violating endpoints
     - Setup WNS after repair (ps)
     - TNS after repair (ps)
   * - ``scan_en`` at one core cycle
     - -2,244
     - 6,784
     - stopped
     -
   * - ``scan_en`` at 10 ns
     - -32
     - 120
     - +3.2
     - 0

The ``scan_en`` net is still repaired for slew and capacitance. Its timing in shift mode, at 10 ns,
is left to sign-off.
