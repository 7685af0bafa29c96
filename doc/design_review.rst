Colne-HTE design review
=======================

The plan was reviewed against the Colne-HTE requirements before design work, by working concrete
cases through it: ordinary operation (O), limits, errors and mode changes (L), and budgets (B). A
second review covered the revised maintenance paths and the test plan (S). Every finding is kept
below with its failing case, the fix or the reason for none, and the test or run that covers it.
A finding is high when it gives a wrong result, loses an entry or hangs a port, and medium when
it lets a fault escape test or breaks a budget.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - A move's copy waits in a busy bank's write queue while its original is already
       invalidated, so a lookup of the moved key in between misses.
     - high
     - Fixed. The copy is written first, the original is invalidated only after the copy has
       landed, and its count bit is cleared after that. A move starts only with every queue
       empty and every command answered.
     - The bench's moves run (CAM and bucket sources, a lookup of the moved key every cycle);
       the ordering model, a present key never misses.
   * - O2
     - A delete's count write and an insert's count read meet in one cycle; the insert writes
       back the old field, and a slot leaks or is overwritten.
     - high
     - Fixed. Every count change passes one count stage in command order, each write sets or
       clears one slot bit through the write mask, and recent writes are forwarded (the last
       two, see S2).
     - The bench's order run (delete and insert of one key back to back, inserts to one count
       word in consecutive cycles); the count-stage model, counts equal valid entries.
   * - O3, L1
     - One key looked up every cycle keeps its bank busy in every sub-table, so an insert to
       that bank never lands and the learning port hangs.
     - high
     - Fixed by reuse of the read data for repeated buckets, now two sets a sub-table. The
       forced write of an aged request that the first plan added is removed, since it cannot
       drain under a sustained stream (S1).
     - The bench's workload run, phases with one repeated flow and with two alternating flows,
       insert interval measured in each.
   * - O4
     - An insert waiting for its bank answers after a later FULL, and the learning unit,
       matching in order, marks the wrong command as failed.
     - high
     - Fixed. Responses leave in command order.
     - The bench's order run, a FULL behind a delayed insert.
   * - O5
     - At one insert every 4 cycles the rebalancer starts a move in every gap, each insert waits
       behind a move, and the interval settles near 10 cycles.
     - medium
     - Fixed. A move starts only after ``REBAL_IDLE`` idle cycles of the port, longer than a
       move, and a command abandons a move that has written nothing.
     - The bench's workload run with the rebalancer enabled, insert interval figure.
   * - L2
     - A delete of an absent key waits for its reads while the insert of the same key behind it
       lands and answers; the delete then removes the acknowledged entry.
     - high
     - Fixed. A delete is a barrier and responses leave in command order.
     - The bench's order run (delete of an absent key, its insert at once, then lookups); the
       ordering model.
   * - L3
     - A TAP reset during BIST drops the raw mode bit at an arbitrary point, the collars switch
       in different cycles and the start toggle fires again; a core reset alone replays it.
     - high
     - Fixed. One BIST run level passes a synchronizer, without reset so that a level left
       set after a run starts no new run when a core reset ends (E3); a rise
       starts a run, a fall aborts it to idle, results hold, and the level is timed as an
       ordinary ``clk`` path.
     - The bench's BIST reset run (``trst_n``, ``rst_n`` and a BIST_RUN clear during a run,
       each followed by a new run that ends in a correct status).
   * - L4, B5
     - In scan capture all clocks pulse together; the ``pclk`` tree is about 170 ps shorter
       than the ``clk`` tree at FF, so an APB-to-core path misses hold by about 135 ps, hidden
       by a hold false path on every crossing.
     - medium
     - Fixed. Crossing exceptions apply in ``func`` and ``bist`` only; the scan modes time the
       three clocks as one group and hold is repaired within the 7% budget. Captures also
       pulse one domain only (S5).
     - Sign-off timing, ``scan_capture`` hold at the fast corner with the crossing paths
       reported; the hold-buffer area check.
   * - L5
     - A functional macro input stuck ahead of the collar mux reaches no flop, and BIST uses
       the other mux input, so a dead macro write escapes both scan and BIST (about 2,800 such
       inputs).
     - medium
     - Fixed. Scan shadow logic in each wrapper observes the macro inputs in scan flops, and
       the read registers load from a write-data bypass in scan mode.
     - The scan capture simulation (``make scan-capture``) of the final netlist: a write
       enable stuck at 0 ahead of the collar mux, in one entry and one count wrapper, changes
       exactly one observation flop in the unload, and matches the RTL with the same fault.
       The inverter that drives the entry macro's ``we_in`` is not observed by scan and is
       left to BIST, which writes through the same pin.
   * - B1
     - The pocket above the keep-out was to hold the count macros and units of about 10,500
       cells: 72% local density, 106% with halos, where the one-cycle count loop lives.
     - high
     - Fixed. Only the count macros and the insert engine with its count stage stay in the
       north pocket; the learning front end and rebalancer move to the west region, and region
       widths follow from the core width. Planned density is now 30% (estimate).
     - The first placement's density map per region, recorded against the plan's region
       table.
   * - B2
     - The CAM is counted far below the requirements' figure of about 670 cells an entry and the
       BIST collars are left out, so the design is near 96,000 cells at 64 entries and the
       keep-out column moves with the outline.
     - high
     - Fixed. The cell table carries both, ``CAM_DEPTH`` is set from the first synthesis
       (planned 40), and the keep-out column is placed from the core width.
     - The first synthesis's per-unit count against the plan's table.
   * - B3
     - The output budgets were computed with the full clock insertion delay added to the
       output paths.
     - rejected in part
     - Port budgets count from the mean clock arrival at the registers, so insertion cancels.
       What stands is that the port registers must be clocked within 30 ps of the mean at
       every corner, now in the plan.
     - Sign-off's clocks check on the port registers at every corner.
   * - B4
     - Two interleaved 50 um arrays put VDD and VSS bumps 35 um apart, under the stated pitch,
       and halve the current a bump.
     - medium
     - Fixed. One array at 50 um pitch with the rails in a checkerboard, 10 of each over the
       core, given to sign-off as feed points.
     - Sign-off's ir check with those feed points.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Flows A and B alternate every cycle on two buckets of one bank. With reuse of the
       previous lookup only, the bank is read every cycle; a forced write delays the reads and
       the backlog never drains, and deletes, which have no forced access and are barriers,
       block every later command. The learning port hangs.
     - high
     - Fixed for two flows: two reuse sets a sub-table, so alternating flows read no bank. Not
       fixed for lookups that read one bank with a new bucket every cycle: writes to that bank
       wait and ``lrn_ready`` stays low until the stream leaves a free cycle. This worst case
       is stated in the interface specification. The design has no forced write access, which
       is a limitation of the block.
     - The bench's workload run, with two alternating flows (insert interval) and a phase of
       rotating flows on one bank that checks every result on time and the port recovering
       once the stream leaves a free cycle.
   * - S2
     - Inserts A, B and C in consecutive cycles share an empty bucket. C reads its count word in
       the cycle of A's write and gets the old word; with only B forwarded it sees slot 0 free
       and overwrites A.
     - high
     - Fixed. The count stage forwards the last two count writes and merges them bit by bit.
     - The bench's order run (three inserts to one empty bucket back to back: slot 0, slot 1,
       then the next bucket); the count-stage model.
   * - S3
     - Key K is looked up every cycle from a reuse set. A delete's read of another bucket in the
       same bank loads the same registers, and the next lookup of K compares against the wrong
       bucket and misses.
     - high
     - Fixed by design. Maintenance reads compare the macro output directly and never load the
       reuse sets.
     - The bench's order run (lookups of one key every cycle while deletes read other buckets
       of the same bank, every result a hit).
   * - S4
     - After a TAP reset or a BIST_RUN clear during a run, the macros hold March data (valid
       bits set, all-one keys) and the counts show full buckets, and the learning port was
       never stopped during BIST.
     - high
     - Fixed in the specification. Traffic is held from the start of a run (``lrn_ready`` low,
       lookups miss), and the table is cleared in hardware after every end or abort.
     - The bench's BIST reset run (an abort by each cause, then lookups miss and inserts fill
       the table as an empty one).
   * - S5
     - Scan capture is timed as if the three tester clocks were aligned within the 10 ps hold
       uncertainty; a tester skew of 300 ps between ``pclk`` and ``clk`` breaks captures across
       domains.
     - medium
     - Fixed. Every capture pulses one clock domain only, with the others held still, as the
       delivered test sequences state. Shift is covered by the lockup latches. The scan-mode
       timing still treats the clocks as one group, which is the stricter case.
     - The scan capture simulation (``make scan-capture``): every capture of ``clk``,
       ``pclk`` and ``tck`` gives the same unload with the other two clocks and ``scan_en``
       moved by +300 ps and by -300 ps. It has no cell delays, so it checks the order of the
       edges and the lockup latches; hold is sign-off timing in ``scan_capture``.

