r04 to r06: whole sign-off on the repaired layout
================================================

r04 (commit 5421627) ran the whole sign-off on the layout with port
buffers, the fence adoption limited to 60 um and slew repair in the ECO. It
was stopped during DRC to start r05, after every other check had reported.
Structure, equivalence, RTL, crossings and electrical now passed. Two new
misses showed::

    FAIL  constrained  port_hold: 72 ports are timed against a clock for setup, with hold cut
    ERROR ir           power.sources: ['TopMetal1', 19.88, 825.0] lies on no wire of VDD

The first came from the shift-mode exception on ``dram_dq_in``, which cut
hold without a bound; it got a ``set_max_delay`` with the cut. The second was
a fault of the feed point generator, which read the VSS stripes into the VDD
list; it now reads each rail's own stripes.

r05 (commit 5c1e7a7) passed 27 of its 28 checks, DRC and LVS included (DRC
1,712 s), with 0 router violations, IR drop 0.10% at the SoC feed points,
41.1 mW on the workload, coverage 98.4% of lines and 98.2% of branches, and
mutants 27 of 30 and 15 of 20. Slack failed::

    fail setup/shift/slow_1p08V_125C: -2.4901 ns, dram_dq_in[70] to u_rd_lane8.entry0_q[14]; 360 endpoints
    fail output_setup/func/slow_1p08V_125C: -5.2793 ns, u_cmd_gen.rd_en_fall_q to dram_rd_en [open]

The shift miss was the new maximum delay itself: 12 ns counts from the
tester's launch and so includes the 12 ns input delay. It now bounds the path
by one shift period (40 ns). r06 (commit 93253a9) repeated the timing checks
on the same layout with that constraint, with ``--record``: every item passes
but the listed ``dram_rd_en`` rows.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r05 / r06
   * - setup, register paths, func slow
     - -0.071 ns
     - met
   * - setup, shift slow
     - +3.14 ns
     - -2.49 / +0.647 ns
   * - hold, worst mode and corner
     - -0.016 ns
     - +0.025 ns
   * - electrical items
     - 10 of 19
     - 19 of 19
   * - structure, equivalence, crossings
     - failed
     - passed
   * - placed cells
     - 52,257 (older layout)
     - 44,819

The project's own checks on the r05 layout (``make own-checks``) passed the
scan shift simulation (16 chains, longest 1,421 cycles), the four-state reset
simulation, the read latency (4 core cycles), clock insertion and skew, and
utilization (53.00% of the outline, densest lane 40.7%). Two failed: the
lane 0 write offset at -1.001 ns against +-1.0 ns, which the routed ECO's
delay buffer on ``dram_dq_out[0]`` did not clear, and the current density
check, which cannot match 48,493 of 523,525 grid segments to a wire. Both
stand in ``signoff/pending``.
