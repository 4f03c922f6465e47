..
   ===========================================================================
   clock_tree.rst: clock tree structure, insertion delay and trunk layers
   ===========================================================================

Clock tree (cts-1 to cts-4, route-1 to route-15)
================================================

The first trees were built by the layout tool's tree builder alone, over
all 14,586 clock pins of ``clk`` (registers, clock gates and the 20 SRAM
clock pins). Built of clock buffers (``cts-1``) it took nine levels and
3.49 to 3.95 ns at the slow corner by the placement's estimate, over the
specification's 3.5 ns. Each clock gate stood at the bottom of the builder's
H-tree, and below each gate the builder made a second tree of up to four
levels:

.. code-block:: text

   0.200    0.200 ^ clk (in)
   0.473    0.674 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.433    1.120 ^ clkbuf_1_0_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.440    1.564 ^ clkbuf_2_1__f_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.415    1.984 ^ clkbuf_leaf_1_clk/X (sky130_fd_sc_hd__clkbuf_16)
   0.365    2.352 ^ u_gate_pivot.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.349    2.701 ^ clkbuf_0__000643_/X (sky130_fd_sc_hd__clkbuf_16)
   0.405    3.110 ^ clkbuf_2_2_0__000643_/X (sky130_fd_sc_hd__clkbuf_16)
   0.343    3.457 ^ clkbuf_4_8__f__000643_/X (sky130_fd_sc_hd__clkbuf_16)
   0.425    3.884 ^ clkbuf_leaf_29__000643_/X (sky130_fd_sc_hd__clkbuf_16)

Copies of the gates (``cts-2``) and larger sink clusters changed little.
Inverters in place of buffers (``cts-3`` with clock buffers allowed too,
``cts-4`` with inverters alone) gave 3.08 to 3.54 ns and 3.31 to 3.54 ns,
the latter with half the skew, so the trees are built of ``clkinv_16`` and
``clkinv_8``. Routed and extracted (``route-1``), that tree took 3.97 to
4.47 ns: the trunk nets came out 60 to 80% above their estimated
capacitance, and inverters that drove them reached slews of 0.52 ns.

The tree is now drawn by the flow down to the clock gates. A clock buffer
at the ``clk`` pin drives the climb up the channel of the south pins, in
the met4 corridor that the grid leaves free, to a hub buffer at the middle
of the band. Round the hub stand the eight clock gates, moved there from
their units, and eight region buffers that take the registers and SRAM pins
without a gate, grouped by the quarters of the core's width and by the
north and south halves of the die. The builder then makes one tree below
each of these sixteen branches, and one for ``reg_clk`` from its pin. The
trees are built one by one and not balanced against each other, so the
flow measures each branch's latency from its input at the hub to its last
clock pin and puts clock buffers in front of the faster ones until each is
within 0.10 ns of the slowest. Run ``route-8`` added 15 of them to
branches of 1.42 to 2.07 ns.

Run ``route-3`` had one buffer for all ungated pins, whose tree spread over
the whole die and ended 0.8 ns after the gated ones. Region buffers at the
regions' centres (``route-4``) loaded the hub with several millimetres of
wire. Without the hub, the pin's buffer driving the climb and the sixteen
branches directly (``route-6``), repair buffered the climb and every branch
started later.

1 Trunk layers
--------------

Every clock net above the leaf buffers carries the rule ``clock_trunk``
(double width and double spacing), and the routing layers of such nets
are set to met4 and met5. The router put the horizontal runs of the trunks
on met3 all the same: in ``route-8`` 47.6% of the 81 mm of trunk wire lies
on met4 and met5 (``reports/6_final_trunks.txt``). On the global route of
one placement, trunk guides on met5 came to 0 with the rule on met5, to
1,283 with the rule on met4 alone, and to 1,279 with no rule. Any width or
spacing of the rule on met5 kept the trunks off it; listing the rule's vias
changed nothing, and freeing met5 of its adjustment brought 63 guides.

Runs ``route-2``, ``route-7`` and ``route-9`` routed the trunks globally
without the rule, held to met4 and met5, and gave the rule back for the
detailed route. 98.2 to 99.1% of the trunk wire then lay on met4 and met5,
but the trunks grew longer and their extracted capacitance rose from 0.22
to 0.25 fF/um on met3 to 0.28 to 0.33 fF/um, so insertion delay and skew
grew past their limits. Pricing met4 and met5 at twice their capacitance
and half their resistance during the tree (``route-10``) made the builder's
region trees up to 3.58 ns long and the routed insertion delay 4.85 ns. The flow of this record routes the trunks
as the router places them, and the trunk check fails (open item
``trunks`` in ``signoff/pending``).

2 Figures
---------

The table gives the clock report (``reports/6_final_clock.txt``, slow
corner, wires extracted at max RC, derates left out, from the ``clk`` pin),
the trunk report and the setup and hold slack that the router's repair
reported on extracted wires. The cts runs were not routed. The trial runs
took the placement of the flow of their day, and their tree scripts were
trials; ``route-8`` is the flow of commit 3b5a31b.