Release 1.2 reading
-------------------

After release 1.1 the RTL was read against the interface specification, with short directed runs
of the bench on a copy, where the rebalancer and BIST meet a clear, a reset or a register
setting. Each finding below is fixed by the metal-only ECO of release 1.2, or settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - REBAL_IDLE 0 and a CAM key K with a free slot in one of its buckets. "Delete K" offered 0
       to 5 cycles after the previous response is in the front end's hash stage while the
       engine's idle signal is high, because that signal does not see the hash stage. The
       rebalancer starts, moves K after the DELETED response, and K hits again.
     - high
     - Fixed (ECO). The rebalancer runs only while no learning command is in the hash stage.
     - Bench run ``rebal_moves`` (case ``delete_rebal``), which fails on the 1.1 RTL.
   * - E2
     - BIST_RUN rises, or a run is aborted, while the rebalancer is between choosing a source
       and handing the move over, or while the move waits in the front end. The move is written
       into the cleared table: MOVE_COUNT rises after the run and a key hits in the empty table.
     - high
     - Fixed (ECO). BIST stops the rebalancer's search, and a move handed over before the start
       is marked and abandoned by the engine.
     - Bench run ``rebal_moves`` (case ``bist_move``, 36 starts swept over the attempts), which
       fails on the 1.1 RTL.
   * - E3
     - A core reset after a finished run with BIST_RUN still set starts a new run: ``lrn_ready``
       stays low for about 3,470 cycles instead of about 260, and the results are lost.
     - medium
     - Fixed (ECO). The BIST_RUN synchronizer and the arm state keep their values through a core
       reset, and the arm state is cleared by a normal end.
     - Bench run ``bist_commands`` (case ``bist_reset_after``), which fails on the 1.1 RTL;
       ``bist_reset`` still shows a run restarted by a core reset during the run.
   * - E4
     - In eight entry wrappers the write-enable inverter in front of the macro's ``we_in`` is not
       observed by scan, so a stuck-at there escapes the capture patterns.
     - medium
     - Fixed (ECO). A spare inverter feeds the observation tree from the ``we_in`` net; a ninth
       wrapper reads after its hold buffer. The other seven already read the ``we_in`` net.
     - The scan capture simulation with a stuck-at on the ``we_in`` net.
   * - E5
     - Commands taken in the last cycles before a BIST start: those in the learning queue run
       after the clear, those one stage further on are wiped, and the specification said neither.
     - medium
     - Fixed in the specification (BIST): a command answered while ``lrn_ready`` is low is erased
       by the clear, one still in the queue is carried out after it and stands. The 1.1 RTL
       already behaves so.
     - Bench run ``bist_commands`` (case ``bist_queue``, 24 phases), which passes on both RTLs
       and fails on three mutated copies.


