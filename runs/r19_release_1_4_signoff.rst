r19: release 1.4, release 1.3's port defects mended
===================================================

Release 1.3 as make built it broke six rules at its ports and one of the
hand-off: a strobe pulse cut by the read window passed the framing check, a
client with no slot in the active table accepted requests that never ran, two
memory reset cases left a client locked out or answered a write, the memory
reset reached some ninety core registers between clock edges, scrub reads
were not checked against pending write-backs at the address that they read,
and the 160 MHz grade's delivered constraints took their core period from
the environment. Release 1.4 mends the RTL as a patch on release 1.3's
sources (``fixes/rtl.patch``, tests in ``fixes/tb.patch``) and is a new
implementation at 140 MHz from synthesis to fill. This record gives each
defect's cause and mend, the test that shows it, the trials of the layout
and the signing run.

Defects, causes and mends
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - defect
     - cause in release 1.3
     - mend and test
   * - cut strobe pulse passes the framing check
     - each lane writes an entry on every falling edge of the gated strobe, and the alignment only counts four new entries a lane; a pulse cut at either window edge keeps the count
     - each lane holds copies of the two window registers and marks each entry whose edges the window framed; an unmarked entry fails the read (``strobe``: close and open cuts for a client, RMW and scrub read)
   * - client without a slot accepts requests
     - ``req_ready`` opened from the enable bit alone; the enables were checked against the slots only at a commit
     - the memory side passes the clients that the active table gives a slot; ``req_ready`` needs the bit (``commit``: ``presetn`` and a ``CLIENT_ENABLE`` write)
   * - client locked out after a memory reset in a fetch
     - the dropped fetch released the last fetch's entry, not the dropped one
     - the queue head is released (``reset_mem``)
   * - cut write answered with eight error beats
     - the cut write's kind kept its power-up value and could read as a read
     - a write never shows the read kind (``reset_mem``)
   * - memory reset tears core registers
     - ``core_xrst_n`` cleared the link flag between clock edges, and the flag reached about ninety registers that only the core reset clears
     - the memory domain's reset enters ``clk_core`` through a synchronizer, and the ports' close reaches one request and one beat register a client (reset reach check, below)
   * - scrub reads beside pending write-backs
     - only the walk address at the slot's decision was compared, not a stale result's re-read or the read after a skip
     - the address read is compared; such a slot is idle (``collide`` and ``scrub``)
   * - 160 MHz hand-off SDC at 7.142 ns
     - the views copied the environment-reading lines of the constraints
     - the views write the values, and the read-back runs without the variables and holds the period and uncertainty to the design's (views self-test, fifth case)

The reference model also stamps each response beat against a memory reset's
assertion: a beat with data later than 7 beats or 7 core cycles after it
fails. The mended design can deliver at most 7 such beats within 7 cycles,
because the core side takes the reset at the third or fourth edge and pairs
already past the read crossing's exit still reach the port.

Tests
-----

Each test runs inside one of the twelve runs (``fixes/tb.patch``). On release
1.3's RTL the changed runs fail (``make fixes-before``: strobe, commit,
reset_mem, collide and scrub), and each fault in ``tests/cases/fixes`` puts
one defect back into release 1.4's RTL and is caught (``make
fixes-test-faults``, 7 of 7 before the late-lane and gap cases were added)::

    caught read_return_cut_late by test=reset_mem: beat 6 reached the port 53.00 ns after mem_rst_n fell with rsp_error 0 ... expected rsp_error on every beat but 7 within 7 core cycles (49.99 ns)
    caught window_marks_unused by test=strobe: ... (window closed inside a strobe pulse), but the error flags are 00000000, expected 11111111
    caught fetch_drop_releases_last by test=reset_mem: client2 req_ready stayed 0 for 3 us ...

