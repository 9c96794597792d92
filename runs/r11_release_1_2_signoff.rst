r11: release 1.2 sign-off (configuration lock as a functional ECO, spare cells)
==============================================================================

Release 1.2 adds the configuration lock (``LOCK`` at 0x034) to release 1.1
as an ECO on its routed database, with spare cell clusters for the next fix.
The RTL and test changes are the patches in ``eco/``, which make applies to a
copy in ``build/eco/src``. The sources and scripts of release 1.1 are
unchanged, so ``make gds`` still rebuilds its layout.

How the ECO is made
-------------------

``make eco-gds`` runs, in order:

1. ``eco-start-check``: the rebuilt final DEF of release 1.1 against run
   r09's digest in ``eco/start_def.sha256``. A DEF with one cell moved by a
   site fails it (``make eco-start-check-selftest``).
2. ``eco-synth``: the patched copy through the release's synthesis script, as
   ``files.synth`` of the ECO's configuration.
3. ``eco-layout`` (``flow/functional_eco.tcl`` on ``build/pnr/12_eco.odb``):
   remove fill, start an incremental global route, and patch the database in
   place. The patch adds the lock register (a scan flop on
   ``clknet_leaf_20_pclk``, the ungated leaf that clocks ``commit_busy``), a
   decode of word 0x00D and of the busy words from ``apb_paddr``, a refusal
   term on the D input of ``write_ok_q`` (the write permit taken in the setup
   phase) and on the D input of ``pslverr``, and ``LOCK`` on the D input of
   ``prdata[0]``. Each term is ORed or ANDed onto the net that drove the
   register input before, so no start cell is removed or resized. The
   register ends scan chain 10, ahead of the two buffers that carry that
   chain across the block to ``scan_out[10]``. The new cells join the APB
   region and are legalized with every start cell locked. Then the spare
   clusters (``flow/spares.tcl``), the wires of every touched net are
   destroyed, the global route ends, detailed route, antenna check (no
   violation, so no repair), fill and supplies.
4. ``eco-gds``: the GDS merge of the ECO's final DEF.

The ECO stage takes about a minute at 8 threads.

Trials before the signing run
-----------------------------

``scripts/eco_cones.py`` (not kept) compared the structural digest of every
register input's fan-in cone between the synthesized netlists of release 1.1
and of the patched copy, to copy the changed cones into the database. It
found 5,881 changed register inputs, most of them reset pins and enables far
from the APB registers, because synthesis restructures the whole netlist
from a small change. The patch is therefore written as the three terms above,
from the RTL's own expressions, and proved by the sign-off command's ``equiv``
(against the resynthesized copy) and ``rtl`` (against the patched RTL).

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - result
     - fix
   * - t1
     - the ECO stage before 5cf9b06, not committed
     - the sign-off command's netlist reader stopped: a new gate and its output net had the same name
     - output nets named ``eco_lock_<name>_out``
   * - t2
     - 5cf9b06
     - SIGNOFF FAIL on ``electrical`` and ``record`` alone, 29 passed. The lock register's output drove 315 fF (limit 300) to the port buffer of ``scan_out[10]`` at the right edge. The leaf of the reset tree that clocks ``commit_busy`` and the port buffer of ``apb_psel`` drove 9 loads (limit 8). ``frozen`` passed with ``cells_removed`` 0, ``cells_moved`` 0 and ``cells_resized`` 0
     - the register sits ahead of the chain's buffers (e5a4925); its reset comes from the nearest leaf of the same tree with a free load; new loads beyond eight go behind a buffer
   * - t3
     - e5a4925
     - ``--only electrical, slack, frozen, structure, placement, routing, antenna, clocks, constrained``: all passed, setup +0.348 ns, hold +0.080 ns. The views' read-back failed: 320 drivers without parasitics, the open outputs of the spare cells
     - the read-back passes over outputs without a net (2db8982), with a new bad input, a SPEF without one net's parasitics
   * - t4
     - 43b88f0
     - whole ``make signoff`` on a clean checkout, stopped during release 1.1's sign-off: the ECO configuration's ``design`` check refuses 15 testbench runs (at most 12), seen first in the clean-clone CI run
     - the three new tests run inside ``test=apb``, ``test=reset_apb`` and ``test=strobe`` (7ebcdd9)

