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

A pair is left out where either strap would come within 8 um of a met4
corridor (section 9.6.4). A channel between macros that the pitch leaves
without a strap gets one pair, 27.0 um apart, in the middle of its widest
stretch clear of the corridors and the macro edges. Left bare, such a
channel would be filled by the grid generator with a pair of its own at the
channel's middle, which is on the channel's corridor. In run
``grid-corridors`` this applies to channel 2 (1,216.94 um to 1,443.94 um),
which also holds the ``clk`` column and the 3/8 column, and its pair stands
at 1,359.09 um and 1,386.09 um. The grid then has 47 met4 pairs, where
release 1.0 had 51.

At the 10.17 mA per um that the technology LEF allows on met5, the band
straps carry about 0.36 mA per um at their ends and the ring straps about
0.35 mA per um for their SRAMs.

9.6.4 Clock trunk corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock trunks run on corridors that are laid out before the straps. No
strap comes within 8 um of a corridor's centre line, so each corridor is
16 um wide and takes a double-width, double-spaced trunk with room to
spare. The met5 corridors run east to west over the band. The met4
corridors run north to south over the core's full height, through both
macro rows, the band and the edge channels. The channel corridors give
the tree a reserved track to the registers of every channel and past the
macros to their port-1 clock pins at the core's north and south edges.
Channel 0 lies between the core's west edge and the first macro of each
row, channel 5 between the last macro and the east edge, and channels 1
to 4 between neighbouring macros. The two rows' macros stand in the same
columns, so each channel corridor serves both rows. Every position is
found from the placed macros, the core and the ``clk`` pin. The table
gives the corridors of run ``grid-corridors`` in die coordinates.

==========================================  =====  ===========  ===================================================
Corridor                                    Layer  Centre line  Position (um)
==========================================  =====  ===========  ===================================================
Band's middle and quarter heights           met5   y            990.95, 1,217.20, 1,443.45
Odd eighths of the core width               met4   x            439.24, 1,278.17, 2,117.09, 2,956.02
Column of the ``clk`` pin                   met4   x            1,414.73
Middle of channels 0 to 5                   met4   x            88.32, 686.90, 1,330.44, 1,974.21, 2,617.98, 3,261.75
==========================================  =====  ===========  ===================================================

The floorplan check derives the same lines from the placed design on its
own, and fails if a supply strap on met4 comes within 8 um of a met4
corridor in x or one on met5 within 8 um of a met5 corridor in y.

9.6.5 Result
~~~~~~~~~~~~

The grid was analysed on the placed design of each run below, fed only at
the met5 strap ends, with the power found as in section 9.6.1: runs
``grid-1`` to ``grid-4`` on one netlist with 104.6 mW of logic, ``grid-5``
on a later one with 116.0 mW, and ``place-14``, on the floorplan with edge
channels, with the 116.6 mW of the table above. Run ``grid-base`` is the
placement of release 1.0's sources (commit 450d30a) and ``grid-corridors``
the same netlist placed on the grid with the channel corridors (commit
daeef84), both with 116.6 mW of logic. The table gives the worst drop on
each rail.

==============  ===========  ===========  ========  ========
Run             Band straps  Ring straps  VDD drop  VSS drop
==============  ===========  ===========  ========  ========
grid-1          1.6 um       10 um        2.49%     2.39%
grid-2          4.0 um       10 um        2.01%     2.11%
grid-3          4.0 um       20 um        1.79%     1.72%
grid-4          6.0 um       20 um        1.66%     1.67%
grid-5          6.0 um       20 um        1.75%     1.71%
place-14        7.0 um       20 um        1.70%     1.57%
grid-base       7.0 um       20 um        1.70%     1.57%
grid-corridors  7.0 um       20 um        1.71%     1.56%
==============  ===========  ===========  ========  ========

In run ``place-14`` the worst standard cell sees 15.8 mV (0.88%) on VDD and
15.2 mV (0.85%) on VSS, within the estimate for the band straps alone. The
macros see 30.5 mV (1.70%) and 28.2 mV (1.57%), because their current also
runs along the ring straps. The worst figures are at the middle SRAM of the
north row (``u_fact1``). The analysis draws each macro's current at the
macro's centre, so these figures also hold the drop along the macro's own
ring, which the hand estimate leaves out. The activity, and with it the
logic's share, is an estimate until the sign-off check runs on the
workload's activity.

The channel corridors take out five met4 pairs and add one (section 9.6.3).
The met4 straps carry little of the current (section 9.6.3), so the drop
hardly moves: in run ``grid-corridors`` the macros see 30.7 mV (1.71%) on
VDD and 28.2 mV (1.56%) on VSS, against 30.6 mV and 28.2 mV in run
``grid-base``, and 99.9% of the cells see at most 13.2 mV on VDD and
14.0 mV on VSS, against 13.1 mV and 13.8 mV. The worst standard cell sees
17.5 mV (0.97%) on VDD, against 15.7 mV in run ``grid-base``. It is one of
the lanes' clock gates, which the placer put next to each other on one
rail 18 um east of the VDD strap at 1,815.28 um, about 13 um further than
in run ``grid-base``. That strap and its neighbours are the same in both
grids, so the rise comes from the placement.

Release 1.0's sign-off run ``signoff-4`` gave 0.65% (11.8 mV) on the worst
rail, with the workload's activity on the routed layout of the grid without
channel corridors. The sign-off drop check has not been run on the grid
with the corridors.
