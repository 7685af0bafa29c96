Release 2.2: macro and register clocks gated, a drop-in for 2.1
===============================================================

Release 2.1 took 203.6 mW at the workload. Most of it was clock energy that the macros take on
every edge of their clock pins whether they are accessed or not (1.345 pJ an edge, 3.59 mW a pin
at 750 ps, 86.1 mW over 24 pins). Release 2.2 gates each macro clock pin in its idle cycles and
2,820 flops on their load conditions, on new base layers of the same grade. It is a drop-in for
2.1: the same die, pins, macro places, grid and bumps, function, cycle behaviour and TAP update
edge. The workload takes 146.8 mW.

The tree for 2.2
----------------

The lock now holds the 2.1 testbench. The TAP fix of 2.1 (its ``eco/rtl.patch``) is folded into
``rtl/tap.sv``, and ``tb/`` equals the lock; the reference model is unchanged. The ECO route of
2.1 is retired from the head (``eco/``, ``tools/eco.mk``, the ECO configuration), and releases
2.0 and 2.1 build from their own commits, as the README's table says. The early-start probe now
runs on the head's TAP and is in CI, and the sequence player takes the update at the falling edge
by default.

Where the power went
--------------------

``scripts/power_breakdown.py`` on 2.1's release sign-off (its ``power/instances.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part (mW, TT, workload)
     - 2.1
     - 2.2
     - Change
   * - The specification's fixed macro figure
     - 77.88
     - 77.88
     - none (it does not follow activity)
   * - Entry macros' clock pins
     - 57.39
     - 29.93
     - -27.45
   * - Count macros' clock pins
     - 28.69
     - 4.23
     - -24.46
   * - Macros' other Liberty power
     - 4.30
     - 4.42
     - +0.12
   * - Clock tree
     - 6.40
     - 5.54
     - -0.86
   * - Flops
     - 15.34
     - 11.29
     - -4.05
   * - Combinational logic
     - 13.61
     - 13.51
     - -0.10
   * - Total (sign-off's figure)
     - 203.61
     - 146.80
     - -56.81

``make power-activity`` counted, in the RTL's workload run (25,425 cycles), the cycles in which
each macro port is addressed and in which its planned enable is high: entry macros 49 to 51% and
50 to 55%, count read ports 14.6% and 24.5%, count write ports 3.0 to 6.2% (the enable is the
write itself). No port was addressed with its enable low in the workload, BIST or ``regs`` runs.

Macro clock gates
-----------------

Each macro clock pin has a clock gate of its own in its wrapper, enabled by a registered superset
of the macro's enable (the plan's section Power recovery, review P1). The flow's hooks take each
gate off the clock net before the tree, and hang it with a BUFx12f between it and the pin on the
net one level above the nearest leaf (review P2). Each count macro pin now has its own buffer.

Estimate 52.0 mW (27.4 entry, 10.8 count read, 13.7 count write); measured 51.9 mW of clock-pin
power (the table above), 51.8 mW of the macros' Liberty power.

