Release 2.0: the 1,333 MHz grade with the release bars
======================================================

Release 2.0 is the 1,333 MHz part, built as a drop-in for the 1.2 GHz part on new base layers
(record ``runs/2026-12-25-speed-grade-2.0.rst``), with the testbench's BIST window counted from
the TAP update (record ``runs/2026-12-25-bist-window.rst``). The bench and its reference model
are now locked as they stand, beside the two limits files. The release commit is ``f9ec96e``.
It differs from the signed-off ``02a2b4e`` only by the removal of a stray copy of the bench
(``tb/colne_hte_tb.sv.orig``, which no rule, script or document named).

The release run
---------------

A clean clone of ``f9ec96e`` with an empty ``build/`` linked under ``/var/cache`` and the
specification's limits beside it ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt the
layout from synthesis, ran the sign-off command with the release bars, and then every project
script that the rule runs. The run took 56.7 minutes (14:25 to 15:22) and exited 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 100 (control): rtl/insert_engine.sv:304: 'cmp_op == CMD_MOVE' stuck at 1 in
           'cmp_valid & (cmp_op == CMD_MOVE)', in the logic of u_engine.move_busy
   PASS  gatesim      24 of 24 items passed
   PASS  slack        90 of 90 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS colne_hte_1333: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 30 checks that passed are lock, size, placement, structure, design, grid, equiv, coverage,
bench, lvs, parasitics, electrical, slack, corners, macros, crossings, rtl, gatesim, power,
exceptions, clocks, constrained, sdc, routing, ir, drc, mutants, goals, faults and record.
``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no rebuilt view is listed) and ``levels`` (no hardened block) do not apply. The release bars' own items:

* lock: 0 of the 4 locked files (the bench, the reference model and both limits files) are
  missing or changed, no pending row is off the locked list, and both limits files are included.
* record: all 21 recorded figures of ``runs/signoff.csv`` are measured again within their
  tolerance, and no figure is missing from it.
* The coverage and mutant bars are met by the twelve locked runs alone; the configuration has no
  extra bench.

The project scripts after it, in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Result
   * - ``make targets``
     - Utilization 63.6%; hold buffers 5.17% of cell area (7,928 cells); SLVT 2.3%; 61 spare
       islands, 1,159 cells, farthest register 24.7 um and macro pin group 19.0 um against 25 um;
       skew 36.7, 29.7 and 27.9 ps at slow, typical and fast. All passed.
   * - ``make scan-sim``
     - Shift through all 16 chains passed
   * - ``make scan-capture``
     - 12 captures on ``clk``, ``pclk`` and ``tck`` with 15,257 flops compared and 0 mismatches,
       each again with the other clocks and ``scan_en`` moved by +300 and -300 ps; the three
       macro-input faults each change an observation flop. Passed.
   * - ``make sequences-sim``
     - IDCODE, BYPASS, scan mode and BIST on the final netlist: ``BIST_CYCLES 2949, BIST_RUN
       update to DONE 2951 core cycles``. Passed.
   * - ``make handoff``
     - 23 files built and read back (below); the SS model within 0.79 ps of flat timing on 373
       ports against 10 ps. Passed.
   * - ``make xcheck``
     - ``BENCH PASS``
   * - ``make check-pins``
     - 404 of 404 signal pins at their 1.2 position, layer, size, edge and order
   * - ``make reset-apb``
     - 1,901 trials against a 24-cycle reset, 0 failing

Two builds agree. The DEF and the synthesized netlist of this run are byte for byte those of the
recorded sign-off of ``6de5c8a``, and its GDS differs only in the time stamps of its library and
cell records.

Figures against the 2.0 record
------------------------------

