r15: closure of release 2.0 (the 160 MHz grade)
===============================================

Run r14 (commit 2a8e46d) met every timing check of the sign-off command at
6.25 ns, but missed the ``placed_cells`` goal (38,687 against 38,500) and
three clock targets of the requirements in the own clock check, all at the
slow corner: ``clk_core`` skew 0.631 ns (0.6), ``clk_mem`` skew 0.632 ns (0.5)
and ``dqs_rd8`` insertion 1.028 ns (1.0). This record traces each miss to its
cause, gives the trials that fixed them in one new layout of the same RTL (the
grade's settings and default-preserving variables of the shared stage scripts,
no grade patch), and the signing run. It follows the closure plan of the
160 MHz grade (architecture) and design review cases 31 to 35.

Which attempt aimed at which miss
---------------------------------

.. list-table::
   :header-rows: 1

   * - miss
     - before r15
     - in r15
   * - SRAM reads' setup (closed in r14)
     - t2, t3, t4
     - kept: every read met setup in each trial below
   * - ``clk_core`` skew
     - the SRAM floor (t2, t4), the capture-gate move (t3, t4)
     - t5 (late-only balance, floor 0.45 ns), t6 (first buffers of late gates beside their gate), t7 (tree buffers on long nets sized up, floor 0.40 ns)
   * - ``clk_mem`` skew
     - t4's gate balance
     - t5 (command leaves hung from a planned level), t6 (late gates' first buffers, clock inverters left alone)
   * - ``dqs_rd8`` insertion
     - t4's strobe balance
     - t5 (strobe trees sized up, muxes and inverters kept from the repair)
   * - ``placed_cells``
     - none
     - t5 (global route leaves small setup misses to the routed repair)

Each trial ran the grade's tree stage and the stages after it at 8 threads on
run r14's placed database (``6_detail_place.odb``, which no change here
touches, so the stages before the tree give the same database), in a scratch
folder with the commit's scripts. Figures "on the estimates" are the own clock
check's definitions (insertion from the clock port, each sink on its own edge)
on the placement's parasitics at the slow corner in a session with that corner
alone; "routed" figures are the own clock check on the sign-off command's
extraction (``signoff run --only clocks,slack`` with its own ``--out``).

Cell count by class and stage
-----------------------------

Instances of each final database by the stage that added them (a scratch
count by instance name and master; fill, decap, tap and antenna cells left
out, which ``placed_cells`` counts only for the antenna cells: 9 in release
1.1, 6 in r14). Release 1.3 carries release 1.1's layout (run r09's), to which
releases 1.2 and 1.3 added 440 spare-cluster cells and 37 ECO cells (37,948
placed cells in run r13).

.. list-table:: release 1.1's layout at 7.142 ns (the layout that r13 carries)
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
     - routed repair
   * - synthesis logic, registers, ties, port buffers
     - 26,876
     - -100
     - 0
     - -1
   * - control fanout trees (scan enable, resets)
     - 1,547
     - -361
     - 0
     - 0
   * - clock tree (buffers, balance, SRAM and lane clocks) and gates
     - 653
     - +3,167
     - 0
     - 0
   * - buffers of timing and design repair
     - 3,590
     - +955
     - 0
     - +319
   * - hold repair
     - 0
     - +515
     - +280
     - +28
   * - total
     - 32,666
     - 36,842
     - 37,122
     - 37,468

.. list-table:: run r14 at 6.25 ns
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
     - routed repair
   * - synthesis logic, registers, ties, port buffers
     - 26,920
     - -117
     - 0
     - -2
   * - control fanout trees
     - 1,547
     - -432
     - 0
     - -2
   * - clock tree and gates
     - 653
     - +3,278
     - 0
     - 0
   * - buffers of timing and design repair
     - 3,479
     - +1,228
     - **+601**
     - +196
   * - hold repair
     - 0
     - +542
     - +326
     - +24
   * - spare clusters (cells and ties)
     - 0
     - 0
     - +440
     - 0
   * - total
     - 32,599
     - 37,098
     - 38,465
     - 38,681