Speed grade review (release 2.0)
--------------------------------

The plan's section on the 1,333 MHz speed grade was worked through with the same cases at
750 ps: budgets across the learning port, resets across the clock domains, the flow's timing
against sign-off's, and what the release needs from the locked bench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The minimum core reset of 24 cycles is 18 ns at 750 ps, less than the 20 ns on which
       1.x based it, so an APB write answered with an error could still be in the core's request
       synchronizer when the core leaves reset, and be served.
     - medium
     - Fixed. The request synchronizer resets to the asserted level, and only a request seen
       low after the release arms the core. The plan derives the new minimum (about 11 cycles).
     - ``make reset-apb`` (1,901 reset offsets against a 24-cycle reset, every ``pclk`` phase);
       ``make reset-apb-bad`` (the old synchronizer fails at 17 cycles, the fix passes).
   * - G2
     - Placement slack is not sign-off slack: in 1.x the tree, routing and extraction took 18 to
       21 ps between them, and a layout placed at less would fail.
     - medium
     - Placement was closed at +28.7 ps (final layout +40.2 ps) before routing; the timing ECO
       after routing repairs setup to a 30 ps margin. Sign-off: +28.9 and +32.6 ps.
     - The record's placement and sign-off figures (``runs/2026-12-25-speed-grade-2.0.rst``).
   * - G3
     - The release bars count only the locked bench, so a pending row or an extra bench cannot
       carry a failing locked run, coverage or mutant bar through a release.
     - high
     - The three BIST runs failed at 750 ps for every design (G4), and with them the mutant
       check's requirement that every run passes with no mutant on. With the window counted
       from the TAP update, all twelve runs pass and the coverage and mutant bars are met by
       them alone. The bench was locked again as changed before the release.
     - The release run of 2.0 with the release bars on a clean clone of ``f9ec96e`` (record of
       release 2.0), with the locked bench.
   * - G4
     - The bench expected lookups to miss from 400 ``clk`` cycles after it started the TAP
       write of BIST_RUN. That write takes 16 ``tck`` cycles, 320 ns, which are 427 cycles at
       750 ps, so a lookup in between still hit, for any design. The window was counted across
       a clock ratio.
     - high
     - Fixed in the bench. The interface specification states the bound from the ``tck`` edge
       that updates BIST_RUN (lookups miss from the fourth ``clk`` edge after it), and the bench
       counts the window from its own update. Through the write it looks up keys in the table,
       the CAM's first.
     - Bench runs ``bist``, ``bist_reset`` and ``bist_commands`` at 750 ps on the 2.0 RTL and at
       833 ps on the 1.2 RTL; ``make bist-window-bad`` (a start one cycle late passes, two
       cycles late fails).
   * - G5
     - The learning port's 417 ps leave 308 ps at 750 ps, and ``lrn_valid`` reached the key
       register's load enable, the rebalancer and the engine through about ten cells (-101 ps
       placed); ``lrn_ready`` was made from queue, clear and BIST state (-44 ps).
     - high
     - Fixed. A port stage registers every learning input, and ``lrn_ready`` comes from a
       flop gated only by ``rst_n``. At most two commands wait to be decided.
     - All twelve bench runs; sign-off slack on the learning ports.
   * - G6
     - The flow chose the port budgets' reference register before its wires were estimated or
       extracted, and timed the learning port 8 ps more kindly than sign-off (release 1.1).
     - medium
     - Fixed. Each stage reads the modes after its parasitics are in.
     - The record's comparison of the flow's and sign-off's learning-port slack.
   * - G7
     - Release 1.2 observed the entry macros' write-enable gate with spare cells on the 1.1
       netlist; on new base layers 11 of the 16 ``we_in`` nets were driven by a gate that only
       the macro read, so a stuck-at there escaped scan again.
     - medium
     - Fixed in the RTL. ``we_in`` is driven through a kit buffer whose output net the
       observation flops read; the flow holds the buffer and the net.
     - ``make scan-capture`` with a stuck-at on the ``we_in`` net of ``u_sub0.u_ram_b0s1``, one of
       the 11.
   * - G8
     - Other waits of the bench count ``clk`` cycles across a TAP or APB action, so each holds
       only over a range of periods. The ``trst_n`` and ``rst_n`` offsets of ``reset_transfer``
       count from the falling ``tck`` edge in Update-DR, 10 ns before the update, so at 750 ps
       14 of its 36 ``trst_n`` points come before any run.
     - low
     - None: none fails at 750 or 833 ps. The plan lists each with the period at which it
       stops holding; the nearest is ``rebal_moves``, above 0.91 ns.
     - The plan's section on the speed grade (bench timing across the clock ratio).
   * - G9
     - The TAP updates its instruction and the SCAN_MODE and BIST_RUN registers at the ``tck``
       edge that leaves Update-IR or Update-DR, half a ``tck`` period after the falling edge at
       which IEEE 1149.1 updates them.
     - low
     - None in 2.0, whose layout is built. Fixed in release 2.1 by the metal-only ECO: the six
       registers are clocked from the falling edge through a spare inverter. The interface
       specification gives both edges.
     - 2.1 bench, run ``regs`` (TAP cases ``tap_edges``), which fails on the 2.0 RTL;
       ``make sequences-sim`` with the falling edge on the ECO netlist (record of release 2.1).
   * - G10
     - Between the start of the TAP write of BIST_RUN and the window, the bench's model takes
       either answer to a lookup, so a design whose run starts before the update could pass
       the BIST runs.
     - low
     - None in the locked bench. Results are checked as they arrive and the model takes either
       answer only after the write returns at the update edge, so an early miss fails when its
       result comes before that edge. ``make bist-early-probe``: starts from the bit as it is
       shifted, at Exit1-DR and at the falling ``tck`` edge in Update-DR fail all three BIST
       runs (for example ``BENCH FAIL: key ... sampled at edge 1075: got hit 0 action 000000,
       expected hit 1`` for the falling edge, ``test=bist``); with that start moved 6 to 13
       ``clk`` stages later, 7.3 cycles early or less at 750 ps, every run passes. The gap is
       listed in the bench notes and waits for a job that opens the lock. Closed in the 2.1
       bench, whose model clears from the update and whose start watch fails a run that starts
       at any ``clk`` cycle before it.
     - ``make bist-early-probe`` (2.0 bench, outside CI); ``make bist-early-probe-eco`` (2.1
       bench, every early copy caught, in CI) and the sign-off fault
       ``tests/faults/bist_start_early.patch`` of the 2.1 configuration.


