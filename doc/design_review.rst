Hornblende-DMC design review
============================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through it and
recomputed its budgets, and each finding below has a failing case. A second
review later took six further cases through the plan. The plan and the
specification were fixed as shown, and every row names the testbench run, model
or sign-off run that covers it. The outcome gives the result of that run; testbench results are from sign-off run r05 (commit 5c1e7a7).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 1
     - An RMW or scrub write-back in slot k + 2 misses its decision, because the last old pair leaves correction late in slot k and the fetch takes about 93 ns more. The slot is idled, and its untagged entries are then written by the next write slot to the wrong burst, shifting every later write.
     - high
     - Old pairs are merged as they leave correction. The write-back takes the client's first own slot at or after k + 3. Descriptors and FIFO entries carry the slot sequence number, and entries of a slot that did not run are dropped. A skipped slot is reported.
     - ``test=rmw``, RTL assertion on the four entries at each write decision
     - passed: ``test=rmw``; the write-entry assertion never fired in any run
   * - 2
     - A scrub read of burst A in slot s is followed by a client write to A in s + 1, and the later scrub write-back restores the old beat over the client's data. The same happens with an RMW that straddles s.
     - high
     - The scrub address is reserved from its read. A write or write-back to it planned before the scrub write-back makes the result stale, and the burst is read again. Scrub reads skip bursts with a pending write-back.
     - ``test=collide``, ``test=scrub``, planner Murphi model
     - passed: ``test=collide`` and ``test=scrub``; planner model, no error in 16.2 million states
   * - 3
     - With the table 0 1 I 0 R S 2 3, client 0 keeps writing burst A byte-masked while client 1 reads it. Client 1 finds a pending write-back at every one of its slots and waits without bound.
     - high
     - A waiting access reserves the burst, so no later write to it is planned before the waiter runs. The specification bounds the wait from the table (amended by second-review case 3).
     - ``test=collide``, planner Murphi model
     - passed: ``test=collide`` (client 1 within its 68-slot bound); planner model bound check
   * - 4
     - A commit of R S 0 1 2 3 0 1 over 0 1 2 3 0 1 R S: the new frame's slots 0 and 1 are announced from the old table and executed from the new one, which orphans two descriptors. Disabling a client with a pending write-back leaves that write undone, and a read of the burst waits forever.
     - medium
     - Every slot is executed as it was announced. Announcements switch two slots before the frame start. A commit that leaves a client with queued work or a pending write-back without a slot is deferred.
     - ``test=commit``, message Murphi model
     - passed: ``test=commit``; message model, no error in 44.3 million states
   * - 5
     - A core reset alone zeroes the write-data FIFO's write pointer while the memory side keeps its read pointer, so the memory side sees 12 entries and writes a torn burst with valid ECC. A memory reset alone lets the read alignment pop the last burst again. Toggles reset on one side give spurious announcements or commits.
     - high
     - Every crossing is reset on both sides by either domain's reset, released per side, with a peer-up handshake that gates ready signals and pops. The minimum reset lengths are derived in the specification.
     - ``test=reset_core``, ``test=reset_mem``, ``test=reset_min``, message Murphi model
     - passed: ``test=reset_core``, ``test=reset_mem``, ``test=reset_min``; message model
   * - 6
     - Reads framed by counting strobe edges: one lost edge on lane 8 misaligns every later codeword, and about 22% of such beats are miscorrected silently. A window close on the 10 ns grid cannot follow an unknown strobe phase.
     - high
     - Each read is announced with four expected entries per lane, and a short, long or late lane marks that read ``rsp_error`` and sets a fault. Lane pointers are re-based after a fault. The window is set in 5 ns steps and calibrated after initialization.
     - ``test=strobe``
     - passed: ``test=strobe``
   * - 7
     - In shift mode the SoC holds ``dram_dqs_rd`` low, so about 760 lane registers get no shift clock and their chains break. A testbench that drives those pins would hide it.
     - medium
     - A test clock mux at each lane's strobe root selects ``clk_mem`` when ``test_mode`` is 1. Its delay counts in the 1.0 ns strobe insertion.
     - scan shift simulation with every ``dram_dqs_rd`` at 0
     - passed: scan shift simulation, 16 chains with ``dram_dqs_rd`` held low; dqs_rd insertion at most 0.878 ns and lane skew 0.149 ns with the mux in place (project clock check on the r05 layout)
   * - 8
     - The band heights left 49 um for the lane regions, about 7,500 um2 of cells per lane at 71 to 77% density, which pushes tree and repair buffers out of the regions.
     - medium
     - Lane regions are 100 um tall and at most 60% dense, and the top band is reduced. Halos and band heights are derived in the specification.
     - floorplan CI check (lane region density after global placement)
     - passed: floorplan check in CI; densest lane region 40.7% (r05 layout)
   * - 9
     - Command outputs against the forwarded ck see a 10 ns setup and a 0 ns hold relation, a window of 0.05 to 0.4 ns for 39 ports at both corners. An enable launched on the falling edge with the DQ fails by 4.6 ns.
     - medium
     - Command, address and enables load on the ``clk_mem`` edge where ck falls, beside the ck toggle register. The hold check moves one cycle by a multicycle exception with its reason, checked by an RTL assertion.
     - signoff early run, timing at both corners, the assertion in every testbench run
     - RTL assertion held in every run; output setup and hold of the command ports met in sign-off run r05
   * - 10
     - The limits bound every shift-mode clock at 40 ns, but ck, ck_n and the write strobes run at 80 ns there, so the constraint check fails on all of them.
     - medium
     - The locked limits have an optional shift-mode entry for the forwarded clocks at 80 ns ahead of the general one.
     - signoff early run, shift mode
     - passed: early sign-off in CI and the sdc check of r05 in shift mode
   * - 11
     - A cell limit of 62,000 lets a netlist three times the planned 31,000 cells pass.
     - low
     - None. The limit is a ceiling at twice the plan, because synthesis settings alone move the count by half. ``QUEUE_DEPTH`` is chosen to come nearest 31,000 placed cells.
     - placed-cell count in the run records at every layout
     - 44,819 placed cells at QUEUE_DEPTH 4, the smallest accepted, against 31,000 planned (r05)
   * - 12
     - The slot pattern fits tRCD, tRP and tWR in one 20 ns ck and fails with a -75 grade part (22.5 ns).
     - low
     - The specification names the -6 grade or faster.
     - DDR device model with the -6 timings, in every testbench run
     - passed: the device model checks these timings in every run

