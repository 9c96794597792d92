.. |run| replace:: r15
.. |commit| replace:: fbbc419
.. |ir_drop| replace:: 0.063% of the supply on VDD (0.76 mV) and 0.045% on VSS (0.54 mV)
.. |s64_run| replace:: r16
.. |s64_commit| replace:: 0de2524
.. |s64_ir_drop| replace:: 0.131% of the supply on the worse rail
.. |reset_optimism| replace:: up to the block's clock insertion (2.292 ns for clk_core)

Hornblende-DMC integration notes
================================

``hornblende_dmc`` is a flat hard block of 1937.28 x 1213.38 um in IHP SG13G2
(the outline is fixed at RTL freeze). It connects four SoC clients and an APB
port to mobile DDR devices of the -6 grade or faster, over nine byte lanes at
100 Mb/s per pin. The block does not contain the DRAM I/O cells. Your DRAM
I/O group provides them, delays and gates the read strobes, and drives the
pads from the block's output enables. The interface document gives the ports
and registers, and the specification derives the timing budgets that these
notes quote.

Every layout figure in these notes comes from sign-off run |run| at commit
|commit|, the layout of release 2.0, the 160 MHz grade: release 1.3's
function, implemented anew at a 6.25 ns core clock with spare clusters placed
as in release 1.2. Release 1.3's figures, at 140 MHz, stand in record r13 and
in the README. The tables of pins, view differences and lanes are generated
by ``make g160-doc-tables`` from the views and checks of that run's layout
(``build/g160/views`` and ``build/g160/own``). The first line of
each one names its generator, its source file and the source's sha256, so you
can tell which layout it came from.

Pin order
---------

The client ports take the top edge in order 0 to 3 from left to right, with
``clk_core`` and ``core_rst_n``. APB, ``pclk`` and ``presetn`` are on the left
edge, and the test and scan ports on the right edge. The DRAM pins,
``clk_mem`` and ``mem_rst_n`` take the bottom edge in the order lanes 0 to 3,
lane 8 (check byte), the command group, lanes 4 to 7. Lane i consists of 21
pins: ``dram_dq_out[8i+7:8i]``, ``dram_dq_in[8i+7:8i]``, ``dram_dm_out[i]``,
``dram_dqs_wr[i]``, ``dram_dqs_rd[i]``, ``dram_dq_oe[i]`` and
``dram_dqs_oe[i]``. Each lane's pins stay together, so you can place that
lane's I/O cells directly below them.

The tables below are read from the LEF abstract. They list the top and bottom
edges from left to right and the left and right edges from bottom to top. A
row holds consecutive pins of one lane or one bus, or neighbouring single
pins. Positions are pin centres in um from the block's lower left corner,
along the edge (x on the top and bottom edges, y on the left and right
edges).

.. include:: generated/pin_order.rst

Clocks
------

Two speed grades share the block's outline, pins, pin order, supply straps,
modes and every budget but the core clock's (specification, 160 MHz grade).
Take release 1.4 where your core tree runs at 133 to 140 MHz (7.5 to
7.142 ns), and release 2.1 where it runs at up to 160 MHz. Neither release
may run its core slower than 7.5 ns, because a read-modify-write's write-back
can then miss its slot, which is skipped, and the byte-masked write is lost
(specification, Write-back slot). The 160 MHz grade asks of the SoC only the
faster ``clk_core`` and its 0.1875 ns of setup uncertainty: ``clk_mem``,
``pclk``, the strobes, the DRAM I/O group, the client and APB budgets in ns,
the scan shift clocks and the supply feed stay as they are, and its LEF
abstract equals release 1.0's, so it drops into the same slot.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional mode
     - scan shift mode
   * - ``clk_core``
     - SoC clock tree, the tester in shift
     - 7.142 ns (140 MHz) for release 1.4, 6.25 ns (160 MHz) for release 2.1, at most 7.5 ns (133 MHz) for either, duty 50%
     - 40 ns (25 MHz), duty 50%
   * - ``clk_mem``
     - own oscillator through a pad, the tester in shift
     - 10 ns (100 MHz), duty 45 to 55%
     - 40 ns (25 MHz), duty 45 to 55%
   * - ``pclk``
     - SoC, the tester in shift
     - 20 ns (50 MHz), duty 50%
     - 40 ns (25 MHz), duty 50%
   * - ``dram_ck``, ``dram_ck_n``
     - block output, ``clk_mem`` divided by two
     - 20 ns
     - 80 ns
   * - ``dram_dqs_wr[8:0]``
     - block output, ``clk_mem`` divided by two in ck phase
     - 20 ns
     - 80 ns
   * - ``dram_dqs_rd[8:0]``
     - the devices, through your quarter-ck delay and strobe gate
     - 20 ns, phase unknown
     - held low by you, each read lane runs on ``clk_mem``

