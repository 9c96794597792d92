r20: release 1.4 closed at the sign-off command
===============================================

Run r19 left release 1.4 with two misses of the sign-off command: setup 0.0026 ns short on one
read window copy's path to its entry mark, under the 1.2 ns bound, and 38,610 placed cells
against 38,500. This record gives the causes, the trials on the way and the signing run r20.

Causes
------

``scan_en``'s tree. Counting the cells of run r19's final database by the stage that added them
and by what drives them showed 874 inverters and buffers named by the setup repair hanging below
the planned tree of ``scan_en``, while 353 of its 1,341 planned buffers had gone. All of it came
from the repair after the clock tree, which rebuilds hand-placed buffers, although ``scan_en`` is
constant in both modes and no timing check reads it::

    STAGE 6_detail_place  fanout 1056, load_slew 2220, max_cap 210 (scan_en tree 1,341)
    STAGE 7_cts           rebuffer below scan_en 874, other rebuffer 825 (scan_en tree 988)

The read window copies. On run r19's layout the worst copy path was the copy's clock to output
(0.418 ns on 24 fF: the copy drove three gates spread over 30 um), an inverter, an AND-OR and an
AND-OR-invert gate (0.44 ns) and the scan flop's setup (0.355 ns at a 0.14 ns data slew).
Synthesis had spread the window OR into the logic of every mark. No layout step closed it:

.. list-table::
   :header-rows: 1

   * - attempt on run r19's routed database
     - worst copy path, router's extraction
   * - as signed (run r19)
     - -0.007 ns (sign-off command -0.0026 ns)
   * - each cell of the six worst paths tried at every drive strength
     - -0.012 ns (sign-off parasitics)
   * - the layout tool's routed repair in rounds
     - -0.004 ns
   * - the ECO stage at the layout tool's high effort
     - -0.023 ns
   * - the paths' gates moved to the middle of their pins, legalized and routed again
     - lane 7 +0.006 ns, lane 5 -0.072 ns

A synthesis of the lane alone against the bound gave three gates from a copy to a mark (+0.335
ns in hand with plain flops and no wires); with the window OR kept as one gate it gave the OR and
one AND-OR gate (+0.375 to +0.390 ns), each copy driving two gates.

Fixes
-----

- ``scan_en``'s planned tree is marked dont_touch just before the tree stage's repair, for the
  releases whose settings name it (release 1.4 and the 160 MHz grade, commit db9d362).
- Each lane keeps its window OR as one gate (a keep attribute on the wire in
  ``fixes/rtl.patch``; the function is unchanged, commit b9335d3).
- The ECO stage of those releases repairs the routed database with the layout tool's routed
  repair (``tools/routed_repair.tcl``), in rounds that route, extract and undo a round that
  loses, then repairs capacitance and slew with the flow's margin and runs the rounds once more
  (commits da3bc4e and 1c9f41e). The grade's settings leave setup misses up to 0.2 ns at global
  route to it and take the hold margin of the tree and global route repairs to 0.05 ns, that of
  the routed repair.
- The clock side step gives a tree buffer that its copies left over the fanout limit a twin on
  its input net, or moves the farthest loads to nearby nets of the same clock and phase when that
  net is full (commits a74c220 and 1d05ba1).
- ``make own-window-race`` measures the copies' race at both corners on every layout of releases
  1.4 and 2.1, and fails below zero margin (commit 7f8c37e).

Trials
------

Each ran at 8 threads unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - trial
     - what it ran
     - what it showed
   * - f4
     - run r19's RTL with ``scan_en``'s tree kept
     - stopped in the tree stage once f6's change was ready; its placement equals r19's
   * - f5
     - release 1.1's settings with the spares and the kept tree, 4 threads
     - the tree stage's median balance took ``clk_core``'s latest registers to about 3.47 ns on the
       estimates (the SRAM targets were 3.073 ns, against the 2.7 ns insertion limit), with 747 and
       236 hold cells at the tree stage and global route; stopped before routing
   * - f6
     - the kept window OR and the kept tree, the 160 MHz grade's settings
     - worst copy path +0.054 ns routed (0.336 ns from the copy's clock on 5 fF), no repair cell on
       ``scan_en``; but the ECO stage's steps left a reset path 0.55 ns late and 38,909 cells, the
       clock side step left a tree buffer driving 10 loads, and global route added 724 hold cells
       where the estimates put two SRAMs' clocks 0.07 ns later than at placement
   * - f6e, f6e2
     - the routed repair on f6's routed database, 4 and 8 threads; f6e2 with the capacitance round
       after it
     - f6e: setup +0.067 ns, hold +0.068 ns, 38,496 cells, and the sign-off command's electrical
       check failed on 3 pins at 304 fF and the fanout of 10; f6e2: its slack check passed (+0.072
       and +0.070 ns) with the capacitance within its limits, 38,506 cells
   * - f6g
     - f6's global route with a hold margin of 0.05 ns
     - 679 hold cells at global route against 724
   * - f8
     - f7's settings with SRAM clock chains of up to five buffers, after run r20
     - the client 0 and 2 SRAMs reached their aim (1.956 and 1.958 ns against 1.916 ns), and on
       the flow's extraction ``clk_core``'s skew was 0.466 ns with 37,971 cells; but lane 4's
       falling-edge window copy missed its marks' bound by 0.068 ns after the routed repair, and
       ``clk_mem`` (0.735 ns) and lane 6's strobe (1.013 ns) still missed. Not adopted
   * - f7
     - every fix above, from synthesis
     - 38,015 cells by a count of the final DEF; the capacitance round took an SRAM data pin 0.12 ns
       below its hold time, which the second round of the routed repair mended (f7e, equal final
       DEF to the signing layout): setup +0.010 ns, hold +0.053 ns on the flow's extraction

Cells of the final database by the stage's naming (a scratch count; fill, tap and decap cells
left out):

