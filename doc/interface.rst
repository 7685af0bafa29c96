Colne-HTE interface specification
=================================

Colne-HTE is one slice of an exact-match flow table. A 104-bit flow key is looked up in four
d-left sub-tables and a flop-based overflow CAM, and the block returns a hit flag and a 23-bit
action. A learning unit inserts and deletes entries, and a background rebalancer moves entries
between their candidate places. Configuration and counters are on APB, and production test is
reached through scan ports and an IEEE 1149.1 TAP.

This document states what is seen at the ports and registers. It is the reference for the
testbench and its reference model. A cycle is one period of ``clk`` unless another clock is
named. "Edge" means a rising edge of the clock named.

Release 2.2 is a drop-in for 2.1: the same ports, the same function and cycle behaviour at
every port and register, and the TAP's updates at the falling ``tck`` edge of 2.1. Its clock
gating is not seen at the ports or registers, so everything below holds for both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1,333 MHz (750 ps)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``tck``
     - in
     -
     - TAP clock, 50 MHz, asynchronous to ``clk`` and ``pclk``
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``lkp_valid``
     - in
     - clk
     - Lookup request valid. There is no ready: a request is taken in every cycle.
   * - ``lkp_key[103:0]``
     - in
     - clk
     - Lookup key
   * - ``lkp_tag[7:0]``
     - in
     - clk
     - Tag returned with the result
   * - ``res_valid``
     - out
     - clk
     - Result valid, one cycle per request
   * - ``res_tag[7:0]``
     - out
     - clk
     - The request's tag
   * - ``res_hit``
     - out
     - clk
     - The key was found
   * - ``res_action[22:0]``
     - out
     - clk
     - The entry's action on a hit, zero on a miss
   * - ``lrn_valid``
     - in
     - clk
     - Learning command valid
   * - ``lrn_ready``
     - out
     - clk
     - The block takes the command at this edge
   * - ``lrn_op[1:0]``
     - in
     - clk
     - 0 insert, 1 delete, 2 and 3 reserved
   * - ``lrn_key[103:0]``
     - in
     - clk
     - Key of the command
   * - ``lrn_action[22:0]``
     - in
     - clk
     - Action of an insert
   * - ``lrn_rsp_valid``
     - out
     - clk
     - Response valid, one cycle per command, no back-pressure
   * - ``lrn_rsp_status[2:0]``
     - out
     - clk
     - Response status (see below)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - pclk
     - APB control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB address and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB read data, ready and error
   * - ``tap_tms``, ``tap_tdi``
     - in
     - tck
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - tck
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - all
     - Scan shift enable
   * - ``scan_in[15:0]``
     - in
     - all
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - all
     - Scan chain outputs

Ports are on these edges of the block: lookup west, results east, learning north, and APB, TAP,
scan, clocks and resets south.

Table organization
------------------

The table holds four sub-tables of 512 buckets, each bucket two slots. An entry is
``{valid, action[22:0], key[103:0]}``. Sub-table ``s`` places key ``K`` in bucket
``h_s(K)``: the low nine bits of a CRC-16 of ``K``, fed most significant key bit first, with an
initial value of zero, no reflection and no final XOR. The polynomials are:

.. list-table::
   :header-rows: 1

   * - Sub-table
     - Polynomial
   * - 0
     - 0x1021
   * - 1
     - 0x8005
   * - 2
     - 0x3D65
   * - 3
     - 0x8BB7

The overflow CAM holds ``CAM_DEPTH`` entries (40 in this build; see the plan). A key can
therefore be in nine places: two slots in each of its four buckets, or the CAM.

Lookup
------

A request is taken in every cycle in which ``lkp_valid`` is high at the edge. Its result appears
exactly six cycles later: if the request is sampled at edge ``n``, ``res_valid`` is high in the
cycle that follows edge ``n+6``, with the request's tag. Results leave in request order, one per
request, and a lookup is never stalled. Other lookups, learning commands and moves never change
the latency.

``res_hit`` is 1 when a valid entry with an equal key is in one of the key's buckets or in the
CAM. When several copies exist, the action is taken from the first in this order: sub-table 0 to
3, slot 0 before slot 1 in a bucket, then the CAM entry with the lowest index. On a miss
``res_action`` is zero.

Lookups are answered as misses (``res_valid`` high, ``res_hit`` low) while the table is cleared
after a core reset, and from the start of a BIST run until the clear that follows it ends
(``STATUS.INIT_BUSY`` or ``STATUS.BIST_ACTIVE`` set).

