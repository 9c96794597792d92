r07: closure of the read window, the write lanes and the added cells
====================================================================

r07 is the whole sign-off run of ``make signoff`` from a clean checkout of
commit 4d03819, with ``build/`` emptied first and ``--record``. It was
preceded by the trial layouts x1 to x8, built from the working tree with the
flow's own stages and judged by ``signoff run --only`` on their DEF. Each
paragraph below gives a cause, the fix and what the trials showed.

.. list-table:: Trial layouts and stopped runs
   :header-rows: 1

   * - run
     - change judged
     - outcome
   * - x1
     - lane launch structure, read window budget
     - every slack item passed; sdc, constrained, exceptions passed; lanes -0.797 to +0.777 ns; an SRAM output at 79 fF against 64 fF
   * - x2
     - a fence for the command generator in the bottom band
     - stopped after the floorplan: synthesis keeps names on registers alone, so the fence held 541 registers and would have shut out their logic
   * - x3
     - SRAMs clocked early, ECO timed on its extraction
     - 1,233 ECO hold buffers for 69 endpoints; fanout 9 at the clk_core root and 64.5 fF at an SRAM output failed electrical
   * - x4
     - ECO timing repairs on global-route estimates
     - 103 ECO hold buffers; the same electrical failures as x3
   * - x5
     - fanout limit on the SRAM clock choice, 15% capacitance margin
     - slack, electrical and sign-off clocks passed; own clock check failed, clk_core skew 1.42 ns
   * - x6
     - SRAM advance bounded by the skew limit
     - own clocks passed (0.563 ns); sign-off hold missed by 3 ps at an SRAM data pin
   * - x7
     - tree built to 0.15 ns of skew
     - clk_core skew 0.676 ns and dqs_rd3 insertion 1.080 ns over their limits; not kept
   * - x8
     - second ECO hold repair
     - stopped; judged instead by the whole run
   * - r07, first attempt (e199d5d)
     - whole run
     - stopped: the netlist reader of equiv, crossings and rtl met a net and a cell both named lane0_launch_clock
   * - r07, second attempt (300c2c1)
     - whole run
     - stopped: structure found 91 loops and fighting drivers at the lane port buffers, whose port net had been renamed

Read window
-----------

The changed limits budget ``dram_rd_en`` against each ``clk_mem`` edge (0 to
2.5 ns from the mean clock arrival). With that budget on both edges, trial
x1 passed every slack item. One hold check is not physical: the falling-edge
window register launches on the same ``clk_mem`` edge that the falling
reference names, but the duty model gives launch and capture 0.5 ns of early
and late source latency each, a 1.0 ns window that no layout can meet (hold
at the fast corner needs 1.05 ns of path, setup at the slow corner allows
1.7 ns). That one check is dropped by a false path through
``u_cmd_gen.u_rd_en_or/B`` with its reason in the SDC. Timed without the duty
latency on the r07 layout (sign-off's fast-corner parasitics, the func SDC
less its two falling-edge latency lines and that false path), the path holds
by +0.361 ns. Both window registers and their OR now sit over the pin in the
command fence, and the window's slowest output setup in r07 is +3.44 ns in
shift and met in func.

Write lanes
-----------

In r05 every lane sat early and wide, -1.00 to +0.90 ns at the slow corner.
The per-bit trace (``make lane-paths`` on the r05 layout, the router's
nominal extraction) showed the cause in the lane's structure, not in one
bit:

* the port buffers sat in the 10 um channels between the exclusive lane
  fences, up to 150 um from their pins, because a fence admits only its
  members;