``clk_core``, ``clk_mem``, ``pclk`` and every ``dram_dqs_rd`` are
asynchronous to one another. The constraints model the duty range of
``clk_mem`` as source latency on its falling edge alone, 0.5 ns early and late
in functional mode and 2.0 ns in shift mode, and time ``clk_core`` and
``pclk`` at 50% duty.

The clock insertion inside the block, which your tree must allow for, was
measured by the project's clock check on the layout of sign-off run |run| at
the slow corner:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
     - limit (ns)
   * - ``clk_core``
     - 2.292
     - 0.506
     - 2.7 and 0.6
   * - ``clk_mem``
     - 1.770
     - 0.465
     - 2.7 and 0.5
   * - ``pclk``
     - 1.036
     - 0.181
     -
   * - ``dram_dqs_rd``, worst lane
     - 0.944 (lane 1)
     - 0.094 (lane 6)
     - 1.0 and 0.2

The SRAM clock pins of ``clk_core`` are clocked early on purpose, to meet
their input hold times, and are counted in its skew. From release 1.1 most
registers sit behind clock gates, which are tree cells of their clock, so
insertion is counted to the register pins through the gates: ``clk_core``
insertion grew from 1.955 ns in release 1.0 to 2.322 ns, and ``pclk`` from
0.575 ns to 1.172 ns (1.179 ns from release 1.2, whose lock register is a
new sink); in release 2.0 ``clk_core`` insertion is 2.292 ns and ``pclk``'s 1.036 ns. The port budgets still count from the mean clock
arrival at each clock's port registers (in sign-off run r09 of release 1.1,
whose trees releases 1.2 and 1.3 keep, at the slow corner: ``clk_core`` 2.012 ns, ``clk_mem`` 1.368 ns, ``pclk`` 0.948 ns; in run r15 of release 2.0 the sign-off command's ``clock_latency_ns`` figure for ``clk_core`` is 1.922 ns), so a
top that balances its tree against the block's must allow for the longer
insertion.

DRAM I/O group
--------------

Write side
~~~~~~~~~~

``dram_dq_out`` and ``dram_dm_out`` are launched a quarter ck ahead of each
``dram_dqs_wr`` edge. At the block's pins they are valid 3.25 ns either side
of each strobe edge. ``dram_dq_oe[i]`` and ``dram_dqs_oe[i]`` enable the DQ
and DM drivers and the DQS driver of lane i. DM is 1 for a byte that must not
be written. The command, the address and the output enables have 9 ns of
output delay to ``dram_ck`` at the pins. Your I/O cells, package and board
must keep within the 65% of each 10 ns bit that the budgets leave to them.

Read strobes
~~~~~~~~~~~~

You must delay each read strobe by a quarter ck (5 ns) before the block's
``dram_dqs_rd`` pin, so that its edges fall in the middle of the DQ eye. At
the pins the block expects DQ valid 1.75 ns either side of each delayed
strobe edge.

Your strobe gate must pass the strobes only while ``dram_rd_en`` is 1. Outside
that window, and whenever ``test_mode`` is 1, you must hold each
``dram_dqs_rd`` low, because a floating strobe would write false entries into
the lane FIFOs.

Read window
~~~~~~~~~~~

``dram_rd_en`` opens the strobe receivers for one read burst. It is the OR of
a register on the rising and a register on the falling edge of ``clk_mem``,
so its open and close times (``CONFIG.rd_open`` and ``CONFIG.rd_close``) move
in exact 5 ns steps. It changes 0 to 2.5 ns after either ``clk_mem`` edge,
counted from the block's mean clock arrival, which leaves your strobe gate the
other half of each step. ck never samples ``dram_rd_en``, so time your gate
against ``clk_mem``.