The reviewers also checked, and found sound, the slot pattern for a -6 part,
the refresh spacing, the FIFO depths, the client SRAM port use, the SRAM read
and input hold timing, the write window with the duty movement, the read input
delays, the client and APB budgets, the ECC depth, the 4-cycle read latency
and the outline estimate.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 1
     - A core reset at ck 3 of a write slot resets the memory side's read pointer. The devices still take all eight beats, and beats 2 to 7 are written from other entries with valid ECC, so later reads return wrong data without an error.
     - high
     - The core reset is synchronized into ``clk_mem`` and applied to the memory halves only at a slot boundary where no data moves. The started write finishes with its own data, and the core side never writes the FIFO storage while in reset.
     - ``test=reset_core``, ``test=reset_min``
     - fixed: memory-side unit test with a core reset at each of 32 cycles of a write, ``test=reset_core`` and ``test=reset_min``
   * - 2
     - A noise edge gives lane 3 an extra first entry in a scrub read. A byte that is off by three bits is miscorrected, and the scrub write-back stores the wrong word with valid ECC. An RMW does the same when it merges that beat.
     - high
     - The framing fault is carried to the RMW and the scrubber, and every old beat of such a read counts as uncorrectable. This is settled before the write-back is fetched.
     - ``test=strobe`` (extra first entry on a scrub read and an RMW read)
     - fixed: core datapath unit test with a planted fault, ``test=strobe``
   * - 3
     - Clients 1 and 2 both wait on burst X behind client 0's write-back, each holding a reservation, and block each other. In a fair order client 3 waits for three write-backs, while the plan counted one.
     - high
     - Every access blocked on a burst waits in arrival order, and only the oldest proceeds. The latency bound counts up to three earlier RMWs of other clients, each with its read slot and its write-back slot at k + 3 or later.
     - ``test=collide``, planner Murphi model
     - fixed: planner model, ``test=collide``
   * - 4
     - The window settings have 5 ns steps, but ``dram_rd_en`` could only change every 20 ns with the command outputs. For about half the strobe phases no setting closes the window between the last edge and the end of the postamble.
     - medium
     - ``dram_rd_en`` has launch registers on both ``clk_mem`` edges, outside the command hold exception. It is budgeted against both ``clk_mem`` edges (0 to 2.5 ns from the mean clock arrival), because ck never samples it, and both registers and their OR sit over the pin in the command fence.
     - ``test=strobe`` (phase sweep), signoff early run
     - fixed: window edges checked at the pin in every bench run, and the clk_mem budget of both edges met in sign-off timing
   * - 5
     - An APB reset alone returns the calibrated window to its reset value while clients read. On a board that needs another value, strobes are cut off or false edges let in, and the change can reach ``clk_mem`` logic in the middle of a read.
     - medium
     - The active window settings live in ``clk_mem`` registers that ``presetn`` does not reset, and they change only through a commit.
     - ``test=reset_apb`` (with a window that the reset values would fail)
     - fixed: memory-side unit test, ``test=reset_apb`` with a non-default window
   * - 6
     - A 60-byte write over uninitialized memory becomes an RMW, and every beat whose old codeword is uncorrectable gets DM, so the seven fully strobed beats are lost without a report.
     - high
     - An uncorrectable old beat gets DM only if its strobes are not all set. Fully strobed beats are written from the new data.
     - ``test=rmw`` (fully strobed beats over uncorrectable old data)
     - fixed: core datapath unit test with a planted fault, ``test=rmw``

Clock gating review (release 1.1)
---------------------------------

