..
   ===========================================================================
   base_tree_study.rst: early clock branches of release 1.2
   ===========================================================================

Early clock branches of release 1.2 (study-1 to study-5)
========================================================

Release 1.2 carries the clock distribution of release 1.1, built again round
the spare cells. On sign-off's parasitics at ss its skew grew from 0.411 to
0.521 ns, and the sign-off's spread of the port registers about the mean
clock arrival grew from 0.205 to 0.327 ns (runs signoff-8 and signoff-11).
The runs below read the two routed databases, found the cause of both, and
give the fix planned for the next base. No layout was built and no file of
the flow was changed.

1 Runs and inputs
-----------------

Release 1.2 is the build of run signoff-10 (commit af70e42, signed off as
signoff-11 at commit 957306b), with its ``4_cts``, ``5_3_trunks`` and
``6_final`` databases and the SPEF of ss_100C_1v60 that the sign-off command
of signoff-11 extracted. That SPEF equals the hand-off SPEF of the max RC
corner apart from its date line. Release 1.1 is the build of run rebuild-11
(commit bd70215), whose GDS has release 1.1's checksum (integration notes,
section 11). Its sign-off report of signoff-8 is not kept, so its figures
below come from study-2 on that build. Each study ran on copies of the
databases in a folder outside the repository, with the flow, constraints and
graded views of its own release, in the Makefile's environment and through
``RUN_LAYOUT`` of the tool bindings, on 4 threads (study-5 two runs at a
time on 2 threads each). The runs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 76 12

   * - Run
     - What was run
     - Time
   * - study-1
     - ``HANDOFF_RC=max openroad -no_splash -threads 1 -exit
       flow/handoff_extract.tcl`` on release 1.1's routed DEF, the rule that
       sign-off extracts with
     - 48 s
   * - study-2
     - The arrival of every clock pin at ss in the functional mode, with and
       without the constraints' derates, with the tree cells above it, and
       the registers on port paths (those that an input port reaches and
       those that reach an output port over the mode's timing arcs, reset
       pins left out)
     - 4 s each
   * - study-3
     - Every cell of the ``clk`` tree with its net's load, its loads and
       arrivals, and the leaf sizes of ``4_cts`` and ``6_final``
     - 4 s each
   * - study-4
     - The sizing rule of ``flow/tree_sizing.tcl`` replayed for the cells of
       the early branches, every size of the family with its load check,
       transition and latest clock pin, on ``4_cts`` with the tree stage's
       estimate and on ``5_3_trunks`` with the extraction of the leaf sizing
     - 3 to 10 s
   * - study-5
     - The sizing rule applied again in memory to chosen levels of release
       1.2's final database on sign-off's SPEF, with the cells left in place,
       then timed as in study-2, and nothing written back
     - 30 s each

Study-2 reproduces sign-off's figures when each clock pin's arrival is taken
as the mean of its late and early arrival with the constraints' derates, and
the spread as the largest distance of a port register from the mean of all
clock pins. The table sets the two side by side.

=============================================  ===================  ===================
Figure, ss, functional mode                    signoff-11           study-2
=============================================  ===================  ===================
Port registers of ``clk`` and ``reg_clk``      283 and 78           283 and 78
Mean arrival of ``clk`` with derates           2.756 ns             2.755 ns
Spread of the ``clk`` port registers           0.3275 ns            0.3272 ns
Worst port register                            u_resp.p1_addr_n_q   u_resp.p1_addr_n_q
                                               [6] at 2.428 ns      [6] at 2.428 ns
Spread of the ``reg_clk`` port registers       0.0063 ns            0.0063 ns
=============================================  ===================  ===================

On release 1.1, study-2 gives 2.474 to 2.885 ns and 0.411 ns of skew without
derates, as the clock report of signoff-7, and a mean of 2.768 ns and a
spread of 0.2048 ns with them, against signoff-8's 2.769 and 0.205 ns.

2 Figures of the two releases
-----------------------------

The table gives the clock figures at ss on sign-off's parasitics. Arrivals
without derates are the clock report's measure, and the spreads are
sign-off's.

=================================================  =================  =================  ==================
Figure                                             Release 1.1        Release 1.2        Run
=================================================  =================  =================  ==================
``clk`` clock pins, SRAM pins and spares included  14,586             14,820             study-2
First to last arrival                              2.474 to 2.885 ns  2.365 to 2.886 ns  signoff-8, -11
Skew                                               0.411 ns           0.521 ns           signoff-8, -11
Mean arrival without derates                       2.695 ns           2.682 ns           study-2
Spread of all port registers (283)                 0.205 ns           0.327 ns           signoff-8, -11
Spread of the functional port registers (267)      0.205 ns           0.175 ns           study-2
Spread of the scan chain ends (16)                 0.179 ns           0.327 ns           study-2
Register setting the spread                        u_symbol_out.      u_resp.            study-2
                                                   entry_q[0][29]     p1_addr_n_q[6]
