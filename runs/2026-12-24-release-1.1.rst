Release 1.1: spare cells, planned decap and a timing ECO
========================================================

Release 1.1 is a new base revision of the frozen RTL. The layout flow now places 63 islands of
spare cells after global placement, puts 200 pF of planned decap into the rows before detailed
routing, and repairs setup and then hold once more after routing against the extracted wires
(plan, sections Decoupling capacitance and Spare cells). The RTL, the constraints and the outline
are those of release 1.0 (``87ad8c7``).

An earlier 1.1 layout, named in this record as the candidate of ``a288ac9``, signed off with
setup 1.2 ps below 1.0's, which this release may not give away. Release 1.1 is the layout of
``aae8109`` and later, whose ECO repairs setup first (see Timing ECO).

Runs
----

All on the release layout; every build of it named here gave the same DEF, netlist and SPEF byte
for byte (a trial build on other CPUs, the working build, and the clean clones).

* ``make signoff`` in a clean clone of ``aae8109``, with nothing beside it (so the lock check had
  no locked limits to compare and was not applicable), on 8 cores: SIGNOFF PASS, 28 checks
  passed, then every project script passed (65.6 minutes in all, the flow from synthesis to GDS
  included; excerpts below).
* Recorded whole sign-off (``signoff run --record``) in the same clone, with the specification's
  locked limits beside it as CI has them: SIGNOFF PASS, 28 checks passed, the lock check among them (36.7 minutes on 7 cores). Its figures are in ``runs/signoff.csv``.
* Release run: a clean clone of ``9ceaa80``, with the locked limits beside it, ran ``.ci/run``
  with an empty HOME (30.9 minutes, ``ci: 10 passed, 0 failed``) and then ``make signoff
  SIGNOFF_FLAGS=--release`` on 8 cores (65.5 minutes, exit 0): SIGNOFF PASS with the release bars,
  29 checks passed with the lock and the run record among them (sign-off 33 minutes), and every
  project script passed: targets, scan shift, scan capture, sequences, hand-off (23 views, the
  SS model within 0.95 ps of flat timing on 373 ports) and xcheck (BENCH PASS).

.. code-block:: text

   clean clone of 9ceaa80, make signoff SIGNOFF_FLAGS=--release
   SIGNOFF PASS colne_hte: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed
   PASS  record       21 of 21 items passed

   clean clone of aae8109, make signoff (sign-off 1,840 s)
   SIGNOFF PASS colne_hte: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  slack        90 of 90 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.5309 % (at most 2.4), 10.7 mV at hold18427 (123.417, 200.61)
           drop/VSS 2.0531 % (at most 2.4), 14.4 mV at clkbuf_leaf_173_clk (164.052, 176.58)
   figures: setup_slack_ns=0.021903 hold_slack_ns=0.008942 cell_area_um2=12155 power_mw=182.79
   SPARE CELLS PASSED  63 islands, 1197 cells; farthest register 24.4 um, farthest macro pin group 18.7 um
   UTILIZATION PASSED, HOLD BUFFERS PASSED (5.11%), THRESHOLD FLAVOURS PASSED (SLVT 4.3%), SKEW PASSED (48.2, 43.0, 41.4 ps)
   SCAN SIM PASSED, SCAN CAPTURE PASSED, SEQUENCES PASSED (BIST 2,949 cycles)
   HANDOFF CHECK PASSED (373 ports compared, worst difference 0.95 ps, tolerance 10 ps), 23 files
   xcheck: BENCH PASS

Timing ECO
----------

The candidate's worst setup path at SS was the learning port's command input into the key
register, +17.6 ps against 1.0's +18.8 ps:

