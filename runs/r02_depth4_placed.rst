r02: full RTL at QUEUE_DEPTH 4, placement
=========================================

The first placement of the complete RTL (commit 71e301a), with scan flops
swapped in and 16 chains stitched after global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 31,260 (8,089 registers)
   * - synthesized area
     - 1,163,247 um2 with the six SRAMs
   * - outline at 53%, 1.6:1
     - 1900.32 x 1190.70 um, core 1880.16 x 1168.02 um
   * - placed utilization
     - 60%
   * - scan
     - 8,018 flops swapped, 71 synchronizer stages left plain
   * - setup WNS / TNS, detailed placement
     - -3.854 / -1067.1 ns
   * - hold WNS
     - -0.523 ns (before the clock tree and hold repair)

The worst paths, from the slow-corner report at detailed placement::

    u_client0.sram_addr[0]$_DFFE_PP_/D   6.55  10.40  -3.85 (VIOLATED)   clk_core
    u_planner.subject_q[7]$_DFFE_PP_/D   ...           -3.34 (VIOLATED)   clk_core
    u_client1.entry_complete[1]          ...           -3.11 (VIOLATED)   clk_core
    dram_rd_en (output)                   5.20   6.16   -0.96 (VIOLATED)   clk_mem
    u_cmd_gen.ann_owner[1]$_DFFE_PP1P_/D  9.30   9.34   -0.03 (VIOLATED)   clk_mem

The first path starts at the read tag FIFO head in the read data path, runs
through the head compare into the RMW unit, where the merge SRAM port use of
the same cycle decides whether a copy word may be requested, and ends in the
client SRAM arbitration: about 26 levels. The second is the planner's
sequence compare. Both are fixed in the RTL (next run). ``dram_rd_en`` from
the falling-edge register loses 1 ns to the duty model, since the falling
edge is taken late at launch and early at capture.