The sign-off command's mutant check on release 1.4 passed its bars, and two
new survivors got tests: lane 3's marks stuck at 1 (every lane had been cut
at once; the strobe run now makes one lane 1 ns late at a time) and client
1's ``wr_valid`` taken as 1 in its beat register (no run dropped
``wr_valid`` within a write; the rmw run now gives every client 25 to 40% of
gaps). Each new case failed on its mutant, made by hand, and passed on the
design.

The memory reset's reach into ``clk_core`` is not a clock-domain crossing,
and the crossing check does not judge reset-domain crossings, so ``make
fixes-reset-reach`` follows ``mem_rst_n`` through the elaborated RTL: 27
registers (65 bits) reached without being reset in release 1.4, each listed
with its reason, against 328 (1,048 bits, 321 not allowed) in release 1.3.

Trials
------

Each ran the release's flow at 8 threads, in ``build/fixes`` or a trial folder.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - trial
     - what it ran
     - what it showed
   * - t140
     - release 1.3's RTL through the 160 MHz grade's flow at 7.142 ns (``make g160-gds`` with the grade's folder and period overridden), and the sign-off command's timing group
     - setup +0.262 ns (slow), hold +0.044 ns (fast), clocks and electrical passed: the grade's closure steps serve at 140 MHz, so release 1.4 takes them
   * - f1
     - release 1.4, window copies bounded to 0.7 ns
     - routed setup -0.421 ns on 45 endpoints, all the bound: at the slow corner the scan flop's clock to output (0.358 ns), three gates (0.401 ns) and its setup (0.346 ns) need 1.1 ns. Measured on the estimates, the strobe edge that a window close makes reaches the marks 1.15 ns after the copies' latest clock at the slow corner and 0.46 ns at the fast corner, where the copies and marks took 1.12 and 0.42 ns with the setup time; the bound went to 1.2 ns
   * - f2
     - release 1.4 with the 1.2 ns bound; a whole sign-off run as a trial
     - routed setup -0.013 ns on the router's extraction. The sign-off command failed ``equiv`` (10 registers' clock edges differ), ``exceptions`` (the read window's hold exception matched no path), ``gatesim``, ``power`` and ``ir`` (the read window fell half a cycle late). The clock balance had hung the leaves below clk_mem's inverter onto the uninverted tree. ``crossings``, ``lvs``, ``macros``, ``bench`` and ``coverage`` passed
   * - g21
     - release 1.4's RTL through the 160 MHz grade's flow at 6.25 ns (release 2.1)
     - routed setup -0.614 ns on 18 old-burst SRAM reads into ``u_rmw.old_read_data``; not closed. Its views, written by the mended views step, hold ``set core_period 6.25`` and ``set core_setup_uncertainty 0.1875``; their read-back passed without the grade's variables, and the views self-test caught 5 of 5 bad inputs, the environment-reading constraints among them

After f2 the tree's root marks its phase, so no move crosses a clock
inverter, and the tree stage checks every register clock pin's port and
phase against the builder's (``check_clock_phases``); on f2's final database
that check lists exactly the ten registers.

Signing run r19
---------------

``make signoff SIGNOFF_FLAGS=--record`` on this machine's ``build/`` at 8
threads, with the sources of commit 8925f79 (layout f3, from synthesis),
rebuilt release 1.4's layout and judged it::

    SIGNOFF FAIL hornblende_dmc_fixes (not signed off): 27 passed; failed: slack, goals
    fail setup/func/slow_1p08V_125C: -0.002553 ns (at least 0), u_rd_lane7.window_rise_q$_DFF_PP0_/Q to u_rd_lane7.entry_framed_q[2]$_DFFE_NP_/D; 1 of 18714 endpoints miss
    fail placed_cells: 38610 (at most 38500)

``equiv``, ``rtl`` and ``gatesim`` passed on f3, whose tree stage logged
``clock phases: 8931 register clock pins keep their clock and phase``. The
views' read-back passed (every port within 25 ps at the three corners, the
delivered clock 7.142 ns and 0.214 ns without the grade's variables) and the
abstract equals release 1.0's. The own checks passed scan shift (16 chains),
reset, latency (4 core cycles, 384 beats), lanes (-0.791 to +0.847 ns), read
window hold (+0.273 ns), current density (16.3%) and utilization, and failed
the clock targets::

    FAIL func slow clk_core: skew 0.845 ns over 0.6 ns
    FAIL func slow clk_mem: skew 0.568 ns over 0.5 ns
    FAIL func slow dqs_rd0: insertion 1.002 ns over 1.0 ns
    FAIL func slow dqs_rd6: insertion 1.138 ns over 1.0 ns

The latest ``clk_core`` register is ``u_wdata_fifo.g_entry[5].entry_q[41]``
(2.379 ns) and the earliest sink ``u_sram_client0``'s clock pin (1.534 ns),
which the flow clocks early on purpose. The latest ``clk_mem`` sink is a
lane's window copy below clk_mem's inverter (``u_rd_lane7.window_fall_q``,
1.857 ns): the copies add 18 ``clk_mem`` sinks in the lane fences. Trial t140
met the timing group with the same steps on release 1.3's RTL, but its own
clock check was not run, so how far the grade's steps alone hold these
targets at 7.142 ns is not known.

The target's last line::

    release 1.4: sign-off command exit 1, own checks exit 2, views and abstract exit 0, test faults exit 0

The test faults step caught 7 of 7 faults and saw strobe, commit, reset_mem,
collide and scrub fail on release 1.3's RTL.

The window copies' race, measured on f3 with the sign-off command's
extraction (a scratch script, not a project check): the strobe edge that a
window close makes through the SoC's gate reaches each lane's marks after the
copies have changed and set up, by at least 0.088 ns at the slow corner
(lane 7) and 0.034 ns at the fast corner (lane 5), with the gate's own delay
and the SoC's I/O taken as 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r13)
     - release 1.4 (r19)
   * - synthesized cells, placed cells
     - 26,897, 37,948
     - 27,461, 38,610
   * - setup slow / typ / fast, hold worst
     - +0.348 / +0.384 / +0.385, +0.080 ns
     - -0.003 / +0.310 / +0.343, +0.083 ns
   * - power on the workload
     - 22.288 mW
     - 23.122 mW (clock 10.00)
   * - clk_core, clk_mem skew (slow)
     - 0.517, 0.383 ns
     - 0.845, 0.568 ns
   * - dqs_rd insertion (slow)
     - 0.866 ns
     - 1.138 ns (lane 6)
   * - IR drop, current density
     - 0.100%, 38.4%
     - 0.085%, 16.3%

A scripted ECO that gave the window copies the scan flop of twice the drive
was run on a copy of f3's routed database: the router's extraction then read
-0.009 ns on lane 5, whose path the ECO's timing repair had lengthened with
two rebuffering inverters, so the edit was not kept and the whole run was not
repeated.

Open after r19
--------------

- The slack miss (0.0026 ns on the window copies' bound), the cell count
  (38,610 against 38,500) and the four clock targets (``signoff/pending``).
- The window copies' race holds by 0.034 ns at the fast corner without the
  SoC's gate and I/O delays; no project check measures it at every run.
- A client re-enabled within about 40 ns of the memory side's copy of a
  commit that removes its slot can still take a request that then has no
  slot (RTL notes of item 2).
- One extra and one missing strobe pulse on the same lane of one read, both
  away from the window edges, keep four marked entries and pass the framing
  check.
- The read return check judges one read at one placement of the memory
  reset; a cut 1 or 2 cycles late would pass it.
- The reset reach check reads the elaborated RTL, not the netlist, and the
  reasons of its allowed first stages and qualified registers are reasoned,
  not simulated with skewed synchronizer outcomes.
- The checks that guard the new late-lane and gap cases themselves (the
  control read, the no-gap check, the late lane's range) were not seen to
  fail on a bad input.
- Release 2.1 (trial g21) and release 3.0 were not judged by a whole run
  after the clock phase fix.