Signing run r11, commit ad338ed
-------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
ad338ed, with ``build/`` a new empty folder, rebuilt release 1.1 from
synthesis in about 14 minutes, made the ECO while release 1.1 was judged, and
ended::

    eco start: build/pnr/final.def equals run r09's final DEF (18ceffcb23200962a5ee8a12c399500b61e0adc23c18cec8d3a0e918479d276b)
    eco: scan chain 10 now ends u_apb_regs.u_sync_status.stage2_q\[5\]$_DFF_PP0_ -> eco_lock_register -> load_slew3325 -> output870 -> scan_out[10]
    eco: 31 cells added by the patch
    spares: 320 cells and 120 ties in 40 clusters, 9 of them in regions, farthest point 191 um at (10.1, 481.3), widest cluster 43.0 um from its centre, 0.1 s
    eco: 0 start cells moved or removed
    after the ECO: setup WNS 0.357 ns TNS 0.000 ns, hold WNS 0.087 ns
    SIGNOFF PASS hornblende_dmc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hornblende_dmc_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release 1.1: sign-off command exit 0, own checks exit 0, views exit 0
    release 1.2: ECO layout exit 0, sign-off command exit 0, own checks exit 0, views exit 0

The ECO stage took 68 s at 8 threads. Both own-check runs ended ``own checks:
8 passed, 0 failed``, and both read-backs ``PASS views``. ``lock`` is not
applicable outside the project's folder; ``signoff run --only lock`` of both
configurations in the project's folder passed. The record wrote 22 figures of
the ECO configuration to ``runs/signoff.csv``; those of release 1.1 equal r09's.

``signoff run signoff/hornblende_dmc_eco.toml -j 8 --release`` on the same
build ended::

    PASS  frozen       7 of 7 items passed, 162 s
    PASS  mutants      2 of 2 items passed, 1592 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS hornblende_dmc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``make abstract-compare`` on the ECO's views passed against the release 1.0
abstract: 999 pins and 1,052 pin shapes, the outline and the supply pins equal.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r09; r11 equal)
     - release 1.2 (r11)
   * - ``placed_cells``
     - 37,477
     - 37,948: 37,477 start cells, 31 ECO cells, 320 spares, 120 spare ties
   * - frozen: ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - -
     - 471, 0, 0, 0
   * - ``nets_rerouted``
     - -
     - 438 (55 nets touched by the patch; the router moved the neighbours' wires)
   * - cell area
     - 845,282 um2
     - 851,511 um2
   * - wire length
     - 4,133,663 um
     - 4,144,082 um
   * - power on the workload, typical
     - 22.279 mW (clock 8.281)
     - 22.285 mW (clock 8.285)
   * - setup, func, slow / typ / fast
     - +0.348 / +0.384 / +0.385 ns
     - +0.348 / +0.384 / +0.385 ns
   * - hold, func, slow / typ / fast; shift, fast
     - +0.244 / +0.154 / +0.099; +0.080 ns
     - +0.244 / +0.154 / +0.099; +0.080 ns
   * - clk_core, clk_mem, dqs_rd insertion and skew
     - 2.322 / 0.517, 1.665 / 0.383, 0.866 / 0.184 ns
     - the same
   * - pclk insertion and skew
     - 1.172 / 0.242 ns
     - 1.179 / 0.249 ns (the lock register is a new sink)
   * - lanes, slow and fast; read window hold
     - -0.785 to +0.801 ns; +0.168 ns
     - the same
   * - IR drop VDD / VSS; current density
     - 1.205 / 1.035 mV; 38.4%
     - 1.205 / 1.036 mV; 38.4%
   * - mutants all, control; coverage lines, branches
     - 27/30, 16/20; 98.3%, 97.4%
     - 27/30, 17/20; 98.3%, 97.4%
   * - scan chain 10
     - 196 registers
     - 197 registers, the lock register last

The power rises by 6 uW. The spares' tie-low cells hold every spare input,
so they switch nothing, and the lock logic sees only APB transfers.

Tests and faults
----------------

Every run of the ECO configuration's bench passes on the patched copy; on the
release 1.1 RTL only ``test=apb`` fails, in its lock part, with 111 errors
(first: a write of LOCK answered with ``apb_pslverr``). ``make
eco-test-faults`` applied each fault of ``tests/cases/eco`` to a copy and ran
its run:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - result
   * - ``command_pins_reset``: ``dram_cs_n`` resets to 0
     - ``test=reset_mem``
     - caught: "0.1 ns after the assertion of mem_rst_n the command pins are not at their reset levels: cke 0 cs_n 0 ..."
   * - ``frame_phase_announce``: ``ann_valid`` resets to 1
     - ``test=reset_mem``
     - caught: "REF in slot 3 of the first frame after initialization (96 cycles after the last mode-register command), expected slot 4"
   * - ``pending_table_gate``: every pending-table slice's gate open
     - ``test=reset_apb``
     - caught: "slot 782 (REFRESH at the devices) fits no slot table that can be active"
   * - ``tags_empty_head``: ``~head_present`` stuck at 0 in ``tags_empty``
     - ``test=strobe``
     - missed, listed in ``signoff/pending``

The locked twelve runs pass on the first two faults, so each is caught by the
new checks alone. The sign-off command's own draw still has survivor 97 (the
line 722 term on slice 10 alone), because the sweep's 8-slot tables leave
slots 8 to 31 idle, as the reset table does, and survivor 9 (``tags_empty``).

