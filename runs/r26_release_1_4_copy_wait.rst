r26: release 1.4, a read held back by an old read that waits for its copy
=========================================================================

The read framing's margin and the read return bound in the specification left out a wait that
the design had: ``dmc_rd_align`` takes the next read-done only from its idle state, after the exit
register has passed all four entries of the read ahead, and an old read's entry stays there while
``rd_stall`` holds it, until the copy of its partial write is done. Copies ran one at a time in
planning order, at one word every third core cycle, and the merges of the old reads ahead and the
fetches of the same client's writes slowed each one. Where old reads of all four clients ran in
consecutive slots, the last one could still wait for its copy when it was checked, and the read
in the slot after it was then checked late. The read behind that one writes its first entries at
250 + p ns after its slot starts, so a long enough wait let it overwrite entries that had not been
taken: a good read came back late, the next one with ``rsp_error``, and ``fault_framing`` was set.

Probe
-----

A copy of the release's bench with monitors of its own, outside the repository, read each lane's
write pointer at every check of ``dmc_rd_align``, the stall cycles of the exit register, and the
time from each check to the first entry written over the read it took. Byte-masked writes and
reads on every client under 0 1 2 3 0 0 1 1 2 2 3 3 R S at 7.5 ns gave waits of up to 16 core
cycles. With client 0's full write in the slot two after its old read, under 3 2 1 0 2 1 0 3 R S
at 7.5 ns, client 0's copy was held by its own fetch as well:

.. list-table::
   :header-rows: 1

   * - event (strobe phase 2.5 ns, ``rd_close`` 32)
     - time
   * - copies of clients 3, 2, 1 and 0 (slots 66 to 69), start to end
     - 28, 28, 46 and 41 core cycles; the old reads of clients 3 and 2 passed their pairs during client 1's copy, and client 1's old read and client 0's fetch during client 0's
   * - client 0's old read (slot 69) in the exit register
     - 22 core cycles waiting for its copy
   * - client 2's read (slot 70) checked
     - 279.4 ns after its slot start; client 1's read (slot 71) had written two entries on every lane
   * - client 2's read, last beat at the port
     - 354.4 ns after its slot start, against the bench's bound of 290.0 ns
   * - client 1's read
     - beat 0 with ``rsp_error``; ``fault_framing`` set

120 runs of random traffic and tables at 7.142 and 7.5 ns waited at most 16 cycles. One of them
(table R 3 1 3 1 2 0 2, strobe phase 19 ns, 7.5 ns) ended with the reference model's "no read
window was seen for the read slot" on a client read, on this RTL and on the mended one alike; it
was not analysed.

Test
----

The copy-wait case of ``test=rmw`` queues byte-masked writes on every client, with reads of other
bursts on clients 1 and 2 and full writes on client 0, under 3 2 1 0 2 1 0 3 R S at 7.5 ns and
strobe phases of 2.5 and 0.5 ns. It checks every client read against its return bound and its
data, that four old reads ran in consecutive slots, and that no fault bit is set. Commit 6ce69ef
ran it first as ``test=copy_wait`` in a copy of its own, where the RTL before the mend failed it
with 30 errors: at each phase seven client reads 353.7 and 356.2 ns after their slot starts
against 285.0 and 290.0 ns, fourteen beats 0 with ``rsp_error``, and ``STATUS`` 0x00000238 after
the traffic.

Mend
----

A copy now reads its eight words in consecutive cycles into a queue of four words in front of the
merge SRAM, so old pairs that hold the merge SRAM port cost it only the cycles they hold it, and a
copy read comes first at the client SRAM, so no fetch delays it. The client's copy grant, now
always 1, is gone, and the read data path asserts that no old read finds its copy pending when its
entry is at the exit (``copy_done_before_old_read``). A copy ends 13 core cycles after
its start plus those cycles. Since any n consecutive slots hold at most (n + 4) / 2 old reads,
every copy ends at least 200 ns before its old read is checked at 7.5 ns (specification, Copy
timing), and no read waits for a read ahead of it. The planner, the read crossing and the slot use
are unchanged.