Learning port
-------------

A command is taken at an edge where ``lrn_valid`` and ``lrn_ready`` are both high. The learning
unit may drive ``lrn_valid`` in any cycle and must hold the command until it is taken.
``lrn_ready`` does not depend on ``lrn_valid``: it comes from a flop, gated only by ``rst_n``,
and every command input goes straight into a flop. Every command gets exactly one response, and
responses leave in command order. A response is given only after every table and count write of
its command has landed. At most six commands are taken and not yet answered.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - INSERTED
     - The entry was written to a bucket
   * - 1
     - INSERTED_CAM
     - All four buckets were full; the entry was written to the CAM
   * - 2
     - FULL
     - All four buckets and the CAM were full; nothing changed
   * - 3
     - DELETED
     - At least one copy of the key was removed
   * - 4
     - NOT_FOUND
     - A delete found no copy; nothing changed
   * - 5
     - BAD_OP
     - Reserved ``lrn_op`` value; nothing changed

Insert
~~~~~~

An insert does not search for the key. It takes the key's four buckets and their occupancy
(the number of valid slots, 0 to 2) as left by every earlier command and move, picks the bucket
with the lowest occupancy, the lowest sub-table on a tie, and writes the entry to the lowest free
slot there. If all four buckets hold two entries, the entry goes to the lowest free CAM entry
(INSERTED_CAM). If the CAM is full too, the status is FULL.

Inserting a key that is already present is an error of the learning unit, but it is defined: both
copies stay and one delete removes both; from the edge that takes the second insert until the
second edge after the response of the delete that removes them, a lookup may return either
copy's action.

Delete
~~~~~~

A delete removes every copy of the key from its four buckets and the CAM and answers DELETED,
or NOT_FOUND when there was none. A delete is ordered after every earlier command: it sees every
earlier insert, and no later command is decided before its invalidations have landed.

Ordering
~~~~~~~~

Commands on one key take effect in the order they were taken; across keys, a lookup inside two
commands' windows may see the later change first. For a lookup and a command on the same key:

* a lookup sampled at or before the edge that takes a command sees the old state;
* a lookup sampled at the second edge after the edge that registers the command's response
  (``lrn_rsp_valid`` high), or later, sees the change;
* a lookup sampled between the command being taken and its response may see either the old or
  the new state, and sees each key in exactly one of them (copies of a duplicate insert: see
  Insert);
* a lookup is never answered with a miss for a key that is present throughout, even while a
  move of that key is in progress.

The following cases have fixed outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two inserts back to back to one bucket or one count word
     - The second sees the first's occupancy; two inserts to an empty bucket of sub-table 0 fill
       slot 0 then slot 1, a third goes to the next least-loaded bucket (keys whose other buckets
       hold one entry each)
   * - Delete of a key with an insert of the same key still pending ahead of it
     - The insert lands first; the delete then removes it and answers DELETED
   * - Insert of a key right behind its delete
     - The delete's invalidations land first; the insert then takes a free slot, and the key is
       present afterwards
   * - Delete of an absent key followed at once by its insert
     - NOT_FOUND, then INSERTED or INSERTED_CAM; the key is present afterwards
   * - Duplicate insert
     - Both copies stay; see Insert
   * - Table and CAM full
     - FULL, in order behind the responses of earlier commands
   * - A learning command while a move is in progress
     - If the move has written nothing yet it is abandoned and the command goes ahead; otherwise
       the command waits until the move has finished. Either way the command's outcome is that of
       the table as the finished or abandoned move left it.

Rate
~~~~

``lrn_ready`` falls when two commands are waiting to be decided (the queue holds two, counted
from the edge that takes them), and stays low while the table is cleared, during BIST and while
the core is in reset. It follows the queue, the clear and BIST one cycle late, because it comes
from a flop.

Writes to a bucket use a cycle in which the lookup of that cycle does not read the bucket's bank
(bank = bucket bit 8). A lookup whose bucket in a sub-table equals one of the last two distinct
buckets that lookups read there, with no write to it since, reads no bank. With this:

* random lookup keys leave each bank idle about half the time, and the port takes an insert every
  four cycles or faster;
* one repeated flow, or two alternating flows, read no bank after their first lookups, and inserts
  go at the same rate;