``u_resp`` port-1 address registers                2.575 to 2.578 ns  2.365 to 2.367 ns  study-2
``u_mf_q`` port-1 read registers, one leaf         2.770 ns           2.365 ns           study-2
=================================================  =================  =================  ==================

The units that moved most are the SRAM wrappers, whose port registers stand
in the macro channels on small leaves. The table gives their arrivals
without derates (first, mean and last, from study-2), with those of the
spare flops and of the symbol output, whose registers set the spread of the
functional ports.

==================  =====================  =====================
Unit                Release 1.1 (ns)       Release 1.2 (ns)
==================  =====================  =====================
``u_resp``          2.548, 2.632, 2.847    2.365, 2.611, 2.779
``u_mf_q``          2.524, 2.593, 2.771    2.365, 2.562, 2.739
spare flops         --                     2.366, 2.593, 2.784
``u_fact1``         2.550, 2.612, 2.716    2.405, 2.526, 2.679
``u_fact2``         2.518, 2.652, 2.732    2.416, 2.587, 2.694
``u_che0``          2.508, 2.565, 2.808    2.444, 2.524, 2.828
``u_symbol_out``    2.496, 2.511, 2.523    2.512, 2.580, 2.685
==================  =====================  =====================

3 Cause of the port register spread
-----------------------------------

Sign-off counts as port registers all registers on a port path, 283 on
``clk``, among them the first and last flop of each of the eight ``clk``
scan chains. The chains are stitched by location, so their ends stand
nearest the scan pins on the south edge, and ten of the sixteen are port-1
address registers of the south row's SRAMs, at the south edge. The last flop of chain 4 (``scan_out[4]``) is
``u_resp.p1_addr_n_q[6]`` and the first of chain 5 (``scan_in[5]``) is
``u_resp.p1_addr_n_q[7]``, in both releases. These are the port-1 address
registers of ``u_resp`` that section 4 finds 0.211 ns earlier in release 1.2,
so they now set the spread. Sign-off reports them as below.

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk   0.32749 ns (at most 0.5), u_resp.p1_addr_n_q[6]$_DFF_P_/CLK
                                     at 2.428, mean 2.756; 0 of 283 port registers over
   study-2, release 1.1   worst u_symbol_out.entry_q[0][29]  2.5632  -0.2048  sym_i[13], sym_ready
                          u_resp.p1_addr_n_q[6]               2.6446  -0.1234  scan_out[4]
   study-2, release 1.2   worst u_resp.p1_addr_n_q[6]         2.4278  -0.3272  scan_out[4]
                          u_symbol_out.entry_q[0][16]         2.5801  -0.1749  sym_i[0], sym_ready

The registers of the functional ports spread less than in release 1.1
(0.175 against 0.205 ns, set by the symbol output register in both), so the
grown figure comes from the scan ports alone and from the same branch as the
skew. Its fix is the fix of section 5.

4 Cause of the skew
-------------------

4.1 Two branches at the earliest pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest pin is where it was. Two branches share the earliest, 0.6 ps
apart: the ``u_resp`` port-1 address registers (2.3645 ns) and the ``u_mf_q``
port-1 read registers with the three flops of spare cluster ``band_0_11``
(2.3651 ns). The third, 40 ps later, is the port-0 data registers of
``u_fact1`` (2.405 ns). Each has a cause of its own, so the skew falls only
when the first two are mended together.

