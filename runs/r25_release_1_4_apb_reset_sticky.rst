r25: release 1.4 with test=reset_apb's sticky-bit case
=======================================================

A one-line fault in the APB registers passed every run of the test command: the APB reset set the
fault-clear request (``dmc_apb_regs.v`` line 378, line 413 in release 1.4's patched copy) instead
of clearing it. The request then rises with ``presetn``, and both sides take it after the release,
so an APB reset alone clears ``fault_framing``, ``error_uncorrectable`` and ``error_corrected`` on
the core side, which the interface keeps through ``presetn`` (interface, Resets). No run had one of
those bits set when an APB reset came alone. The RTL is unchanged; this record gives the test and
the runs that judged it.

Test
----

``test=reset_apb`` (commit 743089c, ``fixes/tb.patch``) now sets the three bits before its reset
sweep, with a strobe fault on lane 4 and a single and a double bit error. It then applies an APB
reset of 8 ``pclk`` cycles, reads ``STATUS`` 10 ``pclk`` cycles and 2 us after the release, and
clears the bits with ``FAULT_CLEAR``. ``fault_skip``, held on the memory side, is not part of the
case, since no run may set it (assertion ``slot_not_skipped``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - bench, release 1.4
     - ``make fixes-bench`` at the sources of 743089c
     - 12 of 12 runs pass, ``reset_apb`` 9.8 s, all runs 96.6 s
   * - bench, fault
     - the patched copy with ``tests/cases/fixes/clear_request_set_at_reset.patch``, ``test=reset_apb``
     - BENCH FAIL, 2 errors: ``STATUS 0x00000030`` 10 ``pclk`` cycles and 2 us after the APB reset (bits 0xf00 should be 0xe00); the bits read 0xe00 before it
   * - r25
     - ``make signoff SIGNOFF_FLAGS=--record`` at 743089c, empty ``build/``, 8 threads
     - layout n4 rebuilt with the same picture; ``runs/signoff.csv`` unchanged from run r24; ``SIGNOFF FAIL hornblende_dmc_fixes: 28 passed; failed: mutants`` (25 of 30, 19 of 20); own checks 10 of 10; views and abstract passed; test faults 15 of 15, inside fault 1 of 1
   * - clean clone
     - ``.ci/run`` on a clone of 743089c with an empty home folder, beside run r25
     - ``ci: 6 passed, 0 failed`` in 2,314 s
   * - fault in the base RTL
     - ``make ci-signoff`` on a clone of 752b993 with line 378 of ``rtl/dmc_apb_regs.v`` changed as reported
     - ``SIGNOFF FAIL``: ``bench`` and ``coverage`` fail on ``test=reset_apb``, ``STATUS 0x00000030``

Open
----

- No run shows the fault's clear of ``fault_skip`` on the memory side.
- The mutants bar of release 1.4 is still missed (``signoff/pending``, row ``fixes-mutants``).