Release 2.1 reading
-------------------

The TAP (``rtl/tap.sv``) was read against IEEE 1149.1: the state diagram, TMS and TDI sampled
on the rising edge, TDO changed on the falling edge, the instruction and data registers updated
at the falling edge in Update-IR and Update-DR, IDCODE (or BYPASS) selected in
Test-Logic-Reset, and ``trst_n`` asynchronous. The state diagram, the sampling edges, TDO's
edge, the instruction register's capture value (0b0101, with 01 in the two low bits), BYPASS for
all ones and unused codes, IDCODE's low bit of one and the asynchronous ``trst_n`` agree with
the standard. The deviations are G9 and the rows below. The release also raised three points
about how a metal-only ECO is built and checked (T1 to T3).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The SVF player keeps its own model of the TAP and counts the BIST run from its own
       update. With one edge for both releases, it counts 2.1's run from the wrong edge, and a
       run that started 16 cycles after the update passed with a wrong count.
     - medium
     - Fixed. The player takes the update at the rising edge for 2.0 and at the falling edge for
       2.1 (``SEQ_UPDATE_EDGE``), and fails a run that does not start at the third or fourth
       ``clk`` edge after its update.
     - ``make sequences-sim`` on both netlists; ``make sequences-rtl-bad`` (the other release's
       edge fails).
   * - T2
     - One bench cannot sign off both TAPs: a bench that counts the window from the falling edge
       fails 2.0's late start, and one that counts from the rising edge lets 2.1 start half a
       ``tck`` early.
     - medium
     - The locked bench stays 2.0's, and the 2.1 bench is ``eco/bench.patch`` on a copy; each
       release is signed off with its own.
     - 2.0: sign-off of ``signoff/colne_hte_1333.toml``; 2.1: sign-off of
       ``signoff/colne_hte_1333_eco.toml``; the 2.1 bench fails six runs on the 2.0 RTL.
   * - T3
     - A metal-only ECO keeps the 2.0 netlist, but the sign-off's reference and gate simulation
       need a netlist of the patched RTL, and one made by another script could hide a
       difference.
     - medium
     - ``make eco-synth`` synthesizes the patched RTL with the project's synthesis script; that
       netlist is the reference of sign-off's ``equiv`` check and its gate simulation, and
       ``make eco-equiv`` proves it against the patched RTL. The equivalence tool's direct proof
       of the routed ECO netlist against the patched RTL ends undecided and stays open.
     - Sign-off checks ``equiv``, ``rtl`` and ``gatesim`` of the 2.1 configuration;
       ``make eco-equiv``; ``make eco-equiv-layout`` (open).
   * - T4
     - IEEE 1149.1 drives TDO only in Shift-IR and Shift-DR and leaves it inactive (high
       impedance) otherwise. This TAP drives ``tap_tdo`` low outside those states and has no
       output enable.
     - low
     - None: an output enable needs a new port, and 2.1 is a drop-in with 2.0's pins. The
       integration notes tell the chip to gate TDO with its TAP's own shift state.
     - Interface specification, "TAP"; integration notes.
   * - T5
     - The standard's mandatory instructions include SAMPLE/PRELOAD and EXTEST on a boundary-scan
       register. This block has none.
     - low
     - None: the block sits inside a chip, whose own TAP holds the boundary-scan register at the
       pads. A boundary register here would need new cells.
     - Interface specification, "TAP" (instruction table).
   * - T6
     - The standard asks for TMS and TDI that read as one when undriven. The block has no pads
       and no pull-ups.
     - low
     - None in the block: the chip's pads give the pull-ups.
     - Integration notes.