* lookups that read one bank of a sub-table with a different bucket in every cycle leave no cycle
  for a write to that bank. Such a write waits, and ``lrn_ready`` falls when the queue is full,
  until the lookup stream leaves a cycle free. No result is delayed. This is the worst case.

Rebalancer
----------

When ``CTRL.REBAL_EN`` is set, the rebalancer moves entries while the learning port is idle. A
move starts only when no learning command has been offered for ``REBAL_IDLE`` cycles and every
earlier command has been answered. It moves a CAM entry to one of its key's buckets that has a
free slot (the least-loaded, lowest sub-table on a tie), or the slot-1 entry of a full bucket to
another of its key's buckets that is empty. The copy is written first and the original is
invalidated only after the copy has landed, so a lookup finds the key throughout. A move changes
no action, response status or counter other than ``MOVE_COUNT``. A move of a CAM entry frees
that CAM entry. The search alternates: after a pass over the CAM that finds no move it scans the
buckets, so every legal move is made while the port stays idle, whatever CAM entries cannot move.
After
each change of the table every CAM entry and every full bucket is tried once, at about 9 and
12 cycles an attempt, so a possible move is made within 2,048 x 12 + ``CAM_DEPTH`` x 9 idle
cycles (about 25,000 with every bucket full). If ``REBAL_EN`` is cleared, or ``REBAL_IDLE``
raised, while a move is in progress, the move finishes, or is dropped before it writes anything.

APB
---

The APB port follows AMBA APB (APB3 with ``pready`` and ``pslverr``). Every access waits for the
core: ``apb_pready`` stays low in the access phase until the core clock domain has acknowledged,
which takes about 5 ``pclk`` cycles (7 back to back). ``apb_prdata`` is valid, and ``apb_pslverr`` given,
in the cycle with ``apb_pready`` high. An access completes with ``apb_pslverr`` set and no effect
when:

* the address is not in the map below, or ``paddr[1:0]`` is not zero;
* it writes a read-only register;
* the core clock domain is in reset (see Resets).

Registers are 32 bits. Unlisted bits read as zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4854_4501
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - bit 0 REBAL_EN: rebalancer enabled
   * - 0x008
     - REBAL_IDLE
     - RW
     - 0x0000_0020
     - bits 7:0: idle cycles of the learning port before a move may start
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0001
     - bit 0 INIT_BUSY, bit 1 BIST_ACTIVE, bit 2 CAM_FULL, bits 15:8 CAM_USED (valid CAM
       entries two cycles earlier)
   * - 0x010
     - LOOKUP_COUNT
     - RO
     - 0
     - Results given
   * - 0x014
     - HIT_COUNT
     - RO
     - 0
     - Results with ``res_hit`` set
   * - 0x018
     - INSERT_COUNT
     - RO
     - 0
     - Responses INSERTED or INSERTED_CAM
   * - 0x01C
     - SPILL_COUNT
     - RO
     - 0
     - Responses INSERTED_CAM
   * - 0x020
     - FULL_COUNT
     - RO
     - 0
     - Responses FULL
   * - 0x024
     - DELETE_COUNT
     - RO
     - 0
     - Responses DELETED
   * - 0x028
     - NOT_FOUND_COUNT
     - RO
     - 0
     - Responses NOT_FOUND
   * - 0x02C
     - MOVE_COUNT
     - RO
     - 0
     - Moves finished
   * - 0x030
     - COUNTER_CLEAR
     - WO
     - 0
     - Writing bit 0 as 1 clears the eight counters; reads as zero
   * - 0x034
     - BIST_CYCLES
     - RO
     - 0
     - Core cycles from the start of the last BIST run to its end

Counters are 32 bits and wrap. A counter counts at the cycle of the result or response that it
counts. A read returns the value at the cycle in which the core domain takes the access, and a
counter event in the same cycle as COUNTER_CLEAR is lost.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. Test-Logic-Reset, by
``trst_n`` low or five ``tap_tms`` ones, loads IDCODE and clears the SCAN_MODE and BIST_RUN
registers. The instruction register captures 0b0101. Data registers shift least significant bit
first, and ``tap_tdo`` is driven from the falling edge of ``tck``; it is low outside Shift-IR
and Shift-DR, since the block has no output enable for it. The block has no boundary-scan
register, which is the chip's. The release decides the edge at
which the instruction and the SCAN_MODE and BIST_RUN registers are updated, and at which
Test-Logic-Reset entered by ``tap_tms`` loads IDCODE and clears the two registers:

