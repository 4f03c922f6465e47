..
   ===========================================================================
   clock_report.rst: clock figures on sign-off's parasitics
   ===========================================================================

Clock figures on sign-off's parasitics (clock-1, clock-2)
=========================================================

Run ``clock-1`` ran ``make clock-report`` of commit 185c0fd and ``make
common-clock`` of commit 8a28a27, with 4 threads, on a copy of the routed
layout of release 1.0 (run ``route-28``, whose layout release 1.0.1
carries). Run ``clock-2`` ran the same on a copy of a routed layout of the
new tree of section 9.5 of the specification (DEF sha256 3dc363c88f24...).
The parasitics came from the hand-off extraction rule of the Makefile at the
max, nom and min RC corners. On release 1.0's layout its SPEF of the max RC
corner equals the one that the sign-off command extracted in run
``handoff-1``, apart from the date line. The clock report took 20 s and the common clock report 9 s.

1 Clock report
--------------

The report times each corner in a session of its own, with the derates left
out. The table gives the figures on sign-off's parasitics and, for
comparison, those of the report of run ``signoff-4``, which were taken on the
layout tool's extraction with the kit's max RC rules.

============================================  ==============  ==================  ===========
Figure                                        Limit           clock-1             signoff-4
============================================  ==============  ==================  ===========
``clk`` insertion at ss, first to last        3.5 ns          3.028 to 3.374 ns   3.079 to
                                                                                  3.473 ns
``clk`` mean insertion at ss                  --              3.225 ns            3.319 ns
``clk`` skew at ss, SRAM pins included        0.6 ns          0.346 ns            0.394 ns
Worst ``clk`` clock-pin transition at ss      0.4 ns          0.203 ns            --
Worst ``clk`` clock gate pin at ss            0.4 ns          0.187 ns            --
Worst ``clk`` trunk transition at ss          0.4 ns          0.422 ns            --
Worst ``clk`` clock-pin slew at tt            150 ps          128 ps              --
``reg_clk`` insertion and skew at ss          3.5 and 0.6 ns  0.751 and 0.004 ns  0.77 and
                                                                                  0.006 ns
============================================  ==============  ==================  ===========

The report fails on one trunk pin:

.. code-block:: text

   clk      trunk nets  ss_100C_1v60    0.422 ns  clknet_0_clk_branch_north_0:clkbuf_1_0_0_clk_branch_north_0/A
   clock: FAIL clk trunk transition 0.422 ns over 0.4 ns at ss (clknet_0_clk_branch_north_0:clkbuf_1_0_0_clk_branch_north_0/A)

The net runs from the ``clkbuf_16`` at the head of the builder's tree of
region ``north_0`` to a single ``clkinv_8``, 0.24 pF of wire and 0.26 pF in
all, and its rising edge leaves the driver at 0.406 ns. The layout tool's
extraction puts the worst trunk pin at 0.374 ns. OpenSTA on the routed
netlist with the same SPEF gives the same 0.4226 ns at that pin, yet lists
no clock pin among the violations of the constraints' 0.4 ns clock-path
limit, and the sign-off command's slack run of ``handoff-1`` listed only
SRAM address pins in its slew report. The 0.4 ns limit on the tree's own
pins is therefore held by this report, and release 1.0's tree misses it by
22 ps. The clock-pin slew of 128 ps at tt equals the sign-off command's own
figure of ``signoff-4``.

2 Extraction compared
---------------------

The layout tool's extraction, with the one model of the platform's rules
that the routed repair uses, was timed in the same sessions. The table gives
its figures less sign-off's. Its rules hold one model for every corner, so
it reads less than sign-off's max RC corner at ss and about as much as the
nom corner at tt.

=========================================  ===========  ===========
Figure                                     ss           tt
=========================================  ===========  ===========
``clk`` first clock pin                    -0.093 ns    +0.017 ns
``clk`` mean insertion                     -0.063 ns    +0.020 ns
``clk`` last clock pin                     -0.072 ns    -0.004 ns
``clk`` skew                               +0.021 ns    -0.021 ns
``clk`` SRAM pins, last                    -0.116 ns    -0.004 ns
Worst ``clk`` clock-pin transition         +0.010 ns    +0.013 ns
Worst ``clk`` trunk transition             -0.049 ns    -0.018 ns
``reg_clk`` mean insertion                 -0.006 ns    +0.005 ns
=========================================  ===========  ===========

3 Common clock point
--------------------

Release 1.0's tree names its root and hub and the cells of the sixteen
branches at the hub (eight clock gates, eight region buffers and the
balancing buffers in front of them). Below each branch the layout tool's
builder grew a tree whose cells carry their level in it (``clkbuf_0_*`` at
its top), so the report names those levels ``tree 0`` to ``tree 5``. A cell
that drives clock pins is a leaf, and the depth column gives the mean number
of cells from the ``clk`` pin, which differs between branches by their
balancing buffers. The cost is the mean of the launch and capture path below
the common point times the difference of the constraints' cell derates,
1.113 - 0.95. The tables below are the reports' own, setup at ss and hold at
ff, each over the worst 1,000 paths between registers and SRAMs of one
clock.