* hold repair had put two or three buffers on every DQ path (the flow times
  both corners in one session, and the divided strobe clock then carries the
  slow corner's latency at the fast one), 0.28 to 0.54 ns of cells against
  0.25 ns on DQS;
* the DQ flops of a lane hung on two halves of a split clock inverter, and
  DQS on another leaf with another flop size.

.. list-table:: Launch paths at the slow corner on the r05 layout (ns; data: range over the 9 DQ and DM outputs of the lane)
   :header-rows: 1

   * - lane
     - data clock
     - clock to Q
     - cells to the pin
     - data total
     - strobe total
     - cells per data path
   * - 0
     - 1.342 to 1.349
     - 0.373 to 0.458
     - 0.388 to 0.527
     - 2.111 to 2.306
     - 2.051
     - 3 to 4
   * - 3
     - 1.348 to 1.374
     - 0.396 to 0.471
     - 0.284 to 0.443
     - 2.037 to 2.284
     - 2.025
     - 2 to 3
   * - 4
     - 1.308 to 1.321
     - 0.376 to 0.431
     - 0.304 to 0.532
     - 1.992 to 2.283
     - 2.081
     - 2 to 4
   * - 6
     - 1.360 to 1.362
     - 0.396 to 0.421
     - 0.324 to 0.350
     - 2.088 to 2.123
     - 2.192
     - 2

The lane launch structure (``flow/lanes.tcl``) is now built before global
placement and held by FIRM placement and dont_touch. Each lane has a
``sg13g2_buf_4`` port buffer over every DQ, DM and DQS pin, its
``sg13g2_sdfrbpq_2`` flop stacked above with Q over the buffer's input, a
scan buffer beside each flop so that every Q drives the same load, and one
leaf buffer that clocks DQ and DM through two inverters and DQS through two
inverters in series. With ``inv_4`` throughout (trial x1 after the clock
tree), the strobe clock arrived 0.12 ns after the data clock at the slow
corner, so the window sat at -0.67 to +0.86 ns. ``inv_1`` for the data and ``inv_2`` for the strobe pair
left under 15 ps between them at both corners, found by swapping the cells
on the x1 database and timing each pair. The lane's port buffers of the
bottom edge join the fence above their pins.

.. list-table:: Write offset against DQS at the pins, with the duty model and 5% OCV (own lane check, sign-off parasitics)
   :header-rows: 1

   * - layout
     - slow (ns)
     - fast (ns)
   * - r05
     - -1.001 to +0.896
     - -0.73 to +0.62
   * - trial x1 after the clock tree, inv_4 throughout (placement estimates)
     - -0.668 to +0.863
     - -0.580 to +0.658
   * - trial x1 routed, inv_1 and inv_2
     - -0.797 to +0.777
     - -0.631 to +0.612
   * - r07
     - -0.797 to +0.793
     - -0.63 to +0.62

The same trace on the r07 layout (``make lane-paths``) shows one cell per
data path and a spread of data arrivals within a lane of 0.04 to 0.06 ns at
the slow corner, with the strobe inside that spread:

.. list-table:: Launch paths at the slow corner on the r07 layout (ns)
   :header-rows: 1

   * - lane
     - data clock
     - clock to Q
     - cells to the pin
     - data total
     - strobe total
     - cells per data path
   * - 0
     - 1.351 to 1.376
     - 0.406 to 0.429
     - 0.162 to 0.169
     - 1.920 to 1.972
     - 1.934
     - 1
   * - 3
     - 1.392 to 1.418
     - 0.408 to 0.435
     - 0.162 to 0.168
     - 1.963 to 2.021
     - 2.011
     - 1
   * - 4
     - 1.418 to 1.438
     - 0.409 to 0.431
     - 0.163 to 0.168
     - 1.989 to 2.037
     - 1.996
     - 1
   * - 6
     - 1.404 to 1.431
     - 0.407 to 0.429
     - 0.162 to 0.167
     - 1.974 to 2.026
     - 1.981
     - 1

.. list-table:: Write offset of each lane against DQS (ns), own lane check with sign-off parasitics
   :header-rows: 1

   * - lane
     - r05, slow
     - r05, fast
     - r07, slow
     - r07, fast
   * - 0
     - -1.00 to +0.70
     - -0.73 to +0.55
     - -0.78 to +0.76
     - -0.62 to +0.60
   * - 1
     - -0.93 to +0.75
     - -0.71 to +0.56
     - -0.79 to +0.75
     - -0.62 to +0.60
   * - 2
     - -0.93 to +0.76
     - -0.70 to +0.57
     - -0.78 to +0.75
     - -0.62 to +0.60
   * - 3
     - -1.00 to +0.75
     - -0.72 to +0.57
     - -0.76 to +0.79
     - -0.61 to +0.62
   * - 4
     - -0.95 to +0.84
     - -0.71 to +0.61
     - -0.79 to +0.76
     - -0.63 to +0.61
   * - 5
     - -0.96 to +0.68
     - -0.73 to +0.55
     - -0.79 to +0.76
     - -0.63 to +0.61
   * - 6
     - -0.69 to +0.90
     - -0.61 to +0.62
     - -0.80 to +0.76
     - -0.63 to +0.61
   * - 7
     - -0.89 to +0.69
     - -0.69 to +0.55
     - -0.80 to +0.75
     - -0.63 to +0.61
   * - 8
     - -0.91 to +0.78
     - -0.69 to +0.58
     - -0.77 to +0.77
     - -0.62 to +0.61

The read strobe insertion of every lane is in the integration notes' lane table.

Current density
---------------

The own check had failed because 48,493 of 523,525 segments of the sign-off
current files matched no grid wire. The grid analysis merges every Metal1
shape of a rail, the cells' own supply pins and their stubs included, and
places a node at the centre of each pin shape. Most unmatched segments ran
slanting from a rail into a pin stub, across a rail between the stubs of
neighbouring rows, or inside a wider pin shape, and 189 vias had their
Metal1 end moved outside the via outline by node merging. The check now
indexes the supply pins of every cell and SRAM from their LEF shapes and
matches vias within the analysis's merge reach. A segment that still matches
nothing fails the check. On the r05 layout it passed with none unmatched and
the worst segment at 33.6% of the LEF limit (a 0.26 um VSS pin stub on
Metal1), vias under 3%. On r07: 520,359 segments, none unmatched, worst 26.0%
(0.0677 mA in a 0.26 um VSS Metal1 pin stub).

.. list-table:: Current density in r07, worst segment of each rail and layer against the LEF's DC limit
   :header-rows: 1

   * - layer
     - VDD
     - VSS
   * - Metal1
     - 16.1% (0.44 um rail)
     - 26.0% (0.26 um cell pin stub)
   * - Via1 to Via4, 10 cuts
     - 2.0%
     - 2.2%
   * - Metal4 (SRAM pins)
     - 0.1%
     - 0.1%
   * - Metal5 (SRAM stripes)
     - 0.1%
     - 0.1%
   * - TopVia1, 4 cuts
     - 1.4%
     - 1.6%
   * - TopMetal1 (straps)
     - 0.5%
     - 0.4%

Metal2 and Metal3 carry no grid segment.

Added cells
-----------

``make cell-report`` classifies every placed cell by the stage that made it.

.. list-table:: Placed cells by origin
   :header-rows: 1

   * - origin
     - r05
     - r07
   * - synthesized logic
     - 22,281
     - 22,175
   * - synthesized registers
     - 8,749
     - 8,749
   * - SRAMs
     - 6
     - 6
   * - clock tree
     - 2,731
     - 3,098
   * - port buffers
     - 975
     - 975
   * - lane launch scan buffers
     - 0
     - 90
   * - slew, capacitance and fanout buffers
     - 4,535
     - 4,914
   * - setup repair
     - 1,848
     - 1,534
   * - hold cells
     - 1,533
     - 1,203
   * - antenna diodes
     - 4
     - 2
   * - tie cells
     - 2,162
     - 2,162
   * - ECO cells
     - 1
     - 0
   * - placed cells in all
     - 44,825
     - 44,908

In r05 the hold cells fell into groups with one cause each: 638 at the SRAM
inputs, whose hold times at the slow corner (0.90 ns on ``A_DIN``, 0.72 ns
on ``A_ADDR``) exceed the 0.54 ns from their launching registers while the
SRAMs were clocked with those registers; 429 on scan data inputs and 199 on
client response outputs, both for the flow's 0.1 ns margin; and 156 on the
DQ and DM outputs, which had no hold need. The lane structure removed the
last group. The SRAMs are now clocked early from an upper level of their
tree. The full 0.9 ns advance (trial x5) cut the hold cells to 813 but opened
clk_core's skew to 1.42 ns, over its 0.6 ns limit, since the SRAM clock pins
are sinks of the tree. The advance is therefore stopped 0.45 ns before the
latest register (1,203 hold cells, skew within the limit). A tree built to
0.15 ns of skew (trial x7) let the SRAMs move further, but raised the
insertion of ``dqs_rd3`` to 1.08 ns, over its 1.0 ns limit, and was not kept.
The 0.1 ns hold margin stays: at 0.1 ns the fast-corner hold slack of r05 in
sign-off was only +0.025 ns.

Two further faults of the flow were found on the way. The ECO stage had
repaired on placement estimates, because the router's extraction reaches the
timer only through a SPEF, and an SRAM output then reached 79 fF against its
64 fF limit in sign-off (x1). It now repairs capacitance on the extracted
wires with a 15% margin and timing on global-route estimates, since hold
repair on extracted wires added 1,233 buffers for 69 endpoints (x3). The
ECO also repairs hold once more after its second slew repair, which had
left an SRAM data pin 3 ps short at the fast corner (x6).

Shift-mode crossing
-------------------

The ``scheme = "other"`` crossing from ``"*"`` in shift was removed. The
crossings check, run without any shift entry, passed: each chain holds the
registers of one clock, its falling-edge registers first.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 4d03819, with
``build/`` emptied, rebuilt the flow from synthesis and ended::

    SIGNOFF PASS hornblende_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks: 7 passed, 0 failed
    PASS views: read-back of build/views
    sign-off command exit 0, own checks exit 0, views exit 0

``lock`` is not applicable in a checkout outside the project's folder; run
in the project at the same commit, ``signoff run --only lock`` passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 / r06
     - r07
   * - setup, func, slow (worst of all endpoints)
     - -5.279 ns (dram_rd_en)
     - +0.227 ns (dram_ba[0]); register paths +0.650 ns
   * - hold, func, fast
     - +0.025 ns
     - +0.079 ns
   * - hold, shift, fast (output hold)
     - +0.082 ns
     - +0.070 ns
   * - clk_core insertion, skew (own check)
     - 1.815, 0.430 ns
     - 1.955, 0.563 ns
   * - clk_mem insertion, skew
     - 1.570, 0.170 ns
     - 1.713, 0.289 ns
   * - dqs_rd insertion, skew (worst lane)
     - 0.878, 0.149 ns
     - 0.870, 0.132 ns
   * - write offset, both corners
     - -1.001 to +0.896 ns
     - -0.797 to +0.793 ns
   * - IR drop, VDD and VSS
     - 0.10%
     - 0.085% (1.02 mV), 0.075% (0.90 mV)
   * - current density, worst segment
     - check failed
     - 26.0% of the LEF limit
   * - power on the workload, typical
     - 41.1 mW
     - 41.0 mW
   * - placed cells, hold cells
     - 44,819, 1,533
     - 44,908, 1,203
   * - DRC, LVS, routing, antennas
     - clean
     - clean (DRC 2,542 s)
   * - coverage, mutants
     - 98.4 / 98.2%, 27 of 30 and 15 of 20
     - the same

The views of the same build passed their read-back: every port of the
Liberty model within 15 ps of flat timing at each corner (bound 25 ps), the
abstract equal to the layout pin by pin.

Release run
-----------

``signoff run signoff/hornblende_dmc.toml -j 8 --release`` on the same build
and checkout, after r07 had been recorded, ended::

    PASS  drc          3 of 3 items passed, 1032 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hornblende_dmc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal those of r07. The DRC of r07 itself ran the kit's deck with
its extra rules (862 rules, 2,542 s), also with 0 violations. A clean clone
of the project at commit 02a3445 then passed ``.ci/run`` (6 of 6
steps, 15 m 52 s), and ``make own-selftest`` on the r07 layout caught all 7
planted faults.

Not checked or open
-------------------

* The eight surviving mutants are argued in the specification (section
  Mutants judged equivalent). Two of the arguments rest on written reasoning
  alone, since their proofs did not finish in 25 minutes.
* The SRAM clock advance is bounded by the clk_core skew limit, which leaves
  most of the SRAM hold cells in place (about 0.2 ns of advance at the slow
  corner instead of the 0.9 ns that would clear them).
* The command generator is placed in the top band beside the APB registers,
  not in the bottom band as the plan shows, pulled there by the commit table;
  the clk_mem tree follows it up the left edge. Timing, the lane offsets and
  the clock limits are met with it there, and it was not moved.
* The 2,162 tie cells (one per constant pin, 1,258 of them on SRAM pins)
  were not shared.
