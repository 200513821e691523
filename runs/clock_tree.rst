Clock trees
===========

The first clock trees were built on the placement of the split white extraction (the RTL of this
change, stitched by the separate scan stage that placement now includes). Every figure below is from
the project's clock check (``make check-clocks``) on that database, with placement parasitics, in
one session per corner. The limits are the specification's: 0.6 ns of skew per domain, 3.5 ns of
insertion, and 4.0 ns for clk_cfg counted from clk_core's pin.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree at ss_100C_1v60
     - clk_core insertion / skew (ns)
     - clk_cfg insertion / skew (ns)
     - Setup / hold after repair (ns)
   * - Tree builder, default clustering, SRAM pins on the nearest flop's leaf
     - 4.716 / 0.790
     - 5.734 / 0.437
     - -0.079 / -0.646
   * - Clock mux test input held off the tree, clusters of 30 sinks within 100 um
     - 4.411 / 1.070
     - 5.646 / 0.623
     - -0.009 / -1.114
   * - As above, H-tree leaf regions of 30 clusters (Python setting)
     - 4.698 / 1.266
     - 5.480 / 0.624
     - -0.045 / +0.051
   * - Own tree of clkbuf_16, leaves of 24 sinks, branches of 16 and 6
     - 5.950 / 0.774
     - 5.298 / 0.361
     - -0.039 / -0.715
   * - Own tree, branches of 8 then 4
     - 5.462 / 1.147
     - 5.298 / 0.361
     - -0.034 / -0.104
   * - Tree builder per net, gated nets listed, SRAMs on their own branch buffers
     - 4.425 / 1.082
     - 5.185 / 0.673
     - -0.027 / +0.053

On the north-stack floorplan of commit ab3a959 the flow's tree gives the figures below. Two more
settings were tried on that placement and are worse.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree at ss_100C_1v60, commit ab3a959
     - clk_core insertion / skew (ns)
     - clk_cfg insertion / skew (ns)
     - Setup / hold after repair (ns)
   * - The flow's tree (clusters of 30 sinks within 100 um)
     - 4.819 / 1.247
     - 5.349 / 0.209
     - -0.011 / +0.051
   * - Clusters of 50 sinks within 200 um
     - 5.086 / 1.590
     - 5.320 / 0.152
     - -0.164 / +0.051
   * - Clusters of 30 within 100 um, buffers every 300 um
     - 5.297 / 1.237
     - 6.103 / 0.188
     - -0.043 / -0.487

On the new floorplan the registers lie 3.5 to 4.8 ns from the pin at ss (255 registers below 3.75
ns, 3,710 between 4.0 and 4.25 ns). The latest are the stress write registers that legalization put
in the north channel beside the stress banks' port 0, about 1.9 mm from the clk_core pin. A register
next to the pin still has eight clkbuf_16 stages ahead of it, 3.35 ns in all.

clk_rx and clk_tx met both limits in every attempt (1.8 ns and 1.6 ns of insertion, under 0.17 ns
of skew). The last row is the flow's tree.

Cause
-----

The tree builder's H-tree is binary and buffers nearly every level, so clk_core's registers sit
eight clkbuf stages from the pin. At ss each stage costs 0.38 to 0.45 ns, and the root, fed by a
900 um wire from the pin's source buffer, about 0.8 ns::

   0.525 ^ clk_core_source_buffer/X (sky130_fd_sc_hd__clkbuf_16)
   1.149 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   ...   six H-tree levels, 0.38 to 0.56 ns each
   4.327 ^ clkbuf_leaf_854_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)

The project's own tree cut the stages to six, but each upper level then drove 0.35 to 0.55 pF of
wire across the 2.9 x 1.8 mm core, with 0.5 to 0.8 ns of slew and 0.65 to 1.07 ns per stage, so it
lost more than it saved. A wire across the core at ss needs a repeater about every 0.6 mm, and the
farthest register lies about 3.2 mm from the pin, so about 2 ns goes to crossing the core before
the leaves. The insertion limit was set for the plan's 2,489 x 1,556 um outline, which the
synthesized design outgrew.

clk_cfg adds the divider (0.9 ns), the mux and its own source buffer ahead of its tree, and its table
registers sit behind clock gates, which add a stage and a tree of their own.

What was kept
-------------

The tree builder runs on each clock net by name. The divider and the clock mux's test input are
taken off clk_core and clocked from the source buffer at the pin, the SRAM clock pins get a
clkbuf_8 each beside the macro on the branch that feeds their nearest flop's leaf, and the divider
flop and mux are one size up. Insertion and skew of clk_core and clk_cfg remain over their limits
and are listed as open.