.. code-block:: text

   Common clock point of the worst 1000 setup paths, 6_final, ss_100C_1v60, functional mode
   clock    level       depth  paths    launch    launch   capture   capture      cost     slack
                                       mean ns  worst ns   mean ns  worst ns   mean ns  worst ns
   clk      hub           2.0    132     2.191     2.391     2.327     2.412     0.368     1.019
   clk      tree 0        6.7    167     0.794     0.904     0.807     0.956     0.130     1.281
   clk      tree 1        5.8    223     0.988     1.252     1.005     1.283     0.162     1.107
   clk      tree 2        7.0    164     0.585     0.783     0.586     0.783     0.095     0.875
   clk      tree 3        7.7    224     0.641     0.816     0.644     0.839     0.105     1.076
   clk      tree 4        8.3     54     0.406     0.507     0.403     0.513     0.066     1.183
   clk      tree 5        9.0     33     0.229     0.241     0.227     0.241     0.037     1.182
   clk      leaf         10.3      3     0.003     0.004     0.005     0.006     0.001     1.941
   paths: 1000, slack 0.875 to 2.037 ns
   left out among them: recovery checks 1

   Common clock point of the worst 1000 hold paths, 6_final, ff_n40C_1v95, functional mode
   clock    level       depth  paths    launch    launch   capture   capture      cost     slack
                                       mean ns  worst ns   mean ns  worst ns   mean ns  worst ns
   clk      hub           2.0    850     0.847     0.913     0.865     0.917     0.139     0.102
   clk      tree 0        5.4     52     0.366     0.408     0.374     0.425     0.060     0.119
   clk      tree 1        5.8     68     0.432     0.498     0.436     0.513     0.071     0.137
   clk      tree 2        7.7      3     0.225     0.255     0.230     0.263     0.037     0.175
   clk      tree 3        7.2     10     0.286     0.331     0.288     0.332     0.047     0.146
   clk      tree 4        8.3      6     0.167     0.205     0.167     0.206     0.027     0.162
   clk      tree 5        9.0      6     0.095     0.100     0.097     0.104     0.016     0.169
   clk      leaf         11.0      2     0.001     0.001     0.001     0.001     0.000     0.157
   reg_clk  leaf          3.0      3     0.002     0.002     0.001     0.002     0.000     0.156
   paths: 1000, slack 0.102 to 0.180 ns
   left out among them: removal checks 8

Of the worst setup paths, 132 share only the root and the hub and pay 0.368 ns
on average, more than twice the 0.16 ns of the stage budget (section 10.1 of
the specification), and the worst of them still has 1.019 ns of slack. Of the
worst hold paths at ff, 850 share only the root and the hub, at 0.139 ns. On 22
setup paths sampled from the list, the timer's own clock reconvergence
credit came within 5% of the difference of the cell derates times the
arrival at the common point found, the rest being the smaller late derate
on wires.

4 Layout of the new tree (clock-2)
----------------------------------

The table gives the clock report's figures on sign-off's parasitics for the
new tree. The report fails on the typical-corner slew of one lane's clock
pins, which the layout tool's extraction puts at 183 ps.

============================================  ==============  ==================
Figure                                        Limit           clock-2
============================================  ==============  ==================
``clk`` insertion at ss, first to last        3.5 ns          2.397 to 2.828 ns
``clk`` mean insertion at ss                  --              2.678 ns
``clk`` skew at ss, SRAM pins included        0.6 ns          0.431 ns
Worst ``clk`` clock-pin transition at ss      0.4 ns          0.290 ns
Worst ``clk`` clock gate pin at ss            0.4 ns          0.311 ns
Worst ``clk`` trunk transition at ss          0.4 ns          0.342 ns (``clk_root/A``)
Worst ``clk`` clock-pin slew at tt            150 ps          169 ps
Worst ``reg_clk`` clock-pin slew at tt        150 ps          149 ps
============================================  ==============  ==================

.. code-block:: text

   clock: FAIL clk clock-pin slew 0.169 ns over 0.150 ns at tt (g_lane[1].u_lane.acc_i[3][21]$_DFFE_PP_/CLK)

The layout tool's extraction gave 0.076 to 0.096 ns less insertion at ss and
0.020 ns less skew, and within 0.01 ns of sign-off's at tt. The common clock
report gives the following levels, named by the flow's own instances.

