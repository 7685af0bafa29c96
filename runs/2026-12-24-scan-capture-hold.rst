Scan capture hold on the crossing and lockup paths
==================================================

Review finding L4 asks for hold on the paths between clock domains in scan capture, where all
three clocks are one synchronous group at 10 ns and no crossing exception applies. We re-ran the
sign-off's own timing script of the second whole run (layout of that record, mode
``scan_capture``, fast corner, extracted parasitics) with five extra ``report_checks -path_delay
min`` reports: each pair of clocks that a crossing joins, and the paths into the lockup latches.

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst path
     - Hold slack (ps)
   * - pclk to clk
     - ``u_apb.request_q`` to ``u_apb.u_request_sync.stage1_q``
     - +55.7
   * - clk to pclk
     - ``u_apb.acknowledge_q`` to ``u_apb.u_ack_sync.stage1_q``
     - +115.5
   * - tck to clk
     - ``u_tap.bist_run_q`` to ``u_bist_run_sync.stage1_q``
     - +53.2
   * - clk to tck
     - ``u_mbist.done_q`` to ``u_tap.u_done_sync.stage1_q``
     - +54.6
   * - into lockup latches
     - ``u_apb.access_wdata_q[6]`` to ``scan_lockup_10_990``
     - +29.3

All are met. The whole run's hold slack in ``scan_capture`` and ``scan_shift`` at FF was +5.8 ps
over every path. The hold buffers that these paths took are part of the 9,137 hold buffers
(5.66% of cell area) of the last layout; the flow does not count them per path, so that split is
not given.

The capture itself is meant to pulse one clock domain at a time (the integration notes' scan
sequences, second review case 5), which these figures do not rely on.
