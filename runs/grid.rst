..
   ===========================================================================
   grid.rst: widths of the met5 straps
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