========  ===================================  ==============  =========  ===================  =================
Run       Tree                                 Insertion (ns)  Skew (ns)  Trunks on met4/met5  Setup / hold (ns)
========  ===================================  ==============  =========  ===================  =================
cts-1     builder, clock buffers               3.49 - 3.95     0.458      --                   --
cts-4     builder, inverters                   3.31 - 3.54     0.227      --                   --
route-1   builder, inverters                   3.97 - 4.47     0.501      45.2%                +0.267 / +0.079
route-2   route-1, trunks held to met4/met5    4.58 - 5.42     0.832      99.1%                +0.214 / +0.040
route-3   hub, one ungated tree                2.44 - 4.08     1.637      49.9%                +0.109 / +0.051
route-4   regions at their centres             3.61 - 6.12     2.509      50.3%                +0.343 / +0.083
route-5   hub, regions at the hub, balanced    3.12 - 3.65     0.533      48.5%                +0.714 / +0.059
route-6   route-5 without the hub buffer       3.45 - 3.96     0.516      49.3%                +0.702 / +0.053
route-7   route-5, trunks held to met4/met5    3.26 - 4.11     0.847      98.2%                +0.627 / +0.090
route-8   route-5 in the flow, reg_clk tree    3.02 - 3.39     0.375      47.6%                +0.891 / +0.096
route-9   route-8, trunks held to met4/met5    3.17 - 3.85     0.676      98.7%                +0.818 / +0.039
route-10  route-9, trunks priced at 2x         4.07 - 4.85     0.781      98.0%                +0.380 / +0.095
route-11  route-8, clock pins held to 0.22 ns  3.28 - 3.79     0.517      --                   +0.645 / +0.101
route-12  route-8, clock pins held to 0.26 ns  3.25 - 3.78     0.527      --                   +0.340 / +0.101
route-13  route-8, clock pins held to 0.30 ns  3.29 - 3.75     0.469      --                   +0.678 / +0.105
route-14  route-12, hub at the core's middle   3.59 - 4.04     0.450      --                   +0.639 / +0.101
route-15  route-11, hub at the core's middle   3.70 - 4.32     0.612      --                   +0.464 / +0.100
========  ===================================  ==============  =========  ===================  =================

The limits are 3.5 ns and 0.6 ns. Runs ``route-11`` to ``route-15`` were
made after the first whole sign-off run (``signoff.rst``), which found
1,116 clock pins of ``route-8`` above 150 ps at the typical corner (163 ps at
worst). Each bounds the slew at the clock pins at the slow corner in the
tree builder; their placements also keep and2_0 a site apart from its
neighbours. At 0.22, 0.26 and 0.30 ns the worst typical-corner clock-pin
slew, by the flow's own extraction at nominal RC, was 123, 128 and 147 ps,
and each tree took about 0.4 ns longer than ``route-8``'s, mostly in the
regions of the east quarter, whose SRAM pins lie farthest from the hub. A
hub at the middle of the core (``route-14``, ``route-15``) lengthened the
climb and the western regions' trees. The flow keeps 0.26 ns, which
leaves the typical corner 22 ps inside its limit, and the insertion delay
misses its limit (open item ``clock_insertion``). The clock report failed on ``route-1``
(4.467 ns) and passes on ``route-8``. The trunk report failed on every
routed run, on ``route-9`` for 51 of 258 nets whose wire at the pins ran on
default width for more than 10 um.

3 Trees drawn by the flow (route-16 to route-22)
------------------------------------------------

Three further trees were drawn by the flow itself, down to the leaf
buffers, so that every trunk net could be placed and routed on met4 and
met5 at double width from the start. All seven runs took the placement of
commit 6116fb0 and were routed with the trunks first. The clock gates were
cloned at the leaves, so that each leaf cluster has its own gate, and the
trunk nets were routed globally on met4 and met5 without the rule, which
took the rule back for the detailed route.

An H-tree from the hub (``route-16`` to ``route-18``, branching 2-2-4-8,
2-2-2-2-4 and 2-2-4-4, inverters at the root and the hub) needed long
horizontal trunks along the band. Its taps lay up to 1.7 mm from the hub,
and the insertion delay reached 3.89 to 4.13 ns.

A fishbone (``route-19``, ``route-20``) runs two spines along the middle of
the band from the hub, with a rib for each column of leaf clusters. It was
the shortest tree: 2.48 to 3.30 ns. ``route-20`` balanced by weakening the
leaf cells, which proved sensitive to the routed load, and its skew grew
to 1.42 ns.

The third attempt (``route-21``, ``route-22``, commit e70e2f7) kept the
fishbone, gave the twenty SRAM clock pins leaves of their own, sized each
level by its routed load (aiming the leaf arrivals at one quantile), and
widened the taper of each trunk wire at the pins to double width where the
design rules allow. It met the insertion delay (3.31 ns), missed skew by
19 ps (0.619 ns) and put 148 of 150 trunk nets on met4 and met5 at double
width. It broke the clock transition
of the constraints (0.4 ns in mode func) on 479 clock pins, up to 0.80 ns
on the ribs of the band's ends, which have 2.1 mm stems, and 0.58 ns on the
spine:

