r08: release 1.1 trials (clock gating, shared ties, planned control trees)
=========================================================================

Trial layouts of release 1.1, built by the flow (`make gds THREADS=8`) in the
working build and judged by `signoff run --only` and the project checks. The
whole sign-off run of release 1.1 is record r09.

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
   * - t8
     - clock nets across an SRAM row split: the far sinks get a copy of their driver, hung on a tree net of their side by arrival
     - no clock net over three times its pin spread (14 before); sign-off hold -0.002 ns at an SRAM data pin (fast); own clocks check fails: clk_core skew 1.040 ns, a copy hung on a leaf net 270 um away made its registers 0.24 ns late; clk_mem 0.512 ns in shift mode, read lane capture registers earliest
   * - t9
     - each copy tried on several nets, timed on the placement's estimates against its sinks' arrival before the split
     - clk_core registers 1.62 to 2.27 ns, SRAMs from 1.49 ns, skew 0.78 ns (flow's extraction); at the tree stage the registers already spread over 0.64 ns, within 0.17 ns of the routed arrivals
   * - t10
     - the layout tool's own tree repair by skew after the split (not an OpenROAD command; dropped in t14)
     - skew 0.723 ns (flow's extraction), registers still spread over 0.55 ns at the tree stage, insertion 0.2 ns longer
   * - t11
     - one pass that moves each head of the tree (free leaf driver or clock gate) whose registers leave the median +-0.15 ns
     - 52 heads moved; registers 2.03 to 2.49 ns at the tree stage, routed skew 0.513 ns (flow's extraction), insertion 2.50 ns; 380 more hold cells at the tree stage, the SRAMs now close to the registers
   * - t12
     - two passes at +-0.12 ns; SRAM early clock through chains tried on estimates
     - registers 2.06 to 2.33 ns at the tree stage; setup -0.588 ns after the ECO: the tool's tree repair had moved a write-data entry's clock gate 566 um from its enable logic
   * - t13
     - gates held in place during that repair; a delay of about 0.15 ns on each read lane clock mux's clk_mem input (shift mode only)
     - sign-off slack (+0.078 ns setup, +0.063 ns hold), electrical, parasitics, clocks, equiv, structure and crossings passed, the 14 gate copies included; own clocks: clk_core skew 0.620 ns (fails), clk_mem 0.434 ns (passes, was 0.512 in shift)
   * - t14
     - no tool tree repair, three passes at +-0.12 ns
     - registers 1.89 to 2.19 ns at the tree stage; routed skew 0.576 ns (flow's extraction), set by one SRAM clocked 0.1 ns before its target
   * - t15
     - SRAM chains of one to three buffers, the SRAMs aimed at 0.4 ns before the latest register
     - own clocks passed: clk_core skew 0.520 ns, insertion 2.346 ns, clk_mem 0.444 ns; sign-off setup -0.073 ns at a write-data entry gate's enable: the gate's clock arrived as in t7 (1.03 ns), its enable 0.92 ns later after the tree stage's repairs rebuilt the cone, and the flow's extraction read +0.21 ns
   * - t16
     - no move of a gate that cuts its enable's setup slack below 0.3 ns; setup margin 0.35 ns at the ECO's repair (flow of commit d3d95e7)
     - sign-off slack (+0.248 ns setup, +0.061 ns hold), electrical, parasitics, clocks and power (22.535 mW) passed; own clocks passed: clk_core skew 0.545 ns, insertion 2.379 ns, clk_mem skew 0.410 ns; 37,477 placed cells, 845 hold cells
