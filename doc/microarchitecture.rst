Colne-HTE microarchitecture
===========================

This note fixes the units, their ports and the cycle on which each signal is valid. Names of
types and constants are those of ``hte_pkg``. A signal named ``lN_*`` is the output of a register
loaded at edge N of the lookup pipeline, counting edge 0 as the one that samples the request.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``, ``u_apb_reset``
     - ``reset_sync``
     - Reset synchronizers of ``clk`` and ``pclk``
   * - ``u_lookup``
     - ``lookup_front``
     - Request registers, key copies, four hash units
   * - ``u_sub[0..3]``
     - ``subtable``
     - Four ``entry_ram_wrap`` (bank 0 slot 0, bank 0 slot 1, bank 1 slot 0, bank 1 slot 1),
       reuse registers, lookup and maintenance compares, maintenance queue, clear sequencer
   * - ``u_cam``
     - ``cam``
     - ``CAM_DEPTH`` entries, two-stage match, search, read-out
   * - ``u_merge``
     - ``result_merge``
     - Priority select and result registers
   * - ``u_learn``
     - ``learn_front``
     - Learning port, command queue, four hash units shared with moves
   * - ``u_engine``
     - ``insert_engine``
     - Four ``count_ram_wrap``, count stage, decisions, write issue, responses
   * - ``u_rebal``
     - ``rebalancer``
     - CAM and full-bucket scan, move sequencing
   * - ``u_mbist``
     - ``mbist``
     - March C- and count-mask controller, fail flags and first failing addresses
   * - ``u_apb``
     - ``apb_regs``
     - APB slave, clock-domain handshake, registers and counters
   * - ``u_tap``
     - ``tap``
     - 1149.1 controller, its data registers and the scan-mode buffer

Leaf wrappers: ``clock_gate`` (ICG cell with functional and test enable), ``mode_buffer`` (one
buffer cell under a fixed name), ``sync_2ff`` (two-flop synchronizer), ``reset_sync``,
``entry_ram_wrap`` and ``count_ram_wrap`` (macro, BIST collar, scan shadow logic).

Common signals
--------------

* ``rst`` is the active-high synchronous core reset from ``u_core_reset``. Every core flop is
  reset by it or has no reset.
* ``scan_mode`` (static, from the TAP) and ``scan_en`` (port) go to every ``clock_gate`` and
  every macro wrapper. ``scan_mode`` leaves the TAP through ``u_tap.u_scan_mode_buffer.u_buf``,
  whose output pin carries the constraints' case analysis; synthesis and the layout flow keep
  that cell under its name.
* ``init_start`` is a one-cycle pulse from the top: one cycle after ``rst`` falls, and when
  ``bist_end`` pulses. ``init_busy`` is the OR of the units' own busy flags.
* ``hold_traffic`` = ``init_busy | bist_active``: lookups answer misses and ``lrn_ready`` is low.

Lookup pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - 0
     - ``lookup_front``: request registers at the west edge
   * - 1
     - ``lookup_front``: ``l1_valid``, ``l1_tag``, ``l1_bucket[s]`` (hash of the key), key copies
       ``l1_key_sub[s]`` and ``l1_key_cam[g]``
   * - 2
     - ``subtable``: macro address sampled by the macro (address comes through the collar from
       ``l1_bucket`` and the reuse decision); ``cam``: stage-1 partial matches against the entries
       as they stand at this edge
   * - 3
     - ``subtable``: read data into a reuse register set (or held); ``cam``: hit vector
   * - 4
     - ``subtable``: ``l4_hit``, ``l4_action``; ``cam``: ``l4_hit``, ``l4_action`` (lowest index)
   * - 5
     - ``result_merge``: priority select
   * - 6
     - ``result_merge``: ``res_*`` port registers

``lookup_front`` ports: ``lkp_*`` in; ``l1_valid``, ``l1_tag[7:0]``, ``l1_bucket[4][8:0]``,
``l1_key_sub[4][103:0]``, ``l1_key_cam[CAM_GROUPS][103:0]`` out. ``CAM_GROUPS`` is 4: the CAM's
entries are split into four groups, each fed by its own key copy.

``result_merge`` ports: ``l1_valid``, ``l1_tag`` in (it delays them to edge 5 itself);
``sub_l4_hit[4]``, ``sub_l4_action[4][22:0]``, ``cam_l4_hit``, ``cam_l4_action[22:0]``,
``hold_traffic`` in (sampled with ``l1_valid`` at edge 1 and delayed alongside it, so that a
lookup's miss is decided once); ``res_*`` out; ``event_lookup``, ``event_hit`` out (one-cycle
pulses with ``res_valid``).

Sub-table
---------

