# Hornblende-DMC

Hornblende-DMC is the single-channel, fixed-latency ECC controller for mobile
DDR devices of a railway signaling safety SoC, built as one flat block
(`hornblende_dmc`) in IHP SG13G2. Four clients and an APB port run on a
140 MHz core clock. A fixed frame of closed-page slots moves one 64-byte
burst per eight-ck slot over nine byte lanes (64 data, 8 check) at 100 Mb/s
per pin, so every client has a worst-case latency that follows from the slot
table alone. Every returned codeword is corrected by a (72,64) SEC-DED code,
byte-masked writes become read-modify-writes in a fixed two-slot pattern, and a
scrubber walks the array. Six 256x64 SRAMs buffer write data and the bursts
being merged or scrubbed. Release 1.4 is the current design at 140 MHz;
release 2.0 is the 160 MHz grade and release 3.0 a smaller derivative with
six 64x64 SRAMs (below).

![layout](doc/layout.png)

The layout of release 1.4 with the copy engine (run r27, layout n5, the sources of commit efe90c6, before the window gate step; not signed off), drawn from its DEF
by `make fixes-picture` (`flow/picture.py`). The six SRAMs stand in two
columns of three rows on either side of the central spine, pin edges dark,
and each has its read capture region along its pin edge (the thin boxes).
The nine lane fences and the command fence sit along the bottom edge, under
their pins, with the command generator's logic above them, and the APB
registers' region is at the top left. The 40 spare clusters are violet. Cells
are coloured by the unit they belong to, and the clock trees are drawn over
them: clk_core enters at the top, its root in the spine; clk_mem enters under
the command fence and stays in the bottom band; each lane's read strobe tree
stays by its own pins. Earlier layouts: `doc/layout_2_0.png` (release 2.0, run r15), `doc/layout_1_3.png` (release 1.3),
`doc/layout_3_0.png` (release 3.0, run r16).

## Status

Release 1.4, the design at 140 MHz with the port defects of releases 1.3 and
1.4 mended, is **not signed off**. Its RTL (`fixes/rtl.patch`) includes the
copy engine of record r26: a copy reads its words in consecutive cycles into
a four-word queue in front of the merge SRAM and comes first at the client
SRAM, so no old read waits in the read crossing for its copy and every read
returns within the specification's bound. Its layout is n5.

`make signoff SIGNOFF_FLAGS=--record` on an empty `build/` (run r27, 8
threads, the sources of commit efe90c6, layout n5 built from synthesis)
ended `SIGNOFF FAIL hornblende_dmc_fixes (not signed off): 26 passed; failed:
mutants, slack, goals`. Each miss is a row of `signoff/pending`:

- `slack`: setup -0.058 ns at the slow corner on five paths of lane 8 from a
  read window copy to an entry mark, under the copies' 1.2 ns bound. The
  lane's window gate stood 166 um from its placed site after the tree stage
  (row `fixes-slack`). Commit 5257a43 adds a step to the ECO stage that moves
  such a gate back beside its pins; on n5's routed database (trial w2,
  record r27) the checks `slack`, `electrical`, `clocks`, `routing`, `antenna`
  and `lvs` of the sign-off command passed (setup +0.018 ns, hold +0.028 ns),
  but `make signoff` has not judged a layout with it.
- `goals`: 39,129 placed cells against 38,500 (row `fixes-cells`); the copy
  engine adds 468 cells in synthesis, and the layout 588 more than on n4.
- `mutants`: 25 of 30 caught against 26 needed, the same five survivors as
  on the RTL before the copy engine; the control draw 18 of 20 (row
  `fixes-mutants`).
- The own checks failed `clk_mem` skew, 0.701 ns against 0.5 ns at the slow
  corner (row `fixes-clk-mem`); the other nine passed.
- The test faults: 13 of 16 caught as expected (row `fixes-test-faults`).

Every other check passed on n5: hold +0.025 ns, power 23.076 mW, `equiv`,
`rtl`, `gatesim`, `bench` (every client read's last beat at most 294.3 ns
after its slot start, least margin 5.0 ns), `coverage`, `crossings`, `drc`,
`lvs`, `antenna`, `routing`, `ir`, `clocks`, and the views' read-back and the
abstract against release 1.0's. The table below gives every figure.

A clean clone of c052431 with an empty home folder ran the test command
(`.ci/run`) beside the trials of record r27: `ci: 6 passed, 0 failed` in
3,550 s. The later commits change the ECO stage, which the test command does
not run, and the documents.

Layout n4 (runs r24 and r25, commit 169d8b6, rebuilt at commit 743089c) is
the last finished layout that met every target but the mutants. It does not
carry the copy engine: under 3 2 1 0 2 1 0 3 R S at 7.5 ns its RTL returns a
read late and the next one with `rsp_error` (record r26), so it is not a
layout to hand off.

