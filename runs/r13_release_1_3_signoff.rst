r13: release 1.3 sign-off (refused-write record as a metal-only ECO on spare cells)
===================================================================================

Release 1.3 adds the sticky bit ``STATUS.lock_refused`` (bit 12) to release
1.2 in metal alone, on the spare cells that release 1.2 placed. The RTL and
test changes are the patches in ``metal_eco/``, which make applies in order
to a copy of release 1.2's patched sources in ``build/metal/src``. The
sources, scripts and patches of releases 1.1 and 1.2 are unchanged, so make
still rebuilds both layouts exactly.

How the ECO is made
-------------------

``make metal-gds`` runs, in order, after ``make eco-gds`` has rebuilt
release 1.2's layout (itself checked against run r09's release 1.1 DEF):

1. ``metal-start-check``: the rebuilt final DEF of release 1.2 against the
   whole digest of run r11's in ``metal_eco/start_def.sha256``, with the
   thread count held at 8. A DEF with one cell moved by a site fails it
   (``make metal-start-check-selftest``).
2. ``metal-synth``: the patched copy through the release's synthesis script,
   as ``files.synth`` of the configuration ``signoff/hornblende_dmc_metal.toml``.
3. ``metal-layout`` (``flow/metal_eco.tcl`` on ``build/eco/pnr/14_eco_route.odb``):
   note every cell with its master, place, orientation and status, fill
   included; check that each start net the patch uses is driven as in
   release 1.2's netlist; take the nearest spare clusters with the kinds
   needed (32 for the register and its next state, 24 for the read answer);
   clear ``dont_touch`` on each used spare and on each tie net that a pin
   leaves, rewire, set it again; move the D pin of ``prdata[12]`` and the
   first chain buffer to ``scan_out[10]`` onto the new nets; stop if a net
   that gained loads drives more than 8; start an incremental global route,
   destroy the wires of the 25 touched nets (16 had wires), end it, detailed
   route, antenna check (the stage stops on any fault, since no diode may be
   added), and compare every cell with the start. It writes the database, the
   DEF, the netlist and ``used_spares.csv``.
4. ``metal-wiring``: the wiring of each net of the final DEF against the
   start DEF, by layer (``scripts/compare_def_wiring.py``, whose self-test
   fails on a DEF cut off before its nets).
5. ``metal-gds``: the GDS merge of the final DEF.

The stage takes a few seconds at 8 threads.

The record register's pins, as the stage chose them:

.. list-table::
   :header-rows: 1

   * - pin
     - net
     - why
   * - ``CLK``
     - ``clknet_leaf_20_pclk``, 5 loads before
     - the ungated ``pclk`` leaf of ``commit_busy``, which still had a free load after release 1.2's lock register
   * - ``RESET_B``
     - ``_01363__tree_0_19_net``, 6 loads before
     - the nearest leaf of the APB reset tree with a free load
   * - ``SCE``
     - ``scan_en_tree_1_42_net``, 5 loads before
     - the nearest ``scan_en`` leaf with a free load
   * - ``SCD``, ``Q``
     - ``eco_lock_q``; ``metal_eco_lock_refused``
     - after the lock register, ahead of the chain's buffers to ``scan_out[10]``: chain 10 has 198 registers on ``pclk`` alone
   * - ``D``
     - ``metal_eco_next``
     - ``spare_32_aoi0``

Spares used and left
--------------------

