Hornblende-DMC specification
============================

Hornblende-DMC (``hornblende_dmc``) is the ECC DRAM controller of a railway
signaling safety SoC. It serves four clients and an APB port in the core
clock domain and drives mobile DDR devices over nine byte lanes, 64 data bits
and 8 check bits. The safety case needs a known worst-case latency for every
client, so the controller runs a fixed frame of closed-page slots. Each slot
moves exactly one 64-byte burst, and a slot table set over APB decides which
client, refresh or scrub owns each slot. The latency of every client then
follows from the table alone.

The block is built in IHP SG13G2 as one flat block of 44,908 placed cells
(33,615 of them from synthesis, the rest port, clock-tree, repair and tie
cells) and six 256x64 SRAMs, as signed off in run r07. The first plan of
about 31,000 placed cells counted the synthesized logic alone. The interface document gives the ports, the
registers and the ordering rules seen by a client. The microarchitecture
document fixes the units and the signals between them. This specification
derives the timing figures that both documents quote, and you should read it
as the source of every number that verification needs.

Overview
--------

A client request enters the client's queue (``QUEUE_DEPTH`` entries, 4 to
16 accepted, set to 4 at the top level) and its eight write beats go to that
client's SRAM. The planner fills each slot that the memory side announces two slots
ahead. For a write it has the words fetched, encoded into (72,64) SEC-DED
codewords and pushed into the write-data FIFO before the slot starts. The
command generator issues ACT and a read or write with auto-precharge in every
slot and sends the data on the falling edges of ``clk_mem``. Read data comes
back on the nine read strobes, is framed per read, crosses into the core
clock, is corrected, and is returned to the client in request order.

A byte-masked write becomes a read-modify-write (RMW): the old burst is read
in the client's slot, merged with the new bytes as it leaves correction, and
written back in a later slot of the same client. The scrubber walks the whole
array on its own slots and writes back corrected beats.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk_core``
     - port, SoC clock tree
     - 7.142 ns (140 MHz); 6.25 ns (160 MHz) in release 2.0; at most 7.5 ns (Write-back slot)
     - clients, planner, scrubber, RMW, ECC, SRAMs, read alignment
   * - ``clk_mem``
     - port, own oscillator through a pad
     - 10 ns, duty 45 to 55%
     - command generator, write lanes, memory halves of the FIFOs
   * - ``ck``, ``ck_n``
     - ``dram_ck``, ``dram_ck_n``, ``clk_mem`` divided by two
     - 20 ns
     - forwarded to the devices, clocks no register
   * - ``dqs_wr0`` to ``dqs_wr8``
     - ``dram_dqs_wr[i]``
     - 20 ns
     - write strobes, ck phase, launched on ``clk_mem`` rising edges
   * - ``dqs_rd0`` to ``dqs_rd8``
     - ``dram_dqs_rd[i]``
     - 20 ns
     - read strobes from the devices, delayed a quarter clock by the SoC, phase unknown
   * - ``pclk``
     - port
     - 20 ns (50 MHz)
     - APB registers

``clk_core``, ``clk_mem``, ``pclk`` and every ``dqs_rd`` are asynchronous to
one another. Every crossing goes through a Gray-pointer FIFO, a toggle or
four-phase handshake with held data, or a two-flop synchronizer, all behind
the wrappers named in the microarchitecture document. Setup uncertainty is
3% of each period and hold uncertainty is 50 ps.

The block has two modes. In the functional mode ``test_mode`` and
``scan_en`` are 0. In the scan shift mode ``test_mode`` and ``scan_en`` are 1
and ``clk_core``, ``clk_mem`` and ``pclk`` are driven at 40 ns (25 MHz).
``test_mode`` holds every internal reset inactive. The SoC holds every
``dram_dqs_rd`` low in test, so each read lane has a clock mux at its strobe
root that selects ``clk_mem`` when ``test_mode`` is 1. The forwarded clocks
run at 80 ns in shift mode.

Clock gating
------------

Release 1.1 gates the clock of every register group that holds its value in
most cycles. The sign-off power report of release 1.0 (run r07, typical
corner, the workload's activity) gives the reason: 8,749 registers drew
25.8 mW of 41.0 mW, and the 3,811 registers with a load enable that were
clocked every cycle drew 19.7 mW of it, about 5.5 uW each, against 0.08 to
0.38 uW for a register already behind one of the 48 clock gates. Their
enables are active in about 2% of the workload's cycles.

Grouping rule
  A group is the set of registers of one unit, in one clock domain, that
  load under the same enable expression and otherwise hold. Every group of
  four or more registers is gated; this is the smallest group. Below four, a
  gate and its latch cost more cells than the hold multiplexers they remove,
  and such registers stay on the free clock. A group of n registers is cut
  into ceil(n / 8) slices whose sizes differ by at most one, each slice with
  its own gate on the same enable, so that the gate drives its slice directly
  within the kit's fanout limit of eight and no leaf buffer stands between
  gate and registers. Slices follow the bit order of the register, so that
  the placer can keep a gate beside its slice.

Gate
  Each slice has one ``dmc_clock_gate``, the kit's latch-based gate with a
  test enable (``sg13g2_slgcp_1``). Its enable is the group's load
  enable, or that enable ORed with any synchronous clear or set of the
  group. Its test enable is ``scan_en``, so every gate is open in the scan
  shift mode and the 16 chains shift as in release 1.0. In capture
  (``test_mode`` 1, ``scan_en`` 0) the gates follow their enables, as in the
  functional mode. The wrapper instantiates the kit cell in the RTL, so that
  simulation, synthesis and equivalence checking see the same cell and the
  RTL infers no latch.

Excluded
  The read-lane entry registers on ``dqs_rd`` (a gate would add 0.3 to
  0.4 ns to a strobe tree that has 0.13 ns left under its 1.0 ns insertion
  limit, for about 0.01 mW a lane); registers already behind a gate; the
  registers that launch the DRAM ports (command, address, ``cke``,
  ``dram_rd_en`` and the write-lane launch registers) and the ck divider,
  whose timing depends on their clock leaf; synchronizer stages, which
  sample every cycle; Gray pointer registers and handshake toggles, which
  the crossing check names as sources; and registers without a load enable,
  such as counters that step every cycle and pipeline stages that load every
  cycle. Client response and APB read-data registers that load under an
  enable are gated, since their budgets count from the mean clock arrival.

Enable timing
  A gate's latch closes at the rising edge of the gate's own clock, which
  the tree delivers earlier than the registers' clock by the gate's delay.
  An enable therefore comes from registers through a few levels of logic.
  It must reach the gate by the registers' clock edge less the 0.214 ns
  setup uncertainty, the gate's delay (up to 0.35 ns at the slow corner with
  eight loads) and the latch setup. For an enable from a client port that
  leaves 7.142 - 3.2 - 0.214 - 0.35 - 0.3 = 3.08 ns less the latch setup,
  where 0.3 ns allows for a slice at the early end of the skew; APB enables
  have about 11 ns. Timing at every corner checks each enable path at its
  gate. A group whose enable cannot meet it stays on the free clock, with
  its cost listed.

Resets
  Asynchronous resets act on the registers whatever the gate does. A
  synchronous clear is part of the gate's enable. The gate's latch has no
  reset and follows its enable while the clock is low, so no gate holds a
  stale state after a reset. A gate's enable uses only ports and registers
  of the group's own reset domain; a level from a register with another
  asynchronous reset passes a synchronizer on the group's clock first, since
  its asynchronous change could otherwise give a runt clock pulse to
  registers that are not in reset. The enable of a group with a reset
  depends on ports and reset registers only, so that no latch is unknown
  after reset. Every gate of a group with an asynchronous reset is also
  open while that reset is low (its enable ORs in the inverted reset). In
  silicon this changes nothing, since the reset acts without a clock; in a
  two-state simulation that starts with the reset already low, it gives the
  registers the clock edges at which the simulator applies their reset
  value, which the testbench runs needed.

Domain crossings
  A gated register that takes data from another clock domain loads under an
  enable formed in its own domain from synchronized signals, the same
  qualifier that its multiplexer used before. No enable is taken from
  another domain's register directly. The crossing check is run on the
  gated capture registers; a destination group that it does not pass stays
  on the free clock with its multiplexer.

Clock tree
  The tree treats each gate as a tree cell and balances at the clock pins of
  the registers and SRAMs, so a gate's clock pin is early by the gate's own
  delay, and the gate stands beside its slice. The limits are those of
  release 1.0 (``clk_core`` 2.7 ns insertion and 0.6 ns skew, ``clk_mem``
  2.7 ns and 0.5 ns). The insertion and skew check traces through the gates
  and measures at register and SRAM pins, never at a gate's clock pin. The
  SRAMs keep their early clock. The read-strobe trees stay as they are.

  No clock net crosses an SRAM row. The SRAMs block Metal1 to Metal4, and
  Metal5 runs along x and carries their supply straps, so a clock net with
  pins above and below a row is routed round the row's end, which the tree
  builder's estimates do not see. On the first release 1.1 layout, five gated
  nets of the planner had 1.3 to 2.7 mm of wire for 0.19 mm of pin spread,
  and their registers came 0.54 ns later than the builder planned. Where the
  way round adds more than 100 um, the sinks on the far side get a copy of
  their driver placed among them: a copy of a tree buffer hangs on a tree
  net of the same clock on its own side, and a copy of a clock gate takes the
  same enable and test enable and clocks its side of the group alone.

  After the builder, each head of the ``clk_core`` tree (a leaf driver of the
  free tree, or a clock gate with all below it) whose registers lie outside
  0.12 ns of the median arrival is hung on another tree net of its side, or
  behind one more buffer, in three passes, each try timed on the
  placement's estimates. The SRAMs' early clock then aims at 0.4 ns before
  the latest register, and not earlier, through a chain of one to three tree
  buffers from a level above the SRAM's leaf.

  In shift mode each read lane's clock mux passes ``clk_mem`` to the lane's
  capture registers through the strobe tree. They were the earliest
  ``clk_mem`` sinks there, 0.51 ns before the latest command generator
  register. A delay of about 0.15 ns on the mux's ``clk_mem`` input, which
  only shift mode uses, keeps them inside the 0.5 ns skew and leaves the
  functional strobe path as it is.

Expected power
  The gating must remove about 16 mW. Gated registers keep about 0.3 to
  1.5 mW, so the new gates, at least 477 of them, may draw 2.3 to 3.4 mW
  together, 4.7 to 7.1 uW each; the 48 gates of release 1.0 drew about
  2.1 uW each. Every group left on the free clock is listed with its cost,
  about 5.3 uW a register.

Checks
  Equivalence of the synthesized and placed netlists with the RTL; the
  sign-off ``rtl`` and crossing checks; the twelve runs of the testbench
  with their coverage and mutants, which include the four-state simulation;
  the scan shift check through the gated registers, seen to fail once on a
  netlist with one gate's test enable tied low; the clock insertion, skew and
  slew check through the gates; timing of both modes at every corner; power
  on the workload at the typical corner; and the placed cell count.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``dmc_client`` (4)
     - core
     - request and write-data intake, request queue with a 64-bit strobe store per entry, head presentation, response register
   * - ``dmc_sram_256x64`` (6)
     - core
     - four client SRAMs, the merge SRAM and the old-burst SRAM
   * - ``dmc_planner``
     - core
     - fills each announced slot, tracks hazards and waits, pushes return tags
   * - ``dmc_scrubber``
     - core
     - scrub address walk, reservation and pending write-back
   * - ``dmc_rmw``
     - core
     - copies partial writes to the merge SRAM, merges old and new bytes, writes the old-burst SRAM
   * - ``dmc_wdata_path``
     - core
     - reads write data, two encoders, pushes write-data FIFO entries
   * - ``dmc_rdata_path``
     - core
     - two-stage correction of two codewords, routes each burst to a client, to the RMW or to the scrubber
   * - ``dmc_async_fifo`` (2)
     - core to mem
     - command FIFO (4 x 30 bits) and write-data FIFO (8 x 152 bits)
   * - ``dmc_rd_lane`` (9)
     - ``dqs_rd`` of the lane
     - captures DQ on both strobe edges into a 4-entry lane FIFO, and marks each entry whose strobe edges the read window framed
   * - ``dmc_rd_align``
     - core
     - synchronizes the lane pointers, checks the framing of each read, drives the read crossing's exit register
   * - ``dmc_cmd_gen``
     - mem
     - device initialization, frame and slot counter, active table, announcements, refresh, commands, read window
   * - ``dmc_wr_lane`` (9)
     - mem
     - DQ and DM registers on the falling edge, DQS and enables on the rising edge
   * - ``dmc_apb_regs``
     - pclk
     - registers, master table, commit and fault-clear handshakes
   * - ``dmc_link``
     - core and mem
     - peer-up handshake between the core and memory sides, the memory reset's synchronizer into the core clock, and the enables and slot owners passed to the clients

A write burst is read from the client SRAM as eight words, encoded two
codewords at a time and pushed as four 152-bit entries, each with its slot
sequence number. A read burst arrives as four 16-bit entries per lane, and
``dmc_rd_align`` delivers it as four 144-bit entries of two codewords each.

The write kind follows from the strobes. A full write and a beat-masked write
(every beat all or no strobes) take one slot, with DM set on the empty beats.
Any other pattern is a byte-masked write and becomes an RMW.

Slot frame and command pipeline
-------------------------------

Slot pattern
~~~~~~~~~~~~

A slot is 8 ck (160 ns), or 16 ``clk_mem`` cycles numbered m = 0 to 15. ck
n rises at m = 2n. Command, address and enable registers load on the rising
``clk_mem`` edge at odd m, where ck falls, so every command is centred on the
next ck rise at the devices. The devices are programmed for burst length 8,
CAS latency 3 and write latency 1.

.. list-table::
   :header-rows: 1

   * - ck
     - m
     - command and data at the devices
   * - 0
     - 0
     - ACT (bank, row), or REF in a refresh slot
   * - 1
     - 2
     - RDA or WRA (column burst, auto-precharge)
   * - 2 to 5.5
     - 4 to 11
     - write data, beat b at m = 4 + b
   * - 4 to 7.5
     - 8 to 15
     - read data, before the strobe phase is added
   * - 8
     - 16
     - ACT of the next slot, to any bank

The pattern needs devices of the -6 grade or faster. The checks below use
tRCD, tRP and tWR of at most 18 ns, and tRAS, tRC and tRFC of at most 120 ns.

* tRCD: ACT at ck 0 and RDA or WRA at ck 1 are 20 ns apart, which is more than 18 ns.
* Write recovery: the last write beat ends at ck 6. With tWR at most 18 ns the
  auto-precharge starts by ck 7, and with tRP at most 18 ns the bank is idle
  by ck 8, when the next slot may open any bank.
* Read precharge: a read's auto-precharge starts at the end of the burst, ck 5
  (100 ns after ACT), or when tRAS is met if that is later. The bank is idle by
  120 + 18 = 138 ns at the latest, 22 ns before the next ACT.
* tRAS: the row is open from ck 0 until the precharge, 100 ns for a read
  (extended by the device up to tRAS) and 140 ns for a write.
* tRC: a bank can be opened again at the earliest in the next slot, 160 ns
  after its last ACT.
* tRFC: REF is issued at ck 0 with every bank idle since the end of the slot
  before, and the next ACT follows 160 ns later.