.. list-table::
   :header-rows: 1

   * - class
     - run r19
     - run r20
   * - setup repair buffers and inverters (rebuffer)
     - 1,699
     - 735
   * - ``scan_en`` tree
     - 988
     - 1,341
   * - hold repair
     - 791
     - 898
   * - fanout and slew repair (fanout, load_slew, max_cap)
     - 2,992
     - 2,887
   * - clock tree (clkbuf)
     - 3,316
     - 3,395
   * - placed cells (sign-off command)
     - 38,610
     - 38,009

Signing run r20
---------------

``make signoff SIGNOFF_FLAGS=--record`` on this machine's ``build/`` at 8 threads, with the
sources of commit 1c9f41e, rebuilt nothing (the layout of f7 was up to date) and judged it::

    SIGNOFF PASS hornblende_dmc_fixes: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release 1.4: sign-off command exit 0, own checks exit 2, views and abstract exit 0, test faults exit 0

The own checks passed scan shift (16 chains), reset, latency (4 core cycles, 384 beats), lanes
(-0.794 to +0.836 ns), read window hold (+0.154 ns), the window race, current density (22.5%)
and utilization, and failed the clock targets::

    FAIL func slow clk_core: skew 0.656 ns over 0.6 ns
    FAIL func slow clk_mem: skew 0.762 ns over 0.5 ns
    FAIL func slow dqs_rd6: insertion 1.025 ns over 1.0 ns

``signoff run signoff/hornblende_dmc_fixes.toml -j 8 --release`` on the same build, with its own
output folder, then held the run's figures to ``runs/signoff.csv``::

    SIGNOFF PASS hornblende_dmc_fixes: 30 passed; not applicable: frozen, rebuilt, levels, faults

The test faults step caught 7 of 7 faults and saw strobe, commit, reset_mem, collide and scrub
fail on release 1.3's RTL. The views' read-back passed (every port within 25 ps at the three
corners) and the abstract equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r19)
     - release 1.4 (r20)
   * - synthesized cells, placed cells
     - 27,461, 38,610
     - 27,409, 38,009
   * - setup slow / typ / fast, shift slow
     - -0.003 / +0.310 / +0.343, +2.468 ns
     - +0.016 / +0.315 / +0.346, +2.610 ns
   * - hold slow / typ / fast
     - +0.273 / +0.160 / +0.083 ns
     - +0.131 / +0.089 / +0.052 ns
   * - power on the workload
     - 23.122 mW (clock 10.00)
     - 21.825 mW (clock 8.94)
   * - clk_core, clk_mem skew (slow)
     - 0.845, 0.568 ns
     - 0.656, 0.762 ns
   * - dqs_rd insertion (slow)
     - 1.138 ns (lane 6)
     - 1.025 ns (lane 6)
   * - window race margin, slow / fast
     - +0.088 / +0.034 ns (scratch script)
     - +0.015 / +0.006 ns (``own-window-race``)
   * - IR drop, current density
     - 0.085%, 16.3%
     - 0.046%, 22.5%

The worst setup path is a window copy's path to its mark (lane 4, +0.016 ns at the slow corner).

Open after r20
--------------

- The three clock targets above (``signoff/pending``). Trial f8 met ``clk_core``'s skew with
  longer SRAM clock chains, but lost the window copies' bound in lane 4: the copies' paths move
  by some 0.07 ns between layouts, so a fix of the clocks needs margin on them first. ``clk_mem``'s skew moved from 0.568 to
  0.762 ns between two layouts of the same tree steps, with both ends in the command generator:
  one clock gate (``u_previous_gate``) hangs on the tree's second level, its registers at 1.201
  ns, and another (``g_active_table[11]``) on a leaf four levels down, whose own delay (0.36 ns)
  and sg13g2_buf_2 leaf (0.30 ns) take its registers to 1.963 ns. Not mended.
- The window copies' race holds by 0.006 ns at the fast corner (lanes 3 and 4, falling-edge
  copies), with the SoC's gate, pads and board taken as no delay; a gate of the SoC adds to it.
- Moving loads off an over-full tree net can hang a level of the tree one level lower, up to
  ``clock_side_tolerance`` (0.1 ns) later; the later balance steps see it, but no check measures
  the move itself.
- The routed repair's capacitance is judged without the flow's margin, so the extra round stays
  in the ECO stage; the second round of the routed repair after it ended in its first round.

Review after r20
----------------

The ECO stage's hook branch repeated the last capacitance round, the fill, the timing and the
save of release 1.1's steps; both paths now share one copy (commit 8d024bf). Rebuilt from run
r20's filled database at 8 threads, the stage wrote the same final DEF (sha256 652bba8c). The
self-test of the window race check repeats the shape of the lane check's loaded-net case in
``scripts/own.mk``; it was left as it is.