The review read the requirements, the whole specification with its clock
gating section as the plan under review, and the microarchitecture document.
Every case below was worked on paper against that plan before the RTL change,
using the periods, uncertainties, port budgets, reset rules and release 1.0
figures that those documents give. The outcome column gives what was run on the gated RTL and the trial
layouts of record r08; no whole sign-off run of release 1.1 has been made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 1
     - Scan shift through a chain that passes the slices of several gates. With ``scan_en`` on every test enable the gates are open in shift, and the 16 chains shift as in release 1.0. The scan shift simulation does not prove it, though. A gate whose test enable is left unconnected or tied low still passes a flush whenever its functional enable, computed from the shifting chain contents, stays 1, so a broken test enable can reach sign-off unseen.
     - low
     - Every ``dmc_clock_gate``, the 48 gates of release 1.0 included, takes ``scan_en`` as test enable. The CI scan check counts gates whose test enable is not ``scan_en``, and the scan shift simulation is seen to fail once on a netlist case in which one gate's test enable is tied low.
     - scan shift simulation (``make own-checks``) with the tied-low case, CI scan check
     - partly run: scan shift simulation passed on the gated layout of trial t5 (record r08); the tied-low case and the CI gate count are not written yet
   * - 2
     - Client intake enable at the slow corner. A group that loads in the cycle of a client handshake (strobe store and queue entry fields, if loaded from ``clientC_wr_valid`` and ``clientC_req_valid`` directly) gets its enable 3.2 ns after the mean clock arrival. The latch closes up to 0.35 ns before its registers' edge, and a slice at the early end of the 0.6 ns skew is about 0.3 ns before the mean, so the input buffer, handshake AND, entry and beat decode and the fanout to the gates have 7.142 - 3.2 - 0.214 - 0.35 - 0.3 = 3.08 ns less the latch setup. That is 0.1 to 0.3 ns less than the hold multiplexer had. The plan gives no figure for a late enable, and its fallback fails: these enables have no earlier registered form, so the groups would stay free. At ``QUEUE_DEPTH`` 4 that is up to 1,024 strobe store and 400 queue entry registers, about 7.5 mW, which alone misses the 25.0 mW target.
     - medium
     - The specification states the enable's required time at the gate, and synthesis reports every enable path against it. A port-driven group that cannot meet it takes its enable, beat index and strobe byte from a free-running intake register (about 35 registers per client) and loads one cycle later. The latency bounds are re-checked for that one core cycle.
     - timing of the functional mode at the slow corner (early run on the synthesized netlist, sign-off), ``test=collide`` for the latency bound
     - run: every gate enable met at placement (tightest +1.15 ns on clk_core); sign-off setup +0.169 ns at 4080470; no group was left out for enable timing
   * - 3
     - Uneven slices. A group of nine registers cut into slices of at most eight gives slices of eight and one. The one-register slice costs more in gate and latch than the multiplexer it removes, against the plan's own four-register minimum, and its gate delay (about 0.2 ns with one load) differs by 0.15 ns from that of the eight-load slice (about 0.35 ns), which the tree must absorb.
     - low
     - A group of n registers is cut into ceil(n / 8) slices whose sizes differ by at most one (nine gives five and four), so every slice holds four to eight registers.
     - slice sizes read from the synthesized netlist by the project clock check (``make own-checks``)
     - open: the synthesized netlist still holds small slices (a one-register slice in dmc_cmd_gen, groups cut 8 + n); not yet evened out
   * - 4
     - ``clk_core`` skew and the SRAM early clock. Release 1.0 had 0.563 ns against the 0.6 ns limit, with the SRAMs up to 0.45 ns before the latest register. A gate added below an existing leaf makes its registers the latest sinks, 0.2 to 0.35 ns later than before, so the skew grows to 0.76 to 0.91 ns while the earliest register stays free, and insertion grows by the same amount. A tree that moves every gate's clock pin by one common offset leaves slices of one and eight loads 0.15 ns apart. A tree or skew check that takes the gate's clock pin as a sink either fails on a pin that is early by design or makes the gated registers late by the gate's delay. At the fast corner the gate's delay and the compensating buffers scale differently, which moves gated registers against free ones for hold on data and scan paths and on the SRAM inputs. ``clk_mem`` (0.5 ns) has the same exposure.
     - high
     - The tree treats each gate as a tree cell and balances at the clock pins of the registers and SRAMs, with each gate's own delay from its load, and the gate is placed beside its slice. The SRAMs' early arrival is a stated figure inside the 0.6 ns. The project clock check traces through the gates and measures insertion and skew at register and SRAM pins, and reads the slew at every gate output where the constraints limit clock-path slew. Hold is fixed at the tree before delay cells are added.
     - project clock insertion and skew check (``make own-checks``), sign-off timing in both modes at both corners
     - failed as found, then mended: the own clocks check on 4080470 gave clk_core skew 0.995 ns at the slow corner (clk_mem 0.504 ns). No clock net now crosses an SRAM row, the heads of the clk_core tree are brought into a window round the median, and the SRAMs are aimed at 0.4 ns before the latest register (specification, Clock tree; record r08). In the signing run r09 (commit 3d6c1c5) the check passed: clk_core 2.322 ns and 0.517 ns, clk_mem 1.665 ns and 0.383 ns; sign-off timing passed in both modes at every corner
   * - 5
     - Power sum. The plan does not show that gating reaches 25.0 mW. It must remove 16.0 mW. The 3,811 registers drew 19.7 mW and keep 0.30 to 1.45 mW behind gates, so the new gates may draw only 2.25 to 3.4 mW together. With at least 477 gates (3,811 / 8), more with groups of four to seven, that is 4.7 to 7.1 uW per gate clocked every cycle, close to the 5.5 uW of a free register. Each register that an exclusion or fallback leaves free costs about 5.3 uW of the saving.
     - medium
     - The specification derives the expected figure from the gate count and the power of the 48 existing gates in the release 1.0 power report, and lists the groups left free with their cost. A group whose saving does not cover its gate is not gated.
     - power on the workload's activity at the typical corner against 25.0 mW
     - run: sign-off power 22.279 mW in run r09 (clock 8.281 mW, registers 9.858 mW); the 532 gates draw 1.131 mW together, 2.1 uW each
   * - 6
     - Port registers excluded too widely. The exclusion reads "every register that launches a port", but its reason, timing that depends on the clock leaf, holds only for the DRAM ports and the command group's leaf. Read as written, it keeps the client response registers (about 66 per client) and an APB read data register free, about 300 registers and 1.6 mW, although their budgets (3.2 ns and 8 ns from the mean clock arrival) hold with a balanced tree whatever the gate does.
     - low
     - The exclusion names the DRAM launch registers, the command group under the ck toggle register's leaf and ``dram_rd_en``. Client response and APB read data registers that load under an enable are gated.
     - sign-off timing (port budgets, skew at port registers)
     - run: client response and APB read data were gated (record r08); sign-off slack passed at 4080470
   * - 7
     - Crossing destinations behind gates. A register that captures another domain's data (announcement data in the planner, the commit payload copy, ``SKIP_ADDR``, ``rdone_seq``, the read crossing's exit register, the command FIFO head) loses its hold multiplexer, so the other domain's register drives its D pin straight and the synchronized qualifier sits in the clock path. A crossing check that looks for the qualifier in the data path reports about 340 bits as unsynchronized. Gray pointers of four bits and handshake toggles are crossing sources and would be gated too. Functionally the plan holds, because each enable is formed in the destination's domain from synchronized signals.
     - medium
     - The announcement capture is gated first and the crossing check is run on it. The other destinations are gated only if that passes, and otherwise stay free with their multiplexers, about 1.8 mW, which the power sum carries. Gray pointers and toggles stay free, because they save a few microwatts.
     - sign-off crossing check, also in CI's early run
     - run: sign-off crossing check passed on trial t6 and in run r09 (12 of 12 items)
   * - 8
     - Reset-domain crossing into an enable. A memory reset alone asserts ``core_xrst_n`` asynchronously, so ``link_up_core`` falls at any point of a ``clk_core`` cycle. Planner and client registers on ``core_rst_sync_n`` stay out of reset and start the drain from that level. If it enters a gate's enable, the latch can close during the change and give a runt or missing pulse to a slice of up to eight registers that are not in reset (a queue pointer or a return tag), so a drained read is answered twice or not at all. Release 1.0 had the level at multiplexer inputs, where it risked each register alone and never a clock pulse.
     - medium
     - A gate's enable uses only ports and registers of the group's own reset domain. A level from a register with another asynchronous reset, such as ``link_up_core``, passes a ``dmc_sync`` on the group's clock and reset first, which delays the drain by two core cycles within the 0.35 us reset sequence. A reset level in a synchronous clear of the same group needs nothing, because the reset lasts at least 8 cycles and clears the group again.
     - sign-off crossing check where it reports reset domains, ``test=reset_mem`` and ``test=reset_min`` for the function (simulation cannot show a runt pulse)
     - partly run: crossing check passed on trial t6; gate enables of reset groups also open while the reset is low (specification, Clock gating, Resets); runt pulses are not shown by simulation
   * - 9
     - Unknown enable at simulation start. A gated group of reset registers whose enable depends on a register without reset (a datapath valid or an address compare) leaves the gate's latch unknown after reset. Every edge through that gate is then unknown and the group goes unknown, where release 1.0's multiplexer with an unknown select held the known reset value in RTL simulation. The four-state simulation then reports unknown control outputs late in the flow.
     - medium
     - The enable of every group with a reset is a function of ports and reset registers only. The wrapper's simulation model passes an unknown enable on as an unknown clock, and the four-state simulation is seen to fail once on a case in ``tests/cases`` with an enable from a register without reset.
     - four-state simulation (``make own-checks``) with that case
     - run: the own reset check now also reads every clock gate's enable at each rising clock edge after the resets, and fails on the case ``tests/cases/own/unreset_enable.py`` (the response flag gate of each client ORs in a register without reset: ``make own-selftest-reset``, caught at ``u_client0.u_flag_gate``); it passes on the release 1.1 RTL. Release 1.2 adds a request phase after the resets, with a full write and a read on each client port and APB transfers, during which every enable and control output stays checked. It passes on the release 1.1 RTL (205 us of simulated time, 4 writes, 4 reads and 3 APB transfers) and catches the case ``tests/cases/own/unreset_request_enable.py`` (an unreset register ANDed with the request accept in the flag gate's enable), which the idle phase passes, at ``u_client0.u_flag_gate`` in the request phase. The same change found that the list of control outputs was declared 48 bits wide for 57 names, so nine outputs (every ``req_ready`` and ``wr_ready`` and ``client3_rsp_valid``) had gone unchecked; all 57 are checked now
   * - 10
     - Equivalence of gated registers. The plan does not say how the gate is compared. A behavioural latch in the RTL wrapper against the kit cell in the netlist must be modelled or matched by the checker, and the ``rtl`` check sees an inferred latch. An enable joined to a neighbouring slice is caught only if the gate is compared pin for pin.
     - low
     - The wrapper instantiates the kit cell in the RTL, so all views hold the same cell and no latch is inferred. The equivalence checker matches it pin for pin, and is seen to fail once on a netlist in which two slices' enables are swapped.
     - sign-off equivalence and ``rtl`` checks, CI equivalence of the placed netlist
     - run: equivalence passed in CI, on trial t6 and in run r09; the sign-off ``rtl`` check passed in run r09 (7 of 7)
   * - 11
     - The plan's checks leave out the crossing check, the four-state simulation, the project clock check, the power figure and the placed cell count, and cases 4, 5, 7, 8 and 9 show that gating can fail each of them.
     - low
     - The clock gating section lists them with the bad inputs named above.
     - ``make own-checks``, sign-off timing, crossings, ``rtl`` and equivalence
     - run: the specification's check list was amended, and the whole sign-off run r09 passed every listed check: timing, crossings, ``rtl`` and equivalence, own checks 8 of 8, power 22.279 mW and 37,477 placed cells