The 739 cells that r14 placed over release 1.3 without its spares came from
three classes: the repair buffers of the tree stage (+273 over release 1.1),
those of global route (+601, where release 1.1 added none) and hold cells
(+100). The global route class was read from r14's log: 16 endpoints within
0.035 ns of the 0.1 ns setup margin started a repair that then sized and
buffered across the whole design before detailed routing (682 buffers
inserted, 81 removed), whose own message says that most of these are on paths
that met. On r14's tree, global route was run again in a scratch folder with
the repair changed, at 2 threads:

.. list-table::
   :header-rows: 1

   * - variant of the global route repair
     - cells after global route
     - setup after global route
   * - as in r14
     - 38,471
     - -0.110 ns
   * - with ``-skip_last_gasp``
     - 38,471
     - -0.110 ns
   * - with ``-skip_last_gasp -max_buffer_percent 1``
     - 38,471
     - -0.110 ns
   * - with a setup margin of 0
     - 38,452
     - +0.046 ns (1 endpoint had still started the repair)
   * - no setup repair (hold repair alone)
     - 37,805
     - +0.040 ns

The last variant, routed and repaired on the extracted wires at 4 threads,
placed 38,149 cells, with setup -0.051 ns routed (r14: -0.183 ns) and
+0.109 ns after the routed repair. So the grade now repairs setup at global
route only if some path misses by more than 0.1 ns
(``global_route_setup_tolerance``), and leaves smaller misses to the routed
repair, which works on extracted wires. The plan's other fixes cost cells in
the tree stage (two command lead buffers, balance buffers on earlier nets) and
save repair and hold cells where the clocks come closer together; the trials
below give the counts.

Causes, read from r14's tree
----------------------------

Each figure here is on r14's tree database (``7_cts.odb``) on the placement's
estimates at the slow corner, unless it says routed.

``clk_core``. After the tree step the registers stood at 1.799 to 2.316 ns
(median 2.044 ns, 99% below 2.181 ns) and the SRAM clocks at 1.637 to
1.838 ns: 0.679 ns on the estimates. The latest registers were a few ungated
leaves that the median balance had hung on leaf nets (``clkbuf_leaf_248``:
2.16 ns after its move, 2.316 ns at the end of the step, as later loads,
repair and legalization moved it). The SRAMs were clocked at their floor,
0.55 ns before the latest register at the time (targets of 1.785 ns), and
came out 0.03 to 0.08 ns earlier on the final estimates; routed they stood
within 0.01 ns of their aim (old-burst SRAM 1.708 ns), while the latest
register routed at 2.339 ns.

``clk_mem``. The own check's sinks spread from 1.291 ns (the write lanes'
data launch registers on their ``dont_touch`` leaves) to 1.816 ns; the 22
latest were the command registers and the ck divider on the three command
leaves, which ``flow/command_clock.tcl`` hangs from the divider's own leaf
driver, at the bottom of clk_mem's tree (1.598 ns at the leaves' input,
seven levels below the port). Next came the command generator's gated
registers (``pending_table``, ``active_table``, ``read_current``,
``read_previous``: 1.67 to 1.75 ns), whose gates drove their first buffer
from up to 170 um away. Release 1.1's layout had the command leaves at
1.613 ns (six levels). Routed, the latest sink came 0.11 ns above its
estimate.

