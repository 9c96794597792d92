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
being merged or scrubbed.

![layout](doc/layout.png)

The signed-off layout of release 1.2 (run r11, commit ad338ed), drawn from
its DEF by `make eco-picture` (`flow/picture.py`). It is the layout of release
1.1 with the configuration lock patched in (green, in the APB registers' region
at the top left) and 40 spare cell clusters (violet). The six SRAMs stand in
two columns of three rows on either side of the central spine, pin edges dark.
The nine lane fences and the command fence sit along the bottom edge, under
their pins, and the command generator's logic fills the command logic region
above them; the APB registers keep a region at the left of the top band.
Cells are coloured by the unit they belong to, and the clock trees are drawn
over them: clk_core enters at the top and spreads from the spine, with a copy
of a tree cell on each side of an SRAM row where its loads lie on both;
clk_mem enters under the command fence and stays in the bottom band; each
lane's read strobe tree stays by its own pins.

## Status

Release 1.2 is signed off. `make signoff SIGNOFF_FLAGS=--record THREADS=8`
on a clean checkout of commit ad338ed, with `build/` a new empty folder,
rebuilt release 1.1's layout from synthesis, checked its final DEF against
the digest of run r09's (equal), made the functional ECO of release 1.2 on
it, and judged both (run r11):

| configuration | sign-off command | own checks | views' read-back |
|---|---|---|---|
| release 1.1, `signoff/hornblende_dmc.toml` | `SIGNOFF PASS hornblende_dmc: 28 passed` | 8 passed, 0 failed | PASS |
| release 1.2, `signoff/hornblende_dmc_eco.toml` | `SIGNOFF PASS hornblende_dmc_eco: 29 passed` | 8 passed, 0 failed | PASS |

In the ECO's run `frozen`, `equiv` and `rtl` passed. `signoff run --release`
of the ECO configuration on the same build ended in `SIGNOFF PASS
hornblende_dmc_eco: 30 passed` (record 24 of 24); that of release 1.1 was not
repeated (record r09). `signoff run --only lock` passed for both configurations in the project
folder, and `make abstract-compare` found the abstract of release 1.2 equal to
release 1.0's. `runs/signoff.csv` holds the figures of both; record r11 in
`runs/` has the ECO's steps, the trials before the run and the before-and-after
tables. A clean clone passed the test command (`.ci/run`, 7 of 7 steps) at
ad338ed (1,328 s) and again at 01ad686 (1,144 s).

