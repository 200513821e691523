First full sign-off
===================

``signoff run signoff/baselard_pcp.toml --record`` ran on the routed database ``6_2_route`` and its
GDS from commit 6237658, in both modes, in 33 minutes on 12 cores. It ended ``SIGNOFF FAIL``
because eight rows of ``signoff/pending`` (grid, routing, power, ir, drc, lvs, corners and
parasitics) still named misses from before routing, and those checks now pass. The rows were
removed after the run, so the pending list now holds only the checks that fail::

   PASS  structure, equiv, rtl, crossings, gatesim, bench, coverage, mutants, placement, macros,
         constrained, exceptions, sdc, size, design, lock, goals
   pass  grid, routing (no violation), drc, lvs, power (186.91 mW), ir (0.08%), corners, parasitics
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        35 of 48 items passed
   OPEN  clocks       15 of 19 items passed

The tool's lines for the worst items::

   fail setup/func/ss_100C_1v60: -2.1426 ns, u_regamma/g_colour[3].u_table/knot_x[19]$_DFFE_PN0P_/Q
        to u_regamma/g_colour[3].u_eval0/s2_offset[15]$_DFF_P_/D; 198 of 30357 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.18169 ns, scan_in[1] to
        u_degamma/g_colour[1].u_table/knot_base[106]$_DFFE_PN0P_/SCD; 2 of 30324 endpoints miss
   fail hold/shift/ss_100C_1v60: -2.3295 ns, u_output_fifo/rd_gray[4]$_DFFE_PN0P_/Q to
        u_output_fifo/g_rd_sync[4].u_sync/meta$_DFF_PN0_/D; 82 of 43056 endpoints miss
   fail removal/shift/ss_100C_1v60: -0.65694 ns, rst_n to u_reset_cfg/stage1$_DFF_PN0_/RESET_B
   fail slew/func/ss_100C_1v60: 10636 pins over; worst u_output_fifo/_6113_/A3 4.146 ns
   fail nets: 1034 nets break an antenna rule: net6256 on met2 at output6257/A (ratio 633.81)
   fail slew/func/tt_025C_1v80 (clocks): 749.42 ps, u_stress/write_mask[3]$_SDFF_PP1_/CLK

Diagnosis
---------

Setup. The worst paths launch from the curve tables on clk_cfg's gated clocks and end in the
evaluators on clk_core. At global routing they missed by 1.681 ns. The flow's own extraction with
the platform's rules finds +1.643 ns on the same layout and the same corner alone, against
sign-off's -2.143 ns, so timing repair in the flow works from parasitics that are far too light.
The ECO has to read sign-off's SPEF for each corner, in one session per corner.

Shift mode. The flow times and repairs only the functional mode, so the capture paths between the
domains under the one test clock (R5 in the design review), the output holds at the pixel ports
and the removal of rst_n at the clk_cfg reset synchronizer are not repaired. The hold ECO must take
the shift mode's SDC too.

Slew and capacitance. Nothing repairs the routed nets. The worst are in the output FIFO and on the
curve tables' clock gates. At ff the SRAM inputs are held to the kit's 0.04 ns, which no cell meets;
the flow already drops that limit, and sign-off needs the pins listed under ``[[timing.macro_pin]]``.

Antennas. 1,034 nets break the rule, mostly long wires to output buffers and through the column
gaps. Diodes inserted after routing were legalized by moving cells, and the reroute began with
55,004 violations (``routing.rst``), so the ECO must place diodes in free sites only.

Clocks. Clock pin slew at tt reaches 749 ps against 150 ps on registers that legalization put in the
north channel. The project's clock check on the routed layout gives clk_core 5.112 ns of insertion
and 1.484 ns of skew at ss.

Not run: the timing ECO (``make eco``), whose first try used the flow's extraction and saw no setup
miss, so it was stopped; the views were written (``make views``) but take the flow's extraction,
so their timing is optimistic by the same amount.

Sign-off from a clean checkout
==============================

``make signoff`` ran once on a fresh clone of commit ce86593, with an empty build folder, on this
machine (7 threads a stage, 14 for detailed routing and its repair). It rebuilt every stage from
synthesis to the GDS and the hand-off views, ran the project's own checks and then
``signoff run signoff/baselard_pcp.toml``, in 150.5 minutes (detailed routing 3,562 s, its repair
986 s, DRC 2,243 s of the sign-off run). Every flow figure repeated the earlier stage-by-stage run
(116,678 cells after synthesis; 875 violations after the first detailed route, 0 after repair), and
the sign-off figures were the same to the last digit::

   floorplan check  PASS (45.1% at the floorplan, 49.4% after placement)
   scan check       PASS (8 chains of 1,587 flops, alternating and flush patterns)
   clock check      FAIL (clk_core 5.112 ns insertion, 1.484 ns skew at ss; clk_cfg 5.655 ns;
                          clk_core 0.663 ns skew at ff)
   reset check      PASS
   SIGNOFF OPEN baselard_pcp (not signed off): 26 passed; open: antenna, slack, clocks,
                electrical; not applicable: frozen, rebuilt, levels, faults

Each open item is a row of ``signoff/pending`` with its figure; ``make`` exits with status 2, since
sign-off is open and the clock check misses.

Constraint changes checked on the same layout
=============================================

After the bound on the clk_rx to clk_cfg scan link (functional scan constraints) and the
``[[timing.macro_pin]]`` entry for the SRAM inputs, ``signoff run --only
electrical,sdc,exceptions,constrained,slack -D stage=6_2_route`` ran on the layout of the clean
checkout's run. ``sdc``, ``exceptions`` and ``constrained`` passed; the functional hold at ss went
from -0.966 ns on 7 endpoints to -0.594 ns on 6 (scan_in[1] into a degamma table flop's scan
input), and the fast corner's slew misses from 185 pins, all but a few of them SRAM inputs, to 23
(carry chains of a regamma evaluator, worst 1.376 ns). The other figures were unchanged.
