Hornblende-DMC microarchitecture
================================

This document fixes the units of ``hornblende_dmc``, the signals between
them and the rules that more than one unit relies on. The interface document
gives what is seen at the ports. Names here are the RTL's.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_client0`` to ``u_client3``
     - ``dmc_client``
     - core
   * - ``u_sram_client0`` to ``u_sram_client3``, ``u_sram_merge``, ``u_sram_old``
     - ``dmc_sram_256x64`` (macro ``u_macro``)
     - core
   * - ``u_planner``
     - ``dmc_planner``
     - core
   * - ``u_scrubber``
     - ``dmc_scrubber``
     - core
   * - ``u_rmw``
     - ``dmc_rmw``
     - core
   * - ``u_wdata_path``
     - ``dmc_wdata_path`` (two ``dmc_ecc_encode``)
     - core
   * - ``u_rdata_path``
     - ``dmc_rdata_path`` (two ``dmc_ecc_encode`` for the syndrome, two ``dmc_ecc_correct``)
     - core
   * - ``u_cmd_fifo``, ``u_wdata_fifo``
     - ``dmc_async_fifo``
     - core to mem
   * - ``u_rd_lane0`` to ``u_rd_lane8``
     - ``dmc_rd_lane`` (test clock mux ``u_clock_mux``)
     - ``dram_dqs_rd[i]``
   * - ``u_rd_align``
     - ``dmc_rd_align``
     - core
   * - ``u_cmd_gen``
     - ``dmc_cmd_gen``
     - mem
   * - ``u_wr_lane0`` to ``u_wr_lane8``
     - ``dmc_wr_lane``
     - mem
   * - ``u_apb_regs``
     - ``dmc_apb_regs``
     - pclk
   * - ``u_link``
     - ``dmc_link``
     - core and mem
   * - reset synchronizers
     - ``dmc_reset_sync``
     - each
   * - synchronizers, clock gates, clock mux
     - ``dmc_sync``, ``dmc_clock_gate``, ``dmc_clock_mux``
     - each

The lanes are instantiated one by one, not in a generate loop, so that the
layout scripts find each lane by name. Every module is in ``rtl/`` in a file of
its own name. Parameters: ``QUEUE_DEPTH`` (top and ``dmc_client``), and
``SEQ_W`` = 6 everywhere.

Common definitions
------------------

Codeword
  72 bits, ``{check[7:0], data[63:0]}``. Lane i (0 to 7) carries
  ``data[8i+7:8i]``, lane 8 carries ``check``.

ECC
  Hsiao (72,64). Data bit i has a column ``H[i]`` of 8 bits. ``H[0..55]`` are
  the 56 values of weight 3 in increasing numeric order (0x07, 0x0B, 0x0D,
  0x0E, 0x13, ...). ``H[56..63]`` are the first 8 values of weight 5 in
  increasing order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit
  j is the XOR of the data bits i with ``H[i]`` bit j set. The syndrome is the
  recomputed check XOR the received check. Zero: no error. Equal to some
  ``H[i]``: data bit i is flipped. Weight 1: a check bit is flipped, data is
  good. Anything else: uncorrectable, and the data is passed on uncorrected.
  ``rtl/dmc_ecc_columns.vh`` holds the column function that both
  ``dmc_ecc_encode`` and ``dmc_ecc_correct`` include.