.. code-block:: text

   lrn_valid (in)                 input358 BUFx12f, rebuffer709/710 INVx8, rebuffer6909 INVx1,
                                  rebuffer10081 INVx1, _5705_ OR3x2, u_learn._3020_ AND2x4,
                                  rebuffer10831 INVx5, rebuffer10830 INVx3,
                                  u_learn._3317_ AO332x1 (the key register's load mux, 49.5 ps),
                                  hold11733 and hold18354 BUFx2 (31.4 and 28.3 ps)
   -> u_learn.in_key[89] (D)      +17.6 ps

Two causes stood together. The input budget counts from the clock arrival at the register nearest
the mean arrival, which after the candidate's hold ECO was ``u_engine.rd_key[62]``, 2.1 ps
earlier than before it. And the flow's timer chooses another reference register than sign-off's
(284.6 against 292.9 ps of insertion), so it saw this path 8 ps better than sign-off. The
candidate's ECO repaired hold alone; its setup margin of 30 ps only bounded what a hold buffer
may take from a path, and no cell of this path changed.

The timing ECO (``flow/eco_timing.tcl``) now repairs setup to that margin before it repairs hold,
with sizing and threshold swaps alone: no gate is copied and the clock tree is left as it is. On
the routed layout it resized 12 cells (3 up, 3 down, 6 to a faster threshold), among them
rebuffer6909 and rebuffer10831 on the path above, and the flow's worst setup went from 23.3 to
31.8 ps. Hold repair then added 100 buffers and resized 156 cells, without taking any path below
the setup margin. All 268 changed cells and 28 that the repair moved made room by taking out 262
decap cells beside them, the same capacitance went back into the next gaps by weight (200.0 pF),
and 659 nets whose cells or pins changed were routed again. The router reports that the repairs
took the detailed wires off 4,294 nets in all; it routed them again with no violation.

The ECO keeps to the flow's list of cells not to use, as every other stage does. Without it, a
trial of the setup repair chose an XOR2xp5 of the RVT flavour, whose fast-corner view has no
timing arc from A to Y.

Sign-off's setup went from +17.6 to +21.9 ps, and hold from +9.0 to +8.9 ps at FF, both above
1.0's +18.8 and +8.2 ps.

Hold ECO of the first 1.1 layout
--------------------------------

The first 1.1 layout signed off with hold +5.3 ps at FF, against +8.2 ps in 1.0. The worst paths
were scan hops from a flop's QN into the next flop's SI where the capturing flop sits behind a
clock gate:

.. code-block:: text

   +5.3 ps  u_apb.counter_q[4][31]$_SDFFE_PP0P_ -> u_sub3.mnt_rd_entry[87]$_DFF_P_ (SI)
   +7.9 ps  u_sub2.l2_key[51]$_DFF_P_ -> u_sub2.g_set[1].data_q[68]$_DFF_P_ (SI)

Global route had repaired them to 10 ps; the routed wires took up to 5 ps. A flow-wide hold margin
of 15 ps fixed hold but cost 20 ps of setup in the flow's own timing (3.5 ps left), so it was
dropped. The ECO after routing repairs hold against the extracted wires instead: 127 buffers,
88 decap cells taken out beside them and given back elsewhere, 254 nets routed again with no
violation, and the flow's worst hold went from +6.4 to +9.9 ps.

Timing
------

Every mode is timed at SS, TT and FF (ps, sign-off):

.. list-table::
   :header-rows: 1

   * - Modes
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``, ``bist``
     - +21.9
     - +127.9
     - +178.5
     - +29.0
     - +18.0
     - +9.0
   * - ``scan_shift``, ``scan_capture``
     - +321.6
     - +369.6
     - +396.5
     - +29.0
     - +18.0
     - +8.9

The five worst setup paths at SS, the same in ``func`` and ``bist``, are still the learning
port's command into the key register, as in 1.0:

.. code-block:: text

   +21.9 ps  lrn_valid -> u_learn.in_key[89]$_DFFE_PP_
   +23.0 ps  lrn_valid -> u_learn.in_key[39]$_DFFE_PP_
   +23.7 ps  lrn_valid -> u_learn.in_key[85]$_DFFE_PP_
   +23.8 ps  lrn_valid -> u_learn.in_key[33]$_DFFE_PP_
   +23.8 ps  lrn_valid -> u_learn.in_key[4]$_DFFE_PP_

The worst hold path at FF in each mode:

.. code-block:: text

   func, bist                  +9.0 ps  u_sub0.l2_key[8]$_DFF_P_ -> u_sub0.g_set[0].data_q[6]$_DFF_P_
   scan_shift, scan_capture    +8.9 ps  u_sub1.u_ram_b0s1.observe_q[13]$_DFF_P_ -> u_learn.queue[0][172]$_DFFE_PP_

Clock skew
----------

Sign-off's skew of ``clk`` rose from 30.2 ps in 1.0 to 45.6 ps. The rise is in the tree that the
clock tree builder made, not in routing or the ECO. Rebuilt to the tree stage from each release's
commit, the builder reports for 1.0 a tree of depth 7 to 8 with 1,035 buffers, latency 330.9 to
349.3 ps and skew 18.5 ps, and for 1.1 a tree of depth 6 to 9 with 1,067 buffers, latency 258.0
to 286.2 ps and skew 28.2 ps; it adds an estimate of 24.4 and 23.4 ps for routing to each. The
settings of the tree stage are the same in both; the placement differs by the spare islands. The
arrival at the routed layout, by unit (``make clock-arrivals`` on the release layout and on 1.0's
rebuilt from ``87ad8c7``; SS, late arrival), shows every unit spread wider, not one unit moved:

.. code-block:: text

   unit      1.0: earliest  mean  latest    1.1: earliest  mean  latest   (ps)
   u_cam             329.7 342.1   356.6            269.7 288.0   313.3
   u_lookup          330.4 345.6   357.6            273.9 290.0   315.5
   u_engine          336.2 342.5   359.9            274.7 299.3   317.9
   u_sub0            334.5 346.9   356.7            274.2 292.9   307.3
   u_sub2            337.0 343.6   354.8            276.0 297.3   317.5
   all               328.9 343.4   359.9            269.7 292.5   317.9

The skew stays within the 60 ps target. Why the builder chose a shallower and less even tree for
the second placement was not found; its settings were not changed for it.

Before and after
----------------

.. list-table:: Release 1.0 (``87ad8c7``), the 1.1 candidate (``a288ac9``) and release 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 candidate
     - 1.1
   * - Setup, hold slack (ps)
     - +18.8, +8.2
     - +17.6, +9.0
     - +21.9, +8.9
   * - Clock skew, clock slew (ps)
     - 30.2, 34.9
     - 45.6, 35.4
     - 45.6, 35.4
   * - Own skew check at SS, TT, FF (ps)
     - 31.5, 24.3, 24.0
     - 48.2, 43.0, 41.4
     - 48.2, 43.0, 41.4
   * - Hold buffers (share of cell area)
     - 5.10%
     - 4.97%
     - 5.11%
   * - SLVT cells
     - 5.2%
     - 4.3%
     - 4.3%
   * - Placed cells, cell area
     - 77,142, 12,051 um2
     - 78,661, 12,137 um2
     - 78,634, 12,155 um2 (1,197 spare cells, 146 um2)
   * - Utilization, final and placed
     - 62.9%, 61.3%
     - 63.0%, 61.5%
     - 63.1%, 61.5%
   * - Decap
     - 45,159 cells, about 150 pF, unplanned (after routing)
     - 56,273 cells, 200 pF planned (before routing)
     - 56,270 cells, 200 pF planned (before routing)
   * - Power (estimate)
     - 183.8 mW
     - 182.7 mW
     - 182.8 mW
   * - IR drop VDD, VSS, centred array (estimate)
     - 1.60%, 2.04%
     - 1.53%, 2.05%
     - 1.53%, 2.05%
   * - IR drop, array moved by half a pitch
     - 1.61%, 1.40%
     - 1.57%, 1.41%
     - 1.57%, 1.41% (``make ir-shifted``)
   * - Global route, edges one track over the reserve: first route, and after the repairs
     - 25, 36
     - 28, 61
     - 28, 61
   * - Router and deck DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - Chains
     - 16, 944 to 945 flops
     - 16, 944 to 945 flops, no spare in a chain
     - 16, 944 to 945 flops, no spare in a chain

The records of 1.0 and of the candidate gave the global route's first figure alone (25 and 28
edges). The route that detailed routing starts from is the one after the repairs' incremental
routes, with 36 edges one track over the reserve in 1.0 and 61 in 1.1, none of them short of
tracks; the 1.0 figure is from that commit rebuilt to global route. The detailed router finishes
both with no violation.

Not run or open
---------------

* Dynamic drop is not analysed. The decap is judged by its amount and placement against the plan.
* The cause of the deeper spread in the clock tree (see Clock skew).
* Global route ends with 61 edges one track over the reserve after the repairs, against 36 in 1.0.