Release 2.0, the 160 MHz grade, stays signed off at commit fbbc419 (run r15;
`make signoff` at that commit rebuilds and judges it), with release 1.3's
port defects and a delivered SDC that reads its core period from the
environment. The grade on release 1.4's RTL (release 2.1, `make
signoff-2.1`) is not signed off: its first layout, trial g21, missed setup by
0.614 ns on 18 old-burst SRAM reads at 6.25 ns, and the grade was not run
again. `make signoff-2.1` and `make signoff-3.0` build from release 1.4's
current sources, copy engine included, but their last layouts (g21, r16,
r18) were built from earlier release 1.4 or 1.3 RTL and carry the defects
mended in runs r21 and r24 and in record r26 (the drifted window, the late close,
the client stop race, the reset assertion, the write-back lost behind other
clients' copies, the burst windows' margins, the read return's extra cycle,
and the old read that waits in the read crossing for its copy); they were
not rebuilt.

Release 3.0, the derivative with six 64x64 SRAMs, is not signed off (below).
Releases 1.3 (run r13, commit 1c53cae), 1.2 and 1.1 stay signed off at their
commits, with release 1.3's port defects.

## Release 1.4

Release 1.4 is release 1.3's function with fourteen defects at its ports and
in its hand-off mended, each at its cause (records r19, r21, r24 and r26):

| defect of release 1.3 | mend | test |
|---|---|---|
| a strobe pulse cut by the read window passed the framing check, so a read could return a wrong beat with good ECC and a scrub could write it back | each lane holds copies of the two read window registers and marks every entry whose strobe edges the window framed; an unmarked entry fails the read | `strobe`: close and open cuts for a client, RMW and scrub read, and one late lane at a time |
| a client enabled while the active table gave it no slot accepted requests that never ran | the memory side passes the clients that the active table gives a slot, and a client outside it keeps `req_ready` at 0 | `commit`: after `presetn` and after a `CLIENT_ENABLE` write |
| a memory reset while a write waited for its fetch locked the client out | the dropped entry itself is released | `reset_mem` |
| a memory reset that cut a write's beats could answer it with eight error beats | a write never shows the read kind to the drain | `reset_mem` |
| the memory reset reached about ninety core registers between clock edges through the link flag | the memory domain's reset enters `clk_core` through a synchronizer, and the ports' close reaches one request and one beat register a client | `make fixes-reset-reach`: 27 registers reached, all listed, against 328 (321 not allowed) in release 1.3 |
| scrub reads were compared with pending write-backs at the wrong address | the address read is compared, and such a slot is idle | `collide` and `scrub` |
| the 160 MHz grade's delivered SDC read its core period from the environment | the views write the values; the read-back runs without the variables | views self-test, fifth case |
| a window that the strobe phase had drifted past lost a pulse at one edge and let a floating pulse in at the other, with four marked entries; the first burst windows left about 1 ns at each end of the phase range | each lane also marks an entry by fixed burst windows of the read slot, rising edge 75 to 165 ns and falling edge 85 to 175 ns after m = 0, 5 ns from every driven edge, and a commit refuses `rd_open` above 17 | `strobe`: the drift cases for a client and a scrub read, and one lane's floating pulse before the tail window at every entry of every lane; `commit`: `rd_open` 18 to 20 refused; `make own-burst-windows` on the layout |
| with a late `rd_close` the next read's first entry could replace a read's entry before the check took it; its first mend, a confirm of the check, made every read a core cycle later | a commit refuses `rd_close` above 35, so the check gathers every entry at least 85 ns - 7 core periods (32.5 ns at 7.5 ns) before the next read writes one, and the confirm is gone | `commit`: `rd_close` 36 and 43 refused; every run: each client read's last beat within `rd_close` x 5 + 10 ns + 16 core periods |
| a byte-masked write whose old read waited behind other clients' copies missed its write-back slot k + 3 and was lost | the write-back takes the first own slot at or after k + 4 whose planning finds its copy done, and the copies run in planning order | `rmw`: old reads in consecutive slots under 3 2 1 0 R S 0 I, under 2 1 0 R S 0 3 I at 7.5 ns, and across a commit |
| an old read waited in the read crossing for its copy behind other clients' copies, slowed by merges and fetches, so the read in the slot after was checked after the read behind it had written its first entries: it came back late and the next one with `rsp_error` | a copy reads its words in consecutive cycles into a four-word queue in front of the merge SRAM, and a copy read comes first at the client SRAM, so every copy ends at least 200 ns before its old read is checked and no read waits for the one ahead | `rmw`: the copy-wait case under 3 2 1 0 2 1 0 3 R S at 7.5 ns, with reads of other bursts and client 0's full writes (record r26) |
| a client could take a request that had no slot when a `CLIENT_ENABLE` write followed a commit closely | the core side acknowledges the stop and the drained queue (`client_held`), and the commit waits for it | `commit`, and 12 trials with a synchronizer's first stage one edge late in `make fixes-inside-bench` |
| `push_only_when_space` fired between a memory reset and the reset of the FIFO's core half | that assertion and the planner's `cmd_room` are qualified by `port_open` | the reset runs in `make fixes-inside-bench` |

The reference model also holds the read return at a memory reset to its
rule: at most 7 beats with data within 7 core cycles of the assertion, every
later beat with `rsp_error` (interface, Resets).

`test=reset_apb` sets `fault_framing`, `error_uncorrectable` and
`error_corrected` (a strobe fault and single and double bit errors) before an
APB reset alone, and reads them in `STATUS` 10 `pclk` cycles and 2 us after
it, since the interface keeps them through `presetn` (interface, Resets). It
fails on a fault-clear request that the APB reset sets instead of clears
(`tests/cases/fixes/clear_request_set_at_reset.patch`), which every earlier
run passed. The same one-line change made in `rtl/dmc_apb_regs.v` (line 378)
of a clean clone of 752b993 fails the test command's sign-off step
(`make ci-signoff`: `bench` and `coverage` fail on `test=reset_apb`, STATUS
0x00000030 after the APB reset).

The tests that reach inside the design (a synchronizer forced late, the
FIFO's pushes found at a memory reset) are in `fixes/tb_inside.patch` and run
in a copy of their own (`make fixes-inside-bench`, faults in
`tests/cases/fixes_inside`), since the sign-off bench may not reach inside the
design.

Make copies release 1.3's patched sources (release 1.1's with the patches of
releases 1.2 and 1.3) to `build/fixes/src`, applies `fixes/rtl.patch` and
`fixes/tb.patch`, and runs the whole flow there from synthesis at 7.142 ns,
with release 1.2's spare clusters placed before global routing and the 160
MHz grade's closure steps (`flow/settings_160.tcl` after release 1.1's
settings). Those settings keep `scan_en`'s planned tree from the repairs, and
the ECO stage first makes and routes the clock edits of `flow/clock_eco.tcl`
on the routed database (each read window copy clocked before its window
register, each read lane's shift clock delay kept, removed or replaced by a
buffer of its own, whichever keeps the lane inside `clk_mem`'s range, and the
buffers of `clk_core`'s latest registers sized up to its goals; records r22
and r24), then repairs it in rounds that route, extract and undo a round that
loses (`tools/routed_repair.tcl`), then repairs capacitance with the flow's
margin and runs the rounds once more. Its configuration is `signoff/hornblende_dmc_fixes.toml` at the
140 MHz limits, with the crossings of the new registers in
`signoff/hornblende_dmc_fixes_crossings.toml`. The outline, pins, pin order
and supply straps are release 1.0's, and its abstract equals release 1.0's.
Each test is run on the design with its defect put back (`tests/cases/fixes`,
`make fixes-test-faults`): in run r27, 13 of the 16 faults failed as they
expect, `test=reset_mem` passed on `read_return_cut_late.patch`, and two
others failed by another check than the one they name (row
`fixes-test-faults`). The changed runs fail on release 1.3's RTL (`make
fixes-before`).

| target | limit | release 1.3 (r13) | release 1.4, layout n4 (r24), RTL before the copy engine | release 1.4, layout n5 (r27) |
|---|---|---|---|---|
| setup, func, slow / typ / fast | 0 ns | +0.348 / +0.384 / +0.385 ns | +0.012 / +0.295 / +0.333 ns | **-0.058** / +0.313 / +0.345 ns |
| setup, shift, slow | 0 ns | +2.442 ns | +2.521 ns | +2.276 ns |
| hold, func, slow / typ / fast | 0 ns | +0.244 / +0.154 / +0.099 ns | +0.181 / +0.109 / +0.049 ns | +0.135 / +0.085 / +0.025 ns |
| `clk_core` insertion, skew (slow) | 2.7 ns, 0.6 ns | 2.322, 0.517 ns | 2.653, 0.575 ns | 2.032, 0.537 ns |
| `clk_mem` insertion, skew (slow) | 2.7 ns, 0.5 ns | 1.665, 0.383 ns | 1.749, 0.455 ns func and shift | 2.136, **0.701** ns func and shift |
| `dqs_rd` insertion, skew within a lane (slow) | 1.0 ns, 0.2 ns | 0.866, 0.184 ns | 0.846 (lane 4), 0.052 ns | 0.929, 0.113 ns |
| write DQ/DM offset against DQS, slow and fast | ±1.0 ns | -0.785 to +0.801 ns | -0.806 to +0.836 ns | -0.830 to +0.803 ns |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles | 4 cycles (384 beats) | 4 cycles (384 beats) |
| read's last beat at the port after its slot starts (bench, every client read) | ceil(`rd_close` / 2) x 10 ns + 17 core periods (301.4 ns at `rd_close` 35); the bench checks `rd_close` x 5 + 10 ns + 16 core periods | not checked | at most 294.2 ns, least margin 5.0 ns; a read behind an old read that waited for its copy took **356.2 ns against 290.0 ns** on this RTL (record r26) | at most 294.3 ns, least margin 5.0 ns |
| static IR drop | 3% | 0.100% / 0.086% | 0.060% (worst rail) | 0.069% (worst rail) |
| current density against the LEF's DC limits | 100% | 38.4% | 16.3% | 24.6% |
| power on the workload, typical | 25.0 mW | 22.288 mW | 23.748 mW (clock 10.21, sequential 9.74, combinational 2.42, SRAMs 1.38) | 23.076 mW (clock 9.99, sequential 9.79, combinational 1.96, SRAMs 1.34) |
| placed cells, with the spares | 38,500 | 37,948 | 38,073 (synthesized 27,602) | **39,129** (synthesized 28,070) |
| coverage, lines and branches; mutants all and control | 90%; 85% and 70% | 98.3%, 97.5%; 27/30, 19/20 | 98.5%, 97.8%; **83.3%** (25/30), 95% (19/20) | 98.5%, 97.8%; **83.3%** (25/30), 90% (18/20) |
| read window copies against the strobe edge a window change makes (`make own-window-race`, SoC gate taken as 0), slow / fast | above 0 | no copies | +0.076 / +0.012 ns | above 0, least +0.005 ns |
| burst windows against the strobe edges at both ends of the phase range (`make own-burst-windows`, SoC strobe path 0 to 2.5 ns), slow / fast | above 0 | no copies | +2.631 / +2.472 ns | least +2.141 ns |
| `dram_rd_en` hold at the port (fast) | above 0 | +0.168 ns | +0.099 ns | +0.344 ns |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| views' read-back, abstract against release 1.0 | 25 ps, equal | 16 ps, equal | passed, equal (999 pins, 1,052 shapes) | passed, equal (999 pins, 1,052 shapes) |

Bold figures miss. The r27 figures are those of run r27 (sign-off command and
own checks on its extraction, commit efe90c6, layout n5); the r24 figures
those of run r24 (commit 169d8b6, layout n4), on the RTL before the copy
engine. The own check of the window copies' race gives its least margin over
both corners, +0.005 ns, and that of the burst windows its least over the
windows' ends and both corners, +2.141 ns.

The clock ECO of records r22 and r24 (`flow/clock_eco.tcl`) runs in the ECO
stage of layout n5 as it did on n4. From commit 5257a43 the ECO stage first
runs the window gate step (`flow/window_gates.tcl`, trial w2 of record r27),
so `make signoff` at this commit builds n5 with that step, a layout that the
whole sign-off has not judged; the figures above are of run r27 at commit
efe90c6, before it.

The ECO stages of releases 1.2 and 1.3 (`flow/functional_eco.tcl`,
`flow/metal_eco.tcl`, with `eco/` and `metal_eco/` and their start digests)
are not used by release 1.4's layout. They stay in the tree, outside `make
signoff` and CI: they ran in runs r11 (commit ad338ed) and r13 (commit
1c53cae), and `make signoff-1.2` and `make signoff-1.3` still run them.

Open for release 1.4 (records r21, r22, r24, r26 and r27). Run r27 misses
setup in lane 8, the placed-cell goal, `clk_mem` skew, the mutants' bar and
three test faults (Status; rows `fixes-slack`, `fixes-cells`,
`fixes-clk-mem`, `fixes-mutants`, `fixes-test-faults`). `signoff/pending`
also keeps the rows on the read data path's `tags_empty` survivor
(`eco-test-faults`, `tags-empty-proof`), whose RTL release 1.4 shares; the
mutant draws of runs r22 to r27 left it alive.

- No run measures a write's `wr_ready` pause, which the copy engine lengthens
  to at most 16 core cycles (interface, Client ports).
- The window copies' race holds +0.005 ns on layout n5, with the SoC's
  gate, pads and board taken as no delay.
- No run checks `fault_skip` across an APB reset: it is held on the memory
  side and no run may set it (assertion `slot_not_skipped`), so the part of
  the fault-clear fault above that clears it there is not shown by any run.
- The write-back's condition on its copy and the copies' planning order have
  no test that fails without them: no run was seen to leave a copy running at
  the planning of k + 4. That the condition is enough when a copy finishes
  just then rests on the stated cycle counts (specification, Write-back slot),
  and the planner model still plans the write-back at k + 3, with no copy in
  its rule. The model's slot check of a write-back is skipped across a table
  commit, where only the check against a write-back before k + 4 holds.
- The read return bound is checked on client reads only, not on RMW and
  scrub reads.
- The burst window check takes the SoC's strobe path as 0 to 2.5 ns, the half
  step that the integration notes leave the strobe gate, not a figure of the
  SoC.
- The clock ECO judges `clk_core` on the flow's extraction, with goals (2.55
  and 0.54 ns) set below the limits by what the sign-off's slow extraction
  added on this layout's tree. It predicts each lane's shift clock from the
  functional session; only the own check in shift mode judges the result.
- The write lanes' launch-buffer balance of the tree step moved no buffer on
  this layout, so it is untested on a layout that needs it (record r21).
- The acknowledgement's slot term in `client_held` has no test that fails
  without it (`tests/cases/fixes_open/busy_without_stop.patch`): with each
  synchronizer at most one edge late, the commit's eight-cycle check lets the
  busy level alone arrive in time. For the same reason the sign-off
  command's draw left client 0's direct `queue_busy` term alive (survivor 14
  of run r22, `tests/cases/fixes_open/queue_busy_direct_term.patch`), judged
  equivalent by reasoning, not proof (specification, Mutants judged
  equivalent).
- The strobe run's floating pulse reaches every entry of every lane through
  the pointer re-base after a failed read; no check in the bench asserts
  that it did, which was read from the logs of seeds 1 to 3. Each such read
  puts a floating pulse and a lost driven pulse on the same lane, since a
  window edge cannot take one lane's pulse alone.
- A glitch on the driven strobe together with a lost pulse on the same lane
  of one read, both away from the window edges, passes the framing check.
- The reference model does not settle after a commit between two tables of
  the same length with the refresh slot in the same place made with no client
  traffic running, and the run then ends with traffic that did not drain; the
  runs order their tables so that each commit moves the refresh slot.
- The read return check at a memory reset judges one placement of the reset
  in one read; a cut 1 or 2 cycles late would pass it. The reset reach check
  reads the RTL, not the netlist, and the reasons in its allowed list are
  reasoned.
- The guards of the late-lane and gap cases themselves were not seen to fail
  on a bad input.
- The mends were not put through the design review; `doc/design_review.rst`
  has no case for them. Only the copy engine of record r26 was read by a
  reviewer with no part in it, and its findings are in that record.

## Release 3.0

Release 3.0 is the 140 MHz function with the six 256x64 SRAMs
replaced by `RM_IHPSG13_1P_64x64_c2_bm_bist`, in an outline of its own at 53%
utilization and 1.6:1: a die of 1,681.44 x 1,050.84 um, 75% of release 1.0's.
The block never addresses more than 64 words of an SRAM at `QUEUE_DEPTH` 4 to
8 (the specification's derivative section shows each address source), so the
function does not change. Make copies release 1.4's patched sources to
`build/s64/src` (release 1.3's until commit 1d0a79b, so runs r16 and r18 judged
release 1.3's function), applies `s64/rtl.patch` (the 64-word wrapper, which asserts
that the dropped address bits are 0, and an elaboration check of the queue
depth) and runs the whole flow there with `flow/settings_s64.tcl` read after
release 1.1's and the derivative's floorplan script. The level is
`hornblende_dmc_s64` (`signoff/hornblende_dmc_s64.toml`, with its locked
limits); the module keeps its name and every port. `make signoff-3.0` builds
and judges it.

The SRAMs stand in one central column with a 430 um corridor on each side,
the merge SRAM at the bottom with its pins down onto the bottom band, and the
old-burst and client SRAMs facing each other across two 83 um channels, whose
height follows from the 138 signals that leave each SRAM (202 for the merge
SRAM). Pins keep their names, layers, edges and order at a pitch of 1.92 um
(top and bottom) and 1.68 um (sides). Record r16 gives the trials, each with
the cause that it answered: the channels kept free of placement, the
write-data FIFO's read logic released from the command region (global route
from 3,528 tracks of overflow to none), read capture regions along each pin
edge, and a string of clock tree fixes.

What passed and what did not, from run r16 (`make signoff SIGNOFF_FLAGS=--record`
on a clean clone of 0de2524, empty `build/`, 8 threads):

- Release 1.1's rebuild equals run r09's final DEF, and the start check's bad
  input was caught.
- The sign-off command: 25 passed, among them `goals` (placed cells 37,993 of
  at most 38,500 with the 320 spares; power 22.123 mW of at most 25.0; die
  1,766,924 um2 of at most 1,795,000; aspect 1.6001), `slack` (setup +0.292 ns
  slow, hold +0.058 ns worst), `bench` (all twelve runs with the 64x64 model),
  `coverage`, `mutants`, `equiv`, `gatesim`, `lvs`, `ir` (0.131%), `power`,
  `routing` and `antenna`. Failed: `clocks` (205.7 ps of clock slew at the
  typical corner on 12 registers that the balance had moved, limit 150 ps),
  `electrical` (five merge SRAM `A_BM` pins at 0.42 ns at the fast corner,
  their tie legalized 190 um away, limit 0.38 ns) and `drc` (8 M1.e results
  at the top edges of the mirrored SRAMs, not traced).
- Own checks: scan shift, reset, latency (4 core cycles) and the lane offsets
  (-0.761 to +0.789 ns) passed; the clock check failed (`clk_core` insertion
  3.270 ns and skew 1.399 ns at the slow corner, `clk_mem` skew 0.553 ns,
  lane 8's strobe insertion 1.116 ns). The views' read-back stopped on seven
  clock buffers left without loads, so the abstract was not compared.
- `signoff run --release` was not run.

The RTL checks ran apart from the sign-off command too: `make s64-bench`
passed all twelve runs with the 64x64 model at 7.142 ns, `make s64-test-faults`
caught both release 3.0 faults (a wrong address slice on its data, a set
dropped address bit on the wrapper's assertion alone) and failed on a
harmless patch, and `make s64-depth-check` built depth 8 and stopped at 9 and
16 in synthesis and in the bench's simulator. CI ran on release 3.0 (design
review, case 39) until commit 1d0a79b moved it to release 1.4: a clean clone at 706bede passed `.ci/run`, 7 of 7 steps, in
1,492 s with 4 threads, beside an 8-thread layout run rather than alone; that
is inside the 25 minutes and over the 20 minutes aimed at, since the
sign-off command's bench, coverage and mutants alone took 1,374 s of it. A
clean clone at 429e6e3, with an empty home folder, passed again, 7 of 7 in
1,621 s, beside the 16 threads of signing run r18.

| | release 1.3 at 140 MHz | release 3.0 at 140 MHz (run r16, not signed off) |
|---|---|---|
| commit, run | 1c53cae, r13 | 0de2524, r16 |
| verdict | SIGNOFF PASS, 29 passed | SIGNOFF FAIL, 25 passed; clocks, electrical, drc failed |
| SRAMs | six 256x64, 559,083 um2 | six 64x64, 302,935 um2 |
| die, core | 1,937.28 x 1,213.38 um, 1,917.12 x 1,190.70 um | 1,681.44 x 1,050.84 um, 1,661.28 x 1,028.16 um |
| cell area, synthesized | 606,243 um2 (release 1.1) | 604,369 um2 |
| setup, func, slow / typ / fast | +0.348 / +0.384 / +0.385 ns | +0.292 / +0.333 / +0.350 ns |
| hold, worst | +0.080 ns | +0.058 ns (shift, fast) |
| power on the workload, typical (limit 25.0 mW) | 22.288 mW | 22.123 mW (clock 8.61, sequential 9.78, combinational 2.63, SRAMs 1.11) |
| placed cells (limit 38,500 with spares) | 37,948 | 37,993 |
| `clk_core` insertion, skew (2.7, 0.6 ns) | 2.322, 0.517 ns | 3.270, 1.399 ns |
| `clk_mem` insertion, skew (2.7, 0.5 ns) | 1.665, 0.383 ns | 1.814, 0.553 ns |
| `dqs_rd` insertion, skew within a lane (1.0, 0.2 ns) | 0.866, 0.184 ns | 1.116 (lane 8), 0.174 ns |
| write DQ/DM offset against DQS (±1.0 ns) | -0.785 to +0.801 ns | -0.761 to +0.789 ns |
| read latency after the read crossing | 4 core cycles | 4 core cycles |
| static IR drop (3%) | 0.100% / 0.086% | 0.131% (worst rail) |
| DRC, LVS, antennas, routing | clean | 8 M1.e results; LVS, antennas and routing clean |

![layout 3.0](doc/layout_3_0.png)

The layout of run r16 (`make s64-picture`): the SRAM column with its capture
regions (thin boxes) along each pin edge, the command generator's region
below the merge SRAM's, the lane fences along the bottom edge and the 40
spare clusters in violet. `clk_core`'s trunks run round the column on both
sides.

Open for release 3.0, each in `signoff/pending` with its figure: the clock
targets (`s64-clk-core`, `s64-clk-mem`, `s64-dqs-rd`), the DRC results and the
release run. The eleven M1.e results of run r18 are traced (record r19): the
router laid long Metal1 wires 0.2 um above the top edge of each mirrored
SRAM, whose layout has wide Metal1 up to that edge while its abstract blocks
Metal1 as one rectangle. Commit fc358a1 keeps Metal1 routing 0.5 um off every
SRAM's top and bottom edge; on trial s64t4 a script of the deck's M1.e rule
around the SRAM edges then found none, against 7 before, but the whole deck
has not judged a layout with the fix. Design review cases 36 to 39 give each
case's outcome.

## Release 2.0

Release 2.0, the 160 MHz grade, is **signed off** at commit fbbc419 (run
r15); `make signoff` at that commit rebuilds and judges it. It carries release
1.3's port defects, which release 1.4 mends, and its delivered SDC reads the
core period and setup uncertainty from the environment. The grade on release
1.4's RTL is release 2.1 (`make signoff-2.1`, the same steps in `build/g160`);
its first layout, trial g21, missed setup by 0.614 ns on 18 old-burst SRAM
reads at 6.25 ns and was not closed (record r19, `signoff/pending`).

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit fbbc419,
with `build/` a new empty folder, rebuilt release 1.1's layout, whose final
DEF equals run r09's (the start check's bad input was caught), built the
grade's layout in `build/g160` and judged it (run r15, 8 threads, pinned by
the target):

| configuration | sign-off command | own checks | views' read-back, abstract |
|---|---|---|---|
| release 2.0, `signoff/hornblende_dmc_160.toml` | `SIGNOFF PASS hornblende_dmc_160: 28 passed` | 8 passed, 0 failed | PASS (worst 16.6 ps); abstract equal to release 1.0's (999 pins, 1,052 shapes, outline, supply pins) |

Every check of the sign-off command passed at 6.25 ns: `goals` (placed cells
38,042, at most 38,500; power 24.531 mW, at most 25.0 mW), setup +0.089 ns
and hold +0.086 ns over both modes and every corner, `clocks`, `electrical`,
`sdc`, `constrained`, `exceptions`, `equiv`, `rtl`, `gatesim`, `bench` (the
twelve runs at 6.25 ns), `coverage`, `mutants`, `ir`, `drc`, `lvs`, `antenna`
and `routing`. The own clock check passed every target of the requirements:
`clk_core` skew 0.506 ns, `clk_mem` skew 0.465 ns, read strobe insertion at
most 0.944 ns. `signoff run --only lock` passed in the project folder.
`signoff run --release` of the configuration on the same build ended in `SIGNOFF PASS hornblende_dmc_160: 29 passed` (`record` 24 of 24). A clean clone passed the test command (`.ci/run`, 7 of 7 steps) at fbbc419 in 1,760 s, with the release run going on beside it for most of that time, and again at a8dfc86, run alone, in 1,666 s, about 3 minutes over the 25 minutes aimed at (most of it the sign-off command's bench, coverage and mutants on the grade's configuration). Record r15 in `runs/` traces run r14's four
misses to their causes, gives the trials t5 to t8 and which miss each aimed
at, and the before-and-after tables. Every release 2.0 figure here comes from
run r15 at fbbc419; the commits after it hold the records and one review commit, which makes the command lead's buffer chain one procedure (checked to give the same chain on r14's tree; the flow was not rerun after it).

Open for release 2.0 and earlier, each written down in its place:

- The 160 MHz grade's SRAM read plan keeps two aims that the requirements'
  skew and setup leave unmet: no SRAM reaches 0.3 ns of clock lead (0.042 to
  0.220 ns), and the largest `A_DOUT` load is 35.8 to 52.5 fF against 10 fF.
  Every read meets setup (worst +0.089 ns, a merge SRAM read). Per-bit capture
  placement was not tried (`signoff/pending`; specification, 160 MHz grade).
- In the grade's layout the hold cells after the tree rose from r14's 542 to
  586, and global route's hold repair took setup to -1.106 ns on its
  estimates before the routed repair mended it; neither cause was read
  (record r15, Open after r15). The write offsets of lanes 5 and 7
  (+0.849 ns) stand 0.048 ns nearer the 1.0 ns bound than release 1.3's,
  not traced further.
- The grade's tree steps time both corners in one session, which misplaces
  arrivals behind a clock inversion; the late-only balance leaves clock
  inverters alone, but the median and strobe balances still read them
  (record r15).
- `tags_empty` (`dmc_rdata_path.v` line 63) is still the one mutant survivor
  that is not judged equivalent. Release 1.3's third attempt, an unbounded
  proof of the read return invariant (`make proof-tags-empty`, PDR and
  k-induction), is undecided, and the proof was not seen to fail on its bad
  input. Its 17 protocol assumptions pass as assertions in all twelve runs of
  `make proof-bench`, which is a copy of its own because the sign-off bench
  may not reach inside the design (`signoff/pending`; specification, Mutants
  judged equivalent).
- Release 1.2's late return in `test=strobe` still passes on its
  `tags_empty` fault (`make eco-test-faults`, 4 of 5; `signoff/pending`).
- The read strobe trees of releases 1.1 to 1.3 keep the thinnest margin:
  lane 5 skew 0.184 ns against 0.2 ns at the slow corner, held by the clock
  tree that releases 1.2 and 1.3 keep (record r10 tried a balance that was
  not adopted; release 2.0 balances each strobe, at most 0.094 ns).
- The synthesized netlist still holds uneven gate slices, down to one
  register (design review, case 3).
- The 39 spare flops left have their clock and reset on a tie-low cell. A
  metal fix that uses one must move both pins to real nets, as release 1.3
  did for `spare_32_flop0` (specification, Spare cells).

Release 2.0 is the 160 MHz speed grade: release 1.3's function (`LOCK`,
`STATUS.lock_refused` and everything before) with `clk_core` at 6.25 ns and
0.1875 ns of setup uncertainty, for SoCs whose core tree runs faster. It is a
new implementation, not an ECO: make copies release 1.3's patched sources to
`build/g160/src` (no grade patch in `grade160/` was needed) and runs the whole
flow there, from synthesis at 6.25 ns to fill, with the grade's settings
file `flow/settings_160.tcl` read after release 1.1's. Its configuration is
`signoff/hornblende_dmc_160.toml`, which includes the grade's locked limits.
Every other clock and budget, the pins, the outline and the supply straps are
release 1.3's, and its abstract equals release 1.0's.

The baseline through the tree at 6.25 ns failed on SRAM reads alone (267
endpoints, -0.565 ns). Record r14 traces the cause (an SRAM clocked after its
capture register, capture registers far from the pins, a clock root in an
SRAM column that made every clock 0.6 ns late) and the fixes: capture regions
along each SRAM's pin edge, the root in the spine, SRAM clocks aimed ahead of
their capture registers within the skew limit, and balances of the command
generator's `clk_mem` gates and of each read strobe's registers. Run r14 met
timing but missed four targets; record r15 closes them in a new layout of the
same RTL, each at its cause:

- `clk_core` skew (r14 0.631 ns): the heads more than 0.08 ns above the
  median come down, the first buffer below a late clock gate moves beside the
  gate, `clk_core`'s tree buffers on nets over 100 um are sized up (one had
  routed at twice its estimate), and the SRAMs are clocked 0.40 ns before
  the latest register on the estimates (0.55 ns in r14).
- `clk_mem` skew (r14 0.632 ns): the command leaves hang from the level of
  the tree that lands them about 0.24 ns after the write strobe launch
  registers, instead of the ck divider's own leaf, and the command
  generator's late gates get their first buffer beside them.
- `dqs_rd8` insertion (r14 1.028 ns): the strobe trees' buffers and clock
  inverters are sized up before the strobe balance, and the lane clock muxes
  and inverters are kept from the repair that had downsized the muxes.
- `placed_cells` (r14 38,687): global route leaves setup misses under 0.1 ns
  to the routed repair; in r14 its repair of 16 endpoints within 0.035 ns
  had added some 600 buffers across the design.

The specification (160 MHz grade) gives the SRAM read budget and each SRAM's
lead.

| | release 1.3 at 140 MHz | release 2.0 at 160 MHz |
|---|---|---|
| commit, run | 1c53cae, r13 | fbbc419, r15 |
| verdict | SIGNOFF PASS, 29 passed; release 30 passed | SIGNOFF PASS, 28 passed; release run 29 passed |
| `clk_core` period, setup uncertainty | 7.142 ns, 0.214 ns | 6.25 ns, 0.1875 ns |
| setup, func, slow / typ / fast | +0.348 / +0.384 / +0.385 ns | +0.089 / +0.289 / +0.334 ns |
| hold, worst (shift output hold, fast) | +0.080 ns | +0.086 ns |
| worst path | old-burst SRAM read | merge SRAM read (+0.089 ns) |
| power on the workload, typical (limit 25.0 mW) | 22.288 mW | 24.531 mW (clock 9.47, sequential 10.92, combinational 2.79, SRAMs 1.35) |
| placed cells (limit 38,500 with spares) | 37,948 | 38,042 |
| spares | 320, 9 used | 320 in 40 clusters, none used |
| `clk_core` insertion, skew (2.7, 0.6 ns) | 2.322, 0.517 ns | 2.292, 0.506 ns |
| `clk_mem` insertion, skew (2.7, 0.5 ns) | 1.665, 0.383 ns | 1.770, 0.465 ns |
| `pclk` insertion, skew | 1.179, 0.249 ns | 1.036, 0.181 ns |
| `dqs_rd` insertion, skew within a lane (1.0, 0.2 ns) | 0.866, 0.184 ns | 0.944 (lane 1; lane 8 0.903), 0.094 ns |
| write DQ/DM offset against DQS (±1.0 ns) | -0.785 to +0.801 ns | -0.787 to +0.849 ns |
| `dram_rd_en` re-timed hold, fast | +0.168 ns | +0.191 ns |
| read latency after the read crossing | 4 core cycles | 4 core cycles at 6.25 ns (384 beats) |
| static IR drop, VDD / VSS (3%) | 0.100% / 0.086% | 0.063% / 0.045% |
| current density against the LEF's limits | 38.4% | 17.0% |
| coverage, lines and branches; mutants all and control | 98.3%, 97.5%; 27/30, 19/20 | 98.3%, 97.5%; 27/30, 19/20 |
| DRC, LVS, antennas, routing | clean | clean |
| views' read-back; abstract against release 1.0 | 16 ps; equal | within 25 ps (worst 16.6 ps); equal |

Release 2.0's views are the same files as release 1.0's, under
`build/g160/views/`, written by `make g160-views`.

## Release 1.3


Release 1.3 is signed off. `make signoff SIGNOFF_FLAGS=--record` (now `make signoff-1.3`) on a clean
checkout of commit 1c53cae, with `build/` a new empty folder, rebuilt release
1.1's layout from synthesis and release 1.2's ECO layout on it, checked each
final DEF against its run's digest (r09's and r11's, equal), made the
metal-only ECO of release 1.3 on release 1.2's routed database, and judged it
(run r13, 8 threads, pinned by the target):

| configuration | sign-off command | own checks | views' read-back | test faults |
|---|---|---|---|---|
| release 1.3, `signoff/hornblende_dmc_metal.toml` | `SIGNOFF PASS hornblende_dmc_metal: 29 passed` | 8 passed, 0 failed | PASS | 6 of 6 caught |

`frozen` (ports, pins, pin order, outline, base layers and clock tree kept,
TopMetal1 and TopVia1 held), `equiv` and `rtl` passed. `signoff run --release` of the configuration on the same build ended in
`SIGNOFF PASS hornblende_dmc_metal: 30 passed` (`record` 24 of 24).
`signoff run --only lock` passed in the project folder, and `make
abstract-compare` found the abstract of release 1.3 equal to release 1.0's
(999 pins, 1,052 shapes, outline, supply pins). The verdicts of releases 1.1
and 1.2 stand from runs r09 and r11, and `make signoff-1.2` still runs them.
`runs/signoff.csv` holds the figures of all three configurations; record r13
in `runs/` has the ECO's steps, the spares used and left, the trial before
the run and the before-and-after tables. A clean clone passed the test
command (`.ci/run`, 7 of 7 steps, the new step running release 1.3's bench)
at 1c53cae in 1,120 s, and again at 01f2a21, the records' commit, in 1,355 s.

| target | limit | release 1.2 (r11) | release 1.3 (r13) |
|---|---|---|---|
| power on the workload, typical (`power_mw`) | 25.0 mW | 22.285 mW | **22.288 mW** |
| placed cells (`placed_cells`) | 38,500 with spares | 37,948 | **37,948**: no cell added |
| frozen: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0 in 1.3 | 471, 0, 0, 0; 438 (against 1.1) | **0, 0, 0, 0; 28** (9 new nets, 19 changed), Metal1 to Metal5 changed, grid and TopMetal1, TopVia1, TopMetal2 unchanged |
| setup, func, slow / typ / fast | 0 ns | +0.348 / +0.384 / +0.385 ns | +0.348 / +0.384 / +0.385 ns |
| setup, shift, slow | 0 ns | +2.442 ns | +2.442 ns |
| hold, func, slow / typ / fast | 0 ns | +0.244 / +0.154 / +0.099 ns | +0.244 / +0.154 / +0.099 ns |
| hold, shift, fast (output hold) | 0 ns | +0.080 ns | +0.080 ns |
| clk_core insertion, skew | 2.7 ns, 0.6 ns | 2.322, 0.517 ns | 2.322, 0.517 ns |
| clk_mem insertion, skew | 2.7 ns, 0.5 ns | 1.665, 0.383 ns | 1.665, 0.383 ns |
| pclk insertion, skew | none | 1.179, 0.249 ns | 1.179, 0.249 ns |
| dqs_rd insertion, skew within a lane | 1.0 ns, 0.2 ns | 0.866, 0.184 ns | 0.866, 0.184 ns |
| write DQ/DM offset against DQS, slow and fast | ±1.0 ns | -0.785 to +0.801 ns | -0.785 to +0.801 ns |
| `dram_rd_en` falling-edge hold re-timed without duty latency, fast | 0 ns | +0.168 ns | +0.168 ns |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles (384 beats) | 4 cycles (384 beats) |
| static IR drop, VDD / VSS | 3% | 0.100% / 0.086% | 0.100% / 0.086% |
| current density against the LEF's DC limits | 100% | 38.4% | 38.4% |
| outline, LEF abstract against release 1.0 | equal | equal | equal: 999 pins, 1,052 shapes, outline, supply pins |
| coverage, lines and branches; mutants all and control | 90%; 85% and 70% | 98.3%, 97.4%; 27/30, 18/20 (r12) | 98.3%, 97.5%; 27/30, 19/20 |
| scan chain 10 (the scan shift check) | one clock | 197 registers, `pclk` | 198 registers, `pclk` |
| DRC, LVS, antennas, routing | clean | clean | clean |
| views' read-back, port timing of the model | 25 ps | 16 ps | 16 ps |


Release 1.3 is release 1.2 with the sticky bit `STATUS.lock_refused` (bit
12), made as a metal-only ECO on release 1.2's routed database at commit
1c53cae (run r13). A write that `LOCK` refuses sets it, a `FAULT_CLEAR` write
of 1 and `presetn` clear it, so that a safety monitor that polls `STATUS` sees
what `apb_pslverr` tells only the master (interface, Configuration lock). The
sources and patches of releases 1.1 and 1.2 stay as they are: the change is
`metal_eco/rtl.patch`, its tests are `metal_eco/tb.patch`, and make applies
both in order to a copy of release 1.2's patched sources in
`build/metal/src`, with its own sign-off configuration,
`signoff/hornblende_dmc_metal.toml`.

The stage (`flow/metal_eco.tcl`, a few seconds) adds, removes, resizes and
moves no cell, fill included. It rewires nine spares of the two clusters
nearest the APB registers: a spare flop as the record register (on the
ungated `pclk` leaf of `commit_busy`, last on scan chain 10), four gates for
its next state and four for bit 12 of the `STATUS` answer, then routes the 25
touched nets incrementally. Record r13 and the specification (Metal-only ECO)
list each used spare, and 311 are left.

| | release 1.2 | release 1.3 |
|---|---|---|
| commit, run | ad338ed, r11 | 1c53cae, r13 |
| configuration | `signoff/hornblende_dmc_eco.toml` | `signoff/hornblende_dmc_metal.toml` |
| `STATUS` bit 12 | reads 0 | `lock_refused` |
| placed cells | 37,948 | 37,948, 9 spares used, 311 left |
| change against its start | 471 cells added, 438 nets rerouted | no cell changed, 28 nets rerouted, Metal1 to Metal5 |
| power on the workload | 22.285 mW | 22.288 mW |
| worst setup, hold | +0.348, +0.080 ns | +0.348, +0.080 ns |
| testbench | 12 runs | the same 12 runs, `test=apb` with 50 `lock_refused` cases |
| verdicts | 29 passed, release 30 passed | 29 passed, release 30 passed |

The views of release 1.3 are the same files as those of release 1.0 (below),
under `build/metal/views/`, written by `make metal-views`.

## Release 1.2

Release 1.2 is release 1.1 with a configuration lock, made as a functional ECO
on release 1.1's routed database at commit ad338ed (run r11). `LOCK` at 0x034
refuses writes to the slot table, `CONFIG` and `COMMIT` until the next APB or
memory reset, so that each client's latency bound holds once software has
calibrated and locked it (interface, Configuration lock). The RTL and
testbench of release 1.1 stay as they are: the change is `eco/rtl.patch`, its
tests are `eco/tb.patch`, and make applies both to a copy in `build/eco/src`,
which has its own sign-off configuration, `signoff/hornblende_dmc_eco.toml`,
with the same locked limits and a `[frozen]` table. `make gds` still rebuilds
release 1.1's layout byte for byte, and the ECO stage checks that before it
runs.

The ECO stage (`flow/functional_eco.tcl`, about a minute) patches the routed
database in place: the lock register on the ungated `pclk` leaf of
`commit_busy`, at the end of scan chain 10, and 29 gates and a buffer that
add the lock to the write refusal and to read bit 0. No start cell is removed,
resized or moved. It also places 40 clusters of spare cells on free sites
(`flow/spares.tcl`), then routes the changed nets incrementally. Record r11
gives the steps and the trials before the signing run.

| | release 1.1 | release 1.2 |
|---|---|---|
| commit, run | 3d6c1c5, r09 | ad338ed, r11 |
| configuration | `signoff/hornblende_dmc.toml` | `signoff/hornblende_dmc_eco.toml` |
| registers at 0x034 | none | `LOCK` |
| placed cells | 37,477 | 37,948 (31 ECO cells, 320 spares, 120 spare ties) |
| power on the workload | 22.28 mW | 22.28 mW |
| worst setup, hold | +0.348, +0.080 ns | +0.348, +0.080 ns |
| testbench | 12 runs | the same 12 runs with the lock, the APB reset sweep, the late return, the command pins in a memory reset and the frame phase after initialization |
| verdicts | 28 passed, release 29 passed | 29 passed, release 30 passed |

Release 1.2 was signed off by run r11 on a clean checkout of ad338ed: `SIGNOFF
PASS hornblende_dmc_eco: 29 passed` (release 1.1 in the same run: 28 passed),
own checks 8 of 8 and the views' read-back for both, and `signoff run
--release` of the ECO configuration 30 passed. Commit 01ad686 then changed only
the test patch (the 32-slot APB reset sweep), checked by `signoff run --only
design,bench,coverage,mutants` (run r12: mutants 27 of 30 and 18 of 20).
`make signoff-1.2` repeats that sign-off at 8 threads.

The views of release 1.2 are the same files as those of release 1.0 (below),
under `build/eco/views/`, written by `make eco-views`.

## Release 1.1

Release 1.1 is the layout of run r09 at commit 3d6c1c5. It replaces release
1.0 in the SoC without a change there: outline, every pin's layer and place,
and the supply straps are those of 1.0, as `make abstract-compare` shows
against the 1.0 abstract, which it builds from 4d03819. Most registers that
loaded under an enable now sit behind clock gates in groups with a common
enable (specification, Clock gating), the command generator's logic sits in
the bottom band over the command pins, constant pins share tie cells, and
`scan_en` and the resets have planned buffer trees. `make signoff` at 3d6c1c5
rebuilds it and its views, with the same file names as 1.0 (below).

| | release 1.0 | release 1.1 |
|---|---|---|
| commit, run | 4d03819, r07 | 3d6c1c5, r09 |
| power on the workload | 41.0 mW | 22.28 mW |
| registers clocked every cycle | 5,296 (24.4 mW) | 1,832 (6.4 mW) |
| clock gates | 48 | 532 |
| placed cells | 44,902 | 37,477 |
| hold cells, tie cells | 1,203, 2,162 | 823, 1,136 |
| worst setup, hold | +0.227, +0.070 ns | +0.348, +0.080 ns |
| verdicts | 28 passed, release 29 passed | 28 passed, release 29 passed |

## Release 1.0

Release 1.0 is the layout that r07 signed off, at commit 4d03819. It was
signed off against the locked limits in `signoff/hornblende_dmc.limits.toml`
(kit ihp-sg13g2, corners slow 1.08 V 125 C, typical and fast, modes func and
shift) with the configuration `signoff/hornblende_dmc.toml`. `make signoff`
at that commit rebuilds it and its views:

| view | file under `build/views/` |
|---|---|
| GDS | `gds/hornblende_dmc.gds` |
| netlist for timing, and with VDD and VSS | `verilog/hornblende_dmc.v`, `verilog/hornblende_dmc.pg.v` |
| LEF abstract | `lef/hornblende_dmc.lef` |
| Liberty, one per corner | `lib/hornblende_dmc_slow_1p08V_125C.lib`, `_typ_1p20V_25C.lib`, `_fast_1p32V_m40C.lib` |
| SPEF, max, nominal and min RC | `spef/hornblende_dmc.max.spef`, `.nom.spef`, `.min.spef` |
| SDC, func and shift | `sdc/hornblende_dmc_func.sdc`, `sdc/hornblende_dmc_shift.sdc` |

`doc/integration.rst` tells the integrator how to use them, and what the
Liberty model leaves out. `signoff run --release` on the same build ended in
`SIGNOFF PASS hornblende_dmc: 29 passed`; its verdict lines are in record
r07, and its figures in the Status table above. Release 1.0 stays buildable
from 4d03819: `make abstract-compare` builds it there, and `signoff run
--only power` on the layout so rebuilt gave 40.998 mW again (record r09).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: clocks, slot frame, hazards, resets, budgets, floorplan, verification plan |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/integration.rst` | pin order, clocks, strobe gating, calibration, power feed, scan, views and the lane table |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_model.rst` | the Murphi models of the slot protocol and the planner |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

The repository builds from its own checkout. It needs the tools listed in
`tools/README.rst` (synthesis, the router, the simulator, the equivalence
checker, KLayout and OpenROAD's flow platform files in `$FLOW_HOME`), the
IHP SG13G2 PDK in `$PDK_ROOT`, Python 3, and
the sign-off command `signoff`, which the project needs for every check it
states. `build/` holds every result and can be a link to a cache folder.
Each flow stage is redone when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command, on release 1.4: sign-off of the lock, design, testbench (the twelve runs with the release's tests at 7.142 ns) and coverage on `signoff/hornblende_dmc_fixes.toml` (the mutants check runs in `make signoff` alone while row `fixes-mutants` of `signoff/pending` is open), and the release's flow through placement, equivalence of the placed netlist, the early sign-off, and the floorplan check with its planted faults; each step prints its time |
| `make bench`, `make unit` | the twelve testbench runs on the RTL, and the unit tests |
| `make model` | the Murphi models (outside CI) |
| `make place`, `make route`, `make gds` | the flow up to each stage |
| `make signoff` | release 1.4 (`make signoff-1.4`): its layout in `build/fixes` with release 1.0's abstract built beside it, the sign-off command on `signoff/hornblende_dmc_fixes.toml`, the project's own checks, the views with their read-back and the abstract against release 1.0's, and the release's tests on faulty designs and on release 1.3's RTL, at 8 threads (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make fixes-src`, `make fixes-bench`, `make fixes-synth` | release 1.3's patched sources with `fixes/rtl.patch` and `fixes/tb.patch` in `build/fixes/src`, its twelve testbench runs, and its synthesis |
| `make fixes-place`, `make fixes-cts`, `make fixes-global-route`, `make fixes-gds`, `make fixes-picture` | release 1.4's flow up to each stage, in `build/fixes`, with `flow/settings_160.tcl` after release 1.1's settings |
| `make fixes-equivalence`, `make fixes-own-checks`, `make fixes-views`, `make fixes-views-selftest` | equivalence of its placed netlist, the own checks and the views (with the abstract comparison) on its layout, and the views check on its bad inputs |
| `make fixes-test-faults`, `make fixes-before` | each test of release 1.4 on the design with its defect put back (`tests/cases/fixes`), and the changed runs on release 1.3's RTL, each of which must fail |
| `make fixes-reset-reach`, `make fixes-reset-reach-before` | the clk_core registers that the memory reset reaches without resetting them, against `scripts/reset_reach_allowed.txt`, on release 1.4 (must pass) and release 1.3 (must fail) |
| `make signoff-3.0`, `make signoff-2.1` | release 3.0 and release 2.1, each on release 1.4's RTL, the same steps with the derivative's layout in `build/s64` or the 160 MHz grade's in `build/g160` |
| `make s64-src`, `make s64-bench`, `make s64-synth` | the derivative's copy of release 1.4's RTL with `s64/rtl.patch`, its twelve testbench runs with the 64x64 model, and its synthesis |
| `make s64-place`, `make s64-cts`, `make s64-global-route`, `make s64-gds`, `make s64-picture` | the derivative's flow up to each stage, in `build/s64`, with `flow/settings_s64.tcl` and `flow/floorplan_s64.tcl` |
| `make s64-equivalence`, `make s64-own-checks`, `make s64-views`, `make s64-doc-tables` | equivalence of its placed netlist, the own checks and the views (with the abstract's pin order against release 1.0's) on its layout, and the integration notes' tables from them |
| `make s64-test-faults`, `make s64-depth-check` | each release 3.0 fault in `tests/cases/s64` must fail the bench (about 11 minutes, outside CI); synthesis and the bench's simulator must build depth 8 and stop at 9 and 16 |
| `make signoff-1.3` | release 1.3 as run r13 judged it: release 1.1's GDS, the ECO of release 1.2 on it, the metal-only ECO of release 1.3 on that, each start checked against its digest, then the sign-off command, own checks, views and test faults |
| `make g160-src`, `make g160-bench`, `make g160-synth` | the grade's copy of release 1.4's RTL (with any patch in `grade160/`), its twelve testbench runs at 6.25 ns, and its synthesis at 6.25 ns |
| `make g160-place`, `make g160-cts`, `make g160-gds`, `make g160-picture` | the grade's flow up to each stage, in `build/g160`, with `flow/settings_160.tcl` |
| `make g160-endpoints REPORT_STAGE=7_cts` | violating setup endpoints of a stage of the grade by class, with the worst path of each (`make endpoints` for release 1.1's) |
| `make g160-equivalence`, `make g160-own-checks`, `make g160-views`, `make g160-doc-tables` | equivalence of the grade's placed netlist, the own checks and the views (with the abstract comparison) on its layout, and the integration notes' tables from them |
| `make signoff-1.2` | releases 1.1 and 1.2 as run r11 judged them |
| `make metal-src`, `make metal-bench`, `make metal-synth` | the patched copy of release 1.3, its testbench runs, and its synthesis |
| `make metal-start-check`, `make metal-gds`, `make metal-picture`, `make metal-wiring` | the start layout against run r11, the metal ECO stage with its GDS, its picture, and its wiring changes by layer (`make metal-start-check-selftest`, `make metal-wiring-selftest` for their bad inputs) |
| `make metal-own-checks`, `make metal-views`, `make metal-test-faults` | the project's own checks and the views on the release 1.3 layout, and each release 1.3 test on the faults it answers, in `tests/cases/metal_eco` |
| `make proof-bench`, `make proof-tags-empty`, `make proof-faults` | the read-done and tag protocol asserted in the twelve runs of a copy of its own, the unbounded read return proof (undecided), and their bad inputs in `tests/cases/proof` |
| `make eco-src`, `make eco-bench`, `make eco-synth` | the patched copy of release 1.2, its testbench runs, and its synthesis |
| `make eco-start-check`, `make eco-gds`, `make eco-picture` | the start layout against run r09, the ECO stage with its GDS, and its picture (`make eco-start-check-selftest` for its bad input) |
| `make eco-own-checks`, `make eco-views` | the project's own checks and the views on the ECO layout |
| `make eco-test-faults` | each release 1.2 test on the fault it answers, in `tests/cases/eco` |
| `make views`, `make views-check` | the hand-off views of the routed layout, and their read-back |
| `make abstract-compare` | the abstract in the views against release 1.0's, which it builds once from its commit (`make abstract-compare-selftest` for its planted faults) |
| `make own-checks` | the project's own checks: scan shift, reset, read latency, clocks, lanes, read window, the read window copies' race and the burst windows (releases 1.4 and 2.1, through their own targets), current density, utilization (`make own-selftest` for their bad inputs) |
| `make cell-report`, `make lane-paths` | placed cells by origin, and the write launch paths by part |
| `make power-report` | the sign-off power report summed by unit, cell class and clock (a report, not a check) |
| `make doc-tables`, `make picture` | the generated tables of the integration notes, and the layout picture |
