First synthesis and the choice of SEGMENTS
==========================================

The whole RTL was synthesized through the flow's synthesis step (``make synth``, settings of
``flow/config.mk``) at SEGMENTS = 16 and at SEGMENTS = 8, from commit 7b5b9e5, and again at
SEGMENTS = 8 after the carry-save trees were changed to kit full adders (commit 7d7b679). Cell counts
are the synthesis report's totals, nine SRAM macros included. Nothing here was placed.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Cells
     - Area (mm2)
     - regamma
     - degamma
     - white
   * - 7b5b9e5, SEGMENTS 16
     - 255,975
     - 4.00
     - 90,364
     - 44,882
     - 45,911
   * - 7b5b9e5, SEGMENTS 8
     - 226,385
     - 3.82
     - 72,248
     - 33,496
     - 45,900
   * - 7d7b679, SEGMENTS 8
     - 118,979
     - 3.53
     - 34,696
     - 19,792
     - 14,814

Cause
-----

The flow maps for speed with an empty adder map and ABC's delay script, as the sky130 notes of the
sign-off tool advise, and ABC broke every full adder of the carry-save trees into five or more
small gates (14,280 ``o21ai_0`` cells in one run). The 30 multiplies per pair (six in degamma, 14 in
white extraction, eight in compensation and eight in regamma, most of them 16 bits wide) therefore
dominated the count. The trees now instantiate ``sky130_fd_sc_hd__fa_1`` directly in
``pcp_carry_save_tree``, which halved the count and took 0.29 mm2 off the area. The final
carry-propagate adders stay with ABC, which builds them as parallel-prefix adders.

Decision
--------

Every value of SEGMENTS in the accepted range gives more than the planned 38,000 cells, so the value
nearest that figure is the smallest, 8. The design stands at about 119,000 cells and about 0.97 mm2 of
standard cells, three times the plan's estimate of 0.5 mm2. The remaining excess lies in the width of
the arithmetic that the specification fixes (16-bit linear values through every multiply), and it
is listed as open in the README. The outline grows to keep the 45% starting utilization.

Lines from the synthesis report (7d7b679, SEGMENTS 8)::

   118979 3.53E+06 cells
   Chip area for top module '\baselard_pcp': 3533380.253200
    22740   sky130_fd_sc_hd__fa_1
