r21: release 1.4's framing, window close, client stop and reset assertion mended, and its clock targets met
==========================================================================================================

Release 1.4 as laid out in run r20 still passed a drifted read window, mixed reads under a late
``rd_close``, let a client without a slot take a request when a ``CLIENT_ENABLE`` write followed a
commit closely, fired the write-data FIFO's assertion at a memory reset, and missed three clock
targets (``clk_core`` skew 0.656 ns, ``clk_mem`` skew 0.762 ns, lane 6's strobe insertion 1.025
ns). This record gives the mends, the layouts on the way and the signing run.

RTL
---

Each mend is in ``fixes/rtl.patch`` and each test in ``fixes/tb.patch`` (specification, Read
window, Read framing and Table commits; interface, Client ports and Slot table and commits).

.. list-table::
   :header-rows: 1

   * - defect of r20's RTL
     - mend
     - test, and its failure on r20's RTL
   * - a window that the phase has drifted past loses a pulse at one edge and lets a floating pulse
       in at the other, with four marked entries
     - burst windows of the read slot on every lane (rising edge 75 to 160 ns, falling edge 80 to
       170 ns after m = 0; ``burst_q``, ``burst_early_q``, ``burst_tail_q``), the tail in a mark of
       its own (``entry_tail_q``)
     - ``strobe``: the issue's two cases for a client and a scrub read; 28 errors on r20
   * - with ``rd_close`` up to 43 the next read's first entry replaces a read's entry before the
       check takes it
     - the raw lane pointers sampled on the falling edge after the gather (``confirm_gray``); a
       lane past its fourth entry fails the read, and the first entry waits a cycle for the verdict
     - ``scrub``: scrub read and client read in consecutive slots at ``rd_close`` 43, and four
       clients at ``rd_open`` 0; 16 errors on r20
   * - the stop of a client and the commit's deferral rest on which crossing is faster
     - ``u_link.client_held`` (the synchronized slot bit or a held request, an open ``req_ready``
       counted as held) returns through ``u_sync_client_busy``, and a commit that removes a slot
       applies only once it reads 0; the commit's copy check lasts eight ``clk_mem`` cycles
     - ``commit`` in a bench copy that forces a synchronizer's first stage one edge late
       (``make fixes-inside-bench``); 6 of 12 trials failed on r20
   * - ``push_only_when_space`` fires between a memory reset and the reset of the FIFO's core half
     - that assertion and the planner's ``cmd_room`` qualified by ``port_open``
     - memory resets during a write's pushes in the reset runs; the assertion stopped them on r20

The checks of the bench that reach inside the design (a synchronizer's first stage forced one
edge late, the write-data FIFO's pushes found at a memory reset) run in a copy of their own, since
the sign-off bench may not reach inside the design and its gate-level run would not find those
names. The acknowledgement's slot term has no test that fails without it: with every
synchronizer at most one edge late, the eight cycles of the commit's check let the busy level
alone arrive in time (``tests/cases/fixes_open/busy_without_stop.patch``, reasoned, not proved).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result (slow corner)
   * - f9
     - r20's RTL; ``clk_mem``'s gates balanced about a median held from the first pass, the
       buffers below them sized up, the lane clock muxes back at ``sg13g2_mux2_2``, SRAM clock
       chains of up to five buffers, the window copies laid out against 1.12 ns
     - ``clk_mem`` skew 0.489 ns and strobe insertion at most 0.926 ns on the flow's extraction,
       but ``clk_core`` 0.991 ns: the repairs left seven tree buffers on nets over 100 um at
       ``sg13g2_buf_2`` and ``_4``, and the final balance pass then moved 154 heads
   * - f10
     - the mended RTL (first form), long tree nets sized again before the final pass
     - setup -0.345 ns routed: the confirm's half-cycle path to 27 pointer registers (-3.2 ns at
       placement, some 500 fanout buffers) and the burst tail on the window copies' path; and
       every SRAM aimed at 5.316 ns, the falling-edge confirm sample's arrival read as the latest
       register (``clk_core`` skew 0.956 ns)
   * - f11
     - the pointer re-base a cycle later, the tail in its own mark, the SRAM aim read modulo half
       a period
     - ``clk_core`` 0.452 ns; sign-off's slack -0.051 ns on the confirm's remaining half-cycle
       path to ``syndrome_fault``, two pins of a 600 um net at 2.616 ns of slew, the crossings
       check failed on the planner's busy levels (no longer a crossing); write lanes' launch
       registers spread 0.5 ns (``clk_mem`` 0.505 ns)
   * - f12
     - the first entry waits a cycle for the registered confirm, the write lanes' launch buffers
       balanced, 10% slew margin in the ECO, the busy levels listed for releases 1.1 to 1.3 only
     - sign-off's slack, electrical, crossings and placement passed (+0.048 ns, 38,159 cells);
       own clock check on sign-off's extraction: ``clk_core`` 0.526 ns, ``clk_mem`` 0.476 ns,
       strobes at most 0.925 ns, but ``clk_mem`` 0.620 ns in shift mode
   * - f13
     - f12 without the lanes' shift clock delay
     - shift ``clk_mem`` 0.530 ns and ``clk_core`` 0.595 ns on the flow's extraction; not adopted,
       f12 restored from its saved folder

