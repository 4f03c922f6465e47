..
   ===========================================================================
   power_grid.rst: power grid derivation
   ===========================================================================

The grid is sized so that the static drop on each rail stays within 2% of
the supply, with each SRAM taking 5 mW. The drop is counted from the ends of
the met5 straps on the west and east edges, where the chip's grid feeds the
block; the chip's own drop up to those ends is its share of the limit. The
sign-off drop check runs at the typical corner, so the supply is 1.80 V and
each rail may lose 36.0 mV.

9.6.1 Supply current
~~~~~~~~~~~~~~~~~~~~

No workload has run on a layout yet, so the logic's power is an estimate.
It was taken from the placed netlist of run ``place-14`` at tt_025C_1v80, with
wires estimated from the placement, every signal net toggling in a fifth of
the clock cycles and every clock in each cycle. A fifth is about twice what
the lanes' operands show in a fully loaded slot, which leaves room for
glitches and for the clock gates being open more than the schedule needs.
The SRAMs take the specification's figure rather than their own tables.
The estimate is given in the table below.

==========================  ==========  ===========
Source                      Power (mW)  Current (mA)
==========================  ==========  ===========
Sequential cells                 69.3         38.5
Combinational cells              41.7         23.2
Clock gates and buffers           5.6          3.1
Logic in all                    116.6         64.8
SRAMs, 10 x 5 mW                 50.0         27.8
Total                           166.6         92.5
==========================  ==========  ===========

The logic sits in the band between the macro rows, most of it in the
band's middle third (the lanes and the pivot unit). Each macro row draws
13.9 mA, in five equal parts at the macro centres.

9.6.2 met5 straps
~~~~~~~~~~~~~~~~~

A met5 strap of length L and width w, fed at both ends, has the resistance
R = rho L / w, with rho = 0.0285 ohm per square (the technology LEF). A
current I drawn evenly along it drops I R / 8 at its middle, and the same
current drawn at its middle drops I R / 4. The straps run the whole die
width, L = 3394 um.

The band's straps carry the logic current. Because the logic gathers in
the band's middle, the grid is sized for the current drawn at the middle:
for 18 mV, half the budget, the band needs a total met5 width per net of

   n w >= I rho L / (4 x 18 mV) = 64.8 mA x 0.0285 x 3394 um / 72 mV = 87.0 um.

The band is 905.0 um tall, because each macro row stands 62.56 um off the
core edge. Pairs at a pitch of 54.4 um (16 met5 tracks) fit 13 pairs in it
with the trunk corridors of section 9.6.4 left free, so each strap is 7.0 um
wide (91 um per net). This drops 17.2 mV for the current drawn at the
middle and 8.6 mV for current drawn evenly.

Each macro row has one power strap over the ring side that faces the band
and one ground strap over the ring side at the core edge, each covering
both strips of its side and taking vias only on the strip of its own net.
With the five macro currents at their centres, the drop at the middle of a
strap of width w_r is

   dV = sum over k of I_k (rho / w_r) x_k (L - x_k) / L,  at x = L / 2,

which gives 18.3 mV for w_r = 10 um and 9.1 mV for w_r = 20 um. The ring
straps are 20 um wide. They stand over the macros, which use no met5, so the
width costs no routing track outside the macro rows.

The channel between each macro row and the core edge holds the port-1
address drivers of its five macros and, in the north, the register port's
pin registers. The met4 straps over the macro columns end at the macros,
so a met5 pair of band straps, 7.0 um wide and 27.2 um apart, is laid along
the middle of each of these channels and fed at both ends like the others.
The channel cells draw a small share of the logic current, and the met4
straps that cross the channel join their rails to the pair.

9.6.3 met4 straps and met1 rails
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The met4 straps run north to south in pairs at a pitch of 54.0 um, 1.6 um
wide, through the band, the channels and the edge channels, and join the
met5 straps of their net with vias. With the logic current spread over the
middle 40% of the band (4.7e-8 A per square um), a met4 strap between two
met5 straps of its net drops 0.03 mV, and a met1 rail between two met4
straps 0.01 mV. The met4 pitch is therefore set by the reach of the rails
and by the channel cells, not by the drop. No met4 strap comes within 10 um
of a macro edge, so that the macros' met4 pins keep their access from the
channels.

At the 10.17 mA per um that the technology LEF allows on met5, the band
straps carry about 0.36 mA per um at their ends and the ring straps about
0.35 mA per um for their SRAMs.

9.6.4 Clock trunk corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The corridors of the clock trunks are laid out before the straps, and no
strap comes within 8 um of their centre lines: on met5 at the middle and
the quarter heights of the band, on met4 at the eighths of the core width
and on the column of the ``clk`` pin, where the clock climbs its channel.
Each corridor takes a double-width, double-spaced trunk with room to
spare.

9.6.5 Result
~~~~~~~~~~~~

The grid was analysed on the placed design of each run below, fed only at
the met5 strap ends, with the power found as in section 9.6.1: runs
``grid-1`` to ``grid-4`` on one netlist with 104.6 mW of logic, ``grid-5``
on a later one with 116.0 mW, and ``place-14``, on the floorplan with edge
channels, with the 116.6 mW of the table above. The table gives the worst
drop on each rail.

========  ===========  ===========  ========  ========
Run       Band straps  Ring straps  VDD drop  VSS drop
========  ===========  ===========  ========  ========
grid-1    1.6 um       10 um        2.49%     2.39%
grid-2    4.0 um       10 um        2.01%     2.11%
grid-3    4.0 um       20 um        1.79%     1.72%
grid-4    6.0 um       20 um        1.66%     1.67%
grid-5    6.0 um       20 um        1.75%     1.71%
place-14  7.0 um       20 um        1.70%     1.57%
========  ===========  ===========  ========  ========

In run ``place-14`` the worst standard cell sees 15.8 mV (0.88%) on VDD and
15.2 mV (0.85%) on VSS, within the estimate for the band straps alone. The
macros see 30.5 mV (1.70%) and 28.2 mV (1.57%), because their current also
runs along the ring straps. The worst figures are at the middle SRAM of the
north row (``u_fact1``). The analysis draws each macro's current at the
macro's centre, so these figures also hold the drop along the macro's own
ring, which the hand estimate leaves out. The activity, and with it the
logic's share, is an estimate until the sign-off check runs on the
workload's activity.