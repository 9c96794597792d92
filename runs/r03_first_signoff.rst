r03: first whole sign-off run
=============================

The first whole run of the sign-off command on a routed layout of the full
RTL (commit 2d25e27, layout from ``make gds`` at that commit), run from a
clean worktree so that no file changed under it. It took 30 minutes with 8
cores. 22 checks passed, among them the testbench, coverage, mutants (26 of
30 and 14 of 20), gate-level simulation of both netlists, power (40.4 mW on
the workload), IR drop, DRC, LVS, routing, antennas, clocks, sdc and
exceptions. Six failed::

    FAIL  structure    drivers: scan_out[0]
    FAIL  equiv        macros: u_sram_client1.u_macro/A_BIST_BM[58] differs
    FAIL  crossings    three entries matched no crossing
    FAIL  electrical   29 slew and 10 capacitance misses; 272 ports with no buffer
    FAIL  slack        output_setup/func: -5.50 ns at dram_rd_en (falling-edge register)
                       setup/func/slow: -0.07 ns into u_cmd_gen.rd_en_fall_early_q
                       hold/shift/fast: -0.016 ns from dram_dq_in[59]
    FAIL  rtl          the same SRAM test pin; 144 registers undecided behind it

Causes and fixes, each in its own commit:

* The scan stitcher moved each ``scan_out`` port off its tie cell, but
  synthesis had shared that tie net with SRAM test inputs, and the tie net
  kept the port's name. The netlist then showed two drivers on
  ``scan_out[0]`` and the SRAM pin on the port's net. The stitcher now renames
  a shared tie net.
* The flow had no port buffers. Global placement now runs ``buffer_ports``.
* The slew and capacitance misses were on hold and repair buffers that the
  routed ECO had pulled into the small command fence, 1.5 mm from their
  drivers: a long-standing weakness of the fence adoption, which took every
  added cell whose loads sat in a fence. Cells are now adopted only within
  60 um of the fence, and the ECO repairs slew and capacitance before and
  after legalization.
* ``dram_rd_en`` is open: the falling-edge register of the read window (second
  review, case 4) lies half a ``clk_mem`` cycle from every ck edge and cannot
  meet the 9 ns output delay that the limits give it against ck.
* The shift-mode hold misses are on read data inputs that no register captures
  while ``scan_en`` is 1; the shift constraints drop that hold check with this
  reason.
* The IR check fed each rail over all its pins. The configuration now gives
  the feed points where the TopMetal1 straps cross the assumed SoC TopMetal2
  straps.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
   * - synthesized cells
     - 33,500
   * - placed cells (sign-off count)
     - see r04
   * - setup WNS, func, slow
     - -5.497 ns (dram_rd_en); -0.071 ns otherwise
   * - hold WNS
     - -0.016 ns (shift, fast)
   * - power, workload
     - 40.4 mW
   * - router and DRC violations
     - 0 and 0