After r11, commit 01ad686 changed only the test patch: the APB reset sweep in
`test=reset_apb` now uses two 32-slot tables, because the sign-off command's
mutant on one pending-table slice survived the 8-slot tables in r11. `signoff
run signoff/hornblende_dmc_eco.toml --only design,bench,coverage,mutants`
on that test patch (run r12) passed all four: the bench 17 of 17, coverage
98.3% and 97.4%, mutants 27 of 30 and 18 of 20, with that survivor killed.
The layout, the RTL and every other check are those of r11, and the whole
run was not repeated at 01ad686.
Commit 859bf86 then changed how the ECO stage decides on an antenna repair (from
its check's report, which is empty when no net violates); `make eco-layout`
at 8 threads after it gave r11's ECO DEF byte for byte.

| target | limit | release 1.1 (r09) | release 1.2 (r11) |
|---|---|---|---|
| power on the workload, typical (`power_mw`) | 25.0 mW | 22.28 mW | **22.28 mW** (22.285) |
| placed cells (`placed_cells`) | 38,000 (1.1); 38,500 with spares (1.2) | 37,477 | **37,948**; 37,508 without the 440 spare and tie cells |
| frozen: cells added, removed, resized, moved; nets rerouted | no start cell moved or removed | - | 471 added, 0 removed, 0 resized, 0 moved; 438 nets rerouted |
| setup, func, slow / typ / fast | 0 ns | +0.348 / +0.384 / +0.385 ns | +0.348 / +0.384 / +0.385 ns |
| setup, shift, slow | 0 ns | +2.442 ns | +2.442 ns |
| hold, func, slow / typ / fast | 0 ns | +0.244 / +0.154 / +0.099 ns | +0.244 / +0.154 / +0.099 ns |
| hold, shift, fast (output hold) | 0 ns | +0.080 ns | +0.080 ns |
| clk_core insertion, skew | 2.7 ns, 0.6 ns | 2.322, 0.517 ns | 2.322, 0.517 ns |
| clk_mem insertion, skew | 2.7 ns, 0.5 ns | 1.665, 0.383 ns | 1.665, 0.383 ns |
| pclk insertion, skew | none | 1.172, 0.242 ns | 1.179, 0.249 ns |
| dqs_rd insertion, skew within a lane | 1.0 ns, 0.2 ns | 0.866, 0.184 ns | 0.866, 0.184 ns |
| write DQ/DM offset against DQS, slow and fast | ±1.0 ns | -0.785 to +0.801 ns | -0.785 to +0.801 ns |
| `dram_rd_en` falling-edge hold re-timed without duty latency, fast | 0 ns | +0.168 ns | +0.168 ns |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles (384 beats) | 4 cycles (384 beats) |
| static IR drop, VDD / VSS | 3% | 0.100% / 0.086% | 0.100% / 0.086% |
| current density against the LEF's DC limits | 100% | 38.4% | 38.4% |
| outline | 1937.28 x 1213.38 um, fixed at freeze | equal | equal |
| LEF abstract against release 1.0 (`make abstract-compare`) | equal | equal | equal: 999 pins, 1,052 shapes, outline, supply pins |
| coverage, lines and branches; mutants all and control | 90%; 85% and 70% | 98.3%, 97.4%; 27/30, 16/20 | 98.3%, 97.4%; 27/30, 17/20 (r11), 18/20 with the 32-slot sweep (r12) |
| release 1.2 tests against the mutants they answer | each caught | - | 4 of 5 (`make eco-test-faults`) |
| DRC, LVS, antennas, routing | clean | clean | clean |
| views' read-back, port timing of the model | 25 ps | 16 ps | 16 ps |

Open, each written down in its place:

- The late return that release 1.2 adds to `test=strobe` does not catch the
  `tags_empty` mutant it was written for, so `make eco-test-faults` catches 4
  of its 5 faults. A stray burst forced past the SoC's strobe gate is counted
  into the next read and never reaches the read data path without a tag, so
  the mutant looks equivalent at the ports, but that is not proved
  (`signoff/pending`; specification, Mutants judged equivalent).
- Of the ECO configuration's mutant draw, `tags_empty` (above) is the one
  survivor that is not judged equivalent (r12); survivor 97 of r11, one
  pending-table slice's gate enable, is killed by the 32-slot sweep.
- The read strobe trees keep the thinnest margin: lane 5 skew 0.184 ns
  against 0.2 ns at the slow corner, held by the frozen clock tree of release
  1.1 (record r10 tried a balance that was not adopted).
- The synthesized netlist still holds uneven gate slices, down to one
  register (design review, case 3).
- Each spare flop has its clock and reset on a tie-low cell. A metal fix that
  uses one must move both pins to real nets, and the fix must then pass the
  whole sign-off again (specification, Spare cells).

The reset check's request phase (design review, case 9) closed the last open
item of release 1.1's own checks; it also found that nine control outputs had
gone unchecked since the check was written, all of which pass now.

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
| `make ci` | the test command: sign-off of the lock, design, testbench and mutants, the testbench of release 1.2's patched copy, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check with its planted faults |
| `make bench`, `make unit` | the twelve testbench runs on the RTL, and the unit tests |
| `make model` | the Murphi models (outside CI) |
| `make place`, `make route`, `make gds` | the flow up to each stage |
| `make signoff` | both releases: release 1.1's GDS, the ECO of release 1.2 on it, and for each the sign-off command, the project's own checks, the views and their read-back (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make eco-src`, `make eco-bench`, `make eco-synth` | the patched copy of release 1.2, its testbench runs, and its synthesis |
| `make eco-start-check`, `make eco-gds`, `make eco-picture` | the start layout against run r09, the ECO stage with its GDS, and its picture (`make eco-start-check-selftest` for its bad input) |
| `make eco-own-checks`, `make eco-views` | the project's own checks and the views on the ECO layout |
| `make eco-test-faults` | each release 1.2 test on the fault it answers, in `tests/cases/eco` |
| `make views`, `make views-check` | the hand-off views of the routed layout, and their read-back |
| `make abstract-compare` | the abstract in the views against release 1.0's, which it builds once from its commit (`make abstract-compare-selftest` for its planted faults) |
| `make own-checks` | the project's own checks: scan shift, reset, read latency, clocks, lanes, read window, current density, utilization (`make own-selftest` for their bad inputs) |
| `make cell-report`, `make lane-paths` | placed cells by origin, and the write launch paths by part |
| `make power-report` | the sign-off power report summed by unit, cell class and clock (a report, not a check) |
| `make doc-tables`, `make picture` | the generated tables of the integration notes, and the layout picture |