========  ================================  ==============  =========  ===============  ================
Run       Tree                              Insertion (ns)  Skew (ns)  Trunk nets fail  Slew violators
========  ================================  ==============  =========  ===============  ================
route-16  H-tree 2-2-4-8                    3.26 - 4.13     0.870      31 of 155        167
route-17  H-tree 2-2-2-2-4                  3.05 - 3.89     0.840      14 of 99         690
route-18  H-tree 2-2-4-4                    3.11 - 4.04     0.920      7 of 91          --
route-19  fishbone, 24 ribs                 2.48 - 3.30     0.825      11 of 126        732
route-20  route-19, leaves weakened         2.45 - 3.87     1.420      --               --
route-21  route-19, leaves aimed, tapers    2.73 - 3.39     0.663      3 of 150         485
route-22  route-21, branch sizes            2.69 - 3.31     0.619      2 of 150         479
========  ================================  ==============  =========  ===============  ================

The cause is the wire. Extracted, a double-width met5 wire carries about
0.26 fF/um and met4 about 0.12 fF/um, and the strongest clock cells of the
library (``clkbuf_16``, ``clkinv_16``) drive about 1 kOhm at the slow
corner. A trunk net must therefore stay under about 0.25 pF, some 0.9 mm of
met5, to hold 0.4 ns, and a band of 3.4 mm needs one more level of strong
cells on each side for that. Each level adds 0.15 to 0.2 ns once routed,
which takes the insertion delay back over 3.5 ns. Trees on met4 and met5 at
double width, within 0.4 ns and within 3.5 ns exclude one another on this
floorplan with these cells, so the flow keeps the tree of ``route-8`` and
``route-12`` (the trial was reverted in the commit after e70e2f7).

4 Leaf clusters and sparse regions (route-23 to route-29)
---------------------------------------------------------

Run ``route-23`` is the flow of commit 247dff1 on the RTL with packed flags,
the layout of sign-off run ``signoff-3``. Its last clock pins (3.78 ns) were
registers of the sequencer in region ``south_2``, whose branch the balance
had padded with four delay buffers to match the slowest branch. That was
region ``south_3`` of the east quarter, 91 clock pins in the band and along
the die's south edge, where two SRAM clock pins lie. The builder gave this
region of few, spread pins eight levels (six for the large gated trees), and
by the placement's estimate it took 2.44 ns from the hub, against 2.07 ns for
the next branch. Branch by branch, on the routed and extracted layout:

.. code-block:: text

   branch               pins  delays  hub in   first    last
   clk_region_south_2    374       4   1.719   3.548   3.777
   clk_region_south_3     91       0   0.950   3.376   3.495
   u_gate_selector      1590       3   1.536   3.605   3.669

Runs ``route-24`` to ``route-29`` took the placement of ``route-23``, and
``route-28`` is the flow of commit e016e06. Four changes to the sparse
regions were routed. A repeater in the hub's ring
feeding the region's cell moved half way to its pins (``route-25``) made the
region slower (2.50 ns at placement). A tree drawn by the flow for regions of
at most 150 pins, with a repeater, stems and leaves (``route-26``), left long
nets that repair then buffered in chains, and came out at 5.11 ns. Holding
the builder's cells to 400 um apart (``route-27``) added levels everywhere.
Leaf clusters of up to 300 um (``route-28``) took one level off both east
regions and left every branch within 3.08 to 3.47 ns, and a span of 450 um
gave the same tree. The flow keeps 300 um. Holding that tree's trunks to met4
and met5 (``route-29``) put 99.1% of the trunk wire there and again broke
insertion delay and skew.

========  =========================================  ==============  =========  ===================  ============
Run       Tree                                       Insertion (ns)  Skew (ns)  Trunks on met4/met5  Trunks fail
========  =========================================  ==============  =========  ===================  ============
route-23  route-12, RTL with packed flags            3.35 - 3.78     0.424      46.6%                393 of 418
route-24  route-23, trunks held, tapers widened      3.59 - 4.11     0.524      98.6%                52 of 418
route-25  route-23, far regions fed by a repeater    3.36 - 3.85     0.486      --                   --
route-26  route-23, sparse regions drawn by flow     3.89 - 5.11     1.218      --                   --
route-27  route-23, cells at most 400 um apart       3.85 - 4.43     0.576      --                   --
route-28  route-23, leaf clusters up to 300 um       3.08 - 3.47     0.394      47.6%                343 of 375
route-29  route-28, trunks held, tapers widened      3.36 - 4.05     0.687      99.1%                34 of 375
========  =========================================  ==============  =========  ===================  ============

On ``route-28``, ``signoff run --only slack,electrical,clocks`` passed, with
0.523 ns of setup slack, 0.097 ns of hold slack and every clock-pin slew
within sign-off's limits. The insertion delay is within its limit by 27 ps,
with the selector's gated tree the last branch (no delay buffer in front of
it). The trunk report fails: of the 34 nets that still fail in ``route-29``,
25 run more than 10 um on met3 at a pin, and 9 are the short nets between
abutted delay buffers at the hub, which have no wire on met4 or met5 at all.
The trunk layers stay open (item ``trunks`` in ``signoff/pending``).