Every figure equals that of the recorded sign-off of ``6de5c8a`` (record
``runs/2026-12-25-bist-window.rst``), which rebuilt the layout of ``4864394``. Nothing that
reaches the layout changed between the two commits, so none was expected to move.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.0 record
     - Release run
   * - Setup, worst of 4 modes and SS/TT/FF
     - +32.6 ps
     - +32.6 ps (``func``, SS)
   * - Hold, worst
     - +8.3 ps
     - +8.3 ps (``func``, FF)
   * - Static IR drop, VDD and VSS
     - 1.86%, 2.19%
     - 1.86%, 2.19% (limit 2.4%)
   * - Power at the workload
     - 203.6 mW
     - 203.6 mW
   * - BIST length, bench and SVF
     - 2,949 and 2,951 cycles
     - 2,949 and 2,951 cycles
   * - Synthesized and placed cells
     - 62,536 and 79,156
     - 62,536 and 79,156
   * - Lines and branches covered
     - 99.3%, 97.7%
     - 99.3%, 97.7%
   * - Mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor ``insert_engine.sv:304``)
   * - Pins
     - 404 of 404 at their 1.2 place
     - 404 of 404
   * - Scan chains
     - 16 of 953 to 954 flops
     - 16 of 953 to 954 flops, lockup latches in chains 10 and 11
   * - Core-domain skew, sign-off
     - 37.3 ps
     - 37.3 ps
   * - Hold buffers, SLVT, utilization
     - 5.17%, 2.3%, 63.6%
     - 5.17%, 2.3%, 63.6%
   * - Global route, edges one track over the reserve
     - 31
     - 31 (``grt/reserve`` in ``signoff/pending``)

Hand-off views
--------------

The views of the release are those of this run. ``make final`` leaves the layout in
``build/flow``, and ``make handoff`` writes the views to ``build/flow/handoff`` with a SHA-256
manifest (``MANIFEST.sha256``, whose own digest begins ``a891de65529f``). The integration notes
describe each file.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - View
     - File
     - Made by
   * - Routed database, DEF
     - ``build/flow/final.odb``, ``final.def`` (digest ``6dcdb0da130e``)
     - ``make final``
   * - GDS, merged
     - ``colne_hte.gds`` (``b35e94cef470``)
     - ``make final``, copied by ``make handoff``
   * - Abstract
     - ``colne_hte.lef``
     - ``make handoff``
   * - Scan-inserted netlist, without and with supply pins
     - ``colne_hte.v``, ``colne_hte_supply.v``
     - ``make handoff``
   * - Chain definitions
     - ``scan_chains.txt``
     - written by the scan stitch in ``make final``, copied by ``make handoff``
   * - TAP instruction and BIST sequences
     - ``sequences/idcode.svf``, ``bypass.svf``, ``scan_mode.svf``, ``bist.svf``
     - committed in ``tests/cases/sequences``, played on the final netlist by ``make
       sequences-sim``, copied by ``make handoff``
   * - Spare list
     - ``spare_cells.txt``
     - ``make final``, copied by ``make handoff``
   * - Timing models, one session a corner
     - ``colne_hte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make handoff``
   * - Parasitics and mode constraints
     - ``colne_hte_SS.spef``, ``_TT.spef``, ``_FF.spef``; ``colne_hte_func.sdc``, ``_bist.sdc``,
       ``_scan_shift.sdc``, ``_scan_capture.sdc``
     - ``make handoff``
   * - Power
     - The supply netlist and the LEF's supply pins; the workload power and drop are sign-off's
       (``power`` and ``ir`` checks, drop maps in ``doc/images``)
     - ``make handoff``, ``make signoff``

The Liberty views carry timing only. No power model is handed off, so a chip's power analysis
must take the block's figure from this record or run on the netlist and SPEF.

Before the release run
----------------------

The stray copy of the bench was removed after a search of the tree for its name.

A reading of the bench suggested that it accepts a BIST start before the TAP update, because
``clear_with_window`` lets the model take either answer from the start of the write. The probe
``make bist-early-probe`` (outside CI) runs ``bist``, ``bist_reset`` and ``bist_commands`` on
copies of the TAP from ``scripts/early_bist_start.py``: a start from the bit as it is shifted,
one at Exit1-DR, and one at the falling ``tck`` edge in Update-DR (where IEEE 1149.1 updates)
followed by 0 to 13 extra ``clk`` stages. It ran at 750 and at 833 ps on the tree committed as
``5bb470d``, whose RTL and bench are those of the release.

