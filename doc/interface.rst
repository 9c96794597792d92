Hornblende-DMC interface
========================

Hornblende-DMC connects four clients and an APB port in the SoC to mobile DDR
devices over nine byte lanes. Every client sees a fixed worst-case latency,
because the controller moves exactly one 64-byte burst in each slot of a fixed
frame and the frame is set by a slot table. This document gives what you see at
the ports and in the registers. The specification derives the timing figures
quoted here.

Ports
-----

Every output is driven from a register, or from registers through one gate
(``req_ready`` and ``wr_ready``, which a core or memory reset closes at once).
Buses are little-endian (``[msb:0]``).

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_core``
     - in
     - core clock, 140 MHz (7.142 ns), period at most 7.5 ns (133 MHz), from the SoC tree
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``clk_mem``
     - in
     - memory clock, 100 MHz, duty 45 to 55%, asynchronous to ``clk_core``
   * - ``mem_rst_n``
     - in
     - memory reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to both
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1 in test: holds every internal reset inactive and clocks each read lane from ``clk_mem``
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains; ``scan_out`` is 0 in the RTL and is connected when the chains are stitched

.. list-table:: Client port C (C = 0 to 3, names ``client0_*`` to ``client3_*``), clock ``clk_core``
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clientC_req_valid``
     - in
     - request valid
   * - ``clientC_req_ready``
     - out
     - request accepted in a cycle with valid and ready both 1
   * - ``clientC_req_write``
     - in
     - 1 for a write, 0 for a read
   * - ``clientC_req_addr[21:0]``
     - in
     - burst address (64-byte units)
   * - ``clientC_wr_valid``
     - in
     - write data beat valid
   * - ``clientC_wr_ready``
     - out
     - write data beat accepted in a cycle with valid and ready both 1
   * - ``clientC_wr_data[63:0]``
     - in
     - write data beat; byte j is ``wr_data[8j+7:8j]``
   * - ``clientC_wr_strb[7:0]``
     - in
     - byte strobes of the beat; bit j = 1 writes byte j
   * - ``clientC_rsp_valid``
     - out
     - read response beat valid; the client must take it, there is no ready
   * - ``clientC_rsp_data[63:0]``
     - out
     - corrected read data beat
   * - ``clientC_rsp_last``
     - out
     - 1 on the eighth beat of a response
   * - ``clientC_rsp_error``
     - out
     - 1 on a beat whose data must not be used (see Errors)

.. list-table:: APB, clock ``pclk``
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control
   * - ``apb_paddr[11:0]``
     - in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``
     - in, out
     - write and read data
   * - ``apb_pready``
     - out
     - always 1; every transfer completes in its access phase
   * - ``apb_pslverr``
     - out
     - 1 in the access phase of a refused transfer (see Registers)

.. list-table:: DRAM, clock ``clk_mem``; lane i (0 to 8) is ``dram_dq_*[8i+7:8i]``, ``dram_dm_out[i]``, ``dram_dqs_*[i]``, ``dram_dq_oe[i]``, ``dram_dqs_oe[i]``; lane 8 carries the check byte
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``dram_ck``, ``dram_ck_n``
     - out
     - forwarded clock, ``clk_mem`` divided by two (50 MHz)
   * - ``dram_cke``, ``dram_cs_n``, ``dram_ras_n``, ``dram_cas_n``, ``dram_we_n``
     - out
     - command, centred on the ck rising edge
   * - ``dram_ba[1:0]``, ``dram_a[12:0]``
     - out
     - bank and address
   * - ``dram_dq_out[71:0]``, ``dram_dm_out[8:0]``
     - out
     - write data and data mask (1 = byte not written), centred on each write strobe edge
   * - ``dram_dqs_wr[8:0]``
     - out
     - write strobes, ck phase
   * - ``dram_dq_oe[8:0]``, ``dram_dqs_oe[8:0]``
     - out
     - output enables of each lane's DQ/DM and DQS drivers in the SoC's I/O cells
   * - ``dram_dq_in[71:0]``
     - in
     - read data
   * - ``dram_dqs_rd[8:0]``
     - in
     - read strobes, delayed a quarter clock by the SoC; held low by the SoC outside ``dram_rd_en`` and in test
   * - ``dram_rd_en``
     - out
     - opens the SoC's strobe receivers for one read burst

Client ports
------------

