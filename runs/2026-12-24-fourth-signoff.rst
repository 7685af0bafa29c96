Fourth whole sign-off: CAM depth 40 and the new grid
====================================================

Run: ``signoff run signoff/colne_hte.toml`` (31 minutes, on eight cores beside other runs) on the
layout of the last RTL batch (``771444a``), the designed grid (``7447dc9``) and the scan stitching
fix (``13af684``), built by ``make final`` in 5.6 minutes. The bench was that of the working tree before
``d538d35``.

.. code-block:: text

   SIGNOFF FAIL colne_hte (not signed off): 26 passed; failed: crossings, ir; open: record
   crossings   fail static/u_tap.scan_mode_q*: matches no crossing that an earlier entry has not taken
   ir          fail pending/drop/VDD: nothing fails under the pending row colne_hte:ir:drop/VDD: remove the row
               fail pending/drop/VSS: nothing fails under the pending row colne_hte:ir:drop/VSS: remove the row
   mutants     survivor 17 (all): rtl/mode_buffer.sv:7: u_tap.scan_mode_q stuck at 0 at pin A of u_tap.u_scan_mode_buffer.u_buf

Both failures are bookkeeping, and both were fixed in ``5646870``. The scan-mode
signal now leaves the TAP through a buffer whose output every mode holds by case analysis, so
the crossing search no longer sees the static crossing from ``u_tap.scan_mode_q`` and its entry
matched nothing; the entry was removed. IR drop met the limit, so the pending rows had to go:

.. code-block:: text

   drop/VDD  1.63%, 11.42 mV at macro_clock_buffer_10 (123.8, 84.0)
   drop/VSS  2.03%, 14.19 mV at clkbuf_leaf_177_clk (162.9, 187.4)

The mutant that held the scan-mode buffer's input at 0 survived with the bench of that moment;
the bench of ``d538d35`` catches it (a lookup at the first edge after reset with SCAN_MODE set).

Before the run, scan stitching had stopped at CAM_DEPTH 40: one west-to-east share of the flops
held a single ``pclk`` flop, the first stage of a synchronizer, which no order keeps off the end
of its group. The stitcher now moves such flops to the nearest chain that holds another flop of
their domain (one flop, chain 11 to chain 10), so the chains hold 944 to 946 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (CAM 48, old grid)
     - Fourth run (CAM 40, new grid)
   * - Setup slack, worst mode and corner (ps)
     - +21.6
     - +18.2
   * - Hold slack (ps)
     - +5.5
     - +7.0
   * - Clock skew, clock slew (ps)
     - 44.2, 40.2
     - 40.2, 45.3
   * - Synthesized and placed cells
     - 67,020 and 83,829
     - 62,006 and 77,492
   * - Utilization
     - 64.7%
     - 62.9%
   * - Power at the workload (estimate)
     - 185.9 mW
     - 183.1 mW
   * - IR drop, VDD and VSS (estimate)
     - 11.28%, 9.37%
     - 1.63%, 2.03%
   * - Wire length
     - not kept
     - 951,535 um
   * - Global route
     - 14 edges one track over the reserve
     - 26 edges one track over the reserve, none short of tracks
   * - Router and deck violations
     - 0 and 0
     - 0 and 0

The flow's own report of the layout gave +12.0 ps setup and +8.7 ps hold. Not run with this
layout: the project's own scripts, which the recorded run that followed ran.