4.2 The ``u_resp`` branch
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops changed the leaves of the south-east quarter. Spare cluster
``band_0_06`` had the leaves of ``u_resp`` cut again, and five spare flops
joined one of them. The leaf above the seven port-1 address registers kept
its place and load, but the 22-register leaf that had shared its tap grew to
26 registers and went to another tap, and the quarter was cut into five
areas instead of six (tree stage log below). The tap of the address
registers now drives their leaf and the two-register leaf of ``u_mf_i``
alone, near them in the channel, and its third-level cell drives it alone
from a point 223 um farther south. Every net of the branch below the first
level is lighter, as the table below gives (study-3, arrivals without
derates at each cell's output, and for the leaf at the registers).

=============  ===============================  ==========  =========  ===============================  ==========  =========
Stage          Release 1.1 cell                 Load (pF)   Out (ns)   Release 1.2 cell                 Load (pF)   Out (ns)
=============  ===============================  ==========  =========  ===============================  ==========  =========
Root           ``clk_root``, clkinv_16          0.238       0.573      ``clk_root``, clkinv_16          0.240       0.572
Hub            ``clk_hub``, clkinv_16           0.285       0.968      ``clk_hub``, clkinv_16           0.284       0.967
First level    ``clk_first_3``, clkinv_16       0.260       1.319      ``clk_first_3``, clkinv_16       0.246       1.306
Second level   ``clk_second_12``, 5 loads       0.238       1.641      ``clk_second_12``, 3 loads       0.214       1.604
Third level    ``clk_third_32``, 1 tap          0.197       1.919      ``clk_third_33``, 1 tap          0.109       1.829
Tap            ``clk_tap_59``, clkinv_16,       0.143       2.178      ``clk_tap_60``, clkinv_8,        0.052       1.993
               3 leaves, 31 pins                                       2 leaves, 9 pins
Leaf           ``clk_leaf_1464``, clkbuf_4      0.041       2.575      ``clk_leaf_1473``, clkbuf_4      0.042       2.365
=============  ===============================  ==========  =========  ===============================  ==========  =========

.. code-block:: text

   release 1.1   quarter 10:  321 leaves,  27 taps,  6 areas
   release 1.2   quarter 10:  321 leaves,  27 taps,  5 areas

4.3 Why the sizing did not slow it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizing rule gives each cell the size of its family that brings the
latest clock pin below it nearest the 97th percentile of its level, among the
sizes whose load budget holds the net's load with a margin of 30% and whose
transition stays within 0.35 ns (0.22 ns for a leaf). The tree stage sizes
every level on its estimate, and the leaf sizing on the routed trunks sizes
the leaves alone. Release 1.2's branch missed its aim by 0.09 to 0.28 ns
from the second level to the leaf at the tree stage, and its leaf by 0.459
ns on the routed trunks (aim 2.952 ns), yet every slower size was refused.
The table gives study-4's replay of each cell: the slower size, its
transition and the delay that it would have added, on the tree stage's
estimate and then on the routed trunks.

===================  ==================  ================  =================  ===============  ===============  ==========================
Cell                 Size                Load (pF)         Slower size        Transition (ns)  Added (ns)       Refused by
===================  ==================  ================  =================  ===============  ===============  ==========================
``clk_second_12``    clkinv_16           0.207 / 0.235     clkinv_8           0.355 / 0.405    0.135 / 0.164    transition and load margin
``clk_third_33``     clkinv_16           0.165 / 0.125     clkinv_8           0.300 / 0.235    0.118 / 0.088    load margin (0.166 pF
                                                                                                                budget)
``clk_tap_60``       clkinv_8            0.090 / 0.067     clkinv_4           0.312 / 0.237    0.114 / 0.085    load margin (0.085 pF
                                                                                                                budget)
``clk_leaf_1473``    clkbuf_8 /          0.052 / 0.043     clkbuf_4 /         0.259 / 0.366    0.083 / 0.046    leaf transition 0.22 ns
                     clkbuf_4                              clkbuf_2
===================  ==================  ================  =================  ===============  ===============  ==========================

The third-level cell and the tap would have taken the smaller inverter on
their transition, well inside 0.35 ns. The 30% margin refused it at the tree
stage, where it stands for the estimate's error, and the trunk cells are not
sized again once their loads are extracted. On the routed trunks the
third-level cell would pass even with the margin (0.125 x 1.30 = 0.162 pF).
The leaf was already at the slowest size within 0.22 ns, the same size as in
release 1.1. On the routed trunks a ``clkdlybuf4s18_2`` would have added
0.176 ns at 0.334 ns of transition. The preference for sizes within the
slew bound, new in release 1.2, played no part here, because every size that
the leaf started from was within the bound. The rule also looks only at the
latest pin below each cell, which here changes nothing, because both leaves
below the tap are early.

4.4 The ``u_mf_q`` branch and the other spare joins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 the sizing slowed ten light leaves of SRAM port registers and
small units with a ``clkdlybuf4s25_2``, which holds 0.22 ns up to about 0.025
pF (0.139 ns at 0.015 pF). Release 1.2's spare clusters joined these leaves,
because a light leaf has room within the ungated budget of 0.100 pF. With
three or six spare flops and their wire the leaves carry 0.027 to 0.063 pF,
over the delay buffer's range, so the sizing fell back to a ``clkbuf_4`` or
``clkbuf_8``. The table gives the ten leaves (study-2 and study-3).

==================  ===============  ===========================  ==========================  ============
Leaf of 1.2         Unit             Release 1.1                  Release 1.2                 Arrival
==================  ===============  ===========================  ==========================  ============
``clk_leaf_1466``   ``u_mf_q``       5 pins, 0.015 pF, delay      8 pins (3 spare), clkbuf_8  -0.405 ns
``clk_leaf_1446``   ``u_fact3``      7 pins, 0.021 pF, delay      7 pins (3 spare), clkbuf_8  -0.264 ns
``clk_leaf_1445``   ``u_fact3``      7 pins, 0.021 pF, delay      9 pins (6 spare), clkbuf_8  -0.254 ns
``clk_leaf_1469``   ``u_mf_q``       4 pins, 0.013 pF, delay      7 pins (3 spare), clkbuf_8  -0.213 ns
``clk_leaf_1397``   ``u_corr``       5 pins, 0.013 pF, delay      8 pins (3 spare), clkbuf_4  -0.203 ns
``clk_leaf_1390``   ``u_che_port``   1 pin, 0.002 pF, delay       4 pins (3 spare), clkbuf_8  -0.186 ns
``clk_leaf_1454``   ``u_lane_feed``  4 pins, 0.016 pF, delay      7 pins (3 spare), clkbuf_4  -0.174 ns
``clk_leaf_1334``   ``u_rst_core``   2 pins, 0.006 pF, delay      5 pins (3 spare), clkbuf_8  -0.166 ns
``clk_leaf_1376``   ``u_che0``       1 pin, 0.002 pF, delay       5 pins (3 spare), clkbuf_8  -0.139 ns
``clk_leaf_1465``   ``u_mf_q``       1 pin, 0.002 pF, delay       7 pins (6 spare), clkbuf_8  -0.137 ns
==================  ===============  ===========================  ==========================  ============

The ``u_mf_q`` port-1 read leaf lost 0.28 ns at the leaf and 0.12 ns above it,
and reached 2.365 ns. Its tap is already the smallest inverter, and on the
routed trunks a ``clkbuf_4`` gives 0.251 ns and the delay buffer 0.414 ns,
both over the leaf's bound.

4.5 Other findings on the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The preference for sizes within the slew bound sized 27 leaves up on the
routed trunks in release 1.2 and none in release 1.1 (study-3). One of them
is ``clk_leaf_1428`` over the port-0 data registers of ``u_fact1``, from
``clkbuf_4`` to ``clkbuf_8``, about 0.07 ns sooner, which makes it the third
earliest branch. The preference stays, because it holds the clock-pin slew at
tt (run record "Spare cells", section 3).

Six leaves of release 1.2 serve spare flops alone, 27 flops in all
(``clk_leaf_1374``, ``1393``, ``1447``, ``1448``, ``1536`` and ``1540``), and the
flops of nine clusters stand on two leaves. The recut of a unit's region cuts
the joined spare flops again with the unit's registers, and its compact
groups can hold spare flops only. The specification's rule that no leaf
serves spare flops alone and that a cluster's three flops share one leaf
(specification, section 9.7.4) is therefore not met. ``clk_leaf_1447``, with
seven spare flops, arrives at 2.446 ns.

The extraction of the flow's own leaf sizing reads six of the seven trunk
nets of these branches 6 to 28% above sign-off's parasitics and one 6%
below, among them ``clk_tap_net_60`` at 0.067 against 0.052 pF and
``clk_third_net_43`` at 0.185 against 0.148 pF (study-4 against the trunk
report).

5 Fix planned for the next base
-------------------------------

Both changes below are needed, because each mends one of the two branches
that share the earliest pin. Their effects are expectations from the
replays and what-ifs, not results of a build.

5.1 Spare joins at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``flow/cts.tcl`` (tree stage, spare flops), a spare cluster joins a leaf
whose load without it is below 0.025 pF only if the leaf stays below 0.025
pF with it, so that a leaf slowed by a delay buffer keeps that size. The
recut of a unit's region cuts the unit's registers as before and then adds
each spare cluster whole to the nearest resulting leaf with room, cutting
that leaf alone again where it is over its budget, so that no leaf holds
spare flops alone and no cluster is split. The ten leaves of section 4.4 are
expected to take back release 1.1's sizes, and the ``u_mf_q`` port-1 read
registers to arrive near 2.65 ns (release 1.1's 2.770 ns less the 0.117 ns
that their branch lost above the leaf). More clusters will be cut into their
unit's leaves, so the tree will likely add more than 15 leaves. That count
was not estimated.

5.2 Trunk cells sized again on the routed trunks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``flow/tree_balance.tcl`` (detailed route stage, step 3), the third-level
cells and then the taps are sized again by ``even_out`` on the extracted
trunks before the leaves. Their load budgets are checked on the extracted
load with a margin of 1.00, a setting of its own beside
``trunk_load_margin``, which stays for the tree stage's estimate. The 0.35 ns
stage transition is kept. The resized trunk cells are placed and their nets
routed again with the resized leaves, tap and third-level nets first, and
the tapers and trunk repair follow as they do now. On the ``u_resp`` branch
``clk_third_33`` is expected to take ``clkinv_8`` and ``clk_tap_60``
``clkinv_4``.

The table gives study-5's what-ifs on release 1.2's final database with
sign-off's parasitics, which show the sizes' effect alone, without placement
or routing. The port spread is taken as sign-off takes it. Case D is this
change without the leaf sizing that follows it, and case A with it. In both
``clk_third_43`` also took ``clkinv_8`` and mended the ``u_mf_q`` branch on
sign-off's load of 0.148 pF, which the flow's own extraction (0.185 pF)
would refuse, so the plan relies on section 5.1 for that branch.

=====================================  ==========================  ==================  ========  ====================  ==============
Case                                   Cells sized again           First to last (ns)  Skew      Earliest              Port spread
=====================================  ==========================  ==================  ========  ====================  ==============
As built                               none                        2.365 to 2.886      0.521 ns  ``u_resp`` port 1     0.327 ns
C, leaves                              52 leaves                   2.365 to 2.865      0.500 ns  ``u_resp`` port 1     0.328 ns
B, thirds, taps, leaves, margin 1.30   1 third, 8 taps, 53 leaves  2.365 to 2.864      0.499 ns  ``u_mf_q`` port 1     0.198 ns
D, thirds and taps, margin 1.00        7 thirds, 23 taps           2.457 to 2.886      0.428 ns  ``u_fact1`` port 0    0.225 ns
A, D and then leaves                   7 thirds, 23 taps, 53       2.464 to 2.865      0.401 ns  ``u_fact2`` port 1    0.226 ns
                                       leaves
=====================================  ==========================  ==================  ========  ====================  ==============

In case D the ``u_resp`` port-1 address registers arrive at 2.467 ns, the
functional port registers spread 0.150 ns, and the worst trunk transition
stays 0.339 ns at the port net. With both changes the skew is expected near
0.43 ns, then set by ``clk_leaf_1428`` of ``u_fact1``, and the port register
spread near 0.23 ns, still set by the ``u_resp`` chain ends. Case A's lower
latest pin is left out of that expectation, because the flow's own leaf
sizing, on its own extraction, left the latest pin at 2.886 ns. The routed skew
moved by about 30 ps with the router's order alone (route-60 against
route-61), so the built figure may differ by that much.

