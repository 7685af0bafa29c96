Release 1.2: metal-only ECO for three rebalancer and BIST defects and the write-enable inverter
==============================================================================================

Release 1.2 keeps the base layers of release 1.1 (``9ceaa80``) and changes only metal. A reading
of the RTL against the interface specification found three defects where the rebalancer or BIST
meets a clear, a reset or a register setting, and the write-enable inverter of eight entry
wrappers was not observed by scan. The fixes are an RTL patch (``eco/rtl.patch``), a bench patch
(``eco/bench.patch``) and a script on the routed 1.1 database (``eco/metal_eco.tcl``), signed off
with their own configuration (``signoff/colne_hte_eco.toml``). The plan's section Metal-only ECO
(release 1.2) gives the method; the interface specification's BIST section now also says what
happens to commands and moves around a run's start.

Defects and their tests
-----------------------

The directed cases are written from the specification and driven through the ports; nothing is
forced. They share two bench runs, because the sign-off command takes twelve runs at most. Each
line below is the first failure on the 1.1 RTL and the last lines on the patched RTL, from the
bench built with each (seed 1).

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - Defect
     - Case (run)
     - 1.1 RTL
     - Patched RTL
   * - A deleted CAM key comes back when REBAL_IDLE is 0
     - ``delete_rebal`` (``rebal_moves``)
     - ``BENCH FAIL: key 839f23920c3894f03f8e27d354 sampled at edge 8554: got hit 1 action
       1a78ea, expected hit 0``
     - ``arrangement 3 gap 40: MOVE_COUNT 2 to 2``, ``BENCH PASS``
   * - A move begun before a BIST run lands after the clear
     - ``bist_move`` (``rebal_moves``)
     - ``BENCH FAIL: start 0: MOVE_COUNT 7 during the run, 8 after the clear and 8 later``
     - ``0 of 36 starts counted a move after the clear``, ``BENCH PASS``
   * - A core reset after a finished run starts a new run while BIST_RUN is set
     - ``bist_reset_after`` (``bist_commands``)
     - ``BENCH FAIL: lrn_ready still low long after the clear``
     - ``variant 1: lrn_ready low for 259 cycles after rst_n rose``, ``BENCH PASS``
   * - Commands taken just before a start (specification clarified, no RTL change)
     - ``bist_queue`` (``bist_commands``)
     - ``BENCH PASS`` (fails on three mutated copies of the RTL)
     - ``phase 23: 10 commands ... 2 answered while it was low, 2 taken before and answered
       after``, ``BENCH PASS``

On the 1.1 RTL the delete case fails at gaps of 0 to 5 cycles after the previous response for two
of its four arrangements; the bucket arrangement did not fail there, so it guards only against a
regression. The combined runs fail on the 1.1 RTL at their first case (``rebal_moves`` at the
delete case, ``bist_commands`` at the reset case). The write-enable inverter is covered by the
scan capture simulation (see Scan).

The ECO
-------

The connection session (``make final-eco``) changes 71 pin connections on 74 nets and uses 21
spare cells. Each fix takes its gates from the island nearest to the logic that it changes with
every kind of gate the fix needs (distance from the island's tie-high cell to the centre of that
logic):

.. list-table::
   :header-rows: 1

   * - Fix
     - Spares
     - Island, distance
   * - Rebalancer enable
     - ``spare_36_nor2_0``, ``spare_36_oai21_0``, ``spare_36_nor2_1``, ``spare_36_inv_0``
     - 36, 13.4 um
   * - Move abandoned at a BIST start
     - ``spare_37_nor2_0``, ``spare_37_oai21_0``, ``spare_37_ao22_0``, ``spare_37_sdfh_0``
       (holds ``mv_abandon``); ``spare_36_ao22_0`` on the engine's decision
     - 37, 15.2 um; 36, 16.1 um
   * - BIST_RUN synchronizer and arm state
     - ``spare_49_inv_0`` beside the TAP; ``spare_47_inv_0``, ``spare_47_inv_1``,
       ``spare_47_oai21_0``
     - 49, 12.2 um; 47, 4.8 um
   * - Write-enable observation
     - ``spare_21_inv_0``, ``spare_21_inv_1``, ``spare_20_inv_0``, ``spare_29_inv_0``,
       ``spare_29_inv_1``, ``spare_59_inv_0``, ``spare_59_inv_1``, ``spare_58_inv_0``
     - 4.6 to 16.9 um

