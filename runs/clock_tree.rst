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

Planned upper tree
------------------

The tree stage now builds clk_core's upper levels itself (specification, section Clock trees) and
leaves only each group's leaves to the tree builder. The settings below were tried on one placement
of the netlist of commit 7661405 on the ce86593 outline, placed with the fitted wire values
(runs/correlation.rst). Figures are the project's clock check at ss after the functional repair of
the tree stage, with those values.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Upper tree at ss_100C_1v60
     - clk_core insertion (ns)
     - clk_core skew (ns)
   * - The stock flow's tree on the ce86593 placement (for reference)
     - 5.383
     - 1.466
   * - 16 groups of equal count by bisection, four quarters
     - 5.139
     - 1.844
   * - Quarters straight to the tree builder, clusters of 20 within 60 um
     - 5.123
     - 1.867
   * - 16 bisected groups with the builder's level balancing
     - 5.386
     - 2.104
   * - 8 bisected groups a quarter, one level
     - 5.330
     - 1.996
   * - 16 groups by location (k-means)
     - 4.795
     - 1.642
   * - 32 groups by location, clusters of 20 within 60 um
     - 4.758
     - 1.604
   * - As above with eight quarters
     - 5.048
     - 2.178
   * - 64 groups by location
     - 4.633
     - 1.711
   * - 64 groups, builder buffers every 150 um
     - 5.348
     - 1.831
   * - 64 groups, clusters of 12 within 50 um
     - 5.010
     - 1.465
   * - 64 groups, one level of sink clustering
     - 5.009
     - 1.510
   * - 32 groups by location with delay stages balancing the groups (kept)
     - 4.721
     - 1.068

Groups cut by count along the longer side of their box mixed the band with the channels between the
SRAM rows, and their leaves spanned up to 1 mm. Groups by location halved that. The clock path of
the latest register on the 32-group tree shows where the time goes::

   0.224 ^ clk_core (in)
   0.730 ^ clk_core_source_0_buffer/X (clkbuf_16, 0.200 pF)
   1.774 ^ clk_core_quarter_0_buffer/X (clkbuf_16, 0.536 pF, slew 0.803)
   2.316 ^ clk_core_group_5_buffer/X (clkbuf_16, 0.011 pF)
   2.728 ^ clkbuf_0_clk_core_group_5/X (clkbuf_16, 0.173 pF)
   3.921 ^ clkbuf_1_1__f_clk_core_group_5/X (clkbuf_16, 0.848 pF, slew 1.257)
   4.751 ^ clkbuf_leaf_6_clk_core_group_5/X (clkbuf_16, 0.097 pF)

The tree builder's branch under each group drives 0.85 pF at a slew of 1.26 ns, and its root stands
beside the group buffer, which adds a stage of about 0.5 ns with no load. A quarter buffer that
drives eight group buffers carries 0.54 pF. configure_cts_characterization with a 0.3 ns slew and
0.2 pF limit changed nothing. The next attempt is to build the branch level under each group with
the same clustering as the groups, so that every stage drives 0.2 pF or less, and to let the group
buffer drive those branch buffers with no builder root.

The balancing stages lower clk_core's skew but not its insertion, and clk_rx and clk_tx were not
delayed to clk_core's insertion: at 4.7 ns that would take both past their own 3.5 ns limit, which
they meet today, so shift-mode hold between the domains is left to the repair after the tree and to
the timing ECO.

On the netlist of commit 7409042 (curve tables on clk_core, trimmed trees) and its smaller outline,
the kept tree gives these figures in the project's clock check on ``4_cts`` with placement
parasitics (fitted values), from the ``make signoff`` run of the content of commit f169cc7:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss (ns)
     - Skew at ss / ff (ns)
     - Limit
   * - clk_core (10,752 sinks)
     - 5.661
     - 1.878 / 0.645
     - 3.5, skew 0.6
   * - clk_cfg (255 sinks)
     - 3.976
     - 0.103 / 0.042
     - 4.0 from clk_core's pin
   * - clk_rx
     - 1.849
     - 0.404 / 0.150
     - 3.5
   * - clk_tx
     - 1.604
     - 0.203 / 0.086
     - 3.5