Each read lane keeps its own copy of the window and marks every strobe pulse
that the window framed whole. A pulse that the window cuts at its opening or
at its close, which your gate passes as a shortened pulse, fails the framing
check of client, read-modify-write and scrub reads alike. The first rising
strobe edge must therefore come at least 5 ns after ``dram_rd_en`` rises,
and the last falling edge before it falls.

The phase of the returned strobes is not known to the block, so the window
must be calibrated on every board.

Read-window calibration
-----------------------

Calibrate after device initialization, when ``STATUS.mem_ready`` and
``STATUS.link_up`` are 1, and again after every memory reset, because a
memory reset returns the active settings to their reset values. The settings
take effect only through a table commit, so each step of the sweep is a
commit.

1. Write a few bursts with a client using full writes, with a different
   pattern in every beat and lane. Writes do not depend on the read window.
2. For each ``rd_close`` from 30 to 36 and each ``rd_open`` from 12 to 20,
   in steps of half a ``clk_mem`` cycle (5 ns), write ``CONFIG`` with the
   current ``frame_length`` and the two settings, write ``COMMIT``, poll
   ``STATUS`` until ``commit_busy`` is 0, and check that ``commit_done`` is 1.
3. Write ``FAULT_CLEAR``, read the bursts back several times, and record a
   pass when every beat matches with ``rsp_error`` 0 and
   ``STATUS.fault_framing`` stays 0.
4. Choose ``rd_open`` in the middle of its passing range, then ``rd_close`` in
   the middle of its passing range at that ``rd_open``, and commit them.

Use only reads and full or beat-masked writes while you sweep. A byte-masked
write whose old read fails the framing check leaves its partially strobed
beats unwritten. Scrub reads under a failing setting write nothing back.

Expect 2 or 3 passing open settings, from 13 to 18, and 1 or 2 passing close
settings, from 31 to 35. When two close settings pass, either is valid, but
its margin against later drift of the strobe phase can be small. A drift beyond it shows as ``rsp_error`` and
``fault_framing``, never as wrong data with good ECC. Repeat the calibration
when ``fault_framing`` is set in service.

Configuration lock
------------------

From release 1.2, once the table is committed and the read window calibrated,
write 1 to ``LOCK`` (0x034). Until the next APB reset or memory reset, writes
to ``TABLE0`` to ``TABLE3``, ``CONFIG`` and ``COMMIT`` are then refused with
``apb_pslverr``, so no later APB master can change a client's latency bound.
``CLIENT_ENABLE`` and ``FAULT_CLEAR`` stay writable, so you can still take a
failing client out of service and clear the sticky status. A memory reset
clears the lock, because the active table and read window return to their
reset values: commit and calibrate again, then set the lock again. The
interface gives the exact rules (interface, Configuration lock).

``apb_pslverr`` reaches only the master whose write was refused. From release
1.3 every write that the lock refuses also sets the sticky bit
``STATUS.lock_refused`` (bit 12), so a safety monitor that polls ``STATUS``
sees that some master tried to change the locked configuration. A write
refused only because a commit is in progress does not set it. The bit stays 1
through a core reset and a memory reset, so the record survives the memory
reset that clears the lock. Clear it, with the other sticky bits, by writing
1 to ``FAULT_CLEAR`` once your monitor has read it. A ``STATUS`` read after
that returns 0 unless another write has been refused. ``presetn`` clears it
too.

Resets
------

Each reset is active low. You can assert it asynchronously and release it in
any order with the others, and you can use each one alone. Hold it for at
least the minimum length below, with all three clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of that reset alone
     - ports accept again
   * - ``core_rst_n``
     - 8 ``clk_core`` cycles (57.1 ns)
     - flushes the client queues and requests in flight, keeps the DRAM contents
     - about 0.35 us after assertion, or about 70 ns after release if that is later
   * - ``mem_rst_n``
     - 8 ``clk_mem`` cycles (80 ns)
     - restarts the device initialization (about 201 us), loses the contents, and returns the active table and read window to their reset values
     - about 201 us after release
   * - ``presetn``
     - 8 ``pclk`` cycles (160 ns)
     - restores the registers, keeps the active table and read window
     - 40 ns after release, the client ports are not affected