The spare flop takes ``clknet_leaf_206_clk``, the nearest leaf of the ungated ``clk`` branch that
also clocks a flop of a shortest chain, and goes into chain 12 behind
``u_engine.dec_rsp_valid``, which is on that leaf. Chain 12 now holds 945 flops, so the chains are
945 (13) and 944 (3). The full list of changed pins is ``build/eco/eco_changes.txt``, and the
hand-off spare list marks each used spare with its fix.

Of the 74 nets, 67 (new nets, nets that gain a pin, and nets that only lose a pin and lie on M1
to M4) are rerouted in a session in which every other net is held as special wiring: 1,348 um on
M2 to M4, the router clean after five passes. Seven observation tree inputs that have wires above
M4 keep them and have the branch to the lost pin cut on M1 and M2, with a minimum-area patch on
each. Sign-off's frozen check finds V4 to Pad, the base layers, the placement, the pins, their
order, the outline and the clock tree unchanged but for the listed new sink, and its figures are
``cells_added 0``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0`` and
``nets_rerouted 74`` (at most 90).

.. image:: ../doc/images/eco.png

The rerouted nets (yellow) and the used spares (red) on the routed layout (``make picture``).

Two findings during the work:

* The first ECO netlist took the core reset for the abandon flag from a gate whose output matched
  the reset on random register values, but which is the reset ORed with an engine-idle term that
  random values almost never set. Sign-off's equiv check found the flag's next state different
  from the resynthesized RTL; a solver then proved the gate different and the copy now used
  equal. Every other signal copy was proved equal to its register the same way.
* A spare tie-high cell has no connection in the base layout, so a netlist written from it leaves
  the cell out, and the first ECO, which used two tie-high cells for constant inputs, counted
  ``cells_added 2``. The fixes now need no constant.

Runs
----

* Recorded whole sign-off of the ECO layout in the working build (``signoff run --record``, 28
  minutes on 10 cores): SIGNOFF PASS, 29 checks passed; its figures are in ``runs/signoff.csv``.
* ``make eco-slack`` against a sign-off timing run of the 1.1 layout (see Timing).
* Release run: a clean clone of ``d1b58b3`` with the locked limits beside it ran ``make signoff
  SIGNOFF_FLAGS=--release`` on 8 cores (82 minutes, exit 0): the 1.1 flow from synthesis, the
  ECO, ``SIGNOFF PASS colne_hte_eco: 30 passed; not applicable: antenna, rebuilt, levels,
  faults`` with ``PASS record 21 of 21``, then targets, scan shift, scan capture (``SCAN CAPTURE
  PASSED`` with the ``we_in`` fault seen in ``observe_q[8]``), sequences (``SEQUENCES PASSED``),
  hand-off (``HANDOFF CHECK PASSED``), xcheck (``BENCH PASS``) and eco-slack (``ECO SLACK
  PASSED``, the figures of Timing).
* CI: a clean clone of ``ba91d60``, with the specification's locked limits beside it, ran
  ``.ci/run`` with an empty HOME: ``ci: 10 passed, 0 failed`` in 40.7 minutes (31 for release
  1.1), the function step now with the patched RTL's bench, coverage and mutants. Later commits
  change the hand-off check, documents and the run table, none of which CI runs.
* ``make eco-equiv``, the project's own proof of the ECO netlist against the patched RTL, ended
  undecided twice within its budget (2,116 and 2,361 s: no relation between the registers
  found). It is not part of ``make signoff``; sign-off's equiv and rtl checks prove the layout.

.. code-block:: text

   signoff run signoff/colne_hte_eco.toml --record
   PASS  frozen       20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        90 of 90 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        12 of 12 items passed
   SIGNOFF PASS colne_hte_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.020617 hold_slack_ns=0.008942 cell_area_um2=12155 power_mw=182.8

Timing
------

