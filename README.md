# Baselard-PCP

Baselard-PCP is the panel compensation pipeline of an RGBW OLED timing controller. It takes two RGB
pixels per cycle from the display receiver, linearizes them, splits out white, applies demura, aging
and peak-luminance gains, accumulates the stress of each 64 x 64 zone, and returns two RGBW pixels per
cycle to the transmitter. It serves a 1920 x 1080 panel at 60 Hz in sky130 at 82.5 MHz, with nine
SRAM macros and four clocks, as one flat block, `baselard_pcp`.

![Placed design](runs/placed.png)

The block is **not signed off**. It has been placed, not routed; the table below gives what has been
measured and what is still open.

## Targets and results

Figures come from commit 207b8fa unless a row says otherwise. Flow figures are from `make report`
after placement (ideal clocks, placement parasitics, before timing repair); bench figures from the
`signoff` bench runs named in `design.json`.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| Sustained throughput | 148.5 Mpixel/s at least | 164.91 Mpixel/s | bench `test=workload` | met |
| Restart test | clk_rx, clk_tx and standby stopped 8 times each, under 50,000 cycles, output equal to the model | passes (about 37,000 core cycles) | bench `test=restart` | met in RTL simulation |
| Reset tests | each reset alone, at its minimum length, in mid-traffic | passes | bench `test=resets` | met in RTL simulation |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 (96.7%), 20 of 20 in control logic | `signoff --only mutants` | met; the survivor is a sum bit that is always 0 |
| Cells | about 38,000 (size check: 114,000 logic cells at most) | 113,453 cells, 105,595 logic cells | synthesis | size check passes; three times the plan, open |
| Starting utilization | 45% | 44.7% at the floorplan, 49.8% placed | `make check-floorplan` | met |
| Outline | near 1.6:1, long side south | 2,877.3 x 1,806.1 um | floorplan | met |
| Setup at ss_100C_1v60 | 0 ns, every clock and mode | clk_core -4.653 ns (125 endpoints), others +2.08 ns or better | placement | open |
| Hold at ff_n40C_1v95 | 0 ns with 50 ps uncertainty | +0.046 ns | placement, ideal clocks | not yet on a clock tree |
| Recovery and removal | met on every asynchronous reset pin | +7.243 ns recovery at ss, +0.136 ns removal at ff | placement, ideal clocks | not yet on a clock tree |
| Clock skew and insertion | 0.6 ns; 3.5 ns, 4.0 ns for clk_cfg | not measured | clock tree not built | open |
| Scan | eight chains within 10% | not stitched | stitch stage not run | open |
| Static IR drop | 3% per rail at 8 mW per SRAM | not measured | not routed | open |
| DRC, LVS, antennas | none | not run | not routed | open |
| Early sign-off | constraints and taps on the placed database | SIGNOFF PARTIAL with no failing item | `make early` | met |

The figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate and are
estimates. Line and branch coverage were last measured at 99.2% and 98.9% on commit 7d7b679, before
the timing changes; coverage is not yet part of CI.

## Using the repository

| Command | What it does |
|---|---|
| `make bench` | sign-off of the lock, `design.json` and the testbench on the RTL |
| `make synth` | synthesis through OpenROAD-flow-scripts |
| `make place` | floorplan, scan replacement, power grid, global and detailed placement |
| `make report` | timing at ss_100C_1v60 and ff_n40C_1v95 after placement |
| `make check-floorplan` | the project's floorplan check (utilization, orientations, pins, layers) |
| `make early` | `signoff run --early` on the placed database |
| `make ci` | what CI runs: `bash .ci/run` |

The test command is `bash .ci/run`. A stage runs again only when the content of its inputs changes.
Results go to `build/`, which you can make a link to a larger disk.

The tools are those installed on the machine: OpenROAD, Yosys with its built-in slang front end,
Verilator, OpenROAD-flow-scripts, the sky130A kit and the `signoff` command, which is the project's
sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the design, its arithmetic, clocks, resets, floorplan and targets
- `doc/interface.rst`: ports, register map, memory banks and behaviour at the ports
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/integration.rst`: notes for the chip's top level
- `runs/index.rst`: the table of runs and their records