The block does not accept client requests until both sides are up and
initialization has ended, which ``STATUS.link_up`` and ``STATUS.mem_ready``
show. After a memory reset, commit the table and the calibrated read window
again.

Supply feed
-----------

The block's grid consists of Metal1 rails, vertical TopMetal1 straps of each
rail every 75 um, and Metal5 straps over the SRAMs. The last table of the pin
order gives the TopMetal1 straps of ``VDD`` and ``VSS`` as the abstract holds
them. The abstract obstructs Metal1 to TopMetal1 over the whole outline but
round the pins, so your wires cross the block on TopMetal2 alone, and
TopMetal2 over the block is yours.

The block is fed only where its TopMetal1 straps cross your TopMetal2 straps.
Run horizontal TopMetal2 straps across the whole width of the block, one
``VDD`` and one ``VSS`` strap every 150 um, at the heights below, and place a
via at every crossing with a TopMetal1 strap of the same net.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 strap centres, y from the block's lower edge (um)
     - pitch (um)
   * - ``VDD``
     - 75, 225, 375, 525, 675, 825, 975, 1125
     - 150
   * - ``VSS``
     - 150, 300, 450, 600, 750, 900, 1050, 1200
     - 150

The block's static IR analysis places its supply points at exactly these
crossings. ``signoff/hornblende_dmc_feeds.toml`` lists each one (layer, x and
y in um), written by ``scripts/feed_points.py`` from the routed layout. With
these feeds the static IR drop inside the block is |ir_drop| in sign-off run
|run|, against the block's share of 3% of the supply on each rail. The drop
in your grid up to the TopMetal2 straps adds to it. If your straps lie
elsewhere or farther apart, the block's figure no longer holds. Set your
pitch and first strap heights (``STRAP_PITCH`` and ``FIRST_STRAP``) in
``scripts/feed_points.py`` and repeat the IR check of the sign-off run before
you rely on it.

Scan shift
----------

For scan shift, set ``test_mode`` and ``scan_en`` to 1 and drive
``clk_core``, ``clk_mem`` and ``pclk`` at 25 MHz (40 ns). ``test_mode``
holds every internal reset inactive and clocks every read lane from
``clk_mem``, so the chains need no activity on ``dram_dqs_rd``, which you hold
low. The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chains
     - registers
     - shift clock
   * - 0 to 8
     - read lanes 0 to 8
     - ``clk_mem``
   * - 9
     - the rest of the memory domain
     - ``clk_mem``
   * - 10
     - the APB domain, from release 1.2 with the ``LOCK`` register last (197 registers), from release 1.3 with the ``lock_refused`` register after it (198 registers)
     - ``pclk``
   * - 11 to 15
     - the core domain
     - ``clk_core``

The tester budget is 12 ns of input and output delay, counted from the mean
clock arrival of each port's clock. That holds for the scan ports against the
shift clock of their chain, and for every other port against its interface
clock (``clk_mem`` for the DRAM ports, ``mem_rst_n``, ``test_mode`` and
``scan_en``). No register captures ``dram_dq_in`` during shift, so those
inputs are only bounded to one shift period. Outside test, hold ``test_mode``
and ``scan_en`` at 0.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - mode pins
   * - functional
     - ``constraints/hornblende_dmc_func.sdc``, which sources ``constraints/electrical.sdc`` and ``constraints/crossings.sdc``
     - ``test_mode`` and ``scan_en`` at 0
   * - scan shift
     - ``constraints/hornblende_dmc_shift.sdc``, which sources the same two files
     - ``test_mode`` and ``scan_en`` at 1

``electrical.sdc`` drives every input from ``sg13g2_buf_4``, loads every
output with 10 fF and applies 5% on-chip variation. ``crossings.sdc`` bounds
each reset port to one period of its own domain, and every path between the
core, memory and APB domains, and drops their hold checks. The copies in the
views have these files written in place.

The client, APB, read window and scan budgets are counted from the mean clock
arrival at the block's registers. The SDC copies source the sign-off
command's SDC procedures (``source /opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which names the register clock pin nearest that mean
arrival as the reference pin of each budget. Your timing tools must provide
that procedure, or you replace the reference pins by the block's figures. Use
a plain ``-clock`` and add the block's mean clock arrival of that clock to
each input delay and subtract it from each output delay.