* Bus turnaround: the devices stop driving at the end of the read postamble,
  ck 8 plus their access time, and the SoC's drivers are enabled at m = 3 of
  the next slot (ck 9.5), so the two never overlap.

Refresh
~~~~~~~

The devices need 8,192 refreshes in 64 ms, an average interval of 7.8 us. A
table is accepted only with at least one refresh slot among its 8 to 32
slots, so the interval is at most 32 x 160 ns = 5.12 us in steady state,
2.68 us inside the limit. Refresh slots are executed from the table alone and
continue while the core side is in reset.

A commit can place the new table's refresh slot later in the frame than the
old one. The longest single interval is then 63 slots (10.08 us), from slot 0
of the last old frame to slot 31 of the first new frame. The average still
stays at or below 5.12 us, because every frame of either table holds a
refresh. The device model must therefore check the count of refreshes in
every 64 ms and the average interval, and must accept one interval of up to
63 slots at a commit.

Announcements and the decision point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At m = 0 of slot s the command generator announces slot s + 2 (index, owner,
sequence number) to the planner through a toggle with held data. The planner
writes exactly one descriptor into the command FIFO for every announced
client or scrub slot, and for a write starts the fetch into the write-data
FIFO.

The decision for slot s + 1 is made in cycle m = 14 of slot s and loads ACT
at the edge that starts m = 15, 10 ns before the slot starts. A client or
scrub slot runs only if the descriptor with its sequence number is in the
command FIFO and, for a write, the four entries with that sequence number are
visible in the write-data FIFO. The read side sees the write pointer through
a two-flop synchronizer and registers the level once more, which closes a
race with a core reset, and one more cycle must be allowed for a first stage
that goes metastable. An entry therefore counts at the decision only if it
was pushed at least 50 ns before the slot starts (by m = 11 of the slot
before). This is the deadline used below.

A slot that does not run is idle, sets ``fault_skip`` and, for a write,
records its address. Descriptors and entries with an older sequence number
are dropped at the FIFO head, so late data can never be written to another
burst. The testbench asserts that ``fault_skip`` stays 0 in every run that
does not cause a skip on purpose.

For a client write the fetch starts when the planner has the announcement,
about 320 ns before the slot plus up to 21 ns for the toggle synchronizer. The
fetch, encode and push take about 93 ns, so the entries are ready about
155 ns before the 50 ns deadline. The write-data FIFO holds two bursts and
has room by then, because slot s sends its entries at m = 3 to 9 of slot s.

Read framing
------------

Reads are framed, not counted. For every executed read the command generator
opens ``dram_rd_en`` at ``rd_open`` and closes it at ``rd_close``, counted in
half ``clk_mem`` cycles (5 ns) from m = 0 of the read slot. It toggles
``rdone_toggle`` when the window closes. Each lane marks every entry that it
writes with whether the window framed both strobe edges of that entry (Read
window). ``dmc_rd_align`` synchronizes the nine lane write pointers and the
toggle, waits two more cycles, and checks that every lane holds exactly four
new entries and that all 36 of them are marked. A lane that is short or long,
or an unmarked entry, sets ``rd_fault`` on all four entries of that read, sets
``fault_framing`` and makes every beat of the response carry ``rsp_error``.
The same check applies to client, RMW and scrub reads, so an RMW counts every
old beat of such a read as uncorrectable and a scrub read writes nothing
back. After a fault each lane's read pointer is set to its synchronized write
pointer, so the next read starts clean. The two extra cycles cover an entry written by a glitch at the
window close, which is then counted against the read that caused it.

The synchronized pointers lag the lanes by two or three core cycles. The
command generator toggles ``rdone_toggle`` on the first rising ``clk_mem``
edge at or after the window close, ceil(``rd_close`` / 2) x 10 ns after m = 0.
``dmc_rd_align`` sees the toggle two or three core cycles later, counts it in
the next cycle, leaves idle in the cycle after, and checks and gathers the
read two cycles later, once the read ahead has left the exit register. A
read whose predecessor has left is therefore gathered at most
ceil(``rd_close`` / 2) x 10 ns + 7 core periods after its slot starts. A
commit accepts ``rd_close`` only up to 35, which gives 232.5 ns at the
slowest core clock (7.5 ns). The next read writes its first entry at its
first falling strobe edge, 250 + p ns after the slot starts, and a passing
``rd_close`` puts p above ``rd_close`` x 5 - 160 ns (Read window). The check
thus takes every entry at least 85 ns - 7 core periods before the next read
rewrites one: 32.5 ns at 7.5 ns and 35 ns at 140 MHz.

No read waits in the crossing for the read ahead of it. A client or scrub
read leaves the exit register within eight core cycles of its check and an
old read within nine, since its copy is done long before it is checked
(Copy timing), so every read has left before the next read-done arrives.

Read window
~~~~~~~~~~~

Let p (0 to 20 ns) be the strobe phase at the SoC's strobe gate, relative to
the read data timing of the slot pattern. The first rising strobe edge then
comes at 80 + p ns after m = 0, the preamble starts about 20 ns earlier, the
last falling edge comes at 150 + p ns and the postamble ends about 10 ns
later. The window must open in the preamble and close in the postamble:

* ``rd_open`` x 5 ns must lie in (60 + p, 75 + p). A commit accepts ``rd_open`` up to 17 (below), so 1 to 3 settings pass, from 13 to 17 over the phase range.
* ``rd_close`` x 5 ns must lie in (150 + p, 160 + p), so 1 or 2 settings pass, from 31 to 35 over the phase range. A commit accepts ``rd_close`` up to 35 (Read framing).

The open bound is 5 ns short of the first rising edge because of the framing
marks. Each lane holds its own copies of the two window registers on
``clk_mem`` (``window_rise_q`` on the rising and ``window_fall_q`` on the
falling edge), loaded from the same next state as the registers that drive
``dram_rd_en``, so they change at the same ``clk_mem`` edges. Their OR is the
lane's window, and their AND is an inner window that opens 5 ns after the
window and closes 5 ns before it. A rising strobe edge must find the inner
window open and the falling edge of the same pulse must find the window still
open, or the entry is not marked. A strobe pulse that the window cuts at its
opening gets its rising edge from the SoC's gate as the window opens, while
the inner window is still closed. A pulse cut at the close gets its falling
edge from the gate as the window closes. Both of these edges come back through
the gate and the strobe tree after the copies have changed. The constraints
bound the path from the copies to the marks to 1.2 ns, the project's window
race check (``make own-window-race``) measures at both corners how far ahead
of such an edge each copy has set up at its marks, and the SoC's gate is taken
as no delay there. A window edge in a low phase of the strobe changes the entry count
instead.

Outside the preamble and postamble the strobe floats. A window that the phase
has drifted past can lose a whole pulse at one edge and let a floating pulse
in at the other, which keeps the count. Each lane therefore also marks an
entry by fixed burst windows of the read slot, whatever the settings. Its
rising strobe edge must come 75 to 165 ns after m = 0 (``burst_rise_q``) and
its falling edge 85 to 175 ns after m = 0 (``burst_tail_q``). Both copies are
loaded on the falling ``clk_mem`` edge from the command generator's slot
counter and take the same 1.2 ns bound as the window copies. Over the whole
phase range the driven rising edges come 80 to 160 ns and the driven falling
edges 90 to 170 ns after m = 0, so each driven edge lies 5 ns inside its
burst window at either end of the range.

* A floating pulse before the preamble has fallen by 60 + p, at most 80 ns,
  5 ns before the falling-edge window opens, so it is never marked.
* A floating pulse after the postamble rises after 160 + p and can rise
  inside the rising-edge window at a phase below 5 ns. It keeps the count only
  in a window that lost the first pulse whole, one that opens after that pulse
  has fallen at 90 + p. A commit accepts ``rd_open`` only up to 17 (85 ns),
  5 ns before that fall at p = 0. Such a window at most cuts the first pulse,
  and the inner window fails the cut pulse.

The project's burst window check (``make own-burst-windows``) measures on the
layout, at both corners, how far each lane's burst copies change from the
strobe edges at both ends of the phase range and from the fall of a floating
pulse before the preamble. The SoC's gate, pads and board are taken as no
delay where a copy must open before the strobe edge, and as 2.5 ns, the half
step that the integration notes leave the gate, where it must close after the
edge. A glitch on
the driven strobe together with a lost pulse on the same lane of one read,
both away from the window edges, keeps four marked entries and is not caught.

The reset values (``rd_open`` = 16, ``rd_close`` = 33) pass for p between 5
and 15 ns. A 5 ns step always leaves one passing close setting. When two pass,
one of them has at least 2.5 ns of margin at each end, but a pass or fail
sweep cannot tell which, so the margin against later drift of the strobe
phase can be small. Drift beyond it is caught by the framing check as
``rsp_error``, never as silent data. The calibration procedure is in the
integration notes.

``dram_rd_en`` is the OR of a register on the rising and a register on the
falling edge of ``clk_mem``, so each setting is exact to 5 ns. Neither
register is in the hold exception of the command outputs. ck never samples
``dram_rd_en``, so it is budgeted against each ``clk_mem`` edge instead: it
must change 0 to 2.5 ns after the edge at the mean clock arrival, which leaves
the strobe gate half of each 5 ns step. Both registers and their OR are placed
over the pin. The falling-edge register and the falling reference are the same
edge, so the duty model's source latency is kept out of that one hold check.