.. code-block:: text

   Common clock point of the worst 1000 setup paths, 6_final, ss_100C_1v60, functional mode
   clock    level       depth  paths    launch    launch   capture   capture      cost     slack
                                       mean ns  worst ns   mean ns  worst ns   mean ns  worst ns
   clk      hub           2.0    496     1.701     1.802     1.723     1.793     0.279     1.083
   clk      first         3.0    176     1.389     1.461     1.344     1.447     0.223     1.273
   clk      second        4.0    235     1.092     1.132     1.068     1.139     0.176     1.122
   clk      third         5.0     54     0.786     0.886     0.764     0.848     0.126     1.238
   clk      tap           6.0     36     0.469     0.511     0.466     0.500     0.076     1.124
   clk      leaf          7.0      3     0.006     0.006     0.005     0.006     0.001     1.311

   Common clock point of the worst 1000 hold paths, 6_final, ff_n40C_1v95, functional mode
   clock    level       depth  paths    launch    launch   capture   capture      cost     slack
                                       mean ns  worst ns   mean ns  worst ns   mean ns  worst ns
   clk      hub           2.0    598     0.636     0.687     0.662     0.713     0.106     0.088
   clk      first         3.0    241     0.512     0.559     0.535     0.580     0.085     0.083
   clk      second        4.0    108     0.378     0.413     0.403     0.461     0.064     0.117
   clk      third         5.0     35     0.264     0.316     0.293     0.318     0.045     0.124
   clk      tap           6.0     15     0.134     0.156     0.170     0.193     0.025     0.131
   clk      leaf          7.0      2     0.000     0.000     0.000     0.000     0.000     0.157
   reg_clk  root          1.0      1     0.152     0.152     0.152     0.152     0.025     0.149

The table below sets the two trees side by side over the same count of
paths.

==============================================  ===========  ===========
Figure                                          clock-1      clock-2
==============================================  ===========  ===========
Worst setup paths sharing only root and hub     132          496
Mean cost of the worst 1,000 setup paths        0.150 ns     0.229 ns
Worst setup slack among them                    0.875 ns     1.083 ns
Worst hold paths at ff sharing only root, hub   850          598
Mean cost of the worst 1,000 hold paths         0.127 ns     0.093 ns
Worst hold slack among them                     0.102 ns     0.083 ns
==============================================  ===========  ===========

Half of the worst setup paths of the new tree meet only at the hub, and
their mean cost of 0.279 ns is above the 0.16 ns of the stage budget, though
below the 0.368 ns of release 1.0's hub paths, because the new tree is
shorter.

5 Checks seen to fail
---------------------

``make clock-report`` with ``HANDOFF`` set to an empty folder, its SPEF
prerequisites held by ``make -o``, stopped both sessions and failed with
exit status 2:

.. code-block:: text

   clock: FAIL (not run at ss_100C_1v60: cannot read /tmp/h2x/empty/jd_engine_rc_max.spef)

``make common-clock`` on a copy of the database with the ``clk`` port removed
failed both checks in the same way:

.. code-block:: text

   common clock: FAIL (not run: no clock port clk in 6_final.odb)

6 Not run
---------

Run ``clock-2`` took the new tree's layout as it stood in the build of that
tree, without its own record of the flow's commit. The common clock report leaves out paths
that start or end at a port, paths between the two clocks, and recovery,
removal and clock-gating checks. The layout tool's figures at tt come from
the same rules as at ss, because its rules file holds one model.

7 Release 1.1 (clock-3)
-----------------------

Run ``clock-3`` ran ``make common-clock`` of commit c3e1e3d, with 4 threads,
on the routed layout of run signoff-7 (commit fb9d351) and the parasitics
that its hand-off extracted. It took 14 s. The clock report of that layout
is part of signoff-7 itself. The table gives the common clock points of the
worst 1,000 setup paths at ss.

.. code-block:: text

   clock    level       depth  paths    launch    launch   capture   capture      cost     slack
                                       mean ns  worst ns   mean ns  worst ns   mean ns  worst ns
   clk      hub           2.0    504     1.752     1.843     1.729     1.826     0.284     1.171
   clk      first         3.0    178     1.390     1.459     1.365     1.450     0.224     1.342
   clk      second        4.0    165     1.073     1.172     1.050     1.141     0.173     1.223
   clk      third         5.0     94     0.798     0.856     0.799     0.828     0.130     1.363
   clk      tap           6.0     57     0.470     0.496     0.463     0.493     0.076     1.187
   clk      leaf          7.0      2     0.005     0.005     0.004     0.004     0.001     1.400

For the worst 1,000 hold paths at ff, 691 meet at the hub (mean cost 0.107
ns, worst slack 0.073 ns), 131 at a first-level cell, 90 at a second-level
cell, 68 at a third-level cell, 18 at a tap, one at a leaf and one on
``reg_clk``. The clock tree record (section 6) sets these beside release
1.0's. Whether the paths that meet at the hub run inside one unit or between
units was not counted.
