First global routing
====================

Global routing of the clocked design from commit 2db9bcc (``make grt``) did not converge. Two
probes on the same database, each stopped after three congestion iterations with
``-allow_congestion``, give the overflow by layer. The first uses the flow's layer adjustments, the
second about half of them::

   Layer    Resource  Demand   Usage   Overflow      Resource  Demand   Usage   Overflow
   met1     354994    286402   80.68%  28807         503709    351749   69.83%  18219
   met2     428447    293673   68.54%  21757         535813    316334   59.04%  11867
   met3     462171    303622   65.69%  12098         466502    251751   53.97%   5375
   met4     291052    109370   37.58%   4408         291052     79642   27.36%   1688
   Total   1536664    993067   64.62%  67070        1797076    999476   55.62%  37149

   adjustments 0.45 0.35 0.10 0.10                  adjustments 0.25 0.20 0.05 0.05

The flow's first run, with the first settings and up to 50 iterations, was still removing overflow
at iteration 29 when it was stopped. With the halved settings, ten iterations left 31,140 tracks
(met1 15,206, met2 10,750, met3 4,007, met4 1,177), and the flow now goes on from there with the
congestion, so that detailed routing, the GDS and sign-off give the layout's figures.

Cause
-----

The SRAM's abstract blocks met1 to met4 over 97 to 100% of its area, and signals may use only met1 to
met4, so each macro is a wall. Of the first 20,000 overflowing cells in the report, 17,070 have no
capacity at all, that is, they lie over a macro. The map of overflow in 60 um bins (h horizontal, v
vertical, upper case above 60 tracks) shows it over all nine macros and in the horizontal channels
between them, while both 389 um column channels are clean::

   y um
   1740 ..xhhhhhhxhh......HHHHXXXHhhhh......hxvvvhhhhhxx.
   1380 ...vvXxxHHHh......HHHHHXXXxhhh......hhxvvvvv.....
   1200 vvvvvxXXXXHH......HHHXVVVXXhhh......hhxvvv.vvvvv.
    840 vVxxvvvvvvhh......hxvvvVVvvXXhvv......vvvv.vvvvv.
    660 .....hhhhhhh......hhhhhh.hhhHh......hhhh.........
    480 Vvvvvvvvvxhh....v.hhvvvvvvvvhh......hhxxhvxxxvvv.
    180 vvvvvvvvvvvvvvvvvvvvvxxxxxvvvx.....hxhhxxxxxvvvv.
      0 ...........h......hhhhhhhhhh......hhhhhhhhhhhh....
        x: 0 to 2,887 um; macro columns at 31 to 714, 1,102 to 1,785 and 2,175 to 2,858 um

The placer spreads logic through the south band, the aging and upper channels and the column
channels alike. Logic in a horizontal channel that connects to logic above or below a macro row has
to detour through a column channel, and the 115 um upper channel and the 191 um aging channel carry
every east-west route between the column channels. The design is three times the planned size, so
the channels that the plan sized for 38,000 cells carry three times the wire (9.19 m in total).

Counting the nets named at each overflowing cell by their unit, the demura unit leads by far
(22,477 mentions), then white extraction (8,627), the output FIFO (6,810), regamma (6,177), stress
accumulation (5,484), degamma (5,393) and compensation (4,784). The demura unit's overflow lies over
the whole west column and the whole north row: its five banks stand in the west column, the centre
of the north row and the east of the north row, so its lanes sit between them and their wires cross
both. The output FIFO's overflow lies over the east macro of row 0 and in the south band beneath it,
where its 2,624 storage flops do not fit in the 219 um band.

What follows
------------

Timing repair on the global-route parasitics was taken out of this pass: on the detoured routes it
started from -2.827 ns over 301 endpoints (the worst in the demura lanes) and had not finished its
first iteration after 8 minutes. Antenna repair found 1,943 violations, inserted 767 jumpers and
5,558 diodes, and then began to reroute 6,321 nets through the congestion. That incremental reroute
had not finished after 30 minutes and was stopped, so detailed routing has not been run, and there
is no routed database, GDS or full sign-off run yet. The flow's scripts for those stages stand as
run up to this point.

Lower layer adjustments alone halved the overflow but left 37,149 tracks over, mostly on met1 and
met2 while met4 stayed at 27%, so no routing setting will close it. The floorplan has to change
before routing: the five demura and aging-gain banks grouped on one side with the demura lanes
between them, room for the output FIFO beside its pins, and channels sized from each macro face's
pin count and the measured overflow. Fewer cells help too, starting with the full adders whose
inputs are tied to 0 (see ``mutants.rst``).

Global routing on the north stack
=================================

On the floorplan of commit ab3a959 (``floorplan.rst``) the clocked design routed globally without
overflow in 130 s, with the same layer adjustments::

   Layer    Resource  Demand   Usage   Overflow
   Total    1836911   840428   45.75%  0
   Total wirelength: 7915569 um, routed nets: 139068

That is 7.92 m of wire against 9.19 m on the first floorplan. Antenna repair at this stage then
found 1,588 violations, inserted 424 jumpers on 375 nets and 5,373 diodes for the 1,290 left, and
began to reroute 6,913 nets. The reroute had not ended after 20 minutes and was stopped, as on the
first floorplan. Antenna repair now follows detailed routing (``flow/scripts/route.tcl``), where the
router only reroutes the nets that gained a diode.

With global-route parasitics the worst setup slack at ss_100C_1v60 is -1.681 ns (TNS -53.24 ns,
against -0.011 ns with placement parasitics after the tree), and the worst hold slack at
ff_n40C_1v95 is -0.175 ns. The worst paths run from the regamma curve tables, on clk_cfg's gated
clocks, to the curve evaluators on clk_core. They launch 5.46 ns after the clock edge at the pin and
are captured 3.78 ns after it, so 1.68 ns of the period goes to the two trees' insertion difference,
and the 11.3 ns data path has slow single-drive gates on 0.09 pF of wire. Timing is repaired after
detailed routing by the ECO stage (``flow/scripts/eco.tcl``) on extracted parasitics.

Detailed routing
----------------

The first detailed route ran on 7 threads. After three iterations, about 20 minutes each, it still
had 74,859 violations, mostly met1 shorts and spacing (63,394 shorts and 16,682 spacing markers on
met1 after the first iteration), and it was stopped. The flow's global route uses met1 for 57% of
its adjusted resource and met4 for 16%, so the cell rows carry most of the horizontal wire. Raising
met1's adjustment to 0.50 to push that wire to met3 left 393 tracks of overflow after 50 global
iterations, with 16% more wire and a worst setup slack of -5.427 ns, so it was not kept.

On 14 threads the same route gave the same counts per iteration, about 11 minutes each at first::

   iteration   0        1       2       3       4      5      6
   violations  118,248  78,521  74,859  20,740  5,500  1,924  875

The stage stops after that pass (``-droute_end_iter 6``, 56 minutes), with 503 met1 shorts, 285
met1 spacing markers and 87 on met2, and writes ``6_final``. The repair stage then goes on routing
from those wires (``flow/scripts/repair_route.tcl``) and reached no violations after 14 more
iterations (875, 575, 298, ... 9, 8, 2, 0) in 747 s, which sign-off's routing check confirms.
Check_antennas found 1,264 pin violations on the first pass and 1,034 nets on the repaired route.
Antenna repair inside the repair stage inserted 3,590 diodes, and the reroute that followed began
with 55,004 violations, because legalizing the diodes moved the cells round them. It was stopped,
and the stage now only checks antennas.
