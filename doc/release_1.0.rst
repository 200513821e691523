Baselard-PCP release 1.0
========================

What the release holds
----------------------

Release 1.0 of ``baselard_pcp``, the panel compensation pipeline of the RGBW OLED timing controller,
is the repository at the commit tagged ``v1.0``:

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

``make signoff`` on a clean clone of commit c50a065, on one machine with 7 threads a stage and 14
for detailed routing, its repair and the ECO's routing step. The stages up to the routing repair ran
under commit a19b540, whose scripts for them are those of c50a065; the ECO's routing step was run
again by hand from the same database after its iteration bound changed, and the repeated iterations
gave the same counts (run record Timing ECO, section The release run's ECO). The GDS and the views
were then built side by side (``make -j2 gds views``), the views copied into ``views/``, and the
project's four checks ran beside ``signoff run signoff/baselard_pcp.toml --record``. The clone had no
locked-limits folder beside it, so sign-off's ``lock`` check was not applicable there; ``signoff
lock`` in the main checkout passed.

The sign-off run had passed 22 checks and left 7 open (antenna, electrical, slack, routing, clocks,
lvs, drc) when it was stopped in its faults check. It reached no verdict, and faults and record
were not judged, so ``runs/signoff.csv`` still holds an earlier run's
figures. The block is **not signed off**, and this release is not tagged until a clean ``make
signoff`` of its commit has ended and been recorded.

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
     - clk_core 1.864 ns; the others 0.595 ns or less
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

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and in the README's table. In short:
the ECO's detailed route stops with 1,350 router violations, and the timing and slew misses gather
where they lie; 1,316 nets break the antenna rule after three ways of repair were tried; clk_core's
insertion and skew are over their limits; the cell count is 2.6 times the plan's. The SRAMs have a
typical Liberty only, so every figure through a macro, the power and the IR drop are estimates.
