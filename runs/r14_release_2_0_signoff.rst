r14: release 2.0 sign-off (the 160 MHz grade, a new implementation of release 1.3)
==================================================================================

Release 2.0 is release 1.3's function with ``clk_core`` at 6.25 ns (160 MHz)
and 0.1875 ns of setup uncertainty, built anew from synthesis to fill in its
own folder, ``build/g160``, and judged with ``signoff/hornblende_dmc_160.toml``
against the grade's limits (specification, 160 MHz grade). No RTL change was
needed: ``grade160/`` holds no patch.

Bench at 6.25 ns before the first layout
----------------------------------------

``make g160-bench`` at commit d6973b4 ran the twelve runs of the release 1.3
copy's bench at ``+period_ns=6.25`` on the copied RTL: 12 of 12 ``BENCH
PASS`` (workload 5.2 s, ecc 4.4, collide 6.1, rmw 5.3, strobe 9.6, commit 6.6,
reset_core 6.7, reset_mem 12.3, reset_apb 9.4, reset_min 10.9, apb 10.3,
scrub 5.2; 92 s in all).

Trials
------

Each trial is the grade's flow at the commit named, at 8 threads up to the
tree; t2's routing ran at 4 threads in a scratch folder. Endpoint tables come
from ``make g160-endpoints`` (``flow/report_endpoints.tcl``), on the stage's
own estimates at the slow corner.

t1, baseline: the flow as release 1.3 has it (commit d6973b4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Violating setup endpoints by class:

.. list-table::
   :header-rows: 1

   * - class
     - placement (ideal clocks, no timing repair yet)
     - after the tree and its repair
   * - SRAM reads
     - 253, worst -0.405 ns (merge SRAM to ``u_rmw.partial_word[16]``)
     - 267, worst -0.565 ns (old-burst SRAM to ``u_rmw.old_read_data[32]``)
   * - SRAM inputs
     - 0
     - 0
   * - client ports
     - 13, worst -1.000 ns (``client3_wr_valid`` to ``u_client3.req_ready_q``, unsized gates)
     - 0
   * - crossings
     - 38, worst -0.319 ns (``u_cmd_gen.dram_a[3]`` to ``dram_a[3]``, ``clk_mem`` to ``ck``)
     - 0
   * - core logic
     - 112, worst -2.441 ns (``u_wdata_path.pair_high[39]`` to ``u_wdata_fifo`` entries, unsized)
     - 0
   * - whole design
     - WNS -2.441 ns, TNS -131.2 ns
     - WNS -0.565 ns, TNS -72.0 ns, hold +0.096 ns

After the tree every violating endpoint was an SRAM read, as design review
case 27 foresaw. The worst path, read from the report:

- the old-burst SRAM's ``A_CLK`` arrived at 2.749 ns and its capture
  register's clock at 2.306 ns, so the SRAM was clocked 0.443 ns *after* its
  capture register;
- ``A_DOUT[32]`` took 5.499 ns, then four inverters of repair (0.36 ns) to a
  capture register about 400 um from the pin;
- every clock came about 0.6 ns later than in release 1.3: the tree builder
  had put the ``clk_core`` root buffer inside the left SRAM column, the split
  of nets across SRAM rows (``flow/clock_sides.tcl``) then hung copies of it on
  the clock port's own net, which drove eight 8x buffers, 0.69 pF, with a slew
  of 1.09 ns. The registers stood at 2.07 to 2.80 ns before the balance
  (median 2.594 ns, against 1.997 ns in release 1.3), one register came at
  3.14 ns after it, over the 2.7 ns insertion limit, and the SRAM clock
  targets (latest register less 0.4 ns) fell at 3.075 ns, later than the
  SRAMs' own leaves.

t2: capture regions, root in the spine, SRAM lead, spares (commit 79cdf69)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fixes, each from t1's paths: the capture registers and their clock gates in a
region along each SRAM's pin edge (``flow/sram_capture.tcl``: 64 registers and
8 gates per client SRAM and the old-burst SRAM, 128 and 16 for the merge
SRAM); the ``clk_core`` root moved into the spine before the split
(``flow/clock_root.tcl``); each SRAM aimed 0.45 ns before its earliest capture
register, but no more than 0.55 ns before the latest register; release 1.2's
spare clusters placed before global routing (40 clusters, 320 cells and 120
ties).