Each sub-table has two reuse register sets, each holding a bucket tag and the 256 bits of both
slots. At edge 2 a lookup whose bucket equals a valid tag reads no bank and selects that set;
otherwise its bank is read and the data lands at edge 3 in the least recently used set, whose
tag becomes the bucket. A maintenance write to a bucket clears the tag of any set holding it in
the cycle in which the write is given to the macro. Maintenance reads do not touch the reuse sets:
they compare the macro's output directly and load their own response registers.

Maintenance port (one per sub-table, from ``insert_engine``):

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``mnt_valid``, ``mnt_ready``
     - in, out
     - Request handshake; a request is taken at an edge where both are high. The queue holds 2.
   * - ``mnt_write``
     - in
     - 1 write ``mnt_entry`` to ``mnt_bucket`` slot ``mnt_slot``; 0 read ``mnt_bucket``
   * - ``mnt_bucket[8:0]``, ``mnt_slot``
     - in
     - Bucket and slot
   * - ``mnt_entry[127:0]``
     - in
     - Write data (``entry_t``); an entry with valid clear invalidates the slot
   * - ``mnt_key[103:0]``
     - in
     - Key compared by a read
   * - ``mnt_wr_done``
     - out
     - Pulse at the edge at which a write is performed by the macro (in request order)
   * - ``mnt_rd_done``
     - out
     - Pulse when a read's results are valid
   * - ``mnt_rd_match[1:0]``
     - out
     - Per slot: valid and key equal to ``mnt_key``; both banks are compared and the bank is
       selected after the compare
   * - ``mnt_rd_used[1:0]``
     - out
     - Per slot: valid bit
   * - ``mnt_rd_entry[127:0]``
     - out
     - The entry of slot ``mnt_slot`` of the read
   * - ``mnt_idle``
     - out
     - Queue empty and nothing in flight

A request is performed in the first cycle in which the lookup of that cycle does not read the
request's bank, in queue order. The clear sequencer (``init_start``) writes all 256 rows of the
four macros to zero and holds ``init_busy`` meanwhile; maintenance requests wait for it.

Lookup ports: ``l1_valid``, ``l1_bucket[8:0]``, ``l1_key[103:0]`` in; ``l4_hit``,
``l4_action[22:0]`` out (slot 0 before slot 1).

CAM
---

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Signal
     - Dir
     - Meaning
   * - ``l1_valid``, ``l1_key_cam[4][103:0]``
     - in
     - Lookup key copies at edge 1
   * - ``l4_hit``, ``l4_action[22:0]``
     - out
     - Lowest-index hit at edge 4
   * - ``cw_valid``, ``cw_index``, ``cw_entry[127:0]``
     - in
     - Write one entry; lands at the next edge
   * - ``clr_mask[CAM_DEPTH-1:0]``
     - in
     - Clear the valid bit of each marked entry at the next edge
   * - ``cs_start``, ``cs_key[103:0]``
     - in
     - Start a search for every entry equal to the key
   * - ``cs_done``, ``cs_match[CAM_DEPTH-1:0]``
     - out
     - Search result, one pulse; entries are compared in groups of 8 per cycle
   * - ``rd_index``, ``rd_entry[127:0]``
     - in, out
     - Entry read-out for moves, registered (valid one cycle after ``rd_index``)
   * - ``rd_changed``
     - in
     - ``rd_index`` changed at the last edge (a register in the rebalancer)
   * - ``free_valid``, ``free_index``
     - out
     - Lowest free entry, registered from the valid bits
   * - ``valid_vec[CAM_DEPTH-1:0]``, ``used_count[7:0]``
     - out
     - Valid bits and their count, registered

Each entry's 128 flops load through a ``clock_gate`` enabled by its write.

Learning front end
------------------

``learn_front`` takes ``lrn_*`` into a port stage, then into an input stage where it hashes the
key, and keeps a command queue of two. Every ``lrn_*`` input goes straight into a port register,
and ``lrn_ready`` is a register, gated only by ``rst_n``: it is set for the next cycle when fewer
than two commands will be in the port stage, the input stage and the queue together and
``hold_traffic`` is low. The port stage drains into the input stage while ``rst`` and the
``hold_traffic`` of the cycle before are low, so it never holds a command while ``lrn_ready`` is
high. ``lrn_offered`` is ``lrn_valid`` one cycle late, for the rebalancer and the engine. Move
requests (``mv_valid``, ``mv_key``, ``mv_action``, ``mv_source``) are taken only when
``lrn_offered`` is low and the port stage, the input stage and the queue are empty. Output to the
engine: ``cmd_valid``, ``cmd_ready``, ``cmd_op`` (insert, delete, bad, move), ``cmd_key``,
``cmd_action``, ``cmd_bucket[4][8:0]``, ``cmd_source`` (for moves), plus ``lrn_pending`` (a
learning command is waiting in the queue, in the port or input stage, or was offered in the cycle
before), which abandons a move that has not written yet, and ``lrn_in_front`` (one in the port or
input stage), which stops the rebalancer.

