Hornblende-DMC integration notes
================================

``hornblende_dmc`` is a flat hard block of about 1,900 x 1,190 um (the
outline is fixed at RTL freeze) that connects four SoC clients and an APB
port to mobile DDR devices of the -6 grade or faster, over nine byte lanes at
100 Mb/s per pin. The block does not contain the DRAM I/O cells. Your DRAM
I/O group provides them, gates and delays the read strobes, and drives the
pads from the block's output enables. These notes give what the SoC must
provide and what the block assumes about it. The interface document gives the
ports and registers, and the specification gives the timing budgets at the
pins.

Pin placement
-------------

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - top
     - client ports 0 to 3 from left to right, ``clk_core``, ``core_rst_n``
   * - left
     - APB, ``pclk``, ``presetn``
   * - bottom
     - the DRAM lanes and the command group, ``clk_mem``, ``mem_rst_n``
   * - right
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The DRAM pins take the bottom edge in this order from left to right:

.. list-table::
   :header-rows: 1

   * - position
     - group
   * - 1 to 4
     - lanes 0, 1, 2 and 3
   * - 5
     - lane 8 (check byte)
   * - 6
     - ``dram_ck``, ``dram_ck_n``, ``dram_cke``, ``dram_cs_n``, ``dram_ras_n``, ``dram_cas_n``, ``dram_we_n``, ``dram_ba[1:0]``, ``dram_a[12:0]``, ``dram_rd_en``, ``clk_mem``, ``mem_rst_n``
   * - 7 to 10
     - lanes 4, 5, 6 and 7

Lane i consists of ``dram_dq_out[8i+7:8i]``, ``dram_dq_in[8i+7:8i]``,
``dram_dm_out[i]``, ``dram_dqs_wr[i]``, ``dram_dqs_rd[i]``, ``dram_dq_oe[i]``
and ``dram_dqs_oe[i]``, 21 pins. Each lane's pins stay together, so you can
place that lane's I/O cells directly below them. The order inside each group
is the one in the LEF abstract.

DRAM I/O group
--------------

Write side
~~~~~~~~~~

``dram_dq_out`` and ``dram_dm_out`` are launched a quarter ck ahead of each
``dram_dqs_wr`` edge. At the block's pins they are valid 3.25 ns either side
of each strobe edge. ``dram_dq_oe[i]`` and ``dram_dqs_oe[i]`` enable the DQ
and DM drivers and the DQS driver of lane i. DM is 1 for a byte that must not
be written. The command, the address, the output enables and ``dram_rd_en`` have
9 ns of output delay to ``dram_ck`` at the pins. Your I/O cells, package and board must keep
within the 65% of each 10 ns bit that the budgets leave to them.

Read strobes
~~~~~~~~~~~~

``dram_rd_en`` opens the strobe receivers for one read burst. Outside that
window, and whenever ``test_mode`` is 1, you must hold each ``dram_dqs_rd``
low, because a floating strobe would write false entries into the lane FIFOs.
You must delay each read strobe by a quarter ck (5 ns) before the block's
``dram_dqs_rd`` pin, so that its edges fall in the middle of the DQ eye. At the
pins the block expects DQ valid 1.75 ns either side of each delayed strobe
edge.

The phase of the returned strobes is not known to the block. The window's
open and close times are set in 5 ns steps (``CONFIG.rd_open`` and
``CONFIG.rd_close``) and must be calibrated on every board.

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
   in steps of half a ``clk_mem`` cycle (5 ns), write ``CONFIG`` with the current ``frame_length`` and the two settings,
   write ``COMMIT``, poll ``STATUS`` until ``commit_busy`` is 0, and check
   that ``commit_done`` is 1.
3. Write ``FAULT_CLEAR``, read the bursts back several times, and record a pass
   when every beat matches with ``rsp_error`` 0 and ``STATUS.fault_framing``
   stays 0.
4. Choose ``rd_open`` in the middle of its passing range, then ``rd_close`` in
   the middle of its passing range at that ``rd_open``, and commit them.

Use only reads and full or beat-masked writes while you sweep. A
byte-masked write whose old read fails the framing check leaves its partially
strobed beats unwritten. Scrub reads under a failing setting write nothing
back.

Expect 3 or 4 passing open settings and 1 or 2 passing close settings. When
two close settings pass, either is valid, but its margin against later drift
of the strobe phase can be small. A drift beyond it shows as ``rsp_error`` and
``fault_framing``, never as wrong data with good ECC. Repeat the calibration
when ``fault_framing`` is set in service.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - you provide
   * - ``clk_core``
     - 140 MHz (7.142 ns) from the SoC clock tree, with the client port budgets of 3.2 ns counted from the mean clock arrival at the block's registers
   * - ``clk_mem``
     - 100 MHz from its own oscillator through a pad, duty 45 to 55%, asynchronous to ``clk_core``
   * - ``pclk``
     - 50 MHz, asynchronous to both
   * - ``core_rst_n``
     - active low, at least 8 ``clk_core`` cycles
   * - ``mem_rst_n``
     - active low, at least 8 ``clk_mem`` cycles
   * - ``presetn``
     - active low, at least 8 ``pclk`` cycles

