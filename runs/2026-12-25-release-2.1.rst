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
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routing session laid 43 um of wire (5 um on M2, 30 on M3, 8 on M4). One INVx2 drives the six
clock pins over that wire; the clock slew at every pin of the tree is checked by ``make targets``
at each corner and mode, and sign-off's clock slew is 36.7 ps, as in 2.0, so one inverter serves.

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

EQUIV_AND_SLACK_PLACEHOLDER

Sign-off
--------

SIGNOFF_PLACEHOLDER