Burst address
  22 bits, ``addr[21:9]`` row, ``addr[8:7]`` bank, ``addr[6:0]`` column
  burst. The column address on ``dram_a[9:0]`` is ``{addr[6:0], 3'b000}``,
  and ``dram_a[10]`` = 1 selects auto-precharge.

Sequence number
  ``seq[5:0]`` counts slots modulo 64. ``a`` is older than ``b`` when
  ``(b - a) mod 64`` is 1 to 31.

Slot owner code
  3 bits: 0 to 3 client, 4 refresh, 5 scrub, 6 and 7 idle.

Beat mask
  One bit per beat, 1 = DM set on all nine lanes (beat not written).

Slot timing
-----------

A slot is 16 ``clk_mem`` cycles, m = 0 to 15, and 8 ck. The ck toggle flop
``u_cmd_gen.ck_q`` rises at the rising edge of even m, so ck n rises at m =
2n. Command, address and output enable registers load only on the rising
edge of odd m (the edge at which ck falls), so they are centred on the next
ck rise at the devices. ``u_cmd_gen.cmd_edge`` is 1 in the cycles whose
closing rising edge is such an edge, and the RTL asserts that every one of
those registers changes only at that edge.

.. list-table::
   :header-rows: 1

   * - ck
     - m
     - event
   * - 0
     - 0
     - ACT (loaded at m = 15 of the previous slot, the decision point)
   * - 1
     - 2
     - RDA or WRA (loaded at m = 1); REFRESH slots issue REF at ck 0
   * - 1.5
     - 3
     - write: DQ, DQS and their enables driven, DQS low (preamble)
   * - 2 to 5.5
     - 4 to 11
     - write: DQS edges at the rising edges of m = 4 to 11, beat b at m = 4 + b; DQ and DM of beat b launched on the falling edge in m = 3 + b
   * - 6
     - 12
     - write: DQS postamble, enables fall at m = 13
   * - 4 to 7.5
     - 8 to 15
     - read: data at the devices, at the pins later by the unknown strobe phase (0 to 20 ns)

The command FIFO head and its ``seq`` compare are registered, so a
descriptor counts only if the FIFO shows it by m = 13. The decision for a
slot is made in cycle m = 14 of the slot before and takes
effect at the edge that loads ACT. A client or scrub slot is executed only if
the command FIFO holds its descriptor (matching ``seq``) by then and, for a
write, the write-data FIFO holds its four entries with that ``seq``. Otherwise
the slot is idle, ``fault_skip`` is set and, for a write, ``SKIP_ADDR``
records the address. Descriptors and entries with an older ``seq`` are
dropped whenever they reach the head. A refresh slot issues REF from the
table alone. Until the link has been up for a whole slot, ``u_cmd_gen``
announces every client and scrub slot with owner 7 (idle), so the planner
never plans a slot that the memory side will not run. The read side of the
write-data FIFO registers its level once more after the pointer
synchronizer, to avoid a race with a core reset, so an entry counts at the
decision only if it was pushed by m = 11 of the slot before, 50 ns ahead of
the slot start.

``dram_rd_en`` is ``rd_en_rise_q | rd_en_fall_q`` through a kit OR cell.
``rd_en_rise_q`` is clocked on the rising and ``rd_en_fall_q`` on the falling
edge of ``clk_mem``, so the window opens at ``rd_open`` and closes at
``rd_close`` half cycles after the rising edge of m = 0, each exactly to 5 ns.
These two registers are not in the command hold exception.

Link and resets
---------------

``dmc_reset_sync`` releases each reset two cycles after its input, and
passes 1 when ``test_mode`` = 1.

.. list-table::
   :header-rows: 1

   * - reset (active low)
     - clock
     - source
     - resets
   * - ``core_rst_sync_n``
     - core
     - ``core_rst_n``
     - clients, planner, scrubber, rmw, wdata and rdata paths
   * - ``core_xrst_n``
     - core
     - ``core_rst_n & mem_rst_n``
     - the core halves of every core-to-mem crossing, ``u_rd_align``, the core side of ``u_link``
   * - ``mem_rst_sync_n``
     - mem
     - ``mem_rst_n``
     - ``u_cmd_gen`` (init, frame, table, refresh), ``u_wr_lane*``
   * - ``mem_xrst_n``
     - mem
     - ``mem_rst_sync_n`` and the deferred core reset
     - the mem halves of every crossing, the lane FIFO write sides
   * - ``apb_rst_sync_n``
     - pclk
     - ``presetn``
     - ``u_apb_regs``

A core reset reaches the mem side only through a synchronizer. ``u_cmd_gen``
then stops taking descriptors, finishes the slot on the devices with the data
it already holds, and at m = 6 of the next slot that moves no data (an idle
or refresh slot, which it makes idle itself) pulses ``mem_xrst_n`` low for 4
``clk_mem`` cycles. At that point no write data and no read data are moving,
so the lane FIFOs are also reset safely. The FIFO storage is never written by
the core side while the core side is in reset.

``dmc_link`` holds the peer-up handshake. ``core_alive`` is 1 when
``core_xrst_n`` is released. ``mem_up`` is cleared by ``mem_xrst_n`` and set
when init is done and the synchronized ``core_alive`` is 1. The core side
goes through WAIT_DOWN (until the synchronized ``mem_up`` is 0; its
synchronizer resets to 1, so a core reset alone cannot pass this state
early), WAIT_UP
(until it is 1) and UP. ``link_up_core`` (UP) gates every client
``req_ready``, the planner and ``u_rd_align``; when the core side leaves UP it
is reset through ``core_xrst_n`` or answers every accepted read with an
error. ``link_up_mem`` (``mem_up`` and the synchronized ``core_alive``) gates
descriptor and data use in ``u_cmd_gen``.

Announcements
-------------

At m = 0 of slot s, ``u_cmd_gen`` announces slot s + 2 by changing
``ann_index[4:0]``, ``ann_owner[2:0]`` and ``ann_seq[5:0]`` and toggling
``ann_toggle`` on the same edge. The data is held for the whole slot. The
planner synchronizes ``ann_toggle``, takes the data on each change, and
copies the synchronized toggle without acting on it while the link is not up.
Announcements switch to a newly committed table at the announcement of the
new frame's slot 0, and execution switches at that frame start.

Command FIFO
------------

``u_cmd_fifo`` is ``dmc_async_fifo`` with 4 entries of 30 bits, written by
the planner: ``{seq[5:0], op[1:0], addr[21:0]}``, op 0 idle, 1 read, 2
write. The planner writes exactly one descriptor for each announced client or
scrub slot and none for refresh or idle slots.

Write-data FIFO
---------------

``u_wdata_fifo`` is ``dmc_async_fifo`` with 8 entries of 152 bits, written by
``u_wdata_path``: ``{seq[5:0], mask[1:0], cw1[71:0], cw0[71:0]}``. A burst is
four consecutive entries, entry e holding beat 2e in ``cw0`` and mask bit 0,
and beat 2e + 1 in ``cw1`` and mask bit 1. Entries are pushed in slot order.
The read side gives ``u_cmd_gen`` the number of entries it can see, so that
the decision can require four with the slot's ``seq``.

``dmc_async_fifo`` has Gray pointers, two-flop ``dmc_sync`` on each pointer
bit, the write side on ``core_xrst_n`` and the read side on ``mem_xrst_n``.
Its storage is registers behind a clock gate per entry.

Read lanes and framing
----------------------

``dmc_rd_lane`` captures ``dram_dq_in`` of its lane on the rising strobe edge
into a holding register and, on the falling edge, writes the entry
``{falling byte, rising byte}`` (16 bits) into a 4-entry array and advances
a 3-bit Gray write pointer. Both are on ``mem_xrst_n``. ``u_clock_mux``
selects ``clk_mem`` when ``test_mode`` = 1.

``u_cmd_gen`` toggles ``rdone_toggle`` with ``rdone_seq[5:0]`` held when the
window of every executed read closes. ``u_rd_align`` synchronizes the nine
write pointers and ``rdone_toggle``, waits two more cycles, and then checks
that every lane holds exactly four new entries, every one of them marked
(specification, Read window). On the falling edge after the check it samples
the raw write pointers once more and fails the read if a lane has moved past
its fourth new entry (specification, Read framing). It then delivers the four
entries, one every second cycle, from its output register (the read
crossing's exit): ``rd_valid``, ``rd_data[143:0]`` (``{cw1, cw0}``, beat 2e
and 2e + 1 of entry e), ``rd_index[1:0]``, ``rd_seq[5:0]``, and ``rd_fault``,
which is 1 on all four when any lane was short or long. After a good read the
read pointers advance by four; after a fault each lane's read pointer is set to
its synchronized write pointer. ``rd_stall`` from ``u_rdata_path`` holds the
output register. The lane entries are read across the clock boundary only
after the synchronized pointer shows them, so they have been stable for two
core cycles.

Read return
-----------

The planner pushes a tag into ``u_rdata_path`` for every read it plans:
``{fail, kind[1:0], client[1:0], seq[5:0]}``, kind 0 client read, 1 old burst
of that client's read-modify-write, 2 old burst of the scrubber. ``fail`` = 1
asks for an error response without data (accepted reads drained after the
link went down). ``u_rdata_path`` matches each ``rd_seq`` with the oldest tag.
A tag older than the entry, or older than the latest announced ``seq`` by 6
or more, belongs to a read that was never executed and is answered with eight
error beats. An entry without a tag is dropped. The oldest tag waits in a
head register, which is loaded in the cycle after a pop, and an entry that
arrives during that load is stalled. The expiry is judged against a copy of
the latest ``seq`` that is one cycle late.

Correction is two registered stages: syndrome, then correction and flags.
For a client read, the corrected beat 2e goes into that client's response
register in the next cycle and beat 2e + 1 one cycle later, so corrected data
reaches the port in at most 4 core cycles after the crossing's exit.

For the two old-burst kinds, ``u_rdata_path`` passes ``old_valid``,
``old_kind``, ``old_client``, ``old_index[1:0]``, ``old_data[127:0]`` (two
corrected data words), ``old_corrected[1:0]`` and ``old_uncorrectable[1:0]``
(which already include ``rd_fault``) to ``u_rmw`` in the second cycle that
the correction registers hold the pair. The merge SRAM reads that go with it
come from registers: ``merge_read`` with ``merge_read_client`` and
``merge_read_index`` for the two partial words, in the cycle that the pair
spends in the syndrome stage, and ``merge_prefetch`` with
``merge_prefetch_client`` for the strobe word, at least one cycle before the
first pair. ``u_rmw`` thus arbitrates its merge SRAM port from registers
alone.

SRAM use
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - words
     - owner of the port
   * - client c
     - entry q: words 8q to 8q + 7, beat b at 8q + b
     - ``u_client<c>``; serves intake writes, fetch reads for ``u_wdata_path`` and copy reads for ``u_rmw``
   * - merge
     - client c: partial words at 16c + b, strobes at 16c + 8 (bit 8b + j for byte j of beat b)
     - ``u_rmw``
   * - old burst
     - region r (0 to 3 clients, 4 scrubber): beat b at 8r + b
     - ``u_rmw``; serves fetch reads for ``u_wdata_path``

Read data (``A_DOUT``) goes straight into registers in the wrapper's owner,
in the cycle after the read, and a client's register has nothing else at its
input. An SRAM port shared by several requesters has a request, grant and
address interface, with fixed-timing requests first. From release 1.4 a
copy read comes before a fetch at a client SRAM, so the copy grant is always
1, and ``u_rmw`` reads a copy's eight words in consecutive cycles into a
queue of four words in front of the merge SRAM (specification, Copy timing).
With each copy read of beat b the client returns that beat's strobe byte on
``copy_strobes`` in the cycle after the read, and ``u_rmw`` takes it then and
builds the strobe word of merge region c from the eight bytes.

Client queue
------------

``dmc_client`` keeps ``QUEUE_DEPTH`` entries (``write``, ``addr``, kind) and a
64-bit strobe store per entry. The planner sees the oldest unplanned entry:
``head_valid``, ``head_kind[1:0]`` (0 read, 1 full write, 2 beat-masked, 3
byte-masked), ``head_addr[21:0]``, ``head_entry[3:0]``,
``head_beat_mask[7:0]`` (beats with no strobe, for beat-masked writes), and
pulses ``plan_pop``. The entry's SRAM words and strobes stay until
``u_wdata_path`` or ``u_rmw`` pulses ``release`` for it after reading them.
``busy`` is 1 while any entry is held or beats are outstanding.

Planner
-------

On each announcement (index, owner, ``seq`` n) while the link is up:

Client slot (owner c)
  1. If c has a pending read-modify-write started in slot k and ``(n - k) mod
     64`` is at least 3, plan its write-back: descriptor write, and a fetch of
     old region c that starts when ``u_rmw`` reports the merge of region c
     done.
  2. Otherwise, if the head of c is blocked, write an idle descriptor. The
     head is blocked when a pending, unplanned read-modify-write write-back
     of any client is on its burst (a client never waits for the scrubber), when another client waits on the same
     burst and started waiting earlier, or when it is byte-masked and c
     already has a pending read-modify-write. A blocked head starts waiting
     (``wait_valid``, ``wait_addr``) the first time and records the set of
     clients already waiting on that burst, which must run first. A set
     replaces an arrival stamp because a wait can last longer than the
     64-slot range of ``seq``.
  3. Otherwise plan the head: a read (descriptor read, tag kind 0), a full or
     beat-masked write (descriptor write, fetch of the client entry with its
     beat mask), or a byte-masked write (descriptor read of the old burst,
     tag kind 1, copy of the entry to merge region c, pending
     read-modify-write with k = n). Clear the client's wait.
  4. With no head, write an idle descriptor.

Scrub slot
  1. With a result known and not stale: if some beat was corrected, plan the
     write-back (descriptor write, fetch of old region 4 with DM on every
     beat that was not corrected or was uncorrectable) and move on to the next
     address. With nothing corrected, move on and plan the next read in this
     slot.
  2. With a stale result, read the same burst again. With a read still
     outstanding, write an idle descriptor.
  3. Otherwise read the next burst (tag kind 2), skipping a burst with a
     pending write-back, and reserve it.

Any client write or write-back planned to the reserved scrub burst before
the scrub write-back is planned makes the scrub result stale. Fetches run in
slot order. ``client_busy[3:0]`` (a client's ``busy``, pending
read-modify-write or wait) goes to ``u_link``, which returns ``client_held``
(the synchronized ``client_slotted`` bit or a held request) to ``u_cmd_gen``
through synchronizers for the deferred-commit check (specification, Table
commits). While the link is down, the planner drains the
queues: each read head gets a tag with ``fail`` = 1 and each write head is
released.

Read-modify-write
-----------------

``u_rmw`` copies the client entry (eight words and the strobes) to merge
region c. As each old pair of region c leaves correction, it reads the two
partial words in step, merges byte by byte (new byte where its strobe is
set), and writes the merged words to old region c. Write-back DM of beat b is
1 when the old beat was uncorrectable and its strobes are not all set. For
the scrubber it writes the corrected words to old region 4 and keeps the
corrected and uncorrectable beat masks. ``merge_done[4:0]`` and the masks go
to the planner and ``u_wdata_path``.

Memory side
-----------

``u_cmd_gen`` runs the init sequence after ``mem_rst_sync_n`` (200 us, then
PRECHARGE ALL, two REFRESH, MRS 0x033 for burst length 8, sequential, CAS
latency 3, and EMRS 0), then the frame. It pops four write-data entries for a
write slot, one per two cycles from m = 3, and presents each beat's 72 bits,
its DM bit and the DQS and enable levels to the nine ``dmc_wr_lane``. The
lanes hold DQ and DM registers on the falling edge of ``clk_mem`` and the DQS
and enable registers on the rising edge, the enables loaded only on
``cmd_edge``.

``u_apb_regs`` checks a commit (frame length, a refresh slot, a slot for
every enabled client, the read window range) before it requests it, and
refuses it there. Accepted commits use a four-phase request and acknowledge
with the payload (96 bits of table, ``frame_length``, ``rd_open``,
``rd_close`` and ``commit_owned[3:0]``, the clients that own a slot) held
while the request is up. ``u_cmd_gen`` copies the payload, applies it only if
the synchronized request is still up eight cycles after the copy, defers it
while a client outside ``commit_owned`` is held, and drops a pending commit
when the request falls before it is applied. It acknowledges once the first
slot of the new table is decided, so ``commit_done`` means that the new read
window is in use. ``FAULT_CLEAR`` uses the same handshake towards the core
and the mem side. ``CLIENT_ENABLE`` reaches the core side through
synchronizers. Status bits are crossed to pclk by synchronizers. Each skipped
write toggles ``skip_toggle`` with its address held, and pclk registers take
``SKIP_ADDR`` when the synchronized toggle changes.

``u_rd_align`` must hand each entry on within 20 core cycles of its check;
the assertion ``read_taken_in_time`` holds ``rd_stall`` of ``u_rdata_path``
to that. A read-done that waits longer, or behind a second one, turns its
read into an error response.

Clock gating
------------

Release 1.1 gates register groups by their load enables as the specification's
section Clock gating sets out. Each gate is a ``dmc_clock_gate`` on ``scan_en``
that drives at most eight registers of one group; the slices follow the bit
order. Gates of groups with an asynchronous reset are also open while the
reset is low. Synthesis keeps 518 new gates (566 with the 48 of release 1.0).

.. list-table::
   :header-rows: 1

   * - unit
     - gated groups (width), enable
     - new gates
     - left on the free clock
   * - ``dmc_client`` (each of four)
     - skid data and word slots (2 x 71), write-ready and slot pointer; SRAM
       read register (64), second read stage; copy strobes (8), copy taken;
       response data, last and error (66), response valid
     - 36
     - pointers, fill counters and per-entry flags, groups under four
   * - ``dmc_planner``
     - announcement owner and sequence (9); due and select (5); subject,
       masks, head and scrub descriptors (39), select step; hazard hits (9);
       per-client RMW and wait tables (4 x 54); scrub reservation (22);
       command and tag words (41); fetch descriptor (22); copy descriptor (6)
     - 55
     - valid, reading, stale and drain flags, one bit each
   * - ``dmc_scrubber``
     - scrub address (22), advance
     - 3
     -
   * - ``dmc_apb_regs``
     - read answer and error (33), outside the access phase; master table
       (4 x 24), write of its word; CONFIG fields (18); client enables (4);
       skip address and valid (23), synchronized skip toggle
     - 24
     - write flags, commit status and clear request, single bits
   * - ``dmc_rd_align``
     - held words (432) and exit register (144), check or load of the next
       entry; lane read pointers (27); read sequence (6)
     - 77
     - ``pending_age``, which steps in nearly every idle cycle; state and
       counters under four; ``fault_framing``; the synchronizers
   * - ``dmc_rmw``
     - copy entries, word and strobes; hold data and word; merge address and
       data; partial word, strobes, old address, data and read data (64 bits
       each where data); upper region masks with the scrub results (24)
     - 71
     - lower region masks (16 groups of two bits), copy flags
   * - ``dmc_rdata_path``
     - tag store (88), per entry; head tag (11); syndrome and merge read tags
       (12), issue
     - 20
     - pointers and prefetch flags
   * - ``dmc_wdata_path``
     - fetch queue (88), per slot; burst mask, sequence and source (22), start;
       request beat (4)
     - 16
     - queue pointers and push flags; the pair registers, already gated
   * - ``dmc_cmd_gen``
     - init counter (15); command FIFO head (31); announcement pipeline (33);
       active and pending tables with their lengths and windows (232);
       decision (17); read windows (50); done sequence (6); skip candidate and
       address (45)
     - 60
     - command, address, ``cke``, ``dram_rd_en``, divider and lane launch
       registers; toggles and other crossing sources; groups under four

Three arrays became flat vectors so that their slices can take gates:
``u_rdata_path.tag_store``, ``u_wdata_path.queue_store`` and
``u_rmw.copy_pending_entry``.