Spare cells
-----------

From release 1.2 the layout holds 40 clusters of spare cells, so that a later
fix can be made in metal alone. Each cluster has two two-input NANDs, a NOR,
an inverter, a buffer, a two-input mux, an ``a21oi`` and a resettable scan
flop (``sg13g2_sdfrbpq_1``), with every input on three tie-low cells and every
output open. The clusters stand on an 8 by 5 grid over the standard-cell
area, the lane and command fences included, and no point of the cell rows is
farther than 191 um from one. The cells are named ``spare_*`` and are in the
netlists of the views. Unused, they add leakage only, and no clock or scan
load. The specification (Spare cells) gives the rule, and the layout picture
marks each cluster. Release 1.3 uses nine spares of clusters 32 and 24 for
``STATUS.lock_refused``, among them one flop that is clocked from ``pclk`` and
ends scan chain 10, and leaves 311 of the 320 unused (specification,
Metal-only ECO). Release 2.0 places its own 40 clusters by the same rule
before global routing (320 spares and 120 tie cells, farthest point 188 um
from a cluster), all of them unused.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``$(VIEWS_DIR)``
(``build/views`` by default), and ``make views-check`` reads them back
against the routed layout.

.. list-table::
   :header-rows: 1

   * - view
     - file in the views folder
     - content
   * - GDS
     - ``gds/hornblende_dmc.gds``
     - the block's layout, merged with the standard cells and SRAMs
   * - netlist
     - ``verilog/hornblende_dmc.v``
     - Verilog of the routed block with the scan chains stitched, without fill cells and supplies, for timing and simulation
   * - netlist with supplies
     - ``verilog/hornblende_dmc.pg.v``
     - every cell with its supply connections, for LVS and physical checks
   * - LEF abstract
     - ``lef/hornblende_dmc.lef``
     - outline, pins as routed, ``VDD`` and ``VSS`` straps on TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty
     - ``lib/hornblende_dmc_slow_1p08V_125C.lib``, ``lib/hornblende_dmc_typ_1p20V_25C.lib``, ``lib/hornblende_dmc_fast_1p32V_m40C.lib``
     - timing model of the block in functional mode at the slow, typical and fast corners
   * - SPEF
     - ``spef/hornblende_dmc.max.spef``, ``spef/hornblende_dmc.nom.spef``, ``spef/hornblende_dmc.min.spef``
     - parasitics for the slow, typical and fast corners. The max and min files scale the nominal capacitance by 1.12 and 0.88, and keep the nominal resistance.
   * - SDC
     - ``sdc/hornblende_dmc_func.sdc``, ``sdc/hornblende_dmc_shift.sdc``
     - both modes, with their sourced files written in place

The abstract has no ``SYMMETRY`` statement, so place the block in R0 only.

What the timing model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty model gives the port timing of the routed block in functional
mode. Where it differs from flat timing, take the following into account.

* The model is built with ``test_mode`` and ``scan_en`` at 0. Time scan shift
  with the netlist, the SPEF and the shift SDC.
* The model cannot take the block's credit for clock paths shared inside the
  block. The DQ, DM and command outputs therefore read less slack on the model
  than in flat timing, by up to the clock path credit in the last column of
  the read-back table below.
* The model's delay arcs are underated and take your top's 5% derate like any
  cell. Its setup and hold arcs already contain the block's own 5%, so a check
  derate at the top would count it twice.
* The reset ports are bounded with ``set_max_delay -ignore_clock_latency``,
  but the model's setup arcs include the internal clock latency. The bounds
  therefore read |reset_optimism| optimistic on the model at the slow corner.
  Bound the resets with the latency counted at the top, or time them on the
  netlist.
* The hold exception of the falling-edge read window register (through
  ``u_cmd_gen.u_rd_en_or/B``) names a pin inside the block, so it cannot be
  applied at the top. The top sees that hold check with the duty latency on
  both sides of one edge, which is pessimistic by the 1.0 ns duty window.

