# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

![Placed design](runs/placed.png)

The block is **not signed off**. It is placed with its scan chains and clock trees, but global
routing overflows over the SRAMs and in the channels between them on this floorplan, so it has no
routed layout, GDS or full sign-off run yet, and the floorplan is the next work. The table below
gives what has been measured and what is still open.

## Targets and results

Flow figures come from one run of commit 2db9bcc through the clock trees, and global routing
figures from commit 48509eb on that database (`runs/routing.rst`). Bench figures come from the
`signoff` bench runs named in `design.json` on commit 6f8ae0e. RTL is frozen at
commit d816a97: later RTL changes need a reason from a report, a review or a failing test.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload` | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes | bench `test=restart`, two seeds | met in RTL simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | bench `test=resets` | met in RTL simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, synthesized netlist | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | `make bench` | met; the survivor is provably equivalent |
| Coverage | 90% of lines and branches | 99.0% lines, 98.6% branches | `make bench` | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 116,669 cells, 108,702 logic cells | synthesis | size check passes; three times the plan, open |
| Starting utilization | 45% | 44.9% at the floorplan | `make check-floorplan` | met |
| Outline | near 1.6:1, long side south | 2,887.4 x 1,806.1 um (5.21 mm2) | floorplan | met |
| Scan | eight chains within 10% | 8 x 1,587 flops, 0.0% spread, 3 lockup latches | `make check-floorplan` | met |
| Setup at ss_100C_1v60 | 0 ns | -0.002 ns placed, -0.027 ns after the clock tree | flow, placement parasitics | open until routed |
| Hold at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | +0.053 ns after the clock tree | flow, placement parasitics | open until routed |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | clk_core 4.425 ns, clk_cfg 5.185 ns, clk_rx 1.784 ns, clk_tx 1.596 ns | `make check-clocks` at ss | missed on clk_core and clk_cfg |
| Clock skew | 0.6 ns per domain | clk_core 1.082 ns, clk_cfg 0.673 ns, clk_rx 0.091 ns, clk_tx 0.097 ns | `make check-clocks` at ss | missed on clk_core and clk_cfg |
| Routing | met1 to met4, no overflow | 31,140 tracks of overflow after 10 iterations | global route | open: floorplan |
| Static IR drop | 3% per rail at 8 mW per SRAM | not measured | not routed | open |
| DRC, LVS, antennas | none | not run | not routed | open |
| Gate-level simulation | every bench run on the synthesized and the final netlist | 24 of 24 on each, from three random starts and all ones | `signoff --only gatesim -D stage=4_cts` | met before routing |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass (8 of 39,064 RTL points on random runs) | `signoff --only equiv,rtl -D stage=4_cts` | met before routing |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` | met |
| Crossings, structure | every crossing listed and clean | pass on the placed database | `signoff --only crossings,structure -D stage=3_place` | met before routing |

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