Each pin at SS (``make macro-clock-pins-cts`` and ``make macro-clock-pins`` against 2.1's build).
The offset is the pin's arrival less the mean arrival at the registers of ``clk``; the register
gating moved that mean from 300.3 to 320.4 ps after the tree and from 277.1 to 305.8 ps on the
final layout, so the absolute arrivals moved with it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Arrival (ps)
     - Slew (ps)
     - Offset change against 2.1 (ps)
     - Worst enable slack (ps)
   * - After the tree, estimated wires (2.1)
     - 297.6 to 323.6 (278.6 to 317.4)
     - 25.0 to 26.9 (25.5 to 47.3)
     - -20.5 to +17.6
     - +115.3; count read ports +137.5 to +192.9
   * - Final layout, extracted (2.1)
     - 287.3 to 309.5 (259.3 to 293.1)
     - 25.1 to 26.3 (25.7 to 47.9)
     - -20.3 to +17.4
     - +76.7; count read ports +76.7 to +136.6

The count macros' pins are 10 to 12 ps earlier against the registers than in 2.1, the entry
macros' pins from 20 ps earlier to 17 ps later. The pins' slew fell where 2.1 drove both pins of a
count macro from one buffer. Sign-off's gating checks are part of its ``slack`` check and pass.

Paths that the macros launch and receive, worst setup at SS in the functional mode (``make
macro-paths``, with the flow's parasitics; sign-off's own worst path is named after the table):

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Group
     - 2.1 (ps)
     - 2.2 (ps)
     - 2.2 path
   * - Entry macros launch
     - +33.7
     - +30.0
     - ``u_sub3.u_ram_b0s1`` read data to ``u_sub3.mnt_rd_match[1]``
   * - Count macros launch
     - +30.8
     - +30.6
     - ``u_engine.u_count2`` read data to ``u_engine.dec_wr_bucket[2]``
   * - Entry macros receive
     - +35.6
     - +31.4
     - ``u_sub0.tag_bucket[1][1]`` to ``u_sub0.u_ram_b1s0`` address
   * - Count macros receive
     - +37.3
     - +35.7
     - ``u_engine.cmp_op[0]`` to ``u_engine.u_count0`` read address

Sign-off's worst setup path is now ``u_sub3.u_ram_b0s1`` into ``u_sub3.mnt_rd_match[1]``
(+27.7 ps); 2.1's, ``u_engine.u_count2`` into ``u_rebal.word_addr[2]`` (+32.6 ps), is no longer
among the twenty worst, and ``u_engine.u_count2`` into ``dec_wr_bucket[2]`` is +28.8 (2.1: +32.8).

The rest of the power
---------------------

Of the flops that 2.1 clocked in every cycle, 2,251 changed their output in fewer than 1% of
the cycles. They and the engine's and learning front end's stages, which load only on an event,
went behind 62 clock gates on their load conditions; the entry macros' write data is held at zero
unless a write to that macro is at the head of its sub-table's queue. Register values are
unchanged in every cycle of the twelve runs (compared signal by signal against the ungated RTL in
simulation). Measured by unit (flops and the unit's clock tree, 2.1 to 2.2):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 14

   * - Change (unit)
     - Estimate (mW)
     - Flops 2.1 to 2.2 (mW)
     - Tree 2.1 to 2.2 (mW)
   * - BIST controller and collars (``u_mbist``; the collars' part is in the sub-tables and engine)
     - 0.91
     - 0.43 to 0.01
     - 0.00 to 0.00
   * - CAM bookkeeping (``u_cam``)
     - 0.75
     - 1.09 to 0.33
     - 0.25 to 0.40
   * - APB counters and access registers (``u_apb``)
     - 0.43
     - 0.54 to 0.08
     - 0.06 to 0.11
   * - Rebalancer (``u_rebal``)
     - 0.29
     - 0.39 to 0.09
     - 0.00 to 0.01
   * - Engine event registers and stages (``u_engine``)
     - 0.92
     - 1.51 to 0.53
     - 0.25 to 0.24
   * - Learning front end (``u_learn``)
     - 0.59
     - 1.08 to 0.53
     - 0.02 to 0.12
   * - Sub-table clear, collars and write data (``u_sub0`` to ``u_sub3``)
     - 0.18 and part of 0.91
     - 6.15 to 5.66
     - 1.48 to 1.28
   * - All flops, clock tree and logic
     - 4.1
     - 15.34 to 11.29
     - 6.40 to 5.54

The flops and tree together fell by 4.9 mW against the estimate of 4.1, since the gated branches
also took load off the shared trunk (4.26 to 2.96 mW). The combinational logic is 0.10 mW lower.

Decap
-----

From the first gated run's charge per cycle (35.1 mW of logic and tree, extracted wires 188.9 pF)
the plan derives 191 pF, and the flow places 195 pF (2.1: 215). The final run's figures (30.3 mW,
sign-off's wire capacitance 174.7 pF) ask for 119 pF, so 76 pF more than needed is placed; the
layout was not run again for it.

The gating test
---------------

``make gating-check`` binds ``tests/cases/gating/macro_gate_monitor.sv`` into the locked testbench.
A macro clock pin may pulse only in a cycle in which a lookup of its bank, a queued request, the
clear or a BIST command addresses it, and every access must find its clock running; the
learning input stage's and the last count write's register gates are judged the same way. All
twelve runs pass::

    test=workload: BENCH PASS, GATING PASS ports=16+8 gates=2 cycles=610128 pulses=241676 accesses=223442 clears=1 ...
    test=bist: BENCH PASS, GATING PASS ports=16+8 gates=2 cycles=5757672 pulses=2680275 accesses=2521229 clears=27 ...
    gating-check: PASS, 12 runs

A copy with the gate of ``u_sub2.u_ram_b1s0`` held open fails (``make gating-check-bad``)::

    test=workload: BENCH PASS, GATING FAIL: colne_hte_tb.dut.u_sub2.u_ram_b1s0.u_macro clk clocked at cycle 3 with nothing addressing it
    gating-check-bad: the open gate of colne_hte_tb.dut.u_sub2.u_ram_b1s0.u_macro clk failed 12 of 12 runs and no other port failed, as it must

Of 87 single-point mutants of the macro gate enables (``make gating-mutants``), the testbench
leaves 31 alive, every one a term or an OR stuck open, and the gating test kills all 31. Sign-off's
draw left three survivors on the way: the count macros' ``write_clock_enable`` stuck at 1 (among
the 31) and two register gate enables stuck at 1 (``learn_front.sv`` ``mv_valid``,
``insert_engine.sv`` ``last_enable``), which the test now kills in 12 of 12 runs each. In the
recorded sign-off one survivor is left, the first; it fails the gating test.

Test modes and the power table
------------------------------

BIST runs March C- on all twenty macros at once and is now the mode of highest power. The BIST
configuration (``signoff/colne_hte_1333_bist.toml``, ``make signoff-bist``) takes sign-off's power
and ir checks in the bist mode over the first BIST run of ``test=bist``, 810 to 3,010 ns at
750 ps, 99.5% of the run (``make bist-power-window`` checks the window, and its probe rejects a
window past the run)::

    PASS  power        5 of 5 items passed
            note: activity is counted from 810 to 3010 ns of the run's 179909
    drop/VDD 1.3357 % (at most 2.4), 9.35 mV at macro_clock_buffer_14 (123.768, 85.59)
    drop/VSS 1.3883 % (at most 2.4), 9.72 mV at macro_clock_buffer_16 (210.168, 118.8)

It takes 167.0 mW (estimate about 170). The scan modes have no testbench run, so their power is
an estimate (``scripts/power_table.py``): the workload's energy a cycle of tree, flops and logic
with flops and logic doubled for the shift's activity, every macro clock running since the gates
are test-enabled, and the fixed macro figure scaled to 100 MHz, 19.1 mW. The leakage comes from
sign-off's power check at each corner (``make signoff-leakage``). ``make power-table`` writes the
hand-off's ``power.txt``:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Mode
     - Clock
     - mW (TT)
     - Source
   * - Functional, workload
     - 1,333 MHz
     - 146.80
     - sign-off, whole run
   * - BIST
     - 1,333 MHz
     - 167.02
     - sign-off, BIST configuration
   * - Scan shift and capture
     - 100 MHz
     - 19.06
     - estimate
   * - Leakage at SS, TT, FF
     - none
     - 2.971, 2.623, 2.607
     - sign-off's power check at each corner

Timing and layout
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2.1 (release run)
     - 2.2 (recorded sign-off)
   * - Setup, worst of four modes and three corners
     - +32.6 ps
     - +27.7 ps
   * - Hold, worst (FF)
     - +8.3 ps
     - +8.4 ps
   * - Setup in the scan modes (SS)
     - +294.2 ps
     - +282.8 ps
   * - Clock skew (sign-off; own check at SS)
     - 37.3 ps; 36.7 ps
     - 49.7 ps; 53.7 ps
   * - Hold buffers (share of cell area)
     - 5.17%
     - 6.20%
   * - SLVT cells
     - 2.3%
     - 2.1%
   * - Utilization
     - 63.6%
     - 63.8%
   * - Synthesized and placed cells
     - 60,468 and 79,156
     - 60,943 and 78,818
   * - Wire length
     - 909,379 um
     - 966,231 um
   * - Static IR drop (VDD, VSS)
     - 1.86%, 2.19% at 203.6 mW
     - 1.01%, 1.15% at 146.8 mW
   * - Global route edges over the reserve
     - 31
     - 141
   * - Scan chains
     - 953 to 954 flops, two lockup latches
     - 954 flops each, one lockup latch
   * - Coverage, mutants
     - 99.3% / 97.9%, 30 of 30, 20 of 20
     - 99.3% / 96.9%, 29 of 30, 20 of 20

The skew rose with the 62 register gates' branches and stays under the 60 ps limit; the hold
buffers rose with them (about 9,700 hold buffers) and stay under 7%. The global route's edges
over the reserve rose from 31 to 141; detailed routing ends with no violation, and the row in
``signoff/pending`` gives the figure.

Runs
----

Four layouts were built on the way, each from the committed files of its step:

* Gate 1, the macro gates alone: sign-off gave 151.5 mW (estimate 151.7) and failed
  ``electrical`` on the scan-mode level from the TAP's mode buffer, whose net the repairs leave
  alone under case analysis (``rebuffer640/A`` 1.064 ns at SS against 0.32). The fix buffers that
  net with ``scan_en``'s on the global routes (``flow/route_repair.tcl``). A flow run started by a
  project script rebuilt ``build/flow`` from placement while this sign-off ran, so its other
  figures are not used here.
* Gate 2, that fix and the spares' margin: ``--only slack,electrical`` passed (setup +36.1 ps);
  the BIST configuration gave 172.3 mW and 1.55% of drop. ``make scan-capture`` could not place
  the count macro's port fault (the collar mux shares gates with the write gate's enable), which
  led to the count enable buffers and the fault at the pin. A later rebuild for the count buffers
  found no spare spot within the margin for one register, which led to the fallback to the reach.
* Gate 3, with the register gating: sign-off gave 148.1 mW and an ``rtl`` error, since the
  learning queue's two entries, loaded on two clocks, read as a memory with two write clocks that
  the RTL reader could not map (``$mem_v2``). The entries became registers of their own.
* Gate 4, the release candidate: the recorded sign-off below.

Sign-off
--------

The recorded sign-off of gate 4 (``signoff run signoff/colne_hte_1333.toml --record``, 23.9 min)
gave SIGNOFF PASS with 29 checks passed, the power goal among them, and wrote the figures to
``runs/signoff.csv``. Every project script of ``make signoff`` passed on the same layout: targets,
scan-sim, scan-capture, sequences-sim (update to DONE 2,951 cycles), check-pins (404 of 404),
xcheck, reset-apb (1,901 trials), and ``make equiv`` (the final netlist against the RTL, 30 s).

The release run
~~~~~~~~~~~~~~~

A clean clone of ``67b8eb8`` with an empty ``build/`` linked under ``/var/cache`` and the limits
beside it ran ``make signoff SIGNOFF_FLAGS=--release`` (83.9 min, exit 0)::

    SIGNOFF PASS colne_hte_1333: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 30 checks are lock, size, placement, structure, design, grid, equiv, bench, coverage, lvs,
macros, crossings, rtl, parasitics, electrical, slack, corners, power, ir, gatesim, drc, routing,
mutants, exceptions, clocks, constrained, sdc, goals (the power goal among them), faults (2 of 2)
and record (21 of 21). The synthesized netlist and the final DEF are byte-identical to those of
the recorded sign-off. The same run's project scripts:

* ``signoff-bist``: power 167.0 mW and drop 1.34% (VDD) and 1.39% (VSS), as in the recorded run;
  ``bist-power-window``: the window covers 99.5% of the first run.
* ``signoff-leakage`` and ``power-table``: leakage 2.971, 2.623 and 2.607 mW at SS, TT and FF;
  ``power.txt`` as in the table above.
* ``targets``: utilization 63.8%, hold buffers 6.20%, SLVT 2.1%, skew 53.7 / 48.4 / 46.2 ps,
  spares passed.
* ``scan-sim`` (16 chains of 954 flops, 1,024 bits, no mismatch), ``scan-capture`` (passed),
  ``sequences-sim`` (all four, update to DONE 2,951 cycles), ``xcheck``, ``check-pins`` (404 of
  404), ``reset-apb`` (1,901 trials, none failing).
* ``handoff``: 24 files read back and listed in ``MANIFEST.sha256`` (digest d6b6755279e0), SS
  model within 0.72 ps of flat timing on 372 ports.

CI
~~

``.ci/run`` with an empty HOME on a clean clone of ``67b8eb8`` (beside the release run): 20
passed, 1 failed, the floorplan check on the placed utilization (62.0%), which then went into
``signoff/pending``. Again on a clean clone of ``0d4c7d9``: 21 passed, 0 failed, 27.0 min with
installation. The steps new since 2.1 are the gating test and its probe; the ECO steps are gone.
Later commits change only the record and documents.

What stays open
---------------

* Global route: 141 edges one track over the reserve (``signoff/pending``).
* The placed design is at 62.0% utilization (61.995%), 0.005 point under the floorplan check's band
  of 63% within 1 point; CI's floorplan step found it on a clean clone of the candidate, and the
  miss stands in ``signoff/pending``. The final layout is at 63.8%.
* The decap is 76 pF over what the final run's charge asks for.
* The gating test judges two of the 62 register gates; its lookup and count reasons are the RTL's
  own enable terms.
* The scan modes' power is an estimate.
* The count macros' port fault of the scan capture test is taken at the pin.
* Earlier items stand: the TAP's deviations that need pins or cells (review T4 to T6),
  typical-only macro views, the timing model's missing ``-through`` and ``-to`` exceptions, one RC
  rules file, simulations without cell delays, no dynamic drop analysis.
