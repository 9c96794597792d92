r09: release 1.1 sign-off (clock gating, shared ties, planned control trees)
===========================================================================

The whole sign-off run of release 1.1. The trials that led to its layout are
record r08. Release 1.0 is record r07, at commit 4d03819.

Attempt a, commit d1effc4
-------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
d1effc4, with an empty ``build/``, rebuilt the flow from synthesis (the same
layout as trial r08 t16). The sign-off command ended in ``SIGNOFF PASS
hornblende_dmc: 28 passed`` and the own checks passed 8 of 8, but the views'
read-back failed, so the run failed as a whole. The read-back failed because
the SPEF of the views holds no net for 17 clock tree buffers that drove
nothing: the side copies and the balance moves
of the clock tree stage had taken their last loads away, and the timing of the
top that holds the Liberty model found 17 drivers without parasitics. Commit
3d6c1c5 removes every tree buffer and clock gate left without loads after those
steps (``remove_unloaded_clock_cells`` in the clock tree stage); in the run
below it removed 24. The figures of attempt a were: power 22.535 mW, setup
+0.248 ns, hold +0.061 ns, clk_core skew 0.545 ns. Its record row was not kept.

Signing run b, commit 3d6c1c5
-----------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
3d6c1c5 (a new worktree, ``build/`` a new empty folder) rebuilt the flow from
synthesis in about 18 minutes and ended::

    SIGNOFF PASS hornblende_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: 8 passed, 0 failed
    PASS views: read-back of build/views
    sign-off command exit 0, own checks exit 0, views exit 0

``lock`` is not applicable in a checkout outside the project's folder; run in
the project's folder at commit 8538418, whose testbench, limits and
configuration equal those of 3d6c1c5, ``signoff run --only lock`` passed (3 of
3).
The record wrote 19 figures to ``runs/signoff.csv``.

``signoff run signoff/hornblende_dmc.toml -j 8 --release`` on the same build
and checkout, after the record, ended::

    PASS  drc          3 of 3 items passed, 921 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hornblende_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those of the record run. The goals read ``power_mw`` 22.279
(at most 25) and ``placed_cells`` 37477 (at most 38000).

``make abstract-compare`` on the views of run b, against the release 1.0
abstract that it built from 4d03819 (``make gds views THREADS=8`` in its own
folder), passed: 999 pins and 1,052 pin shapes, ``SIZE 1937.28 BY 1213.38`` and
the supply pins (VDD 27 and VSS 28 TopMetal1 shapes) equal. The rebuilt
release 1.0 layout gave 40.998 mW in ``signoff run --only power``, the r07
figure.

Before and after
----------------

