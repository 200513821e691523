# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

![Placed design](runs/placed.png)

The block is **not signed off**. It is placed, clocked and routed on a floorplan that stacks the
SRAMs along the north edge, and global routing ends without overflow, but detailed routing stops
after six iterations with ROUTE_VIOLATIONS violations left, so the GDS is not clean and the timing
ECO and antenna repair, which need a clean route, were not run. The table below gives what has
been measured and what is still open.

## Targets and results

Flow figures come from one run of commit 36868e3 (`make gds`), placement and clock tree figures
from commit ab3a959 on the same inputs, and sign-off figures from one `signoff run` on that
layout (SIGNOFF_RUN). Bench figures come from the `signoff` bench runs named in `design.json` on
commit 2975e26. RTL is frozen at commit d816a97: later RTL changes need a reason from a report, a
review or a failing test.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload` | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes | bench `test=restart`, two seeds | met in RTL simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | bench `test=resets` | met in RTL simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, synthesized netlist | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make bench` | met; the survivor is provably equivalent |
| Coverage | 90% of lines and branches | 99.0% lines, 98.6% branches | `make bench` | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 116,669 cells, 108,702 logic cells | synthesis | size check passes; three times the plan, open |
| Starting utilization | 45% | 45.1% at the floorplan | `make check-floorplan` | met |
| Outline | near 1.6:1, long side south | 2,953.7 x 1,778.9 um (5.25 mm2), 1.66:1 | floorplan | met |
| Scan | eight chains within 10% | 8 x 1,587 flops, 0.0% spread, 3 lockup latches | `make check-floorplan` | met |
| Setup at ss_100C_1v60 | 0 ns | SETUP_FIGURE | SETUP_WHERE | missed |
| Hold at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | HOLD_FIGURE | HOLD_WHERE | HOLD_STATE |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | clk_core 4.819 ns, clk_cfg 5.349 ns, clk_rx 1.849 ns, clk_tx 1.408 ns | `make check-clocks` at ss, after the tree | missed on clk_core and clk_cfg |
| Clock skew | 0.6 ns per domain | clk_core 1.247 ns, clk_cfg 0.209 ns, clk_rx 0.170 ns, clk_tx 0.067 ns | `make check-clocks` at ss, after the tree | missed on clk_core |
| Routing | met1 to met4, no overflow, no violation | no overflow; ROUTE_VIOLATIONS detailed-routing violations after six iterations | `make route` | missed |
| Static IR drop | 3% per rail at 8 mW per SRAM | IR_FIGURE | sign-off | IR_STATE |
| DRC, LVS, antennas | none | DECKS_FIGURE | sign-off | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | 24 of 24 on each, from three random starts and all ones | sign-off `gatesim` | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass (8 of 39,064 RTL points on random runs) | sign-off `equiv`, `rtl` | met |
| Crossings, structure | every crossing listed and clean | pass | sign-off `crossings`, `structure` | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` | met |

Figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are
estimates. The runs and their records are in `runs/index.rst`; every open item stands in
`signoff/pending` with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off of the lock, `design.json`, the testbench, mutants and coverage on the RTL |
| `make synth` | synthesis through OpenROAD-flow-scripts |
| `make place` | floorplan, scan replacement, power grid, placement with scan stitching and setup repair |
| `make report` | timing at ss_100C_1v60 and ff_n40C_1v95 after placement |
| `make cts`, `make grt`, `make route`, `make gds` | clock trees, global routing, detailed routing, GDS |
| `make eco` | timing repair on extracted parasitics and rerouting of the changed nets, on a clean route |
| `make views` | LEF, Liberty for each corner, netlist, SPEF, SDC and pin order from the routed design |
| `make check-floorplan` | utilization, keep-outs, orientations, pins, layers and scan chain balance |
| `make check-scan`, `make check-clocks`, `make check-reset` | scan shift simulation, skew and insertion, four-state reset simulation |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS and views, the project's checks and the full sign-off |
| `make ci` | what CI runs: `bash .ci/run` |

The test command is `bash .ci/run`. A stage runs again only when the content of its inputs changes.
Results go to `build/`, which you can make a link to a larger disk.

The tools are those installed on the machine: OpenROAD, Yosys with its built-in slang front end,
Verilator, Icarus Verilog, OpenROAD-flow-scripts, KLayout, the sky130A kit and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the design, its arithmetic, clocks, clock trees, resets, floorplan and targets
- `doc/interface.rst`: ports, register map, memory banks and behaviour at the ports
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's top level
- `runs/index.rst`: the table of runs and their records
