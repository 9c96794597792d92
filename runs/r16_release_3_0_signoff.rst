r16: release 3.0, the derivative with six 64x64 SRAMs
=====================================================

Release 3.0 is release 1.3's function at 140 MHz with the six 256x64 SRAMs
replaced by ``RM_IHPSG13_1P_64x64_c2_bm_bist``, in an outline of its own
(architecture, derivative plan; design review cases 36 to 39). This record
gives the netlist, the outline and floorplan figures, the trials from the
first placement to the signing layout with what each changed and why, and
the signing run r16 with a table of release 1.3 against release 3.0.

Netlist and outline
-------------------

Synthesis of the patched copy (``make s64-synth``) gave 26,917 cells,
604,369 um2 of cells and 302,935 um2 of SRAMs (907,152 um2 in all), against
606,243 um2 of cells in release 1.1's netlist. Twelve registers fewer stand
in it than in release 1.3's: bits 7 and 6 of the six SRAM address registers
drive nothing once the wrapper drops them. The floorplan script derived the
outline by release 1.0's rule and printed::

    synthesized area: cells 604369 um2, SRAMs 302935 um2
    outline derived: die 1681.44 x 1050.84 um, core 1661.28 x 1028.16 um, aspect 1.6001, utilization 53.12%

The derivative's settings fix this outline. The floorplan's figures on it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - signals leaving each SRAM's pin edge
     - 138 for each client SRAM and the old-burst SRAM, 202 for the merge SRAM
   * - channels A and B
     - 83.06 um each (138 / 2.9 + 32 um, rounded to rows with the SRAM)
   * - gaps between back-to-back SRAMs
     - 18.80 um
   * - column
     - 608.68 um, at x = 448.32 um
   * - bands
     - lane 100 um, bottom 173.88 um (units 206,571 um2), top 145.60 um (units 173,515 um2)
   * - corridors
     - 430.4 um each side
   * - lane slots
     - 166.56 um, command slot 162.24 um
   * - pins
     - 1.92 um on the top and bottom edges, 1.68 um on the sides; every row fits its window

Trials
------

