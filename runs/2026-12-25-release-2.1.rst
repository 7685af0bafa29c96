Release 2.1: the TAP's updates at the falling tck edge, a metal-only ECO on 2.0
==============================================================================

Release 2.0's TAP loaded its instruction register, the SCAN_MODE register and BIST_RUN at the
rising ``tck`` edge that leaves Update-IR or Update-DR, and selected IDCODE at the rising edge in
Test-Logic-Reset. IEEE 1149.1 does each at the falling edge in that state (review G9), so a
chip's test program written to the standard saw the BIST start and scan mode half a ``tck``
late. Release 2.1 moves the six registers (``u_tap.instruction_q[3:0]``, ``u_tap.scan_mode_q``,
``u_tap.bist_run_q``) to the falling edge by a metal-only ECO on the routed 2.0 layout. The
RTL change is ``eco/rtl.patch`` and the 2.1 testbench is ``eco/bench.patch``, both applied by
make to a copy in ``build/eco/src``, so that ``rtl/`` and the locked ``tb/`` still build and sign
off 2.0.

The fix
-------

The state register and both shift stages (``ir_shift_q``, ``flag_shift_q``) change only at the
rising edge, so they hold still through the low phase, and the six registers keep their enables
and take the falling edge. The shift stages, TDO (already on the falling edge) and the status
capture stay as they are. Every other deviation from the standard that the reading found needs
a new pin or new cells and stays listed (review T4 to T6): ``tap_tdo`` has no output enable, the
block has no boundary-scan register, and the pull-ups on TMS and TDI are the chip's.

The ECO
-------

``eco/metal_eco.tcl`` runs in the router on the 2.0 database (``6_1_fill.odb``) after the frozen
flow, as ``make final-eco``:

#. It finds the six registers by name and takes the inverter of the hand-off's spare list
   nearest to their centre: ``spare_42_inv_1`` (INVx2, LVT), island 42, 9.4 um away. Its
   hold against repair is lifted and its input is taken off the island's tie net
   ``spare_42_low_1``.
#. The registers hang on two ``tck`` leaves. The leaf that feeds the inverter is rerouted whole,
   so it is taken from those wired on M1 to M4 alone: ``clknet_leaf_4_tck`` (buffer 12.8 um from
   the spare). ``clknet_leaf_1_tck`` has a via to M5 and is only cut back.
#. The inverter's output drives the new net ``eco_tck_inverted``, and the six clock pins move to
   it.
#. ``clknet_leaf_4_tck``, ``eco_tck_inverted`` and ``spare_42_low_1`` are routed in a session
   where every other net is held as special wiring (M2 to M4, clock nets on M3 and M4), then
   spliced into the layout; the branches of ``clknet_leaf_1_tck`` to its four lost pins are cut
   on M1 and M2 (``eco/trim_def.py``). The flow's own final report and GDS steps then run on the
   result as the flow variant ``eco``.

.. code-block:: text

   spare_42_inv_1   INVx2_ASAP7_75t_L   42   9.4   falling tck edge of the TAP's instruction and mode registers
   # clock: clknet_leaf_4_tck, its buffer 12.8 um from the spare
   spare_42_inv_1                        A     spare_42_low_1      clknet_leaf_4_tck
   spare_42_inv_1                        Y     -                   eco_tck_inverted
   u_tap.bist_run_q$_DFFE_PN0P_          CLK   clknet_leaf_4_tck   eco_tck_inverted
   u_tap.instruction_q\[0\]$_DFFE_PN1P_  CLK   clknet_leaf_1_tck   eco_tck_inverted
   ...                                   (instruction_q[1] to [3] the same)
   u_tap.scan_mode_q$_DFFE_PN0P_         CLK   clknet_leaf_4_tck   eco_tck_inverted
   ECO route: 80764 nets held as special wiring (1794075 shapes), 3 nets to route

The router reported no violation and no antenna violation after its last pass. The routing
session laid 43 um of wire (5 um on M2, 30 on M3, 8 on M4). One INVx2 drives the six
clock pins over that wire. Sign-off's ``clocks`` check reads the slew at every clock pin against
the limit of 60 ps: ``0 of 15483 pins over`` in the scan modes, the six moved pins among them,
with the worst at 36.7 ps on another pin as in 2.0, so one inverter serves.

