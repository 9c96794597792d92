r22 and r23: release 1.4's two clock misses mended by a clock ECO on the routed layout
======================================================================================

Run r21's layout f12 passed the sign-off command but missed two of the project's own checks:
``clk_mem``'s skew in scan shift, 0.620 ns against 0.5 ns, and the read window copies' race,
six copies setting up up to 0.029 ns after the strobe edge that a window change makes. This
record gives the causes read from f12, the ECO that mends both on f12's routed database, the
trials on the way and the signing run. The RTL, the tests and every stage up to fill are those of
r21; only the ECO stage changed.

Causes on f12
-------------

Read with the sign-off command's slow extraction of run r21.

- Scan shift: every ``clk_mem`` register lay within 1.329 to 1.805 ns, and the read lanes' 75
  capture registers within 1.485 to 1.796 ns, except lane 8's: 1.743 to 1.948 ns. Lane 8's clock
  mux took ``clk_mem`` through its shift clock delay (one ``sg13g2_buf_2``, +0.178 ns) from
  ``clknet_leaf_4_clk_mem``, a leaf that also runs some 300 um to six clock gates of the command
  generator and arrives at 1.09 ns. The delay, chosen before the tree was routed against a fixed
  0.15 ns (release 1.1, when the lanes were the earliest sinks), made that lane the latest.
- Window race, falling-edge copies: the nine copies and the falling-edge window register
  ``u_cmd_gen.rd_en_fall_q`` hang on one inverted subtree of ``clk_mem``. Lanes 2, 3 and 8's
  copies sat behind an ``sg13g2_buf_2`` branch with five loads and reached 1.795 to 1.805 ns,
  0.05 to 0.06 ns after the window register (1.742 ns); lanes 5 to 7 behind an ``sg13g2_buf_4``
  branch at 1.72 ns. With lane 7's fast strobe tree (insertion 0.772 ns) that was too late as well.
- Window race, rising-edge copies: lanes 3 and 8's copies hung on ``sg13g2_buf_2`` leaves under
  ``clkbuf_6_0__f_clk_mem`` and reached 1.762 and 1.777 ns, 0.02 to 0.04 ns after the rising-edge
  window register (1.740 ns), where the other lanes' copies were at about 1.54 ns.

The copies' paths to the marks (1.03 to 1.15 ns with the marks' setup time) were not the cause:
they met the layout's 1.12 ns bound as before.

ECO
---

``flow/clock_eco.tcl``, sourced by the ECO stage (``flow/eco.tcl``) of releases that lay out the
window copies, works on the routed and extracted design before the timing repairs, and routes its
edits before the repairs time them:

- Each window copy clocked later than its window register less 0.08 ns has the buffers on its
  clock path below the last one that it shares with the register sized up, the swap that gains
  most first. Where no size serves, the copy's leaf takes its input one buffer higher in the tree,
  and the buffer that drives that net is sized one step for the added load.
- Each read lane keeps its shift clock delay, loses it, or loses it and takes ``clk_mem`` from a
  buffer of its own, a copy of the buffer that drove the delay, beside it and on its input net;
  whichever leaves the lane's shift clock nearer the range of ``clk_mem``'s functional registers,
  and by more than 0.02 ns. The shift clock is taken as the mux's ``clk_mem`` input plus each
  register's delay from the mux's strobe input.

On f12 it sized six buffers (``clkbuf_2_0__f__08285_`` and ``clkbuf_2_2__f__08285_`` from
``sg13g2_buf_2``, ``clkbuf_2_3__f__08285_`` from ``_4``, each to ``sg13g2_buf_8``;
``clkbuf_6_0__f_clk_mem`` to ``_16``; ``clkbuf_leaf_1_clk_mem`` and ``clkbuf_leaf_13_clk_mem`` to
``_8``), moved the leaves of lanes 3 and 8's rising-edge copies onto ``clknet_leaf_13_clk_mem``,
removed the shift clock delays of lanes 1 and 3, and gave lane 8's mux a buffer of its own
(``u_rd_lane8_shift_feed``, ``sg13g2_buf_4``) in place of its delay. 23 nets were routed again;
the repairs that follow found nothing new to repair, and the ECO's setup and hold on the flow's
extraction were those of r21.

Trials
------

