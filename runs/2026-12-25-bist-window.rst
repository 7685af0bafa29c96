BIST window counted from the TAP update: the bench whole and the 2.0 sign-off
==============================================================================

The 2.0 layout signed off but for the bench's three BIST runs, which held the table from 400
``clk`` cycles after the start of the TAP write of BIST_RUN. That write takes 16 ``tck``
cycles, 427 ``clk`` cycles at 750 ps, so no design could pass them (record
``runs/2026-12-25-speed-grade-2.0.rst``). The window now opens a fixed number of ``clk`` cycles
after the ``tck`` edge at which the TAP updates BIST_RUN, a bound that the interface
specification states, and all twelve runs pass. The design, the flow and the layout are those of
``4864394``; the rebuilt layout gives the same figures. 2.0 is still not released: the bench is
to be locked again as changed, and the release run follows.

The window
----------

The TAP updates BIST_RUN at the ``tck`` edge that leaves Update-DR. The level passes two
synchronizer stages into the core domain, and the run starts at the third ``clk`` edge after the
update (``STATUS.BIST_ACTIVE``), or at the fourth where the first stage resolves late. A lookup
of a key in a sub-table misses from the edge before the start, because its read meets the macros
that BIST takes; a lookup of a CAM key misses from the start edge. In a copy of the bench with
display lines, at 750 ps, sub-table keys hit up to the first edge after the update and missed
from the second, and CAM keys hit up to the second and missed from the third. So every lookup
misses from the fourth edge after the update, and that is the bound in the interface
specification (section BIST). A first version of the bench opened the window at the third edge,
from the sub-table keys alone; a CAM key at that edge hits when the first synchronizer stage
resolves late, which the fourth edge allows for.

In the bench, ``tap_dr`` records the ``clk`` edge count at the ``tck`` edge that leaves
Update-DR, and ``bist_start`` sets the window from it, after the write. Through the write it
looks up only keys in the table, the CAM's keys when there are any, so that a start that comes
early or late gives a wrong hit or miss. The first run of ``test=bist`` starts with four keys in
the CAM: twelve keys that share their four buckets (the bucket hashes are linear in the key), so
that the last four spill.

.. code-block:: text

   -    hold_from_edge = edge_count + 400;
   -    model.clear_with_window(edge_count, edge_count + 400);
   +    write_edge = edge_count;
   +    hold_from_edge = longint'(64'h7fff_ffff_ffff_ffff);
        hold_expected = 1;
        tap_write_bit(IR_BIST_RUN, 1, previous);
   +    hold_from_edge = tap_update_edge + BIST_HOLD_CYCLES;
   +    model.clear_with_window(write_edge, hold_from_edge);

``BIST_HOLD_CYCLES`` is 4. The window's end is as before, and the model is unchanged.

.. list-table:: Runs of the window
   :header-rows: 1
   :widths: 50 30 20

   * - Run
     - Result
     - Where
   * - All twelve runs, 2.0 RTL, 750 ps and 833 ps
     - 12 of 12 pass at each
     - ``make bench``, ``967ecdc``
   * - All twelve runs, 1.2 RTL (``d1b58b3`` with its ECO's RTL patch), 833 ps
     - 12 of 12 pass; ``bist``, ``bist_reset`` and ``bist_commands`` also pass at 750 ps
     - scratch build of that RTL with this bench
   * - ``bist``, ``bist_reset``, ``bist_commands``, 2.0 RTL, 0.6 to 1.5 ns, seeds 1 to 3
     - 72 of 72 pass
     - scratch runs of the ``make bench`` binary
   * - A start one cycle late (one more stage after the synchronizer)
     - passes, as a late synchronizer stage must
     - ``make bist-window-bad``
   * - A start two cycles late
     - fails: ``BENCH FAIL: hit while the table is held for BIST or its clear``
     - ``make bist-window-bad``; sign-off check ``faults``

The plan's section on the speed grade lists every other wait of the bench that counts ``clk``
cycles across a TAP or APB action, with the period at which it stops holding. None fails at
750 ps or 833 ps, and none was changed.

Mutants and coverage
--------------------

The first function sign-off with the new window (``bd04065``) passed its bars but left four
survivors. Three got checks in the bench, each seen to fail on its mutant in the sign-off's own
mutant build (``tb/README.rst`` gives the failing lines):

* ``subtable.sv:454``, the maintenance read of sub-table 2 always from bank 0: a bucket move out
  of each bank of each sub-table, each the only move possible (``rebal_moves``).
* ``cam.sv:129``, one key bit of CAM entry 21's compare stuck at 1: every CAM key replaced by its
  complement in the same entry, and both looked up (``full``).
* ``insert_engine.sv:824``, a move's source read also sent to sub-table 0: moves into sub-table
  0 while lookups hold its other bank, which none of the move's accesses uses (``held_move``, in
  ``rebal_moves``).

