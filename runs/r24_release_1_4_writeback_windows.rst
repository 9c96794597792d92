r24: release 1.4 with the write-back, burst window and read return mends, laid out anew
=========================================================================================

Release 1.4 as laid out in runs r22 and r23 (layout f14e) broke three rules: a byte-masked write
whose old read waited behind other clients' copies missed its write-back slot and was lost, the
burst windows left about 1 ns at each end of the strobe phase range, and the read framing's
confirm added a core cycle to every read. This record gives the causes, the mends, the tests that
fail without them, the new layout and its ECO trials, and the signing run.

Causes and mends
----------------

- Write-back slot. The planner made a write-back due in the client's first own slot three
  sequence numbers after its old read, whatever the old read's wait. An old read waits in the read
  return path until the copy of its partial write is done, and the RMW unit copied one write at a
  time, at least 27 core cycles each, the lowest client first. With three old reads of other
  clients in consecutive slots ahead (two at 7.5 ns) the wait took the 33 ns of margin. The
  write-back is now due in the first own slot at or after k + 4 whose planning finds the copy
  done, and the copies run in planning order, so a done copy means that no older old read waits
  either (specification, Write-back slot).
- Burst windows. The rising-edge window closed at 160 ns after m = 0, which is both the last
  driven rising edge at p = 20 ns and the end of the postamble at p = 0 ns. The windows are now 75
  to 165 ns and 85 to 175 ns, both copies on the falling ``clk_mem`` edge, and a commit refuses
  ``rd_open`` above 17, which no phase needs and which alone let a window open after the first
  pulse at p near 0 (specification, Read window).
- Read return. The confirm of the check, the mend of a late ``rd_close``, made the first entry
  wait a cycle. A commit refuses ``rd_close`` above 35 instead, which no phase needs, and the check
  then gathers every entry at least 27 ns before the next read writes one; the confirm is gone.

Tests
-----

Each mend has a test that fails on the design with its defect put back (``make
fixes-test-faults``), each run once alone before the signing run:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - ``write_back_at_k3``
     - ``rmw``
     - the design's assertion ``write_entries_at_decision`` at 299.2 us (the model also reports each
       write-back before k + 4)
   * - ``confirm_cycle``
     - ``workload``
     - last beat at the port 290.2 ns after the slot start, more than 289.3 ns (``rd_close`` 33)
   * - ``rd_open_unlimited``
     - ``commit``
     - a read slot with ``dram_rd_en`` rising after 18 half cycles, not a committed ``rd_open``
   * - ``rd_close_unlimited``
     - ``commit``
     - the commit with ``rd_close`` 43 applied, it should be refused

The burst windows' margin is a layout figure, so its check is the project's own
(``make own-burst-windows``). On f14e with f14e's copies it fails at the fast corner:

.. code-block:: text

   FAIL burst windows: 54 faults; rise_open margin_low 2.541 ns, rise_close margin_low -2.051 ns,
   tail_open margin_low 8.033 ns, tail_close margin_low -2.049 ns, float_fall margin_low -2.049 ns

It takes the SoC's strobe path as 0 ns where a copy must open before the edge and as 2.5 ns where
it must close after it. With no strobe path at all f14e passes (rise_close +0.449 ns at the fast
corner), because its zero designed margin was covered by ``clk_mem``'s insertion alone.

The twelve bench runs pass on the mended RTL in 53 s; the largest read return was 294.2 ns and the
least margin to the bound 5.0 ns, and the longest write-back distance 9 slots in ``rmw``.

Layout
------

