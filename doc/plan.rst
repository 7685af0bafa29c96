Colne-HTE plan
==============

Colne-HTE is one slice of a switch's exact-match flow table in ASAP7 at 1,333 MHz. A 104-bit key
is looked up in four d-left sub-tables and a flop-based overflow CAM, one lookup every cycle, and
a learning unit inserts and deletes entries while a background rebalancer moves them. The
sub-tables hold their entries in sixteen ``fakeram_256x128`` macros and their bucket occupancy
in four ``fakeregfile_64x64`` macros. The block carries its own production test: full scan,
March C- memory BIST and an IEEE 1149.1 TAP. It is signed off as one flat level of about 80,000
placed cells and 20 macros.

This plan fixes the sizes, budgets, floorplan and clocking. What is seen at the ports and
registers is in the interface specification, and the units, their ports and their cycle timing
are in the microarchitecture note. Figures marked *estimate* rest on hand calculation or on the
macros' typical-only timing views, and are replaced by the run named beside them once it exists.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Value
     - Judged by
   * - Core clock ``clk``
     - 1,333 MHz (750 ps) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF; uncertainty 25 ps setup,
       10 ps hold
     - sign-off timing, every mode
   * - ``pclk``, ``tck``
     - 200 MHz and 50 MHz, asynchronous to ``clk`` and to each other
     - sign-off timing and crossings
   * - Modes
     - ``func``; ``scan_shift`` and ``scan_capture`` at 100 MHz on all clocks; ``bist`` at 1,333 MHz
     - sign-off timing, one SDC a mode
   * - Port budgets
     - lookup and results 333 ps, learning 417 ps, APB 2.5 ns, TAP and scan 45% of the period
     - sign-off sdc and slack
   * - Clock skew, core domain
     - under 60 ps
     - clock figures of the sign-off run
   * - Hold buffers
     - under 7% of cell area
     - project check on the final layout
   * - SLVT cells
     - at most 32% of cells
     - project check on the final netlist
   * - Outline
     - 63% utilization, width 1.4 times height, fixed at RTL freeze
     - placement figures of the sign-off run
   * - Pin edges
     - lookup west, results east, learning north; APB, TAP, scan, clocks and resets south
     - floorplan script
   * - Keep-out
     - 30 x 30 um, off center: no cells, no routing below M5
     - project check on the final layout
   * - Layers
     - signals M1 to M7, grid on M8 and M9
     - sign-off routing
   * - Static IR drop
     - under 3% per rail at 1.25 times the workload power, so 2.4% at the workload power; bumps
       at 50 um pitch; 4.45 mW per ``fakeram_256x128``, 1.67 mW per ``fakeregfile_64x64`` (the
       requirements' 4 and 1.5 mW at 1.2 GHz, scaled with the clock)
     - sign-off power and ir
   * - Lookup latency
     - at most 8 cycles; we build 6
     - the bench's latency figure
   * - Insert rate
     - one insert every 4 cycles at one lookup a cycle
     - the bench's insert interval figure
   * - BIST
     - passes on the final netlist within 15,000 core cycles
     - the bench's BIST cycles figure, on the final netlist
   * - Scan
     - 16 chains balanced to within one flop, lockup latch at every domain change
     - scan shift simulation of every chain
   * - Size
     - about 80,000 placed cells and 20 macros
     - sign-off size and placement figures

Table organization and sizing
-----------------------------

Each sub-table has 512 buckets of two slots. Bucket bit 8 selects the bank and bits 7:0 the macro
row, so a bank is two macros side by side (slot 0 and slot 1) and a sub-table is four macros. An
entry is exactly one 128-bit macro word, so every entry write is a full-word write. The count
macro of a sub-table holds eight 8-bit bucket fields a word, addressed by bucket bits 8:3; only
the two slot-occupied bits of a field are used. The hash, entry layout and field layout are those
of the interface specification and of ``hte_pkg``.

``CAM_DEPTH`` is the one parameter that moves the size. The planned unit figures below give
about 667 cells a CAM entry and 53,900 cells for everything else, buffers included. The depth for
80,000 placed cells is therefore (80,000 - 53,900) / 667 = 39.1. We keep the depth a multiple of
8, so that the CAM search compares full groups of 8 a cycle and the four key-copy groups are of
equal size, and build 40 until the first synthesis has measured the design.

The measured depth is derived as follows. The first synthesis at 40 entries gives the CAM's cell
count and the rest; the CAM count divided by 40 gives cells an entry. Both are scaled to placed
cells by the growth from synthesis to the routed layout (scan, clock tree, hold and repair),
taken as 13% (the table's 9,500 buffers on 71,100 other cells) until the first routed layout
measures it. The depth is the multiple of 8, within 24 to 72, that brings the placed total
nearest 80,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Cells a CAM entry (synthesis)
     - 667 (estimate)
     - about 510 (20,406 cells at 40 entries)
   * - Cells outside the CAM (placed)
     - 53,900 (estimate)
     - 42,070 in synthesis at 40 entries
   * - Growth, synthesis to placed
     - 13% (estimate)
     - 24% (62,006 synthesized to 77,142 placed, CAM_DEPTH 40, release run)
   * - ``CAM_DEPTH``
     - 40
     - 40

The first placement at 40 entries had 69,259 cells (taps left out), which with the expected
clock tree and hold buffers came short of 80,000, so we set the depth to 48. The routed layout
then held 85,222 cells: repair and hold buffering grew the design by 27% from synthesis, twice the
planned share. At 40 entries the same growth gives about 79,300 (62,476 x 1.27), which is nearer
80,000 than the 85,222 at 48. The rule therefore pointed back to 40, and the last RTL batch after
the freeze set it (below). The routed layout at 40 entries holds 77,142 placed cells, 2,858 short of
80,000; 48 entries would have given about 83,800 at the same growth, 3,800 over.

Units and cell budget
---------------------

The planned counts include the corrections of the design review: the CAM is counted at about 670
cells an entry (the requirements' figure that 24 entries take a third off), and the 20 macro
wrappers carry their BIST collars and scan shadow logic. The first synthesis replaces the column
"at 40" with measured counts. No logic is added or removed to reach the size; if the design is
still off 80,000 with the depth inside its range, the planned size is corrected instead.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Unit
     - Contents
     - At 64
     - At 40
   * - ``lookup_front``
     - input registers, key copies, four hash units
     - 4,000
     - 4,000
   * - ``cam``
     - entries of 128 flops, two-stage match, search, read-out
     - 42,700
     - 26,700
   * - ``subtable`` (4)
     - reuse sets, compares, maintenance queue, clear sequencer
     - 16,000
     - 16,000
   * - macro wrappers (20)
     - BIST collars, scan shadow logic
     - 5,900
     - 5,900
   * - ``result_merge``
     - priority select, result registers
     - 1,000
     - 1,000
   * - ``learn_front``
     - learning port, command queue, four hash units
     - 3,500
     - 3,500
   * - ``insert_engine``
     - count stage, decisions, entry and CAM writes, responses
     - 4,000
     - 4,000
   * - ``rebalancer``
     - source scan, move sequencing
     - 3,000
     - 3,000
   * - ``mbist``
     - March C- controller, fail flags, first failing addresses
     - 3,000
     - 3,000
   * - ``apb_regs``
     - APB slave, handshake, registers, counters
     - 3,000
     - 3,000
   * - ``tap``
     - 1149.1 controller and data registers
     - 1,000
     - 1,000
   * - buffers, clock tree, hold repair
     -
     - 9,500
     - 9,500
   * - Total
     -
     - 96,600
     - 80,600

There are about 14,000 flops at 64 entries, 8,192 of them in the CAM, so about 10,900 at 40
(estimate).

Lookup latency
--------------

A lookup is never stalled and its result leaves a fixed 6 cycles after the request, with edges
numbered as in the microarchitecture note. Each stage is bounded by one kind of path, and the
estimates below leave every stage well inside the 808 ps that remain of the period after the
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Bounding path
     - Estimate
   * - 0 to 1
     - CRC-16 over 104 bits (an XOR tree about six deep) from replicated request registers, key
       copies to the sub-tables and CAM groups
     - 350 ps
   * - 1 to 2
     - reuse tag compare and collar mux to the macro address, about 225 um to sub-table 3,
       macro setup 55 ps with derate; CAM stage-1 partial match
     - 450 ps (estimate, typical-only model)
   * - 2 to 3
     - macro clock to output 218 ps, 240 ps with the 10% typical-view derate, into the channel
       registers
     - 330 ps (estimate, typical-only model)
   * - 3 to 4
     - two 104-bit compares and action select; CAM lowest-index select over 40 entries
     - 300 ps
   * - 4 to 5
     - about 200 um from sub-table 0 to the east edge and the five-way priority select
     - 300 ps
   * - 5 to 6
     - result port registers at the east edge
     - short

We build 6 stages and not the 8 that the requirements allow, because no path needs the two
spare cycles. Writes only take a bank that the lookup of that cycle leaves idle, so no lookup
ever slips behind a write, and the latency is the same for every lookup. The long wire from
the western sub-tables to the result registers gets a stage of its own (4 to 5), so that the port
registers at edge 6 drive the outputs with nothing but a buffer. The two spare cycles stay in
reserve for a timing fix that needs another stage, and each stage of the 104-bit key or the
256-bit bucket data costs several hundred flops.

Maintenance paths and insert rate
---------------------------------

A sub-table performs a queued write (or a maintenance read) in the first cycle in which the
lookup of that cycle does not read the request's bank. Each sub-table has two reuse register
sets, each holding the data of one bucket. A lookup whose bucket matches a valid set reads no
bank. A write to a bucket clears the tag of any set holding it, and maintenance reads never load
the sets. A cycle without a valid lookup reads no bank.

**Random traffic.** A random key's bucket lies in bank 0 or bank 1 of a sub-table with equal
probability, and matches one of the two reuse sets with probability of about 2/512. A given bank
is therefore idle in a cycle with probability p = 1/2 + 1/512, about 0.5, independently from
cycle to cycle. A write waits a geometric number of cycles for its bank, on average 1/p = 2
cycles, and longer than k cycles with probability 2^-k. Inserts choose the least-loaded bucket
with the leftmost on a tie, so in a lightly filled table most of them go to sub-table 0. Even
when every insert goes to one sub-table, that sub-table drains one write every 2 cycles on
average, so one insert every 4 cycles uses half its write capacity. The count stage takes one
command a cycle and the count macros have their own write port, so neither limits the rate. The
two-entry command queue and the two-entry maintenance queue absorb the tail of the wait, so
``lrn_ready`` falls only after unusually long runs of busy cycles. The rebalancer starts
no move at this rate, since a move needs ``REBAL_IDLE`` idle cycles on the port (32 after reset).
The workload run measures the interval against the 4-cycle target.

**One repeated flow.** After its first lookup, a flow looked up every cycle matches a reuse set
in every sub-table and reads no bank, so both banks are idle and writes go at once. A write to
the flow's own bucket clears that set, the next lookup reads the bank once and refills it.

**Two alternating flows.** With two reuse sets, two flows looked up in turn (A, B, A, B) both
stay in the sets, and no bank is read after their first two lookups. Inserts go at the random
rate or faster.

**Worst case.** Lookups that read one bank of a sub-table with a bucket outside the two sets in
every cycle (three or more flows in rotation on distinct buckets of one bank, for example) leave
no cycle for a write or maintenance read of that bank. The write waits, the queues fill and
``lrn_ready`` stays low until the lookup stream leaves a free cycle. No result is delayed. This
design has no forced write access, because a forced write would delay lookups and, under a
sustained stream, the delayed reads never drain. This is a limitation of the block, stated as
the worst case in the interface specification.

**Deletes and moves.** A delete waits until every write queue is empty, reads its four buckets
on idle banks and searches the CAM (five cycles of 8 entries at 40), then invalidates every copy.
A move writes its copy, invalidates the original only after the copy has landed, and clears the
count bit after that. Both follow the ordering rules of the interface specification, and the
ordering model checks those rules at the smallest size at which commands collide.

Count stage
-----------

Every count change (insert, delete and move) passes one count stage in command order. A
command's count word is read at edge c, the four counts are compared and the bucket chosen in the
next cycle, the decision is registered at edge c+1, and its count write lands at edge c+2. The
read-to-write distance is therefore two commands:

* the next command reads at edge c+1, before the write;
* the one after it reads at edge c+2, in the same cycle as the write, and the 1R1W macro returns
  the old word;
* only the third command after reads the written word.

The stage keeps the last two count writes with their masks and merges them bit by bit into the
word it reads. With only the previous write forwarded, three inserts to one empty bucket in
consecutive cycles would let the third see slot 0 free and overwrite the first. Because every
write sets or clears one slot bit through the per-bit mask, the merge is correct whether the
macro returns the old or the new word on a read during a write. The compare, choice and merge are
one cycle: macro read data 240 ps (estimate, typical-only model), two levels of merge, four 2-bit
counts, a four-way minimum with the leftmost on a tie, about 560 ps in all (estimate). The stage
sits beside the count macros in the north pocket to keep this loop short.

Clocks, crossings and resets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Contents
   * - ``clk``
     - 1,333 MHz
     - Everything but the APB slave's ``pclk`` side and the TAP
   * - ``pclk``
     - 200 MHz
     - APB slave, its side of the handshake
   * - ``tck``
     - 50 MHz
     - TAP controller and its data registers

The three clocks are asynchronous in ``func`` and ``bist``. In ``scan_shift`` and
``scan_capture`` the tester drives all three at 100 MHz and they are timed as one synchronous
group. The ``clk`` tree is rooted at its pin near the middle of the south edge. The registers at
every port are clocked within 30 ps of the mean arrival at every corner. The macros' clock pins
hang on the register tree, not on a tree of their own; we plan them 40 to 60 ps ahead of their
launching registers, which trades the macros' 50 ps input hold against the setup slack of the
address and write-data paths into them (estimate, typical-only model). The skew target counts
the registers; this offset is deliberate and is confirmed at the first clock tree.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 18 32 50

   * - From, to
     - Signals
     - Scheme
   * - ``pclk`` to ``clk``
     - request; address, write data, write flag
     - Four-phase handshake, request through a two-flop synchronizer; the payload is held
       stable by the handshake
   * - ``clk`` to ``pclk``
     - acknowledge; read data, error; core in reset
     - Acknowledge and core-in-reset through two-flop synchronizers; read data held by the
       handshake
   * - ``tck`` to ``clk``
     - BIST run level
     - Two-flop synchronizer without reset, so that a level left set after a run starts no new
       run when a core reset ends (review E3); then an ordinary ``clk`` path
   * - ``tck`` to all
     - scan mode
     - Static; held by case analysis in every mode's SDC
   * - ``clk`` to ``tck``
     - BIST done; BIST status (173 bits)
     - Done through a two-flop synchronizer; status is stable once done is set and is read only
       after it
   * - ports to ``clk`` and ``pclk``
     - ``rst_n``, ``presetn``
     - Asserted asynchronously, released through a two-flop synchronizer in the own domain;
       bypassed in scan mode
   * - port to ``tck``
     - ``trst_n``
     - Asynchronous reset of the TAP flops, released while ``tck`` is stopped or TMS is high

In ``func`` and ``bist`` every crossing path has a ``set_max_delay -ignore_clock_latency`` of
750 ps (one period of the faster clock of the pair) and ``set_false_path -hold``. The scan modes
have no crossing exceptions, and hold on crossing paths is repaired within the hold-buffer
budget. No chain ends on the first stage of a synchronizer.

Core flops use a synchronous reset from the core synchronizer, since ASAP7 scan flops have no
asynchronous reset. The clocks must therefore run while a reset is asserted. A flop with a reset
behind a clock gate is reset only when the gate is open, so every such gate's enable includes the
reset.

The minimum low time of each reset (stated in the interface specification) is derived from the
clocks and handshakes it must clear:

* ``rst_n``, 24 ``clk`` cycles (18 ns at 750 ps). The core itself needs one edge for its
  synchronous resets and two for the release. The binding need is the APB side: the core must
  stay in reset, its release included, until the ``pclk`` domain has seen it through a two-flop
  synchronizer, two ``pclk`` periods (10 ns), or about 11 cycles. At 1.2 GHz the 24 cycles
  rested on 20 ns, four ``pclk`` periods for the slave to end a pending access with an error and
  drop its request before the core left reset; the request synchronizer now resets to the
  asserted level, so the core no longer depends on that (section Speed grade of 1,333 MHz).
* ``presetn``, 4 ``pclk`` cycles (20 ns). The slave's flops need one ``pclk`` edge in reset. The
  dropped request reaches the core and its acknowledge falls within 4 ``clk`` cycles (3.0 ns),
  well before the slave's acknowledge synchronizer leaves reset two ``pclk`` edges after release.
  One period would do; we take 4 for margin.
* ``trst_n``, 2 ``tck`` cycles (40 ns). The TAP flops reset asynchronously, so the pulse needs
  only their minimum reset width. The BIST run level falls with it and reaches the core within
  3 ``clk`` cycles (2.25 ns). Two periods cover both with a wide margin.

Test
----

**Scan.** Every flop except the TAP's is a scan flop, about 10,900 at 40 entries (estimate), in
16 chains balanced to within one flop, so about 682 flops and 682 shift cycles a chain, 6.8 us a
load at 100 MHz (estimate). Chains are stitched in placement order after global placement. The
``pclk`` flops go at the end of one chain, with a negative-level lockup latch at the change of
domain. The latch holds the data for half a shift period (5 ns), so shift tolerates skew
between the tester's clocks of nearly that much. ASAP7's scan flop has only an inverted output,
so the chain definitions give the inversion of every element. Clock gates are test-enabled by
``scan_en``, and every wrapper's observation flops (16 for an entry macro, 8 for a count macro)
observe the macro inputs. In capture, each pulse clocks one domain only, with the other clocks
held still, so no capture depends on the alignment of the tester's clocks. The delivered test
sequences (integration notes) state this. The scan-mode SDCs still time the three clocks as one
group, which is the stricter case.

**BIST.** March C- has six elements with 1, 2, 2, 2, 2 and 1 operations an address, so 10N
operations. The controller does one operation a cycle on all twenty macros in parallel:

* entry macros, N = 256: 2,560 cycles;
* count macros, N = 64: 640 cycles, read and write ports both used, within the entry macros'
  run;
* read pipeline and start synchronizer: about 6 cycles.

A seventh element then tests the count macros' write mask: each of the 64 words is written with
the mask open, then with the upper half closed and read, then written again and written with the
lower half closed and read, 6 operations a word (384 cycles). A run takes 2,949 cycles
(``BIST_CYCLES``, measured by the bench and by the tester sequence on the final netlist), inside
the requirements' 15,000. The table clear after a run adds about 260 cycles. Traffic is held from
the start of a run until that clear ends. The solid all-zero and all-one backgrounds test each bit
for stuck-at and transition faults, and the mask element catches a mask bit that always or never
writes.

**TAP.** A 4-bit instruction register with IDCODE, BYPASS, SCAN_MODE, BIST_RUN and BIST_STATUS,
as the interface specification states. The TAP flops are not in the chains, so scan mode stays
set while the chains shift.

Floorplan
---------

The floorplan follows the data flow: keys enter west, fan out east across the four sub-tables
and the CAM, and results leave east.

**Height.** Bank-0 macros stand along the north edge and bank-1 macros along the south edge, each
84 um tall, with a 28 um central band between them for the key copies going east and the results
going to the east edge: 2 x 84 + 28 = 196 um.

**Width.** A sub-table is a tower of two macro columns facing each other across a 12 um channel,
which holds that sub-table's registers and compares: 2 x 16.72 + 12 = 45.44 um. Neighbouring
towers abut back to back. The keep-out lies in a macro-free column with 4 um clearance on each
side: 30 + 2 x 4 = 38 um. Sub-tables 0 and 1 lie west of the column and sub-tables 2 and 3 east
of it, sub-table 3 at the east edge. The east part holds two towers and half the column, 2 x
45.44 + 19 = 109.88 um, so with the keep-out near 0.6 W the west region is W - 2 x 109.88, about
0.6 W - 110 um.

**Outline.** The width-to-height ratio of 1.4 gives W = 274.4 um, so the west region is 54.64 um
and the keep-out is centred at x = 164.52 um (0.6 W to within 0.12 um), y = 98 um. The core is
274.4 x 196 um (53,782 um2), snapped by the floorplan script to the row and site grid. The macros
take 16 x 16.72 x 84 + 4 x 8.36 x 28 = 23,408 um2. At 63% utilization the macros and standard
cells fill 33,883 um2, which leaves 10,475 um2 for standard cells, or 0.13 um2 a cell at 80,000.
At 40 entries we expect about 9,600 um2: 10,900 scan flops at 0.36 um2 and the remaining 69,700
cells at an assumed 0.08 um2 (estimate). The outline is fixed at RTL freeze.

**Outline at RTL freeze.** The RTL was frozen at commit ``cd28e5c``. The outline was then sized
from the placed design: with CAM_DEPTH 48 the standard cells, taps and macros need a core of
282.096 x 201.42 um (56,820 um2, ratio 1.40) at the 63% target, with the die 1.08 um larger on
each side (284.256 x 203.58 um). At CAM_DEPTH 48 the routed layout measured 64.9%, because repair after placement added cells.
At CAM_DEPTH 40 the routed layout measures 62.9% (sign-off's figure, release run), within the
one point that the utilization check accepts. The placed design measures 61.3%, 1.7 points below
the target, because the outline was fixed for the placement at 48 entries; the floorplan check
reports that as a miss listed in the pending list. Later RTL changes need a reason from a report, a
review or a failing test.

We made one batch of changes after the freeze, before the closure runs, each with its reason:

* ``CAM_DEPTH`` is 40 instead of 48. The third sign-off's routed layout held 83,829 placed cells
  at 48 entries, at 64.7% utilization. With the growth from synthesis that it measured (1.25),
  the sizing rule puts 40 entries at about 78,100 placed cells (from 62,476 in the first
  synthesis at 40), nearer the specification's 80,000, and brings utilization in the frozen
  outline toward 63%. The routed layout at 40 entries will give the measured figures.
* Scan mode leaves the TAP through one kit buffer cell, ``u_tap.u_scan_mode_buffer.u_buf``,
  which synthesis and the layout flow keep under that name. The case analysis of the four modes
  names its output pin. Before, it named the output of a flop whose name synthesis had made up
  (``u_tap.scan_mode_q$_DFFE_PN0P_/QN``) and that carried the complement of scan mode. The
  buffer carries scan mode itself, so func and bist set 0 on it and the two scan modes set 1.
* BIST has a seventh element that tests the count macros' write mask (interface specification,
  section BIST). March C- writes whole words with the mask open, so a mask bit that always
  writes escaped BIST, and every count update depends on single-bit masked writes. The run grows
  from 2,565 to 2,949 cycles (bench ``test=bist`` on the RTL), inside the specification's 15,000.

.. list-table:: Macro columns (x in um, from the west edge)
   :header-rows: 1

   * - Column
     - x
     - Contents
   * - West region
     - 0 to 54.64
     - lookup input, hash units and CAM in the middle; learning front end and rebalancer to the
       north; BIST controller to the south
   * - Sub-table 0
     - 54.64 to 100.08
     - slot-0 macros, channel 71.36 to 83.36, slot-1 macros
   * - Sub-table 1
     - 100.08 to 145.52
     - as sub-table 0
   * - Keep-out column
     - 145.52 to 183.52
     - keep-out 149.52 to 179.52, y 83 to 113; north pocket: count macros and insert engine;
       south pocket: APB slave, registers, counters, TAP
   * - Sub-table 2
     - 183.52 to 228.96
     - as sub-table 0
   * - Sub-table 3
     - 228.96 to 274.4
     - as sub-table 0; result merge at the east end of the central band

The macros' pins lie on one long edge, so the slot-0 macros are mirrored to face the channel.
Their read-data pins are in the lower part of that edge; the north macros stand upright and the
south macros are flipped, so that every macro's read data faces the central band where the
compares sit. In the north pocket the four count macros stand in two columns of two, pins facing
a 21.28 um channel, from the north edge down to y = 140 um; the insert engine fills that channel
and the space down to the keep-out's clearance at y = 117 um.

Local density is checked per region against about 60%, from the first synthesis's unit areas and
again on the first placement's density map. Buffers and hold cells come on top, about 9% of the
area of each region. The planned figures at 0.12 um2 a cell (0.135 in the CAM) are estimates:

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Region
     - Free area, um2
     - Units
     - Density
   * - West region
     - 10,709
     - ``lookup_front``, ``cam``, ``learn_front``, ``rebalancer``, ``mbist`` (40,200 cells)
     - 49%
   * - Each tower's channel and band
     - 3,288
     - one ``subtable``, four entry wrappers (5,200 cells)
     - 19%
   * - North pocket
     - 2,066
     - ``insert_engine``, four count wrappers (5,200 cells)
     - 30%
   * - South pocket
     - 3,002
     - ``apb_regs``, ``tap``, reset synchronizers (4,000 cells)
     - 16%

The west region is the densest and grows by about 90 um2 (0.8 points) for each CAM entry. The
rows in the 12 um channels are shorter than the stock tap insertion serves, so the floorplan
script places taps in every channel row itself; every cell there is then within 6 um of a tap,
against the kit's 30 um. The keep-out carries placement and routing blockages on M1 to M4, the
key copies and results cross the column on M5 to M7 over it, and no rows, cells or rails lie in
it.

Power grid and IR drop
----------------------

The block has one supply pair, VDD and VSS, for cells and macros. Cell rails on M1 and M2 join
M5 straps, which join the M8 and M9 mesh through via stacks. The macros' supply pins are M4 bars
along their length, and M5 straps cross them. The grid is fed from one bump array at 50 um pitch
with VDD and VSS in a checkerboard, centered on the core, which is the neutral choice because
each of the chip's instances lands differently against the chip's bump map. On the 282.1 x
201.4 um core that is 6 columns by 4 rows, 12 bumps for each rail. Each bump feeds every M9
strap of its net under its 16 um pad, at points one strap width apart along the length that the
pad covers, and the flow writes those points for sign-off from the final DEF. We also report the
drop with the array moved by half a pitch in x and y (25 bumps).

The limit is 3% of the supply at 1.25 times the workload power, so 2.4% (16.8 mV of 0.7 V) at
the workload power. Sign-off counts each macro's Liberty energy at the workload's activity plus
the specification's 4.45 mW for an entry macro and 1.67 mW for a count macro, which is the stricter
case, and we keep it.

.. list-table:: Loads at the workload power (sign-off power run of the previous RTL's layout)
   :header-rows: 1

   * - Load
     - Power
     - Current
   * - 16 entry macros, 16.72 x 84 um
     - 7.5 mW each
     - 10.7 mA each, 7.6 uA/um2
   * - 4 count macros, 8.36 x 28 um
     - 8.1 mW each
     - 11.6 mA each, 50 uA/um2
   * - Logic, clock tree and flops
     - about 33 mW
     - about 47 mA
   * - Total
     - 185 mW
     - 265 mA a rail, 22 mA a bump on average

The count macros set the grid. Together they draw 46 mA from a 41 x 56 um pocket north of the
keep-out, six times the entry macros' current per area. In the centered array the pocket has a
VDD bump over it and its nearest VSS bumps 50 um away, so VSS is the worst net.

.. list-table:: Drop budget for the worst node (VSS at a count macro, centered array)
   :header-rows: 1

   * - Part of the path
     - Budget
     - Measured (grid trial B)
   * - Bumps to the pocket over the M9 and M8 mesh
     - 12 mV
     - 11.7 mV (median of the pocket's filler cells)
   * - M8 to the macro's M4 bars (V7, M7, V6, M6, V5, M5, V4)
     - 3 mV
     - 2.1 mV (count macro 0 against the pocket)
   * - Rails of the cells beside the macros
     - 1.5 mV
     - 1.7 mV (macro clock buffer 0 against the pocket)
   * - Worst node
     - under 16.8 mV
     - 13.85 mV (1.98%)

The mesh budget fixes the M8 and M9 straps. With the straps covering a share f of a layer for
each net, the mesh acts as a sheet of 0.401 / f ohm a square, and the spreading drop around a bump
grows as the current times that sheet resistance. The previous straps of 1.6 um at 10.8 um
(f = 0.15, 2.7 ohm a square) fed from one 1.6 um point a bump gave 35 to 50 mV over most of the
core. The deck allows M8 and M9 up to 2 um wide with 1 um spacing, so we use 2 um straps at a
6 um pitch for each net (f = 0.33, 1.2 ohm a square), and feed each bump over its whole pad.

The count macros' own path would not meet its 3 mV with the core's M5 pairs every 5.4 um (one
or two pairs over a macro): at 11.6 mA the V4 cuts, the 0.12 um M5 straps and the five-row stacks
to M8 each drop several millivolts. Their grid has M5 straps every 0.54 um over the M4 bars
(15 crossings a bar for each net), M6 straps of 0.6 um every 3 um and M7 straps of 0.6 um every
2.7 um, joined to the M8 mesh. The first trial showed the rails of the clock and hold buffers
beside the macros running up to 4.4 um to the next M5 pair, 5 mV above their neighbours, so the
core's M5 pairs are aligned to lie 1 um and 1.4 um from the macros' inner edges.

The entry macros' path uses the core straps: about 42 crossings a macro for each net, 0.25 mA
each, about 3 mV from M8 to the M4 bars. The grid trials and their figures are in the run record
Power grid for the drop budget.

At CAM_DEPTH 40 the release run measured 1.60% on VDD and 2.04% on VSS (14.26 mV at a macro
clock buffer beside count macro 0) at 183.8 mW, and 1.61% and 1.40% with the array moved by half
a pitch. The release 1.1 run, with spares and decap, measured 1.53% and 2.05% (14.4 mV at a
clock buffer beside the count macros) at 182.8 mW, and 1.57% and 1.41% with the array moved.

Decoupling capacitance
----------------------

The static drop above is judged by sign-off. The droop within a clock cycle, when the clock tree
and the flops switch together, is not analysed: no dynamic drop analysis is run on this block.
We size the decap cells from the charge that the logic switches in one cycle instead, and place
them before detailed routing where that charge is drawn.

**Charge.** The release 1.0 sign-off power run measured 183.1 mW at the workload, of which the
macros take 151.6 mW. The logic and the clock tree take the other 31.5 mW (clock tree 5.9,
flops 13.6, combinational logic 11.9). At 0.7 V and 1.2 GHz that is 37.5 pC a cycle. The clock
tree and the flops (62% of it) switch within about a quarter of the cycle after the edge, the
combinational logic over the whole cycle, so the first quarter draws 0.62 x 37.5 + 0.38 x 37.5 / 4
= 26.8 pC. The bumps and the mesh deliver the average current, 9.4 pC in that quarter, so the
local capacitance must deliver 17.5 pC.

**Droop.** The slow corner's cells are characterized at 0.63 V, 10% below the nominal supply. The
static drop may take 2.4% at the workload power, so we allow 7.5% (52.5 mV) for the droop within
a cycle. This leaves the regulator's and the package's tolerance to the chip's own supply budget.

**Capacitance.** Holding 17.5 pC to 52.5 mV takes 333 pF. The circuit itself supplies part of it:
its nets carry 174.7 pF of wire and 146.3 pF of cell input capacitance (release 1.0 layout, typical
Liberty), of which 53.6 pF switches each cycle (31.5 mW / (0.7 V)^2 / 1.2 GHz). We count half of
the 267 pF that does not switch as decoupling, 134 pF, because each such node holds to one rail
through a conducting transistor. The macros' own supply capacitance is not known and is not
counted. The decap cells must give the other 200 pF. These are estimates.

**Cells.** A decap cell is a row of gate capacitors of three fins each. We take each three-fin
gate at half the input capacitance of the kit's smallest inverter (0.62 fF at TT for two such
gates), so DECAPx1 gives 0.62 fF and DECAPx10 6.2 fF in 0.32 um2 (19 fF/um2). 200 pF then takes
about 11,000 um2, some 60% of the free rows of the routed layout.

**Placement.** The flow's hook before detailed routing (``flow/decap.tcl``) weights every cell by
what it switches at the clock edge: the clock tree's leaf buffers and gates most, then the CAM,
the lookup and learning front ends with their hash units, the sub-tables with the entry compare
in the channels, the insert engine with the count stage, and the flops, then the rest. It sums
the weights in 5 um bins, sorts the free gaps of every row by the weight around them, and fills
them from the highest down with the widest decap cells that fit, until 200 pF is placed. The
router then sees the decap cells as placed cells, and filler cells of the neighbours' threshold
flavour fill the rest after routing. The gaps are small and many, so 200 pF fills about 95% of
them, and the coolest 5% (the far west corners and parts of the south pocket) get filler only.
Per area the map follows the free rows, because the hottest regions have the least room.

The timing ECO after detailed routing (``flow/eco_timing.tcl``) times the extracted wires, where
the global route could only estimate them. It first repairs setup to the ECO setup margin by
sizing and threshold swaps alone, with no gate copied and the clock tree left as it is: the
learning port's input paths, the worst of the first 1.1 layouts, gain their slack in the gates
ahead of their last mux. It then repairs hold: short scan hops into gated clock branches lost up
to 5 ps of hold to their routed wires. New, resized and moved cells need room in rows that are
nearly full, so it takes out the decap cells within 20 sites of each in its row, legalizes them
with every other cell locked, places the same capacitance again in the next gaps by weight, and
routes again every net whose cells or pins changed.

Release 1.0 did have decap cells, which its flow settings did not intend: the platform adds
decap cells of every threshold flavour to the filler list, and the filler step placed 45,159 of
them after routing, about 150 pF, wherever the gaps were. Its router and deck were clean. Release
1.1 states the filler list in full, so that only the planned decap goes in.

Spare cells
-----------

A later fix that changes only the metal layers needs cells already in the base layers. The fixes
that such an ECO makes on this block are small: a gate or two added to a control path (a stall
or a credit condition), an enable gated or inverted, a signal delayed by one cycle with a flop, a
mux put on a select, a compare bit corrected with an XOR, and a buffer for a long reconnection.
Each island holds enough for two such fixes of about four gates and one flop:

.. list-table:: One spare island
   :header-rows: 1

   * - Cells
     - Count
     - Used for
   * - ``INVx2``, ``BUFx2``
     - 2 each
     - inverting an enable or a select, buffering a long reconnection
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating a condition
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gated condition in one stage
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - inverting a bit under a condition, a compare bit
   * - ``AO22x1``
     - 2
     - a two-input mux, with a spare inverter on the select (the kit has no mux cell)
   * - ``SDFHx1`` (RVT)
     - 2
     - delaying a signal by one cycle, the design's own scan flop
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 2
     - the tie-low cells hold every spare input, the tie-high cell is a spare constant

The gates are LVT, because a late fix tends to sit in a path that is already timed tight, and the
flops are the RVT kind that the design uses. The islands lie on a 30 um grid over the core, so
the block has 61 to 63 islands of 19 cells (2.0: 61, 1,159 cells; 1.1: 63, 1,197 cells), about
145 um2, 1.5% of the placed cells and 0.26 points of utilization. Every register and every macro pin group must have an island centre within
25 um, so that a reconnection stays within a few global-route cells of the logic that it fixes.

The flow's hook after global placement (``flow/spares.tcl``) finds the islands by query. It takes
the cut rows as the standard-cell area, so no island lies on a macro or in the keep-out, and
estimates the routing demand from each net's bounding box (RUDY) in 4 um bins. Each grid point
gets an island at the spot of least demand within 12 um that keeps 8 um from the keep-out, never
in the busiest tenth of the block. The keep-out margin follows the 1.0 global route, whose tightest
gcells were at the keep-out's corners, where M2 to M4 are blocked. A grid point on a macro moves to
the nearest channel or band. Registers and pin groups left beyond reach get an island of their
own, at the nearest free spot outside the busiest tenth (11 at CAM_DEPTH 40).

Every input of a spare, the flops' clock, scan enable and scan input included, is tied to one of
its island's two tie-low cells. The flops are thus off the clock tree: on it they would add 126
sinks for the tree builder to balance and load its leaves, and they would be clocked flops outside
the chains. An ECO that uses a flop connects its clock to the nearest leaf net of its domain and
times it there. The spares are in no scan chain, and the chains stay 16, balanced within one flop.
Spare cells and their tie nets are marked dont_touch, so that repair, resizing and buffer removal
leave them in place, and the outputs are left unconnected. The list of spares (instance, cell,
centre and island) is written from the final layout and is a hand-off view.

Metal-only ECO (release 1.2)
----------------------------

Release 1.2 keeps the base layers of release 1.1 as made and fixes three defects and one test
gap in metal. The frozen design's RTL and scripts stay as they are, so ``make`` still builds the
1.1 database. The RTL and bench changes are patches (``eco/rtl.patch``, ``eco/bench.patch``) that
``make`` applies to a copy in ``build/eco/src``, and the layout change is a script on the routed
1.1 database (``eco/metal_eco.tcl``). Release 1.2 has its own sign-off configuration
(``signoff/colne_hte_eco.toml``), with the same limits, a frozen table and its own targets.

.. list-table:: Fixes
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - RTL change
     - Gates
   * - A deleted CAM key comes back when REBAL_IDLE is 0: the rebalancer starts while the delete
       is in the front end's hash stage, which the engine's idle signal does not see
     - The rebalancer runs only while REBAL_EN is set, no learning command is in the hash stage
       (``lrn_hashing``) and BIST is not active
     - NOR2, OAI21, NOR2 and INV in front of the one gate at which the rebalancer reads
       REBAL_EN
   * - A move begun before a BIST run lands after the clear
     - The same enable drops the rebalancer's search at the start of a run. A new register
       ``mv_abandon`` is set while BIST is active and a move is handed over, and cleared by
       ``mv_done`` and the core reset. The engine abandons a marked move as if a learning
       command were pending
     - A spare flop, NOR2, OAI21 and AO22 for its next state, and an AO22 (as AND) on the queue
       input of the AND gate that gives the engine ``~lrn_pending``
   * - A core reset after a finished run starts a new run while BIST_RUN is still set
     - The BIST_RUN synchronizer has no reset. The arm flop has no reset either; it is cleared
       by the end of a run with BIST_RUN still high, which is a normal end, and set while
       BIST_RUN is low
     - An INV beside the TAP's run flop drives the first stage in place of the AND with the
       reset; an INV replaces the second stage's NOR with the reset; INV and OAI21 form the arm
       flop's next state
   * - The write-enable inverter of eight entry wrappers is not observed by scan
     - None: the observed value keeps its polarity
     - An INV from the ``we_in`` net into the observation tree, in place of the inverter's
       input; one wrapper reads after its hold buffer instead. Seven wrappers already read the
       ``we_in`` net

Each fix takes its gates from the island nearest to the logic that it changes which still holds
every kind of gate that the fix needs, and the script records the choice and the distance. The
spare flop is clocked from the nearest leaf of the ungated ``clk`` branch that also clocks a flop
of one of the shortest chains, and goes into that chain behind that flop, so that the new shift
hop starts and ends on one leaf and the chains stay 16, within one flop of each other. The
frozen clock-tree check lists this one added sink as its exception.

The ECO changes 71 pin connections on 74 nets and uses 21 spare cells. We allow 90 changed nets
in the ECO's targets. No cell is added, removed, moved or resized, fill and decap included. The
fixes use no spare tie-high cell: it has no connection in the base layout, so a netlist written
from that layout leaves it out, and once connected it would count as an added cell.

The router rips up a whole net when one of its pins changes, and it moves neighbouring wires to
make room. Many nets that the fixes tap run on M5 to M7, so both would change upper masks. The
ECO therefore treats nets in two ways:

* A net that gains a pin, every new net, and a net that only loses a pin but has no wire above
  M4 (the tie nets of the islands used, the nets that the fixes bypass) is rerouted whole, in a
  session of its own in which every other net is held as special wiring with its shapes
  unchanged. Each signal that a fix reads is taken from a copy (a flop's output, a buffer or a
  hold buffer on its scan hop) whose wires lie on M1 to M4 only. The routed wiring is then
  spliced into the layout.
* A net that only loses a pin and has wires above M4 (seven observation tree inputs) keeps its
  wiring. Its wires on M1 and M2 that reach no remaining pin, and
  the vias up from them, are cut back (``eco/trim_def.py``). Wiring from M3 up stays as an open
  stub, so that its masks and its minimum areas stay as they were, and a via that loses its wire
  on a layer gets a patch within the metal that was cut.

The rerouted nets take M2 to M4 and reach the pins on M1, so M1 to M4 and V1 to V3 change, and
V4 up to M9, where the grid lies, keep the masks of release 1.1. A trial with M5 allowed used it
for about a quarter of the new wiring, and the run with M4 as the top layer routed clean, so M5
stays frozen. The flow's final report and GDS steps run on the result as the flow variant
``eco``.

No buffer or sizing is possible, so each new path rests on the spares' drive and their routes.
The gates are LVT, each fix's island lies 5 to 17 um from the logic that it changes, and every
new path starts at a register. The record of
release 1.2 gives the slack of every path through the ECO's nets in each mode and corner.

Speed grade of 1,333 MHz (release 2.0)
---------------------------------------

Release 2.0 is the same slice with the core and BIST clock at 750 ps, a drop-in for the 1.2 GHz
part of release 1.2. The outline, the keep-out, the pin edges, every pin's position, layer and
order, the port budgets in ps and the test clocks are those of 1.2. The lookup path and its 6
cycles are unchanged; a learning command is answered one cycle later. The layout is new: new base layers from the RTL, with the 1.2 fixes folded into it. The
pins come from a list generated from the 1.2 layout (``flow/pin_list.txt``), which the IO
placement hook applies and ``make check-pins`` compares with the layout.

Budgets
~~~~~~~

A register-to-register path has 750 ps less the 25 ps setup uncertainty, the flop's clock to
output (about 60 ps at SS) and its setup (15 to 28 ps), so about 640 ps of logic and wire. The
ports keep their outside share in ps, so the inside share shrinks by the whole 83 ps.

.. list-table:: Worst placed setup slack by class at SS (placement parasitics, ideal clocks; run ``flow4``)
   :header-rows: 1
   :widths: 34 46 20

   * - Class
     - Worst path
     - Slack
   * - Rebalancer (state into the move entry)
     - ``u_rebal.state`` to ``u_rebal.mv_key``
     - +28.7 ps
   * - Lookup bucket into the macro address
     - ``u_lookup.l1_bucket`` to ``u_sub2.u_ram_b1s1`` ``addr_in``
     - +29.4 ps
   * - Lookup front end (bucket hash)
     - ``u_lookup.l0_key`` to ``u_lookup.l1_bucket``
     - +32.6 ps
   * - Count stage
     - ``u_engine.u_count2`` read data to ``u_engine.dec_wr_bucket``
     - +34.9 ps
   * - APB registers (counters)
     - ``u_apb.counter_q`` carry
     - +35.6 ps
   * - CAM search
     - ``u_cam.search_step`` to ``u_cam.cs_match``
     - +39.5 ps
   * - Learning queue
     - ``u_learn.in_key`` to ``u_learn.queue``
     - +42.5 ps
   * - BIST controller
     - ``u_mbist.cycles_q`` carry
     - +44.8 ps
   * - Maintenance read compare
     - macro read data to ``u_sub2.mnt_rd_match``
     - +49.3 ps
   * - Learning port out
     - ``u_engine.lrn_rsp_valid`` to ``lrn_rsp_valid``
     - +56.9 ps
   * - Engine CAM allocation
     - ``u_engine.dec_cam_index`` to itself
     - +57.0 ps
   * - Learning port in
     - ``lrn_valid`` to ``u_learn.ready_q``
     - +59.7 ps
   * - BIST compare of macro read data
     - macro read data to the collar's ``fail_q``
     - +61.7 ps
   * - Entry compare
     - ``u_sub3.l3_key`` to ``u_sub3.l4_action``
     - +71.6 ps
   * - Result merge
     - to ``u_merge.res_action``
     - +99.3 ps
   * - Lookup request in
     - ``lkp_tag`` to ``u_lookup.l0_tag``
     - +106.7 ps
   * - Result out
     - ``u_merge.res_tag`` to ``res_tag``
     - +164.0 ps

In releases 1.x the clock tree, routing and extraction took 18 to 21 ps between placement and
sign-off, and the timing ECO after routing gave back about 4 ps. We aimed for at least 25 ps at
placement and took the classes under it apart first. The final layout places at +40.2 ps and
signs off at +32.6 ps, so routing took 7.6 ps with the ECO's repair.

RTL changes
~~~~~~~~~~~

The lookup path keeps its 1.2 cycles, which the bench checks. At 750 ps the
first placement of the folded 1.2 RTL had a worst slack of -101 ps, in five classes. Each was
cut in the RTL:

* **Learning port.** ``lrn_valid`` reached the key register's load enable, the rebalancer's state
  and the engine's move decision through about ten cells, with 308 ps of budget (-101 ps), and
  ``lrn_ready`` was made from the queue count, the clear and the BIST state (-44 ps). Every
  learning input now goes into a port register, and ``lrn_ready`` comes from a register that
  counts the commands in the port stage, the input stage and the queue for the next cycle (at
  most two waiting to be decided, as before). It is gated only by ``rst_n``, because the core reset's buffer
  tree put it 7 ps late. The rebalancer and the engine see an offered command one cycle later.
  A command takes one more cycle to its response; the insert interval at full lookup load stays
  near 2.6 cycles.
* **Rebalancer.** The round-robin choice over the 40 CAM entries fed its own pointer in the same
  cycle (-49 ps). The choice is now registered and used one cycle later; an entry deleted in that
  cycle is caught when it is read. The move entry's load enable no longer waits for the bucket
  evaluation, which is never set in that state.
* **Maintenance read.** The macro read data passed the bank select before the 104-bit key
  compare (-44 ps). Each sub-table now compares both banks and selects after the compare.
* **APB request.** The core's request synchronizer leaves reset at the asserted level (see
  Resets below).
* **Write-enable observation.** Release 1.2 made the inverter in front of eight entry macros'
  ``we_in`` observable with spare cells, a fix in the netlist, not in the RTL. On the new base
  layers synthesis drove the pin of 11 of the 16 entry macros from a gate that only the macro
  read. Each wrapper now drives ``we_in`` through a kit buffer (``pin_buffer``) whose output net
  the observation flops read, and the flow holds that buffer and its net against repair.

The count stage stays one cycle, as the requirements fix it: count read, two levels of merge,
four-way minimum and choice; it was the worst path of the first 2.0 layout at sign-off (+28.9 ps).

Resets
~~~~~~

The minimum core reset stays 24 ``clk`` cycles, as the locked bench applies it; at 750 ps that is
18 ns. In 1.x the 24 cycles rested on 20 ns for the APB side: four ``pclk`` periods for the
slave to see the core reset through its synchronizer, end a pending access with an error and
drop its request before the core leaves reset. The design no longer needs that. The core's
request synchronizer resets to the asserted level, so a request still in it from before the
reset cannot arm the core, and only a request seen low after the release does. What is left is
the slave's view of the reset: the core must stay in reset, its two-cycle release included,
until the slave's two-flop synchronizer has seen it, or a request that the slave raises just
before it sees the reset is served by a core that has already left it, and then answered with an
error. That is two ``pclk`` periods (10 ns), about 11 ``clk`` cycles at 750 ps. ``make reset-apb``
sweeps a write against a 24-cycle reset at every ``pclk`` phase in 50 ps steps; the design passes
it, and passes down to 11 cycles (it fails at 10). The old synchronizer passes at 24 cycles too,
because the slave drops its request within 15 ns and the core samples it no earlier than
19.5 ns after the fall, and fails from 17 cycles down, which ``make reset-apb-bad`` shows.

Bench timing across the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench counts in ``clk`` edges, while a TAP action takes a fixed time in ``tck`` periods
(20 ns) and an APB access about six ``pclk`` periods (30 ns). The BIST runs held the table from
400 ``clk`` cycles after the start of the TAP write of BIST_RUN, 300 ns at 750 ps, but the write
takes 16 ``tck`` periods, 320 ns, so at 750 ps every design failed them. The window now counts
from the ``tck`` edge at which the TAP updates BIST_RUN: lookups sampled from the fourth ``clk``
edge after it must miss, the bound that the interface specification gives, at any ratio. Through
the write the bench looks up keys in the table, the CAM's first, because the CAM is the last to
be held. A start one cycle late, as a late synchronizer stage gives it, passes, and two cycles late
fails (``make bist-window-bad``). A start before the update fails only from about eight cycles
early, because the model takes the clear when the write returns (``make bist-early-probe``,
review G10).

Every other wait of the bench that counts ``clk`` cycles across a TAP or APB action was read
from its tasks, with the period at which it stops holding. None fails at 750 ps or 833 ps, so
none was changed:

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - Task (run)
     - What is counted
     - Stops holding
   * - ``test_bist_move``, odd starts (``rebal_moves``)
     - The last filler command is stopped up to 113 cycles after the ``tck`` edge that starts the
       update sequence, and must be answered before the run starts 110 ns later
     - Above 0.91 ns (fails; seen at 0.95 ns)
   * - ``test_full``, three moves (``full``)
     - MOVE_COUNT must reach 3 within 700 APB reads, 21 us, while a scan can take about 17,000
       cycles
     - Above 1.24 ns (fails; seen at 1.6 ns)
   * - ``bist_wait_end`` (``bist``, ``bist_reset``, ``bist_commands``, ``reset_transfer``)
     - The run and its clear, about 3,200 cycles, within 200 STATUS reads
     - Between 1.9 and 2.5 ns (fails; seen at 2.6 ns)
   * - ``test_bist_queue`` (``bist_commands``)
     - The command stream starts 67 to 90 cycles after the ``tck`` edge that starts the update
       sequence, so that it straddles the start 110 ns later
     - Outside about 0.5 to 1.27 ns (passes without testing the start)
   * - ``test_reset_transfer``, ``trst_n`` and ``rst_n`` offsets (``reset_transfer``)
     - Offsets of 0 to 35 cycles count from the falling ``tck`` edge in Update-DR, 10 ns before
       the update, so at 750 ps the first 14 (13 at 833 ps) come before it and the ``trst_n``
       points among them find no run
     - Below 0.31 ns (no offset after the update)
   * - ``test_bist_reset_after`` (``bist_commands``)
     - A 4,000-cycle watch on ``lrn_ready`` beside two reads and a BIST_STATUS read of 3.8 us
     - Ends before the TAP read below 0.96 ns, both periods included; no false result
   * - Aborts in ``test_bist_reset``, ``test_bist_move`` and ``test_bist_queue``
     - A TAP write or reset after a wait of 150 to 1,060 cycles must land inside the run
     - Below 0.16 ns (the run ends first)
   * - ``test_reset_transfer``, ``rst_n`` across a write
     - 96 offsets must cover the 27.6 ns write
     - Below 0.29 ns
   * - ``test_regs``
     - STATUS is read 60 cycles after ``rst_n`` rises and must show INIT_BUSY
     - Below 0.46 ns
   * - ``wait_ready`` before APB accesses, ``test_reset_mid``, the queue's 5,000-cycle timeout
     - Clears of at least 250 cycles or resets of 240 cycles against one APB access
     - Below 0.12 ns

The break points are computed from the tasks and the RTL; those marked as seen were run on the
bench before the window changed. The three BIST runs pass on the RTL from 0.6 to 1.5 ns with
seeds 1 to 3 (record of the BIST window).

Flow
~~~~

* **Port reference.** The constraints choose the register nearest the mean clock arrival when
  they are read. The clock tree repair, the global route and the timing ECO now read them only
  after their parasitics are in (the ECO after the extraction), so the flow times the ports
  against the register that sign-off would choose. On the first 2.0 layout the flow's worst
  learning-input path was +30.1 ps and sign-off's +29.9 ps; in 1.1 the flow was 8 ps kinder.
* **Clock tree.** The tree builder spends skew up to its limit (``-max_skew 30``): its own skew
  comes out at 28 to 32 ps whenever balancing costs timing, and routing adds 12 to 23 ps. In 1.0
  the tree happened to land at 18.5 ps. The spread is in the gated branches of the CAM: each of
  the 40 entry gates drives 127 flops spread over the CAM region, and the gates sit at depth 3 or
  4 of the tree, so the entries' mean arrivals differ by up to 23 ps. A limit of 20 ps gives a
  tree of 21.7 ps and 37.0 ps in the own check at SS after routing, but 12 ps less setup slack and
  760 more hold buffers at the tree (run ``flow6``), so 2.0 keeps 30 ps. On the final layout the
  tree is 30.5 ps and sign-off measures 37.3 ps against the 60 ps target.
* **Global route.** Detailed routing should start with no gcell edge over the reserve. The first
  global route ends at 15 edges one track over it, but the repairs after it add some 3,200 hold
  buffers and 9,000 resizes, whose nets are routed incrementally, and it ends at 53 edges, each
  one track over, all with free tracks left (31 on the final layout). Four attempts did not clear
  it (see the record).
  The hold buffers cause it: with them placed before the stage's own route, that route itself
  ends at 62 edges. Detailed routing finishes with no violation.

Power and decap
~~~~~~~~~~~~~~~

The macros' Liberty energy with the specification's 4.45 and 1.67 mW per macro gives 204.3 mW at
the workload (sign-off power run of the first 2.0 layout), of which the macros take 168.3 mW and
the logic and clock tree 36.0 mW (clock tree 6.8, flops 15.4, combinational logic 13.8). The
static drop is 1.60% on VDD and 2.19% on VSS against 2.4% (final layout: 203.6 mW, 1.86% and
2.19%), with the grid and bumps of 1.x; the
1.1 drop of 2.05% on VSS at 182.8 mW, scaled with the power, would have been about 2.28%. The
macros' power grew with the clock (151.6 to 168.3 mW), the logic's a little more.

The decap is derived again from the charge per cycle, as in the section Decoupling capacitance.
The logic and clock tree switch 36.0 mW / 0.7 V / 1,333 MHz = 38.6 pC a cycle. The clock tree and
the flops are 62% of it, so the first quarter of the cycle draws 0.62 x 38.6 + 0.38 x 38.6 / 4 =
27.5 pC, and the bumps deliver the average, 9.7 pC, in that quarter; the local capacitance must
deliver 17.9 pC, which takes 340 pF at the 52.5 mV allowance. Of the circuit's own 162 pF of wire
and about 147 pF of pin capacitance, 55 pF switches each cycle, and we count half of the rest,
127 pF. The decap cells must give 213 pF; the flow places 215 pF (1.x: 200 pF). These are
estimates, and no dynamic drop analysis is run.

Power recovery at 1,333 MHz (release 2.2)
-----------------------------------------

Release 2.1 takes 203.6 mW at the workload (TT, sign-off power run of its release). Release 2.2
takes the macros' clock energy in their idle cycles, on new base layers of the same grade, and is
a drop-in for 2.1: the same pins, outline, macro places, grid, bumps and spare islands' scheme,
the same function and cycle behaviour, and the TAP's 2.1 update edge.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits the 2.1 sign-off's power report (``power/instances.tsv``)
by class and unit. The macros' clock pins dominate. The kit's macro Liberty charges 1.345 pJ on
each edge of every clock pin, enabled or not, which is 3.59 mW for each of the 24 pins at 750 ps.

.. list-table:: Release 2.1 at the workload (TT)
   :header-rows: 1
   :widths: 50 15 35

   * - Part
     - mW
     - Split
   * - The specification's fixed macro figure
     - 77.88
     - 16 x 4.45 and 4 x 1.67
   * - Macros' Liberty power
     - 90.38
     - clock pins 86.08 (entry 57.39, count read 14.35, count write 14.35); the rest 4.30
   * - Clock tree
     - 6.40
     - shared trunk 4.26, the units' branches 2.14
   * - Flops
     - 15.34
     - lookup front 3.91, sub-tables 6.15, engine 1.51, CAM 1.09, learning 1.08, others 1.6
   * - Combinational logic
     - 13.61
     - repair and port buffers 5.59, CAM 2.47, sub-tables 4.08, others 1.47
   * - Total
     - 203.61
     - sign-off's figure

``make power-activity`` runs the bench with ``tests/cases/power/macro_activity_monitor.sv``
bound into the sub-tables and the engine, and counts the cycles in which each macro port is
addressed and in which its gate's enable would be high. In the workload run (25,425 cycles) an
entry macro is addressed in 49 to 51% of the cycles and its enable is high in 50 to 55%; a count
macro's read port is addressed in 14.6% and enabled in 24.5%, its write port in 3.0 to 6.2%.
In the BIST run the entry macros are enabled in 64 to 70% of the cycles, including the setup
around the runs. No port was addressed while its enable was low, in any run.

Macro clock gates
~~~~~~~~~~~~~~~~~

Each macro clock pin is driven through a clock gate of its own (``u_macro_gate`` in the entry
wrapper, ``u_read_gate`` and ``u_write_gate`` in the count wrapper). The gate's enable is a
superset of the macro's own enable, built from registers within two or three gates:

- entry macro: the sub-table clear, the lookup stage's valid with its bank bit, a queued
  request at the head of the maintenance queue for that bank (and for a write, that slot), and
  the collar's registered BIST command;
- count read port: a command in the read stage that is not a delete, the rebalancer's granted
  scan read of that sub-table, and the collar's BIST read within the first 64 words;
- count write port: the count write or the count clear (already registered), and the collar's
  BIST write within the first 64 words.

The reuse tag compare, the grant and the count stage's credit stay on the macros' own enables
only, because they come through compares that leave no time for the gate's setup (review P1).
The enable joins the collar's input observation, so scan sees a stuck enable, and the gates are
test-enabled by ``scan_en`` as every other gate. A macro whose clock stops holds its read data,
as it does when clocked without an access, so the gating is not seen at the ports.

**Estimate.** The saving is each pin's clock energy times the share of cycles in which its enable
is low: 27.4 mW for the entry macros, 10.8 mW for the count read ports and 13.7 mW for the count
write ports, 52.0 mW in all, less about 0.05 mW for the 24 gates. The workload's power would fall
to about 151.7 mW. Gating on the macros' own enables would save 54.6 mW, so the registered
superset keeps 95% of what is possible. The specification's fixed figure stays as it is, since it
does not follow the activity.

**Tree.** The flow hangs each macro on its own BUFx12f beside the pin, fed from the nearest leaf's
input net, because the pin takes 25 fF. The gate goes into that branch: ``flow/cts_prepare.tcl``
takes each macro's gate off the clock net before the tree is built, and ``flow/cts_repair.tcl``
places it beside the pin with the buffer between it and the pin, and feeds it from the net one
level above the nearest leaf, so that the gate's delay takes the place of that level. The gate is
swapped to the kit's fast ICGx2. Each count macro pin now has its own buffer, where 2.1 shared one
between the two pins. ``make macro-clock-pins-cts`` and ``make macro-clock-pins`` report each pin's
arrival and slew at SS and its gate's enable slack, against 2.1's when ``MACRO_PINS_BASE`` names
a 2.1 build.

The rest of the power
~~~~~~~~~~~~~~~~~~~~~

The power breakdown of 2.1 shows 5,907 flops clocked in every cycle (12.4 mW), of which 2,251
change their output in fewer than 1% of the cycles (3.2 mW): BIST, CAM bookkeeping, APB
counters, rebalancer, engine and learning stages that load only on an event. Each group goes
behind a clock gate whose enable is its load condition or a registered superset of it, with the
load condition kept inside the register's process and the reset in the enable where the
register has one. Register values are unchanged in every cycle of the twelve runs (compared
signal by signal against the ungated RTL). The estimate for each is the clock-pin power of its
flops times the share of cycles in which its gate is off, less about 2 uW a gate.

.. list-table:: Register gating and bus changes, estimated from the 2.1 figures
   :header-rows: 1
   :widths: 52 12 10 12

   * - Change
     - Flops gated
     - Gates
     - mW saved
   * - BIST controller and the 20 collars' command and compare registers, on a registered
       ``bist_busy``
     - 594
     - 22
     - 0.91
   * - CAM valid bits, count, search walk, read-out and match stages
     - 505
     - 5
     - 0.75
   * - APB event counters (low bits on each event, high bits on a carry), response and control
     - 298
     - 17
     - 0.43
   * - Rebalancer move registers and tried set
     - 193
     - 2
     - 0.29
   * - Engine registers loaded on events (count clear, CAM allocation, delete search, moves)
     - 115
     - 4
     - 0.16
   * - Sub-table clear sequencers
     - 36
     - 4
     - 0.05
   * - Engine read, compare, decision, last count write and response stages
     - 632
     - 5
     - 0.76
   * - Learning front end's port and input stages and the queue's second entry
     - 447
     - 3
     - 0.59
   * - Entry macros' write data held at zero unless a write to that macro is at the queue head
     - none
     - none
     - 0.13
   * - Total
     - 2,820
     - 62
     - 4.1

The entry macros' address bus costs about 0.24 mW, and only 0.075 mW of it could be saved, with
64 flops on the lookup's address path, so it stays. The count macros' buses cost 0.02 mW.

Decap
~~~~~

The decap is derived again from the charge per cycle, as in the section Decoupling capacitance,
from the first sign-off power run of the gated layout (before the changes below): the logic and
clock tree take 35.1 mW (clock tree 6.2, flops 15.5, combinational 13.4), 37.6 pC a cycle at
0.7 V. The clock tree and the flops are 62% of it, so the first quarter of the cycle draws
0.62 x 37.6 + 0.38 x 37.6 / 4 = 26.8 pC, and the bumps deliver the average, 9.4 pC, in that
quarter; the local capacitance must deliver 17.4 pC, which takes 332 pF at the 52.5 mV
allowance. The extracted wires carry 188.9 pF (2.1: 171.3 pF by the same sum), and we take the
pin capacitance as 2.0's 147 pF, not measured again; 53.7 pF of it switches each cycle, and we
count half of the rest, 141 pF. The decap cells must give 191 pF; the flow places 195 pF
(2.0 and 2.1: 215 pF). The macros' clock energy is left out here as in every earlier derivation,
since it is drawn inside the macros. The register gating above took the logic and tree to
30.3 mW in the release candidate's sign-off (sign-off's wire capacitance 174.7 pF), for which the
same method asks 119 pF; the 195 pF placed are kept, 76 pF more than that. These are estimates.

Test modes
~~~~~~~~~~

BIST runs March C- on all twenty macros at once and keeps every entry macro busy, so after the
gating it is the mode of highest power. Its power and static drop come from sign-off's own power
and ir checks on a second configuration of the same level, ``signoff/colne_hte_1333_bist.toml``,
with the bist mode and the bench's run ``test=bist`` as the workload, windowed on the first BIST
run (``make bist-power-window`` checks the window against the run), against the same limits.
Scan shift and capture at 100 MHz are estimated from the logic's charge per cycle.

Port timing budgets
-------------------

Every input port is sampled by a register at its edge, and every output port is driven by a
register at its edge with only a buffer between. The budgets count from the mean clock arrival
at these registers, so the clock insertion delay cancels.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 40

   * - Ports
     - Period
     - Outside
     - Inside
     - Inside covers
   * - ``lkp_*`` in
     - 750 ps
     - 333 ps
     - 392 ps
     - input buffer, wire to the west-edge register, setup
   * - ``res_*`` out
     - 750 ps
     - 333 ps
     - 392 ps
     - clock to output, buffer, wire to the east-edge pin
   * - ``lrn_*`` in and out
     - 750 ps
     - 417 ps
     - 308 ps
     - as above, north edge
   * - ``apb_*``
     - 5 ns
     - 2.5 ns
     - 2.475 ns
     - as above, south edge
   * - ``tap_tms``, ``tap_tdi``
     - 20 ns
     - 9 ns
     - 10.975 ns
     - as above, south edge
   * - ``tap_tdo``
     - 20 ns
     - 9 ns
     - 0.975 ns
     - launched at the falling edge, so half a period less; 0.475 ns in the scan modes
   * - ``scan_*`` (scan modes)
     - 10 ns
     - 4.5 ns
     - 5.475 ns
     - as above, south edge

"Inside" is the period less the outside share and the 25 ps setup uncertainty. The learning
port's neighbour is farther away, so it gets 417 ps, more than half the period at 750 ps. Every
learning input therefore goes straight into a register, and ``lrn_ready`` is a register too (gated
only by the reset port), so the command queue's room is computed a cycle ahead.
