Correlation of the flow with sign-off
=====================================

On the routed layout of commit ce86593 the flow's own extraction read +1.643 ns of worst setup
slack at ss, and sign-off read -2.143 ns. Placement, the tree stage and global routing had repaired
against the platform's layer values, which are light for this design, and the hand-off views and the
clock check took the flow's pattern-rule extraction. So every repair before sign-off worked on the
wrong delays.

Cause
-----

Sign-off extracts with the kit's calibre rules (max at the slow corner, min at the fast one). The
platform's values give met1 and met2 0.89 ohm/um, and met2 and met4 0.136 and 0.148 fF/um. A fit of
sign-off's total net resistance and capacitance over the routed wire length per layer, on the 39,939
nets of that layout longer than 20 um, gives these values (via resistance taken from the platform and
subtracted first):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Platform R (ohm/um)
     - Fitted R at ss / ff
     - Platform C (fF/um)
     - Fitted C at ss / ff
   * - met1
     - 0.893
     - 2.116 / 1.372
     - 0.172
     - 0.194 / 0.166
   * - met2
     - 0.893
     - 1.938 / 1.199
     - 0.136
     - 0.183 / 0.145
   * - met3
     - 0.157
     - 0.258 / 0.149
     - 0.215
     - 0.237 / 0.194
   * - met4
     - 0.157
     - 0.251 / 0.147
     - 0.148
     - 0.199 / 0.169

The fitted capacitance matches sign-off's per net with a median ratio of 0.98. The placement and
clock wire values are the fitted layers weighted by the routed length on each (met1 to met4 for
signals, met3 and met4 for clocks).

Fix
---

``flow/scripts/fit_layer_rc.py`` writes ``flow/scripts/layer_rc.tcl`` from a routed DEF and sign-off's
SPEF of it, and every stage, the ECO and the clock check source it after the platform's values. The
hand-off views extract each corner with the calibre rules that sign-off uses for it, and the clock
check reads those SPEF files.

Figures
-------

Each row times one database of the ce86593 run (the clean ``make signoff`` run) with the stage's own
parasitics, once with the platform's values and once with the fitted ones. Setup is the worst slack
at ss in the functional mode of the flow (scan inputs free), hold the worst at ss and ff.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Database, parasitics
     - Figure
     - Platform values
     - Fitted values
     - Sign-off
   * - 3_place, placement estimate
     - setup (ns)
     - +0.012
     - -0.854
     -
   * - 4_cts, placement estimate
     - setup / hold ss / hold ff (ns)
     - -0.011 / - / +0.051
     - -0.770 / +0.047 / -0.001
     -
   * - 4_cts, placement estimate
     - clk_core, clk_cfg insertion at ss (ns)
     - 4.819, 5.349 (earlier run record)
     - 5.383, 5.533
     -
   * - 5_1_grt, global-route estimate
     - setup / hold ss / hold ff (ns)
     - -1.681 / - / -0.175
     - -2.549 / -0.207 / -0.236
     -
   * - 6_2_route, flow extraction (pattern rules)
     - setup (ns)
     - +1.643
     -
     - -2.143
   * - 6_2_route, flow extraction (pattern rules)
     - clk_core, clk_cfg insertion at ss (ns)
     - 5.112, 5.655
     -
     -
   * - 6_2_route, sign-off's SPEF in the flow's timer
     - setup / hold ss / hold ff (ns)
     -
     - -2.203 / -0.116 / -0.171
     - -2.143 setup
   * - 6_2_route, sign-off's SPEF in the clock check
     - clk_core, clk_cfg insertion at ss (ns)
     -
     - 5.363, 5.734
     -

With the fitted values the tree stage reads clk_core's insertion within 0.02 ns of the routed layout
under sign-off's extraction, and clk_cfg's within 0.2 ns. The flow's timer on sign-off's SPEF reads
setup 0.06 ns (0.5% of the period) from sign-off. Setup at the tree stage is still 1.4 ns optimistic
against the routed figure and global routing 0.35 ns pessimistic: the worst path launches from a
clk_cfg gated clock, whose latency the placement estimate reads short. The repair margins carry
these offsets, and the setup repair at global routing works on the nearer figure.

Not checked: the hold figures of sign-off in this table, since sign-off's functional mode holds the
scan inputs by case analysis and the flow leaves them free, so the two are not the same paths.

Fourth run
----------

The fourth run (flow scripts of commit b1c5563, the curve tables screened; ``closure.rst``) and its
timing ECO (``eco.rst``), worst setup slack at ss in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Database, parasitics
     - Setup (ns)
     - Note
   * - 4_cts after repair, placement estimate with the fitted values
     - -0.112
     - the tree stage's own report
   * - 5_1_grt, global-route estimate
     - -2.473
     - the global-route stage's own report
   * - 6_final, sign-off
     - -1.770
     - ``signoff run --only slack,clocks,electrical``
   * - 6_2_route, the ECO's timer on sign-off's SPEF
     - -1.770
     - equal to sign-off; hold -0.327 ns at ss, also equal
   * - ECO'd layout, sign-off
     - -1.595
     - against +0.004 ns in the ECO's timer before routing; the difference lies in nets that the
       ECO's routing step left open or routed along old guides, not in the extraction

On the same layout the flow's timer, given sign-off's parasitics, reads what sign-off reads, so the
ECO repairs the paths that sign-off judges. The tree stage stays 1.7 ns optimistic against the
routed layout on this placement, where detours round the curve tables' congestion lengthen routed
nets beyond their estimate; the ECO's long-wire step is there for that reason.
