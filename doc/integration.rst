Colne-HTE integration notes
===========================

Colne-HTE is delivered as one hard block: a 284.256 x 203.58 um die around a 282.096 x 201.42 um
core, with sixteen ``fakeram_256x128`` and four ``fakeregfile_64x64`` macros inside, one supply
pair, signals on M1 to M7 and its own grid on M8 and M9. The chip carries sixteen instances, four
per pipeline. These notes give the chip team what it must supply and what it receives. Ports, protocol and registers
are in the interface specification; sizes, budgets and the floorplan are derived in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Port
     - Functional
     - Notes
   * - ``clk``
     - 1,333 MHz (750 ps)
     - Core clock. Pin near the middle of the south edge. The block is timed with 25 ps setup
       and 10 ps hold uncertainty and 5% OCV; the chip's own jitter and skew to the neighbours
       must fit in that.
   * - ``pclk``
     - 200 MHz
     - Asynchronous to ``clk`` and ``tck``.
   * - ``tck``
     - 50 MHz
     - Asynchronous to ``clk`` and ``pclk``.
   * - ``rst_n``, ``presetn``, ``trst_n``
     - active low
     - May be asserted at any time, alone or together. ``rst_n`` and ``presetn`` may be
       released at any time and are synchronized inside. ``trst_n`` resets the TAP
       asynchronously and must be released while ``tck`` is stopped or TMS is high. ``trst_n``
       must be asserted at power-up, before ``rst_n`` and ``presetn`` are released, since the
       TAP has no power-up reset of its own. ``clk`` and ``pclk`` must run while their resets
       are low, because the core and APB flops reset synchronously.

.. list-table:: Resets (interface specification, section Resets)
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_n``
     - 24 ``clk`` cycles (18 ns)
     - The core: lookup pipeline, CAM, learning queue, engine, rebalancer, BIST controller and
       results, counters, CTRL and REBAL_IDLE. The table is then cleared in hardware, about 260
       cycles, before commands are accepted.
   * - ``presetn``
     - 4 ``pclk`` cycles (20 ns)
     - The APB slave. Core registers and counters keep their values.
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)
     - The TAP: IDCODE selected, scan mode and BIST_RUN cleared. A BIST run in progress is
       aborted and the table is cleared.

In the scan modes the tester drives ``clk``, ``pclk`` and ``tck`` at 100 MHz, and the reset
synchronizers are bypassed, so the resets act directly from their ports. ``trst_n`` must stay
high while scan mode is in use, since a TAP reset clears it.

The port budgets count from the mean clock arrival at the block's port registers. The Liberty
view gives that arrival for each corner; the neighbours' clocks must be balanced to it.

Port timing
-----------

Every input is sampled by a register at its edge and every output is driven by a register at
its edge, so the neighbours see a plain register-to-register budget. The chip's wiring and the
neighbour must meet the outside share of each port's period (plan, section Port timing budgets).

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Outside share
   * - ``lkp_*`` in, ``res_*`` out
     - 750 ps
     - 333 ps
   * - ``lrn_*`` in and out
     - 750 ps
     - 417 ps
   * - ``apb_*``
     - 5 ns
     - 2.5 ns
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - 20 ns
     - 9 ns
   * - ``scan_*`` (scan modes)
     - 10 ns
     - 4.5 ns

Inputs are signed off as driven by a ``BUFx4_ASAP7_75t_R``, the ``res_*``
outputs into 5 fF and every other output into 10 fF; the chip's loads must not exceed these.

Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Ports
     - Placement
   * - West
     - ``lkp_valid``, ``lkp_key[103:0]``, ``lkp_tag[7:0]``
     - Along the west edge of the west region, centred on the central band
   * - East
     - ``res_valid``, ``res_tag[7:0]``, ``res_hit``, ``res_action[22:0]``
     - Across the central band, next to the result registers
   * - North
     - ``lrn_*``, ``lrn_rsp_*``
     - Over the west region and sub-table 0, near the learning front end
   * - South
     - ``apb_*``, ``tap_*``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, clocks and
       resets
     - APB and TAP under the south pocket of the keep-out column; scan ports spread along the
       edge near their chains' ends; ``clk`` near the middle

