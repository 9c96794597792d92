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

The signed-off layout of release 1.1 (run r09, commit 3d6c1c5), drawn from
its DEF by `make picture` (`flow/picture.py`). The six SRAMs stand in two
columns of three rows on either side of the central spine, pin edges dark.
The nine lane fences and the command fence sit along the bottom edge, under
their pins, and the command generator's logic fills the command logic region
above them; the APB registers keep a region at the left of the top band.
Cells are coloured by the unit they belong to, and the clock trees are drawn
over them: clk_core enters at the top and spreads from the spine, with a copy
of a tree cell on each side of an SRAM row where its loads lie on both;
clk_mem enters under the command fence and stays in the bottom band; each
lane's read strobe tree stays by its own pins.

## Status

Release 1.1 is signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 3d6c1c5, with `build/` emptied, rebuilt the flow from
synthesis and ended in `SIGNOFF PASS hornblende_dmc: 28 passed` (run r09,
recorded in `runs/signoff.csv`); every project check passed (`own checks: 8
passed, 0 failed`), and so did the read-back of the views. `signoff run
--release` on the same build ended in `SIGNOFF PASS hornblende_dmc: 29
passed`. `signoff/pending` is empty. The figures below are from r09; record
r09 in `runs/` has the before-and-after tables and the worst paths. A clean
clone passed the test command (`.ci/run`, 6 of 6 steps) at c27c68e, and again
at b4ca95b after the strobe balance option went in.

| target | limit | release 1.0 (r07) | release 1.1 (r09) |
|---|---|---|---|
| power on the workload, typical (`power_mw`) | 25.0 mW (1.1 goal) | 41.0 mW | **22.28 mW** |
| clock power (`clock_power_mw`) | none | 11.27 mW | 8.28 mW |
| placed cells (`placed_cells`) | 38,000 (1.1 goal) | 44,902 | **37,477** |
| setup, func, slow / typ / fast | 0 ns | +0.227 / +0.267 / +0.293 ns | +0.348 / +0.384 / +0.385 ns |
| setup, shift, slow | 0 ns | +2.609 ns | +2.442 ns |
| hold, func, slow / typ / fast | 0 ns | +0.276 / +0.164 / +0.079 ns | +0.244 / +0.154 / +0.099 ns |
| hold, shift, fast (output hold) | 0 ns | +0.070 ns | +0.080 ns |
| clk_core insertion, skew | 2.7 ns, 0.6 ns | 1.955, 0.563 ns | 2.322, 0.517 ns |
| clk_mem insertion, skew | 2.7 ns, 0.5 ns | 1.713, 0.289 ns | 1.665, 0.383 ns |
| dqs_rd insertion, skew within a lane | 1.0 ns, 0.2 ns | 0.870, 0.132 ns | 0.866, 0.184 ns |
| write DQ/DM offset against DQS, slow and fast | ±1.0 ns | -0.797 to +0.793 ns | -0.785 to +0.801 ns |
| `dram_rd_en` falling-edge hold re-timed without duty latency, fast | 0 ns | not a check | +0.168 ns |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles | 4 cycles (384 beats) |
| static IR drop, VDD / VSS | 3% | 0.085% / 0.075% | 0.100% / 0.086% |
| current density against the LEF's DC limits | 100% | 26.0% | 38.4% |
| outline | 1937.28 x 1213.38 um, fixed at freeze | equal | equal |
| utilization of the outline (netlist), densest lane region | reported; lane 60% | 53.06%, 43.5% | 51.05%, 41.9% |
| LEF abstract against release 1.0 (`make abstract-compare`) | equal | - | equal: 999 pins, 1,052 shapes, outline, supply pins |
| coverage, lines and branches; mutants all and control | 90%; 85% and 70% | 98.4%, 98.2%; 27/30, 15/20 | 98.3%, 97.4%; 27/30, 16/20 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| views' read-back, port timing of the model | 25 ps | 15 ps | 16 ps |

Open, each written down in its place:

- Two mutants that the locked testbench does not catch are not shown
  equivalent: the reset term of a pending-table gate enable in the command
  generator, and `tags_empty` in the read data path, first drawn in r09
  (specification, Mutants judged equivalent). The testbench is locked for
  this release, so no run was added.
- The read strobe trees have the thinnest margin of the release: lane 5 skew
  0.184 ns against 0.2 ns at the slow corner (0.132 ns in 1.0), with the
  strobe trees built as in 1.0 (record r09). A balance of each strobe's
  registers (trial r10 t1, in the flow but off) took it to 0.099 ns, but the
  clk_mem skew rose to 0.463 ns and fast hold fell to +0.056 ns on that
  layout, so it was not adopted.
- The synthesized netlist still holds uneven gate slices, down to one
  register (design review, case 3).
- The own reset check reads every clock gate's enable from commit 50e1bcd
  on, after the signing run, and passes on the same RTL; with the ports held
  idle it cannot see an unknown term that enters an enable only with a
  request (design review, case 9).

Commits after 3d6c1c5 change the reports, the own reset check, the picture's
labels, the documents and, at d68f740, the clock tree stage, by an option for
the read strobe balance that is off. With it off the flow builds the
signed-off layout unchanged: `make gds THREADS=8` at 6f4741c and again at
06545b6 gave the final DEF of run r09 byte for byte, and a GDS equal to it record
for record but for the dates in its headers; `make picture` at 06545b6 drew
`doc/layout.png` byte for byte.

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
| `make ci` | the test command: sign-off of the lock, design, testbench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check with its planted faults |
| `make bench`, `make unit` | the twelve testbench runs on the RTL, and the unit tests |
| `make model` | the Murphi models (outside CI) |
| `make place`, `make route`, `make gds` | the flow up to each stage |
| `make signoff` | the whole level: GDS, the sign-off command, the project's own checks, the views and their read-back (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make views`, `make views-check` | the hand-off views of the routed layout, and their read-back |
| `make abstract-compare` | the abstract in the views against release 1.0's, which it builds once from its commit (`make abstract-compare-selftest` for its planted faults) |
| `make own-checks` | the project's own checks: scan shift, reset, read latency, clocks, lanes, read window, current density, utilization (`make own-selftest` for their bad inputs) |
| `make cell-report`, `make lane-paths` | placed cells by origin, and the write launch paths by part |
| `make power-report` | the sign-off power report summed by unit, cell class and clock (a report, not a check) |
| `make doc-tables`, `make picture` | the generated tables of the integration notes, and the layout picture |
