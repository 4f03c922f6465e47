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

5 Distribution drawn from per-net budgets (route-30 to route-50)
----------------------------------------------------------------

The fourth design draws the whole ``clk`` distribution in the flow, from the
budgets of the specification (section 9.5): a ``clkinv_16`` root in the core
row by the ``clk`` pin, the climb to a ``clkinv_16`` hub, three levels of
``clkinv_16`` and a ``clkinv_16`` tap, then a copy of the clock gate or a
clock buffer as the leaf, six inversions in all. The flow stops on an odd
count (``flow/clock_parity.tcl``). Each net's load is estimated from the
spanning tree of its pins, at 0.29 fF/um east to west and 0.20 fF/um north to
south, figures fitted to the extracted loads of route-30. The leaves are cut
by load (0.040 pF behind a gate copy for 150 ps at the typical corner), the
taps are packed to a load budget and pulled toward the tree where they lie
far out, and cells of one level that feed one area stand together at a point
(a bunch), each driving its own net. Trunks were routed first, held to met4
and met5 without their rule in global routing, their tapers were then
widened, and from route-46 on every trunk net still tapered past its pin
access was routed again, up to ten rounds (``flow/eco_trunks.tcl``). The
code is that of commit 6efc530, kept in history and reverted for release
1.0.1. Runs route-40 to route-49 ran on 6 threads, the others on 8.

The table gives the runs, each on the placement of its own commit, with the
trunk report (failing nets, and of them those over their load or tapered past
their pin access) and the clock report at ss.

========  ===================================================  ============  ========  ======  ==============  =========
Run       Change                                               Trunks fail   On load   Layers  Insertion (ns)  Skew (ns)
========  ===================================================  ============  ========  ======  ==============  =========
route-30  first routed tree, hub at the core's centre          45 of 157     37        11      2.580 - 3.080   0.500
route-31  met4 spacing x4, wire figures refitted               28 of 177     10        22      2.428 - 3.070   0.642
route-32  sizes balanced on whole subtrees                     29 of 177     8         23      2.412 - 3.054   0.642
route-33  hub on the southern quarter row, delay-cell leaves   42 of 184     11        35      2.754 - 3.236   0.482
route-34  spacing x2, far tap groups halved                    19 of 187     7         13      2.580 - 3.100   0.520
route-35  arm points in channels 2 and 3                       28 of 190     3         25      2.520 - 3.016   0.496
route-36  arm points over the clk column and channel 3         21 of 195     8         13      2.576 - 3.195   0.619
route-37  areas packed greedily, arms 150 um from the hub      35 of 205     14        30      2.551 - 3.022   0.471
route-38  met5 spacing x4 on levels 1 and 2                    31 of 205     14        18      2.519 - 3.061   0.541
route-39  widening keeps one net of a pair tapered             28 of 205     14        14      --              --
route-40  arms at 3/8 and 5/8, root over the pin               24 of 198     6         18      2.502 - 3.059   0.557
route-41  signal wires in a taper's way routed again           21 of 198     6         16      --              --
route-42  route-41 again, widening conflicts counted           --            --        --      --              --
route-43  bunches in a row, 10 um apart                        27 of 198     5         25      2.556 - 3.122   0.566
route-44  hub between quarter row and middle                   27 of 198     5         25      2.518 - 3.048   0.529
route-45  route-44, failing trunks routed again once           15 of 198     4         9       --              --
route-46  trunk repair in the flow, three rounds               21 of 198     5         19      2.486 - 3.069   0.582
route-47  first-level shares on arms a strap pitch apart       17 of 198     7         10      2.488 - 3.104   0.616
route-48  arms 210 um from the hub, repair until clean         6 of 212      6         0       2.510 - 3.101   0.590
route-49  hub on the quarter row again, five level-1 cells     5 of 212      3         2       2.554 - 3.020   0.466
route-50  level-1 bunch half way up, 8 threads (6efc530)       6 of 214      6         0       2.532 - 3.081   0.548
========  ===================================================  ============  ========  ======  ==============  =========

