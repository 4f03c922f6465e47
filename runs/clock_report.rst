..
   ===========================================================================
   clock_report.rst: clock figures on sign-off's parasitics
   ===========================================================================

Clock figures on sign-off's parasitics (clock-1)
================================================

Run ``clock-1`` ran ``make clock-report`` of commit 93dd790 and ``make
common-clock`` of commit 8a28a27, with 4 threads, on a copy of the routed layout of release 1.0 (run
``route-28``, whose layout release 1.0.1 carries). The parasitics came from
the hand-off extraction rule of the Makefile at the max, nom and min RC
corners. Its SPEF of the max RC corner equals the one that the sign-off
command extracted from the same layout in run ``handoff-1`` apart from the
date line. The clock report took 20 s and the common clock report 9 s.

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

4 Checks seen to fail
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

5 Not run
---------

The new tree's routed layout was not ready at the time of this run, so
neither report has been run on it. The common clock report leaves out paths
that start or end at a port, paths between the two clocks, and recovery,
removal and clock-gating checks. The layout tool's figures at tt come from
the same rules as at ss, because its rules file holds one model.