.. image:: ../doc/images/eco.png

A 40 um window of the ECO layout around the spare (``make picture-eco``): the ECO's four nets
in yellow (the cut-back leaf among them), the spare inverter in red.

What is frozen
--------------

The sign-off configuration ``signoff/colne_hte_1333_eco.toml`` includes the same limits and the
2.0 modes, macros, crossings and test logic (``signoff/colne_hte_1333.common.toml``), and adds a
``[frozen]`` table against the 2.0 DEF and the ECO's own targets. ``ports``, ``placement``,
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` are kept, and so are the
layers V4 to Pad; only M1 to M4 and V1 to V3 change. The clock tree's exceptions are the spare
inverter and the six registers that move onto it, with that reason.

.. code-block:: text

   PASS  frozen       20 of 20 items passed
           note: clock_tree: frozen.except allows 7 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

A first version of the script took the leaf nearest to the spare, ``clknet_leaf_1_tck``; it was
rerouted whole, lost a via to M5, and the frozen check failed on V4 and M5 (``VIA45 gone from
185.244 47.772``). The leaf is now chosen among those wired on M1 to M4 alone.

The 2.1 testbench
-----------------

``eco/bench.patch`` changes ``tb/colne_hte_tb.sv`` only, within the same twelve runs; the bench
notes (``tb/README.rst``, "Release 2.1 bench") list every change with its reason. The driver and
the model take the update at the falling edge in Update-DR, the model clears the table from the
update, and a start watch on ``lrn_ready`` fails a run that starts at any ``clk`` cycle before
the update or after the fourth edge. The TAP cases (run ``regs``) count the BIST start, scan mode
and Test-Logic-Reset from the falling edge, with ``tck`` stopped low after it. Each fails on the
2.0 RTL and passes on the patched RTL (750 ps; 833 ps gives the same with other edge numbers):

.. code-block:: text

   BIST_RUN set in Update-DR, tck held low
     2.0: BENCH FAIL: late BIST start: lrn_ready still high after edge 1077, 5 edges after the TAP update of BIST_RUN (after edge 1072)
          BENCH FAIL: no BIST run with tck held low after the falling edge in Update-DR that set BIST_RUN: lrn_ready high 40 cycles after it
     2.1: BENCH PASS
   Test-Logic-Reset by five TMS ones during a run, tck held low
     2.0: BENCH FAIL: BIST run not aborted with tck held low after the falling edge in Test-Logic-Reset: lrn_ready low 604 cycles after it
     2.1: BENCH PASS
   SCAN_MODE set in Update-DR, tck held low
     2.0: BENCH FAIL: scan mode: 0 results for a lookup at the first edge after rst_n rose with tck held low after the falling edge in Update-DR that set SCAN_MODE, expected one
     2.1: BENCH PASS
   SCAN_MODE cleared in Update-DR, tck held low
     2.0: BENCH FAIL: scan mode off: 1 results for a lookup at the first edge after rst_n rose with tck held low after the falling edge in Update-DR that cleared SCAN_MODE, expected none
     2.1: BENCH PASS
   Test-Logic-Reset by five TMS ones in scan mode, tck held low
     2.0: BENCH FAIL: scan mode off: 1 results for a lookup at the first edge after rst_n rose with tck held low after the falling edge in Test-Logic-Reset entered by five TMS ones, expected none
     2.1: BENCH PASS

The case with ``trst_n`` passes on both, since ``trst_n`` acts without a ``tck`` edge in both
releases, and the instruction's own update in Update-IR cannot be seen at the ports: an
instruction first acts at Capture-DR, when both releases hold it. It is tested through the
registers that it selects. On the 2.0 RTL the 2.1 bench fails six runs (``bist``, ``regs``,
``reset_transfer``, ``bist_reset``, ``rebal_moves``, ``bist_commands``).

The bench also closes the earlier listed weaknesses: ``learn`` case 8 (reserved commands one to
four cycles apart, each answered as many cycles after it is taken as the first) fails on the
mutant ``insert_engine.sv:304``, which survived 2.0 (``reserved command taken at edge 5349
answered 8 cycles later, where the first took 7``); every BIST run of ``bist_start`` begins with
keys in the CAM; and ``reset_transfer`` places ``trst_n`` points from half a ``tck`` before the
update to 36 cycles after it (14 before and 36 after at 750 ps).

Early-start probe
~~~~~~~~~~~~~~~~~

``make bist-early-probe-eco`` builds copies of the patched TAP whose BIST start comes at the bit
as it is shifted, at Exit1-DR, at the rising edge into Update-DR followed by 0 to 13 extra
``clk`` stages, and at 2.0's edge ("leave"), and runs ``bist``, ``bist_reset`` and
``bist_commands`` of the 2.1 bench at 750 and 833 ps. A monitor bound into each copy prints every
start in ``clk`` cycles from its update. Every copy that starts before the update is caught, and
2.0's edge fails the window; the rule fails if any early run passes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Copy
     - Start at 750 ps
     - Start at 833 ps
     - Result (first failure of ``test=bist``; all three runs alike)
   * - shift, exit1
     - -40.0, -26.7
     - -36.0, -24.0
     - caught, ``early BIST start: lrn_ready fell at edge 1036`` (1049), ``before the TAP update``
   * - rise_0 to rise_9
     - -13.3 to -4.3
     - -12.0 to -3.0
     - caught, ``early BIST start``
   * - rise_10, rise_11
     - -3.3, -2.3
     - -2.0, -1.0
     - caught, ``early BIST start``
   * - rise_12, rise_13
     - -1.3, -0.3
     - +0.0, +1.0
     - caught at 750 ps; at 833 ps the start is not before the update, and the runs pass
   * - leave (2.0's edge)
     - +13.3
     - +12.0
     - caught, ``late BIST start: lrn_ready still high after edge 1077, 5 edges after the TAP
       update``

96 of the 102 runs are caught and none has a problem (``bist-early-probe-eco: 96 of 102 runs
caught, 0 problems``); the six that pass are rise_12 and rise_13 at 833 ps, whose starts are not
early. The table in full is ``build/eco/early_table.txt``. The probe's failure paths were seen to
fail once: with the start watch turned off in a scratch copy of the bench, rise_12 and rise_13
passed at 750 ps and the rule exited 1; a one-second time-out gave ``none exit 124`` and exit 1.
``make bist-window-bad-eco`` passes: a start one cycle late passes and two cycles late fails
with ``late BIST start``. Both rules are CI steps. The ECO configuration carries two faults:
``tests/faults/bist_start_late.patch`` and the new ``tests/faults/bist_start_early.patch``, a
start one or two ``clk`` cycles before the update at 750 ps, which fails ``bench:run/test=bist``
with ``early BIST start: lrn_ready fell at edge 1074, so the run started at edge 1073, 1 edges
after the TAP update of BIST_RUN (after edge 1072), before the third``.

The sequence player
~~~~~~~~~~~~~~~~~~~

``scripts/svf_player_tb.sv`` takes the update at the falling edge for 2.1
(``SEQ_UPDATE_EDGE=falling``) and keeps the rising edge for 2.0 (review T1), and now fails a run
that does not start at the third or fourth ``clk`` edge after its update; without that check the
2.1 edge on the 2.0 RTL passed with a count of 2,964. The update-to-DONE count is 2,951 cycles on
both releases, each counted from its own update, so DONE comes half a ``tck`` (13.3 ``clk``
cycles) earlier in 2.1 for the same tester cycles. The player's must-fail probes each fail with
their own message under the 2.1 edge, and a new probe plays ``bist.svf`` with the other release's
edge.

Timing
------

The ECO changes no worst figure: setup +32.6 ps and hold +8.3 ps over four modes and SS, TT and
FF, as in 2.0.

The new half-cycle paths are timed, not excepted: the moved registers launch at the falling
edge into the rising-edge shift stages and the status capture, and are loaded at the falling edge
from the state register and the shift stages. ``make eco-slack`` reads the timing facts of the
recorded ECO sign-off and of a sign-off timing run of the 2.0 layout, and tables the paths that
start or end at the six registers and the checks of their reset pins (worst slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 12 12 32

   * - Mode
     - Corner
     - Check
     - 2.0
     - 2.1
     - Worst path in 2.1
   * - func, bist
     - SS / TT / FF
     - setup
     - 265.7 / 434.1 / 522.4
     - 261.8 / 431.7 / 520.8
     - ``bist_run_q`` into its ``clk`` synchronizer (bound of one ``clk`` period)
   * - func, bist
     - SS / TT / FF
     - hold
     - 86.4 / 55.2 / 34.6
     - 87.1 / 55.9 / 35.3
     - ``scan_mode_q`` to itself
   * - func, bist
     - SS / TT / FF
     - recovery
     - 563.7 / 617.7 / 648.3
     - 567.0 / 619.7 / 649.5
     - ``trst_n`` to ``instruction_q[0]`` (bound of one ``clk`` period)
   * - scan_shift, scan_capture
     - SS / TT / FF
     - setup
     - 9,508 / 9,665 / 9,749
     - 4,222 / 4,470 / 4,608
     - ``instruction_q[2]`` to ``status_shift_q``, half a 10 ns period
   * - scan_shift, scan_capture
     - SS / TT / FF
     - hold
     - 86.4 / 55.2 / 34.6
     - 87.1 / 55.9 / 35.3
     - ``scan_mode_q`` to itself
   * - scan_shift, scan_capture
     - SS / TT / FF
     - recovery
     - 5,272 / 5,331 / 5,365
     - 294.2 / 347.2 / 376.8
     - ``trst_n`` to ``instruction_q[0]``, half a period less the tester's input share
   * - scan_shift, scan_capture
     - SS / TT / FF
     - removal
     - 66.2 / 42.3 / 30.9
     - 5,038 / 5,021 / 5,015
     - ``trst_n`` to ``bist_run_q``

In the scan modes the tester drives ``trst_n`` as data against ``tck``, so its recovery to the
moved registers now has half a period: +294.2 ps at SS, where an estimate had given about 0.5 ns.
That path is now the worst of the scan modes (2.0: +346.2 ps at SS, on other paths). In func
and bist the worst of these paths lose at most 3.9 ps and keep at least +261.8 ps. Crossings pass
with BIST_RUN's synchronizer as in 2.0. Outside the ECO's reach no endpoint loses slack in any
mode, corner or check (``Other endpoints that lost more than 0.05 ps: 0``). 28 endpoints reached
only by the 63 neighbouring nets whose extracted capacitance changed lose up to 0.11 ps (worst
slack +481.9 ps), and 1,174 port paths lose up to 0.66 ps (worst +354.3 ps) because the tree's
changed sinks move the reference clock arrival of the port budgets.

.. code-block:: text

   ECO nets: 4, endpoints reached: 4746
   Timing facts: 12 mode and corner runs, 803340 endpoint checks
   Other endpoints that lost more than 0.05 ps: 0
   Largest loss on coupled paths: 0.11 ps; their worst slack 481.9 ps
   Largest loss on port paths: 0.66 ps; their worst slack 354.3 ps
   ECO SLACK PASSED

Equivalence
-----------

``make eco-synth`` synthesizes the patched RTL with the project's synthesis script (review T3):
60,468 cells against 62,536 for the 2.0 RTL, because the synthesis is not incremental and the
changed TAP moves its choices everywhere. That netlist is the ECO configuration's ``files.synth``,
so sign-off's ``equiv`` check proves the ECO layout against it and ``gatesim`` simulates it.
``make eco-equiv`` proves it against the patched RTL (exit 0, 53 s), so the two proofs join. Sign-off's ``rtl`` check compares the ECO layout with the patched RTL as it
does for 2.0: 108 of 49,316 compare points (learning queue entry 0) rest on 20,000 random cycles.

The equivalence tool's direct proof of the ECO layout against the patched RTL did not end. Led
by the patched synthesis stages it ended undecided (exit 2) when the search for a relation
between the registers had used up its share of a 3,000 s budget, at 2,029 s. Led by the 2.0
stages with the six registers set to the falling edge (``tools/eco_stages.py``) it ended
undecided after about 4,800 s of a 12,000 s budget, having found no relation between the
registers, and the same with registers that no reset sets taken as chosen after the reset, as
the tool proposed, at 2,121 s of 3,000. Register by register, 1,018 registers had no partner.
The tools' notes (``tools/README.rst``)
give the settings.
The same proof of the 2.0 layout against the frozen RTL takes 35 s. The cause was not found; the
item stays open (``eco-equiv-layout`` in ``signoff/pending``).

The ECO layout against the frozen 2.0 RTL (``make eco-rtl-frozen``, sign-off's ``rtl`` check
with the 2.0 design description) fails on exactly the six registers' clocks:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
           error registers: 158 of 15481 registers' next states are undecided, with differences elsewhere: u_cam.cs_match[0], ...
           fail clocks: 6 of 15481 registers' clocks and edges differ from the RTL: u_tap.bist_run_q, u_tap.instruction_q[0],
                u_tap.instruction_q[1], u_tap.instruction_q[2], u_tap.instruction_q[3] and 1 more

The check names no other register whose clock or next state differs; it leaves 158 next states
undecided, as its message says, with the differences elsewhere.

Sign-off
--------

The release run
~~~~~~~~~~~~~~~

A clean clone of ``a7331a2`` with an empty ``build/`` linked under ``/var/cache`` and the
specification's limits beside it ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt the
2.0 layout from synthesis (its DEF byte for byte the 2.0 release's, ``6dcdb0da130e``), applied
the ECO (DEF ``d94b1f3a6cd7``, the same as in the working build), synthesized the patched RTL,
ran the sign-off command with the release bars on ``signoff/colne_hte_1333_eco.toml``, and then
every project script of the rule. The run took 68.4 minutes (19:32 to 20:41) and exited 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  bench        17 of 17 items passed
   PASS  frozen       20 of 20 items passed
           note: clock_tree: frozen.except allows 7 changes
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        90 of 90 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 108 of 49316 compare points rest on 20000 random cycles (u_learn.queue[0][12], ...)
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        12 of 12 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS colne_hte_1333_eco: 31 passed; not applicable: antenna, rebuilt, levels

The 31 checks that passed are lock, size, placement, structure, design, bench, frozen, equiv,
coverage, grid, crossings, lvs, parasitics, electrical, corners, slack, rtl, power, macros,
gatesim, ir, routing, exceptions, clocks, constrained, sdc, drc, mutants, goals, faults and
record. ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed) and
``levels`` (no hardened block) do not apply. The mutant check names no survivor. The record row
of ``colne_hte_1333_eco`` in ``runs/signoff.csv`` comes from the recorded sign-off of the ECO
layout at ``9490174`` (SIGNOFF PASS, 30 checks, the record not judged in that run).

Every project script of ``make signoff`` passed on the ECO layout in the same clone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Result
   * - ``targets``
     - utilization 63.6%, hold buffers 5.17%, SLVT 2.3%, 61 spare islands with 1 spare used by the
       ECO, skew 36.7 / 29.7 / 27.9 ps at SS / TT / FF
   * - ``scan-sim``
     - ``Chains 16, flops 953 to 954, bits compared 1024, mismatches 0``
   * - ``scan-capture``
     - SCAN CAPTURE PASSED, against the patched RTL
   * - ``sequences-sim``
     - all four SVF files, falling-edge update; ``BIST_CYCLES 2949, BIST_RUN update to DONE 2951
       core cycles``
   * - ``handoff``
     - 23 views of the ECO layout, ``373 ports compared, worst difference 0.79 ps``; MANIFEST
       digest ``114ed1786de5``
   * - ``xcheck``
     - BENCH PASS, the 2.1 bench on the patched RTL
   * - ``check-pins``
     - ``404 signal pins at their listed position, layer, size, edge and order``
   * - ``reset-apb``
     - 1,901 offsets, ``failing trials 0``, on the patched RTL
   * - ``eco-equiv``
     - proved, exit 0
   * - ``eco-slack``
     - ``ECO SLACK PASSED``, the table above

Against release 2.0
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 22 22 20

   * - Figure
     - 2.0 release
     - 2.1 release
     - Why
   * - Setup, hold (worst, all modes and corners)
     - +32.6, +8.3 ps
     - +32.6, +8.3 ps
     - the ECO's paths are on ``tck``
   * - Setup in the scan modes (SS)
     - +346.2 ps
     - +294.2 ps
     - ``trst_n`` recovery of the moved registers, half a period
   * - Static IR drop, power
     - 1.86% / 2.19%, 203.6 mW
     - 1.86% / 2.19%, 203.6 mW
     - no cell changed
   * - BIST update to DONE (SVF), BIST_CYCLES
     - 2,951, 2,949
     - 2,951, 2,949
     - counted from each release's update; DONE comes half a ``tck`` earlier for the same tester
       cycles
   * - Synthesized cells
     - 62,536
     - 60,468
     - the patched RTL's own synthesis (review T3); the layout keeps 2.0's cells
   * - Placed cells, utilization
     - 79,156, 63.6%
     - 79,156, 63.6%
     - metal only
   * - Coverage lines, branches
     - 99.3%, 97.7%
     - 99.3%, 97.9%
     - the 2.1 bench's TAP cases
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - the engine-pace case catches ``insert_engine.sv:304``
   * - Pins, chains, skew
     - 404 of 404; 953 to 954; 37.3 ps
     - 404 of 404; 953 to 954; 37.3 ps
     - unchanged
   * - Hold buffers, SLVT
     - 5.17%, 2.3%
     - 5.17%, 2.3%
     - unchanged
   * - Wire length
     - 909,356 um
     - 909,379 um
     - the ECO's wire less the cut branches
   * - Global route over the reserve
     - 31 edges
     - 31 edges
     - 2.0's route, kept

Release 2.0 from this commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-base`` in the working build of ``a7331a2`` signed off the 2.0 layout with
``signoff/colne_hte_1333.toml``, the locked bench and the frozen RTL: ``SIGNOFF PASS
colne_hte_1333: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with
``record 21 of 21``. Every project script of the rule then passed on the 2.0 layout with the rising-edge
player: targets, scan-sim, scan-capture, sequences-sim (update to DONE 2,951 cycles), handoff
(0.79 ps), xcheck, check-pins (404 of 404) and reset-apb. The run took 46.3 minutes and exited 0.

CI
~~

``.ci/run`` on a clean clone of ``a7331a2`` with an empty ``HOME`` gave ``ci: 25 passed, 0
failed`` on seven cores beside the release run, and again on a clean clone of ``d37df63`` alone
on eight cores (the commits after it change only documents): its 25 steps took 32.2 minutes,
against 30.6 for the 16 steps of 2.0's CI, and the whole run with its installation 43.1
minutes. The new steps are the 2.1 function sign-off inside ``function`` (335 s with 2.0's lock
and bench), ``bist-window-probe-eco`` (9 s), ``bist-early-probe-eco`` (41 s), ``layout-eco`` (56
s), ``pins-eco``, ``sequences-rtl-eco`` and its probes, ``sequences-eco`` and its probes,
``scan-capture-eco`` (898 s, in place of 2.0's) and ``equiv-eco`` (78 s).

What stays open
---------------

* ``eco-equiv-layout``: the equivalence tool's direct proof of the ECO layout against the patched
  RTL ends undecided (above).
* ``grt/reserve``: 2.0's 31 global-route edges one track over the reserve; detailed routing has
  no violation.
* The TAP deviations that need new pins or cells (review T4 to T6).
* Release 2.0 and the locked bench keep the old edge and the early-start weakness (review G10).
* In the 2.1 bench the start watch is not armed in ``bist_queue``, runs restarted by a core reset
  start with no CAM keys, and the engine-pace case rests on the microarchitecture description.
* No power model is handed off; typical-only macro views; the timing model omits ``-through`` and
  ``-to`` exceptions; one RC rules file; simulations without cell delays; no dynamic drop
  analysis.
