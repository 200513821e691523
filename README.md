# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. Its current netlist has been routed twice, and no layout of it has
been through the timing ECO. The run of commit abd529c (`runs/closure.rst`, section Third run) placed
it on a floorplan sized at 43% utilization with a buffer tree under each reset synchronizer, and its
routing stage's database `6_final` (12,834 router violations) was judged by
`signoff run -D stage=6_final` (`runs/signoff_6_final.rst`): SIGNOFF FAIL, with recovery and removal
met at every corner in both modes, setup missed by 3.183 ns and hold by 0.760 ns at ss, the clock
tree's insertion and slew over their limits, slew, capacitance and antenna misses left for the
timing ECO, and the router's violations failing routing, DRC and LVS. The table gives that run's
figures unless a row names the fourth run. Its worst setup path is a slew miss that the timing ECO
repairs, and its clk_core insertion came from trunk nets detoured round the curve tables'
congestion. The run of the flow scripts of commit b1c5563 (section Fourth run) screened the
placement over the curve tables: global routing fell from 1,159 to 728 overflow units and detailed
routing to 162 violations in twenty-one iterations. On that `6_final` clk_core's insertion is
5.074 ns with 1.172 ns of skew at ss, and clk_cfg's 4.444 ns. `views/` holds its views, written by
the views script of commit 37d4056, whose timing models agree with the block at every port and
corner.

![Routing stage of commit abd529c](runs/routed.png)

The fourth run's routed `6_final` is drawn in `runs/routed_fourth.png`.

## Targets and results