``dqs_rd8``. Lane 8's strobe reaches its registers through the lane's clock
mux, a first buffer and, for the 64 entry registers on the falling edge, a
clock inverter that the tree builder cloned into sg13g2_inv_1 and _2 cells
driving sg13g2_buf_4 leaves of eight registers. In release 1.1's layout the
inverter (sg13g2_inv_4) drove its registers directly behind an sg13g2_buf_8
leaf: the inverted registers stood at 0.783 ns there against 0.957 to
1.015 ns in r14. The timing repair after the tree had also taken every lane's
clock mux from sg13g2_mux2_2 (synthesis) to sg13g2_mux2_1; on r14's tree,
sg13g2_mux2_2 alone took 0.05 to 0.08 ns off each lane, and sg13g2_inv_4
inverters with sg13g2_buf_8 buffers took lane 8's inverted registers to 0.839
to 0.858 ns. The strobe balance raises the rising-edge registers to the
median of the lane, which the inverted registers set, so it adds only about
0.01 ns to the insertion (design review, case 35).

Write offsets. The lanes' launch structure is built by the same script as in
release 1.3; the offsets follow from where ``clk_mem``'s tree reaches each
lane's launch buffer, which this layout changes above the ``dont_touch``
leaves only.

Trials
------

The trials below ran at 8 threads from run r14's placed database in scratch
folders, each with the scripts of the commit named; "t5 est" figures are the
own clock check's definitions on the placement's estimates of the tree stage,
"routed" ones the own clock check on the sign-off command's extraction.

t5: the plan's fixes (scripts of commit 787a0fa before its last edits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``clk_core``: after the median balance, the heads more than 0.08 ns above
  the median come down (a late-only balance, which moves no early head); the
  SRAM floor 0.45 ns before the latest register (0.55 ns in r14).
- ``clk_mem``: the command leaves hang from the level of the tree that lands
  the command registers 0.30 ns after the write lanes' launch registers; the
  other heads come down to 0.36 ns after them.
- Lanes: each strobe tree's buffers sized to sg13g2_buf_8 and its clock
  inverters to sg13g2_inv_4 before the strobe balance; the lane clock muxes
  kept from the repair (``dont_touch``).
- Global route leaves setup misses under 0.1 ns to the routed repair.

The first t5 stopped in the tree step: the lane muxes were made
``dont_touch`` before the lane shift delay, which must connect to their
``A1`` pin (ODB-0370); the muxes are now kept after it. Two more faults showed
in its log: the earliest launch register was read at 0.822 ns, since the
figure was taken before any parasitics were estimated, and, once estimated,
at 1.358 ns on the strobe launch registers, where the own check reads the
data launch registers at 1.29 ns (the tree step times both corners in one
session, which misplaces arrivals behind an inversion). The estimate is now
taken first, and the command lead and the late bound count from the strobe
launch registers (0.24 and 0.30 ns after them).

