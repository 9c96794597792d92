Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and the
setup uncertainty of each clock; WNS and TNS are for setup, hold is the worst
hold slack. Placement figures use placement parasitics, later stages the
router's extraction. The records below the table give the cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells placed
     - area (um2)
   * - r01_depth8_standin
     - 3a1cf15..d4660d0
     - routed, ECO, GDS
     - -5.42
     - -6.75
     - +0.057
     - 0
     - 0
     - 45,428
     - 1,325,000 (synthesized)
   * - r02_depth4_placed
     - 71e301a
     - detailed placement
     - -3.854
     - -1067.1
     - -0.523
     - not routed
     - not routed
     - see record
     - 1,163,247 (synthesized)

Records
-------

.. toctree::

   r01_depth8_standin
   r02_depth4_placed
