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

The routed layout of run r05 (Metal2 to Metal4 and the SRAM outlines),
drawn by `make picture` (`flow/picture.py`). The SRAMs stand in two columns
of three rows around the central spine; the lanes sit along the bottom edge.

## Status

The block is not signed off. The last whole sign-off run (r05, commit
5c1e7a7) passed every check but two: its shift-mode setup, which a constraint
fix at commit 93253a9 cleared (timing-only run r06), and the output setup of
``dram_rd_en``, which stands open in `signoff/pending` with two misses of the
project's own checks. RTL freeze is declared at commit 2d25e27 with
``QUEUE_DEPTH`` = 4 and the outline 1937.28 x 1213.38 um (specification,
section RTL freeze record). Figures below come from
r05 and r06 unless a row names another run; `runs/` has the table and records.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, slow / typ / fast (register paths) | 0 ns | met | r06 |
| setup at ``dram_rd_en`` (falling-edge window register) | 0 ns | **-5.28 / -5.22 / -5.20 ns, open** | r06 |
| setup, shift, slow | 0 ns | +0.647 ns | r06 |
| hold, func, slow / typ / fast | 0 ns | +0.123 / +0.056 / +0.025 ns | r06 |
| hold, shift, slow / typ / fast | 0 ns | +0.266 / +0.150 / +0.082 ns | r06 |
| clk_core insertion, skew | 2.7 ns, 0.6 ns | 1.815 ns, 0.430 ns | own clocks check, r05 layout |
| clk_mem insertion, skew | 2.7 ns, 0.5 ns | 1.570 ns, 0.170 ns | same |
| dqs_rd insertion, skew within a lane | 1.0 ns, 0.2 ns | 0.878 ns, 0.149 ns (worst lane) | same |
| write DQ/DM offset against DQS, both corners | +-1.0 ns | **-1.001 to +0.896 ns, open (lane 0)** | own lane check |
| corrected data at the port after the read crossing | 4 core cycles | 4 cycles (384 beats) | own latency check |
| static IR drop per rail, at the SoC feed points | 3% | 0.10% (1.22 mV, VDD) | r05 |
| current density against the LEF's DC limits | 100% | **25.0% of matched segments; check fails on unmatched ones, open** | own current check |
| utilization of the outline | 53% | 53.00% (1.6:1, 1937.28 x 1213.38 um) | own utilization check |
| lane regions | 60% dense at most | 40.7% (lane 2) | same |
| placed cells (planned 31,000; ceiling 62,000) | 62,000 | 44,819 placed (31,175 synthesized logic cells) (QUEUE_DEPTH 4, the smallest accepted) | r05 |
| sustained workload, client slots used | 100% | 100% | testbench, r05 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 98.4% lines, 98.2% branches; 27 of 30 and 15 of 20 | r05 |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS clean, 0 antenna, 0 router violations | r05 |
| power on the workload (typical) | none | 41.1 mW | r05 |

Open work, in order: the read window's falling-edge register against the
limits' 9 ns output delay to ck (the limit does not fit a signal that ck never
samples, see the design review table, second review case 4); the 1 ps write
offset miss of lane 0; the current-density check's unmatched segments; the
hand-off views that the flow does not write yet (LEF abstract, Liberty and
SPEF).
The tool versions and which tool runs each step are in `tools/README.rst`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the specification: clocks, slot frame, hazards, resets, budgets, floorplan, verification plan |
| `doc/interface.rst` | ports, registers and what is seen at them |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/integration.rst` | pin order, strobe gating, calibration, power feed, hand-off views |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/protocol_model.rst` | the Murphi models of the slot protocol and the planner |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | which tool runs each step, with versions |

## Building

The repository builds from its own checkout with the tools installed on the
machine (see `tools/README.rst`), the IHP SG13G2 PDK in `$PDK_ROOT` and the
sign-off command `signoff`, which the project needs for every check it
states. `build/` holds every result and can be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the lock, design, testbench and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs on the RTL |
| `make unit` | unit tests of the core datapath, the planner and the memory side |
| `make model` | the Murphi models (outside CI) |
| `make place`, `make route`, `make gds` | the flow up to each stage; a stage is redone when the content of its inputs changes |
| `make signoff` | the whole level from a clean checkout to GDS, the sign-off command and the project's own checks |