The review also worked through these cases and found no fault in the plan.
In capture (``test_mode`` 1, ``scan_en`` 0) the gates follow their enables,
computed from the loaded chain state with every reset held inactive, exactly as
the hold multiplexers did, and ``scan_en`` is the better test enable than
``test_mode`` because the enables stay visible to test. An asynchronous reset
asserted or released while a gate is closed acts on the registers directly, and
a synchronous clear in the enable opens the gate. Before the first clock and
during reset, with every clock running as the specification requires, a latch
takes a known enable in the first low phase. An enable that glitches cannot
reach the gated clock, because the kit cell's latch is transparent only while
the clock is low, when its output AND is 0. The FIFO read sides and the toggle
handshakes keep their qualifiers in their own domains. ``clk_mem`` groups leave
the ck divider, the command group and the write-lane launch registers free, so
the command hold exception and the DQ-to-DQS offsets are untouched. APB enables
have about 20 - 8 - 0.6 - 0.35 = 11 ns, less the latch setup. No pipeline stage
is added, so the 4-cycle read latency stands.

Functional ECO review (release 1.2)
-----------------------------------

The review of the plan for the configuration lock, the spare cells and the
open interface gaps, made as an ECO on release 1.1's routed database, had the
five findings below. Their numbers continue those of the plan reviews, in
which cases 13 to 17 belong to the power and area recovery plan of release
1.1. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 18
     - The gap tests edit the testbench in ``tb/``, which must stay equal to the locked testbench, so the lock check fails at the first landing. The 1.1 flow's ECO stage also sources every ``eco/*.tcl`` and lists them as inputs, so a functional ECO script saved under that pattern changes 1.1's rebuilt database.
     - high
     - ``tb/`` stays equal to the locked testbench. Every RTL and test change of release 1.2 is a patch in ``eco/`` that make applies to a copy of the sources in the build folder, and runs under the ECO's sign-off configuration. The functional ECO's files do not match ``eco/*.tcl``.
     - the start database check (1.1 rebuilt, its final DEF against the checksum of run r09's final DEF), ``signoff lock``
     - Run r11: the rebuilt start's final DEF equalled run r09's digest (``make eco-start-check``), and the check failed on a DEF with one cell moved by a site (``make eco-start-check-selftest``). The ECO's scripts are ``flow/functional_eco.tcl`` and ``flow/spares.tcl``, and ``signoff lock`` passed.
   * - 19
     - ``LOCK`` at 0x01C. ``test=apb`` writes 0xFFFFFFFF to 0x01C, 0x030, 0x100 and 0xFFC and expects ``apb_pslverr``, so on the patched RTL the write to 0x01C is taken without it and the run fails.
     - high
     - ``LOCK`` sits at 0x034, and 0x01C and 0x030 stay unmapped.
     - the lock part of ``test=apb``, with its reads of 0x01C and 0x030, in the ECO configuration's bench
     - The lock part of ``test=apb`` reads 0 at 0x01C and 0x030 and gets ``apb_pslverr`` on writes there, and ``test=apb`` passes in the ECO configuration's bench (run r11). The three new tests run inside existing runs, because the sign-off command allows twelve runs at most.
   * - 20
     - Tests 4 and 5 as first written. Test 4 wrote TABLE during a pending commit, but TABLE writes are refused from a commit's request to its acknowledge, so it could not tell the pending-table gate mutant apart. Test 5 relied on the device model's strobes, which the SoC's gate cuts off when ``dram_rd_en`` closes, at most 215 ns into the slot, long before a tag expires six slots after its read.
     - medium
     - Test 4 sweeps ``presetn`` over every ``clk_mem`` cycle of the last slot before the frame start of a pending commit, and the specification's reason for that survivor is corrected. Test 5 forces strobes and data past the SoC's gate after the tag has expired, as a SoC fault on an otherwise idle channel, then makes a read at least 32 sequence numbers later and checks that it is answered correctly.
     - each test applied to its mutant by hand, the mutant bars of the ECO configuration
     - The sweep in ``test=reset_apb`` fails on its mutant at step 14, ``presetn`` two ``clk_mem`` cycles before the load. With its first 8-slot tables the sign-off command's draw, which opens one slice's gate (slice 10), survived in run r11; the sweep now uses 32-slot tables that differ from the reset table in every slot, and the draw of run r12 kills it. The late return in ``test=strobe`` passes on the ``tags_empty`` mutant, so that survivor stays open and the miss stands in the pending list (specification, Mutants judged equivalent).
   * - 21
     - The clock leaf and chain of the new flop. Most ``pclk`` leaves near the APB registers are behind clock gates whose enables would never open for it, so on such a leaf the lock is never set or cleared. The nearest scan chain is a ``clk_core`` chain, and a chain with two clocks breaks the rule that every chain keeps one clock.
     - medium
     - The flop is clocked from the ungated ``pclk`` net that clocks ``commit_busy``, and it is the last flop of the chain that holds the APB registers' ``pclk`` flops, before that chain's ``scan_out`` port. The scan shift check's chain lengths follow.
     - ``equiv``, the floorplan and scan checks and the scan shift simulation on the ECO database
     - The lock register is clocked from ``clknet_leaf_20_pclk`` and stitched after ``u_apb_regs.u_sync_status.stage2_q[5]``, ahead of the two buffers that carry chain 10 to its port. ``equiv`` and ``rtl`` passed, and the scan shift check passed with chain 10 at 197 registers (run r11).
   * - 22
     - Removed start cells under ``[frozen]``. The placement item of the frozen check counts a removed start cell, and a plan that copies the new fan-in cones and sweeps the old gates removes start cells that no ``except`` entry names.
     - medium
     - The ECO patches the routed database in place where it can (the new flop, a term in the refusal, the bit in the read mux), so that it removes no start cell. The ECO script lists any start cell it does remove under ``except``, with its reason.
     - the ECO configuration's sign-off run of ``frozen``, with its ``cells_removed`` figure
     - The frozen check passed with ``cells_removed`` 0 and ``cells_moved`` 0, and its ``except`` names only the ECO's cells and the spares (run r11).

Metal-only ECO review (release 1.3)
-----------------------------------

The review of the plan for the sticky ``STATUS.lock_refused`` bit, made in
metal on release 1.2's spare cells with the base layers held, had the four
findings below. Their numbers continue those of the release 1.2 review. The
plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 23
     - The tests as planned cannot tell a wrong set term from the right one. Release 1.2's lock test sets the bit with its first refused write, waits for ``commit_busy`` to fall before any refused write, and never clears the bit, so every case that must leave it at 0 runs with the bit already 1. A set term taken from release 1.2's refusal without ``pwrite`` (set by a read of ``TABLE0``), one that needs ``commit_busy`` at 0 (a ``TABLE0`` write in the 5.44 us before ``commit_done`` gets ``apb_pslverr`` and leaves the bit at 0), and one made of ``apb_pslverr`` and ``LOCK`` (set by a write to 0x01C) all pass, and ``equiv`` proves only that the layout equals the RTL.
     - high
     - The test clears the bit before each case and reads ``STATUS`` after each transfer: refused writes with ``commit_busy`` at 0 and at 1, and reads, allowed writes and unmapped writes under the lock. Five faults of the set, clear and reset terms must each fail their run.
     - ``test=apb`` of the release 1.3 copy, on its RTL and on each of the five faults (``make metal-test-faults``)
     - ``test=apb`` fails on the release 1.2 RTL (181 errors) and passes on the release 1.3 RTL with 50 cases. Each of the five planned faults fails it, and so does a sixth, the set term made of ``apb_pslverr`` and ``LOCK`` (``set_from_pslverr``). Without the new cases, the lock test of release 1.2 passes the faults that set only without ``commit_busy`` and that set on a ``commit_busy`` refusal.
   * - 24
     - The spare cells and their tie nets are ``dont_touch``, and the database refuses every connect and disconnect on such a cell or net, so the first rewire of a spare's pin stops the stage.
     - medium
     - The stage clears ``dont_touch`` on each used spare and on the tie net that a pin leaves, rewires the pin, and sets ``dont_touch`` again.
     - the log of the metal ECO stage on the release 1.2 database
     - The stage clears and sets ``dont_touch`` on each used spare and its tie net. The trial on the release 1.2 database (``make metal-layout`` at 8 threads) rewired nine spares and routed 25 touched nets with no routing violation and no antenna fault.
   * - 25
     - A bounded proof of ``tags_empty`` from reset cannot reach the case. The initialization takes 20,000 ``clk_mem`` cycles, a tag expires after 96 cycles, and the mutant shows only at a read 512 cycles later. With free inputs the proof fails at once on sequences that the design never makes. Neither would be a well-founded third attempt.
     - medium
     - An unbounded proof (k-induction or PDR), on the read alignment and the read data path, of the invariant that no entry leaves the read crossing with no tag outstanding while the link is up. The read-done and tag protocol are its assumptions, and every bench run of the release 1.3 copy checks them as assertions.
     - the proof's run, the bench of the release 1.3 copy, and the pending list, which states the outcome
     - Undecided. PDR timed out with the invariant open, and k-induction failed its step from an unreached state (specification, Mutants judged equivalent). The sign-off bench refuses a checker bound inside the design, so the assumptions are asserted in all twelve runs of a copy of their own (``make proof-bench``, all pass). The survivor stays listed in ``signoff/pending``.
   * - 26
     - Run r11 records the digest of release 1.2's final DEF only in part, and its byte-for-byte rebuild was seen at 8 threads while make defaults to 4, so the start of release 1.3 cannot be checked against a recorded checksum.
     - low
     - Record the whole digest from a rebuild whose digest matches the part that r11 records, and pin 8 threads in ``make signoff`` and in the start checks.
     - the start check of release 1.3 and its bad input
     - ``metal_eco/start_def.sha256`` holds the whole digest, ``c00c0ec437d18ae0cc5781588d443a24f83cae72dd65ecead14081643cf41a72``, taken from the rebuild at commit 859bf86, whose DEF equals run r11's. The DEF of the r11 build has the same whole digest. ``make signoff`` and ``make signoff-1.2`` pin 8 threads, and ``make metal-start-check`` refuses another thread count. ``make metal-start-check-selftest`` shows the check failing on a DEF with one cell moved.

The review also traced the bit through ``dmc_apb_regs`` with the release 1.2
patch and found it sound for back-to-back transfers, the ``LOCK`` timing,
refusals by ``commit_busy`` and each reset: the bit is set in the setup phase,
cleared in the access phase of the ``FAULT_CLEAR`` write, and ``STATUS`` is
sampled in the read's setup phase. It counted about 15 two-input functions,
which need three of the nearest clusters, since two hold too few cells. The
ECO needed only two clusters, because the start netlist already holds the
decode terms and release 1.2's lock nets (specification, Metal-only ECO).
The review did not read the sink count of the ``pclk`` leaf after release
1.2's lock register, net lengths, capacitance, antenna ratios or hold slack
of the new nets, which need the built database.

Speed grade review (release 2.0)
--------------------------------

The plan for a 160 MHz grade of release 1.3's function, a new implementation
with the same abstract and limits of its own, was reviewed against the
requirements, the released project, the SRAM and standard-cell Liberty files
and the sign-off command's notes, by a reviewer who had no part in it. The
review found no serious fault and had the four findings below. Their numbers
continue those of the release 1.3 review. The plan carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 27
     - The SRAM read budget used about 0.1 ns of setup, but the capture register is a scan flop after scan insertion, with about 0.31 ns of D setup at the slow corner, and the plan left out the derate on the clock branches, which part about 1 ns above the sinks (about 0.1 ns). Old-burst SRAM to ``u_rmw.old_read_data`` at 6.25 ns, with one register load and 0.6 ns of clock slew, keeps +0.05 ns before any wire. The plan also had the clock lag backwards, gave the SRAM's input setup as about 1 ns where the Liberty's is negative, and counted one load on each ``A_DOUT`` bit where the merge SRAM's read data has two.
     - medium
     - Budget with 0.31 ns of setup and 0.1 ns of clock-branch derate. Each SRAM's clock pin arrives at least 0.3 ns before its capture registers, inside the 0.6 ns skew limit; ``A_CLK`` slew at most 0.2 ns and ``A_DOUT`` load at most 10 fF, two loads allowed on the merge SRAM; no logic between ``A_DOUT`` and its registers.
     - the endpoint report by class at placement and after the tree (``make g160-endpoints``), the sign-off command's timing on the grade's configuration, and the record's table of each SRAM's lead and worst read path
     - The baseline (record r14, trial t1) failed only on SRAM reads after the tree: 267 endpoints, worst -0.565 ns, with the SRAM clocked 0.443 ns after its capture register and that register about 400 um from the pin. In run r14 every read meets setup (worst +0.151 ns, client 1), ``A_CLK`` slew is 0.040 to 0.062 ns, and the capture step found no logic between ``A_DOUT`` and its registers. Not met: the lead reaches 0.3 ns only at the old-burst SRAM (0.046 to 0.234 ns at the others), and the largest ``A_DOUT`` load is 37.6 to 52.2 fF; both stand in the pending list (``g160-sram-lead``, ``g160-dout-load``).
   * - 28
     - The grade's power goal of 25.5 mW scaled all of release 1.3's 22.288 mW by 160/140 and relaxed release 1.3's 25.0 mW target, but the SRAM accesses, ``clk_mem`` and ``pclk`` do not scale with ``clk_core``. Scaling record r09's ``clk_core`` tree and registers (15.0 mW) and combinational power (2.8 mW) by 8/7 gives about 24.8 mW.
     - medium
     - ``power_mw`` at most 25.0, as in release 1.3, with the expected figure derived from the power by clock.
     - the ``power_mw`` goal of ``signoff/hornblende_dmc_160.toml``
     - ``power_mw`` 24.512 mW in run r14, within 25.0 mW and near the 24.8 mW foreseen (clock 9.21 mW, sequential 10.91 mW, combinational 3.03 mW, SRAMs 1.35 mW); the goal passed.
   * - 29
     - The grade's settings were to go into release 1.1's stage scripts, while release 1.1's final DEF was checked against run r09's digest only in the start checks of the release 1.3 sign-off. A grade variable that changed one creation order in the floorplan or tree script would land with CI passing and release 2.0 signed off, and releases 1.2 and 1.3 could no longer be rebuilt.
     - medium
     - The grade's settings in a settings file of its own (``flow/settings_160.tcl``); a shared stage script reads a new variable only where its default leaves release 1.1's commands as they are; ``make signoff`` also rebuilds release 1.1 and checks its final DEF against run r09's digest.
     - the release 1.1 start check inside ``make signoff`` (``eco-start-check``), with its bad input (``eco-start-check-selftest``)
     - Run r14's ``make signoff`` rebuilt release 1.1, whose final DEF equals run r09's (``18ceffcb...``), after the grade's changes to the floorplan, tree, balance, SRAM clock and global route scripts; the start check's bad input, a DEF with one cell moved, was caught.
   * - 30
     - The plan asked each read strobe lane to come back to 0.16 ns of skew, but the same scripts build the same trees, which gave 0.184 ns in release 1.3, and record r10's strobe balance was not adopted. A new layout also reopens the write offsets and the read window.
     - low
     - No new aim: the lanes must meet the specification's bounds, and the record gives each lane's skew, offsets and the read window against release 1.3's and explains any that moves toward its bound.
     - the lane, clock and read window checks of ``make g160-own-checks`` on the grade's layout
     - Every lane meets its bounds but lane 8's insertion: strobe skew 0.016 to 0.099 ns (release 1.3: up to 0.184 ns), since the grade balances each strobe's registers in a 0.04 ns window; read window hold +0.188 ns (1.3: +0.168 ns); write offsets -0.794 to +0.866 ns (1.3: -0.785 to +0.801 ns), which moved 0.065 ns toward the 1.0 ns bound on lanes 5 to 7, a cause not isolated here. Lane 8's strobe insertion is 1.028 ns against 1.0 ns (``g160-dqs-rd8-insertion``).

Closure review of the 160 MHz grade (release 2.0)
-------------------------------------------------

The plan to close the four misses of run r14 (architecture, closure plan of
the 160 MHz grade) was read by a reviewer who had no part in it, against the
requirements, record r14, the grade's flow scripts and the pending list. The
five findings below continue the numbers above. The plan carries each fix;
record r15 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 31
     - The ``clk_core`` skew aim of 0.50 ns on the estimates assumed 0.08 ns from estimate to routed, but trial t2 rose 0.115 ns, so 0.50 ns could route to about 0.615 ns. The routed check of the plan, ``signoff run --only clocks,slack``, passed in t2 and r14 while skew failed, since only the own clock check measures skew.
     - high
     - Aim at 0.45 ns at most on the estimates; judge the routed layout with the own clock and lane checks before the whole ``make signoff``.
     - the own clock check after the tree and on the routed parasitics, each SRAM's ``A_CLK`` and the latest register, estimate against routed
     - Trial t5 aimed at 0.45 ns and routed to 0.617 ns: the SRAMs routed within 0.01 ns of their aim, but a ``u_wdata_fifo`` entry register four buffers below its gate routed 0.24 ns above its estimate (t6: 0.864 ns, from an sg13g2_buf_2 on a 200 um net, 0.227 ns estimated and 0.453 ns routed). Trials t7 and t8 size ``clk_core``'s tree buffers on nets over 100 um and set the SRAM floor at 0.40 ns. On t8's tree, which is the signing run's layout (equal final DEF): 0.463 ns on the estimates (latest register 2.166 ns, old-burst SRAM 1.703 ns), and routed, judged with the own clock and lane checks and ``signoff run --only clocks,slack`` before the whole sign-off ended, 0.506 ns (latest register 2.292 ns, old-burst SRAM 1.786 ns).
   * - 32
     - The plan let each SRAM's ``A_CLK`` follow its capture registers later. The SRAMs' early clocks hold their inputs' hold margin (about 0.9 ns of hold time at the slow corner); t4's floor, only 0.1 ns later, missed hold at client 2's SRAM input by 0.021 ns at sign-off.
     - high
     - No ``A_CLK`` later than r14 had it against its input registers unless its input hold stays clean without new hold cells; no ``A_CLK`` more than 0.45 ns before the latest register; the lead from the capture side and from bringing the latest register in.
     - hold at every SRAM input at slow and fast after the tree, the count of hold cells against r14, and sign-off hold
     - The SRAM targets fell from r14's 1.785 ns to 1.770 ns, while the latest register came in from 2.335 to 2.170 ns at the SRAM step, so against the core's latest registers the SRAMs stand later than in r14. After the tree every SRAM input met hold at slow and fast (worst +0.003 ns, client 3's ``A_DIN[40]``), but with 586 hold cells against r14's 542 (+44); the final layout holds 846 hold cells against r14's 892, and sign-off hold is +0.086 ns in run r15. The rule's "no new hold cells" is therefore met for the whole layout but not at the tree stage.
   * - 33
     - The cell count does not close as written: each spare cluster's 19 tied inputs need its three ties, so sharing ties saves nothing, and the plan's own fixes add cells, so 240 to 300 cells must come from classes never counted.
     - medium
     - Count r13's and r14's layouts by class and add each fix's cost before the layout; cut classes at their cause; the spare rule stays; if the count cannot close without weakening spares or timing, it stays listed with the class count.
     - the class count of both final databases and the placed count after the tree
     - Counted before the layout (record r15): r14's 739 cells over release 1.3 came from the repair buffers of the tree stage (+273 over release 1.1), of global route (+601, none in release 1.1) and hold cells (+100). The global route repair was read from the log and rerun on r14's tree in five variants: only leaving misses under 0.1 ns to the routed repair removed its 600 buffers, with better routed setup. Run r15 places 38,042 cells by the sign-off command (spares as in release 1.2: 320 cells and 120 ties), 458 under the goal, and the goal passes; the tree stage's repair buffers fell from +1,228 to +1,048.
   * - 34
     - The ``clk_mem`` fix aimed a gate balance at the latest register, but the late sinks are the command registers on the ck divider's leaves, which no gate balance moves, and the earliest are the write lanes' ``dont_touch`` launch leaves (1.28 ns).
     - high
     - Give the divider's leaf level a planned arrival, hung from the ``clk_mem`` level that lands it within about 0.35 ns of the write launch leaves on the estimates, every command register kept on it.
     - the own clock check's ``clk_mem`` latest and earliest pins after the tree and routed; command port setup and hold at slow and fast; the lane offset table
     - The command leaves hang from ``clknet_leaf_12_clk_mem`` behind one sg13g2_buf_4 (1.618 ns on the estimates, against 1.788 ns where they hung before), and the first buffers of eight late ``u_cmd_gen`` gates moved beside their gates (for example ``u_previous_gate``, 1.725 to 1.565 ns). ``clk_mem`` on t8's tree: 1.296 to 1.625 ns on the estimates (0.329 ns), and routed 1.306 to 1.770 ns, skew 0.465 ns in both modes (r14: 0.632 ns). Two faults were found on the way and fixed: a two-corner figure moved ``rd_en_fall_q``'s clock inverter 0.36 ns early (t5), and sizing ``clk_mem``'s long nets made the write launch registers 0.1 ns earlier (t7). Sign-off setup and hold on the command ports pass (+0.089 ns setup, +0.086 ns hold over all paths in run r15).
   * - 35
     - The plan would drop the 0.04 ns strobe balance if it cost insertion, but it adds only about 0.01 ns at lane 8, and without it lanes 5 and 8 had 0.221 and 0.256 ns of skew in t2.
     - medium
     - Keep the balance; bring lane 8's own tree to at most 0.95 ns routed with the balance in.
     - the own clock check: each ``dqs_rd`` insertion and skew at slow and fast, after the tree and routed; read window hold
     - The balance stays. Lane 8's inverted registers hung behind cloned sg13g2_inv_1 and _2 cells and sg13g2_buf_4 leaves, and the repair had downsized every lane's clock mux to sg13g2_mux2_1. With the strobe trees sized up (sg13g2_buf_8, sg13g2_inv_4) before the balance and the muxes and inverters kept from the repair: lane 8 0.874 to 0.905 ns on the estimates and 0.865 to 0.903 ns routed (r14 1.028 ns); the latest lane is lane 1 at 0.944 ns routed, skew at most 0.094 ns; read window hold +0.191 ns.

Derivative review (release 3.0)
-------------------------------

The plan for a derivative of release 1.3's function with six 64x64 SRAMs in
its own 53% outline, with one central SRAM column (architecture, derivative
plan), was read by a reviewer who had no part in it, against the
requirements, the kit's views of both SRAMs, release 1.3's RTL and the flow
scripts. The four findings below continue the numbers above. The
specification's derivative section and the record of the signing run give the
figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - outcome
   * - 36
     - The pins keep release 1.0's 2.4 um pitch, and the pin row placement stops when a row is longer than its window. A client's 166 pins span 396.0 um, but clients 1 and 2 get a quarter of the die width less 30 um (about 391 um), and the 83 APB pins span 196.8 um against a top band of about 150 um.
     - high
     - The derivative has its own pitch on the routing grid: 1.92 um (four Metal2 tracks) on the top and bottom edges and 1.68 um (four Metal3 tracks, rows starting on a track) on the sides. The floorplan script stops if a row is longer than its window.
     - the derivative's floorplan stage on the derived outline; the abstract's pin order against release 1.0's
     - Run r16's floorplan stage placed every row on the derived outline: each client's 166 pins span 316.8 um in windows of 390.4 and 400.4 um, and the 83 APB pins 137.8 um within the top band's 146.9 um. The abstract's pin order was not compared in r16, whose views' read-back stopped first (``s64-views`` in the pending list).
   * - 37
     - Channel A was sized for about 140 nets a side, but the merge SRAM loads two capture registers per read bit, so about 200 nets leave its side.
     - high
     - The merge SRAM takes the bottom of the column, pins down onto the bottom band; the old-burst SRAM faces client 0 across channel A; each channel's height comes from the netlist's count of signals leaving its busier side.
     - global route's congestion figures of the channels and corridors before detailed routing; the floorplan script's band and channel figures
     - The netlist counts 138 signals for each client SRAM and the old-burst SRAM and 202 for the merge SRAM, so both channels are 83.06 um. Channel A first overflowed with logic, not SRAM nets: the write-data FIFO and the RMW spread into it (982 nets across its edges against 652 tracks). Soft blockages over the channels and the FIFO's read logic released from the command region took global route to no overflow, and run r16's global route reported none (record r16).
   * - 38
     - The spare script's 8 by 5 grid has its lowest row 50 um above the core edge, inside the lane band, so on the derivative's lane slots all eight points of that row fall in fences.
     - low
     - Release 1.2's spare rule stays on the derivative's core; a cluster inside a lane fence counts toward that fence's 60%.
     - the own utilization check's lane densities; the spare count in the record
     - Run r16 placed 320 spare cells and 120 ties in 40 clusters on release 1.2's grid, 21 of them inside regions (lane fences and capture regions), every row point within 157 um of a cluster (reach 200 um). The own utilization check, which reads the lane densities, did not run in r16: the run was stopped during the read window check to start the next run.
   * - 39
     - A clean clone run alone took 1,666 s at release 2.0, over the 20 minute aim, and the derivative's configuration is the same size as the grade's.
     - low
     - CI runs the sign-off command's source checks once, on the derivative's configuration, and drops release 1.3's bench at the same period on the same function.
     - CI's time on a clean clone
     - CI runs the source checks on the derivative's configuration and drops release 1.3's bench. A clean clone at 706bede passed 7 of 7 steps in 1,492 s with 4 threads, beside an 8-thread layout run, so not alone: inside 25 minutes, over the 20 minute aim. The sign-off command's bench, coverage and mutants took 1,374 s of it.