Read-back of the views
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` times a top that holds the block as its Liberty model
and compares the slack at every port with the flat timing of the routed
block. The table gives the worst difference of each port group at each
corner, setup and hold, in ps, where a positive figure means that the model
reads more slack. The check fails when any port differs by more than 25 ps.
The figures come from the views of sign-off run |run|.

.. include:: generated/view_differences.rst

Abstract against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps the outline, pins and supply straps of release 1.0, so a top
that was built around the 1.0 abstract takes the new block unchanged.
``make abstract-compare`` builds the release 1.0 abstract from its commit in
``build/release_1_0`` (once, with the full flow) and compares the abstract in
the views folder with it. Run ``make views`` first, because the comparison
never starts the flow. The class, origin, size, site and symmetry of the macro
must be equal, and so must the direction, use, layers and shapes of every pin,
``VDD`` and ``VSS`` included. Coordinates are compared exactly, and the order
of the shapes within a pin does not count. Obstructions and antenna figures
follow the cells beneath, so they are reported but not compared. A statement
inside the macro that the comparison does not read makes it fail.
``make abstract-compare-selftest`` shows it failing on a signal pin moved by
one track, on a larger outline and on an unknown statement.

Lane table
~~~~~~~~~~

The lane table gives, for each lane, the arrival of DQ and DM against DQS at
the pins (target within ±1.0 ns of nominal) and the insertion and skew of
its read strobe tree (targets 1.0 ns and 0.2 ns). It is generated by the
project's lane check (``make own-lanes``) on the layout of sign-off run
|run|.

.. include:: generated/lane_table.rst

Release 3.0, the derivative with six 64x64 SRAMs
------------------------------------------------

Release 3.0 is release 1.3's function at 140 MHz with six 64x64 SRAMs, in an
outline of its own. Its ports, their layers, edges and order, its clocks,
budgets and register map are release 1.3's, so a top that integrates release
1.3 needs a new placement of the block, its new views and the supply straps
below, and nothing else. Every figure of this section comes from sign-off run
|s64_run| at commit |s64_commit|, which did not pass sign-off (README,
Release 3.0).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,681.44 x 1,050.84 um and the core 1,661.28 x 1,028.16 um, a
10.08 um and 11.34 um margin on each side. Every pin keeps its name, layer
(Metal2 on the top and bottom edges, Metal3 on the sides), edge and order,
but the positions change: the pitch is 1.92 um on the top and bottom edges
(four Metal2 tracks) and 1.68 um on the sides (four Metal3 tracks), since
release 1.0's 2.4 um does not fit the shorter edges. Each client's pins stand
in a row centred in its quarter of the top edge, the lanes' and the command
group's under their fences on the bottom edge, the APB pins on the left edge
and the test pins on the right edge, both within the top 146.9 um of the die.
The pin table of the derivative is generated from its abstract by
``make s64-doc-tables`` into ``doc/generated/s64``. It is not in these notes
yet: the views of run |s64_run| did not pass their read-back.

Supply feed of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's grid is release 1.1's, on the derivative's outline: Metal1 rails,
vertical TopMetal1 straps of each rail every 75 um, and Metal5 straps over
the SRAMs. Your TopMetal2 straps keep their 150 um pitch and first heights.
On the shorter die, seven ``VDD`` straps and six ``VSS`` straps cross the
block; the ``VSS`` strap at 1,050 um lies above the core's top edge
(1,039.50 um) and feeds nothing.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal2 strap centres, y from the block's lower edge (um)
     - pitch (um)
   * - ``VDD``
     - 75, 225, 375, 525, 675, 825, 975
     - 150
   * - ``VSS``
     - 150, 300, 450, 600, 750, 900
     - 150

The static IR analysis of release 3.0 places its supply points at the
crossings of these straps with the block's TopMetal1 straps
(``signoff/hornblende_dmc_s64_feeds.toml``, 154 ``VDD`` and 132 ``VSS``
points, written by ``scripts/feed_points.py`` from the routed layout). With
these feeds the static IR drop inside the block is |s64_ir_drop| in sign-off
run |s64_run|.

Views of release 3.0
~~~~~~~~~~~~~~~~~~~~

``make s64-views`` writes the same views as above into ``build/s64/views``
and reads them back, and compares the abstract with release 1.0's for pin
names, directions, layers, edges and order (``--pin-order``), since the
outline and the positions differ by design.