Insert engine and count stage
-----------------------------

The count macros are read one cycle after a command is taken (read address registered by the
macro at edge ``c``), compared and chosen in the next cycle, and the decision is registered at
edge ``c+1``. The count write is given to the macro from those registers and lands at edge
``c+2``. The read of the next command, at edge ``c+1``, misses that write, and the read of the
one after it, at edge ``c+2``, returns the old word, so the stage keeps the last two count
writes and merges them into the word it reads, bit by bit. Each count write sets or clears slot
bits of one bucket field through the write mask.

The engine issues entry writes to the sub-tables' maintenance ports and CAM writes to the CAM,
and keeps a response queue in command order. A response leaves when its command's writes have
landed (counted on ``mnt_wr_done``). A delete waits until all four ``mnt_idle`` are high, issues
four maintenance reads and a CAM search, invalidates every match (writes with valid clear, CAM
``clr_mask``), clears their count bits, and waits until they have landed before the next
command is decided.

A move (from the rebalancer, through ``learn_front``) is decided like an insert but excludes the
source bucket and, for a bucket source, requires an empty target. Its copy is written first; the
source is invalidated after the copy's ``mnt_wr_done``; the source's count bit is cleared after
the invalidate. If ``lrn_pending`` is seen before the copy is issued, the move is abandoned. The
engine tells the rebalancer ``mv_done`` with ``mv_moved`` (0 when abandoned or no target).

Rebalancer
----------

Enabled by ``rebal_en`` while no learning command is in the front end's port or input stage and
BIST is not active. It counts cycles without ``lrn_offered`` and without pending commands or
responses; its own moves do not restart the count. At ``rebal_idle`` it looks for a source: the
next valid CAM entry in round-robin order, skipping entries that found no target since the table
last changed, else the next full bucket (the full fields of the count word just read are kept, so
the next bucket of that word needs no second read), found by reading count words through the engine's scan port
(``scan_req``, ``scan_sub``, ``scan_addr[5:0]``, ``scan_word[63:0]`` one cycle later, served only
when the count stage is idle). For a bucket source it reads the slot-1 entry through the
engine's maintenance read. It then sends the move to ``learn_front`` and waits for ``mv_done``.
The round-robin choice over the CAM entries is registered and used one cycle later; an entry
deleted in that cycle is caught when it is read. It drops a source whenever ``lrn_offered`` rises
before the move is sent. After a learning command
or a finished move, the search visits every CAM entry and every count word once, and then waits
for the next change.

BIST and test
-------------

``mbist`` receives ``bist_run`` synchronized into ``clk`` by a ``sync_2ff`` without reset, so
that a level left set after a run starts no new run when a core reset ends (review E3). A
rise starts a run, a fall before the end aborts it. Outputs to every collar: ``bist_active``,
``bist_addr[7:0]``, ``bist_we``, ``bist_re``, ``bist_data`` (the data bit, replicated by the
collar), ``bist_check``, ``bist_expect``; to the count collars also ``bist_wmask[1:0]`` (mask
bits 63:32 and 31:0 open). ``bist_busy``, a register, is high from the start of a run until three
edges after the last edge at which these can change, and the collars clock their registers only
while it is high. Each collar returns ``bist_fail`` (read data unequal to the expected word in a
checked cycle). ``mbist`` keeps per macro a FAIL flag and the first failing address,
and gives ``bist_done`` (level), ``bist_end`` (pulse on the end or abort of a run),
``bist_cycles[31:0]`` and ``bist_status[172:0]`` in the order of the TAP's BIST_STATUS register.

The sequencer steps an element, an address and an operation counter, one operation a cycle.
Elements 0 to 5 are March C- and walk 256 addresses; the count collars take part only at
addresses 0 to 63 (``bist_addr[7:6]`` zero), in parallel with the entry macros. Element 6 walks
addresses 0 to 63 with six operations each, as the interface specification lists them, and then
the read pipeline drains.

.. list-table:: Run length
   :header-rows: 1

   * - Part
     - Cycles
   * - Elements 0 to 5, 10 operations on 256 addresses
     - 2,560
   * - Element 6, 6 operations on 64 addresses
     - 384
   * - Read pipeline drain and end pulse
     - 5
   * - Run (``bist_cycles``)
     - 2,949