At commit 1525421, ``make fixes-bench`` passed its twelve runs in 131.7 s (``test=rmw`` 16.8 s, with
the copy-wait case), ``slot_use_pct`` 100 on the workload, the read return at most 294.0 ns with a
least margin of 5.0 ns. ``make fixes-test-faults`` with only
``tests/cases/fixes/copy_one_word_in_three.patch``, which puts the old copy back, failed
``test=rmw`` with 30 errors, the first a client read 353.1 ns after its slot start against 290.0
ns. In the probe's copy of the bench on the mended copy engine, copies took 12 to 16 core cycles
from start to end, and 120 runs of random traffic saw no wait beyond the one cycle of a head load.
The other test faults, the mutants, the layout and the sign-off command were not run on it. A clean
clone of 50f1fc2 with an empty home folder ran the test command (synthesis, placement,
equivalence, the early and floorplan checks and the sign-off command's lock, design, bench and
coverage on this RTL): ``ci: 6 passed, 0 failed`` in 3,139 s.

A first candidate planned an old read only while no copy was pending. It removed the wait, but a
review of it by a reviewer with no part in it showed that it idled the slot of every byte-masked
head that found a copy pending: ``test=workload`` moved a burst in 319 of its 320 client slots,
against the locked goal of 100%. It did not land.

A second review, of the copy engine, found no functional fault and no missed deadline by reading
and counting. It found that the assertion named in the specification was missing, that the stated
margin of a write-back to its push deadline left out the wait for room in the write-data FIFO (a
count gives 10 ns at 7.5 ns in the worst case, not 19 ``clk_mem`` cycles), that the reason why a
copy cannot delay a late fetch was not written down, that one slot range of the copy count was
wrong, that the bench's return bound does not show a read one cycle late at an even ``rd_close``,
that the queue's gates drove 68 registers each against the rule of eight, and that the constant
copy grant was dead logic. The assertion, the gates (one per byte), the grant and the documents
were mended before the runs below.

Documents
---------

Three counts in the specification were wrong besides the missing wait. ``rdone_toggle`` flips on
the first rising ``clk_mem`` edge at or after the window close, ceil(``rd_close`` / 2) x 10 ns,
not up to 10 ns after it. From the synchronizer's output to the check are four core cycles, not
three (the read-done is counted, the state leaves idle, then two cycles of wait), so the check
comes at most 7 core periods after the toggle, not 5. An old read passes each pair one cycle
later than a client read, after its strobe prefetch. The specification now gives the check at
most ceil(``rd_close`` / 2) x 10 ns + 7 core periods after the slot start (232.5 ns at
``rd_close`` 35 and 7.5 ns), at least 85 ns - 7 core periods (32.5 ns at 7.5 ns) before the next
read's first entry, and the last beat at most ceil(``rd_close`` / 2) x 10 ns + 17 core periods
after the slot start (301.4 ns at ``rd_close`` 35 and 140 MHz), for every read whatever the other
clients send. The testbench's bound, ``rd_close`` x 5 + 10 ns + 16 core periods, covers the case
of a synchronizer that resolves at the second edge, the only one a simulation shows, and is 2.1
ns below the late-synchronizer figure at an odd ``rd_close`` and 140 MHz. The interface's
``wr_ready`` pause grows from 10 to 16 core cycles, since a copy's eight reads can come beside a
fetch's.

Open
----

- The layout and sign-off of the mended RTL were not run (layout n4 and runs r24 and r25 are of
  the RTL before it).
- The testbench's return bound is 2.1 ns below the late-synchronizer figure at an odd
  ``rd_close`` and 140 MHz, which a simulation cannot show.
- No run measures the ``wr_ready`` pause.
