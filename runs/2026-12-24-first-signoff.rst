First routed layout and whole sign-off
======================================

Run: ``make final`` then ``signoff run signoff/colne_hte.toml`` on the layout of commit
``c5c92af`` (core 282.1 x 201.4 um, CAM_DEPTH 48), all four modes, slow, typical and fast
corners.

The layout routed with no router violation, and timing passed in every mode and corner: worst
setup +29.8 ps (func, SS), worst hold +7.6 ps (FF), clock skew 35 ps, port skew 14 ps. Gate
simulation of every bench run on the synthesized and the final netlist passed, BIST included,
and equivalence, the check against the RTL, structure, LVS and power passed. Six checks failed:

.. code-block:: text

   ir          drop/VDD 9.179 % (at most 2.4), 64.3 mV at u_engine.u_count2.u_macro (188.116, 188.4)
               drop/VSS 7.6476 % (at most 2.4), 53.5 mV at u_engine.u_count0.u_macro (155.484, 188.4)
   drc         rule/M6.W.2 444 of 'Max. vertical width of M6 : 640nm'
   electrical  slew/func/SS 24 pins over; worst u_sub2.u_ram_b0s0.u_observe_gate.u_icg/SE 0.37 ns (at most 0.32)
   crossings   synchroniser/u_apb.request_q*: stage 1 (u_apb.u_request_sync.stage1_q) feeds scan_lockup_10_990
   bench       pending/run/test=full: nothing fails under the pending row
   record      runs/signoff.csv has no row for colne_hte

Diagnosis and fixes that followed:

* The M6 markers sit on the power grid's stacked vias from M5 to M8: the M6 landing pad was as
  tall as the M8 strap, wider than the deck's 640 nm. The stack now keeps to five rows of cuts.
* The scan chain of one domain ended on the APB request synchronizer's first stage, which then
  also fed the lockup latch into the next domain. The stitcher now moves the last other flop of
  each domain group to its end.
* The scan enable reaches the wrappers' observation clock gates through a net that every mode
  holds by case analysis, so the repair steps left its slew alone. The repair after the tree now
  buffers it.
* The bench's pending row was stale after the rebalancer fix, and was removed.
* IR drop: the workload draws 185 mW, of which 152 mW is the macros' (an estimate, from their
  typical-only views and the specification's figures per macro). The worst drop lies at the
  count macros in the keep-out column's north pocket, next to the keep-out, which has no rails or
  straps below M5. This needs a grid and a bump feed designed for it, and is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps, fill)
     - 85,222
   * - Utilization
     - 64.9%
   * - Power at the workload
     - 185.0 mW (estimate)
   * - Wire length
     - 968,810 um
   * - Coverage, lines and branches
     - 98.6%, 95.8%
   * - Mutants caught, all and control
     - 86.7%, 75.0%