All three clocks must run while any reset is asserted. Each reset can be
asserted asynchronously and released in any order, and each one can be used
alone. A core reset keeps the DRAM contents, a memory reset loses them and
starts the device initialization again (about 201 us), and an APB reset
keeps the active table and the read window. The block does not accept client
requests until both sides are up and initialization has ended, which
``STATUS.link_up`` and ``STATUS.mem_ready`` show.

The block forwards ``dram_ck`` and ``dram_ck_n`` (``clk_mem`` divided by
two) and the write strobes. Inside the block ``clk_core`` has at most 2.7 ns
of insertion and 0.6 ns of skew, ``clk_mem`` 2.7 ns and 0.5 ns, and each
``dram_dqs_rd`` 1.0 ns of insertion with 0.2 ns of skew within its lane. The
measured figures are in the hand-off.

Power
-----

The block's grid consists of Metal1 rails, vertical TopMetal1 straps of each
rail every 75 um, and Metal5 straps over the SRAMs. TopMetal2 over the block is yours. The block is fed
only where its TopMetal1 straps cross your TopMetal2 straps. The block's
static IR analysis assumes one VDD and one VSS TopMetal2 strap every 150 um
across the whole block, with vias at every crossing of a strap of the same
rail. It holds the drop inside the block to 3% of the supply on each rail,
and the drop in your grid up to those straps comes on top of it. If your
straps are farther apart, the block's IR figure no longer holds.

Shift mode
----------

For scan shift, set ``test_mode`` and ``scan_en`` to 1 and drive
``clk_core``, ``clk_mem`` and ``pclk`` at 25 MHz (40 ns). ``test_mode``
holds every internal reset inactive. The block has 16 chains, from
``scan_in[i]`` to ``scan_out[i]``, with 12 ns of input and output delay for
the tester. Every read lane is clocked from ``clk_mem`` in test, so the
chains need no activity on ``dram_dqs_rd``, which you hold low. The forwarded
clocks run at 80 ns in shift mode. Outside test, hold ``test_mode`` and
``scan_en`` at 0.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - the block's layout, merged with the standard cells and SRAMs
     - built by ``make gds`` (``final.gds``)
   * - netlist
     - Verilog of the routed block with the scan chains stitched
     - built by ``make gds`` (``final.v``)
   * - SDC
     - functional mode and shift mode
     - ``constraints/``
   * - LEF abstract
     - outline, pins in the lane order above, blockages, power pins
     - not built yet
   * - Liberty
     - timing model of the block at the slow and fast corners
     - not built yet
   * - SPEF
     - parasitics of the routed block
     - written by the sign-off run's extraction, not yet by the flow
   * - lane table
     - write offsets and read-strobe insertion per lane, at both corners
     - below

The lane table gives, for each lane, the arrival of DQ and DM against DQS at
the pins (target within ±1.0 ns of nominal) and the insertion and skew of its
read strobe tree (targets 1.0 ns and 0.2 ns). It was generated by the
project's lane check (``make own-lanes``, ``scripts/own/lane_table.py``) on
the layout of sign-off run r05. Lane 0 misses the offset target by 1 ps at
the slow corner, which stands open.

.. list-table:: Write offset of DQ and DM against DQS at the pins from the nominal 5 ns, with the duty model and 5% OCV, and read strobe insertion
   :header-rows: 1

   * - lane
     - write offset, slow (ns)
     - write offset, fast (ns)
     - read insertion, slow (ns)
     - read insertion, fast (ns)
   * - 0
     - -1.00 to +0.70
     - -0.73 to +0.55
     - 0.80 (skew 0.10)
     - 0.33 (skew 0.05)
   * - 1
     - -0.93 to +0.75
     - -0.71 to +0.56
     - 0.88 (skew 0.11)
     - 0.36 (skew 0.05)
   * - 2
     - -0.93 to +0.76
     - -0.70 to +0.57
     - 0.79 (skew 0.07)
     - 0.33 (skew 0.03)
   * - 3
     - -1.00 to +0.75
     - -0.72 to +0.57
     - 0.82 (skew 0.07)
     - 0.34 (skew 0.02)
   * - 4
     - -0.95 to +0.84
     - -0.71 to +0.61
     - 0.79 (skew 0.08)
     - 0.33 (skew 0.03)
   * - 5
     - -0.96 to +0.68
     - -0.73 to +0.55
     - 0.79 (skew 0.07)
     - 0.33 (skew 0.03)
   * - 6
     - -0.69 to +0.90
     - -0.61 to +0.62
     - 0.81 (skew 0.10)
     - 0.34 (skew 0.05)
   * - 7
     - -0.89 to +0.69
     - -0.69 to +0.55
     - 0.80 (skew 0.07)
     - 0.33 (skew 0.03)
   * - 8
     - -0.91 to +0.78
     - -0.69 to +0.58
     - 0.84 (skew 0.15)
     - 0.35 (skew 0.07)
