Baselard-PCP release 1.0
========================

What the release holds
----------------------

Release 1.0 of ``baselard_pcp``, the panel compensation pipeline of the RGBW OLED timing controller,
is the repository at the commit tagged ``v1.0``, commit 1bb6811 (see The release run):

* the RTL (``rtl/``, frozen at commit 7409042) and its testbench (``tb/``), with mutants, coverage
  and the restart and reset tests;
* the constraints of the functional and scan shift modes (``constraints/``);
* the flow from synthesis to the timing ECO, the GDS and the hand-off views (``flow/``, the
  ``Makefile``), and the project's own checks (``scripts/``);
* the hand-off views of the release run under ``views/``: the LEF abstract, the Liberty models of
  ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the SDC of each mode and the pin order. The GDS,
  the netlists and the SPEF are built by ``make views`` and ``make gds``, never committed;
* the specification, the interface page, the design review table and the integration notes
  (``doc/``), and the records of the runs (``runs/``).

The release run
---------------

The tag ``v1.0`` stands on commit 1bb6811. ``make signoff`` on a clean clone of that commit, with
an empty ``build/`` and the locked limits beside the clone, ran every stage under ``make`` on one
machine (7 threads a stage, 14 for detailed routing, its repair and the ECO's routing step): the
synthesis, floorplan, scan, power grid, placement, trees, global and detailed routing, the routing
repair, the timing ECO, the GDS and the views, then the project's five checks and ``signoff run
signoff/baselard_pcp.toml --record``, from 11:53 to 17:00 UTC on 2026-12-26. No stage was run or
stamped by hand. Its layout repeats, byte for byte in the DEF, that of the earlier release run of
commit 4301d24 (run record Timing ECO, sections The release run of 4301d24 and The release run of
1bb6811). The records of this run (``runs/``, the README, this note and ``signoff/pending``) were
committed after the tag.

Sign-off ended **SIGNOFF OPEN**: 24 checks passed, among them the six deliberate faults, the
rebuilt views and the locked limits; 7 were open on their pending rows (routing, antenna, drc, lvs,
slack, clocks, electrical) and none failed. The project's floorplan, scan, reset and timing-model
checks passed and its clock check failed at ss. The run's figures are in ``runs/signoff.csv`` at tag v1.0 and
its verdict lines in ``runs/signoff_release_excerpt.txt``. The block is **not signed off**, so
``signoff run --release`` was not run.


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run
   * - Cells after synthesis
     - 100,043
   * - Outline
     - 2,953.7 x 1,689.1 um (4.989 mm2), 42.9% starting utilization
   * - Setup at ss_100C_1v60 (sign-off)
     - -1.804 ns, 200 of 29,815 endpoints
   * - Hold (sign-off)
     - -0.743 ns at ss, -0.533 ns at tt, -0.360 ns at ff, on scan-data pins in u_white
   * - Recovery and removal
     - met at every corner in both modes
   * - Restart test, reset tests, gate-level simulation
     - pass
   * - Clock insertion at ss (project's clock check)
     - clk_core 5.520 ns, clk_cfg 4.596 ns, clk_rx 3.240 ns, clk_tx 3.547 ns
   * - Clock skew at ss
     - clk_core 1.572 ns; the others 0.595 ns or less
   * - Router violations and shorts (sign-off ``routing``)
     - 1,277 rule violations, 329 shorts, no open net
   * - Antenna nets
     - 1,316
   * - Slew over 1 ns at ss
     - 1,075 pins
   * - Static IR drop (estimate)
     - 0.08% on VDD and on VSS at 192 mW
   * - Bench throughput
     - 164.91 Mpixel/s against 148.5
   * - Timing models (project's model check)
     - ss, tt and ff within their tolerances
   * - Deliberate faults (sign-off ``faults``)
     - 6 of 6 caught

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and in the README's table. In short:
the ECO's detailed route stops with 1,350 router violations; the timing and slew misses lie on the
nets that the ECO changed and its global route detoured round the congestion below the degamma
tables, and shorter guides for them did not route (run record Timing ECO, section Where sign-off
parts from the ECO's timer); 1,316 nets break
the antenna rule after three ways of repair were tried; clk_core's insertion and skew are over their
limits; the cell count is 2.6 times the plan's. The SRAMs have a typical Liberty only, so every
figure through a macro, the power and the IR drop are estimates.