Run route-42 counted what kept tapered pieces from being widened in
route-41: 325 spacing and 76 short violations against other trunk nets, 84
within one net, 28 against supply straps and 37 against signal wires. The
trunks crowd each other at the bunches and where they run side by side, so
routing the failing nets again (route-45 onward) cleared the tapers, though
not in every round.

The climb measured 0.329 to 0.343 pF with the hub at the core's centre
(route-30 to route-32), over its 0.30 pF budget at a transition of 0.37 to
0.38 ns, because routed double-width met4 carried 0.16 to 0.19 fF/um against
the 0.12 fF/um assumed. With the hub on the band's southern quarter row
(y = 991 um, 226 um south of the centre) it measured 0.241 to 0.287 pF. The
port's net passed once the root stood in the first row beside the pin
(0.044 pF, 0.343 ns at the root).

The worst clock path of route-50 is given stage by stage below, from the
``clk`` pin at ss with extracted wires, against the budget of the
specification (section 9.5.4). Each stage runs from its cell's input to the
next cell's input, and the transition is that at the next input.

======================================  =============  ===========  ==========  ============
Stage                                   Ends at (ns)   Stage (ns)   Slew (ns)   Budget (ns)
======================================  =============  ===========  ==========  ============
port, ``buf_2`` of the constraints      0.250          0.250        0.344       0.38
root and climb                          0.660          0.410        0.321       0.15 - 0.38
hub (``clk_hub``)                       1.063          0.403        0.328       0.15 - 0.38
level 1 (``clk_first_3``)               1.459          0.396        0.314       0.15 - 0.38
level 2 (``clk_second_10``)             1.854          0.395        0.316       0.15 - 0.38
level 3 (``clk_third_21``)              2.229          0.375        0.292       0.15 - 0.38
tap (``clk_tap_32``)                    2.582          0.353        0.276       0.15 - 0.38
leaf (``u_gate_window.u_cell_45``)      3.081          0.499        0.216       0.45 - 0.55
======================================  =============  ===========  ==========  ============

The path reaches 3.081 ns against the specification's estimate of 3.1 ns, and
every inverter stage took 0.35 to 0.41 ns, at or above the top of its budget,
because the trunk loads sat at 0.27 to 0.32 pF rather than at the mean of
0.23 pF. The loads by level in route-50 are given below, extracted at the
max RC corner.

===============  ====  ==============  ====================
Level            Nets  Load (pF)       Worst transition (ns)
===============  ====  ==============  ====================
climb            1     0.286           0.321
hub              1     0.322           0.328
level 1          7     0.224 - 0.302   0.314
level 2          23    0.142 - 0.332   0.353
level 3          60    0.098 - 0.310   0.324
tap              119   0.052 - 0.296   0.308
===============  ====  ==============  ====================

The design stops at the top of the tree. The hub holds at most six
first-level cells within 0.30 pF, and a first-level net at most four
second-level cells. Long met5 trunks that run side by side carried 0.36 to
0.40 fF/um once routed, so a second-level net reaches only a few third-level
cells, and the far areas of the band's ends and the SRAM pins at the die's
edges each take a second-level net of their own. Route-48 to route-50 need 22
or 23 second-level nets, more than six first-level cells can take at four
each, and each tightening of a lower budget raised that count (28 at a
second-level budget of 0.235 pF). Route-49 came nearest, with five trunk nets
over their load by up to 0.035 pF and two tapered past their pin access.
Meeting every budget would take fewer and stronger levels than the library
offers, or a seventh and eighth inversion, which the insertion limit leaves
no room for. The flow therefore keeps release 1.0's tree, and the trunk item
stays open.

The picture below shows the clock wires of route-50 (``flow/picture.tcl``
with ``PICTURE_CLOCK=1`` on its routed DEF).

.. image:: clock_tree_route50.png
   :alt: Clock wires of route-50: climb in the south channel, hub and arms in the band, trunks in the channels

6 Adopted distribution (route-51 to route-57)
---------------------------------------------