Release 1.0 is the rebuilt r07 layout (4d03819); release 1.1 is run b. Power
is the sign-off figure on the workload at the typical corner; the tables by
class and clock come from ``make power-report`` on each run's sign-off power
report (``scripts/power_report.py``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - 1.0 (r07)
     - 1.1 (r09)
   * - ``power_mw`` (target at most 25.0)
     - 40.998
     - 22.279
   * - ``clock_power_mw``
     - 11.274
     - 8.281
   * - ``sequential_power_mw``
     - 25.811
     - 9.858
   * - ``combinational_power_mw``
     - 2.533
     - 2.761
   * - ``macro_power_mw``
     - 1.380
     - 1.379
   * - ``placed_cells`` (target at most 38,000)
     - 44,902
     - 37,477
   * - ``synth_cells``
     - 33,615
     - 26,951
   * - ``setup_slack_ns`` (func, slow)
     - +0.227 (``dram_ba[0]``)
     - +0.348 (``u_sram_old`` data out to ``u_rmw.old_read_data[3]``)
   * - ``hold_slack_ns`` (shift, fast)
     - +0.070
     - +0.080 (``dram_dq_oe[2]`` output hold); func fast +0.099
   * - ``wire_length_um``
     - 3.39 m
     - 4.13 m
   * - ``ir_drop_pct``, VDD and VSS
     - 0.085%, 0.075%
     - 0.100%, 0.086%
   * - coverage, lines and branches
     - 98.4%, 98.2%
     - 98.3%, 97.4%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 27 of 30, 16 of 20

.. list-table:: Power by cell class (mW)
   :header-rows: 1

   * - class
     - 1.0 cells
     - 1.0 power
     - 1.1 cells
     - 1.1 power
   * - registers behind a clock gate
     - 3,453
     - 1.375
     - 6,917
     - 3.440
   * - registers clocked every cycle
     - 5,296
     - 24.436
     - 1,832
     - 6.417
   * - clock gates
     - 48
     - 0.102
     - 532
     - 1.131
   * - clock-tree cells
     - 3,117
     - 11.172
     - 3,299
     - 7.150
   * - SRAMs
     - 6
     - 1.380
     - 6
     - 1.379
   * - other buffers, inverters and delay cells
     - 14,665
     - 2.286
     - 11,102
     - 2.505
   * - logic
     - 16,159
     - 0.247
     - 12,650
     - 0.256
   * - ties
     - 2,162
     - 0
     - 1,136
     - 0
   * - total
     -
     - 40.998
     -
     - 22.279

.. list-table:: Power by clock: registers, gates and tree cells under each root (mW)
   :header-rows: 1

   * - clock
     - 1.0 registers
     - 1.0 tree
     - 1.0 total
     - 1.1 registers
     - 1.1 gates and tree
     - 1.1 total
   * - clk_core
     - 22.133
     - 9.201
     - 31.334
     - 8.170
     - 6.805
     - 14.976
   * - clk_mem
     - 3.098
     - 1.779
     - 4.877
     - 1.411
     - 1.265
     - 2.677
   * - pclk
     - 0.455
     - 0.255
     - 0.710
     - 0.151
     - 0.174
     - 0.325
   * - each dram_dqs_rd
     - 0.013 to 0.015
     - 0.004 to 0.005
     - 0.017 to 0.019
     - 0.013 to 0.015
     - 0.004
     - 0.017 to 0.019

.. list-table:: Power by unit, the largest (mW; the unit's own cells, without the tree cells that the flow adds)
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
   * - u_rd_align
     - 4.062
     - 0.914
   * - u_rmw
     - 3.206
     - 0.639
   * - each client
     - 2.595 to 2.617
     - 1.562 to 1.583
   * - u_cmd_gen
     - 2.417
     - 0.839
   * - u_planner
     - 2.357
     - 0.380
   * - u_rdata_path
     - 0.832
     - 0.276
   * - u_wdata_path
     - 0.782
     - 0.182
   * - u_apb_regs
     - 0.450
     - 0.174
   * - u_scrubber
     - 0.128
     - 0.007
   * - clock tree buffers (``clkbuf_*``)
     - 10.953
     - 6.669

The four clients keep the most of any unit, 1.56 to 1.58 mW each.

.. list-table:: Placed cells by origin (``make cell-report``; SRAMs included)
   :header-rows: 1

   * - origin
     - 1.0 (r07)
     - 1.1 (r09)
   * - synthesized logic
     - 22,175
     - 16,424
   * - synthesized registers
     - 8,749
     - 8,749
   * - SRAMs
     - 6
     - 6
   * - clock tree
     - 3,098
     - 3,280
   * - clock gate copies across SRAM rows
     - 0
     - 14
   * - port buffers
     - 975
     - 975
   * - lane launch scan buffers
     - 90
     - 90
   * - control net trees (``scan_en``, resets)
     - 0
     - 1,186
   * - slew, capacitance and fanout buffers
     - 4,914
     - 3,167
   * - setup repair
     - 1,534
     - 1,624
   * - hold cells
     - 1,203
     - 823
   * - antenna diodes
     - 2
     - 9
   * - tie cells
     - 2,162
     - 1,136
   * - placed cells in all
     - 44,908
     - 37,483

The sign-off ``placed_cells`` figure (37,477) leaves the six SRAMs out.
Synthesized logic fell by 5,751 cells, mostly the enable multiplexers that the
clock gates replace. The planned trees of ``scan_en`` and the resets (1,186
cells) stand where repair had buffered those nets, and slew, capacitance and
fanout buffers fell by 1,747. Ties are shared among nearby constant pins of
one net. Hold repair may not use ``buf_1`` or ``buf_2``, so it takes the kit's
delay cells where a chain of buffers stood.

Clocks, command group and lanes
-------------------------------

By the project's clock check (``make own-checks``) on sign-off parasitics,
worst over both modes and all corners; limits from the specification.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.0 (r07)
     - 1.1 (r09)
   * - clk_core insertion, skew
     - 2.7, 0.6 ns
     - 1.955, 0.563 ns
     - 2.322, 0.517 ns
   * - clk_mem insertion, skew
     - 2.7, 0.5 ns
     - 1.713, 0.289 ns
     - 1.665, 0.383 ns
   * - pclk insertion, skew
     - none
     - 0.575, 0.021 ns
     - 1.172, 0.242 ns
   * - dram_dqs_rd insertion, skew (worst lane)
     - 1.0, 0.2 ns
     - 0.870, 0.132 ns
     - 0.866, 0.184 ns (lane 5)
   * - write DQ and DM offset against DQS, slow
     - ±1.0 ns
     - -0.797 to +0.793 ns
     - -0.785 to +0.801 ns
   * - write offset, fast
     - ±1.0 ns
     - -0.63 to +0.62 ns
     - -0.622 to +0.623 ns
   * - ``dram_rd_en`` falling-edge hold, re-timed without the duty latency, fast
     - 0 ns
     - not a project check
     - +0.168 ns
   * - command ports, worst output setup (func, slow)
     - 0 ns
     - +0.227 ns (``dram_ba[0]``)
     - +0.386 ns (``dram_a[7]``)
   * - clk_mem port skew (sign-off ``clocks``, slow)
     - 0.5 ns
     - not kept
     - 0.202 ns (``u_cmd_gen.dram_a[6]``)

The command, address and ``cke`` registers hang on the leaves of the ``ck``
divider's tree (``flow/command_clock.tcl``), and the command generator's logic
sits in the command logic region in the bottom band over the command pins.
The clk_mem tree now stays in the bottom band; its cells draw 1.157 mW against
1.779 mW in release 1.0. Its skew is set by ``u_cmd_gen.dram_a[6]`` (latest,
1.665 ns) against a write lane's launch register (earliest, 1.282 ns).

The read strobe trees were built by the tree builder with the settings of
release 1.0 and were not otherwise changed. With the lanes' placement changed
around them, the builder made them of 15 to 20 cells where release 1.0 had
22 to 26, and the worst lane skew at the slow corner rose from 0.132 ns to
0.184 ns (lane 5; lane 6 0.182 ns), 0.016 ns inside the 0.2 ns limit. This
margin is the thinnest of the release and is listed in the README.

Worst paths
-----------

From the sign-off ``slack`` check of run b (worst of every endpoint).

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.348 ns, ``u_sram_old`` data out to ``u_rmw.old_read_data[3]``
     - +1.058 ns, ``dram_dq_in[36]`` to a lane 4 entry
     - +1.094 ns, the same
   * - output setup, func
     - +0.386 ns, ``dram_a[7]``
     - +0.384 ns, ``dram_a[7]``
     - +0.385 ns, ``dram_a[7]``
   * - hold, func
     - +0.244 ns, ``u_client3.sram_wdata[62]`` to its SRAM
     - +0.154 ns, the same
     - +0.099 ns, ``u_client3.sram_wdata[23]`` to its SRAM
   * - output hold, func
     - +0.423 ns, ``client2_rsp_data[29]``
     - +0.253 ns, ``client3_rsp_data[5]``
     - +0.156 ns, the same
   * - recovery and removal, func
     - +0.808 and +0.656 ns
     - +2.517 and +0.372 ns
     - +3.126 and +0.217 ns
   * - setup, shift
     - +2.442 ns, ``scan_in[8]`` into lane 8
     - +3.411 ns
     - +3.956 ns
   * - output hold, shift
     - +0.301 ns, ``dram_dq_oe[2]``
     - +0.156 ns
     - +0.080 ns, ``dram_dq_oe[2]``

Hold at the fast corner has 0.080 ns of margin in shift and 0.099 ns in
function. The flow repairs hold with a margin of 0.1 ns at both corners on its
own extraction; 823 hold cells remain (1,203 in release 1.0), of which 515 were
added at the tree stage, 280 after global route and 28 in the ECO.

Project checks and views
------------------------

``make own-checks`` in run b: scan shift (16 chains, longest 1,421 shift
cycles), reset, read latency (4 core cycles, 384 beats), clocks, lanes, read
window (+0.168 ns), current density (worst 38.4% of the LEF limit, a Metal1
cell pin of VSS; 26.0% in release 1.0) and utilization (netlist 51.05% of
the outline fixed at freeze, layout 61.52%, densest lane region lane 3 at
41.9%) passed, 8 of 8.

The views' read-back passed: the abstract equals the layout pin by pin, 997
top nets route to the pins without violations, and every port of the Liberty
model lies within 16 ps of flat timing at each corner (bound 25 ps; worst
``client0_rsp_data[4]``, -15.6 ps at the slow corner, against -10 ps in release
1.0).

After the run, ``make own-selftest`` on the layout of run b caught the bad
input of each of its 8 checks (the reset check's new case included), and a
clean clone of the project at commit c27c68e passed ``.ci/run`` with an empty
home folder (``ci: 6 passed, 0 failed``, about 19 minutes at 4 threads).

Not checked or open
-------------------

* Two mutant survivors of the locked testbench are not shown equivalent and
  stay open (specification, Mutants judged equivalent): the gate enable reset
  term of a pending-table slice in the command generator, and ``tags_empty``
  in the read data path, first drawn in this run. The testbench is locked for
  this release, so no run was added for either.
* The read strobe skew margin above (0.016 ns at lane 5).
* The uneven slices of the design review's case 3 remain: the synthesized
  netlist holds groups cut eight and a remainder, down to one register.
* The own reset check reads every clock gate's enable after reset from commit
  50e1bcd on, after this run; on the same RTL it passes. The bench holds the
  ports idle, so an unknown term that enters an enable only with a request is
  not seen.
* DRC of the release run ran the kit's deck without its extra rules (the
  command leaves them out for a release of over 10,000 cells); the record
  run's DRC, which gave no such note, took 2,036 s and also found no
  violation.
