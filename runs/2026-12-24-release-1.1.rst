Release 1.1: spare cells, planned decap and a hold ECO
=======================================================

Release 1.1 is a new base revision of the frozen RTL. The layout flow now places 63 islands of
spare cells after global placement, puts 200 pF of planned decap into the rows before detailed
routing, and repairs hold once more after routing against the extracted wires (plan, sections
Decoupling capacitance and Spare cells). The RTL, the constraints and the outline are those of
release 1.0 (``87ad8c7``).

Runs
----

* Recorded whole sign-off (``signoff run --record``) in the working build of the first complete
  1.1 layout: SIGNOFF PASS, 28 checks passed, its figures written to ``runs/signoff.csv``.
* Release run with the release bars (``signoff run --release``) in the working build of the
  release commit, whose layout was rebuilt after the ECO setup margin was added and matches
  the recorded one in every slack, skew and drop figure (cell area within 0.03 um2, wire length
  within 0.2 um; the margin added no buffer): SIGNOFF PASS, 29 checks passed with the run record among them.
* The project scripts of ``make signoff`` on the same layout, each run on its own beside the
  release run: ``make targets`` (utilization, hold buffers, SLVT, spare cells and skew at three
  corners: passed), ``scan-sim``, ``scan-capture`` and ``sequences-sim`` (passed), ``make handoff``
  and ``make xcheck`` (passed: 23 views read back, the SS model within 0.95 ps of flat timing on 373 ports, the spare list against the netlist; xcheck BENCH PASS). ``make early`` (SIGNOFF PARTIAL, as an early run is, with
  every check that it runs passed), ``make equiv`` and ``make check-floorplan`` passed too. The
  probes ``targets-bad``, ``handoff-bad`` and ``check-floorplan-bad`` passed on the first 1.1
  layout, before the hold ECO.

Not run: a clean clone of the release commit with ``.ci/run`` and ``make signoff``. The session
ran out of time for it; every CI step was run on this code in the working build instead.

.. code-block:: text

   SIGNOFF PASS colne_hte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    17 of 17 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.5303 % (at most 2.4), 10.7 mV at hold18427 (123.417, 200.61)
           drop/VSS 2.053 % (at most 2.4), 14.4 mV at clkbuf_leaf_173_clk (164.052, 176.58)
   SPARE CELLS PASSED  63 islands, 1197 cells; farthest register 24.4 um, farthest macro pin group 18.7 um

Spare cells and decap in the sign-off
-------------------------------------

The structure, equivalence, RTL and crossing checks pass with the spares in: sign-off reports
none of them as an unread input, a constant output or an extra register. The project's own checks
had to follow. The floorplan check and the scan capture generator counted the 126 spare flops as
scan flops in no chain, and now leave out a flop only when its clock, data, scan enable and scan
input are all tied low. The hand-off read-back of the parasitics stopped at the spares' outputs,
which are on no net.

The decap went in before detailed routing, and the router finished with 0 violations (116 not
counted, as in 1.0); the deck found nothing. Release 1.0's flow settings said filler only, but
the platform appends decap of every threshold flavour to the filler list, so 1.0 held 45,159
decap cells (about 150 pF, estimate) placed after routing, also with a clean deck. Release 1.1
states the filler list in full.

Hold ECO
--------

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
     - +17.6
     - +126.9
     - +178.0
     - +29.0
     - +18.0
     - +9.4
   * - ``scan_shift``, ``scan_capture``
     - +321.6
     - +369.6
     - +396.5
     - +29.0
     - +18.0
     - +9.0

The five worst setup paths at SS, the same in ``func`` and ``bist``, are the learning port's
command register, as in 1.0:

.. code-block:: text

   +17.6 ps  lrn_valid -> u_learn.in_key[89]$_DFFE_PP_
   +17.7 ps  lrn_valid -> u_learn.in_key[96]$_DFFE_PP_
   +19.5 ps  lrn_valid -> u_learn.in_key[39]$_DFFE_PP_
   +19.6 ps  lrn_valid -> u_learn.in_key[85]$_DFFE_PP_
   +19.7 ps  lrn_valid -> u_learn.in_key[4]$_DFFE_PP_

The worst hold path at FF in each mode:

.. code-block:: text

   func, bist                  +9.4 ps  u_sub2.queue[199]$_DFF_P_ -> u_sub2.l3_key[73]$_DFF_P_
   scan_shift, scan_capture    +9.0 ps  u_sub1.u_ram_b0s1.observe_q[13]$_DFF_P_ -> u_learn.queue[0][172]$_DFFE_PP_

Setup is 1.2 ps short of 1.0's +18.8 ps, which the issue of this release did not allow. The cells
of the worst path are the same before and after the ECO, which touched none of them. What moved
is the launch reference: the learning port's input budget counts from the clock arrival at the
register nearest the mean arrival, and after the ECO that is ``u_engine.rd_key[62]`` instead of
a CAM register, 2.1 ps earlier (+19.7 ps before the ECO, +17.6 ps after). Against 1.0 the whole
clock tree differs, because the spare islands changed the placement that it was built on. The
miss is listed in the README's open items; an ECO setup margin of 20 and then 30 ps did not
change it, since no ECO buffer lies on the path.

Before and after
----------------

.. list-table:: Release 1.0 (``87ad8c7``) and 1.1 (sign-off figures unless named)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, hold slack (ps)
     - +18.8, +8.2
     - +17.6, +9.0
   * - Clock skew, clock slew (ps)
     - 30.2, 34.9
     - 45.6, 35.4
   * - Own skew check at SS, TT, FF (ps)
     - 31.5, 24.3, 24.0
     - 48.2, 43.0, 41.4
   * - Hold buffers (share of cell area)
     - 5.10%
     - 4.97%
   * - SLVT cells
     - 5.2%
     - 4.3%
   * - Placed cells, cell area
     - 77,142, 12,051 um2
     - 78,661, 12,137 um2 (1,197 spare cells, 146 um2)
   * - Utilization, final and placed
     - 62.9%, 61.3%
     - 63.0%, 61.5%
   * - Decap
     - 45,159 cells, about 150 pF, unplanned (after routing)
     - 56,273 cells, 200 pF planned (before routing)
   * - Power (estimate)
     - 183.8 mW
     - 182.7 mW
   * - IR drop VDD, VSS, centred array (estimate)
     - 1.60%, 2.04%
     - 1.53%, 2.05%
   * - IR drop, array moved by half a pitch
     - 1.61%, 1.40%
     - 1.57%, 1.41% (``make ir-shifted``)
   * - Global route
     - 25 edges one track over the reserve
     - 28 edges one track over the reserve, none short of tracks
   * - Router and deck DRC
     - 0, 0
     - 0, 0
   * - Chains
     - 16, 944 to 945 flops
     - 16, 944 to 945 flops, no spare in a chain

The clock tree of 1.1 is about 50 ps shorter than 1.0's (own check at SS: 270 to 318 ps against
329 to 360 ps) and its latest sinks are the insert engine's registers in the north pocket, where
an island lies among them. A build without the spares (islands turned off, and its later stages
run with a hold margin of 15 ps, so not a clean comparison) gave 41 ps at SS. The tree builder's
result moves with any change of placement, and the cause of the rise was not isolated further. It is within the 60 ps target. Global route ends with three more edges
one track over the reserve than 1.0; the nearest of them lies 6.3 um from an island centre.

Not run or open
---------------

* Dynamic drop is not analysed. The decap is judged by its amount and placement against the plan.
* The clean-clone run of ``.ci/run`` and ``make signoff`` at the release commit (see Runs).
* Setup is 1.2 ps below 1.0's (see Timing), and skew rose from 30.2 to 45.6 ps (sign-off).