The fourth, ``insert_engine.sv:304`` (``move_busy`` set by any command in the compare stage),
only slows the engine: the workload's insert interval goes from 2.57 to 2.69 cycles, and the
specification bounds it at 4. No check written from the specification can catch it.

With the bench of ``967ecdc``, the function sign-off reaches 99.3% of the RTL's lines (1,259 of
1,268) and 97.7% of its branches (553 of 566), against 90%. The mutant check catches 30 of the
30 mutants drawn over all modules, one more proved equivalent, and 19 of the 20 in control logic,
against 26 and 14. The twelve runs alone give these figures; the configuration has no extra
bench.

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 100 (control): rtl/insert_engine.sv:304: 'cmp_op == CMD_MOVE' stuck at 1 in
           'cmp_valid & (cmp_op == CMD_MOVE)', in the logic of u_engine.move_busy

Sign-off
--------

The whole sign-off with ``--record`` ran on a clean clone of ``6de5c8a`` (``make signoff
SIGNOFF_FLAGS=--record``, which rebuilds the layout from scratch and then runs the project's
scripts). It gives SIGNOFF PASS with 29 checks passed, among them lock, bench, gatesim (every
run on the synthesized and the final netlist, from three random starts and from all ones),
coverage, mutants, goals and faults. Every figure that the 2.0 record has equals the one
measured here: setup +32.6 ps and hold +8.3 ps, power 203.6 mW, IR drop 2.19%, skew 37.3 ps,
62,536 synthesized and 79,156 placed cells. The record adds ``bench_bist_cycles``, 2,949, from
the bench's BIST runs, against the goal of 15,000.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS colne_hte_1333: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The dry run with the release bars passed against the lock as it stands, which holds the two
limits files and the pending list but not the bench. It is not a release: the bench is to be
locked again first, and the release run repeats it.

The faults check planted the late start of ``tests/faults/bist_start_late.patch`` in a copy of
the project and saw ``bench:run/test=bist`` fail on it:

.. code-block:: text

   faults bist_start_late: caught by bench:run/test=bist: BENCH FAIL: hit while the table is held
   for BIST or its clear (at 821300, test bist)

.. list-table:: Verdicts
   :header-rows: 1
   :widths: 44 26 30

   * - Run
     - Verdict
     - Where
   * - Function sign-off (``--only lock,design,bench,coverage,mutants``)
     - SIGNOFF PARTIAL, 5 of 5 passed
     - working tree equal to ``967ecdc``
   * - Whole sign-off with ``--record``
     - SIGNOFF PASS, 29 passed
     - clean clone of ``6de5c8a``
   * - Project scripts after it (targets, scan-sim, scan-capture, sequences-sim, handoff, xcheck,
       check-pins, reset-apb)
     - all passed; 66 minutes with the layout and the sign-off
     - the same clone
   * - Release bars, dry run (``--release``)
     - SIGNOFF PASS, 30 passed (record 21 of 21 items), 21 minutes
     - clean clone of ``4ebc693``, layout rebuilt from scratch
   * - CI (``.ci/run``, empty HOME)
     - 16 steps passed, 0 failed, 32 minutes
     - clean clone of ``6de5c8a``

What was not run or not met
---------------------------

* The global route leaves 31 edges one track over the reserve (``signoff/pending``,
  ``grt/reserve``); detailed routing ends with no violation.
* The mutant ``insert_engine.sv:304`` survives (above).
* Only the first BIST run of ``bist`` starts with keys in the CAM, so only it tells a start two
  cycles late from one cycle late; elsewhere a start three cycles late is the first caught.
* The TAP updates its registers at the ``tck`` edge that leaves Update-DR or Update-IR, half a
  period after the falling edge of IEEE 1149.1 (review G9); the window counts from that edge.
* No release was made: the bench is to be locked again first.
