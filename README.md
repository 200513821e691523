# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

The block is **not signed off**. Its latest layout is the fourth run's routed layout (flow scripts
of commit b1c5563, placement screened over the curve tables) after the timing ECO of commit 8944c97,
whose repair steps work on sign-off's own parasitics: a clock step at tt for the register clock
pins, then func at ss with buffers on long routed wires, func at ff, and shift. Its routing step
routed the changes to 24 violations, but its incremental global route had given the 1,037 nets that
the repair steps made no guides, so they stayed open; the antenna repair's reroute did not end and
was stopped. `signoff run` on that layout before the antenna repair (`runs/eco.rst`) ended SIGNOFF
FAIL: every hold, recovery and removal item passes, clock pin slew passes, and the shift mode's
port-register limit passes with the divider flop listed as clocked apart by design; setup misses by
1.595 ns through a net routed along its old guide, slew misses on 191 pins at ss, clk_tx's port
registers miss their 0.5 ns by 0.1 ps, routing, LVS and antennas stay open and parasitics fails on
the open nets and 1,333 antenna nets, and crossings failed on a scan-chain entry that named a flop no
longer at the chain's end (corrected in 5b51d08). Commit 5b51d08 gives the changed nets new guides by a full global
route, which in a scratch session left no net open. `views/` holds the views of the fourth run's
`6_final` before the ECO (views script of commit 37d4056), whose timing models agree with the block
at every port and corner.

![ECO'd layout of the fourth run](runs/routed_eco.png)

The fourth run's `6_final` before the ECO is drawn in `runs/routed_fourth.png`, and the third run's
(commit abd529c) in `runs/routed.png`.

## Targets and results

Routed and sign-off figures come from `signoff run` on the ECO'd layout of the fourth run (ECO
scripts of commit 8944c97 on the fourth run's `6_2_route`, judged before the antenna repair;
`runs/eco.rst`), and from the project's clock check on it with its views' calibre extraction. Rows
that name the fourth run's `6_final` take the layout before the ECO (flow scripts of commit b1c5563,
run stage by stage) and the model check on its views. Floorplan figures are from that run; the
floorplan check's and the reset check's from the CI trial of commit 06fac74. Bench, mutant, coverage
and gate-level figures come from the sign-off run of the ECO'd layout. RTL is frozen at commit
7409042: later RTL changes need a reason from a report, a review or a failing test.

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
| Setup at ss_100C_1v60 | 0 ns | -1.595 ns, 67 of 29,815 endpoints (TNS -38.32 ns), through a net routed along its old guide; +0.004 ns in the ECO's own timer before routing; -1.770 ns on the fourth run's `6_final` | sign-off `slack` on the ECO'd layout | missed; the cause is the ECO routing step's guides (fixed in 5b51d08, not yet run to sign-off) |
| Hold | 0 ns with 50 ps uncertainty, ss to ff | every item passes in both modes at every corner, worst +0.057 ns (func -0.327 ns at ss and shift output hold -0.231 ns on the fourth run's `6_final` before the ECO) | sign-off `slack` on the ECO'd layout | met on that layout |
| Recovery and removal | met on every asynchronous reset pin | met at every corner in both modes | sign-off `slack` on the ECO'd layout | met |
| Clock insertion | 3.5 ns, 4.0 ns for clk_cfg | at ss: clk_core 5.012 ns, clk_cfg 4.735 ns, clk_rx 3.182 ns, clk_tx 3.903 ns (fourth run's `6_final`: 5.074, 4.444, 3.180, 3.433 ns) | `scripts/clock_check.tcl` on the ECO'd layout with its views' SPEF | missed on clk_core, clk_cfg and clk_tx; the ECO's clock step added a stage to part of the clk_tx and clk_cfg trees; clk_core's trunk has no planned repeaters (`runs/closure.rst`) |
| Clock skew | 0.6 ns per domain | clk_core 1.572 ns, clk_tx 0.978 ns at ss; the others 0.352 ns or less; all within 0.6 ns at ff | same | missed on clk_core and clk_tx |
| Clock pin slew | 150 ps at tt | passes (510.9 ps on 1,523 pins on the fourth run's `6_final` before the ECO's clock step) | sign-off `clocks` on the ECO'd layout | met on that layout; clk_tx's port registers miss their 0.5 ns spread by 0.1 ps there |
| Routing | met1 to met4, no overflow, no violation | 728 overflow units at global routing; 1,037 open nets and 28 shorts after the ECO's routing step | `make grt`, sign-off `routing` on the ECO'd layout | missed; the opens come from the ECO's incremental global route (fixed in 5b51d08; a scratch session then left no net open) |
| Static IR drop | 3% per rail at 8 mW per SRAM | 0.08% on VDD and on VSS at 190.59 mW | sign-off `ir`, `power` | met, estimate |
| LVS | clean | 1,037 opens, 1 short and 49 wires at one SRAM's edge, from the open and old-guided nets (SRAMs as black boxes) | sign-off `lvs` on the ECO'd layout | missed |
| DRC | none | one npc.2 | sign-off `drc` on the ECO'd layout | missed by one |
| Antennas | none | 1,333 nets; the ECO's antenna reroute did not end in two tries (`runs/eco.rst`) | sign-off `antenna` on the ECO'd layout | missed |
| Slew and capacitance | 1 ns; the Liberty limits | slew over on 191 pins at ss, 30 at tt, 14 at ff; capacitance on 8 at ss and 1 at tt (fourth run's `6_final`: 3,323 and 62 at ss) | sign-off `electrical` on the ECO'd layout | missed, mostly on nets routed along old guides |
| Timing model against the block | every port within 3% of its clock's period | every port agrees at ss, tt and ff; at ss worst +0.333 ns against 0.727 ns (cfg_awvalid setup) and -0.223 ns against 0.364 ns (clk_core latency) | `scripts/model_check` on the views in `views/`, of the fourth run's `6_final` (views script of commit 37d4056) | met on that layout |
| Gate-level simulation | every bench run on the synthesized and the final netlist | all pass | sign-off `gatesim` on the ECO'd layout | met |
| Equivalence | final netlist equal to synthesis and to the RTL | both pass | sign-off `equiv`, `rtl` on the ECO'd layout | met |
| Crossings, structure | every crossing listed and clean | structure passes; crossings failed on a scan-chain entry that named a flop no longer at the chain's end (entry corrected in 5b51d08) | sign-off `crossings`, `structure` on the ECO'd layout | open until the next run |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` (CI trial of 06fac74) | met |
| Deliberate faults | each caught by a check | 5 of 6 caught by sign-off; the Liberty fault's model check failed without the fault on the open nets; on the fourth run's `6_final` views the model check passes and fails with tx_valid's arc removed | sign-off `faults` on the ECO'd layout; `scripts/model_check` | open |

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
- `views/`: the LEF, Liberty models, SDC files and pin order handed to the top level, written by `make views` (`flow/scripts/views.tcl`); those committed are of the fourth run's `6_final`, before the timing ECO