Power recovery at 1,333 MHz (release 2.2)
-----------------------------------------

The plan's section on gating the macro clocks was read against the RTL, the flow's clock hooks,
the kit's Liberty and sign-off's power settings, for faults in normal operation, at mode changes
and against the budgets. The gating is not visible at the ports: both macro models hold their
read data through idle cycles, the count stage merges its last two writes bit by bit, and every
enable term is qualified by a register that reset clears. The power arithmetic reproduces
(86.1 mW of clock-pin energy, about 157 mW after gating by the first estimate). Three findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The plan drove each gate from the macro's own enable. An entry macro's ``ce_in`` comes
       through the reuse tag compare and the grant, and the gate checks its enable at its own
       clock pin with 65 to 70 ps of setup at SS, so every entry gate would have failed setup
       at SS by some 50 to 60 ps (estimate).
     - high
     - Each gate's enable is a registered superset of the macro's enable within two or three
       gates (clear, lookup valid and bank, queued request, the collar's BIST command; for the
       count read port the read stage's command without the credit and move terms). The tag
       compare, the grant and the credit stay on ``ce_in`` and ``ren_in`` only. The enable
       joins the collar's input observation.
     - ``make macro-clock-pins-cts`` and ``make macro-clock-pins`` (enable slack of every gate
       at SS, the count read enables among them); sign-off's gating checks in ``slack``.
   * - P2
     - The flow hangs every macro on its own BUFx12f fed from the nearest leaf's input net, and
       its clock hook traced macro clock pins through buffers only, so a gate in front of the
       pin stopped the flow. An ICGx1 driving the 25 fF pin would give about 200 ps of slew
       and a pin up to 135 ps late, which puts 2.0's worst path (count macro read data,
       +32.6 ps) near -8 ps (estimate).
     - high
     - The hooks take each macro's gate off the clock net before the tree and hang it, swapped
       to ICGx2 of the fast flavour, with a BUFx12f between it and the pin, on the net one level
       above the nearest leaf, so that the gate's delay takes that level's place. Every count
       macro pin gets a buffer of its own.
     - Each macro pin's arrival and slew at SS against 2.1 before routing and on the final
       layout; sign-off's ``clocks`` and ``electrical`` checks.
   * - P3
     - The plan asked for the project's own static drop analysis at BIST power, which would
       copy sign-off's ``ir`` check.
     - medium
     - A second configuration of the same level (``signoff/colne_hte_1333_bist.toml``) takes the
       bist mode and the bench's run ``test=bist`` as its workload, windowed on the first BIST
       run, against the same limits; the workload setting left the shared include. Scan shift
       and capture power are estimates.
     - Sign-off's ``power`` and ``ir`` checks of the BIST configuration (``make signoff-bist``),
       and ``make bist-power-window``.
