r08: release 1.1 trials (clock gating, shared ties, planned control trees)
=========================================================================

Trial layouts of release 1.1, built by the flow (`make gds THREADS=8`) in the
working build and judged by `signoff run --only` and the project checks. No
whole sign-off run of release 1.1 has been made; release 1.0 (run r07) stays
the signed-off layout.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - t1 to t3
     - shared SRAM ties; command generator region in the bottom band; command clock leaves
     - ties 2,162 to 1,121; the APB registers followed the commit table down and the channel overflowed at global route (t2); a region for the APB registers at the left of the top band routed (t3), after the ECO setup +0.263 ns, hold +0.072 ns
   * - t4
     - gated RTL merged; planned trees of scan_en and the resets
     - 39,134 placed cells, of which 2,353 hold cells on scan data inputs where chains wove between gate slices
   * - t5
     - chains keep each gate's flops together; hold repair without buf_1 and buf_2
     - 37,206 placed cells, 739 hold cells; sign-off power 22.02 mW (clock tree 8.02, registers 9.86), slack passed, one pin 312 fF over 300 fF
   * - t6, t7
     - capacitance margin in the ECO's second repair, then a last repair on the final route's extracted wires (commit 4080470)
     - sign-off slack (+0.169 ns setup, +0.078 ns hold), electrical, parasitics passed; equiv, structure, crossings passed on t6; own clocks check fails: clk_core skew 0.995 ns (limit 0.6), clk_mem 0.504 ns (limit 0.5) at the slow corner