- Placement: the SRAM reads' worst became -0.142 ns with ideal clocks.
- Tree: registers 1.50 to 2.21 ns before the balance (median 2.057 ns), 1.920
  to 2.335 ns after it; setup +0.091 ns, hold +0.086 ns.
- The skew floor bound every SRAM: clocks at 1.717 to 1.832 ns, 0.10 to
  0.32 ns ahead of the earliest capture register (client 1 the least).
- Global route +0.022 ns; routed -0.252 ns, +0.139 ns after the ECO stage.
- ``signoff run --only slack,clocks``: PASS 36 of 36 and 49 of 49; setup
  +0.099 ns at the slow corner (``u_wdata_path.pair_high[35]`` to a
  ``u_wdata_fifo`` entry), the worst SRAM read +0.151 ns (client 1), hold
  +0.067 ns.
- The own clock check on those parasitics failed seven items: ``clk_core``
  skew 0.733 ns (a ``u_wdata_fifo`` entry gate's register at 2.447 ns against
  the old-burst SRAM at 1.714 ns), ``clk_mem`` skew 0.663 ns (the command
  generator's gates up to 1.973 ns against the lanes' launch registers at
  1.310 ns), ``dqs_rd5`` skew 0.221 ns, and ``dqs_rd8`` insertion 1.035 ns
  and skew 0.256 ns.

t3: capture gates after the SRAM's clock (commit 79cdf69 with the gate fix)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fix: where the skew floor left less lead than 0.35 ns, the clock gates of the
SRAM's capture registers move into a window about the SRAM's clock plus
0.45 ns (``balance_clock`` with a given centre and heads).

- The first try looked for the gates on the registers' own clock nets, which
  the tree's buffers drive, found none, and so passed an empty list, which
  moved every head of the tree (registers then from 0.067 to 3.010 ns). It was
  stopped. The heads are now found through the tree's buffers, and the
  balance stops if it is given a centre and no heads.
- Leads then 0.355 to 0.401 ns on the estimates, setup +0.161 ns and hold
  +0.094 ns after the tree, +0.083 ns at global route, +0.204 ns after the ECO
  stage.
- But the capture gates went up to 2.394 ns, past the latest register
  (2.335 ns), with the old-burst SRAM at 1.717 ns: 0.677 ns of spread on the
  estimates, and 0.678 ns on the router's nominal extraction.
- ``signoff run`` of t3's layout, for the checks that do not turn on the
  clock tree: lock, design, size, structure, placement, antenna, crossings,
  equiv, grid, lvs and macros passed.

