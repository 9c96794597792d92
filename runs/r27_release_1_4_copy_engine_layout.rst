r27: release 1.4 with the copy engine, laid out and judged
==========================================================

Record r26 mended the RTL of release 1.4 (commit 1525421): a copy reads its words in consecutive
cycles into a four-word queue in front of the merge SRAM, and a copy read comes first at the client
SRAM. This run takes that RTL through the whole flow from synthesis and judges it. The new layout
is n5. It is not signed off.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` on this machine's empty ``build/`` at 8 threads, pinned by
the target, with the sources of commit efe90c6. Layout n5 was synthesized, placed, routed and
repaired by the unchanged flow of layout n4. The tree stage took 4,248 s and the other stages
under 3 minutes each. The sign-off command ended::

    SIGNOFF FAIL hornblende_dmc_fixes (not signed off): 26 passed; failed: mutants, slack, goals; not applicable: frozen, rebuilt, levels, faults, record
    release 1.4: sign-off command exit 1, own checks exit 2, views and abstract exit 0, test faults exit 2

Figures against layout n4 (run r24, the RTL before the copy engine):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - layout n4 (r24)
     - layout n5 (r27)
   * - setup, func, slow / typ / fast
     - 0 ns
     - +0.012 / +0.295 / +0.333 ns
     - **-0.058** / +0.313 / +0.345 ns
   * - setup, shift, slow
     - 0 ns
     - +2.521 ns
     - +2.276 ns
   * - hold, func, slow / typ / fast
     - 0 ns
     - +0.181 / +0.109 / +0.049 ns
     - +0.135 / +0.085 / +0.025 ns
   * - ``clk_core`` insertion, skew (own check, slow)
     - 2.7, 0.6 ns
     - 2.653, 0.575 ns
     - 2.032, 0.537 ns
   * - ``clk_mem`` insertion, skew (own check, slow, func and shift)
     - 2.7, 0.5 ns
     - 1.749, 0.455 ns
     - 2.136, **0.701** ns
   * - ``dqs_rd`` insertion, skew within a lane (slow)
     - 1.0, 0.2 ns
     - 0.846, 0.052 ns
     - 0.929, 0.113 ns
   * - write DQ/DM offsets against DQS
     - ±1.0 ns
     - -0.806 to +0.836 ns
     - -0.830 to +0.803 ns
   * - corrected data at the port after the read crossing
     - 4 core cycles
     - 4 (384 beats)
     - 4 (384 beats)
   * - read's last beat after its slot start (bench, every client read, every run)
     - ``rd_close`` x 5 + 10 ns + 16 core periods in the bench
     - at most 294.2 ns, least margin 5.0 ns
     - at most 294.3 ns, least margin 5.0 ns
   * - window copies' race, burst windows (own checks)
     - above 0
     - +0.012 ns, +2.472 ns
     - +0.005 ns, +2.141 ns
   * - ``dram_rd_en`` hold at the port (fast)
     - above 0
     - +0.099 ns
     - +0.344 ns
   * - static IR drop, current density
     - 3%, 100%
     - 0.060%, 16.3%
     - 0.069%, 24.6%
   * - power on the workload, typical
     - 25.0 mW
     - 23.748 mW
     - 23.076 mW (clock 9.99, sequential 9.79, combinational 1.96, SRAMs 1.34)
   * - placed cells, with the spares; synthesized
     - 38,500
     - 38,073; 27,602
     - **39,129**; 28,070
   * - coverage, lines and branches; mutants all and control
     - 90%; 85% and 70%
     - 98.5%, 97.8%; 83.3% (25/30), 95% (19/20)
     - 98.5%, 97.8%; **83.3%** (25/30), 90% (18/20)
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
   * - views' read-back, abstract against release 1.0
     - pass, equal
     - pass, equal
     - pass, equal (999 pins, 1,052 shapes)
   * - test faults put back (``tests/cases/fixes``)
     - each caught
     - 15 of 15
     - **13 of 16**

Bold figures miss. Every figure of n5 is of this run, on the sign-off command's extraction.

Misses
------

Setup. Five endpoints miss, all in lane 8 and all from a read window copy to an entry mark, under
the copies' 1.2 ns bound: worst -0.058 ns, ``u_rd_lane8.window_rise_q`` to
``u_rd_lane8.entry_framed_q[2]``, 0.212 ns in all. On the flow's extraction (bound 1.12 ns) the
path is 0.935 ns: the copy's clock to output 0.397 ns, the lane's kept window OR
(``sg13g2_nand2b_2``) 0.230 ns, two repair inverters 0.135 ns and an AND-OR gate 0.170 ns. The
window OR stood 166 um from where placement had put it. At detailed placement it lay at
(983, 64) um beside the copies (943 and 980 um). After the tree stage it lay at (817, 76) um, 65
um left of the rising-edge copy (882 um), 140 um from the falling-edge copy's inverter (960 um) and
about 50 um from its marks (861 to 886 um), behind the two inverters. The other lanes' copy paths
meet the sign-off bound.

Placed cells, 39,129 against 38,500. Synthesis gives 468 cells more than for n4: the copy engine's
four-word queue (256 data registers with their byte gates and read selection) and its control.
The layout adds 11,059 cells to the synthesized netlist, against 10,471 on n4. The picture's count
puts 4,257 cells in the clock trees, and the tree stage made 2,946 buffers for clk_core's 7,492
sinks; no class count of n4's database was kept on this machine, so the 588 cells that the layout
added beyond n4's are not assigned to a class.

``clk_mem`` skew, 0.701 ns against 0.5 ns at the slow corner, in both modes: latest
``u_cmd_fifo.u_sync_wr_gray.stage2_q[0]`` at 2.136 ns, earliest
``u_cmd_gen.skip_candidate[11]`` at 1.435 ns. The ECO stage's log shows the clock ECO's
legalization moving ``clkbuf_5_3__f_clk_mem`` 188.9 um; whether that buffer feeds the latest
registers was not traced.

Mutants. The draw over all modules caught 25 of 30 (26 needed), with the same five survivors as
in runs r24 and r25 (``tags_empty``, ``region_done``, client 0's ``queue_busy``, ``cmd_drop``'s
``distance != 0``, client 2's ``unplanned_count[3]``). The control draw caught 18 of 20
(``u_cmd_gen.link_ok`` stuck at 1 in ``pipe_expect``, and ``u_client0.fill_mixed`` never reset),
above its 70% bar.

Test faults. 13 of the 16 faults in ``tests/cases/fixes`` were caught as each expects; on layout
n4's RTL all 15 then present were. The three missed on the RTL with the copy engine:

- ``read_return_cut_late.patch`` (the read path takes the link loss four core cycles late):
  ``test=reset_mem`` passes on it. The run places the memory reset at one point of one read;
  why that no longer finds the late cut with the copy engine was not analysed.
- ``write_back_at_k3.patch``: ``test=rmw`` fails with 148 errors, but with the message "written
  back in slot k + 3, before k+4", not the message that the fault expects
  (``write_entries_at_decision``).
- ``fetch_drop_releases_last.patch``: ``test=reset_mem`` fails with "traffic did not drain in 60
  us", not the message that the fault expects (``emptied``).

The first is a test that no longer reaches its defect; the other two still fail on their defect,
by another check than the one named. None was changed.

Trials after the run
--------------------

Both ran the ECO stage again at 4 threads in a folder of their own, on n5's ``11_fill`` database,
with a step (``flow/window_gates.tcl``) before the clock ECO: for each lane whose window OR misses
the flow's bound by more than a limit on the routed wires, take out the repair chain between the
gate and its marks, move the gate to the centre of the pins that it joins, take the strongest size
and legalize it with every other cell held.

- w1, limit 0.05 ns: it changed lanes 2, 4, 6 and 8. On the flow's extraction the stage's end went
  from -0.149 to -0.089 ns: lane 8 from -0.150 to -0.063 ns, but lane 2 from -0.056 to -0.089 ns,
  since legalization found its gate a site 35 um from the centre and the routed repair put an
  inverter pair back in front of its marks.
- w2, limit 0.1 ns: lane 8 alone, its gate legalized at (888.5, 75.6) um, 15 um from its pins'
  centre, with both repair inverters gone. The stage ended at -0.070 ns on the flow's 1.12 ns bound.
  ``signoff run --only slack`` on its final DEF, with a copy of the release's configuration that
  names it, in an output folder of its own: ``PASS slack 36 of 36 items``, setup +0.018 ns, hold
  +0.028 ns.

Commit 5257a43 puts w2's step into the flow's ECO stage. ``make fixes-gds`` at 8 threads at that
commit reran the ECO stage on n5's database and wrote a final DEF byte for byte equal to w2's
(SHA-256 beginning 36296394cc535e38). This layout is called n5w. ``signoff run --only
slack,electrical,clocks,routing,antenna,lvs`` on it, with a copy of the release's configuration
that names its files and an output folder of its own, passed all six: setup +0.018 / +0.313 /
+0.345 ns and hold +0.135 / +0.085 / +0.028 ns at the slow, typical and fast corners. Its DRC run
was stopped unfinished to land the session; no other check of the sign-off command, no own check,
and neither the views nor the test faults ran on n5w, so its ``clk_mem`` skew and cell count are
not measured (the window gate step removed two inverters and moved no clock cell).

Test command
------------

A clean clone of c052431 with an empty home folder ran ``.ci/run`` beside trials w2 and n5w's
checks: ``ci: 6 passed, 0 failed`` in 3,550 s (``ci-signoff`` 3,334 s).

Open
----

Each miss stands in ``signoff/pending`` with its figure: setup in lane 8 (until ``make signoff``
judges a layout with the window gate step), placed cells, ``clk_mem`` skew, the mutants, and the
three test faults. The last finished layout that met every
target but the mutants is n4 (run r24 at commit 169d8b6, rebuilt by run r25 at commit 743089c),
which does not carry the copy engine.
