North macro stack
=================

The first layout, with the nine SRAMs in three rows and three columns and logic in every channel,
overflowed global routing by 31,140 tracks (``routing.rst``). The SRAMs block met1 to met4, so every
macro row is a wall for the signal layers, and logic on both sides of a wall pulls its wires across
it. The new floorplan stacks eight banks in two rows along the north edge and the aging-gain bank
under the west end of the lower row, and leaves the logic one band along the pin edge
(``doc/specification.rst``, Floorplan).

Each arrangement was judged by a probe on the synthesized netlist of commit d816a97: global placement
as in the flow (routability-driven, density 0.55), legalization without repair, then three global
routing iterations with the flow's layer adjustments (0.25, 0.20, 0.05, 0.05). The probes ran on 2
to 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Arrangement
     - Column gaps (um)
     - Overflow
     - Where
   * - Stress banks in the two centre columns of both rows, demura gain banks in the west column
       facing the aging channel, logic allowed in the aging channel
     - 50
     - 14,530
     - Vertical over the whole lower row and horizontal in the aging channel; the demura lanes
       (12,947 mentions) and stress lanes (9,225) were placed in the aging channel
   * - Stress banks in the upper row, demura banks in the lower row facing the band, stress cells
       fenced into the aging channel
     - 50, 70
     - not reached
     - Global placement did not converge: the fence region's overflow stayed at 1.8 after 3,360
       iterations, since the placer counted 362,326 um2 of fixed cells in a 167,929 um2 region
   * - As above, the aging channel under a soft blockage instead of the fence
     - 70
     - 361
     - Over the lower row where stress nets cross it (u_stress 369 mentions)
   * - As above
     - 50
     - 919
     - Over the lower row where stress nets cross it (u_stress 1,668 mentions)

The overflow map of the first probe, in 60 um bins (``v`` vertical, ``h`` horizontal, upper case
above 20 tracks, ``X`` above 60)::

   1320 ......hhhhhh.......vhhhHhHHHHHVvV.................
   1260 ......hHHHhhhh....hhhhhHhhhHHHHhv..........h......
   1200 ......hHHHhhhh..h.hhhhhHhhHHXHHhh.h.h.............
   1140 ...vvvvHHHHHvVVXVvVXVVXXvVXXXVXXVVXVvvvvVvvv.vVV..
    ...
    780 ...vv...Vv..VVVXVvVXXVXXvVXXXVXXVVXVVV.vVvv..vXV..
    720 ...vv...vv.vvVvVvvvVVvVVvvVVVvVVvvVvvv.vvvv..vVv..

Three of the four demura banks faced the aging channel, so the demura lanes went there, and their
wires to the rest of the pipeline crossed the lower row. With the demura banks facing the band and
no logic between the rows, only the stress banks' own nets cross, through the column gaps and edge
channels, and the overflow fell by a factor of 16 to 40.

The flow keeps 50 um gaps, an aspect of 1.66, nearer the required 1.6:1 than the 1.73 that 70 um gaps
give. The full flow on both followed (``index.rst``).
