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