Release 1.1 adopts the distribution of section 5 with the corrections of the
design review's part 4. The hub drives six first-level cells, three a side,
the sides split at the hub's own x, and each first-level cell drives at most
four second-level cells. Clock pins are grouped by unit: a unit takes the
side of the hub where most of its clock pins lie, ungated registers cluster
by unit, and the cuts between a side's first-level cells fall where the
fewest units are split. The trunks are routed and repaired first, the
leaves are sized again on the routed trunks, the trunks are then saved
(``5_3_trunks.odb``) and held as special wiring through every later detailed
route, and the routed repair, fillers and the reports follow on the final
database. Every run used 8 threads. The figures in the table are those of the
flow's own log and of the trunk report; where a run was timed, the figures
are given below the table.

=========  ==================================================  ===========  ==================================
Run        Change                                              Second-      Trunk repair (failing nets by
                                                               level nets   round), verdict
=========  ==================================================  ===========  ==================================
route-51   hub at the core's centre less 60 um, six first-     12 / 11      converged after 4 rounds
           level cells, units, trunks held (7a615a9)
route-52   leaves held to 0.22 ns, leaves sized again on       12 / 11      stopped after 10 rounds with 6;
           the routed trunks (first version)                                the leaf sizing then stopped the
                                                                            run (a dont_touch leaf)
route-53   route-52 with the leaf sizing mended (8e9d827)      12 / 11      29, 15, 9, 15, 9, 6, 4, 7, 5, 3,
                                                                            6: stopped with 6; after the leaf
                                                                            sizing stopped with 1
route-54   pins in the macro rows keep their side, leaves      12 / 12      29, 29, 9, 4, 23, 6: ended by hand
           padded by two sites (a6c066c)
route-55   the other trunks held in each repair round          12 / 12      26, 13, 9, 9, 9, 9, 9, 9, 9: ended
           (0299c45)                                                        by hand
route-56   a stalled bunch routed again as a whole (30158fb)   12 / 12      26, 13, 9, 9, 13, 16, 13, 12:
                                                                            ended by hand
route-57   failing nets alone again, best round kept           12 / 12      26, 5, 7, 3, 1, 1, 1, 1, 1, 1,
           (b06789b)                                                        1: stopped, round 5 kept with 1;
                                                                            ended by hand after it
route-58   bunch cells six rows apart, 6 threads               12 / 12      18, 0: converged after 1 round;
                                                                            after the leaf sizing 0
signoff-7  route-58 on 8 threads (fb9d351)                     12 / 12      18, 0: converged after 1 round
=========  ==================================================  ===========  ==================================

Route-51 was the first routed run of the adopted tree. Its 217 trunk nets
all passed the trunk report on sign-off's parasitics, with 99.4% of the trunk
wire on met4 and met5, and the wiring check found every trunk net of the
final database equal to the one saved when the trunks were frozen. The
sign-off command's timing checks (``--only timing``) passed setup at +0.660
ns and hold at +0.083 ns, but failed the clock-pin slew at tt: 490 of 14,651
register clock pins reached up to 169 ps against 150 ps. The leaves of those
pins were gate copies that the tree stage had sized down to ``sdlclkp_2`` and
``sdlclkp_1`` within 0.26 ns at ss on its estimate, so route-52 on bounds the
leaves to 0.22 ns. The clock report on sign-off's parasitics gave 2.397 to
2.828 ns and a skew of 0.431 ns (run clock-2 of ``runs/clock_report.rst``).

Route-53 sized the leaves again on the routed trunks. On the kit's max RC
rules, 47 of 1,532 leaves changed size and the skew at the leaves fell from
0.490 to 0.461 ns. The sign-off command's timing checks passed, every one of
8: setup +0.746 ns, hold +0.071 ns, and the clock-pin slew at tt within 150
ps. The clock report gave 2.404 to 2.894 ns, skew 0.490 ns, clock pins at
most 141 ps at tt. The trunk report failed one net, ``clk_tap_net_99``: one
unit's leaves on both sides of the hub's x in the north macro row had come to
one tap, and its net ran 170 um below met4 under the met5 straps over the
macros. From route-54 on, clock pins outside the band keep their own side.

