Speed grade of 1,333 MHz: the 2.0 layout, not released
=======================================================

Release 2.0 was to be the slice at 750 ps, a drop-in for release 1.2 (``d1b58b3``): the same
outline, pins and port budgets in ps, on new base layers with the 1.2 fixes in the RTL. The
lookup path and its 6 cycles are unchanged; a learning command is answered one cycle later, and
``lrn_ready`` follows one cycle late, because the learning port now registers its inputs. The layout is built and every check that does not need the bench's BIST runs passes:
the recorded whole sign-off of a clean clone of ``4864394`` gives setup +32.6 ps and hold +8.3 ps
over four modes and three corners, IR drop 1.86% on VDD and 2.19% on VSS, and clean DRC and LVS,
and every project script passes on that layout. It is not
released, because three runs of the locked bench fail at 750 ps for a reason that no design can
remove, and the release bars need every locked run to pass.
The bench's window was later counted from the TAP update, and the same layout then signed off
(record ``runs/2026-12-25-bist-window.rst``).

The locked bench at 750 ps
--------------------------

The runs ``bist``, ``bist_reset`` and ``bist_commands`` start a BIST run with the TAP write of
BIST_RUN and expect every lookup from 400 ``clk`` cycles after the start of that write to miss.
The write itself takes 16 ``tck`` cycles, 320 ns, which are 384 cycles at 833 ps and 427 at
750 ps, so at 750 ps lookups sampled between cycle 400 and the update still hit:

.. code-block:: text

   BENCH FAIL: hit while the table is held for BIST or its clear (at 774050, test bist)

The folded 1.2 RTL fails the same way. In a copy of the bench outside the project, with the start
of the write and BIST_ACTIVE traced: at 833 ps the write starts at edge 590 and updates BIST_RUN
at edge 976, BIST_ACTIVE rises at edge 979, and the window opens at edge 990; at 750 ps the write
starts at edge 618, the window opens at edge 1018, and the update comes some 427 cycles after the
start, near edge 1045, so lookups sampled in between hit. With the window at 450 cycles
(337.5 ns, the 1.2 GHz window in ns) all three runs pass on the 2.0 RTL, and at 833 ps the three
runs pass as locked. A design cannot hold the table before the request reaches it, so the three
runs stay in, failing, and ``signoff/pending`` lists them with the checks that need every run
to pass: gate simulation of the three runs on both netlists, coverage, the mutant draw, and the
goal on ``bench_bist_cycles``, which only those runs print. The lock must be reconsidered before
a release.

What BIST does at 750 ps is shown without the bench's window: the SVF sequence played on the
final netlist (``make sequences-sim``) counts 2,951 core cycles from the BIST_RUN update to DONE,
BIST_CYCLES reads 2,949, and the bound is 15,000.

RTL for 750 ps
--------------

