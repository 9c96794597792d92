Hornblende-DMC protocol models
==============================

Two Murphi models check the slot reservation and ordering rules of the
planner and the messages between the core and memory sides. They were written
and run before the planner's RTL, and the planner follows the rules they
passed. You run them with ``make model``, which installs the model checker
(Debian package ``rumur``) if it is missing, generates C, compiles it with
``-O2 -mcx16`` and runs it on 4 threads. ``make model-variants`` runs each
counterexample below again from ``model/variants.txt`` and fails unless every
variant ends in an error. Neither target is part of CI.

.. list-table:: Results (4 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - ``model/planner.m``
     - 3 clients, 2 bursts, queue depth 1, tables [0 1 0 2 S] and [0 1 2 R]
     - 16,230,600
     - 71,660,478
     - 65 s
     - no error
   * - ``model/link.m``
     - clients 0 and 1, command and write-data FIFOs of 2 entries, 3 read tags, tables [0 1 S R] and [0 S R], 2 resets after power-up
     - 44,269,676
     - 256,827,884
     - 100 s
     - no error

Planner model
-------------

The planner model steps one slot at a time. At each slot boundary it executes
slot t, announces and plans slot t + 2, and then learns the result of the read
executed in slot t - 1. An RMW read in slot k is therefore known after slot
k + 1 begins, its write-back can be planned at the earliest for slot k + 3,
and a scrub write-back at the earliest for slot k + 4. The model holds the two
planned slots, each client's queue head, its wait with the set of waiters
ahead of it, its pending RMW (burst, age, read done), and the scrub state
(idle, planned, executed, known, with stale and corrected flags). Requests
arrive at any time, and a commit switches the announcements from the first
table to the second at a frame start. The planner rules are those of the
microarchitecture document, section Planner, with the corrections below.

The model checks:

* ownership: at most one pending RMW per burst, and no access of any client
  executes between an RMW's read and its write-back
* data: a write-back never restores old bytes over a write that executed after
  its read, and a scrub write-back never overwrites data written after its
  read
* order: no access of a client executes while its own earlier write-back to
  the same burst is outstanding
* bounded progress: every write-back is planned within 5 slots of its read,
  and no head waits more than 28 slots from its first refusal

Data is kept as one flag per open RMW and per scrub read, set when a write to
the same burst executes after the read. Because slots execute one at a time,
the execution order is itself a serial order, and a reference value per burst
differs from the stored value exactly when such a flag is set. The flag
replaces the value to keep the state space small.

The wait bound is the specification's head bound H_c (section Hazards and
ordering) less the 2 + G_c slots before the head is first refused, which is 28
slots for every client of both tables and the change between them. The longest
wait the model reaches is 17 slots: the check fails at a bound of 16 and
passes at 17. A run with the table [0 1 1 0 2 S], where client 1 owns two
adjacent slots, also stayed within the bound (29 slots for client 0).

Link model
----------

The link model interleaves the two clock domains. The memory side steps
through the slot phases: the decision at m = 14 for the next slot, and the
slot start, which executes the decided slot, toggles the read return of the
previous slot and announces slot s + 2. The core side takes announcements and
read returns, writes descriptors, write-data entries and read tags, and runs
the WAIT_DOWN, WAIT_UP and UP states of the link. Each FIFO side's pointer and
its synchronized copy at the other side are state, and each synchronizer
output (write pointer, read pointer, ``core_alive``, ``mem_up``, the core
reset, ``client_busy`` and ``CLIENT_ENABLE``) changes in a rule of its own.
The core and memory resets are independent events, asserted at any point and
released after their minimum length. A commit to a table without client 1
follows a write that disables that client.

A message that a state does not expect is an error:

* a FIFO count above its depth at the memory side, or a push into a full FIFO
* a stale FIFO entry at the head (popped before, or left from before a reset)
* a descriptor of another owner than the announced one
* a missing descriptor or missing write data for a slot that the memory side
  expects
* a lost or repeated announcement while the link is up
* a read tag that is neither answered nor aged out within 5 slots, or more
  than 3 tags outstanding
* a slot executed from another table than it was announced from, and a commit
  applied while the client that it removes still has work

Timing assumptions
~~~~~~~~~~~~~~~~~~

The model has no clock, so the facts below, which rest on the clock rates,
are written into its rule guards. The bench must hold them.

* The core side takes every announcement and read return, and its copies of
  ``mem_up``, the read pointers and ``CLIENT_ENABLE`` settle, before the
  memory side's next step (22 core cycles per slot).
* The write pointers, ``core_alive`` and the core reset reach the memory side
  before its next decision, except in the slot in which a core reset is
  asserted, where the decision can see any mix of old and new values.
* A core reset ends only after the memory side has seen it, and a memory
  reset's initialization lasts until every core-side copy has settled.
* ``mem_up`` rises only after the core side has seen it low.
* A commit reaches the memory side after the enable and busy levels have
  crossed.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model carries one write-data entry per write slot instead of four, a