t4: SRAM floor, capture window, clk_mem gates, strobe balance (commit a7b5f6d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fixes, from t2's and t3's clock figures: the SRAM floor at 0.45 ns before the
latest register (t2's routed slow corner put the latest register 0.11 ns after
its estimate); the capture window, now +-0.05 ns, stops before the latest
register; the command generator's ``clk_mem`` gates brought into +-0.15 ns of
``clk_mem``'s median; each strobe's registers into +-0.04 ns of their median
(release 1.1's trial r10 t1 setting).

The first t4 stopped in the tree stage: the strobe balance tried to hang a
head on ``lane8_launch_clock_net``, which is ``dont_touch``, and the database
refused (ODB-0373). The balance now leaves heads on such nets, and such nets
as candidates, alone. On t3's tree, lanes 5 and 8 then came to 0.879 to 0.962
and 0.894 to 1.002 ns on the estimates, from 0.774 to 0.953 and 0.789 to
0.993 ns. With that fix in, commit a7b5f6d ran as a whole ``make signoff``
from a clean checkout; its results open the next section.

Signing run r14, commit 2a8e46d
-------------------------------

The last fix before the run, from t4's whole run at a7b5f6d: the capture gates' move overshot the
latest register again (2.516 ns on the estimates), the skew grew to about
0.80 ns, and at sign-off the merge SRAM's reads missed setup by 0.118 ns (35
endpoints, whose lead had fallen to 0.25 ns) and hold at client 2's SRAM input
by 0.021 ns. The move is switched off and the SRAM floor goes back to t2's
0.55 ns, which met setup; the ``clk_mem`` and strobe balances stay. The views
step of t4 also failed, since the grade's variables reached release 1.0's
flow when it built the reference abstract; that abstract is now built by the
calling make.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 2a8e46d, with
``build/`` an empty folder, at 8 threads:

- Release 1.1 rebuilt from synthesis: its final DEF equals run r09's
  (``18ceffcb23200962a5ee8a12c399500b61e0adc23c18cec8d3a0e918479d276b``) with
  every grade change to the shared scripts in, and the start check failed on
  its bad input, a DEF with one cell moved.
- The grade's layout: setup +0.088 ns and hold +0.076 ns after the tree;
  routed -0.183 ns, then +0.133 ns and +0.094 ns after the ECO stage on the
  router's extraction; no routing violation.
- ``signoff run signoff/hornblende_dmc_160.toml``::

    SIGNOFF FAIL hornblende_dmc_160 (not signed off): 27 passed; failed: goals;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  goals        5 of 6 items passed
            fail placed_cells: 38687 (at most 38500)
    PASS  slack        36 of 36 items passed
    PASS  clocks       49 of 49 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed

  ``lock`` is not applicable in a clean checkout, which has no locked files
  beside it; ``signoff run --only lock`` passed in the project folder.
- Figures: setup +0.151 / +0.328 / +0.351 ns (func, slow / typical / fast),
  +2.125 ns (shift, slow); hold +0.303 / +0.174 / +0.098 ns (func), +0.070 ns
  (shift output hold, fast); power 24.512 mW on the workload (clock
  9.211 mW, sequential 10.915 mW, combinational 3.033 mW, SRAMs 1.353 mW);
  IR drop 0.138% on VDD and 0.101% on VSS; 38,687 placed cells (25,335 logic
  cells of synthesis, 8,751 registers, the tree, repairs, 320 spares and 120
  ties); utilization 62.0%; 4.18 m of wire; coverage 98.3% of lines and
  97.5% of branches; mutants 27 of 30 and 19 of 20 (survivors 9, the
  ``tags_empty`` term, 28 and 30, and 105, as in release 1.3).
- ``signoff run signoff/hornblende_dmc_160.toml -j 8 --release`` on the same
  build, after the run::

    FAIL  goals        5 of 6 items passed
            fail placed_cells: 38687 (at most 38500)
    PASS  record       24 of 24 items passed
    SIGNOFF FAIL hornblende_dmc_160 (not signed off): 28 passed; failed: goals;
    not applicable: lock, frozen, rebuilt, levels, faults

- Views and read-back: PASS, every port within 25 ps at every corner (worst
  16.5 ps, ``client2_rsp_data[5]`` at the slow corner). Abstract against
  release 1.0: equal, 999 pins and 1,052 shapes, outline and supply pins.
- Own checks, 7 of 8: scan shift (16 chains), reset, read latency (4 core
  cycles at 6.25 ns, 384 beats), lanes, read window (+0.188 ns), current
  density (37.8%) and utilization passed; the clock check failed on five
  items (below).

Clocks, slow corner, against release 1.3:

.. list-table::
   :header-rows: 1

   * - clock
     - release 1.3 (r13)
     - release 2.0 (r14)
     - limits
   * - ``clk_core``
     - 2.322 ns, skew 0.517 ns
     - 2.339 ns, skew **0.631 ns** (latest register 2.339 ns, earliest the old-burst SRAM's clock at 1.708 ns)
     - 2.7 and 0.6 ns
   * - ``clk_mem``
     - 1.665 ns, skew 0.383 ns
     - 1.921 ns, skew **0.632 ns** (latest 1.921 ns in the command generator, earliest 1.289 ns)
     - 2.7 and 0.5 ns
   * - ``pclk``
     - 1.179 ns, skew 0.249 ns
     - 1.029 ns, skew 0.162 ns
     - none
   * - ``dqs_rd``
     - 0.866 ns, skew up to 0.184 ns (lane 5)
     - up to **1.028 ns** (lane 8), skew 0.016 to 0.099 ns
     - 1.0 and 0.2 ns

Lanes against release 1.3 (design review, case 30): every strobe's skew fell,
to 0.099 ns at most (lane 1), since the grade balances each strobe's
registers; the read window's hold rose to +0.188 ns from +0.168 ns; the write
offsets span -0.794 to +0.866 ns against -0.785 to +0.801 ns, 0.065 ns nearer
the 1.0 ns bound on lanes 5 to 7. The lanes' launch structure is built by the
same script, so the change comes from ``clk_mem``'s tree above it, which
differs in this layout; it was not traced further. Lane 8's strobe insertion
is 1.028 ns: lane 8 stands in the centre slot beside the command fence, and
its tree came out at 1.035 ns in t2 already, before any strobe balance.

Each SRAM's lead, slew, load and worst read are in the specification (160 MHz
grade, Figures of run r14): leads 0.046 to 0.367 ns, ``A_CLK`` slew 0.040 to
0.062 ns, the largest ``A_DOUT`` load 37.6 to 52.2 fF, worst reads +0.151 to
+0.304 ns.

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - class
     - baseline t1, after the tree
     - run r14, sign-off slow corner
   * - SRAM reads
     - -0.565 ns, old-burst SRAM to ``u_rmw.old_read_data[32]``
     - +0.151 ns, client 1 SRAM to ``u_client1.read_data[6]``
   * - core logic
     - met after repair (-2.441 ns unsized at placement)
     - met
   * - client ports, crossings
     - met after repair
     - met

Review after r14
----------------

A read of the change after the run took the capture-gate move out of
``flow/sram_clock.tcl``, with the centre argument of ``balance_clock`` that
only it used, since no setting runs it any more and its only outcomes were
trials t3 and t4. The command generator's ``clk_mem`` balance now stops if no
gate matches its pattern. Neither change alters a command that run r14 or
release 1.1's build ran. After them, ``make gds`` on a clean checkout of
aca238f at 8 threads rebuilt release 1.1 with a final DEF equal to run
r09's (``make eco-start-check``). The grade's rebuild at that commit was
started too and stopped at its tree stage, unfinished, so the grade's layout
at the review commit is not checked against run r14's.

Open after r14
--------------

Release 2.0 is not signed off. The misses below stand in
``signoff/pending`` with their figures. The trials did not aim at all of them
alike: t2, t3 and t4 aimed at the SRAM reads' setup, which they closed;
``clk_core`` skew had the SRAM floor of t2 and t4 and the capture-gate move
of t3 and t4; ``clk_mem`` skew and the strobes had one change each, t4's
balances; the cell count had none. None of the four has had three attempts,
each with its cause read, so none falls under the three-attempt rule. Record
r15 takes them up.

- ``placed_cells`` 38,687 against 38,500. Without the spare clusters the
  layout places 38,247 cells; release 1.2's rule puts 440 cells in 40
  clusters. Fewer spare kinds, ties shared between clusters, or a narrower
  grid would meet it, at the cost of the metal-fix reach that release 1.2's
  rule gives; that choice and its new run were not made.
- ``clk_core`` skew 0.631 ns: the SRAMs' early clocks and the spread of the
  registers (a ``u_wdata_fifo`` entry gate's 152 registers spread over about
  0.2 ns below the gate) together exceed 0.6 ns. Less lead costs the reads'
  setup margin, and the gate move tried in t3 and t4 failed.
- ``clk_mem`` skew 0.632 ns: the command generator's clock gates and its
  command clock leaves come late in this layout; the balance of the gates did
  not bring the latest register in.
- Lane 8's strobe insertion 1.028 ns.
- SRAM leads under 0.3 ns at five SRAMs, and ``A_DOUT`` loads over 10 fF.
