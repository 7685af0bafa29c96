Colne-HTE integration notes
===========================

Colne-HTE is delivered as one hard block: a 274.4 x 196 um core with sixteen
``fakeram_256x128`` and four ``fakeregfile_64x64`` macros inside, one supply pair, signals on M1
to M7 and its own grid on M8 and M9. The chip carries sixteen instances, four per pipeline. These
notes give the chip team what it must supply and what it receives. Ports, protocol and registers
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
     - 1.2 GHz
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
       asynchronously and must be released while ``tck`` is stopped or TMS is high. Hold each
       low for at least the minimum in the interface specification, section Resets. ``clk``
       and ``pclk`` must run while their resets are low, because the core and APB flops reset
       synchronously.

In the scan modes the tester drives ``clk``, ``pclk`` and ``tck`` at 100 MHz, and the reset
synchronizers are bypassed, so the resets act directly from their ports. ``trst_n`` must stay
high while scan mode is in use, since a TAP reset clears it.

The port budgets count from the mean clock arrival at the block's port registers. The Liberty
view gives that arrival for each corner; the neighbours' clocks must be balanced to it.

Port timing
-----------

Every input is sampled by a register at its edge and every output is driven by a register at
its edge, so the neighbours see a plain register-to-register budget. The outside share of each
port's period, which the chip's wiring and the neighbour must meet, is in the plan, section Port
timing budgets. Inputs are signed off as driven by a ``BUFx4_ASAP7_75t_R``, the ``res_*``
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

The Makefile builds every view from the routed database. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Corners and modes
   * - GDS
     - The routed block with the kit's standard cells merged. The fake memories have no layout
       of their own and appear as empty cells of their names.
     -
   * - LEF
     - Abstract: outline, pins, obstructions on M1 to M7, supply pins on M8 and M9
     -
   * - Liberty
     - Timing model of the block, written one corner a session and from an SDC without the
       driving-cell lines, so that no corner inherits another's clock-to-output
     - slow (SS, 0.63 V, 100 C) and fast (FF), ``func``
   * - Netlist
     - The final, scan-inserted netlist
     -
   * - SPEF
     - Parasitics extracted from the final layout
     - slow and fast
   * - SDC
     - One file a mode, with the case analysis of that mode
     - ``func``, ``scan_shift``, ``scan_capture``, ``bist``
   * - Scan chains
     - For each of the 16 chains: its ``scan_in`` and ``scan_out`` ports, length, the flops in
       shift order, each lockup latch, the clock domain of each segment and the inversion of
       each element (ASAP7's scan flop has only an inverted output)
     - written when the chains are stitched
   * - Test sequences
     - The TAP and scan sequences below
     -

Test sequences
--------------

TMS and TDI change on the falling edge of ``tck`` and are sampled on its rising edge. ``tap_tdo``
changes on the falling edge and is read by the tester at the next rising edge. Each row below is
one rising edge, and "State" is the controller state after it. Data registers and the
instruction register shift least significant bit first. An x is a don't-care.

**Reset.** Hold ``trst_n`` low for its minimum with TMS high, or give five edges with TMS high.
The controller is then in Test-Logic-Reset with IDCODE selected and scan mode and the BIST run
level cleared. One edge with TMS low moves it to Run-Test/Idle, where every sequence below starts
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
     - Update-IR (new instruction)
     -
   * - 10
     - 0
     - x
     - Run-Test/Idle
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
     - Update-DR (register updated)
     -
   * - n+5
     - 0
     - x
     - Run-Test/Idle
     -

For n = 1 the row "4 to n+2" is empty, and the single bit is shifted at edge 4.

**IDCODE.** After reset, with IDCODE already selected, scan the data register with n = 32 and
TDI 0. TDO reads 0x1C0E_5001 from bit 0:
1 0 0 0 0 0 0 0 0 0 0 0 1 0 1 0 0 1 1 1 0 0 0 0 0 0 1 1 1 0 0 0.

**Scan mode on.**

1. Load SCAN_MODE. Scan the data register with n = 1 and d0 = 1; TDO reads the old value, 0.
2. Keep TMS low and ``trst_n`` high from here on. ``tck`` may stop low.
3. Load and unload: set ``scan_en`` high and pulse ``clk`` and ``pclk`` together at up to
   100 MHz, once for every flop of the longest chain (from the chain definitions), with
   ``scan_in`` applied before and ``scan_out`` read after each pulse. Hold ``rst_n`` and
   ``presetn`` high unless the pattern tests them.
4. Capture: set ``scan_en`` low, wait at least one 10 ns period, give exactly one pulse on one
   clock (``clk`` or ``pclk``) with the other held low, then set ``scan_en`` high again. Each
   pattern names its capture clock. Because only one domain is clocked in a capture, no pattern
   depends on how well the tester aligns its clocks.

**Scan mode off.** Load SCAN_MODE and scan the data register with n = 1 and d0 = 0; TDO reads 1.
The block's state after scan is arbitrary, so assert ``rst_n`` and ``presetn`` for their minimum
lengths before functional use. A TAP reset also clears scan mode.

**BIST run.** The block is in functional operation: scan mode clear, ``scan_en`` low, ``clk`` at
1.2 GHz, ``rst_n`` released and ``STATUS.INIT_BUSY`` clear. The learning unit must have stopped
and received every response, since the run overwrites the table.

1. Load BIST_RUN. Scan the data register with n = 1 and d0 = 1. The run starts within 3 ``clk``
   cycles of Update-DR; ``lrn_ready`` is low and lookups miss from then on.
2. Wait in Run-Test/Idle with TMS low for at least 125 ``tck`` cycles (2.5 us, 3,000 ``clk``
   cycles).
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

Power
-----

The block has one supply pair, VDD and VSS, for the cells and the macros. It is fed directly from
the chip's bump array at 50 um pitch, VDD and VSS in a checkerboard, through its own M8 and M9
mesh. It is signed off with the sites that the plan, section Power grid and IR drop, lists; the
chip must place the block on its bump array so that those sites carry bumps of the stated rails,
or the drop must be run again for the placement it chooses. The block's limit of 2.4% of the
supply at the workload power covers the drop from the bumps to the cells; the drop in the bumps
and the package is the chip's. The power figures are in the plan.

Keep-out
--------

The 30 x 30 um keep-out for the chip's thermal sensor and process monitor is centred at x =
164.52 um, y = 98 um from the core's lower-left corner. The block places no cells, rows or rails
in it and routes nothing below M5 over it. Its own signals cross it on M5 to M7, and its grid on
M8 and M9. The LEF leaves M1 to M4 free over the keep-out. How the chip's wiring reaches the
sensor is not settled yet: the block has no free path to its edge below M5.

Open items
----------

The block is not signed off. Two whole sign-off runs were made on the routed layout of the RTL
frozen at ``cd28e5c`` (records in ``runs/``). What stays open for integration:

* Static IR drop is 11.3% on VDD and 9.4% on VSS at the workload's 185 mW, against 2.4%, worst at
  the count macros beside the keep-out. The grid and the bump feed of that corner are not final,
  so the block's supply pins and bump positions may still change.
* The macro timing, power and IR figures rest on typical-only views and are estimates.
* Utilization of the routed layout is 64.8% against the 63% target; the outline 282.1 x 201.4 um
  core is fixed.
* The thermal sensor in the keep-out has no route below M5 out of the block; its wiring must come
  from above.