Routed and sign-off figures come from `signoff run -D stage=6_final` on the routing stage's database
of the `make signoff` run of commit abd529c, and from the project's clock check on the same
database with the views' calibre extraction. Rows that name the fourth run take its `6_final`
(flow scripts of commit b1c5563, run stage by stage) and the model check on its views. Floorplan figures are from that run; the floorplan check's and the reset check's from
the CI trial of commit 06fac74. Bench, mutant and coverage figures come from the same sign-off run.
RTL is frozen at commit 7409042: later RTL changes need a reason from a report, a review or a failing
test.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload` | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes on the RTL, the synthesized and the routed netlist | bench `test=restart`, sign-off `bench`, `gatesim` | met in simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | bench `test=resets`, sign-off `gatesim` | met in simulation |
| Reset to known outputs | no control output unknown after reset | 15 outputs known in every sample | `make check-reset`, synthesized netlist | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 20 of 20 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` | met |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 100,043 cells | synthesis of 7409042 | below the size check; 2.6 times the plan, open |
| Starting utilization | 45% | 43.0% by the floorplan script, 42.9% by the floorplan check | `make check-floorplan` | within the check's 3 points; 2 points under the target for routability (`runs/routability.rst`) |
| Outline | near 1.6:1, long side south; 5.26 mm2 at most | 2,953.7 x 1,689.1 um (4.989 mm2), 1.75:1, logic band 765.3 um | floorplan | area met; the aspect is the derived one, as the SRAM rows set the width |
| Scan | eight chains within 10% | 8 x 1,533 or 1,534 flops, 0.07% spread, 3 lockup latches | `make check-floorplan` | balance met; the shift simulation has not run on this netlist |
| Setup at ss_100C_1v60 | 0 ns | -3.183 ns, 267 of 29,815 endpoints; fourth run -1.770 ns, 225 endpoints | sign-off `slack` on `6_final`; fourth run `--only slack` | missed, no timing ECO yet |
| Hold | 0 ns with 50 ps uncertainty, ss to ff | func -0.760 ns at ss (37 endpoints), -0.384 ns at ff (84); shift -0.760 ns at ss, output hold -0.005 ns at ff on 1 output; fourth run: func -0.327 ns at ss, -0.192 ns at ff, shift output hold -0.231 ns at ss on 34 outputs | sign-off `slack` on `6_final`; fourth run `--only slack` | missed, no timing ECO yet |
| Recovery and removal | met on every asynchronous reset pin | met at every corner in both modes; recovery +2.715 ns at ss, removal +0.205 ns at ff in shift | sign-off `slack` on `6_final` | met |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | at ss: clk_core 5.763 ns, clk_cfg 3.971 ns, clk_rx 3.595 ns, clk_tx 3.400 ns | `scripts/clock_check.tcl` on `6_final` with its SPEF | missed on clk_core and clk_rx; clk_core's trunk nets were detoured round the curve tables' congestion (level-1 west net 2,843 um of wire for 905 um HPWL). Fourth run, routed: clk_core 5.074 ns, clk_cfg 4.444 ns, clk_rx 3.180 ns, clk_tx 3.433 ns; missed on clk_core and clk_cfg |
| Clock skew | 0.6 ns per domain | clk_core 1.533 ns at ss, 0.570 ns at ff; the others 0.418 ns or less | same | missed on clk_core; fourth run, routed: clk_core 1.172 ns at ss, the others 0.530 ns or less |
| Clock pin slew | 150 ps at tt | 279 ps, 1,667 of 12,270 pins; fourth run 510.9 ps, 1,523 pins | sign-off `clocks`; fourth run `--only clocks` | missed |
| Routing | met1 to met4, no overflow, no violation | 965 overflow units at global routing; 12,834 router violations in `6_final` | `make route`, sign-off `routing` | missed; the routing repair took them to 1,096 in fourteen iterations and was stopped. Run of b1c5563's flow scripts with the curve tables screened: 728 overflow units, 162 router violations after twenty-one iterations (`runs/closure.rst`, Fourth run) |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.08% on VDD and on VSS at 190.59 mW | sign-off `ir`, `power` | met, estimate |
| LVS | clean | 535 shorts, all at the router's violations (SRAMs as black boxes) | sign-off `lvs` | missed |
| DRC | none | 1,782 m1.2, 610 m2.2 and smaller counts, at the router's violations | sign-off `drc` | missed |
| Antennas | none | 1,385 nets | sign-off `antenna` | missed, no antenna repair yet |
| Slew and capacitance | 1 ns; the Liberty limits | slew over on 4,004 pins at ss, capacitance on 87; fourth run 3,323 and 62 | sign-off `electrical`; fourth run `--only electrical` | missed, no repair after routing yet |
| Timing model against the block | every port within 3% of its clock's period | every port agrees at ss, tt and ff; at ss worst +0.333 ns against 0.727 ns (cfg_awvalid setup) and -0.223 ns against 0.364 ns (clk_core latency) | `scripts/model_check` on the views in `views/`, of the fourth run's `6_final` (views script of commit 37d4056) | met on that layout |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass | sign-off `gatesim` | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass | sign-off `equiv`, `rtl` | met |
| Crossings, structure | every crossing listed and clean | pass (crossings once the scan chain's new last flop was named) | sign-off `crossings`, `structure` | met |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of 06fac74) | met |
| Deliberate faults | each caught by a check | 5 of 6 caught by sign-off; the Liberty fault (tx_valid arc removed) fails the model check, which passes on the same views without it, in project runs on the fourth run's views | sign-off `faults` of abd529c's `6_final`; `scripts/model_check` | open until sign-off's faults check runs on views built by the current script |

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
| `make cts`, `make grt`, `make route`, `make repair`, `make gds` | clock trees, global routing, detailed routing (ten iterations), five more routing iterations in a session of their own, GDS |
| `make eco` | timing ECO on the routed layout: sign-off extraction, then repair in four sessions on sign-off's parasitics (register clock pin slew and long clock wires at tt; func at ss with long-wire buffers; func at ff; shift), then rerouting of the changed nets and up to three rounds of antenna diodes; its `7_eco` database is what the GDS, the views, the clock check and sign-off take |
| `make views` | LEF, Liberty, SPEF (calibre rules, as sign-off extracts) for each corner, netlist, SDC and pin order from the ECO's database |
| `make check-floorplan` | utilization, keep-outs, orientations, pins, layers and scan chain balance |
| `make check-scan`, `make check-clocks`, `make check-reset` | scan shift simulation, skew and insertion, four-state reset simulation |
| `make check-model` | each corner's Liberty model at a one-instance top against the routed netlist with its SPEF, port by port |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything from a clean checkout to GDS and views, the project's checks and the full sign-off |
| `make ci` | what CI runs (`bash .ci/run`): the bench, mutants and coverage, then placement without its repairs (`PLACE_REPAIR=0`), the floorplan check, early sign-off and the reset check; 10 minutes in a clean-clone trial of 82575b7 |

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
- `views/`: the LEF, Liberty models, SDC files and pin order handed to the top level, written by `make views` (`flow/scripts/views.tcl`); those committed are of the routing stage's database `6_final` of commit abd529c