The trunk repair did not converge from route-52 to route-57. It destroys the
wire of each failing net and routes it again among the finished routing, and
the router moves other trunks to make way, so that new nets fail. Holding the
other trunks (route-55) stopped that, but nine nets then found no room:
second-level nets in the bunches at the arm points, running 40 to 86 um
below met4 for two or three pins. Routing every trunk of a stalled bunch again
(route-56) swung between 9 and 16, and keeping the best round (route-57) left
one tap net. The cause was the bunches themselves. Their cells stood four
rows (10.9 um) apart, and the trunk nets that leave a bunch at double width
and double spacing crowded each other on their way up to met4: 26 to 29 nets
came out of the first route tapered past their pin access. With the cells six
rows apart (route-58), 18 did, and one round of the repair cleared them all.
The repair keeps its bound of ten rounds and its best round.

Route-58 passed the sign-off command's timing checks (``--only timing``, every
one of 8: setup +0.760 ns, hold +0.073 ns). Its 221 trunk nets all passed the
trunk report, none over its load budget, with 99.2% of the trunk wire on met4
and met5, and the wiring check found all 221 equal between the frozen and the
final database. The clock report on sign-off's parasitics gave 2.474 to 2.885
ns at ss, a skew of 0.411 ns, clock pins at most 0.230 ns at ss and 139 ps at
tt.

The layout of release 1.1 is that of run signoff-7 (commit fb9d351), whose
route equals route-58's: the trunk repair converged after one round, and the
leaf sizing on the routed trunks changed 45 of 1,531 leaves, which moved the
skew at the leaves from 0.417 to 0.428 ns by the flow's own measure, so it
gained nothing on this layout. The loads by level, on sign-off's parasitics
at the max RC corner, are given below against route-50's. No trunk net is
over its sizing budget, and the hub's net carries 0.285 pF against route-50's
0.322 pF.

===============  ====  ==============  =====================  ==============
Level            Nets  Load (pF)       Worst transition (ns)  route-50 (pF)
===============  ====  ==============  =====================  ==============
port net         1     0.043           0.341                  0.044
climb            1     0.238           0.286                  0.286
hub              1     0.285           0.291                  0.322
level 1          6     0.260 - 0.274   0.283                  0.224 - 0.302
level 2          24    0.177 - 0.281   0.299                  0.142 - 0.332
level 3          66    0.144 - 0.286   0.301                  0.098 - 0.310
tap              120   0.004 - 0.295   0.307                  0.052 - 0.296
===============  ====  ==============  =====================  ==============

The clock report of signoff-7 on sign-off's parasitics gave 2.474 to 2.885
ns at ss with a skew of 0.411 ns, the 20 SRAM clock pins at 2.547 to 2.885
ns, clock pins at most 0.230 ns at ss and 139 ps at tt, and 1.401 to 1.638
ns at tt. The layout tool's extraction read the insertion 0.08 to 0.10 ns
lower at ss (``runs/clock_report.rst``).

