Second whole sign-off
=====================

Run: ``make final`` and ``signoff run signoff/colne_hte.toml`` on the layout built at 00:57 from
the flow scripts then in the working tree (committed, with later changes, in ``007d818``), RTL
of ``cd28e5c``.

The grid's via stacks and the stitching fix of the first record cleared DRC and crossings.
The first-stage rule of the synchronizers now holds, and the deck found nothing.

.. code-block:: text

   ir          drop/VDD 11.27 % (at most 2.4), 78.9 mV at u_engine.u_count2.u_macro (188.116, 188.4)
               drop/VSS 9.3591 % (at most 2.4), 65.5 mV at u_engine.u_count0.u_macro (155.484, 188.4)
   electrical  slew/func/SS 15 pins over; worst u_sub1.u_gate_response.u_icg/SE 0.4137 ns (at most 0.32)
   bench       run/test=full: BENCH FAIL: CAM entry 47 held no key to delete
   record      runs/signoff.csv has no row for colne_hte

The ``full`` failure came from a version of the bench that was being edited while the run
started; the committed bench passes ``full`` on seeds 1 to 13 in Verilator. The run therefore
says nothing about gate simulation of the committed bench, and ``gatesim`` must be run again.

The slew misses moved from the wrappers' observation gates to the sub-tables' response gates:
the repair buffers the scan-enable tree only where the flow's own timer sees a violation, and that
timer holds the net constant. The IR drop rose with the stronger clock buffers. Both stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, worst mode and corner (ps)
     - +29.8
     - +17.8
   * - Hold slack (ps)
     - +7.6
     - +5.8
   * - Clock skew (ps)
     - 35.1
     - 37.0
   * - Placed cells
     - 85,222
     - 84,050
   * - Utilization
     - 64.9%
     - 64.8%
   * - IR drop, VDD
     - 9.18%
     - 11.27%
   * - DRC markers
     - 444
     - 0
   * - Slew misses
     - 24
     - 15
