Third whole sign-off: open on IR drop only
==========================================

Run: ``signoff run signoff/colne_hte.toml`` (16 minutes) on the last layout, built from the flow
scripts of ``007d818`` with the RTL of ``cd28e5c`` and the bench of ``82d959d``.

.. code-block:: text

   SIGNOFF OPEN colne_hte (not signed off): 27 passed; open: ir, record
   ir          drop/VDD 11.278 % (at most 2.4), 78.9 mV at u_engine.u_count2.u_macro (188.116, 188.4)
               drop/VSS 9.3651 % (at most 2.4), 65.6 mV at u_engine.u_count0.u_macro (155.484, 188.4)
   record      runs/signoff.csv has no row for colne_hte

The scan-enable repair after the global route cleared the slew misses of the second run, and the
committed bench passed every run, gate simulation of the synthesized and final netlists from
three random starts and from all ones (BIST included), coverage and mutants. Both open items are
listed in ``signoff/pending``. The IR drop needs the grid over the column north pocket and the
bump list redesigned for the final core; the bump positions in the configuration were generated
for an earlier, smaller core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - Setup slack, worst mode and corner (ps)
     - +17.8
     - +21.6
   * - Hold slack (ps)
     - +5.8
     - +5.5
   * - Clock skew (ps)
     - 37.0
     - 44.2
   * - Clock slew (ps)
     - not kept
     - 40.2
   * - Placed cells
     - 84,050
     - 83,829
   * - Utilization
     - 64.8%
     - 64.7%
   * - Power at the workload (estimate)
     - 185.6 mW
     - 185.9 mW
   * - IR drop, VDD
     - 11.27%
     - 11.28%
   * - Slew misses
     - 15
     - 0
   * - Coverage, lines and branches
     - not judged (bench edited)
     - 98.8%, 97.1%
   * - Mutants, all and control
     - not judged
     - 100%, 90%