The common clock point of the worst paths (``make common-clock``, run
clock-3 on signoff-7's layout) is set against release 1.0's tree (run
clock-1) below. The grouping by unit did not bring the worst setup paths
below the hub: 504 of the worst 1,000 meet only at the hub, against 132 on
release 1.0's tree, whose sixteen branches each held one clock gate's unit.
Their mean OCV and aging cost is 0.228 ns against 0.150 ns, yet the worst
setup slack between registers is 1.171 ns against 0.875 ns, because the
adopted tree is 0.55 ns shorter. Which of these paths run inside one unit
was not counted. At ff the hold paths fare better: 691 meet at the hub with
a mean cost of 0.107 ns (release 1.0: 850, 0.139 ns).

==========================================  =============  =============
Figure                                      release 1.1    release 1.0
==========================================  =============  =============
Setup paths meeting only at the hub         504 of 1,000   132 of 1,000
Mean OCV and aging cost, setup paths        0.228 ns       0.150 ns
Worst setup slack between registers, ss     1.171 ns       0.875 ns
Hold paths meeting only at the hub          691 of 1,000   850 of 1,000
Mean OCV and aging cost, hold paths         0.094 ns       0.127 ns
Worst hold slack, ff                        0.073 ns       0.102 ns
==========================================  =============  =============

The picture below shows the clock wires of signoff-7 (``flow/picture.tcl``
with ``PICTURE_ROUTING=1`` and ``PICTURE_CLOCK=1`` on its routed DEF).

.. image:: clock_tree_signoff7.png
   :alt: Clock wires of signoff-7: climb from the south pin, hub and six first-level nets in the band, trunks in the channels

7 Leaf transitions and trunk repair on release 1.4's base (route-64 to route-67)
----------------------------------------------------------------------------------

Run signoff-14 (commit 85479cc) left two misses in the tree: two clock pins at
152.5 ps at tt, and one trunk net, ``clk_tap_net_53``, with 382 um below met4
after the trunk repair. Both were read on signoff-14's database before any
change.

The two pins are the only ones of ``clk_leaf_1615``, a ``clkdlybuf4s18_2``
whose net reaches 173 um. On the layout tool's extraction at ss the balance
read their transition 0.215 ns, within its 0.22 ns bound; sign-off's
parasitics read 0.233 ns at ss and 152.5 ps at tt. Of the 1,737 leaf cells,
read on the layout tool's extraction at both corners, the typical transition at
the clock pins is 0.53 to 0.66 of the slow one for buffers and delay buffers
and 0.53 to 0.64 for gates, and eight leaves other than this one stood within
14 ps of the bound at tt there. The leaves are now sized on the
routed trunks within 0.20 ns at ss (0.150 / (1.08 x 0.66) = 0.21 ns, less a
margin); the tree stage keeps its 0.22 ns on estimated wire.

``clk_tap_net_53`` feeds 17 gate leaves and two leaf buffers between u_fact0
and u_fact1; two of the gates stand 150 um west of the tap, by u_fact0. Its
failing wire was a 107.7 um run on met3 to those two gates and shorter met3
runs at the others, though met5 over that stretch held only six signal wires
and one trunk. The trunk repair had reached one failing net in round 7 of its
first pass and 13 in round 8, after routing that one net again alone: the
router moves other trunks to make way. Four repairs were tried, each from the
same global route (route-64 and route-66 on 8 threads, route-65 and route-67
on 6; the stages before detailed routing gave the same databases):

=========  ========================================================  ===========================================
Run        Trunk repair                                              Failing trunk nets by round
=========  ========================================================  ===========================================
route-64   passing trunks held, signal and leaf nets with met4 or    first pass: 27, 21, 21, 15, 14, 14, 14, 14,
           met5 wire within 20 um of a failing net's pins taken out  14, 14; kept 14. Second pass: 20; stopped
route-65   every trunk given a greatest length well over its pins'   the same log as route-66 to round 8 of the
           box, which routes it first and lets it give way last      first pass; stopped
route-66   as before (failing nets alone, free), 20 rounds           first pass: 27, 19, 16, 17, 10, 3, 1, 13, 13,
                                                                     15, 2, 5, 2, 1, 3, 1, 3, 11, ...; kept 1.
                                                                     Second pass: 10, 14, 0: converged
route-67   failing nets and the trunks whose pins' box meets         first pass: 27, 26, 25, 18, 31, 21, 34, 32,
           theirs routed again, the other trunks held                23, 19; stopped
=========  ========================================================  ===========================================

Holding the passing trunks kept the failing ones from the room they needed, and
a greatest length changed nothing in the router's choices. The free repair of
release 1.3 stays, with twenty rounds in place of ten; in route-66 (commit
562f778) its second pass converged after two rounds, the trunk report passed
246 of 246 nets, and the clock report read the clock pins at 136.0 ps at tt on
sign-off's parasitics (``u_che0.p0_web_q``), with a skew of 0.461 ns at ss.
Whether the repair converges on a later layout still rests on its rounds,
which swing.