The RTL changed, so release 1.4 was laid out again from synthesis (27,608 cells synthesized) with
the settings of run r21. The ECO stage alone then ran three more times:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - sign-off slack, setup / hold (ns)
     - own checks that missed
   * - n1
     - new layout, ECO as in r22
     - +0.005 / +0.041
     - window race -0.077 ns (slow, lanes 4 and 8 falling-edge copies); ``clk_core`` 2.731 and 0.654 ns
   * - n2
     - clock ECO: a copy on the register's own net takes that net; ``clk_core``'s latest registers pulled in
     - -0.013 / +0.049 (lane 4's window copy path over its 1.2 ns bound)
     - window race -0.006 ns (fast, lanes 1 and 4)
   * - n3
     - copy clock lead 0.15 ns; the routed repair makes rounds for any gain
     - +0.012 / +0.049
     - none of window race (+0.012), clocks (2.653, 0.575), lanes, read window, burst windows (+2.472)
   * - n4
     - ``clk_core`` goals stated on the ECO's own extraction (2.55 and 0.54 ns)
     - byte-equal to n3
     -

On n1 the tree of ``clk_core`` came out about 0.5 ns later than on f14e at every register (2.077
to 2.731 ns), the RMW unit's gated registers the latest. The ECO sized one buffer
(``clkbuf_7_14__f_clk_core`` to ``sg13g2_buf_16``), which took its session's range from 1.962 to
2.577 ns to 1.962 to 2.500 ns. The falling-edge window copies of lanes 4 and 8 hung on leaves fed
straight from the window register's net; no size of the leaf served, and each copy now takes the
register's net itself.

Signing run
-----------

Run r24 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 169d8b6 (layout n4). The sign-off
command passed every check but ``mutants``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 372 s
   PASS  bench        17 of 17 items passed, 3287 s
   FAIL  mutants      1 of 2 items passed, 3800 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL hornblende_dmc_fixes (not signed off): 28 passed; failed: mutants
   own checks: 10 passed, 0 failed
   release 1.4: sign-off command exit 1, own checks exit 0, views and abstract exit 0, test faults exit 0

The figures are in the README's table of targets. Setup is +0.012 / +0.295 / +0.333 ns (slow,
typical, fast), hold +0.181 / +0.109 / +0.049 ns, shift setup +2.521 ns. The design has 38,073
placed cells (27,602 synthesized) and draws 23.748 mW on the workload, against 22.399 mW on f14e,
of which the clock takes 10.21 mW against 9.03 mW, since ``clk_core``'s tree came out deeper.

The draw over all modules left five survivors:

- ``dmc_rdata_path.v`` line 63, ``tags_empty``: the survivor of rows ``eco-test-faults`` and
  ``tags-empty-proof``.
- ``dmc_wdata_path.v`` line 68, ``region_done[head_region]`` stuck at 1 in ``head_merged``: a
  write-back's fetch could start before its merge is done. Three cases were tried on the mutant
  with ``test=rmw``, each a build of the bench with the case added, and each passed on the mutant
  and on the design: old reads of all four clients in consecutive slots at a core period of 7.5 ns
  under 3 2 1 0 R S 0 I, under 3 2 1 0 3 2 1 0 R, and under 3 2 1 0 I I R 0 3 2 1 S at a strobe
  phase of 19.5 ns, with no write in the two slots before client 0's write-back. In these the copies
  end long before the write-back's planning, so no merge ends after it. The cases were not added to
  the testbench.
- ``hornblende_dmc.v`` line 172, client 0's ``queue_busy``: judged equivalent by reasoning
  (specification, Mutants judged equivalent).
- ``dmc_cmd_gen.v`` line 112, ``distance != 6'd0`` stuck at 0 in ``older`` for ``cmd_drop``: judged
  equivalent, since no descriptor is ever stale.
- ``dmc_client.v`` line 218, client 2's ``unplanned_count[3]`` stuck at 0: equivalent at
  ``QUEUE_DEPTH`` = 4, where the count never passes 4; the command's proof did not finish.

The bar is 26 of 30, so the check fails; the row ``fixes-mutants`` of ``signoff/pending`` holds it.
The test command ran the same check, so its sign-off step now runs lock, design, bench and
coverage, and ``make signoff`` keeps the mutants check.

The fourteen test faults were caught by their runs in the signing run, the changed runs failed on
release 1.3's RTL, and the inside bench and its fault passed and were caught.

Not done
--------

- Release 1.4 is not signed off: the mutants check misses its bar (above).

- The copy's condition on the write-back and the copies' planning order have no test that fails
  without them: no run was seen to make a copy still running at the planning of k + 4. The
  argument that the condition is enough rests on the stated cycle counts.
- The planner model still plans the write-back at k + 3 and has no copy in its rule.
- The read return bound is checked on client reads only.
- The burst window check's 2.5 ns for the SoC's strobe path is the half step that the integration
  notes leave the gate, not a figure of the SoC.