``bist_wmask`` is 11 in elements 0 to 5. In element 6 it is 01 for the write with bits 63:32
closed and 10 for the write with bits 31:0 closed, and each read carries the value of the write
before it. The count collar applies it as the macro's write mask and expects, per half, the
expected bit where the half was open and its complement where it was closed (the background of
the full-mask write before). The entry collars do not take it, so they write and read whole
words in element 6.

Macro wrappers
--------------

``entry_ram_wrap`` ports: functional ``clock_enable``, ``ce``, ``we``, ``data_enable``,
``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``; BIST as above; ``scan_mode``, ``scan_en``. The
macro's write data is ``wdata`` while ``data_enable`` (the queue head is a write to this macro,
from registers) is high, and zero otherwise. In BIST the macro's inputs come from the BIST
signals. In scan mode ``rdata`` is ``wdata`` (the macro's output is unknown to the
tester), and the functional inputs are XOR-compacted into 16 observation flops, clocked through
a ``clock_gate`` enabled by ``scan_mode``. ``count_ram_wrap`` is the same for the 1R1W macro with
``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``,
``wmask[63:0]``, ``bist_wmask[1:0]`` in BIST, and 8 observation flops.

``apb_regs`` ports: APB on ``pclk``; ``apb_rst`` (synchronous, from ``u_apb_reset``); ``clk``
side: ``rst``, event pulses, status inputs, ``rebal_en``, ``rebal_idle[7:0]``,
``counter_clear`` out. ``core_in_reset`` is sampled on the ``pclk`` side through ``sync_2ff``.

``tap`` ports: ``tck``, ``trst_n``, ``tap_*``; ``scan_mode``, ``bist_run`` out; ``bist_done``
(synchronized inside), ``bist_status[172:0]`` in.

Register clock gates
--------------------

Besides the entry and macro clock gates, the registers below are clocked through a
``clock_gate`` whose enable is their load condition or a superset of it from registers. After a
reset each holds the same value in every cycle as it would with a free clock, except the CAM's
chunk compares, which keep old values while no entry is valid and no valid bit selects them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - ``mbist``
     - Sequencer, commands, run length, result alignment
     - ``rst``, run start, a run, and ``bist_busy``
   * - ``mbist``
     - Fail flags and first failing addresses
     - ``rst``, run start, a checked read returning
   * - ``entry_ram_wrap``, ``count_ram_wrap``
     - BIST command and compare registers
     - ``bist_busy``
   * - ``cam``
     - Valid bits
     - ``rst``, ``cw_valid``, any ``clr_mask`` bit
   * - ``cam``
     - ``valid_vec``, group counts, ``used_count``
     - ``rst``, the valid bits' enable one and two edges before
   * - ``cam``
     - Chunk compares, ``hit_vec``, ``l4_hit``, ``l4_action``
     - ``rst``, any valid bit, ``valid_vec`` or ``hit_vec`` bit, ``l4_hit``
   * - ``cam``
     - Search walk and ``cs_match``
     - ``rst``, ``cs_start``, the search busy, ``cs_done``
   * - ``cam``
     - ``rd_entry``
     - ``rst``, ``rd_changed``, the valid bits' enable one edge before
   * - ``apb_regs``
     - Counter bits 3:0
     - ``rst``, the clear, the counter's event
   * - ``apb_regs``
     - Counter bits 31:4
     - ``rst``, the clear, the event with bits 3:0 all ones
   * - ``apb_regs``
     - Response, control registers
     - ``rst``, the access cycle, the clear pulse
   * - ``rebalancer``
     - Read index, move key, action and source, held word fields
     - ``R_CAM``, ``R_CAM_TAKE``, ``R_READ``, ``R_SCAN_WAIT``, a held word
   * - ``rebalancer``
     - Tried set
     - ``rst``, ``R_MOVE``, a set that is not empty
   * - ``insert_engine``
     - Count clear
     - ``rst``, ``init_start``, the clear running
   * - ``insert_engine``
     - CAM allocation bits
     - ``rst``, ``cw_valid``, any ``clr_mask`` bit
   * - ``insert_engine``
     - Delete search results
     - ``D_SEARCH``
   * - ``insert_engine``
     - Move registers
     - A move in the compare stage
   * - ``insert_engine``
     - Read stage
     - ``cmd_valid`` with a free or advancing read stage and no move in the engine
   * - ``insert_engine``
     - Compare stage
     - A read stage command other than a delete
   * - ``insert_engine``
     - Decision fields, last count write
     - A decision, and ``rst`` or ``dec_valid`` one edge later
   * - ``insert_engine``
     - Response queue
     - A push, or a response queued
   * - ``learn_front``
     - Port, input stage, second queue entry
     - ``ready_q``; a full port stage or ``mv_valid``; ``in_valid`` with one queued command
   * - ``subtable``
     - Clear sequencer
     - ``rst``, ``init_start``, the clear running