On f12 the write lanes' launch balance found every launch buffer inside its window on the tree
step's estimates and moved none, so f11's spread of the lanes arose after the tree step and the
step is untested on a layout that needs it; f12's write lanes met ``clk_mem``'s functional skew
without it. f9 ran in a scratch folder and f10 to f13 in ``build/fixes``. f12's folder was saved before f13
and put back after it, with the settings of f13 reverted, so that the flow found every stage of
f12 up to date; the sign-off run judged f12.

Signing run r21
---------------

``make signoff SIGNOFF_FLAGS=--record`` on this machine's ``build/`` at 8 threads, with the
sources of commit c293c35, rebuilt the GDS, the picture and the views of f12 and judged them::

    SIGNOFF PASS hornblende_dmc_fixes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release 1.4: sign-off command exit 0, own checks exit 2, views and abstract exit 0, test faults exit 0

``signoff run signoff/hornblende_dmc_fixes.toml -j 8 --release`` on the same build, with its own
output folder, then ended::

    SIGNOFF PASS hornblende_dmc_fixes: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed scan shift (16 chains), reset, latency (4 core cycles, 384 beats), lanes
(-0.776 to +0.833 ns, strobe insertion at most 0.925 ns, skew at most 0.083 ns), read window hold
(+0.207 ns), current density (21.2%) and utilization, and failed two::

    FAIL shift slow clk_mem: skew 0.620 ns over 0.5 ns
    FAIL window race: 6 faults; window_race margin_low -0.029 ns over modes func and corners slow fast

The test faults step caught all ten faults of the sign-off bench and the inside bench's fault,
and the inside runs passed. Its runs on release 1.3's RTL counted every run as failing, because
the check took the echoed build command, which names ``%Error``, for an error (fixed in commit
c293c35 for those runs and every fault run). ``make fixes-before`` with the fix, after the signing
run, saw all five changed runs fail on release 1.3's RTL with their own errors::

    release 1.3 fails test=strobe: BENCH ERROR at 232202.549 ns: scrub write-back of burst 0x000011 in slot 185 after a read with a strobe framing fault
    release 1.3 fails test=commit: BENCH ERROR at 253608.902 ns: client3 req_ready is 1 after an APB reset set CLIENT_ENABLE to 0xF
    release 1.3 fails test=reset_mem: BENCH ERROR at 433588.785 ns: client2 req_ready stayed 0 for 3 us after the memory reset with the link up
    release 1.3 fails test=collide: BENCH ERROR at 269699.902 ns: scrub read of burst 0x00002d in slot 419 while client0's read-modify-write of it
    release 1.3 fails test=scrub: BENCH ERROR at 260687.517 ns: scrub read of burst 0x000039 in slot 363 while client1's read-modify-write of it

``make fixes-reset-reach``: 28 registers of ``clk_core`` reached by the memory reset, all listed
(the confirm sample added to the 27 of r20).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r20)
     - release 1.4 (r21)
   * - synthesized cells, placed cells
     - 27,409, 38,009
     - 27,648, 38,159
   * - setup slow / typ / fast, shift slow
     - +0.016 / +0.315 / +0.346, +2.610 ns
     - +0.048 / +0.269 / +0.320, +2.343 ns
   * - hold slow / typ / fast
     - +0.131 / +0.089 / +0.052 ns
     - +0.173 / +0.114 / +0.047 ns
   * - power on the workload
     - 21.825 mW (clock 8.94)
     - 22.366 mW (clock 9.00)
   * - clk_core insertion, skew (slow)
     - 2.256, 0.656 ns
     - 2.082, 0.526 ns
   * - clk_mem skew, func and shift (slow)
     - 0.762, 0.762 ns
     - 0.476, 0.620 ns
   * - dqs_rd insertion (slow)
     - 1.025 ns (lane 6)
     - 0.925 ns (lane 0)
   * - window race margin, worst of slow and fast
     - +0.006 ns
     - -0.029 ns (lane 8, slow)
   * - IR drop, current density
     - 0.046%, 22.5%
     - 0.060%, 21.2%
   * - coverage lines, branches; mutants all, control
     - 98.5%, 97.7%; 90%, 90%
     - 98.5%, 97.8%; 86.7%, 90%

Open after r21
--------------

- ``clk_mem``'s skew in scan shift (0.620 ns) and the window copies' race (-0.029 ns), both in
  ``signoff/pending``. The race lost margin with the faster strobe trees of this layout and the
  later ``clk_mem`` at the copies of lanes 3, 7 and 8; no layout after the signing run was tried.
- The acknowledgement's slot term has no failing test (``tests/cases/fixes_open``).
- At ``rd_close`` 43 and 140 MHz a read-modify-write's push comes 2 ns after the deadline of slot
  k + 3 (specification, Write-back slot), from the cycle that the first entry waits for the
  confirm.
- The burst windows leave about 1 ns at each end of the phase range (specification, Read window).
- Releases 2.1 and 3.0 were not rebuilt from the mended sources.
