Channels and placement screens
==============================

The trimmed netlist overflowed global routing in the south-east of the band (``runs/closure.rst``).
The band was 689.4 um high, and after placement repair its cells filled 60 to 75% of the rows in
every 150 um square, so routability inflation had no room to spread the congested regions. This
record covers the two changes that followed: narrower channels in the macro stack, which give the
band more height at the same outline, and partial blockages that screen the congested regions during
global placement.

Cause
-----

The soft blockages over the stack's channels count as free core in the 45% utilization but hold no
logic, so the band carried about 63% after placement repair. The aging channel (80 um) carries only
the stress banks' 128 dout1 nets to the column gaps, and the channel above the aging-gain bank (60 um)
only the west demura bank's port 0. A five-iteration global route on the 0.66 placement also put a
third of its overflow on edges of no capacity over the macros, where nets that could not pass the
band crossed the lower row and the aging-gain bank.

Probes
------

Each probe ran floorplan, scan, power grid, placement with its repairs, the tree stage of commit
f169cc7 with its shift-mode hold repair, and a global route of five congestion iterations on
``4_cts.odb``, with the flow's layer adjustments (met1 0.25, met2 0.20, met3 and met4 0.05). The row
marked 0.66 is the earlier probe, on ``4_1_cts_func.odb`` (before the 1,042 shift-mode hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 12 12

   * - Floorplan and screens
     - Band (um)
     - Screens (box in um, share of sites)
     - Overflow
     - Wire (m)
   * - aging channel 80, gap above the aging-gain bank 60 (0.66 probe)
     - 689.4
     - none
     - 14,739
     - 8.49
   * - a: aging channel 40, gap 40
     - 730.8
     - none
     - 21,259
     - 9.23
   * - c: aging channel 35, gap 30, north channel 30
     - 744.6
     - none
     - 25,050
     - 9.39
   * - b: as a
     - 730.8
     - south-east (2100-2948, 5-600) 85%
     - 13,847
     - 9.09
   * - d: as a
     - 730.8
     - south-east 75%, east of the aging-gain bank (560-950, 5-300) 80%
     - 13,476
     - 9.11
   * - e: as a (kept)
     - 730.8
     - south-east 85%, east of the aging-gain bank 80%, middle of the east half (1750-2400,
       300-736) 88%
     - 5,979
     - 8.67

With fifteen iterations in place of five, b fell from 13,847 to 9,991 overflow units (9.51 m), so on
the wider band more iterations help. The narrower channels alone did not cut the overflow, and the
narrowest set (c) raised it. The screens did: the three of e halved the overflow of b and took 0.4 m
of wire off. Of e's 5,668 overflow units in the congestion report, 2,586 still lie on edges of no
capacity over the macros, and 1,106 in the 300 um square east of the aging-gain bank. Placed setup
was -0.177 ns with e (-0.010 with b).

Kept
----

The floorplan script sets the aging channel and the gap above the aging-gain bank to 40 um, which
makes the band 730.8 um and puts the aging-gain bank 281 um above the south edge. The outline is
unchanged (2,953.7 x 1,653.8 um). The placement script creates e's three screens as partial
blockages before global placement and removes them after it, so legalization and the later stages
see only the soft blockages over the channels. The global route runs fifteen congestion iterations.

Not tried: screens over the west half, a second round of screens from e's own congestion map, and
moving units between the band's halves.

Taller band and uniform density
-------------------------------

Detailed routing of the screened placement (run of commit 15022de, ``closure.rst``) fell from
171,448 violations to 75,054 in four iterations, mostly met1 shorts, where the untrimmed netlist's
layout of commit ce86593 had fallen from 118,248 to 20,740 in as many and routed clean. That layout's
band was 813.6 um high and its global route used 45.75% of the resources without overflow, while the
730.8 um band of 15022de used 61.23% and overflowed by 3,891 units. The 45% utilization counts the
channels of the macro stack as free core, so the trimmed netlist's smaller outline came out of the
band alone.

The floorplan is now sized at 43% utilization, two points under the specification's 45% and inside
the floorplan check's tolerance of three: the band is 765.3 um and the outline 2,953.7 x 1,689.1 um
(4.989 mm2, against 5.26 mm2 at most). The global placer asks for the uniform density, at which it
spreads the cells evenly over the free rows. A probe with the 15022de scripts and only these two
changes ran the tree stage and the flow's 15-iteration global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Usage
     - Overflow
     - Wire (m)
   * - 15022de: band 730.8 um, density 0.62, screens
     - 61.23%
     - 3,891
     - 9.07
   * - probe: band 765.3 um, uniform density 0.56, screens
     - 55.96%
     - 1,506
     - 8.60

At 0.56 the screens (80 to 88% of the sites) no longer bind. The overflow that remains lies in three
places in 150 um bins: at the east edge of the aging-gain bank up to 450 um from the south edge
(about 380 units), between x = 1,800 and 2,100 um over the band's full height (about 600), and at
the band's top under the column gap between the two middle demura banks (about 270). Routability
inflation had no room at a cap equal to the uniform density and was reverted after one iteration
(GPL-0053), so the flow now lets it raise the density by 0.04.

Screens moved to the degamma tables' east end
---------------------------------------------

On the release run of 1bb6811 the timing ECO's reroute left 533 of its 1,350 violations in the
200 um square at (1200, 0) um, east of where the degamma screen ends (x = 1,150 um), 200 at the
band's top below the column gap between the two middle demura banks (x = 1,400 to 1,500 um) and
135 at the aging-gain bank's east edge above y = 300 um (``eco.rst``, The release run's ECO). Cells
filled 42 to 67% of the rows in the 100 um squares of that first place after placement, against
34 to 49% under the screen. Two probes moved the screens there, so that the routed layout would
leave the ECO capacity, and ran placement, the tree stage and the flow's global route (each from
the release run's ``2_3_pdn.odb``, in a scratch build):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Screens (box in um, share of sites)
     - Uniform density
     - Setup after the tree (ns)
     - Overflow
     - Usage
     - Wire (m)
     - Setup at global route (ns)
   * - release run (1bb6811): degamma 560-1150 x 5-320 at 65, south-east 85, middle of the east
       half 70 and 88
     - 0.590
     - -0.112
     - 728
     - 57.89%
     - 8.82
     - -2.473
   * - probe 1: degamma to x = 1,450 at 60, and 70 over 719-900 x 300-450 and over the column
       gap's mouth (1300-1650 x 600 to the band's top)
     - 0.620
     - -0.031
     - 3,181
     - 62.16%
     - 9.61
     - -3.564
   * - probe 2: degamma to x = 1,450 at 65, the middle of the east half's 70 raised to 85, so that
       the uniform density stays at 0.590
     - 0.590
     - -0.057
     - 3,885
     - 62.24%
     - 9.56
     - -3.954