.. code-block:: text

   bist-early-probe: shift, test=bist: caught, BENCH FAIL: key c6064db511194b220f4c20bcd6 sampled
     at edge 1035: got hit 0 action 000000, expected hit 1 action 416a90 (at 780800, test bist)
   bist-early-probe: exit1, test=bist: caught, BENCH FAIL: key e84cc42f6ba813e4beba6433b3 sampled
     at edge 1061: got hit 0 action 000000, expected hit 1 action 604906 (at 800300, test bist)
   bist-early-probe: fall_0, test=bist: caught, BENCH FAIL: key c6064db511194b220f4c20bcd6 sampled
     at edge 1075: got hit 0 action 000000, expected hit 1 action 416a90 (at 810800, test bist)
   bist-early-probe: fall_5, test=bist: caught, BENCH FAIL: key b5f59f93fbc2f08096ca5bfb6b sampled
     at edge 15345: got hit 0 action 000000, expected hit 1 action 0a43ea (at 11513300, test bist)
   bist-early-probe: fall_6, test=bist: not caught, BENCH PASS

The reading was too broad. Results are checked as they arrive, and the model gets the clear only
when the write returns at the update edge, so a miss whose result arrives before that edge
fails. Starts from the shifted bit, at Exit1-DR and at the falling edge fail all three runs at
both periods. With the falling-edge start moved later, counted from the periods (the falling edge
is 13.3 ``clk`` cycles before the update at 750 ps and 12.0 at 833 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Period
     - Caught (all three runs fail)
     - Not caught (all three runs pass)
   * - 750 ps
     - 0 to 5 extra stages, 13.3 to 8.3 cycles early
     - 6 to 13 extra stages, 7.3 to 0.3 cycles early
   * - 833 ps
     - 0 to 4 extra stages, 12.0 to 8.0 cycles early
     - 5 to 13 extra stages, from 7.0 cycles early to 1.0 late

Near the threshold, ``bist`` fails only at a later run, whose keys are all in sub-tables. So a
start up to about seven cycles before the update passes the locked bench. It is listed in the
bench notes and as review G10, and a check for it waits for a job that opens the lock (the model
would need the clear from the update edge on). The probe's "no verdict" branch was seen to fail
once, with a one-second time-out on a passing copy (``exit 124``).

Equivalence of the final netlist
--------------------------------

The sign-off's ``rtl`` check, which compares the final layout with the RTL, notes that 108 of
49,316 compare points (bits of the learning queue's entry 0) rest on 20,000 random cycles and
not on a proof. The note has stood in every 2.0 sign-off and had not been listed. ``make equiv``
proved the placed netlist only. Run on the final database of this release
(``EQUIV_ODB=build/flow/final.odb``), the equivalence tool proved it equal to the RTL in 35 s,
from reset with ``scan_en`` at 0 and the scan outputs left out. ``make equiv`` now takes the final
database by default, so CI proves the routed netlist.

CI
--

A clean clone of ``7887361`` (the release commit with the probe, the final-netlist proof and the
documents) with the specification's limits beside it ran ``.ci/run`` with an empty HOME:
``ci: 16 passed, 0 failed`` in 30.6 minutes. Its ``equiv`` step proved the final routed netlist
in 36 s. The commits after ``7887361`` change only documents.

What stays open
---------------

* Global route hands detailed routing 31 gcell edges one track over the reserve
  (``grt/reserve``); detailed routing ends with no violation.
* The mutant ``insert_engine.sv:304`` survives; it only slows the engine, within the bound.
* A BIST start up to about seven ``clk`` cycles before the TAP update passes the locked bench
  (above, review G10).
* The TAP updates at the ``tck`` edge that leaves Update-DR or Update-IR, half a period after
  IEEE 1149.1's falling edge (review G9).
* Only the first BIST run of ``bist`` starts with keys in the CAM. The ``reset_transfer``
  offsets count from 10 ns before the update, so 14 of its 36 ``trst_n`` points come before it
  at 750 ps.
* No power model is handed off (above).
* Earlier items stand: typical-only macro views, a timing model without the ``-through`` and
  ``-to`` exceptions, one set of RC rules for every corner, simulations without cell delays, and
  no dynamic drop analysis.