Read latency inside the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Corrected data reaches the client port at most 4 core cycles after it leaves
the read crossing. Counting core edges from the edge n at which an entry is
valid in the exit register (``rd_valid``):

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - n
     - exit register of ``dmc_rd_align`` (the read crossing's exit)
   * - n + 1
     - syndrome stage
   * - n + 2
     - correction stage and flags
   * - n + 3
     - client response register, beat 2e
   * - n + 4
     - client response register, beat 2e + 1

The target is met with no cycle to spare. Entries leave the exit register one
every second cycle, so the two beats of one entry never collide with the next
entry at the response register. The testbench measures this latency at every
response beat.

From the slot start, the last beat of a read reaches the client port after
the toggle at ceil(``rd_close`` / 2) x 10 ns (160 to 180 ns, ``rd_close`` 31
to 35), two or three core cycles of synchronizer, four cycles to count the
read-done, wait and load the first entry, six cycles for the other three
entries, two cycles of correction and two cycles to the port, 17 core
periods in all. No read waits for a read ahead of it (Read framing), so this
holds for every client read, whatever the other clients send. At 140 MHz:

.. list-table::
   :header-rows: 1

   * - step
     - earliest (ns)
     - latest (ns)
   * - window close, ``rd_close`` x 5
     - 155
     - 175
   * - ``rdone_toggle`` in ``clk_mem``, ceil(``rd_close`` / 2) x 10
     - 160
     - 180
   * - synchronized in ``clk_core`` (2 to 3 cycles, the first after at most 1)
     - 167
     - 201
   * - check four cycles later, first entry loaded
     - 196
     - 230
   * - last entry in the exit register (6 cycles)
     - 239
     - 273
   * - last pair leaves correction (2 cycles)
     - 253
     - 287
   * - last beat at the client port (2 cycles)
     - 267
     - 301

A read's last beat thus comes at most ceil(``rd_close`` / 2) x 10 ns +
16 core periods after the slot starts when the synchronizer resolves at the
second edge, and one core period later when it resolves at the third: 301.4
ns at ``rd_close`` 35 and 140 MHz, 307.5 ns at 7.5 ns. The plan estimated
200 to 240 ns for the last pair, with entries popped as they arrived. The
framed delivery of the microarchitecture adds about 50 ns.

The testbench checks every client read's last beat at the port against
``rd_close`` x 5 + 10 ns + 16 core periods after its slot starts, with the
``rd_close`` that the slot ran with. Its synchronizers always resolve at the
second edge, and this bound is 5 ns above the figure for that case at an odd
``rd_close`` and 10 ns above it at an even one. It therefore shows a read one
core cycle late at an odd ``rd_close`` (the reset value is 33), but not at an
even one. It is 2.1 ns below the late-synchronizer figure at an odd
``rd_close`` and 140 MHz, which a simulation cannot show. The testbench
prints the largest return and the least margin of each run
(``read_return_max_ns``, ``read_return_margin_min_ns``). Reads cut by a
memory reset are bounded from the reset instead (Resets). RMW and scrub reads
are not checked against it.

Hazards and ordering
--------------------

Per client, requests execute in order. Between clients the order is free, but
every outcome equals some serial order. The planner enforces this with three
rules, which the interface document states as seen from the ports:

* An access to a burst with a pending, unplanned RMW write-back of any client waits, and its slot is idle.
* Every access that waits on one burst is stamped when it first waits, and only the oldest waiter on a burst may proceed.
* A client has at most one RMW pending, so its next byte-masked write waits for the write-back.

A client's pending write-back is planned in that client's first own slot at
least four slots after its read whose planning finds the copy of its partial
write done (Write-back slot), ahead of its queue head.

A client never waits for the scrubber. A client write to a burst whose scrub
result is pending makes that result stale instead, and the scrubber reads the
burst again. The planner model showed why: with a client waiting on a pending
scrub write-back, a commit to a table without a scrub slot leaves the
write-back unplanned and the client waiting forever. Scrub slots are table
entries and never taken from a client, so the scrubber adds nothing to any
client's latency.

Worst-case latency
~~~~~~~~~~~~~~~~~~

For a table of F slots and each client c, define from the table:

* G_c, the longest distance in slots between consecutive own slots of c (F for a client with one slot)
* B_c, the longest distance from an own slot k to the first own slot at or after k + 4 (the RMW span)

A head access that finds no hazard is executed in the first own slot
announced after it is ready. That slot can be taken by the client's own
write-back, so the access starts at most 2 + 2 G_c slots after it is ready
(2 for the announcement advance).

A head that waits on burst X can have ahead of it the client's own pending
write-back on X and one waiting RMW from each of the three other clients.
Each other client b reaches its read slot at most G_b slots after the
write-back ahead of it has been planned, and its own write-back at most B_b
slots after that. The head then runs in its first own slot after the last of
these, at most G_c later. The bound for one head access, in slots, is

   H_c = 2 + 2 G_c + B_c + sum over b other than c of (G_b + B_b)

and a request accepted with q requests ahead of it in its queue starts at
most 2 + (q + 1)(H_c - 2) slots and one core cycle after its acceptance (for
a write, after its eighth beat). The core cycle is the client's intake, which
holds an accepted request for one cycle before it enters the queue. A read
returns its last beat at most ceil(``rd_close`` / 2) x 10 ns + 17 core
periods after its slot starts, 301.4 ns at ``rd_close`` 35 and 140 MHz (Read
latency inside the block), whatever the other clients send, byte-masked
writes included. A direct write has its data on the devices 120 ns
after its slot starts, and a byte-masked write B_c slots after its read slot.
B_c takes the write-back in its first own slot at or after k + 4, which its
planning gives it once the copy of its partial write is done (Write-back
slot).

For the table 0 1 I 0 R S 2 3 (F = 8) used by the ``collide`` run:

.. list-table::
   :header-rows: 1

   * - client
     - own slots
     - G_c
     - B_c
     - no hazard (slots, us)
     - head bound H_c (slots, us)
     - full queue, q = 7 (us to slot start)
   * - 0
     - 0, 3
     - 5
     - 8
     - 12, 1.92
     - 68, 10.88
     - 84.8
   * - 1
     - 1
     - 8
     - 8
     - 18, 2.88
     - 71, 11.36
     - 88.6
   * - 2
     - 6
     - 8
     - 8
     - 18, 2.88
     - 71, 11.36
     - 88.6
   * - 3
     - 7
     - 8
     - 8
     - 18, 2.88
     - 71, 11.36
     - 88.6

The no-hazard column is the figure for traffic that never shares a burst
between clients. The ``collide`` run checks client 1's latency against H_1.
The planner model checks the bounded wait with the write-back at k + 3 and
no copy in its rule; it was not run again for k + 4 and the copy's
condition.

Read-modify-write
-----------------

In the client's slot k the old burst is read, and the partial words and the
strobes are copied to the client's region of the merge SRAM, which frees the
queue entry. The copy is requested when the planner plans the old read, two
slots ahead. The RMW unit copies one partial write at a time, in the order in
which their old reads were planned, and an old read waits in the read return
path until its copy is done. Copies are fast enough that this wait never
comes (Copy timing). As each old pair leaves correction, the two partial words are
read in step, merged byte by byte (new byte where its strobe is set) and
written to the client's region of the old-burst SRAM. When the merge is done,
the write-back is fetched from the old-burst SRAM like a client write (nine
SRAM words with the strobe word), re-encoded and pushed.

Copy timing
~~~~~~~~~~~

A copy starts at most two core cycles after its request, or after the copy
ahead of it ends. It reads words 0 to 7 of the client's entry in
consecutive cycles and adds the strobe word as word 8, built from the strobe
bytes that the client returns in the cycle after each read. A copy read
comes first at the client SRAM, so no fetch delays it, and a queue of four
words in front of the merge SRAM lets the copy go on reading while old pairs
hold that port. A copy thus ends 13 cycles after its start, plus one cycle
for each cycle in which old pairs hold the merge SRAM port, nine for each
old read (its strobe prefetch and two reads for each pair).

The copy of the old read in slot k is requested at most eight core cycles
after m = 0 of slot k - 2, and the old read is checked at least 480 ns + 5
core periods after that m = 0 (Read framing, ``rd_close`` 31 to 35). Let the
copy engine's busy period that ends with this copy start with the request of
the old read in slot k - m. A client's next old read needs its write-back
slot first, at least four slots after its old read, so any n consecutive
slots hold at most (n + 4) / 2 old reads and never more than four in a row.
The period holds at most that many copies from slots k - m to k, and the
pairs of at most that many old reads from slots k - m - 3 to k - 1, of which
the latest one before slot k - m and none at m = 0 from slot k - 1 can fall
inside it. At 7.5 ns its work is at most 31, 53, 75 and 88 core cycles for
m = 0 to 3 and 11 m + 60 beyond, against 160 m + 442.5 ns (21.3 m + 59 cycles) from its start
to the check. Every copy therefore ends at least 200 ns before its old read
is checked, and more at 140 MHz, so no old read waits for its copy. The RTL
asserts this (``copy_done_before_old_read``).

A copy's eight reads can come right before or among a fetch's eight reads
of the same client, so a fetch waits at most eight cycles for a copy, and a
write's ``wr_ready`` pause can last 16 cycles (interface, Client ports). A
fetch that starts as soon as it is planned has its entries 155 ns early
(Announcements and the decision point), which covers those eight cycles. A
fetch that waits for room in the write-data FIFO, behind writes in the two
slots before its own, is only about 50 ns early, but no copy of its client
can meet it: a copy starts at least 52.5 ns after m = 0 of the slot two
before its old read and ends before that slot starts, so a copy that meets
this fetch belongs to an old read in one of those two slots, which are
writes.

Write-back slot
~~~~~~~~~~~~~~~

Counting ``clk_mem`` cycles from the start of slot k, the write-back entries
must be pushed by cycle 16 j - 5 to count at the decision for slot k + j. An
old read never waits for its copy (Copy timing) and passes each pair one
core cycle later than a client read, after its strobe prefetch. At 140 MHz:

.. list-table::
   :header-rows: 1

   * - event
     - time after slot k starts
   * - last old pair leaves correction (``rd_close`` up to 35)
     - 260 to 294 ns
   * - last merge written, then fetch, encode and push (about 100 ns)
     - 360 to 394 ns, cycle 36 to 40
   * - push deadline for slot k + 3 (decision at cycle 46, ACT at 47)
     - 430 ns, cycle 43
   * - push deadline for slot k + 4 (decision at cycle 62, ACT at 63)
     - 590 ns, cycle 59

The 100 ns include one core cycle by which the merge follows the pair's exit
from correction, because the merge SRAM reads are registered for timing.

The write-back takes the client's first own slot at or after k + 4. The
planner plans it there only when that slot's planning finds the copy of its
partial write done, and otherwise gives the slot to the client's queue head
and the write-back to the client's next own slot, under the same condition.
The copy ends before its old read is checked (Copy timing), long before the
planning of slot k + 4, so the condition never moves a write-back. It stays
as a guard, because a write-back planned before its merge could be skipped
and its byte-masked write lost. The merge ends by cycle 40 of slot k, but the
write-back's fetch can still wait for room in the write-data FIFO and for the
old-burst SRAM writes of a younger old read. With writes in slots k + 2 and
k + 3, an old read in slot k + 1 and both synchronizers resolving late, a
count of the cycles puts the last push 10 ns before the deadline of slot
k + 4 at 7.5 ns and about 20 ns before it at 140 MHz. No run sets up that
case with late synchronizers, which the sign-off bench cannot force.

The testbench asserts that every write-back takes its first own slot at or
after k + 4 and that ``fault_skip`` stays 0 in all its runs. The ``rmw`` run
makes the longest copy backlog: every client keeps byte-masked writes
queued, so that old reads run in consecutive slots, four under the reset
table and under the table 3 2 1 0 R S 0 I (client 0's old read in slot 3
behind three others, its write-back in slot 3 of the next frame), three
under 2 1 0 R S 0 3 I at a core period of 7.5 ns, and across a commit from
3 2 S 1 0 I 3 2 1 0 R I to 0 1 2 3 R 0 1 2 3 S. Under 3 2 1 0 2 1 0 3 R S at
7.5 ns and strobe phases of 2.5 and 0.5 ns it adds reads of other bursts on
clients 1 and 2 and full writes on client 0, whose fetch comes during
client 0's copy, and checks every read in the slot after an old read. It
also uses a client that owns k, k + 2 and k + 3, so a write-back planned too
early would show as a skipped slot.

Uncorrectable old data
~~~~~~~~~~~~~~~~~~~~~~

An old beat counts as uncorrectable when its codeword was uncorrectable or
when its read had a framing fault. The framing result is known before the
first old pair leaves the exit register, so it is settled before the
write-back is fetched. In the write-back, beat b gets DM set when its old
beat was uncorrectable and its strobes are not all set. A fully strobed beat
is written from the new data, whatever the old codeword held, and a partial
beat over bad old data stays unwritten, so the error stays visible at the next
read.

Scrubbing
---------

The scrubber keeps one read in flight and reserves its address from the
planning of that read. It reads the next burst in the first scrub slot
announced after the last read's result is known, at least four slots after
that read, and the scrub slots before it are idle. With 7 of 8 slots for
scrub, for example, it reads two bursts a frame. The walk starts at burst 0
after a core reset and steps by one burst, wrapping at 2^22. A memory reset
does not restart it. The corrected burst goes to the scrubber's region of the
old-burst SRAM with its corrected and uncorrectable beat masks.

* With nothing corrected, the walk moves on to the next burst in the same slot.
* With corrected beats, the write-back is planned in the first scrub slot announced after the result is known, with DM on every beat that was not corrected. That is slot s + 4 at the earliest, because the announcement of s + 3 (at 160 ns) comes before the last pair leaves correction.
* A client write or write-back to the reserved burst planned before the scrub write-back makes the result stale, and the burst is read again.
* A scrub slot whose burst has a pending RMW write-back is idle, because that write-back re-encodes the burst. The walk steps past a new burst, and a stale result is given up instead of read again. The next scrub slot then reads the walk's next burst.
* Uncorrectable beats, and every beat of a read with a framing fault, are never written back.

A walk of all 2^22 bursts takes 2^22 x 160 ns times the mean spacing of scrub
reads in slots. That spacing is F divided by the number of scrub slots only
when the scrub slots are at least four apart, and it is never less than four.
Each scrub slot that a pending RMW write-back makes idle delays the walk by
one scrub slot.
With nothing to write back the walk takes 21.5 s with one scrub slot in 32
slots, 5.4 s with one in 8, and 2.7 s at best. Note that the walk has no
progress bound while a client writes the same burst between every read of it
and its result, because each such write makes the result stale.

Table commits
-------------

The active table, ``frame_length`` and the read window settings live in
``dmc_cmd_gen`` in ``clk_mem`` registers. ``presetn`` does not reset them, and
they change only through a commit. The APB side holds the master copy and
sends it with a four-phase request. The command generator copies the payload
and applies it only if the synchronized request is still up eight cycles after
the copy, so a payload torn by an APB reset is dropped.

A commit is refused, and the old table stays, unless the frame has 8 to 32
slots, at least one refresh slot, and at least one slot for every enabled
client. A commit that leaves a client with queued work or a pending write-back
without a slot is deferred, with ``commit_deferred``, until that work is done.
You should clear the client's ``CLIENT_ENABLE`` bit first, so that its queue
drains.

The check of ``CLIENT_ENABLE`` at the commit does not hold later, because a
``CLIENT_ENABLE`` write or ``presetn`` can set the bit of a client that the
active table gives no slot. The command generator therefore keeps the owners
of the active table in ``active_owned`` (reset 0xF, the reset table's owners)
and sends ``client_slotted`` to the core side through a synchronizer in
``dmc_link``. It is ``active_owned``, ANDed with the new table's owners while
a copied commit waits to apply, and each client takes a request only while its
bit is 1. A client that gains a slot takes requests again one ``clk_mem``
cycle and 3 or 4 core cycles after the table switch, within 40 ns.

The stop and the commit do not rest on the latency of these crossings.
``dmc_link`` returns one bit a client, ``client_held``, which is 1 while the
synchronized ``client_slotted`` bit is 1 or the client holds an accepted
request: in its intake, its queue, or the planner until the request is planned
into an announced slot, fetched or copied for its read-modify-write. A client
counts as holding a request while its ``req_ready`` is open, so the bit cannot
fall between a request's acceptance and its entry into the queue. The bit falls
only after the core side has seen the slot go and the client's last request
has been planned, and it passes to ``clk_mem`` through a synchronizer. A commit
that removes a client's slot applies only once that bit reads 0. A
synchronizer that resolves late only delays the commit, so every request that
a client accepts runs under a table that gives it a slot. The eight cycles of
the copy's check cover the round trip for a client with no work, which
therefore never shows the commit as deferred.

An accepted commit takes effect at a frame start. The announcements switch to
the new table with the announcement of the new frame's slot 0, at m = 0 of
the second-last slot of the old frame, and execution switches at the frame
start. Every slot is thus announced and executed from the same table. The
new read window applies from the first read of the new frame, and a read in
the last old slot closes with the old setting. Unless it is deferred, a commit
takes effect at most one frame, two slots and 80 ns after the request reaches
the memory side, 5.52 us with 32 slots.

Configuration lock (release 1.2)
--------------------------------

Each client's bound follows from the active table and read window, so
release 1.2 adds ``LOCK`` (interface, Configuration lock), with which software
keeps a calibrated table from any later APB write. The lock is one register,
``config_lock``, in ``dmc_apb_regs`` on ``pclk``, with the APB reset as its
asynchronous reset. It uses the ``mem_ready`` level that the status
synchronizer already brings into ``pclk`` for ``STATUS``, so it adds no port,
no clock and no crossing. As a group of one register it stays on the free
``pclk`` by the grouping rule of Clock gating.

The registers decide in a transfer's setup phase whether its write is taken,
and keep that decision for the access phase, where a refused write gets
``apb_pslverr``. Release 1.1 refuses the busy words (``CONFIG``, ``COMMIT`` and
``TABLE0`` to ``TABLE3``) while ``commit_busy`` is 1. Release 1.2 refuses the
same words while ``commit_busy`` or the lock is 1, and makes ``LOCK`` itself
writable. A locked write is therefore refused by the same path as a write
during a commit, and the refused set is the busy set of release 1.1. A lock
set in the access phase of one transfer is seen by the setup phase of the
next, so a ``COMMIT`` written right after ``LOCK`` is refused. The lock does not
enter the commit handshake, so a commit in progress when it is set completes.

A write of 1 to bit 0 sets the lock, and nothing but the APB reset and a low
``mem_ready`` clears it. While the synchronized ``mem_ready`` is 0 the lock is
held at 0, whatever is written. A memory reset returns the active table and
read window in ``dmc_cmd_gen`` to their reset values. A lock that outlived it
would keep the reset table with an uncalibrated window and refuse the commit
that restores the calibrated one, so software could recover only through an
APB reset. ``mem_ready`` is reset only by the memory reset and stays 0 from
its assertion until the initialization after it ends, about 201 us, far
longer than the two ``pclk`` cycles the synchronizer needs, so ``pclk`` sees
every memory reset. A core reset changes neither ``mem_ready`` nor the active
table, and leaves the lock.

In the layout of release 1.2 the lock's flop is clocked from the ungated
``pclk`` net that clocks ``commit_busy``, because most ``pclk`` leaves near it
are behind clock gates whose enables never open for it. It is the last flop of
the scan chain that holds the APB registers' ``pclk`` flops, before that
chain's ``scan_out`` port, so that every chain keeps one clock.

Refused-write record (release 1.3)
----------------------------------

``apb_pslverr`` tells only the master whose write the lock refused, and a
safety monitor that polls ``STATUS`` never sees it. Release 1.3 therefore
adds the sticky bit ``STATUS.lock_refused`` (bit 12, interface, Configuration
lock). It is one register, ``lock_refused``, in ``dmc_apb_regs`` on ``pclk``,
with the APB reset as its asynchronous reset, and a few gates. It adds no
port, no clock and no crossing.

The register is set by the lock term of ``apb_pslverr``: ``psel``,
``pwrite``, the registers ready, a busy word (``CONFIG``, ``COMMIT`` or
``TABLE0`` to ``TABLE3``) and the lock. The term does not look at
``commit_busy``, so a write that the lock refuses during a commit sets the
register, and a write that ``commit_busy`` alone refuses, with the lock at 0,
leaves it. A read has no ``pwrite``, and no other word is a busy word, so
neither a read nor a write to another word or an unmapped address sets it.
The term holds in both phases of the transfer, so the register is set at the
end of the setup phase. A ``STATUS`` read loads its answer at the end of its
own setup phase, so a read that starts after the refused transfer has
completed returns 1.

A ``FAULT_CLEAR`` write of 1 clears the register at the end of its access
phase, with the same term that starts the fault-clear request. The clear comes
first in the next state, although a clear and a set never meet in one cycle,
because they need different words. The other sticky bits of ``STATUS`` are
held on the core and memory sides and clear later, through the fault-clear
handshake, which is unchanged. Only ``presetn`` resets the register. A core
reset does not reach it. A memory reset clears the lock through ``mem_ready``
and leaves the record, so that a refused write stays recorded until software
has read and cleared it.

On a ``STATUS`` read, bit 12 of the answer is the register. Every other word
answers bit 12 as in release 1.2.

Resets
------

Each of ``core_rst_n``, ``mem_rst_n`` and ``presetn`` is asserted
asynchronously and released two cycles after its input, synchronously to its
own clock. Every crossing is reset on both sides by either domain's reset.
The peer-up handshake in ``dmc_link`` gates every ``req_ready``, the planner
and the read alignment until both sides are up. No port accepts a transfer
while the logic behind it, on either clock, is in reset or before the
device initialization ends.

The memory reset reaches the core side through the two-stage synchronizer
``u_link.u_sync_mem_rst``, which samples the memory domain's own reset (the
output of ``u_reset_mem``, which falls with ``mem_rst_n`` at once) and is
reset by the core reset alone. The register after it, ``u_link.mem_run_q``,
drives ``core_xrst_n``, which resets the link state, the read alignment and
the core halves of the crossings. The link flag ``link_up_core`` is loaded
from the synchronized level and falls on the same ``clk_core`` edge, the
third after the assertion, or the fourth when the first stage takes the
assertion one edge late. Every core register that reads the link flag
therefore sees it change just after a ``clk_core`` edge. Only the client
ports close at once. ``u_reset_core_cross`` takes ``core_rst_n`` and
``mem_rst_n``, drops every ``req_ready`` and ``wr_ready``, and reaches one
request register and one beat register in each client (``request_taken`` and
``beat_taken``). Every queue register is loaded from those two a cycle later,
which is the intake's core cycle, so a close at any phase leaves the queue
consistent.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the queues, pending RMWs, scrub state and responses in
flight. The memory side learns of it through a synchronizer, stops taking
descriptors, finishes the slot on the devices with the data it already holds,
makes the next slot idle, and at m = 6 of that slot resets the memory halves
of every crossing and the lane FIFOs for 4 cycles. No write or read data
moves at that point, because every passing ``rd_close`` (35 at most) closes
the window by m = 2 of the idle slot, and a commit accepts no later one.
Refresh continues, so the DRAM contents are kept. A
started write finishes with its own data, because the core side never writes
the FIFO storage while it is in reset.

A memory reset returns the devices to the initialization sequence, so the
contents are lost. The core side takes it at the third or fourth core edge
after the assertion (Resets), and the core halves of the crossings are reset
at that edge. Pairs leave the read crossing's exit register at most every
second cycle and reach the client port 2 and 3 cycles later, so the beats
that left before that edge are at most 7, all at the port within 7 core
cycles of the assertion, and they carry their data. Every later beat carries
``rsp_error``. Every read that the core side accepted is answered in full. The
read return path fills each of its tags (at most eight queued and one at its
head) with error pairs, one pair every second cycle, and the planner drains
the queued reads into it. With at most 25 reads outstanding at
``QUEUE_DEPTH`` = 4, the last beat is answered within 4 + 25 x 8 + 3 = 207
core cycles (1.48 us) of the assertion. The client queues are emptied,
queued writes are dropped, and a write cut in its beats gets no response. The active table and the
read window settings are reset to their reset values, so software must commit
the calibrated settings again after a memory reset. ``LOCK`` clears with
``mem_ready``, so that this commit is taken. ``STATUS.lock_refused`` is kept, as it is by a core
reset.

An APB reset restores the registers and clears ``LOCK`` and
``STATUS.lock_refused``. The active table and read window are kept and
traffic continues. A commit that was not yet applied is dropped.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held long enough to be seen by every clock that samples
it. Inside its own domain every reset clears the registers asynchronously, so
no clock edge is needed there. A level synchronizer on the far side catches a
pulse that lasts one period of its clock plus the setup and hold of its first
stage, and two periods of the slowest sampling clock are allowed here. The
command generator must keep a core reset request from its first sample until
it has reset the memory halves, and the peer-up handshake then runs from
state that the reset has already set. The deferred reset and the handshake
therefore set the time until the ports accept again, not the minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - seen on the far side by
     - needed
     - minimum (interface)
   * - ``core_rst_n``
     - the synchronizer of the deferred reset, in ``clk_mem``
     - 2 ``clk_mem`` periods, 20 ns
     - 8 ``clk_core`` cycles, 57.1 ns
   * - ``mem_rst_n``
     - the synchronizer ``u_link.u_sync_mem_rst`` in ``clk_core``, from ``u_reset_mem``, and the reset synchronizer that closes the client ports (``pclk`` sees only status levels)
     - 2 ``clk_core`` periods, 14.3 ns (12.5 ns at 160 MHz), so that the client ports open again only after the link flag has fallen
     - 8 ``clk_mem`` cycles, 80 ns
   * - ``presetn``
     - no synchronizer directly. The commit and fault-clear requests fall with the registers and stay low for at least 4 ``pclk`` cycles after the release, longer than the 30 ns that the ``clk_mem`` and ``clk_core`` synchronizers need to see them
     - the cells' minimum reset pulse, below 1 ns
     - 8 ``pclk`` cycles, 160 ns

All three clocks must run during every reset. The time until the ports
accept again is set by the handshakes:

.. list-table::
   :header-rows: 1

   * - after
     - sequence
     - ports accept again
   * - ``core_rst_n``
     - synchronizer (30 ns), the slot already decided (up to 170 ns), m = 6 of the idle slot (60 ns), memory halves reset (40 ns), ``mem_up`` set and seen by the core side (about 50 ns)
     - about 0.35 us after assertion, or about 70 ns after release if that is later
   * - ``mem_rst_n``
     - release, device initialization (about 201 us), ``mem_up`` seen by the core side
     - about 201 us after release
   * - ``presetn``
     - release of the APB registers (2 ``pclk`` cycles)
     - 40 ns after release, the client ports are not affected

Ports and budgets
-----------------

The interface document gives the full port list. The budgets are at the
block's pins.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - budget
   * - four client ports
     - top, in order 0 to 3
     - ``clk_core``
     - 3.2 ns input and output delay from the mean clock arrival
   * - APB
     - left
     - ``pclk``
     - 8 ns input and output delay
   * - write DQ and DM
     - bottom
     - ``dqs_wr`` of the lane, both edges
     - valid 3.25 ns either side of each strobe edge
   * - read DQ
     - bottom
     - ``dqs_rd`` of the lane, both edges
     - input delay 1.75 to 8.25 ns
   * - command, address, output enables
     - bottom, centre
     - ``ck``
     - 9 ns output delay
   * - ``dram_rd_en``
     - bottom, centre
     - ``clk_mem``, both edges
     - 0 to 2.5 ns output delay from the mean clock arrival
   * - scan
     - right
     - shift clocks
     - 12 ns input and output delay

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF.

Lane budgets
~~~~~~~~~~~~

Each bit lasts 10 ns (100 Mb/s per pin). The SoC's I/O cells, the package,
the board and the devices use 65% of it, 6.5 ns, which leaves 3.5 ns to the
block, 1.75 ns on each side of the data eye.

On the write side, DQ and DM are launched on the ``clk_mem`` falling edge a
quarter ck (5 ns) ahead of each strobe edge, so each transition sits 5 ns from
the strobe edges on both sides. The pins must hold the data 3.25 ns either
side of each edge, so a transition may move by 5 - 3.25 = 1.75 ns. Of that:

.. list-table::
   :header-rows: 1

   * - share of the 1.75 ns
     - setup side (ns)
     - hold side (ns)
   * - duty movement of the ``clk_mem`` falling edge
     - 0.5
     - 0.5
   * - DQ-to-DQS offset from the layout, each corner
     - 0.5
     - 0.5
   * - clock uncertainty
     - 0.6
     - 0.05
   * - left
     - 0.15
     - 0.7

The 0.5 ns duty movement is half of the ±1.0 ns offset target for each lane's
DQ and DM against its strobe, and the constraints model it as source latency
on the falling edge.

On the read side, DQ is valid 1.75 ns either side of each delayed strobe
edge, so the input delay is 1.75 ns minimum and 10 - 1.75 = 8.25 ns maximum.
With strobe insertion I (at most 1.0 ns) and DQ path delay d to the capture
registers, the setup slack is 1.75 - 0.6 + I - d - t_setup and the hold slack
is 1.75 - 0.05 - I + d - t_hold. The DQ paths must therefore track the strobe
tree, and the skew within a lane must stay at or below 0.2 ns.

Command outputs
~~~~~~~~~~~~~~~

Command, address and output enables load on the ``clk_mem`` edge at which ck
falls, from registers beside the ck toggle register under one clock leaf, so
they change 10 ns before the ck rise that samples them. The timer sees a 10 ns
setup relation, and 9 ns of output delay with 0.6 ns of uncertainty leave
0.4 ns for the command path's lag behind ck at the pins. The hold check is
moved one ``clk_mem`` cycle by a multicycle exception, because these
registers change only on that edge. An assertion in the RTL checks that.

Floorplan
---------

The figures in this section are the plan's first estimates, from about
0.60 mm2 of cells. The floorplan script sums the synthesized cell and SRAM
areas, derives the outline from them in the same way, gives the top band what
remains, and prints the results, which the run records keep. The other band
heights are flow settings, revised from the synthesized and placed areas of
their units by the rules below. At RTL freeze the outline is fixed from those
figures and joins the limits.

Outline
~~~~~~~

Six SRAMs of 784.48 x 118.78 um take 0.559 mm2. With 0.60 mm2 of cells, 53%
utilization needs (0.60 + 0.559) / 0.53 = 2.187 mm2 of core. The 1.6:1 ratio
applies to the die, which has a 10 um margin around the core. Solving
(1.6 h - 20)(h - 20) = 2.187 mm2 gives a die of about 1,897 x 1,187 um and,
rounded to sites and rows, a core of 1,876.8 x 1,164.2 um at 53.0%.

At RTL freeze the outline was fixed from the freeze netlist, which fills it at
53.06%, as a die of 1,937.28 x 1,213.38 um and a core of 1,917.12 x 1,190.70 um.
Later netlists fill it less, because release 1.1 gates clocks and shares tie
cells, and the outline stays as it is. The utilization check holds the die and
core to these sizes and each of the nine lane regions to 60% density, and
reports the utilization of the netlist and of the layout as figures without a
limit.

SRAM columns and spine
~~~~~~~~~~~~~~~~~~~~~~

The SRAMs are placed unrotated in two columns, 20 um from the left and right
core edges, with an 8 um placement halo on every side. The central spine is
what remains: 1,876.8 - 2 x (784.48 + 20) = 267.8 um, or 251.8 um between the
halos.

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so every
vertical signal between the top band, the channel and the bottom band runs in
the spine. With Metal2 and Metal4 at a 0.48 um pitch and about 60% of their
tracks free between cells, the spine carries about 2.5 signals per um, or
about 630 signals. Four separate 64-bit client fetch buses and four 64-bit
strobe buses alone need 512 tracks, and with the response, head and tag
signals about 700 at the crossing to the bottom band. The fetch data should
therefore be multiplexed before it enters the spine. The netlist's count
replaces this estimate.

Bands
~~~~~

.. list-table::
   :header-rows: 1

   * - band, bottom to top
     - height (um)
     - contents
   * - lane regions
     - 100
     - nine lanes and the command group, see below
   * - bottom band
     - 240
     - ``dmc_rd_align``, write-data and command FIFOs, ``dmc_cmd_gen``, correction, merge and encoders
   * - SRAM row 3
     - 118.78
     - merge SRAM (left) and old-burst SRAM (right), pins facing down to the bottom band
   * - gap
     - 20
     - the halos of the non-pin edges of rows 3 and 2
   * - SRAM row 2
     - 118.78
     - client 2 and 3 SRAMs, flipped, pins facing up
   * - channel
     - 120
     - the four client SRAM interfaces and the read-data registers beside the DOUT pins
   * - SRAM row 1
     - 118.78
     - client 0 and 1 SRAMs, pins facing down
   * - top band
     - 327.9
     - client ports 0 to 3, queues and strobe stores, APB and registers at the left
   * - core
     - 1,164.2
     -

The channel height follows from its horizontal routing. About 140 signals
connect each client SRAM (64 in, 64 out, address and controls), and in each
half of the channel two SRAMs, 280 signals, run toward the spine. Metal3 and
Metal5 at a 0.42 um pitch with about 60% of their tracks free carry
2 x 0.6 / 0.42 = 2.9 signals per um of height, so 280 signals need 98 um.
With the two 8 um halos that gives 114 um, rounded up to 120 um. The 20 um
gap holds the two halos and leaves a 4 um strip, one row of cells.

The lane band and the bottom band are sized from the cell area of their units
at a target density, 60% in the lane fences and 50% in the bottom band, so
that clock trees, hold buffers and repair have room. Across the 1,876.8 um
core the bottom band's 240 um hold 0.225 mm2 of cells at 50%, the allowance
made here for the read alignment, the FIFOs, the command generator,
correction, merge and encoders. When synthesis reports their area A, the
height becomes A / (0.5 x 1,876.8 um), rounded up to whole 3.78 um rows.

The top band takes what remains of the core, and the floorplan script stops
if it falls below 200 um or the spine below 150 um. At 327.9 um it holds the
clients, queues, strobe stores and registers, about 0.27 mm2 of the estimate,
at 44%. The remaining 0.04 mm2 sit in the channel and the spine.

The SRAM data pins are
read into registers beside the pins, because the data leaves the pins 5.2 ns
after the clock at the slow corner. SRAM inputs need about 1 ns of hold at the
slow corner, which the flow meets with delay cells on the input side only.

Lane regions
~~~~~~~~~~~~

Each lane holds about 7,500 um2 of cells: capture registers, lane FIFO,
strobe tree and test clock mux, DQ, DM and DQS output registers. At no more
than 60% density a lane needs 12,500 um2, 125 um of width at 100 um of
height. The command group gets 160 um, and the nine lanes share the rest of
the bottom edge, 190.6 um each. With 10 um between neighbouring fences for
the lanes' routes to the bottom band, each lane fence is 180.6 um wide and
fills to about 42%. The command group, with the ck toggle register and the
command registers under one clock leaf, sits between lane 8 and lane 4.

The bottom edge carries 21 pins per lane (8 ``dram_dq_out``, 8
``dram_dq_in``, ``dram_dm_out``, ``dram_dqs_wr``, ``dram_dqs_rd``,
``dram_dq_oe`` and ``dram_dqs_oe``), 23 command pins and ``clk_mem`` and
``mem_rst_n``, 214 in all. From left to right the order is lanes 0 to 3,
lane 8, ck and command, lanes 4 to 7, and each lane's pins stay together.

Power grid
----------

The grid consists of Metal1 rails in every standard-cell row, vertical
TopMetal1 straps of each rail every 75 um, and horizontal Metal5 straps every
20 um over each SRAM, which land on its Metal4 supply pins. The Metal1 rails
connect to TopMetal1 through via stacks. Over the rows the grid has no Metal5
straps, because a Metal5 strap would run along a rail of the other net and
block every via stack from that rail to TopMetal1. TopMetal2 belongs to the
SoC. Signals use Metal1 to Metal5.

The block's grid is fed only where its TopMetal1 straps cross the SoC's
TopMetal2 straps, one VDD and one VSS strap every 150 um across the block, as
the integration notes state. Across the 1,877 um core each rail has 25
TopMetal1 straps, and over the 1,164 um height each meets 7 or 8 straps of its
rail, about 190 feeds per rail. No cell is more than 37.5 um along its rail
from a TopMetal1 strap. Between two feeds no point of a strap is more than
75 um from one, and at the ends of a strap up to 150 um, depending on where
the SoC's straps fall. The static IR analysis places its supply points at
exactly those crossings and must stay at or below 3% of the supply on each
rail, within the LEF's DC current density limits. The 3% is the block's own
share, and the drop in the SoC's grid up to its TopMetal2 straps comes on top
of it.

Spare cells (release 1.2)
-------------------------

Release 1.2 adds spare cells to the layout, so that the next fix can be made
in metal alone with the placement and every other cell kept. They stand in
clusters, and every cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - cell
     - kit cell
     - per cluster
   * - two-input NAND
     - ``sg13g2_nand2_1``
     - 2
   * - two-input NOR
     - ``sg13g2_nor2_1``
     - 1
   * - inverter
     - ``sg13g2_inv_1``
     - 1
   * - buffer
     - ``sg13g2_buf_1``
     - 1
   * - two-input mux
     - ``sg13g2_mux2_1``
     - 1
   * - AOI (a21oi)
     - ``sg13g2_a21oi_1``
     - 1
   * - resettable scan flop, the flop of the scan chains
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - tie-low, on the inputs of the cluster, at most 8 pins each
     - ``sg13g2_tielo``
     - 3

Three tie-low cells drive the 19 inputs of their cluster's spare cells, clock
and reset pins included, at most eight pins each, which is the fanout limit
that the shared ties of the flow keep. Every output is left open. The flop's
reset is active low, so the flop sits in reset with its output at 0 and its
clock still. It adds no clock load and no unknown state, and it is in no scan
chain. A fix that uses it moves its clock and reset pins to real nets with its
data. The cells and the tie nets are marked ``dont_touch``, so that repair and
buffering leave them alone. The cells are named ``spare_<cluster>_<kind><n>``,
the tie cells ``spare_<cluster>_tie<n>`` and their nets
``spare_<cluster>_low<n>``.

The clusters take free sites only. The layout step removes the fillers, keeps
every cell of the start database where it is, and places each cluster's cells,
largest first, on the free sites nearest its grid point. A cluster keeps to
the fence that holds its grid point, or stays outside every fence, so that
detailed placement finds each cell legal.

The grid points stand on a regular grid over the core, with the first and
last rows half the lane band (50 um) inside the core's bottom and top edges,
so that the lowest row falls in the lane and command fences. A point over an
SRAM moves to the nearest row of cells. On the core of 1,917.12 x 1,190.70 um,
8 columns are 239.6 um apart and 5 rows 272.7 um apart, so before any point
moves no point of the core is more than half a grid cell's diagonal, 181.5 um,
from a cluster. The layout step measures the distance from every point of the
standard-cell rows, at a 10 um step, to the nearest placed cluster, and stops
if it exceeds 200 um.

.. list-table:: Spare cells of release 1.2
   :header-rows: 1

   * - figure
     - value
   * - grid
     - 8 by 5 points
   * - clusters
     - 40, of which 9 stand in fences (lanes 0, 1, 3, 4, 6, 7 and 8, the command fence and the command logic region)
   * - spare cells
     - 320, 8 per cluster, 0.84% of the placed cells
   * - tie cells
     - 120, 3 per cluster
   * - farthest point of the standard-cell rows from a cluster
     - 191 um, at (10.1, 481.3) um in the strip left of the SRAM columns (limit 200 um)
   * - widest cluster
     - 43 um from its centre to its farthest cell, in the command logic region

The placed-cell goal of release 1.2 is 38,500 cells with the spares and their
ties, and 38,000 without them, as in release 1.1. The layout picture marks
each cluster, and the ECO stage writes their map (``spares.csv`` in its build
folder, with each cluster's centre, fence and spread). Release 1.3 uses nine
of the spares (Metal-only ECO).

Metal-only ECO (release 1.3)
----------------------------

Release 1.3 makes the refused-write record in metal alone, on the routed
database of release 1.2. Every cell of release 1.2's layout, fill and spares
included, keeps its master, place and orientation, and only wires and vias
change. The record is built from the spare cells that release 1.2 placed for
such a fix (Spare cells).

Sources and start
~~~~~~~~~~~~~~~~~

The RTL, testbench, flow and patches of releases 1.1 and 1.2 stay as they
are, so that make still rebuilds both layouts exactly. The RTL change of
release 1.3 and its tests are two patches in ``metal_eco/``, ``rtl.patch`` and
``tb.patch``, which make applies in that order to a copy of release 1.2's
patched sources. Release 1.2's make applies ``eco/*.patch`` and release 1.1's
flow sources ``eco/*.tcl``, so the folder matches neither pattern. The copy is
synthesized with the release's own synthesis script.

The start is release 1.2's final DEF as make rebuilds it. Before the ECO runs,
the start check compares its digest with the whole SHA-256 digest of run r11's
final DEF,
``c00c0ec437d18ae0cc5781588d443a24f83cae72dd65ecead14081643cf41a72``, which
``metal_eco/start_def.sha256`` holds, and stops on any other. The layouts
repeat exactly only at a fixed thread count, so the start check refuses any
count but the 8 threads of the signing runs.

The stage
~~~~~~~~~

``flow/metal_eco.tcl`` makes the change on the routed database as a script,
with no hand edit. It first notes every cell with its master, place,
orientation and placement status, fill included, and checks that each start
net it uses is driven as in release 1.2's netlist. It then takes the spares,
connects their pins to the new function's nets, moves two inputs of start
cells onto new nets, and routes the touched nets again. At the end it compares
every cell with the start and stops on any difference, so no cell is added,
removed, resized or moved, and no filler is removed.

The spares and their tie nets are ``dont_touch``, and the database refuses to
connect or disconnect a pin of such a cell or net. The stage therefore clears
``dont_touch`` on each spare that it uses and on each tie net that a pin
leaves, moves the pin, and sets ``dont_touch`` again. The used spares keep
their ``spare_*`` names. As in release 1.2, the new terms are added in place
on the inputs that they change: the D pin of the answer register of
``prdata[12]`` takes the new bit 12 term, and the first of the buffers that
carry chain 10 to ``scan_out[10]`` takes the record register's output.

Only the touched nets are routed again, incrementally, first by global and
then by detailed routing. No cell can be added, so fanout, slew and
capacitance must be met with the spares themselves, and the stage stops when
a net that gained loads drives more than the fanout limit. Hold, where a path
through the new cells needs it, can be fixed only by a spare buffer or by the
route. An antenna fault must be mended by the route, with a layer change or a
detour, never by a diode, so the stage stops on one. None was found in the
trial on the release 1.2 database.

Used spare cells
~~~~~~~~~~~~~~~~

Each function below is written with the names that the stage gives the new
nets. ``set_low`` is 0 when the lock refuses a write, ``clear`` is 1 in the
access phase of a ``FAULT_CLEAR`` write of 1, and ``next`` is the record
register's next state: clear first, else set, else hold.

.. list-table:: Spare cells used by release 1.3
   :header-rows: 1
   :widths: 20 18 8 54

   * - spare cell
     - kit cell
     - cluster
     - function
   * - ``spare_32_flop0``
     - ``sg13g2_sdfrbpq_1``
     - 32
     - the ``lock_refused`` register
   * - ``spare_32_nand0``
     - ``sg13g2_nand2_1``
     - 32
     - ``set_low`` = NAND(busy write, lock), from release 1.2's nets ``eco_lock_busy_write_out`` and ``eco_lock_q``
   * - ``spare_32_inverter0``
     - ``sg13g2_inv_1``
     - 32
     - ``record_low`` = NOT(``lock_refused``)
   * - ``spare_32_nor0``
     - ``sg13g2_nor2_1``
     - 32
     - ``clear`` = NOR of the two NAND terms that make the fault-clear term of ``clear_pending``
   * - ``spare_32_aoi0``
     - ``sg13g2_a21oi_1``
     - 32
     - ``next`` = NOT(``set_low`` AND ``record_low`` OR ``clear``), the register's D
   * - ``spare_24_nand0``
     - ``sg13g2_nand2_1``
     - 24
     - NAND(decode of word 4 or 5, ``lock_refused``)
   * - ``spare_24_nor0``
     - ``sg13g2_nor2_1``
     - 24
     - ``status_record`` = NOR(that NAND, ``paddr[2]``), the record on a ``STATUS`` address
   * - ``spare_24_aoi0``
     - ``sg13g2_a21oi_1``
     - 24
     - ``read_low`` = NOT(``status_record`` AND read access OR the old bit 12 answer), with the start netlist's read-access term (``psel``, not ``pwrite``, registers ready)
   * - ``spare_24_inverter0``
     - ``sg13g2_inv_1``
     - 24
     - the new D of the answer register of ``prdata[12]``

The record register is clocked from ``clknet_leaf_20_pclk``, the ungated
``pclk`` leaf that clocks ``commit_busy`` and release 1.2's lock register,
which had 5 loads before. Its reset pin is on ``_01363__tree_0_19_net``, the
nearest leaf of the APB reset tree with a free load, and its scan enable on
``scan_en_tree_1_42_net``. Its scan data comes from the output of the lock
register, ``eco_lock_register``, and its output drives the buffers to
``scan_out[10]``, so it ends chain 10 and the chain keeps one clock. Chain 10
is therefore one register longer than in release 1.2, and the scan shift check
takes that length.

The stage takes each group of spares from the nearest cluster that has every
kind the group needs free: the record register and its next state from the
cluster nearest ``commit_busy``, ``clear_pending`` and the drivers of the lock
nets, and the read answer from the cluster nearest the answer register of bit
12 and its decode. These are clusters 32, centred at (129.7, 1151.0) um, and
24, at (130.3, 879.9) um, the two nearest the APB registers' region (x 10 to
88 um, y 848 to 1202 um). The plan estimated about three clusters for about
15 two-input functions. Two are enough, because the start netlist already has
the decode terms (the decode of word 4 or 5, the fault-clear NAND terms and
the read-access term) and release 1.2's lock nets. The ECO uses 9 spare cells
and leaves 311 of the 320, and the 120 tie cells stay in place.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 has its own sign-off configuration,
``signoff/hornblende_dmc_metal.toml``, which includes the same locked limits.
Its ``files.synth`` is the synthesized netlist of the release 1.3 copy, so
``equiv`` compares the layout with it and ``rtl`` compares it with the release
1.3 RTL, and its design and bench are those of the copy. Its ``[frozen]``
table has release 1.2's final DEF as start and keeps the ports, pins, pin
order, outline, base layers and clock tree (``keep = ["ports", "pins",
"pin_order", "outline", "base_layers", "clock_tree"]``). Its ``layers`` holds
TopMetal1 and TopVia1, the supply layers above the signal layers. Metal5
carries both signals and the grid, so its signal wires may change, and no step
of the ECO routes the grid on it. ``except`` names only ``spare_32_flop0``, the
new sink of the ungated ``pclk`` leaf of ``commit_busy``, with its reason. The
eight other used spares keep their cells and places, so ``frozen`` counts no
change of theirs, and it refuses an ``except`` name that matches no change. The goals are those of release 1.2, ``power_mw`` at most
25.0 and ``placed_cells`` at most 38,500, and the timing targets are
unchanged. The frozen figures ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` must all be 0, and the record gives
``nets_rerouted`` and the layers whose shapes changed.

Run r13 at commit 1c53cae signed release 1.3 off with this configuration
(``SIGNOFF PASS hornblende_dmc_metal: 29 passed``, ``frozen``, ``equiv`` and
``rtl`` passing). The four frozen figures are 0 and ``nets_rerouted`` is 28:
the 9 new nets and 19 start nets, the 16 touched ones and three neighbours.
Wiring changed on Metal1 to Metal5 only, and the supply nets not at all
(``make metal-wiring``). Placed cells stay at 37,948 and power is 22.288 mW.
Setup slack is +0.348, +0.384 and +0.385 ns and hold slack +0.244, +0.154
and +0.099 ns at the slow, typical and fast corners, +0.080 ns in shift mode,
all as in release 1.2, and ``pclk`` keeps 1.179 ns of insertion and 0.249 ns
of skew. The scan shift check runs chain 10 with 198 registers on ``pclk``.
Record r13 gives the rest.

.. list-table:: Make targets of release 1.3
   :header-rows: 1

   * - target
     - what it does
   * - ``make metal-src``
     - copies release 1.2's patched sources and applies the patches in ``metal_eco/`` in order
   * - ``make metal-bench``
     - the testbench runs of the release 1.3 copy
   * - ``make metal-synth``
     - synthesis of the release 1.3 copy
   * - ``make metal-start-check``
     - release 1.2's rebuilt final DEF against run r11's whole digest, at 8 threads only
   * - ``make metal-start-check-selftest``
     - the start check on a DEF with one cell moved, where it must fail
   * - ``make metal-layout``, ``make metal-gds``, ``make metal-picture``
     - the metal ECO stage, its GDS, and its picture with the used spares marked
   * - ``make metal-own-checks``, ``make metal-views``
     - the project's own checks and the hand-off views with their read-back, on the release 1.3 layout
   * - ``make metal-test-faults``
     - each fault in ``tests/cases/metal_eco`` applied to a copy, where ``test=apb`` must fail
   * - ``make metal-wiring``, ``make metal-wiring-selftest``
     - the wiring that the ECO changed, by net and layer, and the comparison on a DEF cut off before its nets, where it must fail
   * - ``make proof-bench``, ``make proof-tags-empty``, ``make proof-faults``
     - the read-done and tag protocol asserted in the twelve runs of a copy of its own, the unbounded read return proof, and their bad inputs
   * - ``make signoff``
     - release 1.4: builds it in ``build/fixes`` and judges it with its configuration, own checks, views, the abstract comparison and the tests on faulty designs
   * - ``make signoff-2.1``
     - the 160 MHz grade on release 1.4's RTL: builds it in ``build/g160`` and judges it with its configuration, own checks, views and the abstract comparison (release 2.0 at commit fbbc419 is built and judged by ``make signoff`` there)
   * - ``make g160-bench``, ``make g160-endpoints``, ``make g160-own-checks``, ``make g160-views``
     - the grade's twelve bench runs at 6.25 ns, its violating endpoints by class at a stage, and its own checks and views
   * - ``make signoff-1.3``
     - builds releases 1.1, 1.2 and 1.3 in turn at 8 threads, checks each start against its digest, and judges release 1.3 with its configuration, own checks, views and test faults (``make signoff`` did so until release 2.0)
   * - ``make signoff-1.2``
     - the sign-off of releases 1.1 and 1.2 as run r11 made it

Releases 1.1 and 1.2 keep their own configurations and targets, and their
verdicts stand from runs r09 and r11.

160 MHz grade (release 2.0)
---------------------------

Release 2.0 is release 1.3's function at a 160 MHz core clock, a second speed
grade for SoCs whose core tree runs faster. Release 1.3 stays the 140 MHz
grade, and both stay buildable.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - setup uncertainty
     - release, configuration
   * - 140 MHz
     - 7.142 ns
     - 0.214 ns
     - 1.3, ``signoff/hornblende_dmc_metal.toml``
   * - 160 MHz
     - 6.25 ns
     - 0.1875 ns (3%)
     - 2.0, ``signoff/hornblende_dmc_160.toml``

Every other clock, mode and budget keeps its value in ns: ``clk_mem`` at
100 MHz, ``pclk`` at 50 MHz, the forwarded and strobe clocks, scan shift at
25 MHz, hold uncertainty 50 ps, the client ports' 3.2 ns in and out from the
mean clock arrival (2.86 ns left after the uncertainty), APB 8 ns, every DRAM
budget, the insertion and skew targets, IR drop and current density, and the
4-cycle read latency in core cycles. The crossings keep their bound of one
core period, now 6.25 ns. The outline, every pin's layer and place, the pin
order and the supply straps are release 1.0's.

Build
~~~~~

The grade is a new implementation, not an ECO. Make copies release 1.3's
patched sources into the grade's folder (``build/g160/src``) and applies any
patch in ``grade160/`` on top; that folder holds no patch, since no 6.25 ns report
called for an RTL change. The whole flow then runs again in ``build/g160``:
synthesis at 6.25 ns, floorplan, placement, clock trees, routing, fill and
the ECO stage. The constraints are one set of files: the functional mode's
core period and setup uncertainty are variables, 7.142 and 0.214 ns unless the
environment names the grade's (``CORE_PERIOD``, ``CORE_SETUP_UNCERTAINTY``),
and the grade's sign-off configuration sets them for its functional mode. The
grade's settings file, ``flow/settings_160.tcl``, is read after release 1.1's
and sets the variables of the grade's steps; each shared stage script runs
such a step only where its variable is set, so release 1.1's commands are as
they were, and ``make signoff`` rebuilds release 1.1 and checks its final DEF
against run r09's digest (design review, case 29). The grade's design
description gives ``clk_core`` 6.25 ns, so the sign-off command runs each of
the twelve runs of the release 1.3 copy's bench at ``+period_ns=6.25``.

SRAM read budget at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM is the limit of the grade. Its read data leaves ``A_DOUT`` 5.15 to
5.46 ns after ``A_CLK`` at the slow corner (the Liberty's table over clock
slew and load), 5.41 to 5.73 ns with the 5% late derate. The capture register
is a scan flop after scan insertion (``sg13g2_sdfrbpq``), with about 0.31 ns
of D setup at that corner, and the SRAM's clock branch and its capture
registers' gated branch part about 1 ns above the sinks, where the early and
late derates cost about 0.1 ns. With 0.1875 ns of uncertainty, a clock slew
of at most 0.2 ns at ``A_CLK`` and at most 10 fF on each ``A_DOUT`` bit
(about 5.49 ns derated), a read leaves 6.25 - 0.1875 - 0.31 - 5.49 - 0.1 =
0.16 ns for the wire when both clocks arrive together. The grade therefore
plans each read capture (design review, case 27):

- Each SRAM's capture registers and their clock gates stand in a region along
  the SRAM's pin edge, as wide as its ``A_DOUT`` pins and 25 um deep (40 um
  for the merge SRAM, whose read data has two loads a bit, the partial word
  and the strobes), one halo from the macro (``flow/sram_capture.tcl``). No
  logic stands between ``A_DOUT`` and its registers: the step stops if a read
  data net reaches anything but buffers, inverter pairs and a register's D
  pin.
- Each SRAM's clock pin is a planned sink that arrives before its capture
  registers. Release 1.1's tree already clocks each SRAM from an upper level
  of its tree, aiming 0.4 ns before the latest register. The grade aims
  0.45 ns before the SRAM's earliest capture register, but never more than
  0.40 ns before the latest register on the placement's estimates
  (``flow/sram_clock.tcl``): the SRAMs' clocks route within about 0.01 ns of
  their aim, while the latest register routes up to 0.24 ns above its
  estimate (record r15), and the skew limit is 0.6 ns. Before that the
  latest registers come down: the heads more than 0.08 ns above the median
  move to earlier nets, the first buffer below a late clock gate moves beside
  the gate, and ``clk_core``'s tree buffers on nets over 100 um are sized to
  sg13g2_buf_8 (``flow/clock_balance.tcl``). The capture registers stand
  early among the core's registers, so the skew floor binds: the record gives
  each SRAM's lead, and the leads under 0.3 ns stand in the pending list. A
  step that moves the capture registers' clock gates after the SRAM's clock
  was tried in trials t3 and t4 and then taken out of the flow (record r14).
- The lead also adds to the hold margin of the SRAM's inputs, whose setup is
  negative in the Liberty.

About 160 to 165 MHz is the ceiling of this memory. With no lead the read
alone needs about 6.1 ns (5.49 ns derated, 0.31 ns of setup, 0.1 ns of derate
on the clock branches, 3% of uncertainty and a short wire), and the lead that
the 0.6 ns skew limit leaves beside the core's own register spread is a few
tenths of a nanosecond at most, which the grade already spends. A faster grade
needs a faster macro.

Figures of run r15
~~~~~~~~~~~~~~~~~~

Each SRAM's clock at its ``A_CLK`` pin against the earliest of its capture
registers, at the slow corner on the sign-off command's extraction of run
r15's layout, with the clock slew at ``A_CLK`` and the largest load of one
``A_DOUT`` bit (a script of the record, on the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - SRAM
     - ``A_CLK``
     - earliest capture register
     - lead
     - ``A_CLK`` slew
     - largest ``A_DOUT`` load
   * - client 0
     - 1.816 ns
     - 1.917 ns
     - 0.101 ns
     - 0.056 ns
     - 35.8 fF
   * - client 1
     - 1.824 ns
     - 2.044 ns
     - 0.220 ns
     - 0.041 ns
     - 52.5 fF
   * - client 2
     - 1.803 ns
     - 1.968 ns
     - 0.166 ns
     - 0.056 ns
     - 46.1 fF
   * - client 3
     - 1.894 ns
     - 1.936 ns
     - 0.042 ns
     - 0.070 ns
     - 41.3 fF
   * - merge
     - 1.806 ns
     - 1.890 ns
     - 0.084 ns
     - 0.063 ns
     - 42.2 fF
   * - old burst
     - 1.786 ns
     - 1.910 ns
     - 0.124 ns
     - 0.042 ns
     - 51.6 fF

Every read meets setup: the design's worst path at sign-off, +0.089 ns at the
slow corner, is a merge SRAM read, so every SRAM's reads have at least that.
The clock slew at each ``A_CLK`` is under 0.2 ns. The SRAMs are clocked
0.40 ns before the latest register on the estimates, and the latest register
came in from r14's, so the leads (0.042 to 0.220 ns) are smaller than in
r14 (0.046 to 0.367 ns) and none reaches 0.3 ns; every ``A_DOUT`` bit has a
larger load than 10 fF somewhere (the SRAM's own limit is 64 fF). Both stand
in the pending list (``g160-sram-lead``, ``g160-dout-load``). Run r14's
figures are in record r14.

Derivative with six 64x64 SRAMs (release 3.0)
----------------------------------------------

Release 3.0 is release 1.3's function at 140 MHz with its six 256x64 SRAMs
replaced by ``RM_IHPSG13_1P_64x64_c2_bm_bist`` (784.48 x 64.36 um, 50,489 um2
against 93,181 um2), in an outline of its own. It suits SoCs that keep the
request queues at the frozen ``QUEUE_DEPTH`` of 4. The kit gives both macros
the same width, the same signal pins on Metal2 along the lower edge at the
same x, and the same access, setup and hold tables, so the SRAM read budget of
releases 1.1 to 1.3 holds as it is. Releases 1.3 and 2.0 stay buildable.

Build
~~~~~

The derivative is a new implementation, not an ECO. Make copies release 1.3's
patched sources into the derivative's folder (``build/s64/src``) and applies
the patch in ``s64/``: the wrapper ``dmc_sram_64x64``, the six SRAM instances
on it, the design description's SRAM and file list, and an elaboration check
of the queue depth. The whole flow then runs again in ``build/s64`` at
7.142 ns with the 64x64's views: synthesis, the derivative's own floorplan
script ``flow/floorplan_s64.tcl``, and release 1.1's stage scripts for the
grid, placement, clock trees, routing, fill and the ECO stage. The
derivative's settings file, ``flow/settings_s64.tcl``, is read after release
1.1's. Each shared script reads a new variable only where its default leaves
release 1.1's commands as they are, and ``make signoff`` rebuilds release 1.1
and checks its final DEF against run r09's digest. The level is
``hornblende_dmc_s64``, its configuration ``signoff/hornblende_dmc_s64.toml``.
The module keeps the name ``hornblende_dmc`` and every port.

The elaboration check is a constant function that stops synthesis and
simulation with ``$fatal`` where ``QUEUE_DEPTH`` x 8 words exceed the 64 words
of a client SRAM, so depths 4 to 8 build and 9 to 16 do not. A check in a
generate block with ``$error`` stopped synthesis but only warned in the
bench's simulator, whose flags let warnings pass. ``make s64-depth-check``
builds depth 8 and expects depths 9 and 16 to stop in both.

Address use
~~~~~~~~~~~

Release 3.0 replaces the six 256x64 SRAMs with ``RM_IHPSG13_1P_64x64_c2_bm_bist``.
Each SRAM wrapper (``dmc_sram_64x64``) keeps the 8-bit ``addr`` port of release 1.3 and
passes bits 5 to 0 to the macro. Bits 7 and 6 are dropped, so every address source of
the six SRAMs must write 0 into them. This section shows that each source does so in
release 1.3's RTL for ``QUEUE_DEPTH`` 4 to 8, and it gives the words that each SRAM uses.

Every SRAM address is a register that loads at each clock edge that sets the SRAM's
enable register, so the macro always samples the address that the source wrote with that
enable. The client address registers load in every cycle. The merge and old-burst
address registers are clock gated, and their gates are open in every cycle that sets the
enable. Before their first load they hold no defined value, but the enable is then 0.

Client SRAMs
^^^^^^^^^^^^

A client SRAM holds the write beats of the client's queue entries as ``{entry, beat}``.
The queue entry is ``ENTRY_W`` bits wide, 2 at a depth of 4 and 3 at depths 5 to 8, and
the beat is 3 bits. ``dmc_client`` loads the address in every cycle as
``sram_addr <= {1'b0, copy_taken ? copy_addr : local_addr}``, with
``local_addr = fetch_req ? fetch_addr : intake_word``. Bit 7 is the constant 0 of that
expression. Bit 6 is bit 6 of a 7-bit word address, which each of the three sources
fills with ``4 - ENTRY_W`` leading zeros above the entry.

* The intake writes each accepted beat from the skid buffer at ``intake_word``. The skid
  buffer stores ``fill_word = {{(4 - ENTRY_W){1'b0}}, fill_entry, fill_beat}``.
* The fetch reads a burst for the write-data path. ``dmc_wdata_path`` drives
  ``fetch_addr`` with ``word_addr = {source_entry, request_beat[2:0]}``. The 4-bit entry
  comes from the planner's ``fetch_entry``, which holds the selected client's
  ``head_entry = {{(4 - ENTRY_W){1'b0}}, plan_ptr}``.
* The copy reads the partial words of a read-modify-write. ``dmc_rmw`` drives
  ``copy_addr`` with ``copy_address = {copy_entry_q, copy_word[2:0]}``. The entry comes
  from the planner's ``copy_entry`` through ``copy_pending_entry``, and the planner takes
  it from the same ``head_entry``.

At depths 4 to 8 ``ENTRY_W`` is at most 3, so bit 3 of the entry, which lands in bit 6
of the address, is always 0. At depths 9 to 16 ``ENTRY_W`` is 4, and entries 8 to 15
write 1 into bit 6 (words 64 to 127). The elaboration check in ``hornblende_dmc``
therefore stops synthesis and simulation when ``QUEUE_DEPTH`` x 8 exceeds 64.

.. list-table:: Client SRAM words
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - ``ENTRY_W``
     - entries
     - words used
     - largest address
   * - 4
     - 2
     - 0 to 3
     - 32
     - 31
   * - 8
     - 3
     - 0 to 7
     - 64
     - 63

Merge SRAM
^^^^^^^^^^

The merge SRAM holds a region of 16 words for each client. Words 0 to 7 of a region hold
the partial words of the burst as ``{client, 0, index, word}``, where ``index`` is the
codeword pair (0 to 3) and ``word`` the word within the pair. Word 8 holds the strobe word
at ``{client, 1000}``. Words 9 to 15 of each region are unused. The largest address is
56, the strobe word of client 3. ``dmc_rmw`` loads ``merge_addr`` from four sources, each
with the constant ``2'b00`` in bits 7 and 6. The client and the pair index are 2-bit
signals, and the copied word count ``written_word`` runs from 0 to 8. None of them
depends on ``QUEUE_DEPTH``.

Old-burst SRAM
^^^^^^^^^^^^^^

The old-burst SRAM holds one burst for each client and one for the scrubber as
``{region, beat}``. The region is 0 to 3 for the clients and 4 for the scrubber, so the
SRAM uses words 0 to 39. ``dmc_rmw`` loads ``old_addr`` from the merge write and from the
write-back fetch, both with the constant ``2'b00`` in bits 7 and 6. The fetch address
``old_fetch_addr = {source_region, request_beat[2:0]}`` comes from ``dmc_wdata_path``,
whose region is the planner's ``fetch_region``, either 4 for the scrubber or
``{1'b0, client}``. None of them depends on ``QUEUE_DEPTH``.

Address sources
^^^^^^^^^^^^^^^

The table lists every source of an SRAM address, the expression that forms it, the
largest address it can write at a depth of 8, and what it writes into bits 7 and 6.
Files are under ``rtl/``.

.. list-table:: SRAM address sources
   :header-rows: 1
   :widths: 12 16 42 10 20

   * - SRAM
     - source
     - address expression (file, signal)
     - widest at depth 8
     - bits 7 and 6
   * - client 0 to 3
     - intake
     - ``{1'b0, intake_word}``, ``fill_word = {{(4 - ENTRY_W){1'b0}}, fill_entry, fill_beat}`` (``dmc_client.v``, ``sram_addr``)
     - 63
     - bit 7 constant 0, bit 6 a leading zero of ``fill_word``
   * - client 0 to 3
     - fetch
     - ``{1'b0, fetch_addr}``, ``word_addr = {source_entry, request_beat[2:0]}`` (``dmc_wdata_path.v``, ``client_fetch_addr``)
     - 63
     - bit 7 constant 0, bit 6 is ``head_entry[3]``, 0 at depth 8 or less
   * - client 0 to 3
     - copy
     - ``{1'b0, copy_addr}``, ``copy_address = {copy_entry_q, copy_word[2:0]}`` (``dmc_rmw.v``, ``client_copy_addr``)
     - 63
     - bit 7 constant 0, bit 6 is ``head_entry[3]``, 0 at depth 8 or less
   * - merge
     - merge read
     - ``{2'b00, merge_read_client, 1'b0, merge_read_index, 1'b0}`` (``dmc_rmw.v``, ``merge_addr``)
     - 54
     - constant 0
   * - merge
     - second read
     - ``{2'b00, second_client, 1'b0, second_index, 1'b1}`` (``dmc_rmw.v``, ``merge_addr``)
     - 55
     - constant 0
   * - merge
     - strobe prefetch
     - ``{2'b00, merge_prefetch_client, 4'b1000}`` (``dmc_rmw.v``, ``merge_addr``)
     - 56
     - constant 0
   * - merge
     - copy target
     - ``copy_target = {2'b00, copy_client_q, written_word}``, ``written_word`` 0 to 8 (``dmc_rmw.v``, ``merge_addr``)
     - 56
     - constant 0
   * - old-burst
     - merge write
     - ``{2'b00, region, beat}``, ``region`` 0 to 4, ``beat = {pair_index, write_second}`` (``dmc_rmw.v``, ``old_addr``)
     - 39
     - constant 0
   * - old-burst
     - write-back fetch
     - ``{2'b00, old_fetch_addr}``, ``old_fetch_addr = {source_region, request_beat[2:0]}`` (``dmc_wdata_path.v``, ``old_fetch_addr``)
     - 39
     - constant 0

Checks
^^^^^^

Each wrapper asserts that bits 7 and 6 of ``addr`` are 0 in every cycle in which the
SRAM is enabled (``dropped_address_bits_zero``). The assertion is active in every run of
the testbench, and a wrapper that passes the wrong address slice fails the testbench.
The release 1.3 assertions ``fetch_within_queue`` and ``copy_within_queue`` in
``dmc_client`` already hold the fetch and copy entries below ``QUEUE_DEPTH``.

The testbench faults of the derivative are in ``tests/cases/s64``. A wrapper
that passes bits 6 to 1 fails ``test=ecc`` on its data, and a client address
with bit 7 set, which the wrapper drops, fails it on the assertion alone.
``make s64-test-faults`` passes only if every fault fails the bench.

Outline
~~~~~~~

The floorplan script derives the outline from the synthesized netlist by
release 1.0's rule, prints it, and stops if the netlist strays more than a
point from 53% on the outline fixed in the settings. The netlist holds
604,369 um2 of cells and 302,935 um2 of SRAMs, so 53% needs 1.712 mm2 of
core. With the 1.6:1 ratio on the die and a 10 um margin, (1.6 h - 20)(h - 20)
= 1.712 mm2 gives a die about 1,050.5 um high. Rounded up to sites and rows,
the core is 1,661.28 x 1,028.16 um and the die 1,681.44 x 1,050.84 um (aspect
1.6001, 1,766,927 um2 against the limit of 1,795,000 um2), filled at 53.12%.
The settings fix this outline, and the own utilization check holds the
layout's die and core to it. The die is 75% of release 1.0's.

Floorplan
~~~~~~~~~

Release 1.0's two columns of SRAMs do not fit: two 784.48 um SRAMs with their
halos would leave a spine of about 64 um, where release 1.0 needed about
250 um. The derivative stacks the six SRAMs unrotated in one central column,
at x = 448.32 um, with a corridor of 430.4 um on each side between the core
edge and the halo. Rotated SRAMs would put their Metal2 pins on an edge along
the Metal2 tracks. Bottom to top, each pin edge faces a band or a channel, and
the non-pin edges of two SRAMs stand back to back.

.. list-table::
   :header-rows: 1

   * - part, bottom to top
     - height (um)
     - rule
   * - lane band
     - 100
     - release 1.1's lane and command fences, each lane 166.56 um wide, the command group 162.24 um
   * - bottom band
     - 173.88
     - share of the height beside the lane band and the column, by the area of its units
   * - merge SRAM, pins down
     - 64.36
     - its 202 signals leave onto the bottom band, where the RMW sits
   * - gap
     - 18.80
     - 16 um rounded to rows with the SRAM, filled by the two halos
   * - old-burst SRAM, pins up
     - 64.36
     - 138 signals into channel A
   * - channel A
     - 83.06
     - busier side's signals at 2.9 per um plus 32 um of halos and capture rows, rounded to rows
   * - client 0 SRAM, pins down
     - 64.36
     - 138 signals into channel A
   * - gap
     - 18.80
     -
   * - client 1 SRAM, pins up
     - 64.36
     - 138 signals into channel B
   * - channel B
     - 83.06
     - as channel A
   * - client 2 SRAM, pins down
     - 64.36
     - 138 signals into channel B
   * - gap
     - 18.80
     -
   * - client 3 SRAM, pins up
     - 64.36
     - 138 signals onto the top band
   * - top band
     - 145.60
     - the rest of the core

The floorplan script counts the signals that leave each SRAM's pin edge in the
netlist: one for each driven input and one for each load of an output, since
each capture register is wired apart, and none for the constant pins, whose
ties stand at the pins. Each client SRAM and the old-burst SRAM have 138 (64 in,
64 out, 6 address bits, 3 enables and the clock), the merge SRAM 202, since each of its read
bits loads two capture registers (design review, case 37). The column is
608.68 um tall. The bottom and top bands share the remaining 319.48 um in
proportion to the synthesized register area of their units: the write-data
and command FIFOs, read alignment, command generator, read data path, RMW and
write data path for the bottom band (206,571 um2), the four clients and the
APB registers for the top band (173,515 um2). The script stops if the bottom
band falls below 150 um, the top band below 140 um or a corridor below 400 um.

Two measures, each from a global route, keep the channels and the bottom band
routable. Soft placement blockages over both channels keep global placement
out of them: on the first placement the write-data FIFO and the RMW spread
into channel A, and 982 nets had to cross its edges against 652 tracks. The
command generator's region over the command pins, as in release 1.1, releases
the logic that the write-data FIFO's registers feed: its read multiplexer
drives only the command generator's beat registers, so the region took it in,
and the FIFO's 1,216 entry bits ran to it across the region's edge, which
overflowed global route by 3,528 tracks in the lane band and the bottom band.
Keeping the whole FIFO in the region overfilled the bottom band instead
(legalization moved cells up to 420 um). With both measures a global route of
the placed layout overflowed on 40 gcell edges by 53 tracks in all.

Pins
~~~~

Every pin keeps its name, layer, edge and order. The derivative's pitch is on
the routing grid: 1.92 um (four Metal2 tracks) on the top and bottom edges and
1.68 um (four Metal3 tracks, the row starting on a track) on the sides.
Release 1.0's 2.4 um does not fit the shorter edges (design review, case 36):
a client's 166 pins would span 396.0 um against 390.4 um for clients 1 and 2.
At 1.92 um they span 316.8 um. The 83 APB pins span 137.8 um at 1.68 um within
the top band's 146.9 um on the left edge. The floorplan script stops if a row
is longer than its window, and the abstract is compared with release 1.0's
for pin names, layers, edges and order.

Supply
~~~~~~

The grid is release 1.1's: Metal1 rails, TopMetal1 straps every 75 um, and
Metal5 straps over each SRAM on its Metal4 supply pins. The 64x64's
``VDDARRAY!`` pins span only the 18.9 um of the macro farthest from its signal
pins, and release 1.1's strap offset of 10 um missed them by 0.1 um on a
mirrored SRAM, so the derivative's SRAM straps start at 8 um. The SoC's
TopMetal2 straps keep their 150 um pitch and first heights (``VDD`` from
75 um, ``VSS`` from 150 um), and the supply points of the static IR analysis
are their crossings with the block's TopMetal1 straps
(``signoff/hornblende_dmc_s64_feeds.toml``).

Clock trees
~~~~~~~~~~~

The tree plan is release 1.1's at 140 MHz: gated leaves, the planned trees of
``scan_en`` and the resets, the SRAM clocks with their planned lead inside
the 0.6 ns skew, the command leaves and the nine strobe trees. The
derivative changes the following, each from a report of a trial (record r16)
and each read only from its settings:

* The read capture registers of each SRAM and their clock gates stand in a
  region along its pin edge, 25 um deep and 40 um for the merge SRAM, as in
  the 160 MHz grade. Without them the merge SRAM's reads missed setup by
  2.383 ns on a routed layout.
* Legalization keeps every cell out of a region's box but its members. The
  SRAM clock chains (up to six buffers) stand beside the pin edge, the clock
  cells that stand in a region join it right after the SRAM step, and the
  SRAM pins' ties move off the pin edge into the capture region. The setup
  repair had legalized the merge SRAM's chain 183 um away and its ``A_BM``
  tie 190 um away.
* The ``clk_core`` balance holds a driver that a head was hung on for the rest
  of its pass, keeps a head that drives other heads (and moves that head's
  own registers onto a tree net within 100 um instead), and judges a move by
  the mean arrival of the registers below each other load of the net. Without
  these the balance diverged (0.026 to 3.508 ns after one pass). It runs
  again, two passes, after the repairs, and the tree cells left without loads
  are taken out.
* The SRAMs are clocked 0.35 ns before the latest register rather than 0.40.
* The read strobe trees are sized up and the lane clock cells kept from the
  repairs, as in the 160 MHz grade; neither step reads arrivals.

The 160 MHz grade's other tree steps (the late-only ``clk_core`` balance, the
command leaves' planned level, the strobe balance) read arrivals in the tree
step's two-corner session, whose misread behind a clock inversion is not
fixed, and are not used.

Figures of run r16
~~~~~~~~~~~~~~~~~~

Run r16 (commit 0de2524) is the last whole run of the derivative. Setup met at
every corner (+0.292 ns slow), hold at +0.058 ns, power 22.123 mW, placed cells
37,993 and static IR drop 0.131%. The clock targets were missed at the slow
corner on the sign-off command's extraction: ``clk_core`` 3.270 ns and
1.399 ns of skew, behind copies of the merge SRAM's capture gates that the
clock side split placed away from their registers; ``clk_mem`` skew
0.553 ns; lane 8's strobe 1.116 ns. The README and ``signoff/pending`` give
every open item.

Verification plan
-----------------

The self-checking testbench drives the four clients and APB from a reference
model and checks every response against it, with a DDR device model that
checks the -6 timings, the refresh count and every command. Every run checks
``fault_skip`` and the RTL assertions (command registers change only where ck
falls, every executed write has its four entries at the decision).

The testbench of the sources stays equal to the locked testbench. The runs
added in release 1.2 are part of the release's patch, which make applies to a
copy of the sources, and they run in the bench of the release 1.2 sign-off
configuration on that copy. The tests of release 1.3 are part of its own test
patch, applied after release 1.2's to a copy of its patched sources, and run
in the bench of the release 1.3 configuration. They stay inside the twelve
runs, because the sign-off command allows no more.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``test=workload``
     - sustained traffic on all four clients, prints ``FIGURE slot_use_pct N``, the share of client slots that moved a burst (limit 100), and gives the activity for power
   * - ``test=ecc``
     - single and double bit errors in client reads, RMW old data and scrub reads
   * - ``test=collide``
     - same-burst collisions between clients, RMW waits and their order with the table 0 1 I 0 R S 2 3, client 1's latency against H_1, scrub staleness
   * - ``test=rmw``
     - the write-back deadline with a client owning k, k + 2 and k + 3, fully strobed beats over uncorrectable old data. From release 1.4 also old reads in consecutive slots behind other clients' copies (Write-back slot), with every write-back in its first own slot at or after k + 4, and reads of other bursts and a client's full writes among them at 7.5 ns, where an old read that waited for its copy would make the next read late and faulty (Copy timing)
   * - ``test=strobe``
     - a dropped strobe edge on lane 8 and on lane 3, a glitch at the window close, an extra first entry, a strobe phase sweep of 0 to 20 ns. From release 1.2 then a stray burst forced past the SoC's strobe gate after every tag has expired, on an otherwise idle channel, and a read 40 slots later
   * - ``test=commit``
     - commits in mid-traffic between tables that differ in slots 0 and 1 and from 32 to 8 slots, refused and deferred commits, RMW then disable. From release 1.4 also commits with ``rd_open`` 18 to 20 and ``rd_close`` 36 and 43 refused with the window unchanged at the pin, and one with 17 and 35 applied
   * - ``test=reset_core``
     - a core reset alone in mid-traffic, and an access in the first cycle after it ends
   * - ``test=reset_mem``
     - a memory reset alone in the same way. From release 1.2 also ``dram_cke`` and ``dram_cs_n`` at every ``clk_mem`` edge from the assertion to the first command after the release, and the first slot after initialization and its distance from the last initialization command, with and without a commit pending at the end of initialization
   * - ``test=reset_apb``
     - an APB reset alone in the same way, with a calibrated window that the reset values would fail. From release 1.2 then an APB reset stepped over every ``clk_mem`` cycle of the last slot before the load of a pending commit, with the table that runs after each step. In release 1.4, before that sweep, ``fault_framing``, ``error_uncorrectable`` and ``error_corrected`` are set by a strobe fault and by single and double bit errors, and must still read 1 in ``STATUS`` 10 ``pclk`` cycles and 2 us after an APB reset of 8 ``pclk`` cycles, and 0 after a ``FAULT_CLEAR`` write that follows
   * - ``test=reset_min``
     - each reset at its minimum length, alone and together, from a random start state and at each cycle of a transfer between clocks
   * - ``test=apb``
     - every register, reset values, refused transfers. From release 1.2 then the configuration lock: refused writes with ``apb_pslverr`` and every refused register unchanged, ``CLIENT_ENABLE`` and ``FAULT_CLEAR`` still written, a commit requested before the lock completes, the clear by ``presetn`` and by a memory reset and none by a core reset, lock and commit written back to back, reads of ``LOCK`` and of 0x01C and 0x030. From release 1.3 then the refused-write record, cleared before each case and read in ``STATUS`` after each transfer. It must read 1 after a write to each of the six refused registers with ``LOCK`` at 1, with ``commit_busy`` at 0 and again at 1. It must read 0 after writes that ``commit_busy`` alone refuses, reads of the six registers under the lock, writes of ``CLIENT_ENABLE``, of ``LOCK`` and ``FAULT_CLEAR`` with 0, and writes to ``STATUS``, ``ID``, 0x01C and 0x030 under the lock. The run also checks the clear by ``FAULT_CLEAR`` with a refused write right after it, the clear by ``presetn``, none by a core reset or a memory reset while the memory reset clears ``LOCK``, and the other ``STATUS`` bits unchanged
   * - ``test=scrub``
     - the scrub walk and its write-backs

The release 1.3 part of ``test=apb`` must fail on each of six faults of the
record, in ``tests/cases/metal_eco``: set by a write that ``commit_busy``
alone refuses, set only while ``commit_busy`` is 0, set by a read (no
``pwrite`` term), set by ``apb_pslverr`` with ``LOCK`` (a write to a
read-only or unmapped word under the lock), the clear ignored, and the
register's reset pin left on its tie. ``make metal-test-faults`` applies each
to a copy and runs ``test=apb``; in run r13 it caught all six.
The release 1.2 lock test, which runs first, sets the bit with its first
refused write and never clears it, so the release 1.3 part clears the bit
before each case.

The protocol models run with ``make model`` outside CI. The message model
holds announcements, descriptors, write data, returns, pending write-backs,
stale scrubs, commits and resets, with each side's pointer and its
synchronized copy as state. The planner model runs cycle by cycle with the
two-slot announcement advance and the read return latency. Their findings, and what each
model leaves out, are in the protocol model document.

The sign-off command checks the testbench on RTL and netlists, equivalence,
crossings, timing in both modes at both corners, the layout and the power
grid. The project's own scripts cover the rest:

* the scan shift simulation through all 16 chains, with every ``dram_dqs_rd`` held at 0
* a short four-state simulation in which no control output and no clock gate's
  enable is unknown after reset, with the ports held idle
* clock insertion and skew (``clk_core`` 2.7 and 0.6 ns, ``clk_mem`` 2.7 and 0.5 ns, each ``dqs_rd`` 1.0 ns and 0.2 ns within its lane)
* the DQ and DM offsets against DQS, within ±1.0 ns at both corners, and the per-lane table for the hand-off
* the 4-cycle read latency, current density against the LEF, utilization, and the floorplan CI check of the lane region density, keep-outs, pin sides, macro orientation, chains and routing layers

The block is flat, so no timing across a hierarchy is needed.

CI runs on every landing. It runs the sign-off command on the lock, the design
and the testbench, with mutants once the testbench passes and coverage from
RTL freeze on. It runs the flow through global placement, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply, proves that netlist equal to the RTL, and runs the
signoff early run and the floorplan CI check on the placed database.

Mutants judged equivalent
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the runs must catch 26 and 14 of them. A mutant that no run
catches is answered with a test, unless no input sequence at the ports tells
it from the design, or it changes only what the interface leaves open. The
survivors at RTL freeze are judged below. They are named by file, line and
change, because each draw numbers its mutants afresh.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - mutant
     - judgement
     - reason
   * - ``dmc_cmd_gen.v`` line 107 (line 110 in release 1.4): ``distance != 6'd0`` stuck at 0 in the ``older`` call of ``cmd_drop``, so a stale descriptor is never dropped
     - equivalent
     - ``cmd_drop`` needs a descriptor at the command FIFO head whose ``seq`` is older than the slot being decided while ``link_ok`` is 1. The planner writes each descriptor through the announcement synchronizer and a fixed pipeline with no stall, 50 to 72 ns after m = 0 of slot s in the bench runs, against the deadline of slot s + 2 at 270 ns, and the FIFO always has room for it (assertion ``cmd_room``). The decision of its own slot therefore takes it. The link goes down only with a core reset or a memory reset, and both reset the two FIFO halves before the link is up again, so a descriptor of a slot decided with the link down is gone. ``cmd_drop`` is never 1. A late descriptor, which the drop guards against, would also set ``fault_skip`` and fail the assertion ``slot_not_skipped``.
   * - ``dmc_cmd_gen.v`` line 365 (line 409 in release 1.4): ``link_ok`` stuck at 1 in ``pipe_expect <= ann_expect && link_ok``
     - equivalent
     - The two differ only when ``link_ok`` is 0 in m = 15 while ``ann_expect`` is 1, which needs ``link_ok`` = 1 in m = 14. ``flush_pending`` is then 0 in m = 15, and ``mem_up`` is still 1, because only the deferred reset (which needs ``flush_pending``) or a memory reset (which also resets the command generator) clears it. So ``link_ok`` falls in m = 15 only with ``core_down``, and ``flush_pending``, set at that edge, holds it at 0 from m = 0 until the deferred reset has ended, at m = 10 of a slot at the earliest. That clears ``pipe_expect`` in both before the decision at m = 14, where ``slot_expected`` also needs ``link_ok``.
   * - ``dmc_cmd_gen.v`` line 260: ``cmd_count != 3'd0`` stuck at 1 as the load condition of ``head_q`` and ``head_matches``
     - equivalent
     - The mutant also loads both while the FIFO is empty. In the next cycle ``head_current`` is 0, because it is loaded from the same ``cmd_count != 0``, so ``head_held`` and ``descriptor_ready`` are 0. Every use of ``head_q`` needs one of them: ``cmd_drop``, the decision, the ACT address, ``exec_addr`` (used only for a READ or WRITE, which needs ``descriptor_ready``) and ``skip_candidate`` (copied to ``SKIP_ADDR`` only for a write skip, which needs it too).
   * - ``dmc_client.v`` line 177 (line 218 in release 1.4): ``unplanned_count[3]`` stuck at 0 in client 2
     - equivalent at ``QUEUE_DEPTH`` = 4
     - ``req_ready_q`` is loaded from ``room_next``, so it is 1 only in a cycle in which the queue holds fewer than ``QUEUE_DEPTH`` entries (in release 1.4 counting a request taken at the port and not yet in the queue), and an accepted request never takes ``unplanned_count`` + ``planned_count`` above ``QUEUE_DEPTH``. A pop moves an entry from unplanned to planned, and ``free_entry`` needs ``planned_count`` above 0. ``unplanned_count`` is therefore at most 4, and bit 3 is always 0. With ``QUEUE_DEPTH`` of 8 or more the count reaches 8, and the queue-full case of ``test=commit``, set to that depth, catches the mutant.
   * - ``dmc_client.v`` line 177 (line 218 in release 1.4): ``fill_mixed`` without its reset in client 0
     - equivalent
     - ``fill_mixed`` is read only in ``final_mixed``, and only when ``beat_first`` is 0. The first registered beat of every burst has ``beat_index`` = 0, because ``fill_beat`` is reset to 0 and set to 0 by every write request (in release 1.4 the index at the port, ``port_beat``, is 0 while the write request taken in the cycle before is allocated), and ``wr_ready`` needs an accepted write request. That beat writes ``fill_mixed``, so its reset value is never read.
   * - ``dmc_wdata_path.v`` line 68 (release 1.4): ``region_done[head_region]`` stuck at 1 in ``head_merged``, so that a write-back's fetch may start before its merge is done
     - equivalent with copies that end before their old reads are checked, reasoned, not proved
     - The fetch of a write-back is requested when its slot is planned, and the mutant differs only where the old read's merge ends after that planning. A write-back is planned at the earliest for k + 4, at least 320 ns + 5 core periods after slot k starts (357.5 ns at 7.5 ns). An old read never waits for its copy (Copy timing), so its last pair leaves correction at most ceil(``rd_close`` / 2) x 10 ns + 16 core periods after slot k starts, and its region is marked done three cycles later: 322.5 ns at 7.5 ns and 316 ns at 140 MHz, before that planning. Run r24's draw on the RTL before the copy timing left the mutant alive, and no run reached the difference.
   * - ``hornblende_dmc.v`` line 172 (release 1.4): client 0's ``queue_busy`` left out of the held level, ``client_busy | queue_busy``
     - equivalent with synchronizers at most one edge late, reasoned, not proved
     - The planner's registered ``client_busy`` holds ``queue_busy`` one core cycle later, so the held level differs only in a cycle in which ``queue_busy`` rises while the client's slot bit has already fallen. ``queue_busy`` can rise then only through ``req_ready_q``, loaded in the cycle before from a slot bit that was still 1, and the request that it may take keeps ``queue_busy`` at 1 from the next cycle. The held level therefore drops for one core cycle at most, within the first few ``clk_mem`` cycles after the copy of the commit that removed the slot. The commit applies only from ``COMMIT_PENDING``, which comes eight ``clk_mem`` cycles after the copy, and by then the held level is 1 again until the client has drained. ``test=commit`` passes on it in the sign-off bench and in the inside bench, whose trials force a synchronizer's first stage one edge late (``tests/cases/fixes_open/queue_busy_direct_term.patch``).
   * - ``dmc_cmd_gen.v`` line 318: ``ann_valid`` without its reset, and ``ann_valid`` stuck at 1
     - open in the interface of release 1.1, checked by ``test=reset_mem`` from release 1.2
     - After a memory reset (or from power-up) ``ann_valid`` is 1 instead of 0 until the first announcement, and from then on it is 1 in the design too. ``frame_wrap`` is then 0 at the first announcement, so it announces slot 1 of the reset table instead of slot 0. The frame runs one slot earlier against the end of initialization (the first REF of the frame comes one slot sooner after EMRS), and a commit already pending then applies after that short first frame instead of at once. The interface fixes neither the frame phase against the initialization nor the frame start at which a commit pending at the end of initialization applies. The short frame cannot be told from a full frame whose slot 0 (client 0) was announced idle because the link was not yet up, and the reference model accepts every frame phase at the first slot after initialization. Refresh spacing, one burst per slot and the latency bounds hold for both, and a commit still takes effect at a frame start.
   * - ``dmc_cmd_gen.v`` line 512: ``dram_cs_n`` stuck at 0
     - open in the interface of release 1.1, and no device sees it. Checked by ``test=reset_mem`` from release 1.2
     - The design drives ``dram_cs_n`` = 1 only from the assertion of the memory reset to the first ``clk_mem`` edge after the reset synchronizer releases it, which loads a NOP (``dram_cs_n`` = 0) together with ``dram_cke`` = 1. The same reset holds ck at 0, and ck first rises one edge later, so no ck rising edge samples ``dram_cs_n`` while the two differ, and ``dram_cke`` is 0 throughout. The interface of release 1.1 defines the command pins only at ck rising edges and gives no level during reset.
   * - release 1.1, ``dmc_cmd_gen.v`` line 722: ``~rst_n`` stuck at 1 in the gate enable ``commit_take | ~rst_n`` of a pending-table slice, so that the gate is always open
     - not equivalent; open in release 1.1, caught by ``test=reset_apb`` from release 1.2
     - With the gate always open the slice copies the master table in every ``clk_mem`` cycle instead of once at ``commit_take``, so the copy samples a ``pclk`` register without its handshake. A TABLE write cannot show this, because TABLE writes are refused from a commit's request to its acknowledge, so the master table holds still while the commit is pending. An APB reset can. It returns the master table to its reset value and drops the request, which the command generator sees two ``clk_mem`` edges later through its synchronizer. The mutant's slice then holds the reset table's bits while the design's holds the committed ones, and the two differ only if the frame-start load of the pending commit falls before the dropped request is seen, that is when ``presetn`` falls in the ``clk_mem`` cycle before the frame-start load. The frame start then loads the committed table in the design and a mixture with the reset table in the mutant. It was seen in the CI mutant run of the merged gated RTL (90% and 80% caught, above the bars). The testbench is locked for release 1.1, so no run was added there. Release 1.2 extends ``test=reset_apb`` with a sweep that steps ``presetn`` over 20 ``clk_mem`` cycles, from the start of the last slot before the load of a pending commit to four cycles after it, and checks the table that runs after each step. Its two tables have 32 slots and differ from the reset table and from each other in every slot, so that every slice holds different bits, and in every slice one of them has a refresh where the reset table has none or none where it has one. On the design the commit is dropped up to step 13 and applied from step 14 on. The mutant fails at step 14, where ``presetn`` falls two ``clk_mem`` cycles before the load, because the open gate copies the reset master table into the pending table while the synchronized request is still up, so the reset table's slots of that slice run in the committed frame. The sweep first used 8-slot tables, whose slots 8 to 31 are idle like the reset table's, and the sign-off command's draw, which opens the gate of slice 10 alone (slots 26 to 29), survived it in run r11; with the 32-slot tables it fails on slice 10 alone, on slice 0 alone and on every slice, and the draw of run r12 kills it.
   * - ``dmc_apb_regs.v`` line 378 (line 413 in release 1.4): ``clear_req`` set to 1 instead of 0 by the APB reset
     - not equivalent; caught by ``test=reset_apb`` in release 1.4
     - The fault-clear request then rises with ``presetn`` and stays up until both sides acknowledge it after the release, so an APB reset alone clears the sticky bits that the core side holds, which the interface keeps through it (interface, Resets). Only a run in which such a bit is set when ``presetn`` falls, and no core reset clears it at the same time, can show it. ``test=reset_apb`` sets ``fault_framing``, ``error_uncorrectable`` and ``error_corrected`` before its APB reset and reads them after it (``tests/cases/fixes/clear_request_set_at_reset.patch``). The mutant also clears ``fault_skip`` on the memory side, which no run may set (assertion ``slot_not_skipped``), so no run shows that part
   * - release 1.1, ``dmc_rdata_path.v`` line 63: ``~head_present`` stuck at 0 in ``tags_empty``, so that a read entry that finds no tag is never dropped as such
     - not shown equivalent; open. The late return that release 1.2 adds to ``test=strobe`` does not catch it
     - The two differ only when a read entry leaves the read crossing while no tag is outstanding and the link is up: a return whose tag has already expired (six slots late) or a burst that no read planned. The design drops it at once. The mutant holds it, and the entries behind it, until the next tag is loaded, and drops it then as older; if that tag is 32 or more sequence numbers later, the held entry reads as newer, and the good read of that tag is answered as failed. The device model cannot make such a return, because the SoC holds the strobes low outside ``dram_rd_en``, which closes at most 215 ns into the slot (``rd_close`` at most 43), while a tag expires only six slots (960 ns) after its read. The case therefore needs a fault in the SoC's strobe gate. None of the runs makes one, and the testbench is locked for release 1.1, so this stayed a listed weakness. The mutant was first drawn in the whole sign-off run of release 1.1 (record r09). Release 1.2 extends ``test=strobe`` with a late return, which forces strobes and data past the SoC's gate after every tag has expired, as a SoC fault on an otherwise idle channel, then makes a read 40 slots later and checks that it is answered correctly. It passes on the mutant too. The read alignment passes lane entries on only at a read-done, which only an executed read gives, and that read's tag was pushed at its announcement two slots earlier and expires only six slots later. The stray burst is therefore counted into the next read's lanes, which fails its framing check and is answered with ``rsp_error`` under its own tag, and no entry reaches the read data path without a tag. A build of the release 1.1 RTL that reports any entry leaving the read crossing with no tag outstanding while the link is up reported none in any of the runs of the testbench of release 1.2, the late return included. That is evidence, not a proof, that the mutant is equivalent at the ports. A test that forces an entry into the read crossing itself would reach the case, and none is written, so the survivor stays listed. Release 1.3 makes a third, different attempt. A bounded proof from reset cannot reach the case, because the initialization alone takes 20,000 ``clk_mem`` cycles and the case needs an expired tag and a read 32 sequence numbers later, and a proof with free inputs fails on sequences that the design never makes. The attempt is therefore an unbounded proof (k-induction or PDR), on the read alignment and the read data path, of the invariant that no entry leaves the read crossing with no tag outstanding while the link is up. The read-done and tag protocol enter it as 17 stated assumptions in ``tb/dmc_protocol_checker.sv`` of ``proof/tb_protocol.patch``, which the proof binds into the read data path as assumptions and the bench as assertions. The sign-off command's bench may not reach inside the design, so the checker runs in a copy of its own: ``make proof-bench`` runs all twelve bench runs of the release 1.3 copy with it, and all twelve pass. The checker fails on the bad input ``tests/cases/proof/refresh_read_done.patch`` (a read-done at the end of every refresh slot). ``make proof-tags-empty`` runs the proof (``proof/``, SymbiYosys with ABC's PDR, 1,200 s). It is undecided: PDR timed out with the invariant open at frame 36, seven of 17 lemmas proved without bound, and k-induction to depth 48 passed its base case and failed its step on the lemma ``queue_distinct`` from a state that no run reached. No counterexample to the invariant was found, and the proof was never seen to fail on its own bad input (``tests/cases/proof/early_expiry.patch`` gave no counterexample in 600 s). The mutant is therefore not judged equivalent, and the survivor stays listed.

Release 1.2's interface defines the frame phase after initialization and the
command pins during a memory reset (interface, Resets), and ``test=reset_mem``
checks both, so the three survivors that were open in the interface are
answered by that run from release 1.2 on.

RTL freeze record
-----------------

RTL freeze is declared at commit 2d25e27, the RTL of sign-off runs r05 and
r06. From then on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``QUEUE_DEPTH``
     - 4, the smallest accepted (synthesis gave 38,711 cells at 8)
   * - synthesized cells
     - 33,500 (31,175 logic cells, 8,749 registers)
   * - synthesized area
     - 1,209,838 um2 with the six SRAMs (559,083 um2)
   * - outline from 53% utilization at 1.6:1
     - 1937.28 x 1213.38 um, core 1917.12 x 1190.70 um
   * - placed cells and cell area (r05)
     - 44,819 and 879,051 um2, 63.0% of the core with the SRAMs
   * - placed cells and cell area (r07, the signed-off layout)
     - 44,908 and 876,750 um2, of which 1,203 hold cells; record r07 breaks them down by origin
   * - testbench
     - 12 runs pass, slot use 100%
   * - coverage
     - 98.4% of lines, 98.2% of branches
   * - mutants
     - 27 of 30, and 15 of 20 in control logic