Both probes did what was asked where they screened: the cells at (1100 to 1400, 0 to 200) um filled
40 to 43% of the rows, and the global route left no overflow in the degamma tables' east end (21
units in the release run's congestion report). The overflow went elsewhere, in units of the
congestion report by region:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region (um)
     - Release run
     - Probe 1
     - Probe 2
   * - degamma east end, 1000-1450 x 0-320
     - 21
     - 0
     - 0
   * - aging-gain bank's corner, 700-900 x 300-450
     - 23
     - 45
     - 68
   * - column gap's mouth, 1300-1650 x 600-800
     - 113
     - 89
     - 137
   * - east, x from 2,000
     - 5
     - 1,975
     - 1,279
   * - west, x below 1,000
     - 210
     - 554
     - 763
   * - over the macro rows
     - 165
     - 308
     - 1,379
   * - all
     - 529
     - 2,926
     - 3,671

The placement's half-perimeter grew from 5.29 m to 5.46 m in probe 2 and the guides from 8.82 m
to 9.56 m, and the tree stage added 4,071 balancing buffers in probe 1 against 3,639. Screens
shift the congestion rather than remove it: at 58% of the routing resource in use the band has no
region with room to take the cells that a screen pushes out, and the release run's placement,
with its overflow spread thin, stays. Neither probe was routed in detail. The ECO's problem in the
degamma tables' east end is left to the ECO itself (``eco.rst``).
