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

The signed-off layout of run r07, drawn from its DEF by `make picture`
(`flow/picture.py`). The six SRAMs stand in two columns of three rows on
either side of the central spine, pin edges dark. The nine lane fences and
the command fence sit along the bottom edge, under their pins. Cells are
coloured by the unit they belong to, and the clock trees are drawn over
them: clk_core enters at the top and spreads from the spine, clk_mem enters
under the command fence and runs along the lanes, and each lane's read strobe
tree stays by its own pins.

## Status

Release 1.0 stands signed off (below). Release 1.1, which cuts power and
flow-added cells, is built but **not signed off**: no whole `make signoff`
run of it has been made yet, and one project check fails. The figures of
release 1.1 come from the flow at commit 4080470 (`make gds THREADS=8`) and
`signoff run --only` runs on that layout:

| release 1.1 target | limit | measured at 4080470 |
|---|---|---|
| power on the workload, typical (`power_mw`) | 25.0 mW | 22.0 mW (r07: 41.0); clock tree 8.0 mW (11.3), registers 9.9 mW (25.8) |
| placed cells (`make cell-report`) | 38,000 | 37,206 (r07: 44,908); hold cells 739 (1,203), tie cells 1,136 (2,162) |
| setup, hold (sign-off, all modes and corners) | 0 ns | +0.169 ns, +0.078 ns (`slack` passed) |
| slew, capacitance, fanout | Liberty | `electrical` passed |
| clk_core skew, slow corner (own clocks check) | 0.6 ns | **0.995 ns, fails**; clk_mem 0.504 ns over 0.5 ns |
| LEF abstract against release 1.0 (`make abstract-compare`) | equal | 999 pins, 1,052 pin shapes, outline and supply pins equal |

Passed on that layout (or the one before the last ECO change, which touched
one net): sign-off `slack`, `electrical`, `parasitics`, `power`, `structure`,
`equiv`, `crossings`; own utilization, scan shift, reset and read latency
checks, and the lane and read-window checks. The own current-density check
did not run, since it needs the IR report of a whole sign-off run. The RTL
halves passed the testbench, coverage, mutants and the
equivalence proof each on its own branch; the merged RTL is run by CI. Open:
the clock skew above (the gated branches against the SRAMs' early clock),
the whole sign-off run with DRC, LVS and gate-level simulation, the
record, the views' read-back, the release 1.1 section, and one mutant
survivor of the gated RTL that changes what the pending table copies and
that the locked testbench does not see (specification, Mutants judged
equivalent). The design review gives the outcome of each of its cases. `signoff/pending` lists the skew.

Release 1.0 status:

The block is signed off. `make signoff` on a clean checkout of commit
4d03819, with `build/` emptied, ended in `SIGNOFF PASS hornblende_dmc`
(run r07, recorded in `runs/signoff.csv`), and every project check passed
(`own checks: 7 passed, 0 failed`), as did the read-back of the hand-off
views. `signoff/pending` is empty. The figures below are from r07 unless a
row says otherwise; `runs/` holds the run table and the record of each run.

| target | limit | measured in r07 |
|---|---|---|
| setup, func, slow / typ / fast (all endpoints) | 0 ns | +0.227 / +0.267 / +0.293 ns |
| setup, shift, slow | 0 ns | +2.609 ns |
| hold, func, slow / typ / fast | 0 ns | +0.276 / +0.164 / +0.079 ns |
| hold, shift, fast (output hold) | 0 ns | +0.070 ns |
| `dram_rd_en` against each clk_mem edge | 0 to 2.5 ns | met at every corner |
| clk_core insertion, skew | 2.7 ns, 0.6 ns | 1.955 ns, 0.563 ns (own clocks check) |
| clk_mem insertion, skew | 2.7 ns, 0.5 ns | 1.713 ns, 0.289 ns |
| dqs_rd insertion, skew within a lane | 1.0 ns, 0.2 ns | 0.870 ns, 0.132 ns (worst lane) |
| write DQ/DM offset against DQS, both corners | ±1.0 ns | -0.797 to +0.793 ns (slow), -0.63 to +0.62 ns (fast) |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles (384 beats) |
| static IR drop per rail, at the SoC feed points | 3% | 0.085% VDD (1.02 mV), 0.075% VSS |
| current density against the LEF's DC limits | 100% | 26.0% (worst of 520,359 segments) |
| outline (area, width/height) | 2,350,660 um², 1.59 to 1.61 | 2,350,657 um², 1.597 (1937.28 x 1213.38 um) |
| utilization of the outline, lane regions | 53%, 60% dense at most | 53.06%, 43.5% (lane 7) |
| placed cells (planned 31,000; ceiling 62,000) | 62,000 | 44,908 (33,615 synthesized; breakdown in record r07) |
| sustained workload, client slots used | 100% | 100% |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4%, 98.2%; 27 of 30 and 15 of 20 |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna, 0 router violations |
| scan | 16 chains | 16 chains flushed, longest 1,421 cycles |
| power on the workload (typical) | none | 41.0 mW |

Left as they are, each with its reason in record r07: the eight surviving
mutants, argued in the specification (section Mutants judged equivalent);
most SRAM hold cells, since the SRAM clock advance that would remove them is
bounded by the clk_core skew limit; the command generator's place beside the
APB registers in the top band rather than in the bottom band of the plan.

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
r07.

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
| `make own-checks` | the project's own checks: scan shift, reset, read latency, clocks, lanes, current density, utilization |
| `make cell-report`, `make lane-paths` | placed cells by origin, and the write launch paths by part |
| `make doc-tables`, `make picture` | the generated tables of the integration notes, and the layout picture |