.. list-table:: Update edge
   :header-rows: 1
   :widths: 16 84

   * - Release
     - Edge
   * - 2.2, 2.1
     - The falling ``tck`` edge in Update-IR, Update-DR or Test-Logic-Reset, as IEEE 1149.1 has it.
   * - 2.0, 1.2 and earlier
     - The rising ``tck`` edge that leaves Update-IR, Update-DR or Test-Logic-Reset, half a
       ``tck`` period after the falling edge.

A tester that keeps ``tck`` running sees the same data on ``tap_tdo`` from both, since an
instruction first acts at Capture-DR, but a BIST run starts, and scan mode is set or cleared,
half a ``tck`` period earlier in 2.2 and 2.1. A tester that stops ``tck`` low in Update-DR or
Test-Logic-Reset sees the new state of 2.2 and 2.1 at once, and that of 2.0 only after the next
rising edge. ``trst_n`` resets the TAP's registers at once in every release.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 12 14 10 64

   * - Code
     - Name
     - DR bits
     - Function
   * - 0b0001
     - IDCODE
     - 32
     - Captures 0x1C0E_5001 (version 1, part 0xC0E5; the manufacturer field is zero and is set by
       the chip team)
   * - 0b0010
     - SCAN_MODE
     - 1
     - Update-DR sets or clears scan mode; Capture-DR reads it back
   * - 0b0011
     - BIST_RUN
     - 1
     - Update-DR sets or clears the BIST run level; Capture-DR reads it back
   * - 0b0100
     - BIST_STATUS
     - 173
     - Captures the BIST results (below); Update-DR has no effect
   * - 0b1111 and every other code
     - BYPASS
     - 1
     - Captures 0

BIST
~~~~

Setting BIST_RUN starts a run on all twenty macros in parallel: sixteen 256-word entry macros
and four 64-word count macros, whose read and write ports are both used. The first six elements
are March C-: write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1 down;
read 1 and write 0 down; read 0 down. "0" and "1" are all-zero and all-one words, and the count
macros' write mask is fully open for them. The seventh element tests that mask on addresses 0
to 63, going up, with six operations an address:

#. write 0 with the mask open;
#. write 1 with mask bits 63:32 closed;
#. read, expecting bits 63:32 zero and bits 31:0 one;
#. write 0 with the mask open;
#. write 1 with mask bits 31:0 closed;
#. read, expecting bits 63:32 one and bits 31:0 zero.

A mask bit that always writes, and one that never writes, both make one of these reads fail.
The entry macros have no mask; they run the same operations on their addresses 0 to 63 and read
all ones. A run takes 2,949 cycles, which ``BIST_CYCLES`` reads back after a run that was not
aborted. Clearing BIST_RUN before the end aborts the run; clearing it after the end has no
effect on the results, which hold until the next run starts or the core is reset. An aborted run
leaves DONE clear. A core reset during a run stops it; if BIST_RUN is still set when the reset
ends, a new run starts. BIST_RUN set while ``rst_n`` is low starts a run when the reset ends.

The TAP updates BIST_RUN at the ``tck`` edge that the table above gives: the falling edge in
Update-DR in releases 2.2 and 2.1, the rising edge that leaves Update-DR in 2.0. The level
enters the core domain through two synchronizer stages, so a run starts at the third ``clk``
edge after that ``tck`` edge, or at the fourth where the first stage resolves late, and never
before the update.
``STATUS.BIST_ACTIVE`` is set from the start, and ``lrn_ready`` falls in the cycle after it.
Every lookup sampled at the start edge or later returns a miss, so every lookup sampled at the
fourth ``clk`` edge after the update or later does. A lookup sampled before the first ``clk``
edge after the update is answered normally; one sampled at the first, second or third edge may
hit or miss. One sampled at the edge before the start misses if its key is in a sub-table, because
its read meets the macros taken by BIST, and hits if its key is in the CAM. These counts are in
``clk`` cycles and hold at any ratio of ``clk`` to ``tck``.

From the cycle after the start of a run until the table has been cleared after it (about 260
cycles after the run ends or is aborted), ``lrn_ready`` is low. The table is empty afterwards, as
after a core reset. ``STATUS.CAM_USED`` and ``STATUS.CAM_FULL`` keep their values through a run
and are cleared by the clear that follows it.

The learning unit should stop offering commands and wait for every response before it sets
BIST_RUN. Commands taken before the start are still defined, and each gets exactly one response,
in order:

