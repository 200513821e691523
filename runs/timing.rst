First timing fixes after placement
==================================

The first placement of the full design (commit a3f85f7) missed setup on clk_core at ss_100C_1v60 by
3.8 ns before timing repair, with 805 failing endpoints. The worst paths, from ``make report``::

   -3.813 ns clk_core  u_axi/chroma_gain[1] -> u_white/g_pixel[1].g_chroma[2].chroma_rows[...]
   clk_core  ss_100C_1v60  max  WNS   -3.813 ns  TNS   -959.859 ns  failing 805

Cause
-----

Four groups failed. The white extraction's gains came straight from the clk_cfg registers in the
south band, with about 4 ns of fanout buffering across the die, ahead of five full-adder levels and
an adder in one stage. White extraction held two multiplies and a subtraction in two stages, while
compensation had several nanoseconds to spare in each of its three. The curve evaluators held the
subtraction d = v - X[k], the partial products and five full-adder levels in their second stage.
The demura unit's host read went from the falling-edge SRAM output through a five-bank multiplexer.

Fix
---

White extraction now takes three stages (5 to 7) and compensation two (8 and 9), so the total stays
13. The gains are copied into clk_core beside the white unit as a pair enters stage 4, and one white
tree works on the minimum colour instead of three. The evaluators form the subtraction in stage 1,
after the select. Each demura bank's read data is captured in a register of its own before the
multiplexer. The demura gains arrive one stage later, with stage 7. The bench passes all six runs on
the result, and synthesis gives 113,453 cells (105,595 logic cells by the sign-off tool's count).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clk_core at ss_100C_1v60, before repair
     - a3f85f7
     - this change
   * - WNS
     - -3.813 ns
     - -4.653 ns
   * - TNS
     - -959.9 ns
     - -255.2 ns
   * - Failing endpoints
     - 805
     - 125

The curve evaluators, compensation and the host read no longer fail. Every path beyond 0.83 ns now
ends in the white extraction's stage 7::

   -4.653 ns clk_core  u_white/g_pixel[1].s6_chroma_factor[1]$_DFF_P_/Q -> u_white/s7_pix1[47]$_DFF_P_/D

Synthesis merged the two pixels' copies of the chroma factor into one register, which drives about
144 loads and costs 3.6 ns of buffering ahead of four full-adder levels and a 24-bit adder. Still
open: keep the copies apart (one per colour), or recode the factor in radix 4 to halve the rows, and
move the demura column captures (up to 0.83 ns short) beside their banks. Timing repair, which runs
only after the clock tree, has not been run on this design, so none of these figures includes it.

Second fix: per-colour chroma lanes
===================================

Cause
-----

Yosys merged equal registers inside one module, so the two pixels' chroma factors became one register.
``(* keep *)`` on the variable did not stop it, since it marks the wire and not the flop. Hierarchical
synthesis keeps every module, and merging never crosses a module boundary, so each pixel is now a
module of its own (``pcp_white_pixel``) and each colour's stage 7 too (``pcp_chroma_lane``), with
its own copy of the factor. Each copy drives the 24 row gates of one colour.

The flow now also stitches the scan chains and repairs setup on ideal clocks inside placement, so
the placed figure below includes that repair. It was run on the commit that adds the lanes, with
the flow of the next commits.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - clk_core at ss_100C_1v60
     - 207b8fa, no repair
     - lanes, no repair
     - lanes, placed with repair
   * - WNS
     - -4.653 ns
     - -1.059 ns
     - -0.002 ns
   * - TNS
     - -255.2 ns
     - -35.9 ns
     - -0.003 ns
   * - Failing endpoints
     - 125
     - 97
     - 2

Synthesis gives 116,678 cells, 3,225 more than before, since the white unit's per-pixel and
per-colour copies and their trees no longer share logic. Without repair the worst path was the
demura unit's host grant (``step`` to ``sram_write``, -1.059 ns, 48 pins across the banks), then
the lanes' 9-row trees and adders (-0.94 ns). Setup repair after placement closed both with sizing
and buffering. The two paths still short by 2 ps end in a chroma lane::

   -0.002 ns clk_core  u_white/g_pixel[1].u_pixel/s6_white[8]$_DFF_P_/Q
                       -> u_white/g_pixel[1].u_pixel/g_chroma[2].u_lane/s7_colour[10]$_DFF_P_/D

Hold at ff_n40C_1v95 is +0.045 ns on the clk_rx input registers, before the clock tree.
