r01: first pass through the flow, QUEUE_DEPTH 8
===============================================

The flow ran from synthesis to a merged GDS on the real top at a queue depth
of 8. The planner and scrubber were not written yet, so a stand-in of about
1,000 registers took their place; the cell figures of this run are therefore
only indicative. It was made to prove every stage of the flow and to count
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 38,711 (10,330 registers)
   * - synthesized area
     - 0.766 mm2 of cells, 0.559 mm2 of SRAMs
   * - outline at 53%, 1.6:1
     - 2026.56 x 1270.08 um
   * - placed cells, utilization
     - 45,428, 61.1%
   * - setup WNS, slow corner: placed / after the tree / routed / after the ECO
     - -5.81 / -6.24 / -5.39 / -5.42 ns
   * - hold after the ECO
     - +0.057 ns
   * - detailed route violations, antennas after repair
     - 0, 0

The setup miss at every stage was ``dram_rd_en``: its falling-edge register
had a 5 ns relation to the ck rise against the 9 ns output delay. The
constraints now time each read window register from its own clk_mem edge, as
recorded in the design review table.

Synthesis at depths 4, 8 and 16 gave 32,429, 38,711 and 54,578 cells (with the
stand-in). Even the smallest accepted depth lies above the planned 31,000
placed cells, so ``QUEUE_DEPTH`` was set to 4.