A client sends a request on the request channel. A request may change or be
withdrawn while ``clientC_req_ready`` is 0, and only the request of the
handshake cycle is taken. A read is complete when it is accepted. A write
request is followed by exactly eight beats on the write data channel, beat 0
first, and a beat is taken only in a cycle with ``clientC_wr_valid`` and
``clientC_wr_ready`` both 1. Beat b carries bytes 8b to 8b+7 of the burst.

``clientC_wr_ready`` is 0 in the cycle that accepts a write request and 1 from
the next cycle until the eighth beat is accepted, except while the client's
two-beat write buffer waits for its SRAM port, which a fetch or a copy of an
earlier write of the same client holds. Such a pause lasts at most 16
``clk_core`` cycles, because a copy reads up to eight words in a row and a
fetch's eight reads can come right before, after or among them. ``clientC_req_ready`` stays 0 until
the eighth beat is accepted.

``clientC_req_ready`` is 0 while the client is disabled (``CLIENT_ENABLE``),
while the active table or a commit waiting to apply gives the client no slot,
while the request queue holds ``QUEUE_DEPTH`` requests, while a write's beats
are outstanding, and while the controller is not ready: either clock domain
in reset, the link between them not yet up, or the device initialization not
finished (``STATUS.mem_ready`` = 0). It is 1 in every other cycle.
``QUEUE_DEPTH`` is a parameter of the top level, 4 to 16 accepted, and is set
to 4: synthesis gave 31,260 cells at 4 and 38,711 at 8, so the smallest depth
comes nearest the planned size.

An accepted request is held in the client's intake for one cycle and then
enters the queue. It leaves the queue and frees its entry, oldest first, as
follows:

* a read when its slot is planned, two slots ahead
* a full or beat-masked write when its data has been read for its slot
* a byte-masked write when it has been copied for its read-modify-write

A ``CLIENT_ENABLE`` write reaches ``clientC_req_ready`` at the third or fourth
``clk_core`` edge after the ``pclk`` edge that ends its access phase. A request
in the cycles before is still taken or refused as the old bit says.

A client that the active table gives no slot keeps ``clientC_req_ready`` at 0
whatever its ``CLIENT_ENABLE`` bit holds, for example after ``presetn`` has set
the bit again, so every request that it does accept keeps its latency bound.
Its queued work still runs, and ``clientC_wr_ready`` still takes the beats of
a write already accepted. A commit whose table gives the client no slot stops
it from the memory side's copy of that commit, so that its queue can drain
for the commit. The commit applies only after the core side has confirmed that
the client has stopped and that its last request has been planned, so the
order in which a ``CLIENT_ENABLE`` write and the commit reach the client does
not matter. The client accepts requests again within 40 ns after a
table that gives it a slot becomes active, which happens with the
announcement of the new frame's slot 0, two slots before the frame start.

The write kind follows from the 64 strobes of the burst:

.. list-table::
   :header-rows: 1

   * - kind
     - strobes
     - how it is written
   * - full write
     - all 1
     - one write slot
   * - beat-masked write
     - every beat all 1 or all 0
     - one write slot, DM set on the beats with no strobes
   * - byte-masked write
     - any other pattern
     - read-modify-write: a read slot of the old burst and a later write-back slot of the same client

A read returns exactly eight beats on the response channel, beat 0 first,
with ``clientC_rsp_last`` on beat 7. Beats come in pairs on consecutive cycles
and a response can have idle cycles between pairs. Responses of one client
come in the order of its read requests. A write has no response.

Ordering
--------

The requests of one client are executed in the order they were accepted. A
read returns the data of every earlier write of the same client to the same
burst.

Between clients the order is free, but every outcome equals some serial order
of the executed requests. Each burst is written as a whole or not at all, and
a reader sees either the old or the new content of every byte of a write,
never a mixture within a beat. A byte-masked write is atomic: no access of any
client to that burst is executed between its read of the old burst and its
write-back. An access that finds such a write-back pending waits, and the
accesses that wait on one burst proceed in the order in which they first had
to wait. Each client owns at most one pending read-modify-write; a second
byte-masked write of the same client waits until the first has been written
back.

The scrubber reads and writes back bursts on its own slots. Its write-back
never overwrites data written by a client, because a write to the burst that
is planned between the scrub read and the scrub write-back cancels the
write-back and the burst is read again.

The worst-case latency of each client follows from the slot table and is
derived in the specification, section Hazards and ordering.

Errors
------

Every beat is one (72,64) SEC-DED codeword across the nine lanes. A single
bit error is corrected and the beat is delivered with ``rsp_error`` = 0.
``rsp_error`` is 1 on a beat that:

* holds an uncorrectable codeword (its data is the received data bits, not corrected)
* belongs to a read whose strobe framing failed on any lane (a lane short or long, or a strobe pulse cut by an edge of the read window), in which case all eight beats carry it
* belongs to a read whose slot was not executed (a skipped slot), or comes from a read cut by a memory reset (see Resets)

A read-modify-write whose old beat was uncorrectable, or whose old read had a
framing fault, writes its fully strobed beats from the new data and leaves
every other beat of that burst unwritten (DM set), so the error stays
visible at the next read. The scrubber writes back only corrected beats and
never an uncorrectable one.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Reserved bits read 0 and are
ignored on write. A write to a read-only register, an unmapped address, or a
transfer refused as noted below completes with ``apb_pslverr`` = 1 and
changes nothing, except that a write refused by ``LOCK`` sets
``STATUS.lock_refused``. An unmapped read, and a read of ``COMMIT`` or
``FAULT_CLEAR``, returns 0 without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x444D4331
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0021100A
     - [5:0] ``frame_length`` (8 to 32), [13:8] ``rd_open``, [21:16] ``rd_close``; master copy, applied by a commit
   * - 0x008
     - ``CLIENT_ENABLE``
     - RW
     - 0xF
     - [3:0] one bit per client; takes effect directly
   * - 0x00C
     - ``COMMIT``
     - WO
     - 
     - write 1 to bit 0 to commit ``TABLE0`` to ``TABLE3`` and ``CONFIG``
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - see below
   * - 0x014
     - ``FAULT_CLEAR``
     - WO
     - 
     - write 1 to bit 0 to clear the sticky bits of ``STATUS``
   * - 0x018
     - ``SKIP_ADDR``
     - RO
     - 0
     - [21:0] burst address of the last skipped write slot, [31] 1 once one was recorded
   * - 0x020 to 0x02C
     - ``TABLE0`` to ``TABLE3``
     - RW
     - see below
     - slot 8r+i of the master table in bits [4i+2:4i] of ``TABLEr``
   * - 0x034
     - ``LOCK``
     - RW
     - 0
     - [0] ``lock``: write 1 to set, see Configuration lock

Slot owner codes: 0 to 3 client 0 to 3, 4 refresh, 5 scrub, 6 and 7 idle. The
reset table has ten slots, 0 1 2 3 R 0 1 2 3 S, and slots 10 to 31 idle:
``TABLE0`` = 0x21043210, ``TABLE1`` = 0x66666653, ``TABLE2`` and ``TABLE3`` =
0x66666666. The reset ``CONFIG`` gives a frame length of 10, ``rd_open`` = 16
and ``rd_close`` = 33.

Offsets 0x01C and 0x030 are unmapped. ``LOCK`` is added in release 1.2, and a
block built from release 1.1 has no register at 0x034. ``STATUS.lock_refused``
is added in release 1.3, and in a block built from an earlier release bit 12
of ``STATUS`` reads 0.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``commit_busy``
     - a commit is in progress. While this bit or ``LOCK`` is 1, writes to ``TABLEr``, ``CONFIG`` and ``COMMIT`` are refused
   * - 1
     - ``commit_deferred``
     - the commit waits for a client that the new table gives no slot to finish its work
   * - 2
     - ``commit_refused``
     - the last commit was refused and the old table stays active. A ``COMMIT`` write that is taken clears this bit and ``commit_done`` until its result is known, so read both once ``commit_busy`` is 0
   * - 3
     - ``commit_done``
     - the last commit was applied. It can rise 80 to 120 ns before ``commit_busy`` falls
   * - 4
     - ``mem_ready``
     - device initialization finished and the memory side is out of reset
   * - 5
     - ``link_up``
     - the core side and the memory side are both up
   * - 8
     - ``fault_skip``
     - sticky: a client or scrub slot was not executed as planned. The slot that a core reset makes idle is not a skip
   * - 9
     - ``fault_framing``
     - sticky: a read had a strobe framing fault
   * - 10
     - ``error_uncorrectable``
     - sticky: an uncorrectable codeword was read
   * - 11
     - ``error_corrected``
     - sticky: a single bit error was corrected
   * - 12
     - ``lock_refused``
     - sticky, reset 0: a write was refused because ``LOCK`` was 1 (see Configuration lock). New in release 1.3

Reads of ``TABLEr`` and ``CONFIG`` return the master copy, not the active
table.

The sticky bits 8 to 11 of ``STATUS`` are held on the core and memory sides.
Each reads 1 in a ``STATUS`` read that starts 3 ``pclk`` cycles (60 ns) or
more after it is set, and 0 in a ``STATUS`` read that starts 6 ``pclk``
cycles (120 ns) or more after a ``FAULT_CLEAR`` transfer has completed,
unless its event has come again.