.. list-table:: Worst slack in ps, 1.1 and 1.2 (sign-off)
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func and bist, SS
     - +21.9
     - +20.6
     - +29.0
     - +29.0
   * - func and bist, TT
     - +127.9
     - +127.4
     - +18.0
     - +18.0
   * - func and bist, FF
     - +178.5
     - +176.5
     - +9.0
     - +9.0
   * - scan modes, SS / TT / FF (setup: output to ``tap_tdo``)
     - +321.6 / +369.6 / +396.5
     - +321.6 / +369.6 / +396.5
     - +29.0 / +18.0 / +8.9
     - +29.0 / +18.0 / +8.9

The worst setup path is still ``lrn_valid`` into ``u_learn.in_key[89]``, 1.3 ps worse: the key
register sits on ``clknet_leaf_206_clk``, which the spare flop joined and which was rerouted on M3
and M4, so its capture clock moved. That path is one of the ECO's own in the slack comparison.

``make eco-slack`` compares every endpoint check of the two runs in every mode, corner and check
(796,032). Endpoints that a path through the ECO's nets reaches (2,848) are the ECO's own: their
worst is +15.1 ps (bist and func, FF, hold, into ``u_engine.u_count0.u_macro/raddr_in[0]``), and
the lists per mode and corner are in ``build/eco/eco_slack_report.txt``. Every other endpoint
keeps its slack, except two groups that the ECO moves without touching their nets:

* the new wires couple to 6,193 neighbouring nets, whose extracted capacitance changes; 36,522
  endpoint checks that only those nets reach lose up to 4.6 ps, and their worst slack is
  +11.5 ps;
* port budgets count from the clock arrival that sign-off takes as reference, which the new sink
  moves; 8,998 port path checks lose up to 3.3 ps, and their worst slack is +18.0 ps.

So the target that no path outside the ECO's nets loses slack holds only with these two groups
counted apart. The eco-slack check fails on any other loss and on any negative slack.

Scan
----

The chain file of the ECO layout (``scripts/eco_chains.py``) inserts the spare flop into chain 12
and turns the polarity of every element behind it; the shift simulation passes on all 16 chains
(944 to 945 flops, 1,024 bits, no mismatch). The scan capture simulation pairs the spare flop with
``u_rebal.mv_abandon`` and has a second kind of fault, a stuck-at on the net that drives a macro
pin (``entry_pin=u_sub0.u_ram_b0s0:macro_we@we_in``), which forces every load of the ``we_in``
net. On the ECO layout (a copy of the working build's ``build/eco``, 1,127 s) all 12 captures and
24 skewed reruns match, and the new fault changes one observation flop, with the collar on either
side:

.. code-block:: text

   L5 entry_pin: u_sub0.u_ram_b0s0.macro_we stuck at 0 on the net of macro pin we_in (driven by
   u_sub0.u_ram_b0s0._0681_; netlist loads spare_21_inv_0.A=0 u_sub0.u_ram_b0s0.u_macro.we_in=0),
   load l5_07: ... unload changes in 1 flop (u_sub0.u_ram_b0s0.observe_q[8]$_DFF_P_), the reference in 1
   SCAN CAPTURE PASSED

On the 1.1 layout, with the fault declared a known miss (``SCAN_CAPTURE_UNOBSERVED=entry_pin``),
the same fault changes no flop while the RTL reference changes ``observe_q[8]``: ``MISSED AS
EXPECTED``. The probe ``make scan-capture-fault-bad`` shows the new kind failing on a wrapper that
does not exist, a pin net with no driver, a signal that does not drive the pin, and every turned
expectation. The first ECO run of the capture simulation failed on ``spare_37_sdfh_0`` while the
patched RTL compared ``state == R_MOVE``, in a random load with the unreachable state 1110; the
RTL now reads ``state >= R_MOVE``, which is state bit 3 alone as the spare gates read it. The
fault was run stuck at 0 on one of the eight wrappers only.

What was not run or not met
---------------------------

* The project's own equivalence proof of the ECO layout ended undecided (see Runs).
* The two groups of endpoints above lose a few ps of slack outside the ECO's nets.
* The bucket arrangement of ``delete_rebal`` does not fail on the 1.1 RTL.
* Whether a command was in the learning queue when a run starts cannot be seen at the ports, so
  ``bist_queue`` checks the outcome by the timing of each response.