.. list-table::
   :header-rows: 1

   * - cell
     - kit cell
     - cluster, place (um)
     - function
   * - ``spare_32_flop0``
     - ``sg13g2_sdfrbpq_1``
     - 32, (121.44, 1149.12)
     - the ``lock_refused`` register
   * - ``spare_32_nand0``
     - ``sg13g2_nand2_1``
     - 32, (125.28, 1152.90)
     - ``set_low`` = NAND(release 1.2's busy write, ``LOCK``)
   * - ``spare_32_inverter0``
     - ``sg13g2_inv_1``
     - 32, (132.48, 1145.34)
     - ``record_low`` = NOT(record)
   * - ``spare_32_nor0``
     - ``sg13g2_nor2_1``
     - 32, (130.56, 1145.34)
     - ``clear`` = NOR of the two NAND terms of the fault-clear term
   * - ``spare_32_aoi0``
     - ``sg13g2_a21oi_1``
     - 32, (132.00, 1152.90)
     - ``next`` = NOT(``set_low`` AND ``record_low`` OR ``clear``)
   * - ``spare_24_nand0``
     - ``sg13g2_nand2_1``
     - 24, (132.00, 880.74)
     - NAND(word 4 or 5, record)
   * - ``spare_24_nor0``
     - ``sg13g2_nor2_1``
     - 24, (132.48, 873.18)
     - ``status_record`` = NOR(that, ``paddr[2]``)
   * - ``spare_24_aoi0``
     - ``sg13g2_a21oi_1``
     - 24, (130.08, 873.18)
     - NOT(``status_record`` AND read access OR the old bit 12 answer)
   * - ``spare_24_inverter0``
     - ``sg13g2_inv_1``
     - 24, (124.80, 873.18)
     - the new D of ``prdata[12]``

Nine of the 320 spares are used and 311 are left, with the 120 tie cells in
place. The plan counted about 15 two-input functions, or three clusters. Two
were enough because the start netlist already holds the word decode of
``STATUS`` and ``FAULT_CLEAR`` (``_03132_``), the two NAND terms of the fault
clear (``_18081_``, ``_18658_``), the read-access term (``_03174_``) and
release 1.2's busy-write and lock nets.

Trial before the signing run
----------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - result
     - fix
   * - t1
     - the stage and configuration before a224f75, not committed, on a copy with the RTL patch alone
     - ``signoff run signoff/hornblende_dmc_metal.toml -j 8`` on the trial layout: 29 passed; ``frozen`` failed only because ``except`` listed eight used spares that the check counts no change for (their cells and places are the start's), and ``record`` had no row yet. ``equiv``, ``rtl``, ``lvs``, ``drc`` and every timing check passed. The own checks passed 8 of 8 and the views' read-back passed
     - ``except`` holds the flop alone, the new ``pclk`` sink (a224f75); ``signoff run --only frozen`` then passed 9 of 9

Signing run r13, commit 1c53cae
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of 1c53cae, with
``build/`` a new empty folder, rebuilt release 1.1 from synthesis and release
1.2's ECO layout, made the metal ECO and ended::

    eco start: build/pnr/final.def equals run r09's final DEF (18ceffcb23200962a5ee8a12c399500b61e0adc23c18cec8d3a0e918479d276b)
    metal eco start: build/eco/pnr/final.def equals run r11's final DEF (c00c0ec437d18ae0cc5781588d443a24f83cae72dd65ecead14081643cf41a72)
    metal eco: 9 spares used, 311 left
    metal eco: 25 nets touched, 16 of them had wires
    metal eco: no cell added, removed, resized or moved; patch and route took 1 s
    after the metal ECO: setup WNS 0.357 ns TNS 0.000 ns, hold WNS 0.087 ns
    caught moved-cell: FAIL metal eco start: build/metal/cases/moved_cell.def has digest 0b722d4e..., run r11's is c00c0ec4...
    caught def-without-nets: ValueError: build/metal/cases/no_nets.def: no NETS section
    PASS  frozen       9 of 9 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 1755 s
    PASS  rtl          7 of 7 items passed, 1607 s
    PASS  mutants      2 of 2 items passed, 2133 s
    PASS  drc          3 of 3 items passed, 2168 s
    SIGNOFF PASS hornblende_dmc_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release 1.3 test faults: 6 caught, 0 missed
    PASS views: read-back of build/metal/views
    own checks: 8 passed, 0 failed
    release 1.3: sign-off command exit 0, own checks exit 0, views exit 0, test faults exit 0

The final DEF of release 1.3 (sha256 9b9c25e8...) equals the trial's byte
for byte. ``lock`` is not applicable outside the project's folder; ``signoff
run --only lock`` in the project's folder passed. The record wrote 22 figures
of the configuration to ``runs/signoff.csv``. ``make abstract-compare`` on
the views of release 1.3 passed against the release 1.0 abstract: 999 pins
and 1,052 pin shapes, the outline and the supply pins equal.

``signoff run signoff/hornblende_dmc_metal.toml -j 8 --release`` on the
same build ended::

    PASS  frozen       9 of 9 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 1149 s
    PASS  coverage     3 of 3 items passed, 1170 s
    PASS  rtl          7 of 7 items passed, 1253 s
    PASS  mutants      2 of 2 items passed, 1876 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hornblende_dmc_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The release run emptied the sign-off folder of the ``--record`` run and
wrote the same figures again; the coverage, mutant and IR figures below come
from its report.

Wiring changed by the ECO (``make metal-wiring``)::

    nets: 38543 nets in the start, 38552 in the final, 9 added, 0 removed, 19 with changed wiring
      Metal1: 26 nets changed or added
      Metal2: 27 nets changed or added
      Metal3: 24 nets changed or added
      Metal4: 15 nets changed or added
      Metal5: 11 nets changed or added
    specialnets: 2 nets in the start, 2 in the final, 0 added, 0 removed, 0 with changed wiring
      no layer changed

The sign-off command's ``nets_rerouted`` is 28, the 9 new nets and the 19
start nets whose wiring changed: the 16 touched start nets with wires and
three neighbours. The supply grid, on Metal1 to TopMetal2, is unchanged, and
no shape on TopMetal1, TopVia1 or TopMetal2 changed.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r11)
     - release 1.3 (r13)
   * - ``placed_cells``
     - 37,948
     - 37,948; 9 spares used, 311 left
   * - frozen: ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 471, 0, 0, 0 (against release 1.1)
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 438
     - 28
   * - cell area
     - 851,511 um2
     - 851,511 um2
   * - wire length
     - 4,144,082 um
     - 4,145,826 um
   * - power on the workload, typical
     - 22.285 mW (clock 8.285)
     - 22.288 mW (clock 8.285)
   * - setup, func, slow / typ / fast
     - +0.348 / +0.384 / +0.385 ns
     - +0.348 / +0.384 / +0.385 ns
   * - setup, shift, slow
     - +2.442 ns
     - +2.442 ns
   * - hold, func, slow / typ / fast; shift, fast
     - +0.244 / +0.154 / +0.099; +0.080 ns
     - +0.244 / +0.154 / +0.099; +0.080 ns
   * - worst slack through the used spares, slow (ECO stage, extracted)
     - -
     - setup +6.34 ns at ``prdata[12]``, hold +0.29 ns at the register's scan input
   * - clk_core, clk_mem, dqs_rd insertion and skew
     - 2.322 / 0.517, 1.665 / 0.383, 0.866 / 0.184 ns
     - the same
   * - pclk insertion and skew
     - 1.179 / 0.249 ns
     - 1.179 / 0.249 ns (the record register is a new sink)
   * - lanes, slow and fast; read window hold
     - -0.785 to +0.801 ns; +0.168 ns
     - the same
   * - IR drop VDD / VSS; current density
     - 1.205 / 1.036 mV; 38.4%
     - 1.205 / 1.04 mV (0.100% / 0.086%); 38.4%
   * - mutants all, control; coverage lines, branches
     - 27/30, 18/20 (r12); 98.3%, 97.4%
     - 27/30, 19/20; 98.3%, 97.5%
   * - scan chain 10
     - 197 registers
     - 198 registers, the record register last, ``pclk`` alone

The power rises by 3 uW: the record register clocks every ``pclk`` cycle,
and its gates see only APB transfers.

Tests and faults
----------------

On the release 1.2 RTL, ``test=apb`` with the release 1.3 test patch fails
with 181 errors, the first at 225.9 us (``STATUS`` 0x00000038 where the
register model holds ``lock_refused`` 1); that failure is the reason for the
RTL commit a2c2f88. On the release 1.3 copy every run passes, ``test=apb``
with 50 ``lock_refused`` cases in 544 us of simulated time (511 us before).
``make metal-test-faults`` in run r13:

.. list-table::
   :header-rows: 1

   * - fault (``tests/cases/metal_eco``)
     - first error of ``test=apb``
   * - ``clear_ignored``: a ``FAULT_CLEAR`` write leaves the bit
     - 254.6 us, ``STATUS`` 0x00001838 where the model holds 0
   * - ``reset_tied``: the register has no reset
     - 261.0 us, ``STATUS`` 0x00001030 where the model holds 0
   * - ``set_busy_refusal``: set also by a refusal of ``commit_busy`` alone
     - 518.4 us, ``STATUS`` 0x00001031 where the model holds 0
   * - ``set_from_pslverr``: set by ``apb_pslverr`` with ``LOCK`` (design review, case 23)
     - 537.4 us, ``STATUS`` 0x00001038 where the model holds 0
   * - ``set_not_busy``: set only while ``commit_busy`` is 0
     - 528.7 us, ``STATUS`` 0x00000031 where the model holds 1
   * - ``set_on_read``: no ``pwrite`` term
     - 535.2 us, ``STATUS`` 0x00001038 where the model holds 0

Release 1.2's lock test alone passes ``set_busy_refusal`` and
``set_not_busy``; the new cases catch them. The mutant draw of release 1.3
has the survivors 9 (``tags_empty``), 28, 30 and 105, all but 9 judged
equivalent in the specification, and no new one.

The read return proof
---------------------

``proof/`` models the read alignment and the read data path of release 1.2
(unchanged in 1.3) with the read-done and tag protocol as 17 assumptions and
tries to prove, without a bound, that no entry leaves the read crossing with
no tag outstanding while the link is up. Each run was limited to 20 minutes
and four solver processes:

.. list-table::
   :header-rows: 1

   * - model
     - engine
     - result
   * - clock gates as latches, several clocks, first rules
     - PDR
     - counterexample to an RTL assertion at step 17 from rules that were too loose; the rules were narrowed to what the bench measures
   * - the same, narrowed rules
     - PDR
     - stopped at 16 minutes, invariant open
   * - one clock (each gate an enable), no lemmas
     - PDR; k-induction to depth 48
     - time-out at frame 49; base case passes, step fails from unreachable states
   * - 17 lemmas
     - PDR; k-induction to depth 48
     - time-out with the invariant open at frame 36, 7 lemmas proved; step fails on ``queue_distinct``

The proof is undecided, and ``tests/cases/proof/early_expiry.patch`` gave no
counterexample in 600 s, so the proof was never seen to fail on a bad input.
``make proof-faults`` was not run as a whole, and ``make proof-tags-empty``
was run through make only with a 60 s limit, where it reported the time-out
as a failure.
The same 17 rules run as assertions in all twelve runs of ``make
proof-bench`` (12 of 12 pass), in a copy of their own because the sign-off
command's ``design`` check refuses a bench that binds a checker inside the
design ("the bench reaches inside the design"). They fail on
``tests/cases/proof/refresh_read_done.patch``, a read-done at the end of
every refresh slot, in ``test=strobe`` at 202.4 us.

Open after r13
--------------

* ``tags_empty``: the proof is undecided, and the survivor stays listed.
* The lane 5 strobe skew of 0.184 ns against 0.2 ns, held by the clock tree.
* The 39 spare flops left have their clock and reset on ties.
