# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. It is placed, clocked and routed on a floorplan that stacks the
SRAMs along the north edge. One `make signoff` on a clean checkout of commit ce86593 rebuilt it from
the RTL to the GDS and ran the whole sign-off in both modes in 150.5 minutes: the routed layout is
free of router violations and passes DRC and LVS, but setup misses by 2.143 ns at ss, hold and
removal miss in the shift mode, clock insertion and skew miss their limits, slew limits fail on
10,471 pins, and 1,034 nets break the antenna rule. A timing ECO that reads sign-off's parasitics
(`make eco`) repairs the timing misses in its own timer, but its first trial did not finish its
routing clean (`runs/eco.rst`), so it is not yet part of the sign-off chain. The table below gives
what has been measured and what is still open.

![Routed design](runs/routed.png)

## Targets and results

Flow and sign-off figures come from `make signoff` on a clean checkout of commit ce86593
(database `6_2_route`, `runs/signoff.rst`), which repeated to the last digit the figures of the
stage-by-stage run of commit 6237658. The functional hold and the slew and capacitance figures come
from `signoff run --only electrical,sdc,exceptions,constrained,slack` on the same layout with this
commit's constraints (the bound on the clk_rx to clk_cfg scan link and the SRAM input entry). Bench figures come from the
`signoff` bench runs named in `design.json` on the same commit. RTL is frozen at commit d816a97:
later RTL changes need a reason from a report, a review or a failing test.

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
| Scan | eight chains within 10% | 8 x 1,587 flops, 0.0% spread, 3 lockup latches; shift simulation passes through every chain | `make check-floorplan`, `make check-scan` | met |
| Setup at ss_100C_1v60 | 0 ns | -2.143 ns, 198 of 30,357 endpoints | sign-off `slack`, extracted | missed |
| Hold at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | -0.182 ns on 2 scan inputs (-0.594 ns at ss on 6); shift mode -2.330 ns at ss on 82 paths between domains, output hold -1.554 ns | sign-off `slack`, extracted | missed |
| Recovery and removal | met on every asynchronous reset pin | met in func at every corner; removal -0.657 ns in shift at ss on 2 pins (rst_n into the clk_cfg reset synchronizer) | sign-off `slack` | missed in shift |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | clk_core 5.112 ns, clk_cfg 5.655 ns, clk_rx 1.792 ns, clk_tx 1.468 ns | `make check-clocks` at ss, routed | missed on clk_core and clk_cfg |
| Clock skew | 0.6 ns per domain | clk_core 1.484 ns, clk_cfg 0.374 ns, clk_rx 0.179 ns, clk_tx 0.076 ns at ss; clk_core 0.663 ns at ff | `make check-clocks`, routed | missed on clk_core |
| Routing | met1 to met4, no overflow, no violation | no overflow, no router violation | `make repair`, sign-off `routing` | met |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.08% on VDD and on VSS at 186.9 mW, fed at the 65 met5 pin shapes of each | sign-off `ir`, `power` | met, estimate |
| LVS | clean | clean (SRAMs as black boxes) | sign-off `lvs` | met |
| DRC | none | clean (SRAMs as black boxes, density not checked) | sign-off `drc` | met |
| Antennas | none | 1,034 nets, 1,265 pins | sign-off `antenna`, `check_antennas` | missed |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass, from three random starts and all ones | sign-off `gatesim` | met |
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
| `make eco` | timing ECO on the routed layout: sign-off extraction, repair in three sessions (func at ss, func at ff, shift) on sign-off's parasitics, then rerouting of the changed nets and antenna diodes; not yet in the sign-off chain (`runs/eco.rst`) |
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
