..
   ===========================================================================
   grid.rst: strap widths and clock corridors of the grid
   ===========================================================================

Power grid widths (grid-1 to grid-5)
====================================

The first grid had met5 straps of the least width (1.6 um) over the band
and 10 um straps over the macros' ring sides. Analysed on the placed
design of that day, fed only at the met5 strap ends, with the logic's power
estimated at a fifth of the clock cycles (104.6 mW) and 5 mW for each SRAM,
it dropped 2.49% on VDD, over the 2% limit:

.. code-block:: text

   Worstcase IR drop: 4.49e-02 V
   Percentage drop  : 2.49 %

The logic gathers in the middle of the band, farthest from both feeds,
and the ring straps carry each macro row's 13.9 mA alone. Runs ``grid-2``
to ``grid-4`` widened the straps on the same netlist, and ``grid-5``
repeated the last setting on a later netlist with 116.0 mW of logic. The
table gives the worst drop on each rail.

=======  ===========  ===========  ========  ========
Run      Band straps  Ring straps  VDD drop  VSS drop
=======  ===========  ===========  ========  ========
grid-1   1.6 um       10 um        2.49%     2.39%
grid-2   4.0 um       10 um        2.01%     2.11%
grid-3   4.0 um       20 um        1.79%     1.72%
grid-4   6.0 um       20 um        1.66%     1.67%
grid-5   6.0 um       20 um        1.75%     1.71%
=======  ===========  ===========  ========  ========

The worst point of every run is the supply of the middle SRAM of the north
row, which the analysis draws at the macro's centre; the worst standard
cell of ``grid-5`` sees 1.16%. The derivation behind the widths is in the
power grid section of the specification. Not checked: the drop under the
workload's activity, which the sign-off check will take.

Clock corridors in the channels (grid-corridors)
================================================

Release 1.0's grid kept met4 free of straps only at the odd eighths of the
core width and on the ``clk`` column. Through the macro rows these lines
fall over macro columns, but for the 3/8 line and the ``clk`` column in
channel 2, so the other channels and most port-1 clock pins had no
reserved met4 track. The power grid script now finds the channels of both
rows from the placed macros and keeps every strap 8 um off the middle of
each, the west and east end channels included.

The first placement of the change (commit 13938da) left channel 2 without
a strap: its 227 um hold three corridors and the 10 um keep-outs at the
macro edges, and no pair of the 54.0 um pitch fits between them. The grid
generator then filled the channel with a pair of its own at the channel's
middle, on the corridor, which the new rule of the floorplan check found:

.. code-block:: text

   FAIL trunk_corridors        north channel 2 at x 1330.44: VDD met4 strap x 1328.14 to 1329.74, north channel 2 at x 1330.44: VSS met4 strap x 1330.90 to 1332.50, ...

Commit ab62097 gives a channel that the pitch leaves bare one pair in the
middle of its widest free stretch. Run ``grid-corridors`` placed release
1.0's netlist (66,928 cells) with it, at commit daeef84, and its grid
report reads:

.. code-block:: text

   met4 strap pairs           47 of 1.60 um at 54.0 um
   met4 pairs off pitch        1, in channels 1216.94-1443.94
   met5 band pairs            13 of 7.00 um at 54.4 um
   trunk rows (met5)        990.95 1217.20 1443.45
   trunk columns (met4)     439.24 1278.17 2117.09 2956.02
   clock pin column (met4)  1414.73
   channel middles (met4)   88.32 686.90 1330.44 1974.21 2617.98 3261.75

Run ``grid-base`` is the placement of release 1.0's sources (commit
450d30a), analysed with the same scripts. The table compares the two runs.
Drops are those of ``make drop`` at the typical corner, with the logic at
0.2 activity (116.6 mW) and 5 mW for each SRAM.

==================================  ===============  ===============
Figure                              grid-base        grid-corridors
==================================  ===============  ===============
met4 strap pairs                    51               47
met5 band pairs                     13               13
VDD drop, worst macro               30.64 mV, 1.70%  30.74 mV, 1.71%
VSS drop, worst macro               28.24 mV, 1.57%  28.16 mV, 1.56%
VDD drop, worst standard cell       15.70 mV, 0.87%  17.51 mV, 0.97%
VSS drop, worst standard cell       15.79 mV, 0.88%  15.46 mV, 0.86%
Placed WNS clk / reg_clk            -0.269 / 6.601   -0.094 / 6.223
Placed TNS clk                      -0.786           -0.170
``check-floorplan``                 18 rules passed  19 rules passed
==================================  ===============  ===============

Every rail stays within the 2% limit, so the strap widths are unchanged.
The rise on the worst VDD cell comes from the placement of the lanes'
clock gates, not from the removed straps, as the power grid section of the
specification explains. The placed timing differs because the placement
differs, and the clock tree has not been built on it.

The new rule fails on the release 1.0 placement in every channel, for
example:

.. code-block:: text

   FAIL trunk_corridors        north channel 0 at x 88.32: VDD met4 strap x 86.48 to 88.08, north channel 1 at x 686.90: VDD met4 strap x 680.48 to 682.08, ...

The spoiled copy of ``make check-floorplan-fails`` now also carries a VDD
strap on met4 on the corridor of channel 3 and a VSS strap on met5 along
the band's middle row. It fails on exactly the eight expected rules
(``macro_place``, ``edge_channels``, ``port0_edges``, ``halos``,
``pin_sides``, ``trunk_corridors``, ``port_registers``, ``scan_chains``),
and the target also checks that both straps are named:

.. code-block:: text

   FAIL trunk_corridors        north channel 3 at x 1974.21: VDD met4 strap x 1973.41 to 1975.01, south channel 3 at x 1974.21: VDD met4 strap x 1973.41 to 1975.01, band row 2/4 at y 1217.20: VSS met5 strap y 1213.70 to 1220.70

Not run: the clock tree, routing and the trunk report on the new grid,
and the sign-off drop check, which gave 0.65% (11.8 mV) for release 1.0
in run ``signoff-4`` and has not been repeated for the corridors. The
channel corridors are checked for straps only, not for the signal wires
that the router may lay on them.