* a command whose response is given while ``lrn_ready`` is low was carried out before the clear,
  which erases its changes; its status is not defined, because it may have been decided on the
  BIST's data;
* a command still in the learning queue when the run starts (at most two, a command taken in
  the run's first cycle among them) waits through the run
  and the clear, is carried out on the cleared table, and is answered after ``lrn_ready`` has
  risen; its changes stand.

The rebalancer stops at the start of a run. A move that the engine has not decided by then is
abandoned: it writes nothing, before or after the clear, and ``MOVE_COUNT`` does not count it. A
move decided before the start is counted, and its writes are erased by the clear like every
other change. No move starts during the run or the clear.

A core reset after a run has ended starts no new run, even with BIST_RUN still set, and the
results are cleared as for any core reset. The next run starts when BIST_RUN is cleared and set
again.

BIST_STATUS holds, from bit 0: DONE; then for each entry macro ``m`` = 0 to 15 a FAIL bit and the
first failing address (8 bits); then for each count macro ``c`` = 0 to 3 a FAIL bit and the
first failing address (6 bits). A read that fails in any element, the seventh included, sets
FAIL, and the first one of a run gives the failing address. DONE is set when the last run ended
and cleared when a run starts or the core is reset. Entry macro ``m`` belongs to sub-table
``m / 4``, bank ``(m / 2) mod 2`` and slot ``m mod 2``; count macro ``c`` to sub-table ``c``. A
failing address is zero when FAIL is clear. The fields are valid only when DONE is set.

Scan
----

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``. The chains are defined in the
hand-off file written when they are stitched. Scan mode is set through the TAP's SCAN_MODE
instruction, which also holds every reset synchronizer's output to its reset input, so that the
resets are controlled from their ports. ``scan_en`` high shifts the chains. In scan mode the
macros' read data is replaced by their write data, and their inputs are observed by scan flops.
In functional operation ``scan_en`` must be low, and ``scan_in`` is ignored.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain.
``trst_n`` must be asserted at power-up, before ``rst_n`` and ``presetn`` are released, since the
TAP has no power-up reset of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum low time
     - What it does alone
   * - ``rst_n``
     - 24 ``clk`` cycles (18 ns)
     - Resets the core domain: lookup pipeline, CAM (all entries invalid), learning queue, engine,
       rebalancer, BIST controller and results, counters, CTRL and REBAL_IDLE. Commands in flight
       get no response. After release the table is cleared (``STATUS.INIT_BUSY``, about 260
       cycles) and then accepts commands.
   * - ``presetn``
     - 4 ``pclk`` cycles (20 ns)
     - Resets the APB slave. An access in progress is dropped; core registers and counters keep
       their values.
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)
     - Resets the TAP to Test-Logic-Reset: IDCODE selected, scan mode and BIST_RUN cleared. A BIST
       run in progress is aborted and the table is cleared.

Behaviour at the ports around a reset:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup sampled while ``rst_n`` is low, or at the first two ``clk`` edges after it rises
     - Not taken; no result
   * - Lookup sampled at the third edge after ``rst_n`` rises
     - Either taken (a miss) or not taken
   * - Lookup sampled from the fourth edge after ``rst_n`` rises
     - Taken; a miss until the clear has ended
   * - Results and responses in flight when ``rst_n`` falls
     - ``res_valid`` and ``lrn_rsp_valid`` are low from the first edge at which ``rst_n`` is low;
       those results and responses are lost
   * - Learning command during and after ``rst_n``
     - ``lrn_ready`` is low while ``rst_n`` is low and until the clear has ended
   * - APB access that starts and completes while ``rst_n`` is low
     - Completes with ``apb_pslverr`` set, no effect
   * - APB access in progress when ``rst_n`` falls
     - Completes. With ``apb_pslverr`` set it had no effect; without it, it was performed before
       the reset (and a register write then cleared by it) or after the reset
   * - APB access in progress when ``rst_n`` rises, or starting within 6 ``pclk`` cycles after it
       rises
     - Either completes with ``apb_pslverr`` set and no effect, or completes normally
   * - APB access in progress when ``presetn`` falls
     - Dropped; the core may or may not have performed it
   * - APB access in the first cycle after ``presetn`` rises
     - Completes normally
   * - TAP while ``trst_n`` is low
     - ``tap_tdo`` is low; the controller holds Test-Logic-Reset