clk_cfg now meets its limit, since only the slave and the register bank remain on it. clk_core is
later than on the test placement: its groups' latest registers spread from 3.05 to 5.18 ns before
balancing, and six balancing rounds did not close the gap. ``runs/clock_tree.svg`` draws this tree
(generated by ``scripts/clock_tree_picture.tcl`` from ``4_1_cts_func.odb`` of that run): source
buffers at the pin, quarter and group buffers as squares, leaf buffers as dots and each group's
register box in its colour.

Own tree down to the leaves
---------------------------

The planned upper tree above left the tree builder a branch level under each group that drove
0.85 pF at 1.26 ns of slew, and the groups' latest registers spread from 3.05 to 5.18 ns. The tree
stage now builds all of clk_core's tree (specification, section Clock trees): four sources at the
pin, four level-1 and sixteen level-2 buffers, 64 groups from equal-count halving of the band's
registers, leaves of up to 32 registers within 150 um, the registers in the macro stack on groups of
their own, the seven curve-table gates on a source of their own, and delay chains ahead of every
buffer that drives registers. The steps were tried on the 0.66 placement of commit 7409042's netlist
(scratch runs of the tree stage alone), then run in the flow on the screened placement of
``runs/routability.rst``. Figures are the project's clock check on ``4_cts.odb`` with the fitted
wire values.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Tree, clk_core at ss_100C_1v60
     - Insertion (ns)
     - Skew (ns)
   * - Planned upper tree, builder's leaves (f169cc7, for reference)
     - 5.661
     - 1.878
   * - Binary tree of 32 groups, node buffers midway between children, one source
     - 5.81 latest group
     - not measured
   * - Four sources, two node levels by k-means, 64 groups, leaves of 22
     - 4.44 latest group
     - not measured
   * - Equal-count halving, stack registers apart, gates on their own source, leaves of 22 within
       120 um, group balancing
     - 3.769
     - 0.892
   * - As above, leaves of 32 within 150 um, balancing at every leaf and gate
     - 3.976
     - 0.854
   * - As above, balancing at every buffer that drives registers (SRAM clock buffers and the
       gates' leaves too), registers on mixed nets moved to leaves of their own (kept, in the flow)
     - 4.052
     - 0.227

The early sinks in the two rows before the kept one were the SRAM clock pins (2.93 ns) and a few
curve-table registers that the tree builder hangs on nets that also drive buffers (2.57 ns). A
buffer that repair put on the longest source wire had first been taken for a leaf, and delay ahead
of it moved a quarter 2.6 ns late; balancing now passes through every buffer.

With the kept tree, the clock check at ``4_cts.odb`` reads:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Insertion at ss / ff (ns)
     - Skew at ss / ff (ns)
     - Limit
   * - clk_core (10,752 sinks)
     - 4.052 / 1.473
     - 0.227 / 0.097
     - 3.5, skew 0.6
   * - clk_cfg (255 sinks)
     - 3.900 / 1.385
     - 0.048 / 0.022
     - 4.0 from clk_core's pin
   * - clk_rx
     - 1.866 / 0.711
     - 0.106 / 0.041
     - 3.5
   * - clk_tx
     - 1.635 / 0.638
     - 0.252 / 0.108
     - 3.5

Skew now meets its limit in every domain. clk_core's insertion is 0.55 ns over. Its latest path
runs through the east source, whose 2.1 mm wire to the east level-1 buffer carries 0.52 pF and costs
0.8 ns with the level-1 stage's slow input, and through six buffer stages of 0.45 to 0.6 ns each at
ss; the balancing chains bring every other leaf up to it. A repeater on the long source wire was
estimated to cost as much as it saves. Not tried: wider clock wires on the source wires, and
sources placed nearer the east end.

``runs/clock_tree.svg`` draws this tree (generated by ``scripts/clock_tree_picture.tcl`` from
``4_cts.odb`` of the flow run): source buffers at the pin, level-1, level-2 and group buffers as
squares, leaf buffers as dots and each group's register box in its colour.