Slot table and commits
----------------------

The active table runs in the memory clock domain. A frame has
``frame_length`` slots of 160 ns. Slot i of a frame belongs to the owner in
slot i of the table. A client slot moves one burst of that client, a refresh
slot refreshes the devices, a scrub slot serves the scrubber, and an idle
slot does nothing.

To change the table, write ``TABLE0`` to ``TABLE3`` and ``CONFIG``, then write
``COMMIT``. While ``commit_busy`` or ``LOCK`` is 1 those writes are refused.
The commit is
checked, and refused (``commit_refused``) unless ``frame_length`` is 8 to 32,
the first ``frame_length`` slots hold at least one refresh slot, every
client enabled in ``CLIENT_ENABLE`` owns at least one slot, and ``rd_open`` is
at most 17 and less than ``rd_close``, which is at most 35. A valid commit
that gives no slot to a client that still has queued requests or a pending
read-modify-write is deferred (``commit_deferred``) until that work is done.
It then applies at the first frame start that comes at least two slots and
45 ns after the client's last request has left its queue and its last
write-back has been planned, so at most one frame, two slots and 45 ns later
(5.49 us with 32 slots). To remove a client, clear its ``CLIENT_ENABLE`` bit
first, then commit the new table. A commit still pending at a memory reset
(``commit_busy`` 1) stays pending and applies at the first frame after the
initialization. An accepted commit takes effect at a frame start. Every slot
is executed as it was announced, so no slot is planned from one table and
executed from the other. The read window settings ``rd_open`` and
``rd_close`` take effect with the same commit.

``rd_open`` and ``rd_close`` set when ``dram_rd_en`` rises and falls in a
read slot, in half ``clk_mem`` cycles (5 ns) from the start of the slot. The
integration notes give the calibration procedure.

Configuration lock
------------------

Each client's worst-case latency follows from the active table and read
window. When you have committed and calibrated them, write 1 to bit 0 of
``LOCK`` to keep them. While ``LOCK`` is 1, writes to ``TABLE0`` to
``TABLE3``, ``CONFIG`` and ``COMMIT`` are refused with ``apb_pslverr`` and
leave the addressed register unchanged, exactly as while
``STATUS.commit_busy`` is 1. The lock holds from the transfer after the one
that set it, so a ``COMMIT`` written right after ``LOCK`` is refused.

``CLIENT_ENABLE`` and ``FAULT_CLEAR`` stay writable under the lock. Clearing a
client's ``CLIENT_ENABLE`` bit stops its new requests. Its queued work still
runs in its slots, which stay idle once the queue is empty, and no other
client's bound moves, so you can still isolate a failing client. A commit
already in progress when you set the lock completes and sets ``commit_done``.

Writing 0 to ``LOCK`` completes without ``apb_pslverr`` and changes nothing, so
only a reset clears the lock. ``presetn`` clears it, and a core reset leaves
it. ``LOCK`` is held at 0 while ``STATUS.mem_ready`` is 0, so it clears in the
``pclk`` cycle after ``mem_ready`` falls. A memory reset returns the active
table and read window to their reset values, which you must commit and
calibrate again before you set the lock again. A write of 1 while
``mem_ready`` is 0 completes without ``apb_pslverr`` but leaves ``LOCK`` at 0.

``apb_pslverr`` tells only the master whose write was refused. From release
1.3 the block also records the refusal in ``STATUS.lock_refused``, so that a
safety monitor that polls ``STATUS`` sees it. Every write that the lock
refuses sets the bit: a write to ``TABLE0`` to ``TABLE3``, ``CONFIG`` or
``COMMIT`` while ``LOCK`` is 1, whether or not ``commit_busy`` also refuses
it. A write that ``commit_busy`` alone refuses, with ``LOCK`` at 0, leaves the
bit. So do reads, allowed writes, writes to a read-only register and
transfers to an unmapped address. A ``STATUS`` read that starts after the
refused transfer has completed returns 1.