Each ran the ECO stage alone on f12's fill database in ``build/fixes``, at 8 threads; the own
checks ran on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - result
   * - f14a
     - copies' buffers sized; the lanes' range taken from every ``clk_mem`` register less half a
       period
     - the range read 0.746 to 5.902 ns (registers behind the falling-edge source latency and
       other clocks), so every lane kept its delay; fall copies 0.08 to 0.16 ns earlier
   * - f14b
     - range from registers traced to the port through buffers, inverters and gates; 0.02 ns
       tolerance; the copies' paths repaired against a 1.05 ns bound
     - race +0.008 ns slow (lane 8 rise), shift skew 0.522 ns (lane 8 without its delay still at
       1.763 ns); the repair round on the 1.05 ns bound was undone for too little gain. Its first
       attempt stopped with ODB-0370 on moving the input of lane 1's mux, which the flow keeps
       from the repairs; the ECO now lifts that guard while it moves the pin
   * - f14c
     - copies' leaves one buffer up; lane 8's mux one buffer up; own sizing of the copies' paths
     - race +0.083 / +0.029 ns; no path swap gained; lane 8's move did not take; the added load on
       ``clknet_leaf_13_clk_mem`` took the command registers 0.04 ns later (func skew 0.480 ns)
   * - f14d
     - the receiving net's driver sized up; a buffer of its own for lane 8, predicted from the
       driver's output
     - the prediction saw no gain and lane 8 lost only its delay; not judged
   * - f14e
     - the prediction from the driver's input; path sizing and bound dropped
     - race +0.082 / +0.026 ns, ``clk_mem`` 0.404 ns func and 0.428 ns shift, ``clk_core`` 0.461
       ns unchanged: committed (d888d55) and signed

Signing run r22
---------------

``make signoff SIGNOFF_FLAGS=--record`` on this machine's ``build/`` at 8 threads, with the
sources of commit d888d55, found every stage of f14e up to date, rebuilt the GDS, picture and
views and judged them::

    SIGNOFF PASS hornblende_dmc_fixes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed
    release 1.4: sign-off command exit 0, own checks exit 0, views and abstract exit 0, test faults exit 0

The own checks on the sign-off command's extraction::

    PASS clocks: clk_core insertion 2.080 ns, clk_core skew 0.524 ns, clk_mem insertion 1.791 ns, clk_mem skew 0.438 ns, pclk insertion 1.122 ns, pclk skew 0.110 ns, dqs_rd insertion 0.925 ns, dqs_rd skew 0.084 ns over modes func shift and corners slow fast typical
    PASS lanes: lane offset_low -0.811 ns, lane offset_high 0.838 ns, dqs_rd insertion 0.925 ns, dqs_rd skew 0.084 ns over modes func and corners slow fast
    PASS read window: dram_rd_en hold_slack_low 0.127 ns over modes func and corners fast
    PASS window race: window_race margin_low 0.020 ns over modes func and corners slow fast
    PASS latency: worst 4 core cycles from the read crossing's exit to the port (limit 4), 384 beats of 48 reads, core period 7.142 ns