5.3 Port registers in the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/report_clock.tcl`` has no group of port registers, and the
integration notes (section 4) speak of the port registers without saying
that the sign-off counts the scan chain ends among them. The clock report is
to gain a group of the registers on port paths, reset pins left out, with
the scan chain ends listed apart and the spread taken about the mean as the
sign-off takes it, so that the figure stands in the project's own report.

6 Not examined
--------------

The following was not run or not checked.

* No layout was built with either change, and the count of leaves that
  section 5.1 adds was not estimated.
* The what-ifs change sizes in memory with every cell in place and the
  extracted wires kept, so they leave out the re-placement and rerouting of
  the resized cells. Setup, hold, the clock-pin slew at tt (137 ps against
  150 ps) and the trunk report were not run on them. Only the worst trunk
  transition at ss was read.
* The tree stage replays evaluate the sizes in the stage's final state, not
  in the original order, in which the levels below were still unsized. The
  load and transition checks do not depend on that order, the distance to
  the aim does.
* Why the flow's leaf sizing reads trunk nets up to 28% above sign-off's
  parasitics was not examined.
* Release 1.1's port figures at tt and ff and its sign-off report were not
  available. Release 1.2's at tt and ff (0.167 and 0.111 ns, the same
  register) are the sign-off's of signoff-11.
* The 184 port registers that the floorplan check holds within 50 um of
  their pins were not timed as a set of their own, and ``reg_clk`` was not
  examined beyond its spread.