After r11: the sweep over every slice (run r12)
-----------------------------------------------

Commit 01ad686 changed only ``eco/tb.patch``. The sweep's two tables now have
32 slots, differ from the reset table and from each other in every slot, and
in every slice one of them has a refresh where the reset table has none or
none where it has one. ``presetn`` is stepped over slot 29, 13 cycles into it
at step 14, the same distance from the load as before. The new fault
``tests/cases/eco/pending_table_slice10.patch`` opens slice 10's gate alone,
survivor 97's form, and ``test=reset_apb`` fails on it ("slot 1182 (nothing at
the devices) fits no slot table that can be active"), as on slice 0 alone and
on every slice. On the release 1.1 RTL only ``test=apb`` fails, in its lock
part. ``make eco-test-faults`` then caught 4 of its 5 faults, all but
``tags_empty_head``.

``signoff run signoff/hornblende_dmc_eco.toml --only design,bench,coverage,mutants -j 8``
on that patch, in the project's folder with the patched copy remade by
``make eco-src`` (run r12)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 285 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 706 s
            note: survivor 9 (all): ...dmc_rdata_path.v:63: '~head_present' stuck at 0 in '~head_present & (tag_count == 4'd0)', in the logic of u_rdata_path.tags_empty
            note: survivor 104 (control): ...dmc_cmd_gen.v:406: u_cmd_gen.link_ok stuck at 1 in 'ann_expect && link_ok', in the logic of u_cmd_gen.pipe_expect
            note: survivor 105 (control): ...dmc_client.v:177: u_client0.fill_mixed is never reset

The draw is the same as r11's, and survivor 97 is gone: 27 of 30 and 18 of 20.
The other survivors (28, 30, 104, 105) are those that the specification
judges equivalent, and 9 is ``tags_empty``. The figures of the bench are
those of r11 (sweep applied 6, kept 14). The whole run was not repeated at
01ad686: the layout, the RTL and every other check are r11's.

Commit 859bf86 takes the antenna repair decision of the ECO stage from the
check's report file, empty when no net violates, in place of a second check
whose return value had only been seen at zero. ``make eco-layout THREADS=8``
after it wrote r11's ECO DEF byte for byte (sha256 c00c0ec4...).

Open after r12
--------------

* ``tags_empty``: the late return cannot reach it through the ports.
* The lane 5 strobe skew of 0.184 ns against 0.2 ns, held by the frozen tree.