sequence number modulo 8 with a tag age limit of 4 instead of modulo 64 and 6,
FIFO depths of 2, and two resets after power-up. Client 0 chooses an idle,
read or write descriptor for each of its slots, the scrubber always reads, and
client 1 writes when it has work. The RMW and scrub decisions are not part of
it (the planner model checks them), and the lane FIFOs and read framing are
replaced by one read return per executed read.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1

   * - model
     - counterexample
     - rule now
   * - planner
     - Clients 0 and 1 both read burst 0 while client 0's own RMW of it is pending. Both wait and both hold a reservation, so after the write-back each blocks the other and neither is ever planned (variant ``planner_shared_reservation``).
     - Waiters on one burst are served in the order in which they were first refused. The planner keeps, for each waiting client, the set of clients that were already waiting on the same burst.
   * - planner
     - A scrub read finds a corrected beat, and a client read of that burst waits for the scrub write-back. A commit then removes the scrub slot, so the write-back is never planned and the client waits without bound (variant ``planner_scrub_blocks``).
     - A client never waits for the scrubber. A client write planned to the scrub's burst makes the scrub result stale instead.
   * - planner
     - Without the pending write-back check, a second client starts an RMW of a burst whose first RMW is open (variant ``planner_no_pending_check``).
     - Kept as stated.
   * - planner
     - Without the stale rule, a client write planned between a scrub read and its write-back is overwritten by the scrub write-back (variant ``planner_no_stale``).
     - Kept as stated.
   * - link
     - A core reset clears the command FIFO's write pointer. The memory side's copy of the pointer changes before its copy of ``core_alive`` falls, and the decision at m = 14 counts three entries in a FIFO of two (variant ``link_pointer_first``).
     - The memory side sees a pointer change no earlier than the fall of ``core_alive``, because its level passes one more register than the ``core_alive`` synchronizer.
   * - link
     - After a core reset alone, the core's copy of ``mem_up`` starts at 0. WAIT_DOWN passes at once, the link comes up before the memory side has pulsed ``mem_xrst_n``, and descriptors pushed then overflow the FIFO that the pulse has not yet emptied (variant ``link_mem_up_copy_zero``).
     - The core's copy of ``mem_up`` starts at 1 after a reset.
   * - link
     - The memory side marked a slot expected when it was announced, and a core reset before the decision left it missing.
     - A slot is expected only if the link stays up from the slot before its announcement to its decision. A fall of the synchronized ``core_alive`` clears every expected mark.
   * - link
     - After a memory reset, the core copy of ``ann_toggle`` still held 1 while the memory side restarted at 0, and the link could come up before the copy had followed.
     - Initialization lasts 200 us, far longer than the copy takes. This is a timing assumption, not a rule.

The first two planner rules were also found by the second review of the plan,
and the specification now states them. The link rows match the memory side's
RTL as built. Of the other ways to close the pointer race, resetting the core
halves only with the memory side's deferred pulse also passes the model.

Planner RTL
-----------

``rtl/dmc_planner.v`` follows the planner model rule for rule. It handles one
announcement in three registered steps after the synchronized toggle changes:
it selects the client head or due write-back and the address to compare, it
compares that address with every pending write-back, every waiting head and
the reserved scrub burst, and it decides and pushes the descriptor together
with its tag, fetch and copy. A new scrub read is pushed two cycles after the
decision, so that a skip has advanced the scrub address first. Each client
keeps a pending RMW (valid, burst, ``seq`` of its read), a wait (valid, burst)
and the set of clients that were already waiting on the same burst when it
started to wait.

That set replaces the wait stamp of the microarchitecture document. A stamp
of 6-bit slot sequence numbers orders two waits correctly only while they
start fewer than 32 slots apart, and a wait can last longer (the head bound
of client 1 in the specification's example table is 68 slots). The set is
exact for any length. The scrub skip advances past one burst with a pending
write-back and reads the next one without a further check, because the stale
rule covers a read of a burst whose write-back is planned later.

Testbench scenarios
-------------------

Each counterexample above is a scenario for the top-level testbench. Every one
ends with the DRAM contents and responses checked against the reference model,
with no ``fault_skip``.

1. Shared reservation. Use the table 0 1 I 0 R S 2 3. Client 0 makes a
   byte-masked write to burst X. While its write-back is pending, client 1
   reads X and client 2 makes a byte-masked write to X, in that order, and
   then client 0 reads X. Client 1 must be served before client 2, and client
   2 before client 0's read. Each latency must stay within H_c of the
   specification.
2. Scrub write-back and table change. Inject a single-bit error into burst X,
   and let the scrubber read X. Before its write-back slot, make client 0 read
   X and commit a table without a scrub slot. Client 0's read must be planned
   in its next own slot, and it must return the corrected data.
3. Write between scrub read and write-back. Inject a single-bit error into
   burst X. After the scrub read of X, make client 0 write X in full before
   the next scrub slot. X must read back as client 0's data.
4. Core reset at the decision point. With a descriptor and write data in
   flight, assert ``core_rst_n`` in each core cycle from 4 cycles before to 4
   cycles after m = 14 of the slot. No slot may run with an entry of another
   slot, and the memory side must keep refreshing.
5. Short core reset. Assert ``core_rst_n`` alone for its minimum length in
   mid-traffic, in each core cycle of a slot. The link must come up again
   only after the memory side's reset pulse, and the first access after it
   must complete.
6. Memory reset before the link is up. Assert ``mem_rst_n`` while the core
   side is in WAIT_UP, then release it. No announcement may be planned before
   ``STATUS.link_up`` is 1.