The first placement of the folded 1.2 RTL at 750 ps (scan flops, clock gates, OCV and
uncertainty in) had a worst slack of -101.3 ps and a total of -15.9 ns, with 274 failing
endpoints: 142 in the learning front end, 61 in the rebalancer and 50 in the engine, all from
``lrn_valid``; two at ``lrn_ready`` (-43.8 ps); and between registers the rebalancer's CAM
pointer (-49.4 ps), the engine's CAM allocation (-47.7 ps) and the maintenance key compare
(-44.6 ps). The fixes, each in its own commit, are in the plan's section on the speed grade. The
placed worst slack then went:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - RTL and pins
     - Placed worst slack
     - Failing endpoints
   * - Folded 1.2 RTL, pins placed by region
     - -101.3 ps
     - 274
   * - Learning port stage, ``lrn_ready`` from a flop
     - -7.0 ps
     - 1 (``lrn_ready`` at the end of the core reset's buffer tree)
   * - ``lrn_ready`` gated by ``rst_n``; CAM choice registered; compare before the bank select
     - +36.1 ps
     - 0
   * - Every pin at its 1.2 position (the list)
     - +28.7 ps
     - 0
   * - The entry macros' write enable through a kit buffer (below)
     - +40.2 ps
     - 0

The fixed pins cost 7.4 ps, mostly on paths between the lookup bucket registers and the macro
address pins. The last netlist placed 11.5 ps better; no path class was changed by the buffer, so
we take that as the spread of one placement against another. The insert interval at full lookup load went from 2.56 to 2.57 cycles, and the
lookup latency stays 6 cycles.

Write-enable observation
------------------------

Release 1.2 observed the write-enable gate of eight entry wrappers with spare cells, a fix in the
1.1 netlist that the RTL did not carry. Read from the first 2.0 netlist (``b8c4b48``), 11 of the
16 ``we_in`` nets were driven by a gate that only the macro read; the scan capture fault on the
``we_in`` net of ``u_sub0.u_ram_b0s0`` changed one observation flop only because that wrapper is
one of the five whose net the observation tree also read. Each wrapper now drives ``we_in``
through a kit buffer (``pin_buffer``) whose output net its observation flops read, and the flow
holds the buffer and the net. Read from the netlist of the next layout, all 16 ``we_in`` nets are
the buffer's output and feed the observation tree, and ``make scan-capture`` runs a stuck-at on
the ``we_in`` net of ``u_sub0.u_ram_b0s1``, one of the 11. On the layout before the change (run ``flow4``) that
fault changes no observation flop and ``make scan-capture`` fails (``FAILED: L5 entry_pin: the fault
is not seen in the observation flops of u_sub0.u_ram_b0s1``); on the final layout it changes
``u_sub0.u_ram_b0s1.observe_q`` and the run passes.

Flow gaps of 1.1
----------------

**Port reference.** In the release 1.1 flow the timing ECO timed the learning port's inputs 8 ps
more kindly than sign-off. The cause was not the reference register's choice as such but when it
was made: the clock tree repair, the global route and the ECO read the modes before any wire
estimate or extraction, so the register nearest the mean was chosen on a tree of bare pins. Each
stage now reads them after its parasitics. An attempt to read the constraints a second time in
the ECO session put the learning inputs 200 ps off (the timer lost the ports' reference) and
buffered them for hold by as much, so that is never done. On the first 2.0 layout the ECO-like
session gives the learning inputs +30.10 ps and sign-off (SS, ``slack`` only) +29.91 ps; the
lookup inputs +97.6 and +98.3 ps.

**Clock tree.** The builder spends skew up to its limit. With ``-max_skew 30`` its tree came out
at 31.5 ps on the first 2.0 layout (depth 6 to 8, latency 258.9 to 290.4 ps) and routing added
the rest; sign-off measured 43.6 ps. On the final layout the tree is 30.5 ps and sign-off
measures 37.3 ps. The spread is in the CAM's gated branches: the 40 entry gates sit at depth 3 or 4 and
each drives 127 flops over the CAM region, so the entries' mean arrivals range from 273.2 to
295.8 ps and the spread within one entry is up to 27 ps (SS, routed, run ``flow2``, by gate).
With ``-max_skew 20`` (run ``flow6``) the tree is 21.7 ps and the own check after routing 37.0 ps,
but the tree's repair inserts 5,255 hold buffers instead of 4,495 (and the global route's 3,611
instead of 3,230), and the ECO ends at +11.6 ps instead of +23.3 ps of setup. 2.0 keeps 30 ps.
The target of 60 ps is met (37.3 ps at sign-off, the tree 30.5 ps), and the rise from the tree to
sign-off comes from the CAM's gated branches.

**Global route.** The global route should hand detailed routing no edge over its reserve. It
does not:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Attempt
     - Edges over the reserve
     - Run
   * - As in 1.1: first route, repairs, incremental routes
     - 15 after the first route, 53 at the end
     - ``flow4``
   * - The same on the final layout
     - 31 at the end
     - clean clone of ``4864394``
   * - A full second route after the repairs, 100 passes
     - 86
     - ``flow2``
   * - The whole capacity of M5 to M7 over the keep-out
     - 118
     - ``flow3``
   * - 100 passes on the last incremental route
     - 53 (the router takes 3)
     - ``flow5``
   * - The hold repair before the stage's own route
     - 55 (62 after that route)
     - ``flow5``

The global route's repair adds some 3,200 hold buffers and 9,000 resizes. Their wires crowd the
edges south and west of the keep-out and along the bank-1 macros, one track each over the
reserve, all with free tracks. With the buffers placed before the route, the route itself ends at
62 edges, so the buffers are the cause. Detailed routing ends with no violation. The final layout
ends at 31 edges. The item is in
``signoff/pending`` (``grt/reserve``), and the flow gate now judges it.

1.2 against 2.0
---------------

1.2 is the recorded whole sign-off of the ECO layout (``29d06cd``, working build). 2.0 is the
recorded whole sign-off (``--record``) of a clean clone of ``4864394``, whose project scripts ran
in the same clone with ``make signoff``; later commits change documents only. SS is 0.63 V,
100 C.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.2 (833 ps)
     - 2.0 (750 ps)
   * - Setup, func and bist, SS / TT / FF
     - +20.6 / +127.4 / +176.5 ps
     - +32.6 / +113.7 / +153.5 ps
   * - Setup, scan shift and capture, SS / TT / FF
     - +321.6 / +369.6 / +396.5 ps
     - +346.2 / +382.5 / +403.7 ps
   * - Hold, every mode, SS / TT / FF
     - +29.0 / +18.0 / +8.9 ps
     - +33.5 / +17.9 / +8.3 ps
   * - Worst setup path
     - ``lrn_valid`` to ``u_learn.in_key[89]``
     - count macro read data to ``u_rebal.word_addr[2]`` (the rebalancer's scan word), then to ``u_engine.dec_wr_bucket[2]`` (+32.8 ps)
   * - Placed worst setup (placement parasitics)
     - +40.2 ps (1.1)
     - +40.2 ps
   * - Power at the workload (TT), of it macros
     - 182.8 mW, 151.6 mW
     - 203.6 mW, 168.3 mW
   * - Static IR drop, VDD / VSS (limit 2.4%)
     - 1.53% / 2.05%
     - 1.86% / 2.19% (13.0 mV at a clock leaf in the north, 15.3 mV at a count macro)
   * - Core-domain skew, sign-off; own check SS / TT / FF
     - 45.6 ps; 48.2 / 43.0 / 41.4 ps
     - 37.3 ps; 36.7 / 29.7 / 27.9 ps
   * - Synthesized cells; placed cells (no taps, fill, decap)
     - 59,676; 78,634
     - 62,536; 79,156
   * - Registers; cell area
     - 15,341; 12,155 um2
     - 15,481; 12,459 um2
   * - SLVT cells
     - 4.3%
     - 2.3%
   * - Hold buffers
     - 7,801 cells, 5.11% of cell area
     - 7,928 cells, 5.17%
   * - Utilization placed; final
     - 61.5%; 63.1%
     - 62.2%; 63.6%
   * - Global route edges over the reserve
     - 61
     - 31
   * - Router and deck DRC
     - 0, 0
     - 0, 0
   * - Decap
     - 200 pF
     - 215 pF in 58,966 cells
   * - Spare islands
     - 63, 1,197 cells
     - 61, 1,159 cells
   * - Scan chains
     - 16 of 944 to 945 flops
     - 16 of 953 to 954 flops, two lockup latches
   * - BIST on the final netlist
     - 2,949 cycles (bench and SVF)
     - 2,951 from the update to DONE (SVF); the bench's runs fail on their window
   * - Insert interval at full lookup load; lookup latency
     - 2.56 cycles; 6
     - 2.57 cycles; 6
   * - Hand-off SS model against flat timing
     - within 0.95 ps
     - within 0.79 ps

Sign-off's verdict is SIGNOFF OPEN: 23 checks passed, and bench, coverage, mutants, gatesim and
goals are open on the items listed in ``signoff/pending``, all of them the three BIST runs or
what needs them. Two earlier recorded runs of the working build, on the layout before the
write-enable buffer, gave +28.9 ps setup and +8.8 ps hold: the first (``3e59989``, 200 pF of
decap) SIGNOFF FAIL, because its rows for coverage, mutants, gatesim and goals were not yet
written; the second (``b8c4b48``, 215 pF) SIGNOFF OPEN.

Power and decap
---------------

The logic and the clock tree take 36.0 mW at 750 ps (clock tree 6.8, flops 15.4, combinational
13.8), 38.6 pC a cycle at 0.7 V. The plan's method gives 27.5 pC in the quarter cycle after the
edge, of which the bumps deliver 9.7 pC, so the local capacitance must deliver 17.9 pC, which
takes 340 pF at the 52.5 mV droop allowance. The circuit's own nodes give about 127 pF (half of
the 162 pF of wire and about 147 pF of pin capacitance that do not switch), which leaves 213 pF
for the decap cells against the 200 pF of 1.x. The flow now places 215 pF (``DECAP_TARGET_PF``); a trial at 210 pF (run ``flow7``) filled
33,753 of the 35,208 gaps and left the timing as it was. These are estimates; no dynamic drop
analysis is run.

Runs
----

All on 8 threads on CPUs 0-7 or 8-14, in the working builds named.

* ``place1``: folded 1.2 RTL at 750 ps, first placement (-101.3 ps).
* ``place2``, ``place3``: the learning port stage, then ``lrn_ready`` from ``rst_n`` and the
  rebalancer and compare fixes (-7.0, +36.1 ps).
* ``flow1``: whole flow with the modes read a second time in the ECO: setup -280 ps in the final
  report, the learning inputs buffered for hold by 450 ps; the method was dropped.
* ``flow2``, ``flow3``, ``flow5``: global route attempts (table above); ``flow2`` also gave the
  first sign-off timing (``--only slack,clocks``: setup +25.6, hold +9.2 ps).
* ``flow4`` and the main build: the candidate; ``flow6``: ``-max_skew 20``.
* ``flow8``: the write-enable buffer (+40.2 ps placed, +30.5 ps after the ECO).
* The recorded whole sign-off of the main build at ``b8c4b48`` and every project script.
* A clean clone of ``4864394``: ``make signoff SIGNOFF_FLAGS="--release --record"`` (the sign-off
  command refused the pair, ``SIGNOFF ERROR: CI and releases compare figures with the record``,
  and the project scripts ran and passed, 32 minutes), then ``signoff run --record`` in the same
  clone (SIGNOFF OPEN, 16 minutes).

What was not run or not met
---------------------------

* The three BIST runs of the locked bench fail at 750 ps (above), and with them gate simulation
  of those runs, coverage, the mutant draw and the goal on ``bench_bist_cycles``; no coverage or
  mutant figure exists for 2.0, and no release was made.
* The global route leaves 31 edges over the reserve on the final layout (above).
* CI (``.ci/run`` with an empty HOME) ran on a clean clone of ``06720ba``, before the
  write-enable buffer: 15 steps passed, 0 failed, 26.7 minutes. On a clean clone of ``4864394``, the final
  code: 15 passed, 0 failed, 33.6 minutes (the scan capture step, 17 minutes, shared the machine
  with the release-bar run).
* The release bars: ``signoff run signoff/colne_hte_1333.toml --release`` in the same clean clone
  of ``4864394``, with the record written just before: SIGNOFF FAIL, 24 checks passed with the
  lock and the record among them; failed bench, coverage, mutants, gatesim and goals, all on the
  three BIST runs of the locked bench. No other item fails, so the lock is the one thing between
  this layout and a release.