Results of the second t5, after the tree: setup +0.162 ns (r14 +0.088 ns),
hold +0.051 ns, 504 hold cells (r14 542), every SRAM input's hold +0.057 ns
or more; ``clk_core`` 1.633 to 2.172 ns on the estimates, the SRAMs aimed at
1.738 ns; lane 8 0.881 to 0.908 ns (r14 0.957 to 1.015 ns). But the
``clk_mem`` late pass moved the inverter of ``u_cmd_gen.rd_en_fall_q`` 0.36 ns
early, on a two-corner figure, which made that register ``clk_mem``'s
earliest sink (1.166 ns), and it could not move the command generator's
gates (19 heads above the bound, none moved). Routed (placed cells 37,779):
``signoff run --only clocks,slack`` PASS (setup +0.176 ns, hold +0.054 ns),
but the own clock check failed ``clk_core`` skew 0.617 ns (a ``u_wdata_fifo``
entry register at 2.323 ns routed against 2.080 ns on the estimates, the
old-burst SRAM at 1.707 ns) and ``clk_mem`` skew 0.579 ns (``rd_en_fall_q`` at
1.207 ns, the command generator's ``pending_table`` at 1.786 ns); the lanes
passed, ``dqs_rd`` insertion 0.951 ns at most.

t6: late clock gates, inverters (commit 787a0fa)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The command generator's late gates drove their first buffer from up to
  170 um away: for each clock gate whose registers lie above the bound, the
  first tree buffers move beside the gate where that brings the latest
  register in (on t5's tree, ``u_previous_gate`` from 1.715 to 1.538 ns).
- The late-only balance leaves a clock inverter's registers alone, and may
  hang a late head behind a new buffer on an earlier net.
- The final late-only pass after legalization.

After the tree: 8 ``u_cmd_gen`` gates and 10 ``clk_core`` gates pulled in;
``clk_mem`` 1.289 to 1.627 ns on the estimates (skew 0.338 ns). Routed
(37,738 placed cells): ``signoff run --only clocks,slack`` PASS; own clock
check: ``clk_mem`` 0.468 ns, lanes at most 0.965 ns (lane 1), lane 8
0.908 ns; ``clk_core`` skew 0.864 ns, from one register of a
``u_wdata_fifo`` entry gate at 2.589 ns: its tree's sg13g2_buf_2 drove a
200 um net in 0.227 ns on the estimates and 0.453 ns routed. 118 tree
buffers of sg13g2_buf_2 and 109 of sg13g2_buf_4 drove nets over 100 um. In
shift mode ``clk_mem`` was 0.495 ns, with the lane registers latest (the
lane shift delay of 0.25 ns that t5 and t6 had set).

t7: long tree nets, SRAM floor 0.40 ns (commit 61cd2ee)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each tree buffer on a net over 100 um sized to sg13g2_buf_8 before the
  balance (238 buffers).
- The SRAM floor at 0.40 ns before the latest register on the estimates, from
  t5's routed figures (the SRAMs routed within 0.01 ns of their aim, the
  latest register up to 0.24 ns above its estimate).

Routed: ``clk_core`` skew **0.502 ns** (latest register 2.280 ns, old-burst
SRAM 1.778 ns); ``signoff run --only clocks,slack`` PASS (setup +0.069 ns,
hold +0.022 ns); lanes at most 0.946 ns. But ``clk_mem`` failed at 0.582 ns
in the functional mode: the sizing had taken ``clk_mem``'s tree too and
brought the write launch registers 0.1 ns earlier (1.165 ns), below what the
rest of its tree reaches; and 0.820 ns in shift mode, where the lane
registers came last (1.985 ns) behind the 0.25 ns shift delay.

t8: the signing layout (commit fbbc419)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The long-net sizing takes ``clk_core``'s tree alone.
- The lane shift delay back to release 1.1's 0.15 ns.

On the tree (estimates): setup +0.066 ns, hold +0.003 ns (client 3's
``A_DIN[40]``, every SRAM input met hold at slow and fast), 586 hold cells;
``clk_core`` 1.703 to 2.166 ns (0.463 ns), the SRAMs aimed at 1.770 ns;
``clk_mem`` 1.296 to 1.625 ns (0.329 ns), the command leaves at 1.618 ns;
lane 8 0.874 to 0.905 ns. Global route left its +0.031 ns to the routed
repair, but its hold repair then took setup to -1.106 ns on the estimates;
routed -0.706 ns, and +0.076 ns after the routed repair (the flow's
extraction). On the routed layout, before the signing run's own sign-off
step had ended (the two ran side by side from the same commit, and their
final DEFs are equal, ``235eaf9c...``):

- ``signoff run --only clocks,slack`` (own ``--out``): PASS, setup
  +0.089 ns, hold +0.086 ns;
- own clock check: ``clk_core`` 2.292 ns, skew 0.506 ns; ``clk_mem``
  1.770 ns, skew 0.465 ns in both modes; ``dqs_rd`` at most 0.944 ns
  (lane 1), skew at most 0.094 ns; lane 8 0.903 ns;
- lanes: write offsets -0.787 to +0.849 ns; read window hold +0.191 ns.

Signing run r15, commit fbbc419
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of fbbc419 with
``build/`` a new empty folder, at 8 threads (the first two starts of this
run, at 787a0fa and 61cd2ee, were stopped before their sign-off step when
trials t6 and t7 showed their misses):

- Release 1.1 rebuilt from synthesis: its final DEF equals run r09's
  (``18ceffcb...``), and the start check's bad input (one cell moved) was
  caught.
- The grade's layout, equal to t8's: placed cells 38,042; global route left
  setup to the routed repair; after the routed repair setup +0.076 ns and
  hold +0.086 ns on the router's extraction; no routing violation.
- ``signoff run signoff/hornblende_dmc_160.toml``::

    SIGNOFF PASS hornblende_dmc_160: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed   (placed_cells 38042, at most 38500)
    PASS  slack        36 of 36 items passed
    PASS  clocks       49 of 49 items passed
    PASS  mutants      2 of 2 items passed

  ``lock`` is not applicable in a clean clone, which has no locked files
  beside it; ``signoff run --only lock`` passed in the project folder.
- Figures: setup +0.089 / +0.289 / +0.334 ns (func, slow / typical / fast),
  +2.453 ns (shift, slow); hold +0.259 / +0.178 / +0.089 ns (func),
  +0.086 ns (shift, fast); power 24.531 mW on the workload (clock 9.475 mW,
  sequential 10.916 mW, combinational 2.788 mW, SRAMs 1.352 mW); IR drop
  0.063% on VDD and 0.045% on VSS; utilization 61.9%; 4.05 m of wire;
  coverage 98.3% of lines and 97.5% of branches; mutants 27 of 30 and 19 of
  20, the same survivors as in r14 (9, the ``tags_empty`` term; 28; 30; 105).
- Views and read-back: PASS, worst 16.6 ps (``scan_out[9]``, slow). Abstract
  against release 1.0: equal, 999 pins and 1,052 shapes, outline and supply
  pins.
- ``signoff run signoff/hornblende_dmc_160.toml -j 8 --release`` on the same
  build, after the run::

    PASS  record       24 of 24 items passed
    SIGNOFF PASS hornblende_dmc_160: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

- Own checks, 8 of 8: scan shift (16 chains), reset, read latency (4 core
  cycles at 6.25 ns, 384 beats), clocks, lanes, read window (+0.191 ns),
  current density (17.0% of the LEF's limit) and utilization.

Before and after, by miss
-------------------------

.. list-table:: Slow corner; "estimates" on the tree stage's database, "routed" on the sign-off extraction
   :header-rows: 1

   * - miss (limit)
     - r14, estimates
     - r14, routed
     - r15, estimates
     - r15, routed
   * - ``clk_core`` skew (0.6 ns)
     - 0.679 ns (2.316 ns against the old-burst SRAM's 1.637 ns)
     - 0.631 ns (2.339 against 1.708 ns)
     - 0.463 ns (2.166 against 1.703 ns)
     - **0.506 ns** (2.292 against 1.786 ns)
   * - ``clk_mem`` skew (0.5 ns)
     - 0.525 ns (1.291 to 1.816 ns)
     - 0.632 ns (1.289 to 1.921 ns)
     - 0.329 ns (1.296 to 1.625 ns)
     - **0.465 ns** (1.306 to 1.770 ns)
   * - ``dqs_rd8`` insertion (1.0 ns)
     - 1.015 ns
     - 1.028 ns
     - 0.905 ns
     - **0.903 ns** (worst lane: lane 1, 0.944 ns)
   * - ``placed_cells`` (38,500)
     - 37,098 after the tree
     - 38,687
     - 37,059 after the tree
     - **38,042**

.. list-table:: Each SRAM at the slow corner on the sign-off extraction: clock, earliest capture register, lead, largest ``A_DOUT`` load
   :header-rows: 1

   * - SRAM
     - r14
     - r15
   * - client 0
     - 1.792, 2.027, 0.234 ns, 37.6 fF
     - 1.816, 1.917, 0.101 ns, 35.8 fF
   * - client 1
     - 1.892, 1.937, 0.046 ns, 52.2 fF
     - 1.824, 2.044, 0.220 ns, 52.5 fF
   * - client 2
     - 1.791, 2.013, 0.223 ns, 40.6 fF
     - 1.803, 1.968, 0.166 ns, 46.1 fF
   * - client 3
     - 1.792, 1.935, 0.144 ns, 48.1 fF
     - 1.894, 1.936, 0.042 ns, 41.3 fF
   * - merge
     - 1.780, 1.950, 0.170 ns, 46.3 fF
     - 1.806, 1.890, 0.084 ns, 42.2 fF
   * - old burst
     - 1.708, 2.076, 0.367 ns, 52.1 fF
     - 1.786, 1.910, 0.124 ns, 51.6 fF

The worst read is a merge SRAM read at +0.089 ns (r14: client 1 at
+0.151 ns). The leads fell: the SRAMs now stand 0.40 ns before the latest
register on the estimates, where the capture registers sit 0.1 to 0.25 ns
after the SRAMs. The setup of the reads and the skew limit bind, as the plan
foresaw; the aims of 0.3 ns of lead and 10 fF a bit stay listed.

Cell count of r15 by class and stage (scratch count of t8's databases, equal
to r15's final DEF; 7 antenna cells left out):

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - tree stage
     - global route
     - routed repair
   * - synthesis logic, registers, ties, port buffers
     - 26,920
     - -58
     - 0
     - -2
   * - control fanout trees
     - 1,547
     - -387
     - 0
     - 0
   * - clock tree and gates
     - 653
     - +3,271
     - 0
     - 0
   * - buffers of timing and design repair
     - 3,479
     - +1,048
     - **0**
     - +284
   * - hold repair
     - 0
     - +586
     - +238
     - +22
   * - spare clusters (cells and ties)
     - 0
     - 0
     - +440
     - 0
   * - total
     - 32,599
     - 37,059
     - 37,737
     - 38,041

Lanes against r14 and release 1.3: the write offsets span -0.787 to
+0.849 ns (r14: -0.794 to +0.866 ns; release 1.3: -0.785 to +0.801 ns);
lanes 5 and 7 hold the +0.849 ns. Their strobes leave at 1.93 to 2.19 ns,
about 0.2 ns after lanes 0 to 3, since their launch buffers hang lower in
``clk_mem``'s tree; the offset is data against strobe within a lane, which
the lane's own launch structure sets. The extra 0.048 ns against release 1.3
was not traced further and stays a weakness, 0.151 ns inside the bound.

Open after r15
--------------

- SRAM leads under 0.3 ns at every SRAM and ``A_DOUT`` loads over 10 fF
  (``signoff/pending``): per-bit capture placement and a planned later clock
  for the capture gates' subtrees were not tried; setup and skew, which are
  the requirements', are met.
- Hold cells after the tree rose from 542 to 586 with the SRAMs later against
  the core's latest registers (design review, case 32); the final layout
  holds fewer (846 against 892).
- Global route's hold repair took setup to -1.106 ns on its estimates, which
  the routed repair mended (+0.076 ns, +0.089 ns at sign-off); the cause was
  not read.
- The own tree steps time both corners in one session, whose arrivals behind
  an inversion are off by up to 0.5 ns; the late-only balance now leaves
  clock inverters alone, and the command lead counts from the strobe launch
  registers, but the median balance and the strobe balance still read such
  arrivals.
- Repeated code left: in ``flow/clock_balance.tcl`` the candidate-net filter
  of the late-only balance's buffer option repeats the filter of its net
  option with another target. Sharing them would change a procedure that run
  r15 ran, and there was no time left to run the tree stage again.

Review after r15
----------------

The command lead's buffer chain, written twice in ``flow/command_clock.tcl``
(for each trial and for the chosen level), became one procedure. On r14's
tree database the scripts of fbbc419 and of the review commit, each run once
with a target of 1.598 ns, hung the command leaves from
``clknet_leaf_12_clk_mem`` through the same sg13g2_buf_8 at the same place in
the command fence (1.588 ns). The flow was not run again after it.