Each trial ran the derivative's flow at 8 threads from the same netlist, in
``build/s64`` or a trial folder. Global route was judged before any detailed
routing, with a global route of the placed layout where the question was
congestion alone.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - change
     - result and cause read
   * - 1
     - the plan's column, channels and bands as derived, release 1.1's regions
     - Global route stopped (GRT-0116): 982 nets had to cross the edges of channel A against 652 tracks. The write-data FIFO and the RMW had spread into the channel's rows (326 and 119 of those nets).
   * - 2
     - soft placement blockages over both channels
     - Global route finished with 3,528 tracks of overflow, most horizontal in the lane band and the bottom band across the right edge of the command generator's region. The FIFO's read multiplexer drives only the command generator's beat registers, so the region took it in, and the FIFO's 1,216 entry bits ran to it (``u_wdata_fifo.g_entry[*].entry_q`` in the congestion report).
   * - 3a
     - the whole FIFO kept in the command region
     - Legalization moved cells up to 420 um and setup after placement fell to -4.73 ns (command registers). Not kept.
   * - 3
     - the logic that the FIFO's registers feed released from the command region
     - A global route of the placed layout: 40 gcell edges over by 53 tracks. The clk_core balance then diverged: 148 of its first pass's 320 moves hung a head on a net whose driver moved later in the same pass, and the registers spread from 1.428 to 2.203 ns to 0.026 to 3.508 ns.
   * - 4
     - a driver that a head was hung on stays for the rest of the pass
     - Registers read 2.2 ns when moved and up to 3.4 ns at the next pass (1.622 to 3.522 ns after three passes): later heads on the same long net slowed its edge, which the other gates' clock pins barely showed.
   * - 5
     - moves judged by the registers below the net's other loads; heads that drive other heads stay; six passes
     - 1.558 to 2.288 ns, 13 heads left early; client 2 and 3 SRAM clocks at 1.61 ns against a target of 1.888 ns (three buffers at most). Routed on this tree's predecessor, the merge SRAM's reads missed setup by 2.383 ns, their capture registers beside the command region.
   * - 6, 7
     - SRAM chains of up to six buffers; the rule on heads that drive heads narrowed to gates and free tree buffers; the other loads judged by the mean of their registers
     - SRAM clocks 1.90 to 1.94 ns; registers 1.48 to 2.31 ns, 19 to 24 heads stuck early.
   * - 8 (s64e)
     - read capture regions along each SRAM's pin edge, the command region below the merge SRAM's, the channel blockages between the capture regions
     - The tree step read 1.940 to 2.541 ns, but global route's estimates 1.743 to 3.431 ns: the setup repair legalizes what it touches, and moved the merge SRAM's clock chain 183 um into channel A (A_CLK 2.609 ns) and the capture gates' subtree buffers 200 to 380 um away, since legalization keeps every cell out of a region's box but its members.
   * - 9, 10 (s64f, s64g)
     - clock chains beside the pin edge; clock cells that stand in a region join it, first before legalization, then right after the SRAM step
     - s64g: SRAM clocks 1.96 to 2.09 ns, 99% of the registers 2.086 to 2.480 ns on global route's estimates, the capture gates' copies still at 2.585 to 3.366 ns. Routed: setup +0.300 ns, hold +0.087 ns; the sign-off command's ``clocks``, ``slack`` and ``electrical`` passed. The own clock check failed: clk_core 4.217 ns at a copy of the merge SRAM's capture gates, clk_mem skew 0.507 ns, dqs_rd4 and dqs_rd8 1.053 and 1.025 ns.
   * - 11 (s64h)
     - clk_core balanced again after the repairs; a head that drives other heads moves its own registers
     - Global route's estimates: 1.815 to 2.572 ns, 99% within 2.253 to 2.472 ns; SRAM clocks 1.96 to 2.12 ns.
   * - signing
     - strobe trees sized up and the lane clock cells kept, as in the 160 MHz grade; SRAM clocks 0.35 ns before the latest register
     - run r16 below

Run r16
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 0de2524,
with ``build/`` a new empty folder, at 8 threads (the target pins them):

* Release 1.1's rebuild: its final DEF equals run r09's
  (18ceffcb23200962a5ee8a12c399500b61e0adc23c18cec8d3a0e918479d276b), and the
  start check failed on its bad input.
* The derivative's layout: global route with no overflow warning, setup
  +0.288 ns and hold +0.072 ns on its estimates; after the routed repair
  setup +0.285 ns and hold +0.056 ns.
* The sign-off command: ``SIGNOFF FAIL hornblende_dmc_s64 (not signed off):
  25 passed; failed: drc, clocks, electrical``. The excerpts:

  .. code-block:: text

     FAIL  electrical   17 of 19 items passed, 1347 s
             fail slew/func/fast_1p32V_m40C: 5 pins over; worst u_sram_merge.u_macro/A_BM[35] 0.4195 ns (at most 0.38)
     FAIL  clocks       47 of 49 items passed, 1743 s
             fail slew/func/typ_1p20V_25C: 205.73 ps (at most 150), u_client2.sram_wdata[44]$_DFF_P_/CLK; 12 of 8718 pins over
     FAIL  drc          3 of 4 items passed, 2124 s
             fail rule/M1.e: 8 of '5.16. M1.e Min. space of Metal1 lines ...' at (501.20, 432.84) in hornblende_dmc, (452.44, 894.00) in hornblende_dmc, (574.53, 432.84) in hornblende_dmc and 5 more
     PASS  goals        6 of 6 items passed, 0 s

  Figures: setup +0.292 / +0.333 / +0.350 ns (func, slow / typical / fast),
  hold +0.058 ns (shift, fast), power 22.123 mW (clock 8.606, sequential
  9.778, combinational 2.632, SRAMs 1.106 mW), placed cells 37,993, die
  1,766,924 um2, aspect 1.6001, static IR drop 0.131%.
