..
   ===========================================================================
   place_first.rst: first placements of the full netlist
   ===========================================================================

First placements (place-1, place-2)
===================================

Run ``place-1`` took the first netlist of the whole RTL (59,437 cells, the
selector still a stub) from synthesis to detailed placement in about a
minute. The floorplan script sized the core from that netlist with its
scan flops:

.. code-block:: text

   core            3318.44 x  2369.12 um, aspect 1.401
   cells               691592 um2 (synthesis)
   scan added           81341 um2
   macros             2845385 um2
   utilization         0.4602
   channels         130.96 um at the west edge, 220.96 um beside each port-0 data edge

The scan step swapped 12,996 flops and kept the ten synchronizer stages
plain; the chains came out at 1,614 or 1,615 flops on ``clk`` and 79 on
``reg_clk``. Placed timing met ``clk`` within 4 ps and ``reg_clk`` with
6.7 ns to spare.

Run ``place-2``, on the RTL of half an hour later, missed ``clk`` by 0.351 ns
on 18 endpoints, all in the pivot unit:

.. code-block:: text

   Startpoint: u_pivot.fp_at_q[2]$_DFFE_PP_
   Endpoint: u_pivot.fact_p1_addr_q[32]$_DFF_P_
                                       -0.351   slack (VIOLATED)

The miss is within the 5% (0.64 ns) that placement may leave, and it went
with the next change of the pivot unit. The table compares the two runs.

==========================  =========  =========
Figure                      place-1    place-2
==========================  =========  =========
clk worst setup (ns)        -0.004     -0.351
clk total negative (ns)     -0.007     -2.186
reg_clk worst setup (ns)    6.748      6.699
Worst hold (ns)             0.486      0.226
SRAM pins above 0.10 ns     16         8
==========================  =========  =========

Not checked in these runs: routing, the clock tree, and the fast corner.