Scan shift (16 chains), reset, current density (21.2%) and utilization passed too. The views'
read-back passed and the abstract equals release 1.0's (999 pins, 1,052 shapes). The test faults
caught all eleven defects put back and the inside runs passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r21, f12)
     - release 1.4 (r22, f14e)
   * - placed cells
     - 38,159
     - 38,158
   * - setup slow / typ / fast, shift slow
     - +0.048 / +0.269 / +0.320, +2.343 ns
     - +0.048 / +0.270 / +0.320, +2.297 ns
   * - hold slow / typ / fast
     - +0.173 / +0.114 / +0.047 ns
     - +0.173 / +0.114 / +0.047 ns
   * - power on the workload
     - 22.366 mW (clock 9.00)
     - 22.399 mW (clock 9.03)
   * - clk_core insertion, skew (slow)
     - 2.082, 0.526 ns
     - 2.080, 0.524 ns
   * - clk_mem skew, func and shift (slow)
     - 0.476, **0.620** ns
     - 0.438, 0.438 ns
   * - dqs_rd insertion, skew (slow)
     - 0.925, 0.083 ns
     - 0.925, 0.084 ns
   * - window race margin, slow and fast
     - **-0.029**, **-0.006** ns
     - +0.086, +0.020 ns (lane 7's falling-edge copy at both)
   * - read window hold at the port (fast)
     - +0.207 ns
     - +0.127 ns
   * - write DQ/DM offset against DQS
     - -0.776 to +0.833 ns
     - -0.811 to +0.838 ns
   * - IR drop, current density
     - 0.060%, 21.2%
     - 0.060%, 21.2%
   * - coverage lines, branches; mutants all, control
     - 98.5%, 97.8%; 86.7%, 90%
     - 98.5%, 97.8%; 86.7%, 90%

The read window's hold at the port lost 0.08 ns: ``clkbuf_leaf_13_clk_mem``, sized up for the
copies' leaves, also clocks ``u_cmd_gen.rd_en_rise_q``, so ``dram_rd_en`` leaves earlier.

The mutant draw left six survivors in the ``all`` and ``control`` draws. Four are judged in the
specification (Mutants judged equivalent, or listed as the ``tags_empty`` survivor): the stale
descriptor's drop, ``link_ok`` in ``pipe_expect``, ``fill_mixed`` without its reset and
``tags_empty``. Two came with release 1.4's mends and were not answered in run r21:

- survivor 14, client 0's direct ``queue_busy`` term left out of the held level at the link. As a
  fault (``tests/cases/fixes_open/queue_busy_direct_term.patch``) it passes ``test=commit`` of the
  sign-off bench and of the inside bench (a synchronizer's first stage forced one edge late). The
  specification judges it equivalent by reasoning, like the slot term's fault of record r21.
- survivor 4, lane 8's tail mark of entry 2 stuck at 1. Every run's floating pulse was a lane's
  first entry, at entry 0, so no run reached the tail mark of entries 1 to 3 alone. Commit
  e22fd2c adds a case to ``test=strobe``: one lane at a time gets a floating pulse 76 to 77 ns
  after the slot start (after the early burst window opens at 75 ns, before the tail window at 80
  ns) and loses one driven pulse, and reads in which that lane writes three entries move its
  pointer, through the re-base after a failed read, so that the floating pulse lands in every
  entry of every lane. Each such read must end with ``rsp_error`` on every beat, and a clean read
  must pass after each lane's series. The mutant, as ``tests/cases/fixes/tail_mark_entry2.patch``,
  fails the run::

      BENCH ERROR at 356976.677 ns: client1 read of burst 0x080400 (request 94): the read had a strobe framing fault (a floating strobe pulse inside the window), but the error flags are 00011101, expected 11111111

  The design passes the run with seeds 1 to 3, and the logs of those seeds show the pulse in all
  36 lane and entry pairs; no check in the bench asserts that. The strobe run grew from 68,242 to
  78,099 bench cycles.

``make fixes-inside-all``, changed in 18de9c4 and checked then with ``make -n`` only, ran after
the signing run: the inside bench's five runs passed and its fault was caught (exit 0).

Run r23
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit e22fd2c, with the strobe case above, on the same
layout f14e (every stage up to date)::

    SIGNOFF PASS hornblende_dmc_fixes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 9 passed, 0 failed
    release 1.4: sign-off command exit 0, own checks exit 0, views and abstract exit 0, test faults exit 0
    caught tail_mark_entry2 by test=strobe: BENCH ERROR at 356976.677 ns: client1 read of burst 0x080400 (request 94): ...

The mutant draw caught 27 of 30 (90%) and 18 of 20 in control logic; survivor 4 is caught, and
the survivors left are the five judged in the specification. Every other figure equals r22's,
coverage included (98.5% of lines, 97.8% of branches). The test faults caught all twelve.

``signoff run signoff/hornblende_dmc_fixes.toml -j 8 --release`` on r23's build, with its own
output folder, then ended ``SIGNOFF PASS hornblende_dmc_fixes: 30 passed`` (``record`` 24 of 24);
the same command on r22's build had passed as well. A clean clone of f62d240 with an empty home
folder ran ``.ci/run`` to the end beside it (``ci: 6 passed, 0 failed``, 2,626 s), as one of
d888d55 had after r22 (2,637 s).

Commit ac1abe7 simplifies ``flow/clock_eco.tcl`` without changing what it does: the ECO stage
run again at 8 threads on f14e's fill database gave ``12_eco.odb``, ``final.def`` and ``final.v``
byte-equal to those that r22 and r23 judged.

Open after r22
--------------

- No check in the bench asserts that the strobe run's floating pulse reached every entry of every
  lane. Each such read puts a floating pulse and a lost driven pulse on one lane.
- The ECO's shift clock figures are estimates from the functional session; the own check in
  shift mode judges the result, and no check of the ECO's own prediction exists.
- The window race is judged with the SoC's gate, pads and board as no delay; its fast corner margin
  is 0.020 ns.
- Releases 2.1 and 3.0 were not rebuilt from the mended sources.