* Own checks: scan shift, reset and latency (4 core cycles) passed. The clock
  check failed at the slow corner: ``clk_core`` insertion 3.270 ns at
  ``u_rmw.partial_word[33]`` and skew 1.399 ns (earliest
  ``u_client3.sram_wdata[4]``, 1.871 ns), ``clk_mem`` skew 0.553 ns,
  ``dqs_rd8`` insertion 1.116 ns and ``dqs_rd4`` 1.020 ns. The lane check
  passed (offsets -0.761 to +0.789 ns, strobe skew at most 0.174 ns). The read
  window, current density and utilization checks did not run: the run was
  stopped during the read window check to start run r18.
* Views: written, but the read-back stopped because the extraction left
  seven clock tree buffers without loads (``clkbuf_8_4__f_clk_core`` and six
  more) without parasitics; the abstract was not compared.
* ``signoff run --release`` was not run.

Causes read from r16
~~~~~~~~~~~~~~~~~~~~

* The latest ``clk_core`` sink, ``u_rmw.partial_word[33]``, hangs behind
  ``u_rmw_g_capture_byte__4___u_word_gate_u_cell_side3_side41``, a copy of a
  merge capture gate that the clock side split made and that the balance
  after the repairs hung on ``clkbuf_3_6__f_clk_core``, 790 um away; the
  gate's subtree buffers stand 208 and 201 um from it (2.566 ns on the
  placement estimates, 3.270 ns extracted). The earliest,
  ``u_client3.sram_wdata[4]``, hangs on ``clkbuf_leaf_179_clk_core``, a leaf
  that also clocks gates, and so stays in the balance.
* The merge SRAM's ``A_BM`` tie (``tie_shared_sg13g2_tiehi_8``) stood at
  (937.9, 472.5) um, in channel A, for pins at (906.8, 285.4) um: placed on the
  pin edge, it was legalized past the capture region and the command region.
* The twelve registers over the clock slew limit were moved by the balance
  onto tree nets far from them.
* The M1.e results lie 0.1 um above the top edges of the mirrored SRAMs; they
  were not traced further.

After r16
~~~~~~~~~

Commit acef943 places the SRAM pins' ties in the capture region by their pins
and limits the register moves to nets within 100 um; run r17 from it was
stopped early for the next fix. Commit 9fb144b takes out the clock cells that
the balance after the repairs leaves without loads. Run r18 (``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 9fb144b) had not ended when this
record was written, so none of its figures are used here.

Which attempt aimed at which miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - miss
     - attempts, each with the cause it answered
   * - ``clk_core`` insertion and skew
     - trials 4 and 5 (balance cascades), 6 and 7 (the SRAM chains' length and the judging of moves), 8 to 10 (capture regions, and clock cells kept in them against legalization), 11 (a second balance after the repairs and register moves); the late copies of the capture gates and a few early leaves remain
   * - ``clk_mem`` skew
     - none of its own; the grade's command leaf steps were not used while the two-corner misread stands
   * - strobe insertion
     - the grade's strobe tree sizing (signing settings); lane 8 rose from 1.025 ns (trial s64g) to 1.116 ns in r16, not traced
   * - tie slew, clock slew, views
     - one fix each after r16, not yet judged by a whole run
   * - DRC M1.e
     - none

Run r18
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 9fb144b: release
1.1's rebuild equals run r09's digest; ``SIGNOFF FAIL hornblende_dmc_s64 (not
signed off): 27 passed; failed: drc`` (11 M1.e results, for example at
(501.20, 663.42) and (462.52, 894.00) um). ``electrical`` and ``clocks`` passed,
setup +0.301 ns, hold +0.057 ns, power 21.848 mW, placed cells 37,592, IR drop
0.052%. The views' read-back passed, and the abstract holds release 1.0's 999
pin names, directions, uses, layers, edges and order. Scan shift, reset and
latency passed. The own clock check was still running when the session
stopped: at the slow corner ``clk_core`` read 2.708 ns of insertion and
0.783 ns of skew, every strobe tree at most 0.979 ns but lane 4's skew
0.220 ns. Its other figures were not recorded.