The bit stays 1 until you write 1 to ``FAULT_CLEAR`` or ``presetn`` is
asserted. A ``STATUS`` read that starts after the ``FAULT_CLEAR`` transfer has
completed returns 0, unless a later write was refused by the lock. The other
sticky bits clear later, when the core and memory sides have taken the clear
(see Registers). A core reset and a memory reset leave
``lock_refused``. A memory reset clears ``LOCK`` but not the record, which
stays until software has read and cleared it.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the
block. Hold each reset low for at least the length below, with all three
clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of that reset alone
   * - ``core_rst_n``
     - 8 ``clk_core`` cycles
     - flushes the client queues, pending read-modify-writes and scrub state, and responses in flight. A write slot already started on the devices finishes with its own data. Refresh continues and the DRAM contents are kept. Accepted requests not yet executed are dropped without a response. It clears ``STATUS.error_uncorrectable``, ``error_corrected`` and ``fault_framing``. ``LOCK`` and ``STATUS.lock_refused`` are kept.
   * - ``mem_rst_n``
     - 8 ``clk_mem`` cycles
     - returns the devices to the initialization sequence, so the contents are lost. The active table and read window return to their reset values, so software must commit and calibrate again. The client ports close at once, and the rest of the core side takes the reset through a synchronizer at the third or fourth ``clk_core`` edge after the assertion. Beats that leave the read crossing before then are delivered with their data and ``rsp_error`` 0, at most 7 beats in all, within 7 ``clk_core`` cycles of the assertion. Every later beat of a read carries ``rsp_error``, and every read accepted by the core side is answered in full within 4 + 8 (4 ``QUEUE_DEPTH`` + 9) + 3 ``clk_core`` cycles of the assertion (207 cycles, 1.48 us, at ``QUEUE_DEPTH`` 4). The client queues are emptied and queued writes are dropped. A write whose beats are outstanding is dropped too and gets no response, since ``wr_ready`` falls and its remaining beats are not taken. Every ``req_ready`` rises again once the link is up after the initialization. It clears ``STATUS.fault_skip`` and ``fault_framing``. ``LOCK`` clears when ``STATUS.mem_ready`` falls and stays 0 until the initialization ends. ``STATUS.lock_refused`` is kept.
   * - ``presetn``
     - 8 ``pclk`` cycles
     - restores the registers to their reset values, and clears ``LOCK`` and ``STATUS.lock_refused``. ``fault_skip``, ``fault_framing``, ``error_uncorrectable`` and ``error_corrected`` are kept. The active table and read window settings are kept and traffic continues. A transfer in the first two ``pclk`` cycles after the release completes with ``apb_pslverr`` = 1 and changes nothing. A commit in progress is abandoned unless it was already applied. A commit counts as applied once the announcements use the new table, two slots before its frame start, and ``presetn`` then leaves the new table active.

No port accepts a transfer while the logic behind it, on either clock, is in
reset, before the link between the domains is up, or before device
initialization ends. After ``mem_rst_n`` is released the device
initialization takes about 201 us (200 us of stable clock, then precharge all,
two refreshes and both mode registers).

In the functional mode the assertion of ``mem_rst_n`` sets ``dram_cke`` to 0
and ``dram_cs_n`` to 1 at once, without waiting for a ``clk_mem`` edge. ``dram_ras_n``,
``dram_cas_n`` and ``dram_we_n`` go to 1, ``dram_ba`` and ``dram_a`` to 0,
``dram_ck`` to 0 and ``dram_ck_n`` to 1. The pins keep these levels at every
``clk_mem`` edge from the first edge after the assertion up to the first
command after the release, which is a NOP with ``dram_cke`` = 1. The block
drives that NOP at the third rising ``clk_mem`` edge after ``mem_rst_n``
rises, because the reset synchronizer takes two edges and the command
registers load at the next. ``dram_ck`` first rises one edge later, so the
first ck rising edge that the devices see samples the NOP. A release within
the setup or hold time of a ``clk_mem`` edge can take one edge more. The block
then drives NOPs with ``dram_cke`` = 1 until the initialization commands.

The initialization ends with the second mode-register command (``dram_ba`` =
2). Counted from the ``clk_mem`` edge that drives that command,
``STATUS.mem_ready`` reads 1 in a ``STATUS`` read that starts 220 ns or more
later. The link is up and every ``req_ready`` can rise within 210 ns, and
``STATUS.link_up`` reads 1 in a read that starts 260 ns or more later.

The first frame after that command starts with slot 0 of the active table,
and slot i of that frame drives its first command (ACT, or REF for a refresh slot)
48 + 16 i ``clk_mem`` cycles after the ``clk_mem`` edge that drives that
mode-register command. Slot 0 of the first frame runs only if it is a refresh
slot, because a client or scrub slot runs only after the link has been up for
a whole slot. A commit written during the initialization also applies at that
first frame start, and the first frame then runs the committed table from its
slot 0, with its read window.