Pin layers and exact positions are those of the LEF view.

Hand-off views
--------------

``make handoff`` builds every view from the final layout that ``make final`` leaves in
``build/flow``, reads each one back with the open tools, and writes them with a SHA-256 manifest
to ``build/flow/handoff``. None of them is committed. The run takes about ten minutes on one
core.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``colne_hte.gds``
     - The merged GDS that sign-off judged. The fake memories have no layout of their own and
       appear as empty cells of their names.
   * - ``colne_hte.lef``
     - Outline, signal pins on their edges and layers, obstructions over the die on M1 to M7
       with the keep-out left free on M1 to M4, and VDD and VSS with every M8 and M9 strap as
       pin shapes
   * - ``colne_hte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the functional mode, one corner a session, from the constraints without
       driving cells, so that no corner inherits another's clock-to-output
   * - ``colne_hte.v``, ``colne_hte_supply.v``
     - Final scan-inserted netlist without and with supply pins. Taps and fillers are in the GDS
       only.
   * - ``colne_hte_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the final layout. The kit ships one set of extraction rules, so the three
       files are extracted with the same rules and are equal.
   * - ``colne_hte_func.sdc``, ``_bist.sdc``, ``_scan_shift.sdc``, ``_scan_capture.sdc``
     - Each mode's constraints written flat, with that mode's case analysis
   * - ``scan_chains.txt``
     - For each of the 16 chains: its ``scan_in`` and ``scan_out`` ports, length, the flops in
       shift order, each lockup latch, the clock domain of each element and the inversion of each
       element (ASAP7's scan flop has only an inverted output)
   * - ``spare_cells.txt``
     - Every spare cell of the final layout: instance, cell, centre in um from the die's origin,
       and island. Written by ``scripts/check_spares.tcl``, which also judges the islands.
   * - ``sequences/*.svf``
     - The tester sequences of the next section, copied unchanged
   * - ``extraction_report.txt``, ``readback_report.txt``, ``compare_report.txt``
     - What the parasitics were extracted with, what each view was read back with, and the SS
       model against flat timing of the routed netlist

The model's delay arcs carry no on-chip variation derate, so the chip's constraints must derate
the block instance as the block is signed off (5%). The SS model's setup and clock-to-output are
compared port by port with flat timing and must agree within 10 ps; hold, the TT and FF models
and the modes other than ``func`` are not compared. ``make handoff-bad`` gives each read-back a
copy of its view damaged in the one way that it judges, and passes only if every copy is
rejected.

Test sequences
--------------

The TAP and BIST sequences are delivered as SVF files in ``tests/cases/sequences``, written by
its generator from the interface specification and committed with it. Each starts with a TAP reset
(``trst_n`` for three TCK cycles, then five TMS ones) at 50 MHz, and compares every TDO bit that
it gives. Each was played against the final netlist by ``make sequences-sim``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 30 10

   * - File
     - Steps
     - Expected TDO
     - TCK cycles
   * - ``idcode.svf``
     - IDCODE read after reset, then with IDCODE loaded (64-bit scan), then after BYPASS and a
       TMS reset
     - 0x1C0E5001; in the 64-bit scan the TDI pattern returns in bits 32 to 63
     - 178
   * - ``bypass.svf``
     - Codes 0b1111 and 0b0000, each with two 32-bit scans of 0x5AC30F69 and its complement
     - One bit of delay: 0xB5861ED2 and 0x4A79E12C
     - 177
   * - ``scan_mode.svf``
     - SCAN_MODE loaded, set and cleared by 1-bit scans, set again and cleared by a TMS reset
     - Each scan reads the previous value
     - 71
   * - ``bist.svf``
     - BIST_RUN set, 676 TCK in Run-Test/Idle (13.5 us), BIST_STATUS read, BIST_RUN cleared,
       BIST_STATUS read again
     - DONE set, every FAIL clear, every first failing address zero
     - 1093

A BIST run takes 2,949 ``clk`` cycles (2.21 us at 1,333 MHz), counted by the player on the final
netlist from the BIST_RUN update to DONE. The file waits for the specification's bound of 15,000
cycles with a margin of 1.2, and gives the time as well as the TCK count, so the wait also holds
where the tester runs TCK faster. SVF has no loop, so the file does not poll DONE. The IDCODE
manufacturer field is zero; when the chip team sets it, the generator's value must change and the
files be written again.

The rest of this section gives the same sequences edge by edge. TMS and TDI change on the falling edge of ``tck`` and are sampled on its rising edge. ``tap_tdo``
changes on the falling edge and is read by the tester at the next rising edge. Each row below is
one rising edge, and "State" is the controller state after it. Data registers and the
instruction register shift least significant bit first. An x is a don't-care.

The block drives ``tap_tdo`` low outside Shift-IR and Shift-DR and has no output enable, so a
chip that joins it to other TAPs must select its TDO only while this TAP shifts (review T4). The
block has no pads, so the pull-ups that IEEE 1149.1 asks for on TMS and TDI are the chip's.

**Reset.** Hold ``trst_n`` low for its minimum with TMS high, or give five edges with TMS high.
The controller is then in Test-Logic-Reset with IDCODE selected and scan mode and the BIST run
level cleared, from the falling edge in that state in 2.2 and 2.1 and from the next rising edge
in 2.0. One edge with TMS low moves it to Run-Test/Idle, where every sequence below starts
and ends.

**Instruction load** of code b3 b2 b1 b0:

.. list-table::
   :header-rows: 1

   * - Edge
     - TMS
     - TDI
     - State
     - TDO read
   * - 1
     - 1
     - x
     - Select-DR-Scan
     -
   * - 2
     - 1
     - x
     - Select-IR-Scan
     -
   * - 3
     - 0
     - x
     - Capture-IR
     -
   * - 4
     - 0
     - x
     - Shift-IR (0b0101 captured)
     -
   * - 5
     - 0
     - b0
     - Shift-IR
     - 1
   * - 6
     - 0
     - b1
     - Shift-IR
     - 0
   * - 7
     - 0
     - b2
     - Shift-IR
     - 1
   * - 8
     - 1
     - b3
     - Exit1-IR
     - 0
   * - 9
     - 1
     - x
     - Update-IR (new instruction from the falling edge in 2.2 and 2.1)
     -
   * - 10
     - 0
     - x
     - Run-Test/Idle (new instruction from this edge in 2.0)
     -

TDI for each code, in shift order: IDCODE 1 0 0 0, SCAN_MODE 0 1 0 0, BIST_RUN 1 1 0 0,
BIST_STATUS 0 0 1 0, BYPASS 1 1 1 1.

**Data register scan** of n bits d0 to d(n-1), reading q0 to q(n-1):

.. list-table::
   :header-rows: 1

   * - Edge
     - TMS
     - TDI
     - State
     - TDO read
   * - 1
     - 1
     - x
     - Select-DR-Scan
     -
   * - 2
     - 0
     - x
     - Capture-DR
     -
   * - 3
     - 0
     - x
     - Shift-DR (register captured)
     -
   * - 4 to n+2
     - 0
     - d0 to d(n-2)
     - Shift-DR
     - q0 to q(n-2)
   * - n+3
     - 1
     - d(n-1)
     - Exit1-DR
     - q(n-1)
   * - n+4
     - 1
     - x
     - Update-DR (register updated at the falling edge in 2.2 and 2.1)
     -
   * - n+5
     - 0
     - x
     - Run-Test/Idle (register updated at this edge in 2.0)
     -

For n = 1 the row "4 to n+2" is empty, and the single bit is shifted at edge 4.

**IDCODE.** After reset, with IDCODE already selected, scan the data register with n = 32 and
TDI 0. TDO reads 0x1C0E_5001 from bit 0:
1 0 0 0 0 0 0 0 0 0 0 0 1 0 1 0 0 1 1 1 0 0 0 0 0 0 1 1 1 0 0 0.

**Scan mode on.**

1. Load SCAN_MODE. Scan the data register with n = 1 and d0 = 1; TDO reads the old value, 0.
2. Keep TMS low and ``trst_n`` high from here on. ``tck`` may stop low.
3. Load and unload: set ``scan_en`` high and pulse ``clk`` and ``pclk`` together at up to
   100 MHz, once for every flop of the longest chain (954), with ``scan_in`` applied before and
   ``scan_out`` read after each pulse. Hold ``rst_n`` and ``presetn`` high unless the pattern
   tests them. The 16 chains hold 954 flops each. Chain 10 passes from its ``pclk`` flops to its
   ``clk`` flops through one lockup latch (``scan_lockup_10_64``); the other chains hold one
   domain each. No chain flop is clocked by
   ``tck``. The chain definitions of the release (``scan_chains.txt``) are the reference.
4. Capture: set ``scan_en`` low, wait at least one 10 ns period, give exactly one pulse on one
   clock (``clk``, ``pclk`` or ``tck``) with the other two held low, then set ``scan_en`` high
   again. Each pattern names its capture clock. Because only one domain is clocked in a capture,
   no pattern depends on how well the tester aligns its clocks; the capture simulation shows the
   same response with the other clocks' edges moved by 300 ps.

**Scan mode off.** Load SCAN_MODE and scan the data register with n = 1 and d0 = 0; TDO reads 1.
The block's state after scan is arbitrary, so assert ``rst_n`` and ``presetn`` for their minimum
lengths before functional use. A TAP reset also clears scan mode.

**BIST run.** The block is in functional operation: scan mode clear, ``scan_en`` low, ``clk`` at
1,333 MHz, ``rst_n`` released and ``STATUS.INIT_BUSY`` clear. The learning unit must have stopped
and received every response, since the run overwrites the table.

1. Load BIST_RUN. Scan the data register with n = 1 and d0 = 1. The TAP updates BIST_RUN at the
   falling ``tck`` edge in Update-DR (edge n+4 above). The run starts at the third or fourth
   ``clk`` edge after it, and lookups sampled from the fourth edge on miss.
2. Wait in Run-Test/Idle with TMS low for at least 676 ``tck`` cycles (13.5 us), as ``bist.svf``
   does. A run takes 2,949 ``clk`` cycles; the wait covers the specification's bound of 15,000.
3. Load BIST_STATUS and scan the data register with n = 173 and TDI 0. Bit 0 is DONE; if it reads
   0, wait again and repeat this step.
4. The run passed when DONE is 1 and every FAIL bit is 0, which also leaves every address 0.
5. Load BIST_RUN and scan the data register with n = 1 and d0 = 0. The results hold.

The table is cleared in hardware after the run and is empty about 260 ``clk`` cycles after it
ends, when ``lrn_ready`` rises again. Clearing BIST_RUN before DONE, a TAP reset or a core reset
aborts the run, and the table is cleared the same way.

.. list-table:: BIST_STATUS bits
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - DONE
   * - 1 + 9m
     - FAIL of entry macro m, m = 0 to 15
   * - 2 + 9m to 9 + 9m
     - first failing address of entry macro m, least significant bit first
   * - 145 + 7c
     - FAIL of count macro c, c = 0 to 3
   * - 146 + 7c to 151 + 7c
     - first failing address of count macro c, least significant bit first

Scan patterns
-------------

The scan patterns are text files, one for each capture, written by the Makefile from the chain
definitions and the RTL's response to each load. They are build results like the chain
definitions, are not committed, and are written to ``build/flow/scan_capture/run/patterns`` by
``make scan-capture``. Each file holds one load of every chain, the clock of its
capture pulse and the unload that the block must give after it. The flop polarities are already
applied to both, so the tester drives the load and compares the unload exactly as written.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Line
     - Contents
   * - ``# text``
     - Comment
   * - ``pattern NAME``
     - Name of the pattern, for example ``clk_00``
   * - ``capture CLOCK``
     - The one clock pulsed in the capture: ``clk``, ``pclk`` or ``tck``
   * - ``chains N``
     - Number of chains, 16
   * - ``shifts L``
     - Shift edges of the load and of the unload, the flop count of the longest chain
   * - ``load I BITS``
     - L characters of 0 and 1 for ``scan_in[I]``
   * - ``unload I BITS``
     - L characters of 0, 1 and x expected on ``scan_out[I]``

Each pattern is applied from scan mode, entered as in the section Test sequences, as follows:

1. Load. With ``scan_en`` high, give L shift edges. Character j of each load line is on its
   ``scan_in`` before edge j + 1. A chain of n flops shorter than L takes L - n leading zeros,
   which pass through it and leave.
2. Capture. Set ``scan_en`` low, wait at least one period, give one pulse on the clock that the
   file names with the other two held low, then set ``scan_en`` high again.
3. Unload. Character k of each unload line is read on its ``scan_out`` after k shift edges, so
   character 0 is read before the first one. An x is not compared; it marks the places past the
   end of a shorter chain. ``scan_in`` is free during the unload, so the next load may overlap it.

For a capture on ``tck``, TMS stays low and the TAP stays in Run-Test/Idle. No chain flop is
clocked by ``tck``, so these patterns check that a ``tck`` pulse leaves every chain flop as it
was loaded.

To find the flop behind a character, count positions in the chain definitions from ``scan_in``,
starting at 0. Load character j ends in the flop at position L - 1 - j, inverted where that
flop's polarity is "-". Unload character k comes from the flop at position n - 1 - k and is
inverted by that flop's polarity and by the chain's output polarity.

The expected unloads are the RTL's response, not the netlist's. Each load is deposited into
the RTL registers that the chain definitions name, the RTL is clocked once in the capture
domain, and its registers are read back. The scan capture simulation then applies the patterns
to the final netlist through the TAP and the scan ports and compares every flop of every chain.
It runs with a 10 ns tester cycle, ``scan_in`` changing at the start of the cycle, ``scan_en``
at 1 ns, the clocks rising at 3 ns and falling at 8 ns, and ``scan_out`` read at the end of the
cycle. It runs every pattern again with the two clocks that the capture leaves still, and
``scan_en``, moved by +300 ps and by -300 ps against the capture clock, and must get the same
unload. The simulation has no cell or wire delays, so these runs check the order of the edges
and the lockup latches, not the timing.

Power
-----

The block has one supply pair, VDD and VSS, for the cells and the macros, at 0.7 V typical. It is
fed directly from the chip's bump array at 50 um pitch, VDD and VSS in a checkerboard, through its
own mesh of 2 um straps at a 6 um pitch for each net on M8 (horizontal) and M9 (vertical). The LEF
gives every M8 and M9 strap as a pin shape. Each bump's 16 um pad must land on the M9 straps of
its own net, which the 6 um pattern allows anywhere over the core.

The drop is signed off with the array centred on the core (6 columns by 4 rows, VDD at the
south-west site) and each bump feeding every strap of its net under its pad. At the workload
power of 146.8 mW at 1,333 MHz the drop is 1.01% on VDD and 1.15% on VSS, against the
specification's 2.4% (3% at 1.25 times the power); in the first BIST run, the mode of highest
power, it is 1.34% on VDD and 1.39% on VSS at 167.0 mW. These figures are estimates, because the macros' power
is only their typical Liberty energy plus the specification's 4.45 mW for an entry macro and
1.67 mW for a count macro. Another placement against the chip's bumps must be run again with
``make ir-shifted`` or a bump list of its own. The drop in the bumps and the package is the
chip's.

Each macro's clock stops in the cycles in which it can't be accessed, and 2,820 flops load only
through clock gates, so the power follows the activity. The hand-off's ``power.txt`` gives the
power of each mode at TT and the leakage at each corner:

.. list-table:: Power (make signoff, release 2.2)
   :header-rows: 1
   :widths: 22 12 14 52

   * - Mode
     - Clock
     - mW (TT)
     - Source
   * - Functional, workload
     - 1,333 MHz
     - 146.8
     - sign-off power, run ``test=workload``
   * - BIST, March C- on all macros
     - 1,333 MHz
     - 167.0
     - sign-off power of the BIST configuration, first run of ``test=bist``
   * - Scan shift and capture
     - 100 MHz
     - 19.1
     - estimate from the workload's energy a cycle, flops and logic doubled, every macro clock
       running
   * - Leakage
     - none
     - 2.97 (SS), 2.62 (TT), 2.61 (FF)
     - sign-off power at SS, TT and FF

Every mode's figure includes the specification's fixed 77.9 mW of the macros at 1,333 MHz.

The block holds 195 pF of decap cells (estimate), placed before routing where its logic and clock
tree switch most. Only static drop is analysed: no dynamic drop analysis was run on the block,
and the decap is judged by its amount and placement against the plan's section Decoupling
capacitance. The chip's own decap and its package are the chip's.

Spare cells
-----------

For a fix in the metal layers only, the base layers hold 61 islands of 19 spare cells on a 30 um
grid: two each of INVx2, BUFx2, NAND2x1, NOR2x1, AO22x1 (a mux with a spare inverter on the
select) and SDFHx1, one each of AOI21x1, OAI21x1, XOR2x1, XNOR2x1 and TIEHIx1, and two TIELOx1 that
hold every spare input low. Every register and macro pin group has an island centre within 25
um. ``spare_cells.txt`` lists them. To use a spare:

* Disconnect its inputs from the island's tie-low net and connect them to the signals of the fix.
  The tie-low cells and their nets are dont_touch in the database; clear that on what the fix
  changes.
* A spare flop's clock is tied low too. Connect it to the nearest leaf net of its domain's clock
  tree and time it there. Spare flops are in no scan chain, so a flop used for a fix is not
  scanned unless the chain is edited as well, as release 1.2 did.
* An unused tie-high cell has no connection, so a netlist written from the layout leaves it out,
  and a fix that connects it adds a cell to that netlist.
* The gates are LVT and the flops RVT, as placed; a metal-only fix cannot change their flavour.
* The rows are nearly full of decap, so a fix that also needs new base-layer cells (a hold
  buffer, say) takes decap out beside them first, as the flow's timing ECO does.

Release 1.2 was a fix of this kind, on the base layers of release 1.1; it builds from its own
commit (``d1b58b3``). Release 2.0 has new base layers, and none of its spares is used yet.

Keep-out
--------

The 30 x 30 um keep-out for the chip's thermal sensor and process monitor is centred at x =
169.26 um, y = 100.71 um from the core's lower-left corner (x = 170.34 um, y = 101.79 um from the
die's). The block places no cells, rows or rails
in it and routes nothing below M5 over it. Its own signals cross it on M5 to M7, and its grid on
M8 and M9. The LEF leaves M1 to M4 free over the keep-out. How the chip's wiring reaches the
sensor is not settled yet: the block has no free path to its edge below M5.

Changes from release 2.1
------------------------

Release 2.2 is a drop-in for 2.1 on new base layers: the same die, pins at the same positions
and layers, port budgets, function and cycle behaviour, and the TAP's update at the falling
``tck`` edge of 2.1. It gates the macros' clocks in their idle cycles and 2,820 flops on their
load conditions, which takes the workload's power from 203.6 to 146.8 mW. The gating is not
visible at the ports, since a macro that is not clocked holds its read data as a macro that is
clocked without an access does. What a chip team sees change:

* The power per mode above, and the BIST mode as the mode of highest power.
* The scan chains hold 954 flops each, with one lockup latch (chain 10); 2.1 had 953 to 954
  and two. The chain definitions of the release are the reference, as for every release.
* The hand-off's views, rebuilt from the new layout, with the power table added.

Changes from release 2.0
------------------------

Release 2.1 is the 2.0 layout with a metal-only ECO, so it is a drop-in for 2.0: the same die,
pins, base layers, placement, port budgets, timing figures and hand-off view names. What a chip
team sees change is the TAP's update edge:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Release
     - Instruction, SCAN_MODE, BIST_RUN
     - IDCODE and the clear in Test-Logic-Reset (by TMS)
   * - 2.1 (1,333 MHz)
     - Falling ``tck`` edge in Update-IR or Update-DR (IEEE 1149.1)
     - Falling edge in Test-Logic-Reset
   * - 2.0 (1,333 MHz), 1.2 (1.2 GHz)
     - Rising edge that leaves Update-IR or Update-DR
     - Rising edge that leaves Test-Logic-Reset, or stays in it

A test program that keeps ``tck`` running reads the same TDO data from every release. In 2.1 a
BIST run starts, and scan mode is set or cleared, half a ``tck`` period (10 ns at 50 MHz) earlier
than in 2.0 and 1.2, counted from the same TMS and TDI; the run's length from its update to DONE
is the same 2,951 ``clk`` cycles, so DONE comes half a period earlier too. A program that stops
``tck`` low in Update-DR sees the new state at once in 2.1 and only after the next rising edge in
2.0. The SVF files are the same for every release. The 1.2 GHz part keeps the old edge, as does
2.0; only 2.2 and 2.1 have the standard's.

Release 2.1 is made at the commit named in the README's release table (record
``runs/2026-12-25-release-2.1.rst``), and its hand-off views come from the ECO layout. The spare
list marks the inverter that the ECO used.

Changes from release 1.2
------------------------

Release 2.0 is built to be a drop-in for the 1.2 GHz part. What a chip team sees change:

* Nothing at the pins: the die, the core, the keep-out and every pin's position, layer, size and
  order are those of 1.2 (``make check-pins`` compares the layout with the list made from the
  1.2 layout). The port budgets in ps, the test clocks and the hand-off views' names are the same.
* The core and BIST clock is 750 ps. The port registers' mean clock arrival, which the neighbours
  balance to, is in the Liberty view as before.
* A learning command is answered one cycle later than in 1.2, and ``lrn_ready`` follows the
  queue, the clear and a BIST start one cycle late, because every learning input now goes into
  a register and ``lrn_ready`` comes from one. The interface specification fixes no response
  latency. At most six commands are taken and not yet answered. The lookup path and its 6 cycles
  are unchanged.
* Power at the workload is 203.6 mW against 182.8 mW, and the static drop 1.86% and 2.19% against
  1.53% and 2.05%, with the same grid and bump pattern.
* A BIST run starts 3 or 4 ``clk`` cycles after the ``tck`` edge that updates BIST_RUN, and
  lookups miss from the fourth cycle (interface specification, section BIST), at any ratio of
  ``clk`` to ``tck``. The specification of 1.2 stated no such bound.
* The TAP updates its instruction and the SCAN_MODE and BIST_RUN registers at the ``tck`` edge
  that leaves Update-IR or Update-DR, half a period after the falling edge at which IEEE 1149.1
  updates them (review G9), as 1.2 does. A tester that steps the controller through its states,
  as the sequences above do, sees the same results. A chip-level TAP controller that counts on
  the falling-edge update, for example to start something in the same half period, must allow
  for it.
* Release 2.0 is made at commit ``f9ec96e`` (record ``runs/2026-12-25-release-2.0.rst``), and its
  hand-off views are those of that release run. The 1.2 views stay at ``d1b58b3``.

Open items
----------

What the chip team should know:

* The macros' timing, power and IR figures rest on typical-only views and are estimates.
* The timing model leaves out the exceptions given with ``-through`` or ``-to`` (the crossing
  bounds between clocks and the hold false paths), and only its SS setup and clock-to-output are
  compared with flat timing. A top that times paths across the block's clock crossings, or its
  hold against the block, should use the netlist and SPEF.
* The SS, TT and FF parasitics are extracted with the kit's one set of rules and are equal.
* The thermal sensor in the keep-out has no route below M5 out of the block; its wiring must come
  from above.
